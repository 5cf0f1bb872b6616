module hpr_egress_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:5]   load,
  input  logic         push,
  output logic         full,

  input  logic [511:0] window,
  input  logic [15:0]  checksum,
  input  logic         insert_checksum,
  input  logic         vlan,
  input  logic [13:0]  frame_len,
  input  logic [6:0]   bytes,
  input  logic [6:0]   consumed,
  input  logic         restore,
  input  logic         strip,

  output logic         port_tx_valid,
  input  logic         port_tx_ready,
  output logic [511:0] port_tx_data,
  output logic [13:0]  port_tx_len,
  output logic [6:0]   port_tx_bytes,
  output logic [6:0]   port_tx_consumed,
  output logic         port_tx_error,
  output logic         stripped
);

  // IPv4 header checksum, L2 + 10
  localparam int UNTAGGED_CHECKSUM = 24;
  localparam int TAGGED_CHECKSUM = 28;

  localparam int WORD_BITS = 512 + 14 + 7 + 7 + 2;

  logic [511:0]         stage_window [4:7];
  logic [511:0]         final_window;
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic [WORD_BITS-1:0] skid_word;
  logic [WORD_BITS-1:0] incoming;
  logic [WORD_BITS-1:0] next_word;
  logic                 output_free;
  logic                 may_load;
  logic                 output_clock;
  logic                 skid_clock;

  // window delay stages
  assign stage_window[4] = window;

  for (genvar s = 5; s <= 7; s++) begin : gen_stage
    hpr_egress_register #(
      .WIDTH (512)
    ) u_stage (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (load[s]),
      .data_in  (stage_window[s - 1]),
      .data_out (stage_window[s])
    );
  end

  // header checksum
  always_comb begin
    final_window = stage_window[7];
    if (insert_checksum && vlan) begin
      final_window[8 * TAGGED_CHECKSUM +: 16] = {checksum[7:0], checksum[15:8]};
    end
    if (insert_checksum && !vlan) begin
      final_window[8 * UNTAGGED_CHECKSUM +: 16] = {checksum[7:0], checksum[15:8]};
    end
  end

  // output register and its skid
  // the skid takes every pushed window, which counts only while the link holds the
  // one before it. port_tx_ready comes too late for a clock gate, so it selects the
  // output register's data instead.
  assign incoming = {final_window, frame_len, bytes, consumed, !restore && !strip, strip};
  assign output_free = !port_tx_valid || port_tx_ready;
  assign may_load = skid_valid || push;
  assign next_word = skid_valid ? skid_word : incoming;
  assign skid_valid_next = output_free ? skid_valid && push : skid_valid || push;
  assign full = skid_valid;

  hpr_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  hpr_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_free) begin
      {port_tx_data, port_tx_len, port_tx_bytes, port_tx_consumed, port_tx_error, stripped} <= next_word;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_word <= incoming;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_tx_valid <= output_free ? may_load : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

endmodule
