module hpr_ingress_lanes
  import hpr_ingress_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic [511:0] window,
  input  logic [2:0]   select_format,
  input  logic         select_pass,
  input  logic [2:0]   insert_format,
  input  logic         insert_pass,
  output logic [71:0]  carried
);

  logic [71:0] lane_carried [LANES];

  // lane l moves rewrite l in the first pass and rewrite LANES + l in the second
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int select_number;
    int insert_number;

    assign select_number = lane + (select_pass ? LANES : 0);
    assign insert_number = lane + (insert_pass ? LANES : 0);

    hpr_ingress_lane u_lane (
      .clk         (clk),
      .window      (window),
      .source      (rewrite(select_format, select_number).source),
      .destination (rewrite(insert_format, insert_number).destination),
      .byte_mask   (rewrite(insert_format, insert_number).byte_mask),
      .carried     (lane_carried[lane])
    );
  end

  // every carried byte has one writer
  always_comb begin
    carried = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      carried = carried | lane_carried[lane];
    end
  end

endmodule
