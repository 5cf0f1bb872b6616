module hpr_ingress_lookup
  import hpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // requests from the pipeline
  input  logic                   push,
  input  logic [KEY_BITS-1:0]    push_key,
  input  logic [STATIC_BITS-1:0] push_static,
  input  logic [SET_BITS-1:0]    push_set,
  output logic                   skid_valid_next,

  // link to the key table
  output logic                   lookup_valid,
  input  logic                   lookup_ready,
  output logic [KEY_BITS-1:0]    lookup_key,
  output logic [STATIC_BITS-1:0] lookup_static,
  output logic [SET_BITS-1:0]    lookup_set,
  input  logic                   lookup_resp_valid,
  input  logic                   lookup_resp_hit,
  input  logic                   lookup_resp_key_match,
  input  logic                   lookup_resp_full,
  input  logic                   lookup_resp_local,
  input  logic [INDEX_BITS-1:0]  lookup_resp_index,

  // responses to the pipeline, oldest first
  input  logic                   pop,
  output logic                   response_empty_next,
  output logic                   head_hit,
  output logic                   head_key_match,
  output logic                   head_full,
  output logic                   head_local,
  output logic [INDEX_BITS-1:0]  head_index
);

  localparam int REQUEST_BITS = KEY_BITS + STATIC_BITS + SET_BITS;
  localparam int RESPONSE_BITS = INDEX_BITS + 4;

  // one response for each header from the request stage to the join stage
  localparam int DEPTH = 5;

  logic                     skid_valid;
  logic [REQUEST_BITS-1:0]  skid_request;
  logic [REQUEST_BITS-1:0]  pushed;
  logic                     request_free;
  logic                     may_load;
  logic                     lookup_valid_next;
  logic                     request_clock;
  logic                     skid_clock;

  logic [RESPONSE_BITS-1:0] entry [DEPTH];
  logic [RESPONSE_BITS-1:0] arriving;
  logic [2:0]               count;
  logic [2:0]               count_next;
  logic [2:0]               write_slot;

  // request and its skid
  // the skid takes each request pushed while the link holds one, which counts only
  // if that one is not taken. lookup_ready comes too late for a clock gate, so it
  // selects the request register's data instead.
  assign pushed = {push_key, push_static, push_set};
  assign request_free = !lookup_valid || lookup_ready;
  assign may_load = skid_valid || push;
  assign lookup_valid_next = request_free ? may_load : 1'b1;
  assign skid_valid_next = request_free ? skid_valid && push : skid_valid || push;

  hpr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (may_load),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  hpr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && (skid_valid || lookup_valid)),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge request_clock) begin
    if (request_free) begin
      {lookup_key, lookup_static, lookup_set} <= skid_valid ? skid_request : pushed;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_request <= pushed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // response queue
  assign arriving = {lookup_resp_hit, lookup_resp_key_match, lookup_resp_full, lookup_resp_local,
                     lookup_resp_index};
  assign count_next = count + 3'(lookup_resp_valid) - 3'(pop);
  assign write_slot = count - 3'(pop);
  assign response_empty_next = count_next == 3'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (lookup_resp_valid && write_slot == 3'(i)) begin
        entry[i] <= arriving;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  assign {head_hit, head_key_match, head_full, head_local, head_index} = entry[0];

  // assertions start at the first reset, since a random power-up state breaks them before it
  logic assertions_armed;

  initial assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // the stall logic keeps both queues within their depth
  request_overflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(push && skid_valid && !request_free));
  response_overflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(lookup_resp_valid && !pop && count == 3'(DEPTH)));
  response_underflow: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(pop && count == 3'd0));

endmodule
