module hpr_egress_input (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         ready,
  input  logic [511:0] buf_rx_data,
  input  logic [13:0]  buf_rx_len,
  input  logic         skid_valid,
  input  logic         load,
  output logic [511:0] data,
  output logic [13:0]  len
);

  logic [511:0] skid_data;
  logic [13:0]  skid_len;

  // buf_rx_valid comes too late for a clock gate, so both registers load on
  // registered terms alone and the valid bits say what they hold. the skid takes
  // the link in every ready cycle, and counts as full only when the input
  // register could not take the transfer.
  hpr_egress_register #(
    .WIDTH (526)
  ) u_skid (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (ready),
    .data_in  ({buf_rx_data, buf_rx_len}),
    .data_out ({skid_data, skid_len})
  );

  hpr_egress_register #(
    .WIDTH (526)
  ) u_input (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load),
    .data_in  (skid_valid ? {skid_data, skid_len} : {buf_rx_data, buf_rx_len}),
    .data_out ({data, len})
  );

endmodule
