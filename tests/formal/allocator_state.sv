module allocator_state_check #(
  parameter int STATES = 1
) (
  input logic              clk,
  input logic              rst_n,
  input logic [STATES-1:0] state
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

  assign holds = !(armed && rst_n) || ((state != '0) && ((state & (state - 1'b1)) == '0));

endmodule

bind hpr_allocator allocator_state_check #(
  .STATES (STATES)
) u_allocator_state (
  .clk   (clk),
  .rst_n (rst_n),
  .state (state)
);
