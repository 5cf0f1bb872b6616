module hpr_egress_lengths
  import hpr_pkg::*;
  import hpr_egress_pkg::*;
(
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [7:2]  load,

  // decode stage
  input  logic [13:0] len,
  input  logic        restore,
  input  logic        strip,
  input  logic [2:0]  format,

  // count stage
  input  logic        count_strip,

  output logic [15:0] ip_length,
  output logic [15:0] udp_length,
  output logic [13:0] frame_len,
  output logic [6:0]  bytes,
  output logic [6:0]  consumed
);

  logic [13:0] len_change_in;
  logic [15:0] ip_change_in;
  logic [6:0]  limit_in;
  logic [13:0] count_len;
  logic [13:0] len_change;
  logic [15:0] ip_change;
  logic [6:0]  limit;
  logic        over;
  logic [6:0]  bytes_in;
  logic [6:0]  consumed_in;
  logic [15:0] ip_length_in;
  logic [15:0] udp_length_in;
  logic [27:0] track [3:7];

  // restored length
  always_comb begin
    if (restore) begin
      len_change_in = 14'(header_bytes(format)) - 14'(FABRIC_BYTES);
    end else if (strip) begin
      len_change_in = -14'(FABRIC_BYTES);
    end else begin
      len_change_in = '0;
    end
  end

  // IP length field less the length of the frame as it arrives
  assign ip_change_in = 16'(header_bytes(format)) - 16'(FABRIC_BYTES) - 16'(l2_bytes(format[2])) - (format[1] ? 16'd40 : 16'd0);

  // A restored window is full from a length of 80 - H bytes on, and a stripped
  // or unchanged one from 64, so both counts come from one compare.
  assign limit_in = restore ? 7'(WINDOW_BYTES + FABRIC_BYTES) - 7'(header_bytes(format)) : 7'(WINDOW_BYTES);

  hpr_egress_register #(
    .WIDTH (51)
  ) u_stage2 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[2]),
    .data_in  ({len, len_change_in, ip_change_in, limit_in}),
    .data_out ({count_len, len_change, ip_change, limit})
  );

  // valid and consumed bytes
  assign over = count_len >= 14'(limit);

  always_comb begin
    if (over) begin
      bytes_in = count_strip ? 7'(WINDOW_BYTES - FABRIC_BYTES) : 7'(WINDOW_BYTES);
      consumed_in = limit;
    end else begin
      bytes_in = count_len[6:0] + len_change[6:0];
      consumed_in = count_len[6:0];
    end
  end

  // length fields, where the UDP length is 8 less than the frame length since H = L4 + 8
  assign ip_length_in = 16'(count_len) + ip_change;
  assign udp_length_in = 16'(count_len) - 16'd8;

  hpr_egress_register #(
    .WIDTH (60)
  ) u_stage3 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[3]),
    .data_in  ({count_len + len_change, bytes_in, consumed_in, ip_length_in, udp_length_in}),
    .data_out ({track[3], ip_length, udp_length})
  );

  for (genvar s = 4; s <= 7; s++) begin : gen_stage
    hpr_egress_register #(
      .WIDTH (28)
    ) u_stage (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (load[s]),
      .data_in  (track[s - 1]),
      .data_out (track[s])
    );
  end

  assign {frame_len, bytes, consumed} = track[7];

endmodule
