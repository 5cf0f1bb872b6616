module hpr_ingress_lane (
  input  logic         clk,
  input  logic [511:0] window,
  input  logic [5:0]   source,
  input  logic [3:0]   destination,
  input  logic [3:0]   byte_mask,
  output logic [71:0]  carried
);

  logic [31:0] selected;
  logic [31:0] masked;

  // byte selector
  always_ff @(posedge clk) begin
    selected <= 32'(window >> {source, 3'b000});
  end

  // field inserter
  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign masked[8*k +: 8] = byte_mask[k] ? selected[8*k +: 8] : 8'd0;
  end

  assign carried = {40'd0, masked} << {destination, 3'b000};

endmodule
