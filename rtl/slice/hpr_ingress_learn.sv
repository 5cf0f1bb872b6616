module hpr_ingress_learn
  import hpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // request raised at the join stage
  input  logic                 capture,
  input  logic [511:0]         window,
  input  logic [2:0]           format,
  input  logic [SET_BITS-1:0]  set,
  input  logic [1:0]           slice,
  output logic                 busy,

  // link to the allocator
  output logic                 learn_valid,
  input  logic                 learn_ready,
  output logic [BEAT_BITS-1:0] learn_data
);

  logic [511:0]                 held_window;
  logic [2:0]                   held_format;
  logic [SET_BITS-1:0]          held_set;
  logic                         held_clock;
  logic                         loading;
  logic [2:0]                   beat;
  logic                         transfer;
  logic                         last_beat;
  logic                         load_beat;
  logic                         may_load;
  logic [2:0]                   next_beat;
  logic                         beat_clock;
  logic [KEY_BITS-1:0]          key;
  logic [STATIC_BITS-1:0]       static_fields;
  logic [767:0]                 request;
  logic [BEAT_BITS-1:0]         beat_data;

  hpr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_window <= window;
    held_format <= format;
    held_set <= set;
  end

  // key and static fields are rebuilt from the held window, which is cheaper than
  // carrying them from the request stage to the join stage
  hpr_ingress_key u_key (
    .window        (held_window),
    .format        (held_format),
    .slice         (slice),
    .key           (key),
    .static_fields (static_fields)
  );

  assign request = {held_window, 13'd0, held_set, static_fields, key};

  // beats
  assign transfer = learn_valid && learn_ready;
  assign last_beat = beat == 3'(LEARN_BEATS - 1);
  assign load_beat = loading || transfer && !last_beat;
  assign next_beat = loading ? 3'd0 : beat + 3'd1;

  // learn_ready comes too late for a clock gate, so the gate opens for every beat
  // that may follow and learn_ready selects the beat register's data
  assign may_load = loading || learn_valid && !last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      learn_valid <= 1'b0;
      beat <= 3'd0;
    end else begin
      loading <= capture;
      if (load_beat) begin
        learn_valid <= 1'b1;
        beat <= next_beat;
      end else if (transfer) begin
        learn_valid <= 1'b0;
      end
    end
  end

  hpr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < LEARN_BEATS; b++) begin
      if (next_beat == 3'(b)) begin
        beat_data = request[BEAT_BITS*b +: BEAT_BITS];
      end
    end
  end

  always_ff @(posedge beat_clock) begin
    if (loading || learn_ready) begin
      learn_data <= beat_data;
    end
  end

  assign busy = loading || learn_valid;

  // assertions start at the first reset, since a random power-up state breaks them before it
  logic assertions_armed;

  initial assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  capture_while_busy: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed) !(capture && busy));

endmodule
