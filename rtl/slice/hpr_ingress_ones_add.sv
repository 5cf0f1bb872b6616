module hpr_ingress_ones_add (
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  output logic [15:0] sum
);

  logic [16:0] plain;
  logic [15:0] incremented;

  // both carries are formed at once, and the end-around carry picks one
  assign plain = {1'b0, augend} + {1'b0, addend};
  assign incremented = augend + addend + 16'd1;
  assign sum = plain[16] ? incremented : plain[15:0];

endmodule
