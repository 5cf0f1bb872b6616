module hpr_egress_lane (
  input  logic         enable,
  input  logic [31:0]  field,
  input  logic [2:0]   size,
  input  logic [5:0]   offset,
  output logic [63:0]  hit,
  output logic [511:0] data
);

  always_comb begin
    hit = '0;
    data = '0;
    for (int k = 0; k < 64; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (enable && k >= j && 3'(j) < size && offset == 6'(k - j)) begin
          hit[k] = 1'b1;
          data[8 * k +: 8] = field[8 * j +: 8];
        end
      end
    end
  end

endmodule
