module hpr_egress_merge
  import hpr_pkg::*;
  import hpr_egress_pkg::*;
#(
  parameter int REWRITE_LANES = 8
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         window_load,
  // unused with enough lanes
  // verilator lint_off UNUSEDSIGNAL
  input  logic         second_pass,
  // verilator lint_on UNUSEDSIGNAL

  // insert stage
  input  logic         restore,
  input  logic [2:0]   format,
  input  logic [511:0] template_data,
  input  logic [511:0] payload,
  input  logic [15:0]  ip_length,
  input  logic [15:0]  udp_length,
  input  logic [63:0]  hit,
  input  logic [511:0] data,

  output logic [511:0] window
);

  logic [5:0]   ip_offset;
  logic [5:0]   udp_offset;
  logic [5:0]   header_end;
  logic [511:0] header;
  logic [511:0] base;
  logic [511:0] merged;

  // length fields
  assign ip_offset = l2_bytes(format[2]) + (format[1] ? 6'd4 : 6'd2);
  assign udp_offset = l4_bytes(format[2], format[1]) + 6'd4;
  assign header_end = header_bytes(format);

  always_comb begin
    for (int k = 0; k < WINDOW_BYTES; k++) begin
      header[8 * k +: 8] = template_data[8 * k +: 8];
      if (6'(k) == ip_offset) begin
        header[8 * k +: 8] = ip_length[15:8];
      end
      if (6'(k) == ip_offset + 6'd1) begin
        header[8 * k +: 8] = ip_length[7:0];
      end
      if (format[0] && 6'(k) == udp_offset) begin
        header[8 * k +: 8] = udp_length[15:8];
      end
      if (format[0] && 6'(k) == udp_offset + 6'd1) begin
        header[8 * k +: 8] = udp_length[7:0];
      end
    end
  end

  // header and payload
  always_comb begin
    for (int k = 0; k < WINDOW_BYTES; k++) begin
      if (restore && 6'(k) < header_end) begin
        base[8 * k +: 8] = header[8 * k +: 8];
      end else begin
        base[8 * k +: 8] = payload[8 * k +: 8];
      end
    end
  end

  // carried fields
  if (REWRITE_LANES < MAX_REWRITES) begin : gen_second_pass
    always_comb begin
      for (int k = 0; k < WINDOW_BYTES; k++) begin
        if (hit[k]) begin
          merged[8 * k +: 8] = data[8 * k +: 8];
        end else if (second_pass) begin
          merged[8 * k +: 8] = window[8 * k +: 8];
        end else begin
          merged[8 * k +: 8] = base[8 * k +: 8];
        end
      end
    end
  end else begin : gen_single_pass
    always_comb begin
      for (int k = 0; k < WINDOW_BYTES; k++) begin
        merged[8 * k +: 8] = hit[k] ? data[8 * k +: 8] : base[8 * k +: 8];
      end
    end
  end

  hpr_egress_register #(
    .WIDTH (512)
  ) u_window (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (window_load),
    .data_in  (merged),
    .data_out (window)
  );

endmodule
