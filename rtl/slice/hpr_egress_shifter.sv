module hpr_egress_shifter
  import hpr_pkg::*;
  import hpr_egress_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,

  // decode stage
  input  logic         window_load,
  input  logic [511:0] window_in,
  input  logic [13:0]  len,
  input  logic         restore,
  input  logic         strip,

  // shift stage
  input  logic         payload_load,
  input  logic         shift_restore,
  input  logic         shift_strip,
  input  logic [2:0]   shift_format,
  output logic [71:0]  carried,
  output logic [511:0] payload
);

  logic [63:0]  keep_in;
  logic [511:0] window;
  logic [63:0]  keep;
  logic [5:0]   amount;
  logic [511:0] rotated;

  // Bytes beyond the frame are dropped, and so is the fabric header of a
  // restored or stripped window, which would otherwise rotate into the payload.
  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      keep_in[j] = len > 14'(j) && (j >= FABRIC_BYTES || !(restore || strip));
    end
  end

  hpr_egress_register #(
    .WIDTH (576)
  ) u_window (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (window_load),
    .data_in  ({window_in, keep_in}),
    .data_out ({window, keep})
  );

  assign carried = window[8 * FABRIC_BYTES - 1:8 * (FABRIC_BYTES - CARRIED_BYTES)];

  // rotate toward the end of the window
  always_comb begin
    if (shift_restore) begin
      amount = header_bytes(shift_format) - 6'(FABRIC_BYTES);
    end else if (shift_strip) begin
      amount = 6'(WINDOW_BYTES - FABRIC_BYTES);
    end else begin
      amount = '0;
    end
  end

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      rotated[8 * j +: 8] = keep[j] ? window[8 * j +: 8] : 8'h00;
    end
    for (int s = 0; s < 6; s++) begin
      if (amount[s]) begin
        rotated = (rotated << (8 << s)) | (rotated >> (512 - (8 << s)));
      end
    end
  end

  hpr_egress_register #(
    .WIDTH (512)
  ) u_payload (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (payload_load),
    .data_in  (rotated),
    .data_out (payload)
  );

endmodule
