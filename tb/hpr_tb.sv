module hpr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_CAPACITY = 8192;
  localparam int INJECT_CAPACITY = 256;
  localparam int SCRIPT_CAPACITY = 1024;
  localparam int KEY_CAPACITY = 1024;
  localparam int GROUP_CAPACITY = 256;
  // the block number of seed 1 runs; seed 2 runs take its complement, so
  // that every bit of the number is seen both ways
  localparam logic [3:0] BLOCK_ID = 4'h9;
  localparam int INGRESS_LATENCY = 13;
  localparam int EGRESS_LATENCY = 8;
  localparam int INGRESS_LIMIT = 15;
  localparam int EGRESS_LIMIT = 10;
  localparam int AHB_TIMEOUT = 400;
  localparam int STALL_TIMEOUT = 20000;
  localparam real RESET_NS = 20.0;

  // the synchronized reset reaches the registers at the third edge, and a registered ready
  // shows it at the fourth
  localparam int CLOSED_EDGES = 4;

  // script opcodes, as the generator writes them
  localparam int OP_END = 1;
  localparam int OP_NOTE = 2;
  localparam int OP_AHB = 3;
  localparam int OP_POLL = 4;
  localparam int OP_PHASE = 5;
  localparam int OP_PHASE_WAIT = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_WAIT_LEARN = 8;
  localparam int OP_STALL = 9;
  localparam int OP_RESET = 10;
  localparam int OP_AHB_RESET = 11;
  localparam int OP_COUNTER = 12;
  localparam int OP_MEASURE = 13;
  localparam int OP_GARBAGE = 14;
  localparam int OP_FIGURES = 15;
  localparam int OP_AHB_CUT = 16;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int COUNTER_EXACT = 0;
  localparam int COUNTER_OBSERVED = 1;
  localparam int COUNTER_AT_LEAST = 2;
  localparam int RESET_PULSE = 0;
  localparam int RESET_ASSERT = 1;
  localparam int RESET_RELEASE = 2;
  localparam int ACTION_RESTORED = 0;
  localparam int ACTION_STRIPPED = 1;
  localparam int ACTION_ERROR = 2;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_FABRIC = 2;
  localparam int MASTER_AT_ONCE = 0;
  localparam int MASTER_SYNCHRONIZED = 1;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_KEY_CMD = 12'h008;
  localparam logic [11:0] REG_LEARNED = 12'h00C;
  localparam logic [11:0] REG_LEARN_FULL = 12'h010;
  localparam logic [11:0] REG_LEARN_DUP = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  typedef struct packed {
    logic [127:0] compressed_header;
    logic [127:0] raw_header;
    logic [13:0]  length;
    logic [13:0]  raw_length;
    logic [6:0]   raw_bytes;
    logic [6:0]   raw_consumed;
    logic         raw_error;
    logic [13:0]  compressed_length;
    logic [6:0]   compressed_bytes;
    logic [6:0]   compressed_consumed;
    logic [6:0]   header_bytes;
    logic [6:0]   restored_bytes;
    logic [6:0]   restored_consumed;
    logic [6:0]   stripped_bytes;
    logic [6:0]   stripped_consumed;
    logic [1:0]   slice;
    logic [1:0]   egress_slice;
    logic [7:0]   gap;
    logic         allow_raw;
    logic         allow_compressed;
    logic         sequence_relative;
    logic [7:0]   group;
    logic [9:0]   key_id;
  } frame_t;

  typedef struct packed {
    logic [511:0] window;
    logic [511:0] expected_window;
    logic [13:0]  length;
    logic [13:0]  expected_length;
    logic [6:0]   expected_bytes;
    logic [6:0]   expected_consumed;
    logic         expected_error;
    logic [1:0]   action;
    logic [1:0]   slice;
  } injection_t;

  typedef struct packed {
    logic [511:0] window;
    logic [13:0]  length;
    logic [511:0] expected_window;
    logic [13:0]  expected_length;
    logic [6:0]   expected_bytes;
    logic [6:0]   expected_consumed;
    logic         expected_error;
    logic [1:0]   action;
    logic [31:0]  origin;
  } item_t;

  // clocks, resets and straps
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic [3:0] block_id = BLOCK_ID;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  real period_ns = 0.6944;

  // links, by slice
  logic         port_rx_valid [4];
  logic         port_rx_ready [4];
  logic [511:0] port_rx_data [4];
  logic [13:0]  port_rx_len [4];
  logic         port_tx_valid [4];
  logic         port_tx_ready [4];
  logic [511:0] port_tx_data [4];
  logic [13:0]  port_tx_len [4];
  logic [6:0]   port_tx_bytes [4];
  logic [6:0]   port_tx_consumed [4];
  logic         port_tx_error [4];
  logic         buf_tx_valid [4];
  logic         buf_tx_ready [4];
  logic [511:0] buf_tx_data [4];
  logic [13:0]  buf_tx_len [4];
  logic [6:0]   buf_tx_bytes [4];
  logic [6:0]   buf_tx_consumed [4];
  logic         buf_tx_error [4];
  logic         buf_rx_valid [4];
  logic         buf_rx_ready [4];
  logic [511:0] buf_rx_data [4];
  logic [13:0]  buf_rx_len [4];

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  hpr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .block_id         (block_id),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .port0_rx_valid    (port_rx_valid[0]),
    .port0_rx_ready    (port_rx_ready[0]),
    .port0_rx_data     (port_rx_data[0]),
    .port0_rx_len      (port_rx_len[0]),
    .port0_tx_valid    (port_tx_valid[0]),
    .port0_tx_ready    (port_tx_ready[0]),
    .port0_tx_data     (port_tx_data[0]),
    .port0_tx_len      (port_tx_len[0]),
    .port0_tx_bytes    (port_tx_bytes[0]),
    .port0_tx_consumed (port_tx_consumed[0]),
    .port0_tx_error    (port_tx_error[0]),
    .buf0_tx_valid     (buf_tx_valid[0]),
    .buf0_tx_ready     (buf_tx_ready[0]),
    .buf0_tx_data      (buf_tx_data[0]),
    .buf0_tx_len       (buf_tx_len[0]),
    .buf0_tx_bytes     (buf_tx_bytes[0]),
    .buf0_tx_consumed  (buf_tx_consumed[0]),
    .buf0_tx_error     (buf_tx_error[0]),
    .buf0_rx_valid     (buf_rx_valid[0]),
    .buf0_rx_ready     (buf_rx_ready[0]),
    .buf0_rx_data      (buf_rx_data[0]),
    .buf0_rx_len       (buf_rx_len[0]),
    .port1_rx_valid    (port_rx_valid[1]),
    .port1_rx_ready    (port_rx_ready[1]),
    .port1_rx_data     (port_rx_data[1]),
    .port1_rx_len      (port_rx_len[1]),
    .port1_tx_valid    (port_tx_valid[1]),
    .port1_tx_ready    (port_tx_ready[1]),
    .port1_tx_data     (port_tx_data[1]),
    .port1_tx_len      (port_tx_len[1]),
    .port1_tx_bytes    (port_tx_bytes[1]),
    .port1_tx_consumed (port_tx_consumed[1]),
    .port1_tx_error    (port_tx_error[1]),
    .buf1_tx_valid     (buf_tx_valid[1]),
    .buf1_tx_ready     (buf_tx_ready[1]),
    .buf1_tx_data      (buf_tx_data[1]),
    .buf1_tx_len       (buf_tx_len[1]),
    .buf1_tx_bytes     (buf_tx_bytes[1]),
    .buf1_tx_consumed  (buf_tx_consumed[1]),
    .buf1_tx_error     (buf_tx_error[1]),
    .buf1_rx_valid     (buf_rx_valid[1]),
    .buf1_rx_ready     (buf_rx_ready[1]),
    .buf1_rx_data      (buf_rx_data[1]),
    .buf1_rx_len       (buf_rx_len[1]),
    .port2_rx_valid    (port_rx_valid[2]),
    .port2_rx_ready    (port_rx_ready[2]),
    .port2_rx_data     (port_rx_data[2]),
    .port2_rx_len      (port_rx_len[2]),
    .port2_tx_valid    (port_tx_valid[2]),
    .port2_tx_ready    (port_tx_ready[2]),
    .port2_tx_data     (port_tx_data[2]),
    .port2_tx_len      (port_tx_len[2]),
    .port2_tx_bytes    (port_tx_bytes[2]),
    .port2_tx_consumed (port_tx_consumed[2]),
    .port2_tx_error    (port_tx_error[2]),
    .buf2_tx_valid     (buf_tx_valid[2]),
    .buf2_tx_ready     (buf_tx_ready[2]),
    .buf2_tx_data      (buf_tx_data[2]),
    .buf2_tx_len       (buf_tx_len[2]),
    .buf2_tx_bytes     (buf_tx_bytes[2]),
    .buf2_tx_consumed  (buf_tx_consumed[2]),
    .buf2_tx_error     (buf_tx_error[2]),
    .buf2_rx_valid     (buf_rx_valid[2]),
    .buf2_rx_ready     (buf_rx_ready[2]),
    .buf2_rx_data      (buf_rx_data[2]),
    .buf2_rx_len       (buf_rx_len[2]),
    .port3_rx_valid    (port_rx_valid[3]),
    .port3_rx_ready    (port_rx_ready[3]),
    .port3_rx_data     (port_rx_data[3]),
    .port3_rx_len      (port_rx_len[3]),
    .port3_tx_valid    (port_tx_valid[3]),
    .port3_tx_ready    (port_tx_ready[3]),
    .port3_tx_data     (port_tx_data[3]),
    .port3_tx_len      (port_tx_len[3]),
    .port3_tx_bytes    (port_tx_bytes[3]),
    .port3_tx_consumed (port_tx_consumed[3]),
    .port3_tx_error    (port_tx_error[3]),
    .buf3_tx_valid     (buf_tx_valid[3]),
    .buf3_tx_ready     (buf_tx_ready[3]),
    .buf3_tx_data      (buf_tx_data[3]),
    .buf3_tx_len       (buf_tx_len[3]),
    .buf3_tx_bytes     (buf_tx_bytes[3]),
    .buf3_tx_consumed  (buf_tx_consumed[3]),
    .buf3_tx_error     (buf_tx_error[3]),
    .buf3_rx_valid     (buf_rx_valid[3]),
    .buf3_rx_ready     (buf_rx_ready[3]),
    .buf3_rx_data      (buf_rx_data[3]),
    .buf3_rx_len       (buf_rx_len[3]),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // run data
  string test_name = "workload";
  int seed = 1;
  frame_t frames [FRAME_CAPACITY];
  logic [511:0] windows [FRAME_CAPACITY];
  injection_t injections [INJECT_CAPACITY];
  logic [255:0] script [SCRIPT_CAPACITY];

  // bench state
  int errors = 0;
  int error_limit = 30;
  longint cycle = 0;
  logic [31:0] random_state = 32'h2545F491;
  logic running = 1'b0;

  // traffic
  logic   offering [4];
  int     ingress_next [4];
  int     ingress_end [4];
  int     ingress_wait [4];
  int     ingress_expect [4][$];
  longint ingress_time [4][$];
  logic   presenting [4];
  item_t  egress_items [4][$];
  item_t  egress_expect [4][$];
  longint egress_time [4][$];
  int     egress_wait [4];
  int     buf_tx_hold [4];
  int     port_tx_hold [4];
  logic   buf_tx_low [4];
  logic   port_tx_low [4];
  logic   stall_buf_tx [4];
  logic   stall_port_tx [4];
  int     backpressure = 0;
  logic   latency_check = 1'b0;
  logic   garbage = 1'b0;
  int     garbage_cycles = 0;
  longint last_progress = 0;
  logic [15:0] last_sequence [KEY_CAPACITY];
  logic   group_raw [GROUP_CAPACITY];
  int     observed [4][8];
  int     totals [8];

  // link protocol
  logic         held_buf_tx [4];
  logic [540:0] held_buf_tx_payload [4];
  logic         held_port_tx [4];
  logic [540:0] held_port_tx_payload [4];

  // resets
  int     core_low_edges = 0;
  int     fabric_low_edges = 0;
  logic   core_started = 1'b0;
  logic   fabric_started = 1'b0;

  // figures
  int     ingress_latency_max = 0;
  int     egress_latency_max = 0;
  logic   measuring = 1'b0;
  longint measure_start = 0;
  int     measure_count [8];
  int     headers_per_kcycle = -1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int run_length();
    case (next_random() % 11)
      0, 1, 2: return 1;
      3, 4: return 2;
      5: return 3;
      6: return 4;
      7: return 5;
      8: return 8;
      9: return 15;
      default: return 30;
    endcase
  endfunction

  function automatic logic [31:0] argument(logic [255:0] command, int position);
    return command[247 - 32 * position -: 32];
  endfunction

  function automatic logic [511:0] assemble(logic [127:0] header, logic [511:0] window, int first, int count);
    logic [511:0] result;
    result = '0;
    result[127:0] = header;
    for (int i = 0; i < count; i++) begin
      result[8 * (16 + i) +: 8] = window[8 * (first + i) +: 8];
    end
    return result;
  endfunction

  function automatic logic [511:0] prefix(logic [511:0] window, int count);
    logic [511:0] result;
    result = '0;
    for (int i = 0; i < count; i++) begin
      result[8 * i +: 8] = window[8 * i +: 8];
    end
    return result;
  endfunction

  function automatic logic [7:0] tail_byte(int frame, int position);
    logic [31:0] value;
    value = frame * 32'h9E3779B1 + position * 32'h85EBCA77;
    return value[23:16] ^ value[7:0];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $error("%s: cycle %0d: %s", test_name, cycle, message);
    end
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // compare one ingress output with the frame it belongs to
  task automatic check_ingress(int s);
    int index;
    longint start;
    frame_t frame;
    logic compressed;
    logic [511:0] expected;
    logic [13:0] expected_length;
    logic [6:0] expected_bytes;
    logic [6:0] expected_consumed;
    logic expected_error;
    logic [15:0] sequence_number;
    item_t item;
    int position;

    if (ingress_expect[s].size() == 0) begin
      fail($sformatf("buf%0d_tx: window with no frame behind it", s));
      return;
    end
    index = ingress_expect[s].pop_front();
    start = ingress_time[s].pop_front();
    frame = frames[index];
    compressed = buf_tx_data[s][7:6] == 2'b10;
    if (compressed && !frame.allow_compressed || !compressed && !frame.allow_raw) begin
      fail($sformatf("buf%0d_tx frame %0d: kind %0d, expected %s", s, index, buf_tx_data[s][7:6],
                     frame.allow_compressed ? "compressed" : "raw"));
      compressed = frame.allow_compressed;
    end

    if (compressed) begin
      expected = assemble(frame.compressed_header, windows[index], frame.header_bytes, frame.compressed_bytes - 16);
      expected_length = frame.compressed_length;
      expected_bytes = frame.compressed_bytes;
      expected_consumed = frame.compressed_consumed;
      expected_error = 1'b0;
      sequence_number = {buf_tx_data[s][31:24], buf_tx_data[s][39:32]};
      if (frame.sequence_relative) begin
        expected[55:24] = buf_tx_data[s][55:24];
        if (sequence_number != last_sequence[frame.key_id] + 16'd1) begin
          fail($sformatf("buf%0d_tx frame %0d: sequence %0d after %0d", s, index, sequence_number,
                         last_sequence[frame.key_id]));
        end
      end
      last_sequence[frame.key_id] = sequence_number;
      observed[s][0]++;
      totals[0]++;
    end else begin
      expected = assemble(frame.raw_header, windows[index], 0, frame.raw_bytes - 16);
      expected_length = frame.raw_length;
      expected_bytes = frame.raw_bytes;
      expected_consumed = frame.raw_consumed;
      expected_error = frame.raw_error;
      observed[s][1]++;
      totals[1]++;
    end

    if (buf_tx_data[s] !== expected) begin
      fail($sformatf("buf%0d_tx frame %0d: window\n  expected %h\n  seen     %h", s, index, expected, buf_tx_data[s]));
    end
    if (buf_tx_len[s] !== expected_length || buf_tx_bytes[s] !== expected_bytes
        || buf_tx_consumed[s] !== expected_consumed || buf_tx_error[s] !== expected_error) begin
      fail($sformatf("buf%0d_tx frame %0d: len %0d bytes %0d consumed %0d error %0d, expected %0d %0d %0d %0d",
                     s, index, buf_tx_len[s], buf_tx_bytes[s], buf_tx_consumed[s], buf_tx_error[s],
                     expected_length, expected_bytes, expected_consumed, expected_error));
    end

    if (frame.group != 0) begin
      if (compressed && group_raw[frame.group]) begin
        fail($sformatf("buf%0d_tx frame %0d: compressed after its group went raw", s, index));
      end
      if (!compressed) begin
        group_raw[frame.group] = 1'b1;
      end
    end

    if (latency_check) begin
      if (cycle - start != INGRESS_LATENCY) begin
        fail($sformatf("buf%0d_tx frame %0d: ingress latency %0d cycles", s, index, cycle - start));
      end
      if (cycle - start > ingress_latency_max) begin
        ingress_latency_max = int'(cycle - start);
      end
    end

    // the packet buffer keeps the window's first bytes and the frame from consumed on
    for (int j = 0; j < 64; j++) begin
      position = buf_tx_consumed[s] + j - buf_tx_bytes[s];
      if (j < buf_tx_bytes[s]) begin
        item.window[8 * j +: 8] = buf_tx_data[s][8 * j +: 8];
      end else if (position < 64) begin
        item.window[8 * j +: 8] = windows[index][8 * position +: 8];
      end else begin
        item.window[8 * j +: 8] = tail_byte(index, position);
      end
    end
    item.length = buf_tx_len[s];
    item.expected_length = frame.length;
    item.expected_error = 1'b0;
    item.origin = index;
    if (compressed) begin
      item.expected_window = prefix(windows[index], frame.restored_bytes);
      item.expected_bytes = frame.restored_bytes;
      item.expected_consumed = frame.restored_consumed;
      item.action = ACTION_RESTORED;
    end else begin
      item.expected_window = prefix(windows[index], frame.stripped_bytes);
      item.expected_bytes = frame.stripped_bytes;
      item.expected_consumed = frame.stripped_consumed;
      item.action = ACTION_STRIPPED;
    end
    egress_items[frame.egress_slice].push_back(item);
  endtask

  task automatic check_egress(int s);
    item_t item;
    longint start;

    if (egress_expect[s].size() == 0) begin
      fail($sformatf("port%0d_tx: window with no frame behind it", s));
      return;
    end
    item = egress_expect[s].pop_front();
    start = egress_time[s].pop_front();
    if (port_tx_data[s] !== item.expected_window) begin
      fail($sformatf("port%0d_tx item %0d: window\n  expected %h\n  seen     %h", s, item.origin,
                     item.expected_window, port_tx_data[s]));
    end
    if (port_tx_len[s] !== item.expected_length || port_tx_bytes[s] !== item.expected_bytes
        || port_tx_consumed[s] !== item.expected_consumed || port_tx_error[s] !== item.expected_error) begin
      fail($sformatf("port%0d_tx item %0d: len %0d bytes %0d consumed %0d error %0d, expected %0d %0d %0d %0d",
                     s, item.origin, port_tx_len[s], port_tx_bytes[s], port_tx_consumed[s], port_tx_error[s],
                     item.expected_length, item.expected_bytes, item.expected_consumed, item.expected_error));
    end
    observed[s][4 + item.action]++;
    totals[4 + item.action]++;
    if (latency_check) begin
      if (cycle - start != EGRESS_LATENCY) begin
        fail($sformatf("port%0d_tx item %0d: egress latency %0d cycles", s, item.origin, cycle - start));
      end
      if (cycle - start > egress_latency_max) begin
        egress_latency_max = int'(cycle - start);
      end
    end
  endtask

  task automatic abort_traffic();
    for (int s = 0; s < 4; s++) begin
      ingress_next[s] = 0;
      ingress_end[s] = 0;
      ingress_expect[s].delete();
      ingress_time[s].delete();
      egress_items[s].delete();
      egress_expect[s].delete();
      egress_time[s].delete();
      offering[s] = 1'b0;
      presenting[s] = 1'b0;
      port_rx_valid[s] <= 1'b0;
      buf_rx_valid[s] <= 1'b0;
      held_buf_tx[s] = 1'b0;
      held_port_tx[s] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        observed[s][k] = 0;
      end
    end
    garbage = 1'b0;
    garbage_cycles = 0;
  endtask

  function automatic logic traffic_done();
    for (int s = 0; s < 4; s++) begin
      if (ingress_next[s] < ingress_end[s] || offering[s] || presenting[s]
          || ingress_expect[s].size() != 0 || egress_items[s].size() != 0 || egress_expect[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // core side: drivers, checkers and the packet buffer model
  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        abort_traffic();
      end
      if (core_low_edges >= CLOSED_EDGES) begin
        for (int s = 0; s < 4; s++) begin
          if (port_rx_ready[s] !== 1'b0 || buf_rx_ready[s] !== 1'b0) begin
            fail($sformatf("slice %0d: an rx link is ready while the core is in reset", s));
          end
          if (buf_tx_valid[s] !== 1'b0 || port_tx_valid[s] !== 1'b0) begin
            fail($sformatf("slice %0d: a tx link offers a window while the core is in reset", s));
          end
        end
      end
    end else begin
      if (core_low_edges != 0) begin
        core_started = 1'b1;
      end
      core_low_edges = 0;
    end

    // no control output is unknown once the core has left its first reset
    if (core_started && core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown({port_rx_ready[s], buf_rx_ready[s], buf_tx_valid[s], port_tx_valid[s]})) begin
          fail($sformatf("slice %0d: a link control output is unknown", s));
        end
        if (buf_tx_valid[s] === 1'b1 && $isunknown({buf_tx_len[s], buf_tx_bytes[s], buf_tx_consumed[s], buf_tx_error[s]})) begin
          fail($sformatf("buf%0d_tx: an offered window has unknown counts", s));
        end
        if (port_tx_valid[s] === 1'b1 && $isunknown({port_tx_len[s], port_tx_bytes[s], port_tx_consumed[s], port_tx_error[s]})) begin
          fail($sformatf("port%0d_tx: an offered window has unknown counts", s));
        end
      end
    end

    if (garbage && core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        port_rx_valid[s] <= next_random() % 4 != 0;
        buf_rx_valid[s] <= next_random() % 4 != 0;
        for (int w = 0; w < 16; w++) begin
          port_rx_data[s][32 * w +: 32] <= next_random();
          buf_rx_data[s][32 * w +: 32] <= next_random();
        end
        port_rx_len[s] <= 14'(next_random() % 200);
        buf_rx_len[s] <= 14'(next_random() % 200);
        buf_tx_ready[s] <= next_random() % 2 != 0;
        port_tx_ready[s] <= next_random() % 2 != 0;
      end
      if (garbage_cycles > 0) begin
        garbage_cycles--;
      end
    end else if (core_rst_n && core_low_edges == 0) begin
      for (int s = 0; s < 4; s++) begin

        // outputs
        if (held_buf_tx[s] && {buf_tx_valid[s], buf_tx_data[s], buf_tx_len[s], buf_tx_bytes[s], buf_tx_consumed[s], buf_tx_error[s]}
                              !== {1'b1, held_buf_tx_payload[s]}) begin
          fail($sformatf("buf%0d_tx: window withdrawn or changed before its transfer", s));
        end
        if (held_port_tx[s] && {port_tx_valid[s], port_tx_data[s], port_tx_len[s], port_tx_bytes[s], port_tx_consumed[s], port_tx_error[s]}
                               !== {1'b1, held_port_tx_payload[s]}) begin
          fail($sformatf("port%0d_tx: window withdrawn or changed before its transfer", s));
        end
        held_buf_tx[s] = buf_tx_valid[s] === 1'b1 && buf_tx_ready[s] !== 1'b1;
        held_buf_tx_payload[s] = {buf_tx_data[s], buf_tx_len[s], buf_tx_bytes[s], buf_tx_consumed[s], buf_tx_error[s]};
        held_port_tx[s] = port_tx_valid[s] === 1'b1 && port_tx_ready[s] !== 1'b1;
        held_port_tx_payload[s] = {port_tx_data[s], port_tx_len[s], port_tx_bytes[s], port_tx_consumed[s], port_tx_error[s]};

        if (buf_tx_valid[s] === 1'b1 && buf_tx_ready[s] === 1'b1) begin
          check_ingress(s);
          last_progress = cycle;
          if (measuring) begin
            measure_count[s]++;
          end
        end
        if (port_tx_valid[s] === 1'b1 && port_tx_ready[s] === 1'b1) begin
          check_egress(s);
          last_progress = cycle;
          if (measuring) begin
            measure_count[4 + s]++;
          end
        end
      end

      for (int s = 0; s < 4; s++) begin

        // port_rx: frames of the phase, each after its gap
        if (offering[s] && port_rx_ready[s] === 1'b1) begin
          ingress_expect[s].push_back(ingress_next[s]);
          ingress_time[s].push_back(cycle);
          observed[s][7]++;
          totals[7]++;
          ingress_next[s]++;
          offering[s] = 1'b0;
          last_progress = cycle;
          if (ingress_next[s] < ingress_end[s]) begin
            ingress_wait[s] = frames[ingress_next[s]].gap;
            if (backpressure != 0 && backpressure < 32 && next_random() % 4 == 0) begin
              ingress_wait[s] += next_random() % backpressure;
            end
          end
        end
        if (!offering[s] && ingress_next[s] < ingress_end[s]) begin
          if (ingress_wait[s] > 0) begin
            ingress_wait[s]--;
          end else begin
            offering[s] = 1'b1;
            port_rx_data[s] <= windows[ingress_next[s]];
            port_rx_len[s] <= frames[ingress_next[s]].length;
          end
        end
        port_rx_valid[s] <= offering[s];

        // buf_rx: the packet buffer model replays what buf_tx sent, in order
        if (presenting[s] && buf_rx_ready[s] === 1'b1) begin
          egress_expect[s].push_back(egress_items[s].pop_front());
          egress_time[s].push_back(cycle);
          presenting[s] = 1'b0;
          last_progress = cycle;
          egress_wait[s] = 0;
          if (backpressure != 0 && backpressure < 32 && next_random() % 4 == 0) begin
            egress_wait[s] = next_random() % backpressure;
          end
        end
        if (!presenting[s] && egress_items[s].size() != 0) begin
          if (egress_wait[s] > 0) begin
            egress_wait[s]--;
          end else begin
            presenting[s] = 1'b1;
            buf_rx_data[s] <= egress_items[s][0].window;
            buf_rx_len[s] <= egress_items[s][0].length;
          end
        end
        buf_rx_valid[s] <= presenting[s];

        // readies of the packet buffer and the port: random below level 8, in bursts up to
        // level 15, from 16 on low in every other cycle with a random extra low cycle, and from
        // 32 on in runs of either level from one cycle to thirty, with frames back to back
        if (backpressure >= 32) begin
          if (buf_tx_hold[s] > 1) begin
            buf_tx_hold[s]--;
          end else begin
            buf_tx_hold[s] = run_length();
            buf_tx_low[s] = !buf_tx_low[s];
          end
          if (port_tx_hold[s] > 1) begin
            port_tx_hold[s]--;
          end else begin
            port_tx_hold[s] = run_length();
            port_tx_low[s] = !port_tx_low[s];
          end
          buf_tx_ready[s] <= !stall_buf_tx[s] && !buf_tx_low[s];
          port_tx_ready[s] <= !stall_port_tx[s] && !port_tx_low[s];
        end else if (backpressure >= 16) begin
          buf_tx_ready[s] <= !stall_buf_tx[s] && cycle % 2 == 0 && next_random() % 8 != 0;
          port_tx_ready[s] <= !stall_port_tx[s] && cycle % 2 == 1 && next_random() % 8 != 0;
        end else if (backpressure >= 8) begin
          if (buf_tx_hold[s] > 0) begin
            buf_tx_hold[s]--;
          end else if (next_random() % 4 == 0) begin
            buf_tx_hold[s] = 1 + next_random() % backpressure;
          end
          if (port_tx_hold[s] > 0) begin
            port_tx_hold[s]--;
          end else if (next_random() % 4 == 0) begin
            port_tx_hold[s] = 1 + next_random() % backpressure;
          end
          buf_tx_ready[s] <= !stall_buf_tx[s] && buf_tx_hold[s] == 0;
          port_tx_ready[s] <= !stall_port_tx[s] && port_tx_hold[s] == 0;
        end else begin
          buf_tx_ready[s] <= !stall_buf_tx[s] && (backpressure == 0 || next_random() % 4 != 0);
          port_tx_ready[s] <= !stall_port_tx[s] && (backpressure == 0 || next_random() % 4 != 0);
        end
      end
    end

    if (running && !traffic_done() && cycle - last_progress > STALL_TIMEOUT) begin
      fail("no transfer for too long with frames outstanding");
      last_progress = cycle;
    end
  end

  // fabric side: the slave idles with OKAY in reset, and its outputs are known out of it
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      if (fabric_low_edges >= CLOSED_EDGES && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("AHB: the slave is not idle with OKAY in reset");
      end
    end else begin
      if (fabric_low_edges != 0) begin
        fabric_started = 1'b1;
      end
      fabric_low_edges = 0;
      if (fabric_started && $isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("AHB: hreadyout or hresp is unknown");
      end
    end
  end

  task automatic ahb_transfer(input logic [1:0] trans, input logic write, input logic [2:0] size,
                              input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response,
                              output int waits, output logic aborted);
    logic error_first;
    logic in_reset;
    error_first = 1'b0;
    aborted = 1'b0;
    response = 1'b0;
    read_data = '0;
    waits = 0;
    @(posedge fabric_clk);
    in_reset = !fabric_rst_n;
    ahb_hsel <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    forever begin
      @(posedge fabric_clk);

      // the master gives the transfer up at a fabric reset and holds its write data, which the
      // slave may still take before its own synchronized reset arrives
      if (!in_reset && !fabric_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        response = ahb_hresp;
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("AHB 0x%03h: hresp fell during an ERROR response", address));
      end
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB 0x%03h: no response", address));
        aborted = 1'b1;
        return;
      end
    end
    if (response === 1'b1 && !error_first) begin
      fail($sformatf("AHB 0x%03h: ERROR without its first cycle", address));
    end
    if (response !== 1'b0 && response !== 1'b1) begin
      fail($sformatf("AHB 0x%03h: hresp unknown", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int waits;
    logic aborted;
    ahb_transfer(2'b10, 1'b0, 3'd2, address, '0, data, response, waits, aborted);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic response;
    ahb_read(address, data, response);
    if (response !== 1'b0 || data !== value) begin
      fail($sformatf("AHB read 0x%03h: %h response %0d, expected %h", address, data, response, value));
    end
  endtask

  task automatic command_ahb(logic [255:0] command);
    logic [31:0] flags;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic response;
    logic aborted;
    int waits;
    int expect_response;
    flags = argument(command, 0);
    address = argument(command, 1);
    expected = argument(command, 3);
    mask = argument(command, 4);
    expect_response = flags[7:6];
    ahb_transfer(flags[13:12], flags[11], flags[10:8], address, argument(command, 2), data, response, waits, aborted);
    if (aborted) begin
      fail($sformatf("AHB 0x%03h: transfer lost", address));
    end else if (expect_response == EXPECT_OKAY && response !== 1'b0
                 || expect_response == EXPECT_ERROR && response !== 1'b1) begin
      fail($sformatf("AHB %s 0x%03h size %0d: response %0d, expected %0d", flags[11] ? "write" : "read",
                     address, flags[10:8], response, expect_response));
    end else if (response === 1'b0 && !flags[11] && flags[13:12] == 2'b10) begin
      if (flags[4] ? data < expected : (data & mask) !== (expected & mask)) begin
        fail($sformatf("AHB read 0x%03h: %h, expected %h under %h%s", address, data, expected, mask,
                       flags[4] ? " or more" : ""));
      end
    end
    if (flags[5] && waits != 0) begin
      fail($sformatf("AHB 0x%03h: %0d wait states, expected none", address, waits));
    end
  endtask

  task automatic command_poll(logic [255:0] command);
    logic [31:0] data;
    logic response;
    int limit;
    limit = argument(command, 5);
    for (int i = 0; i < limit; i++) begin
      ahb_read(argument(command, 1), data, response);
      if (response === 1'b0 && (data & argument(command, 4)) === argument(command, 3)) begin
        return;
      end
    end
    fail($sformatf("poll 0x%03h: %h after %0d reads, expected %h under %h", argument(command, 1), data, limit,
                   argument(command, 3), argument(command, 4)));
  endtask

  task automatic command_wait_learn(logic [255:0] command);
    logic [31:0] learned;
    logic [31:0] full;
    logic [31:0] duplicates;
    logic [31:0] requests;
    logic [31:0] value;
    logic response;
    for (int i = 0; i < 200; i++) begin
      ahb_read(REG_LEARNED, learned, response);
      ahb_read(REG_LEARN_FULL, full, response);
      if (learned == argument(command, 0) && full == argument(command, 1)) begin
        break;
      end
    end
    if (learned != argument(command, 0) || full != argument(command, 1)) begin
      fail($sformatf("LEARNED %0d LEARN_FULL %0d, expected %0d %0d", learned, full, argument(command, 0),
                     argument(command, 1)));
    end
    if (argument(command, 2) == 0) begin
      return;
    end

    // every request raised has been written or dropped
    for (int i = 0; i < 100; i++) begin
      requests = 0;
      for (int s = 0; s < 4; s++) begin
        ahb_read(REG_COUNTERS + 12'(32 * s + 12), value, response);
        requests += value;
      end
      ahb_read(REG_LEARN_DUP, duplicates, response);
      if (requests == learned + full + duplicates) begin
        return;
      end
    end
    fail($sformatf("learn requests %0d, but LEARNED %0d LEARN_FULL %0d LEARN_DUP %0d", requests, learned, full,
                   duplicates));
  endtask

  task automatic command_phase(logic [255:0] command);
    logic [31:0] range;
    logic [31:0] flags;
    injection_t injection;
    item_t item;
    if (!traffic_done()) begin
      fail("a phase starts before the last one has ended");
    end
    for (int s = 0; s < 4; s++) begin
      range = argument(command, s);
      ingress_next[s] = range[31:16];
      ingress_end[s] = range[31:16] + range[15:0];
      if (range[15:0] != 0) begin
        ingress_wait[s] = frames[range[31:16]].gap;
      end
    end
    range = argument(command, 4);
    for (int i = range[31:16]; i < range[31:16] + range[15:0]; i++) begin
      injection = injections[i];
      item.window = injection.window;
      item.length = injection.length;
      item.expected_window = injection.expected_window;
      item.expected_length = injection.expected_length;
      item.expected_bytes = injection.expected_bytes;
      item.expected_consumed = injection.expected_consumed;
      item.expected_error = injection.expected_error;
      item.action = injection.action;
      item.origin = 32'h10000 + i;
      egress_items[injection.slice].push_back(item);
    end
    flags = argument(command, 5);
    backpressure = flags[7:0];
    latency_check = flags[9];
    last_progress = cycle;
  endtask

  task automatic command_phase_wait();
    while (!traffic_done()) begin
      @(posedge core_clk);
    end
    backpressure = 0;
    latency_check = 1'b0;
  endtask

  task automatic command_counter(logic [255:0] command);
    int s;
    int k;
    int mode;
    logic [31:0] expected;
    logic [31:0] data;
    logic response;
    s = argument(command, 0);
    k = argument(command, 1);
    mode = argument(command, 2);
    expected = argument(command, 3);
    ahb_read(REG_COUNTERS + 12'(32 * s + 4 * k), data, response);
    if (mode == COUNTER_OBSERVED) begin
      expected = observed[s][k];
    end else if (mode == COUNTER_EXACT && k != 2 && k != 3 && observed[s][k] != expected) begin
      fail($sformatf("slice %0d counter %0d: the bench saw %0d, the model gives %0d", s, k, observed[s][k], expected));
    end
    if (response !== 1'b0 || (mode == COUNTER_AT_LEAST ? data < expected : data !== expected)) begin
      fail($sformatf("slice %0d counter %0d: %0d response %0d, expected %0d%s", s, k, data, response, expected,
                     mode == COUNTER_AT_LEAST ? " or more" : ""));
    end
  endtask

  task automatic pulse(int domains, real core_ns, real fabric_ns, real offset_ns);
    fork
      if (domains[0]) begin
        core_rst_n = 1'b0;
        #(core_ns);
        core_rst_n = 1'b1;
      end
      if (domains[1]) begin
        #(offset_ns);
        fabric_rst_n = 1'b0;
        #(fabric_ns);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // a reset ends at the second rising edge after its pin rises, and the command after this one
  // takes the cycle that follows that edge
  task automatic settle(int domains);
    if (domains[0]) begin
      @(posedge core_clk);
    end
    if (domains[1]) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic command_reset(logic [255:0] command);
    int domains;
    int action;
    domains = argument(command, 0);
    action = argument(command, 1);
    if (action == RESET_PULSE) begin
      pulse(domains, argument(command, 2) / 1000.0, argument(command, 3) / 1000.0, argument(command, 4) / 1000.0);
      settle(domains);
    end else begin
      // these commands start at a clock edge, so the pin is written after that edge has
      // sampled it. A blocking write was taken at that edge in the RTL and one edge later
      // in the routed netlist, which then missed the bench's count of reset edges.
      if (domains[0]) begin
        core_rst_n <= action == RESET_RELEASE;
      end
      if (domains[1]) begin
        fabric_rst_n <= action == RESET_RELEASE;
      end
      if (action == RESET_RELEASE) begin
        settle(domains);
      end
    end
  endtask

  // a reset that starts a given number of its own clock's cycles into an access through the crossing
  task automatic command_ahb_reset(logic [255:0] command);
    int domains;
    int cycles;
    logic write;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic response;
    logic aborted;
    int waits;
    domains = argument(command, 0);
    cycles = argument(command, 1);
    write = argument(command, 2) != 0;
    address = argument(command, 3);
    old_value = argument(command, 4);
    new_value = argument(command, 5);
    fork
      ahb_transfer(2'b10, write, 3'd2, address, new_value, data, response, waits, aborted);
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        for (int i = 0; i < cycles; i++) begin
          if (domains[0]) begin
            @(posedge core_clk);
          end else begin
            @(posedge fabric_clk);
          end
        end
        #0.1;
        pulse(domains, RESET_NS, RESET_NS, 0.0);
        settle(domains);
      end
    join
    if (!aborted && !write && response === 1'b0 && data !== old_value) begin
      fail($sformatf("AHB read 0x%03h across a reset: %h, expected %h", address, data, old_value));
    end

    // the crossing must come back to idle
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_LEARNED, data, response);
      if (response === 1'b0) begin
        break;
      end
    end
    if (response !== 1'b0) begin
      fail("AHB: the crossing does not come back after a reset");
    end
    if (write) begin
      ahb_read(address, data, response);
      if (response !== 1'b0 || data !== old_value && data !== new_value) begin
        fail($sformatf("AHB 0x%03h after a reset in a write: %h, expected %h or %h", address, data, old_value,
                       new_value));
      end
    end
  endtask

  // Two writes, the second pipelined behind the first, and a fabric reset that falls a given
  // number of eighths of a fabric cycle after the edge that starts the first address phase or
  // after the slave raises hreadyout to end the first write. The master drops the bus at the fall, or
  // two edges later when its reset passes a synchronizer like the slave's, and then leaves
  // another value on HWDATA.
  task automatic command_ahb_cut(logic [255:0] command);
    logic [31:0] flags;
    int position;
    int kind;
    logic from_second;
    logic [11:0] address [2];
    logic [31:0] old_value [2];
    logic [31:0] new_value [2];
    logic [31:0] mask [2];
    logic [31:0] current [2];
    logic [31:0] other_value;
    logic [31:0] data;
    logic response;
    logic okay [2];
    logic master_reset;
    logic queued;
    logic released;
    logic ready;
    logic error;
    logic aborted;
    int waits;
    logic stage_first;
    logic stage_second;
    int stage;
    int edges;
    string master;
    string origin;
    string expected;
    int registers;
    int last;
    int allowed;
    logic [31:0] candidate [3];
    logic matched;

    flags = argument(command, 0);
    position = flags[7:0];
    kind = flags[8];
    from_second = flags[9];
    address[0] = argument(command, 1) & 32'hFFF;
    address[1] = argument(command, 1) >> 16;
    old_value[0] = argument(command, 2);
    new_value[0] = argument(command, 3);
    old_value[1] = argument(command, 4);
    new_value[1] = argument(command, 5);
    other_value = argument(command, 6);
    master = "at once";
    if (kind == MASTER_SYNCHRONIZED) begin
      master = "synchronized";
    end
    origin = "the first address phase";
    if (from_second) begin
      origin = "the first response";
    end
    for (int i = 0; i < 2; i++) begin
      mask[i] = address[i] == REG_KEY_CMD ? 32'h301FF : 32'hFFFFFFFF;
      okay[i] = 1'b0;
    end
    master_reset = 1'b0;
    stage_first = 1'b1;
    stage_second = 1'b1;

    // the reset and the master's reaction to it run beside the master
    queued = 1'b0;
    released = 1'b0;
    fork
      if (kind == MASTER_AT_ONCE) begin
        @(negedge fabric_rst_n);
        master_reset = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = other_value;
      end
      begin
        wait (queued);
        if (from_second) begin
          @(posedge ahb_hreadyout);
        end
        #(position * 2.5 / 8.0 + 0.1);
        pulse(DOMAIN_FABRIC, RESET_NS, RESET_NS, 0.0);
        settle(DOMAIN_FABRIC);
        released = 1'b1;
      end
    join_none

    // The master reads hreadyout and hresp half a cycle before each edge and drives the bus
    // just after it, so that the slave never sees an input change at its own edge.
    @(posedge fabric_clk);
    queued = 1'b1;
    #0.05;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[0];
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    stage = 0;
    edges = 0;
    while (stage < 3) begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      @(posedge fabric_clk);
      if (kind == MASTER_SYNCHRONIZED) begin
        master_reset |= !stage_second;
        stage_second = stage_first;
        stage_first = fabric_rst_n;
      end
      #0.05;
      if (master_reset) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = other_value;
        break;
      end
      edges++;
      if (edges > AHB_TIMEOUT) begin
        fail($sformatf("AHB 0x%03h: no response to a pipelined write", address[stage == 0 ? 0 : stage - 1]));
        break;
      end
      if (ready === 1'b1) begin
        if (stage == 0) begin
          ahb_hwdata = new_value[0];
          ahb_haddr = address[1];
        end else if (stage == 1) begin
          okay[0] = error === 1'b0;
          ahb_hwdata = new_value[1];
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end else begin
          okay[1] = error === 1'b0;
        end
        stage++;
      end
    end
    wait (released);

    // Each register holds its old value or the last value written to it, and after an OKAY
    // that write's value or a later one. Two writes to one register are taken in order, so
    // the second is never performed without the first. The first read also waits for the
    // crossing to come back.
    registers = address[0] == address[1] ? 1 : 2;
    for (int i = 0; i < registers; i++) begin
      last = registers == 1 ? 1 : i;
      allowed = 0;
      expected = "";
      for (int k = -1; k <= last; k++) begin
        if (k == -1 ? !okay[i] && !okay[last] : k >= i && (k == last || !okay[last])) begin
          candidate[allowed] = k < 0 ? old_value[i] & mask[i] : new_value[k] & mask[i];
          expected = {expected, allowed == 0 ? "" : " or ", $sformatf("%h", candidate[allowed])};
          allowed++;
        end
      end
      for (int j = 0; j < 100; j++) begin
        ahb_read(address[i], data, response);
        if (response === 1'b0) begin
          break;
        end
      end
      matched = 1'b0;
      for (int k = 0; k < allowed; k++) begin
        matched |= (data & mask[i]) === candidate[k];
      end
      if (response !== 1'b0) begin
        fail("AHB: the crossing does not come back after a reset");
      end else if (!matched) begin
        fail($sformatf("AHB 0x%03h after a fabric reset %0d/8 cycles from %s, master %s: %h, expected %s",
                       address[i], position, origin, master, data & mask[i], expected));
      end
      current[i] = data;
    end

    // the old values again, each command ended before the next write
    for (int i = 0; i < registers; i++) begin
      if ((current[i] & mask[i]) !== (old_value[i] & mask[i])) begin
        if (address[i] == REG_KEY_CMD) begin
          command_idle();
        end
        ahb_transfer(2'b10, 1'b1, 3'd2, address[i], old_value[i], data, response, waits, aborted);
        if (response !== 1'b0) begin
          fail($sformatf("AHB 0x%03h: restoring write refused", address[i]));
        end
        if (address[i] == REG_KEY_CMD) begin
          command_idle();
        end
      end
    end
  endtask

  task automatic command_idle();
    logic [31:0] data;
    logic response;
    for (int i = 0; i < AHB_TIMEOUT; i++) begin
      ahb_read(REG_STATUS, data, response);
      if (response === 1'b0 && data[1] == 1'b0) begin
        return;
      end
    end
    fail("STATUS: a key command does not end");
  endtask

  task automatic command_measure(logic [255:0] command);
    int lowest;
    int rate;
    if (argument(command, 0) != 0) begin
      for (int i = 0; i < 8; i++) begin
        measure_count[i] = 0;
      end
      measure_start = cycle;
      measuring = 1'b1;
      return;
    end
    measuring = 1'b0;
    lowest = 1000000;
    for (int i = 0; i < 8; i++) begin
      if (argument(command, 2) & (1 << i)) begin
        rate = int'(longint'(measure_count[i]) * 1000 / (cycle - measure_start));
        if (rate < lowest) begin
          lowest = rate;
        end
      end
    end
    headers_per_kcycle = lowest;
    $display("measured %0d headers per 1000 cycles over %0d cycles, least of streams %02h", lowest,
             cycle - measure_start, argument(command, 2));
    if (lowest < argument(command, 1)) begin
      fail($sformatf("throughput %0d headers per 1000 cycles, expected %0d", lowest, argument(command, 1)));
    end
  endtask

  task automatic command_garbage(logic [255:0] command);
    garbage_cycles = argument(command, 0);
    garbage = 1'b1;
    while (garbage_cycles > 0) begin
      @(posedge core_clk);
    end
  endtask

  // script
  initial begin
    string stem;
    logic [255:0] command;
    int opcode;
    logic [239:0] text;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    block_id = seed == 2 ? ~BLOCK_ID : BLOCK_ID;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    stem = $sformatf("tests/cases/%s_s%0d", test_name, seed);
    $readmemh({stem, ".frames.hex"}, windows);
    $readmemh({stem, ".meta.hex"}, frames);
    $readmemh({stem, ".inject.hex"}, injections);
    $readmemh({stem, ".script.hex"}, script);
    if (script[0][255:248] == 0) begin
      fail($sformatf("no script in %s.script.hex", stem));
      $display("BENCH FAIL");
      $finish;
    end

    for (int s = 0; s < 4; s++) begin
      port_rx_valid[s] = 1'b0;
      port_rx_data[s] = '0;
      port_rx_len[s] = '0;
      buf_rx_valid[s] = 1'b0;
      buf_rx_data[s] = '0;
      buf_rx_len[s] = '0;
      buf_tx_ready[s] = 1'b1;
      port_tx_ready[s] = 1'b1;
      offering[s] = 1'b0;
      presenting[s] = 1'b0;
      ingress_next[s] = 0;
      ingress_end[s] = 0;
      ingress_wait[s] = 0;
      egress_wait[s] = 0;
      buf_tx_hold[s] = 0;
      port_tx_hold[s] = 0;
      buf_tx_low[s] = 1'b0;
      port_tx_low[s] = 1'b0;
      stall_buf_tx[s] = 1'b0;
      stall_port_tx[s] = 1'b0;
      held_buf_tx[s] = 1'b0;
      held_port_tx[s] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        observed[s][k] = 0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      totals[k] = 0;
    end
    for (int k = 0; k < KEY_CAPACITY; k++) begin
      last_sequence[k] = '0;
    end
    for (int g = 0; g < GROUP_CAPACITY; g++) begin
      group_raw[g] = 1'b0;
    end
    running = 1'b1;

    for (int pc = 0; pc < SCRIPT_CAPACITY; pc++) begin
      command = script[pc];
      opcode = command[255:248];
      case (opcode)
        OP_END: begin
          break;
        end
        OP_NOTE: begin
          text = command[239:0];
          $display("scenario %0s", text);
        end
        OP_AHB: begin
          command_ahb(command);
        end
        OP_POLL: begin
          command_poll(command);
        end
        OP_PHASE: begin
          command_phase(command);
        end
        OP_PHASE_WAIT: begin
          command_phase_wait();
        end
        OP_WAIT: begin
          repeat (argument(command, 0)) @(posedge core_clk);
        end
        OP_WAIT_LEARN: begin
          command_wait_learn(command);
        end
        OP_STALL: begin
          if (argument(command, 1) == 0) begin
            stall_buf_tx[argument(command, 0)] = argument(command, 2) != 0;
          end else begin
            stall_port_tx[argument(command, 0)] = argument(command, 2) != 0;
          end
        end
        OP_RESET: begin
          command_reset(command);
        end
        OP_AHB_RESET: begin
          command_ahb_reset(command);
        end
        OP_COUNTER: begin
          command_counter(command);
        end
        OP_MEASURE: begin
          command_measure(command);
        end
        OP_GARBAGE: begin
          command_garbage(command);
        end
        OP_AHB_CUT: begin
          command_ahb_cut(command);
        end
        OP_FIGURES: begin
          $display("FIGURE headers_per_kcycle %0d", headers_per_kcycle);
          $display("FIGURE ingress_latency_cycles %0d", ingress_latency_max);
          $display("FIGURE egress_latency_cycles %0d", egress_latency_max);
          if (ingress_latency_max > INGRESS_LIMIT || egress_latency_max > EGRESS_LIMIT) begin
            fail("latency over the specification's limit");
          end
        end
        default: begin
          fail($sformatf("unknown script command %0d at %0d", opcode, pc));
          break;
        end
      endcase
    end

    $display("windows: %0d in, %0d compressed, %0d raw; %0d restored, %0d stripped, %0d egress errors",
             totals[7], totals[0], totals[1], totals[4], totals[5], totals[6]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
