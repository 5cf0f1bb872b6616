module hpr_ingress_parser
  import hpr_ingress_pkg::*;
(
  input  logic [511:0] window,
  output logic [2:0]   format,
  output logic         supported
);

  logic       vlan;
  logic [1:0] ipv4_at;
  logic [1:0] ipv6_at;
  logic [1:0] udp_at;
  logic       ipv4;
  logic       ipv6;
  logic       udp;

  assign vlan = word_at(window, 12) == 16'h8100;

  // decode both places of the network header, then let the tag pick one
  for (genvar t = 0; t < 2; t++) begin : g_place
    localparam int L2 = 14 + 4 * t;

    logic [15:0] ethertype;
    logic [7:0]  first;

    assign ethertype = word_at(window, L2 - 2);
    assign first = octet_at(window, L2);

    assign ipv4_at[t] = ethertype == 16'h0800 && first == 8'h45
                        && (word_at(window, L2 + 6) & 16'h3FFF) == 16'd0;
    assign ipv6_at[t] = ethertype == 16'h86DD && first[7:4] == 4'h6;
    assign udp_at[t] = ipv6_at[t] ? octet_at(window, L2 + 6) == 8'd17
                                  : octet_at(window, L2 + 9) == 8'd17;
  end

  assign ipv4 = vlan ? ipv4_at[1] : ipv4_at[0];
  assign ipv6 = vlan ? ipv6_at[1] : ipv6_at[0];

  // a tagged IPv6 UDP header is 66 bytes, so it is taken as tagged IPv6 with UDP in the payload
  assign udp = (vlan ? udp_at[1] : udp_at[0]) && !(vlan && ipv6);

  assign supported = ipv4 || ipv6;
  assign format = {vlan, ipv6, udp};

endmodule
