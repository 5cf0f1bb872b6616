module hpr_egress_output (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [8:5]   load,

  input  logic [511:0] window,
  input  logic [15:0]  checksum,
  input  logic         insert_checksum,
  input  logic         vlan,
  input  logic [13:0]  frame_len,
  input  logic [6:0]   bytes,
  input  logic [6:0]   consumed,
  input  logic         error,

  output logic [511:0] port_tx_data,
  output logic [13:0]  port_tx_len,
  output logic [6:0]   port_tx_bytes,
  output logic [6:0]   port_tx_consumed,
  output logic         port_tx_error
);

  // IPv4 header checksum, L2 + 10
  localparam int UNTAGGED_CHECKSUM = 24;
  localparam int TAGGED_CHECKSUM = 28;

  logic [511:0] stage_window [4:7];
  logic [511:0] final_window;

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

  hpr_egress_register #(
    .WIDTH (541)
  ) u_stage8 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[8]),
    .data_in  ({final_window, frame_len, bytes, consumed, error}),
    .data_out ({port_tx_data, port_tx_len, port_tx_bytes, port_tx_consumed, port_tx_error})
  );

endmodule
