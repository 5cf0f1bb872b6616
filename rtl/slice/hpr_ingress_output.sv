module hpr_ingress_output
  import hpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // window from the merge stage
  input  logic                  push,
  input  logic [WINDOW_BITS-1:0] data,
  input  logic [LEN_BITS-1:0]   length,
  input  logic [COUNT_BITS-1:0] byte_count,
  input  logic [COUNT_BITS-1:0] consumed,
  input  logic                  error,
  output logic                  skid_valid_next,

  // buffer link
  output logic                  buf_tx_valid,
  input  logic                  buf_tx_ready,
  output logic [WINDOW_BITS-1:0] buf_tx_data,
  output logic [LEN_BITS-1:0]   buf_tx_len,
  output logic [COUNT_BITS-1:0] buf_tx_bytes,
  output logic [COUNT_BITS-1:0] buf_tx_consumed,
  output logic                  buf_tx_error
);

  localparam int WORD_BITS = WINDOW_BITS + LEN_BITS + 2 * COUNT_BITS + 1;

  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_word;
  logic [WORD_BITS-1:0] incoming;
  logic [WORD_BITS-1:0] next_word;
  logic                 output_free;
  logic                 may_load;
  logic                 output_clock;
  logic                 skid_clock;

  // the skid takes every pushed window, which counts only while the link holds the one
  // before it. buf_tx_ready comes too late for a clock gate, so it selects the output
  // register's data instead.
  assign incoming = {data, length, byte_count, consumed, error};
  assign output_free = !buf_tx_valid || buf_tx_ready;
  assign may_load = skid_valid || push;
  assign next_word = skid_valid ? skid_word : incoming;
  assign skid_valid_next = output_free ? skid_valid && push : skid_valid || push;

  hpr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  hpr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_free) begin
      {buf_tx_data, buf_tx_len, buf_tx_bytes, buf_tx_consumed, buf_tx_error} <= next_word;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_word <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      buf_tx_valid <= output_free ? skid_valid || push : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  // assertions start at the first reset, since a random power-up state breaks them before it
  logic assertions_armed;

  initial assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  skid_overflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(push && skid_valid && !output_free));

endmodule
