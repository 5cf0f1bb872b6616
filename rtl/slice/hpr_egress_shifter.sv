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
  input  logic [2:0]   format,

  // shift stage
  input  logic         payload_load,
  output logic [71:0]  carried,
  output logic [511:0] payload
);

  // rotations: none, a stripped window, and a restored window of formats 0 to 6
  localparam int SHIFTS = 9;

  logic [63:0]        keep_in;
  logic [SHIFTS-1:0]  shift_in;
  logic [511:0]       window;
  logic [63:0]        keep;
  logic [SHIFTS-1:0]  shift;
  logic [511:0]       kept;
  logic [511:0]       rotated;

  function automatic int shift_bytes(input int number);
    if (number == 0) begin
      return 0;
    end
    if (number == 1) begin
      return WINDOW_BYTES - FABRIC_BYTES;
    end
    return int'(header_bytes(3'(number - 2))) - FABRIC_BYTES;
  endfunction

  // Bytes beyond the frame are dropped, and so is the fabric header of a
  // restored or stripped window, which would otherwise rotate into the payload.
  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      keep_in[j] = len > 14'(j) && (j >= FABRIC_BYTES || !(restore || strip));
    end
  end

  // the rotation is chosen here, one hot, so that the shift stage is a single
  // AND-OR. a header of format 7 is never restored.
  always_comb begin
    shift_in[0] = !restore && !strip;
    shift_in[1] = strip;
    for (int f = 0; f < SHIFTS - 2; f++) begin
      shift_in[2 + f] = restore && format == 3'(f);
    end
  end

  hpr_egress_register #(
    .WIDTH (576 + SHIFTS)
  ) u_window (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (window_load),
    .data_in  ({window_in, keep_in, shift_in}),
    .data_out ({window, keep, shift})
  );

  assign carried = window[8 * FABRIC_BYTES - 1:8 * (FABRIC_BYTES - CARRIED_BYTES)];

  // rotate toward the end of the window
  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      kept[8 * j +: 8] = keep[j] ? window[8 * j +: 8] : 8'h00;
    end
    rotated = '0;
    for (int n = 0; n < SHIFTS; n++) begin
      if (shift[n]) begin
        rotated = rotated | 512'({kept, kept} >> (WINDOW_BITS - 8 * shift_bytes(n)));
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
