module skid_push_check (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic skid_valid
);

  logic armed;
  logic holds;

  // judged from the first reset on, since the power-up state is random
  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  assign holds = !(armed && rst_n && push && skid_valid);

endmodule

bind hpr_ingress_output skid_push_check u_skid_push (
  .clk        (clk),
  .rst_n      (rst_n),
  .push       (push),
  .skid_valid (skid_valid)
);
