module hpr_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clock = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic done;

  always #5 clock = ~clock;

  // shift mode: both clocks run in phase, since each chain holds registers of one clock alone,
  // and functional inputs are left open, so that nothing but scan_en and scan_mode steers the chains
  hpr_top dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .fabric_clk   (clock),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift #(.CHAINS(36)) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

endmodule
