module hpr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // both edges of the raw reset are sampled, so the clock must run while it is low
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    second_stage <= first_stage;
  end

  // scan test drives the reset from the pin
  assign rst_n = scan_mode ? async_rst_n : second_stage;

endmodule
