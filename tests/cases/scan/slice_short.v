module hpr_slice (core_clk, scan_in, scan_out);
 input core_clk;
 input [7:0] scan_in;
 output [7:0] scan_out;

 SDFHx1_ASAP7_75t_R \u_chain0.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_1),
    .D(d_1),
    .SE(scan_en),
    .SI(s_1));
 SDFHx1_ASAP7_75t_R \u_chain0.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_2),
    .D(d_2),
    .SE(scan_en),
    .SI(s_2));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_3),
    .D(d_3),
    .SE(scan_en),
    .SI(s_3));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_4),
    .D(d_4),
    .SE(scan_en),
    .SI(s_4));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_5),
    .D(d_5),
    .SE(scan_en),
    .SI(s_5));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_6),
    .D(d_6),
    .SE(scan_en),
    .SI(s_6));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_7),
    .D(d_7),
    .SE(scan_en),
    .SI(s_7));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_8),
    .D(d_8),
    .SE(scan_en),
    .SI(s_8));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_9),
    .D(d_9),
    .SE(scan_en),
    .SI(s_9));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_10),
    .D(d_10),
    .SE(scan_en),
    .SI(s_10));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_11),
    .D(d_11),
    .SE(scan_en),
    .SI(s_11));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[3]$_DFF_P_  (.CLK(core_clk),
    .QN(q_12),
    .D(d_12),
    .SE(scan_en),
    .SI(s_12));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_13),
    .D(d_13),
    .SE(scan_en),
    .SI(s_13));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_14),
    .D(d_14),
    .SE(scan_en),
    .SI(s_14));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_15),
    .D(d_15),
    .SE(scan_en),
    .SI(s_15));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_16),
    .D(d_16),
    .SE(scan_en),
    .SI(s_16));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_17),
    .D(d_17),
    .SE(scan_en),
    .SI(s_17));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_18),
    .D(d_18),
    .SE(scan_en),
    .SI(s_18));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_19),
    .D(d_19),
    .SE(scan_en),
    .SI(s_19));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_20),
    .D(d_20),
    .SE(scan_en),
    .SI(s_20));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_21),
    .D(d_21),
    .SE(scan_en),
    .SI(s_21));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q_22),
    .D(d_22),
    .SE(scan_en),
    .SI(s_22));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q_23),
    .D(d_23),
    .SE(scan_en),
    .SI(s_23));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[2]$_DFF_P_  (.CLK(core_clk),
    .QN(q_24),
    .D(d_24),
    .SE(scan_en),
    .SI(s_24));
 INVx1_ASAP7_75t_R _0_ (.A(q_0),
    .Y(d_1));
endmodule
