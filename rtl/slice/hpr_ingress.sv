module hpr_ingress
  import hpr_pkg::*;
  import hpr_ingress_pkg::*;
#(
  parameter int REWRITE_LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // port link in
  input  logic         port_rx_valid,
  output logic         port_rx_ready,
  input  logic [511:0] port_rx_data,
  input  logic [13:0]  port_rx_len,

  // buffer link out
  output logic         buf_tx_valid,
  input  logic         buf_tx_ready,
  output logic [511:0] buf_tx_data,
  output logic [13:0]  buf_tx_len,
  output logic [6:0]   buf_tx_bytes,
  output logic [6:0]   buf_tx_consumed,
  output logic         buf_tx_error,

  // key lookup
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [190:0] lookup_key,
  output logic [43:0]  lookup_static,
  output logic [7:0]   lookup_set,
  input  logic         lookup_resp_valid,
  input  logic         lookup_resp_hit,
  input  logic         lookup_resp_key_match,
  input  logic         lookup_resp_full,
  input  logic         lookup_resp_local,
  input  logic [8:0]   lookup_resp_index,

  // learn request
  output logic         learn_valid,
  input  logic         learn_ready,
  output logic [127:0] learn_data,

  // key table state and state initialization
  input  logic         table_ready,
  input  logic         table_init_valid,
  input  logic [8:0]   table_init_index,

  // management
  input  logic [3:0]   mgmt_block_id,
  input  logic [1:0]   mgmt_slice_id,
  input  logic         mgmt_host_valid,
  input  logic [47:0]  mgmt_host_mac,
  input  logic [31:0]  mgmt_host_ipv4,
  input  logic [127:0] mgmt_host_ipv6,
  input  logic         drain_req,
  output logic         drain_busy,

  // counter events
  output logic         count_received,
  output logic         count_compressed,
  output logic         count_raw,
  output logic         count_mismatch,
  output logic         count_learn
);

  // pipeline control
  logic         advance;
  logic         advance_next;
  logic         port_transfer;
  logic         input_valid;
  logic         stage1_valid;
  logic         stage1_repeat;
  logic         stage1_repeat_next;
  logic         stage2_valid;
  logic         stage3_valid;
  logic         stage4_valid;
  logic         stage5_valid;
  logic         stage6_valid;
  logic         stage7_valid;
  logic         stage8_valid;
  logic         stage8_valid_next;
  logic         stage9_valid;
  logic         stage10_valid;
  logic         stage11_valid;
  logic         request_push;
  logic         request_skid_next;
  logic         response_pop;
  logic         response_empty_next;
  logic         output_push;
  logic         output_skid_next;
  logic         init_pending;
  logic         update_write_next;

  // input register
  logic         input_clock;
  logic [511:0] input_window;
  logic [13:0]  input_length;

  // cycle 1: parse
  logic [2:0]   parse_format;
  logic         parse_supported;
  logic         parse_two_pass;
  logic         stage1_clock;
  logic [511:0] stage1_window;
  logic [13:0]  stage1_length;
  logic [2:0]   stage1_format;
  logic         stage1_supported;
  logic         stage1_short;
  logic         stage1_two_pass;

  // cycle 2: key, static fields, source and size tests
  logic         stage1_vlan;
  logic         stage1_ipv6;
  logic [511:0] stage1_network;
  logic [4:0]   stage1_network_offset;
  logic [190:0] key;
  logic [43:0]  static_fields;
  logic [47:0]  source_mac;
  logic [31:0]  source_ipv4;
  logic [127:0] source_ipv6;
  logic         stage2_clock;
  logic [511:0] stage2_window;
  logic [13:0]  stage2_length;
  logic [2:0]   stage2_format;
  logic         stage2_supported;
  logic         stage2_short;
  logic         stage2_first;
  logic         stage2_pass;
  logic [190:0] stage2_key;
  logic [43:0]  stage2_static;
  logic         stage2_host_match;
  logic         stage2_size_match;
  logic [13:0]  stage2_ip_length;
  logic [13:0]  stage2_udp_length;

  // cycle 3: set, lane select, length tests, checksum words
  logic [7:0]   set;
  logic [511:0] stage2_network;
  logic [17:0]  checksum_part [3];
  logic [15:0]  ip_length_field;
  logic [15:0]  udp_length_field;
  logic         stage3_clock;
  logic [511:0] stage3_window;
  logic [13:0]  stage3_length;
  logic [2:0]   stage3_format;
  logic         stage3_supported;
  logic         stage3_short;
  logic         stage3_first;
  logic         stage3_pass;
  logic [190:0] stage3_key;
  logic [43:0]  stage3_static;
  logic [7:0]   stage3_set;
  logic         stage3_host_match;
  logic         stage3_size_match;
  logic         stage3_ip_length_match;
  logic         stage3_udp_length_match;
  logic [17:0]  stage3_checksum_part [3];

  // cycle 4: lane insert, lookup request, first checksum sum
  logic [71:0]  inserted;
  logic [71:0]  merged;
  logic         stage4_clock;
  logic [511:0] stage4_window;
  logic [13:0]  stage4_length;
  logic [2:0]   stage4_format;
  logic         stage4_short;
  logic         stage4_first;
  logic [7:0]   stage4_set;
  logic [71:0]  stage4_carried;
  logic         stage4_field_match;
  logic [18:0]  stage4_checksum_pair;
  logic [17:0]  stage4_checksum_third;

  // cycles 5 and 6: checksum total and test, carried sum
  logic [511:0] stage5_network;
  logic [15:0]  checksum_folded;
  logic [79:0]  carried_words;
  logic [15:0]  carried_word [5];
  logic [15:0]  carried_level1 [4];
  logic [15:0]  carried_level2 [3];
  logic [15:0]  carried_rows [2];
  logic [15:0]  carried_sum;
  logic         stage5_clock;
  logic [511:0] stage5_window;
  logic [13:0]  stage5_length;
  logic [2:0]   stage5_format;
  logic         stage5_short;
  logic         stage5_field_match;
  logic [19:0]  stage5_checksum_total;
  logic [7:0]   stage5_set;
  logic [71:0]  stage5_carried;
  logic [15:0]  stage5_carried_rows [2];
  logic         stage6_clock;
  logic [511:0] stage6_window;
  logic [13:0]  stage6_length;
  logic [2:0]   stage6_format;
  logic         stage6_short;
  logic         stage6_field_match;
  logic         stage6_checksum_match;
  logic [7:0]   stage6_set;
  logic [71:0]  stage6_carried;
  logic [15:0]  stage6_carried_sum;

  // cycles 7 and 8: compressibility, the response arrives
  logic         stage7_clock;
  logic [511:0] stage7_window;
  logic [13:0]  stage7_length;
  logic [2:0]   stage7_format;
  logic         stage7_short;
  logic         stage7_compressible;
  logic [7:0]   stage7_set;
  logic [71:0]  stage7_carried;
  logic [15:0]  stage7_carried_sum;
  logic         stage8_clock;
  logic [511:0] stage8_window;
  logic [13:0]  stage8_length;
  logic [2:0]   stage8_format;
  logic         stage8_short;
  logic         stage8_compressible;
  logic [7:0]   stage8_set;
  logic [71:0]  stage8_carried;
  logic [15:0]  stage8_carried_sum;

  // cycle 9: decision, payload shift, output lengths, state read
  logic         head_hit;
  logic         head_key_match;
  logic         head_full;
  logic         head_local;
  logic [8:0]   head_index;
  logic         learn_busy;
  logic         join_leaves;
  logic         join_compressed;
  logic         join_mismatch;
  logic         join_learn;
  logic [6:0]   window_limit;
  logic [6:0]   raw_limit;
  logic [5:0]   header_bytes;
  logic [511:0] masked_window;
  logic [239:0] payload;
  logic         stage9_clock;
  logic [383:0] stage9_body;
  logic [13:0]  stage9_length;
  logic [6:0]   stage9_bytes;
  logic [6:0]   stage9_consumed;
  logic         stage9_error;
  logic         stage9_compressed;
  logic [8:0]   stage9_index;
  logic [2:0]   stage9_format;
  logic [71:0]  stage9_carried;
  logic [15:0]  stage9_carried_sum;

  // cycle 10: state update
  logic [15:0]  sequence_low;
  logic [15:0]  running_checksum;
  logic         stage10_clock;
  logic [383:0] stage10_body;
  logic [13:0]  stage10_length;
  logic [6:0]   stage10_bytes;
  logic [6:0]   stage10_consumed;
  logic         stage10_error;
  logic         stage10_compressed;
  logic [8:0]   stage10_index;
  logic [2:0]   stage10_format;
  logic [71:0]  stage10_carried;
  logic [15:0]  stage10_sequence;
  logic [15:0]  stage10_checksum;

  // cycle 11: fabric header
  logic [127:0] fabric_header;
  logic         stage11_clock;
  logic [511:0] stage11_data;
  logic [13:0]  stage11_length;
  logic [6:0]   stage11_bytes;
  logic [6:0]   stage11_consumed;
  logic         stage11_error;

  // drain
  logic         buffer_transfer;
  logic [3:0]   occupancy;
  logic [3:0]   drain_remaining;
  logic [3:0]   drain_remaining_next;

  // stall
  // advance and port_rx_ready are flops, so they are set from the next values of the
  // registers that can hold the pipeline, which keeps the clock gate enables short.
  assign stage8_valid_next = advance ? stage7_valid : stage8_valid;
  assign update_write_next = advance ? stage8_valid && join_compressed
                                     : stage9_valid && stage9_compressed;
  // a header with more rewrites than lanes leaves stage 1 twice, and the port waits a cycle
  assign stage1_repeat_next = advance ? !stage1_repeat && input_valid && parse_two_pass
                                      : stage1_repeat;
  assign advance_next = !output_skid_next && !request_skid_next
                        && !(stage8_valid_next && response_empty_next)
                        && !(table_init_valid && update_write_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      port_rx_ready <= 1'b0;
      stage1_repeat <= 1'b0;
    end else begin
      advance <= advance_next;
      port_rx_ready <= table_ready && advance_next && !stage1_repeat_next;
      stage1_repeat <= stage1_repeat_next;
    end
  end

  assign port_transfer = port_rx_valid && port_rx_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
      stage11_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= stage1_repeat ? input_valid : port_transfer;
      stage1_valid <= stage1_repeat || input_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid && !stage4_first;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
      stage11_valid <= stage10_valid;
    end
  end

  // input register
  // it takes the link in every ready cycle, which keeps port_rx_valid off the
  // clock gate, and input_valid says whether a window came
  hpr_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (port_rx_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_window <= port_rx_data;
    input_length <= port_rx_len;
  end

  // cycle 1: parse
  hpr_ingress_parser u_parser (
    .window    (input_window),
    .format    (parse_format),
    .supported (parse_supported)
  );

  assign parse_two_pass = parse_supported && rewrite_count(parse_format) > REWRITE_LANES;

  hpr_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (advance && !stage1_repeat && input_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_window <= input_window;
    stage1_length <= input_length;
    stage1_format <= parse_format;
    stage1_supported <= parse_supported;
    stage1_short <= input_length < 14'd14;
    stage1_two_pass <= parse_two_pass;
  end

  // cycle 2: key, static fields, source and size tests
  assign stage1_vlan = stage1_format[2];
  assign stage1_ipv6 = stage1_format[1];
  assign stage1_network = stage1_vlan ? stage1_window >> 144 : stage1_window >> 112;
  assign stage1_network_offset = stage1_vlan ? 5'd18 : 5'd14;

  hpr_ingress_key u_key (
    .window        (stage1_window),
    .format        (stage1_format),
    .slice         (mgmt_slice_id),
    .key           (key),
    .static_fields (static_fields)
  );

  assign source_mac = 48'(field_at(stage1_window, 6, 6));
  assign source_ipv4 = 32'(field_at(stage1_network, 12, 4));
  assign source_ipv6 = field_at(stage1_network, 8, 16);

  hpr_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_window <= stage1_window;
    stage2_length <= stage1_length;
    stage2_format <= stage1_format;
    stage2_supported <= stage1_supported;
    stage2_short <= stage1_short;
    stage2_first <= stage1_repeat;
    stage2_pass <= stage1_two_pass && !stage1_repeat;
    stage2_key <= key;
    stage2_static <= static_fields;
    stage2_host_match <= mgmt_host_valid && source_mac == mgmt_host_mac
                         && (stage1_ipv6 ? source_ipv6 == mgmt_host_ipv6
                                         : source_ipv4 == mgmt_host_ipv4);
    stage2_size_match <= stage1_length >= 14'(header_size(stage1_format));
    stage2_ip_length <= stage1_length - 14'(stage1_network_offset)
                        - (stage1_ipv6 ? 14'd40 : 14'd0);
    stage2_udp_length <= stage1_length - 14'(stage1_network_offset)
                         - (stage1_ipv6 ? 14'd40 : 14'd20);
  end

  // cycle 3: set, lane select, length tests, checksum words
  // set: bytes of {1'b0, key} folded by exclusive OR
  always_comb begin
    set = 8'(stage2_key >> 184);
    for (int i = 0; i < 23; i++) begin
      set = set ^ stage2_key[8*i +: 8];
    end
  end

  assign stage2_network = stage2_format[2] ? stage2_window >> 144 : stage2_window >> 112;
  assign ip_length_field = stage2_format[1] ? word_at(stage2_network, 4)
                                            : word_at(stage2_network, 2);
  assign udp_length_field = stage2_format[1] ? word_at(stage2_network, 44)
                                             : word_at(stage2_network, 24);

  // IPv4 header words other than the checksum, in three sums of three
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      checksum_part[p] = '0;
    end
    for (int w = 0; w < 10; w++) begin
      if (w != 5) begin
        checksum_part[(w < 5 ? w : w - 1) / 3] += 18'(word_at(stage2_network, 2 * w));
      end
    end
  end

  hpr_clock_gate u_stage3_gate (
    .clk         (core_clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_window <= stage2_window;
    stage3_length <= stage2_length;
    stage3_format <= stage2_format;
    stage3_supported <= stage2_supported;
    stage3_short <= stage2_short;
    stage3_first <= stage2_first;
    stage3_pass <= stage2_pass;
    stage3_key <= stage2_key;
    stage3_static <= stage2_static;
    stage3_set <= set;
    stage3_host_match <= stage2_host_match;
    stage3_size_match <= stage2_size_match;
    stage3_ip_length_match <= ip_length_field == {2'b00, stage2_ip_length};
    stage3_udp_length_match <= !stage2_format[0] || udp_length_field == {2'b00, stage2_udp_length};
    stage3_checksum_part <= checksum_part;
  end

  hpr_ingress_lanes #(
    .LANES (REWRITE_LANES)
  ) u_lanes (
    .clk           (stage3_clock),
    .window        (stage2_window),
    .select_format (stage2_format),
    .select_pass   (stage2_pass),
    .insert_format (stage3_format),
    .insert_pass   (stage3_pass),
    .carried       (inserted)
  );

  // cycle 4: lane insert, lookup request, first checksum sum
  // the first pass of a two-pass header waits in stage 4, and its bytes join the second pass
  assign merged = stage4_valid && stage4_first ? inserted | stage4_carried : inserted;

  hpr_clock_gate u_stage4_gate (
    .clk         (core_clk),
    .enable      (advance && stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_window <= stage3_window;
    stage4_length <= stage3_length;
    stage4_format <= stage3_format;
    stage4_short <= stage3_short;
    stage4_first <= stage3_first;
    stage4_set <= stage3_set;
    stage4_carried <= merged;
    stage4_field_match <= stage3_supported && stage3_size_match && stage3_host_match
                          && stage3_ip_length_match && stage3_udp_length_match;
    stage4_checksum_pair <= 19'(stage3_checksum_part[0]) + 19'(stage3_checksum_part[1]);
    stage4_checksum_third <= stage3_checksum_part[2];
  end

  assign request_push = advance && stage3_valid && !stage3_first;

  hpr_ingress_lookup u_lookup (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .push                  (request_push),
    .push_key              (stage3_key),
    .push_static           (stage3_static),
    .push_set              (stage3_set),
    .skid_valid_next       (request_skid_next),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_key            (lookup_key),
    .lookup_static         (lookup_static),
    .lookup_set            (lookup_set),
    .lookup_resp_valid     (lookup_resp_valid),
    .lookup_resp_hit       (lookup_resp_hit),
    .lookup_resp_key_match (lookup_resp_key_match),
    .lookup_resp_full      (lookup_resp_full),
    .lookup_resp_local     (lookup_resp_local),
    .lookup_resp_index     (lookup_resp_index),
    .pop                   (response_pop),
    .response_empty_next   (response_empty_next),
    .head_hit              (head_hit),
    .head_key_match        (head_key_match),
    .head_full             (head_full),
    .head_local            (head_local),
    .head_index            (head_index)
  );

  // cycle 5: checksum total, carried words reduced to two rows
  // a carry out of bit 15 is worth 1 in ones' complement, so every carry rotates
  // into bit 0 and the rows stay 16 bits wide
  function automatic logic [31:0] ones_compress(input logic [15:0] a, input logic [15:0] b,
                                                input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15], sum};
  endfunction

  assign carried_words = {8'd0, stage4_carried};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      carried_word[i] = {carried_words[16*i +: 8], carried_words[16*i+8 +: 8]};
    end
    {carried_level1[1], carried_level1[0]} = ones_compress(carried_word[0], carried_word[1],
                                                           carried_word[2]);
    carried_level1[2] = carried_word[3];
    carried_level1[3] = carried_word[4];
    {carried_level2[1], carried_level2[0]} = ones_compress(carried_level1[0], carried_level1[1],
                                                           carried_level1[2]);
    carried_level2[2] = carried_level1[3];
    {carried_rows[1], carried_rows[0]} = ones_compress(carried_level2[0], carried_level2[1],
                                                       carried_level2[2]);
  end

  hpr_clock_gate u_stage5_gate (
    .clk         (core_clk),
    .enable      (advance && stage4_valid && !stage4_first),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_window <= stage4_window;
    stage5_length <= stage4_length;
    stage5_format <= stage4_format;
    stage5_short <= stage4_short;
    stage5_field_match <= stage4_field_match;
    stage5_checksum_total <= 20'(stage4_checksum_pair) + 20'(stage4_checksum_third);
    stage5_set <= stage4_set;
    stage5_carried <= stage4_carried;
    stage5_carried_rows <= carried_rows;
  end

  // cycle 6: checksum test, carried rows added
  assign stage5_network = stage5_format[2] ? stage5_window >> 144 : stage5_window >> 112;

  hpr_ingress_ones_add u_checksum_fold (
    .augend (stage5_checksum_total[15:0]),
    .addend ({12'd0, stage5_checksum_total[19:16]}),
    .sum    (checksum_folded)
  );

  hpr_ingress_ones_add u_carried_fold (
    .augend (stage5_carried_rows[0]),
    .addend (stage5_carried_rows[1]),
    .sum    (carried_sum)
  );

  hpr_clock_gate u_stage6_gate (
    .clk         (core_clk),
    .enable      (advance && stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_window <= stage5_window;
    stage6_length <= stage5_length;
    stage6_format <= stage5_format;
    stage6_short <= stage5_short;
    stage6_field_match <= stage5_field_match;
    stage6_checksum_match <= stage5_format[1] || word_at(stage5_network, 10) == ~checksum_folded;
    stage6_set <= stage5_set;
    stage6_carried <= stage5_carried;
    stage6_carried_sum <= carried_sum;
  end

  // cycle 7: compressibility
  hpr_clock_gate u_stage7_gate (
    .clk         (core_clk),
    .enable      (advance && stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_window <= stage6_window;
    stage7_length <= stage6_length;
    stage7_format <= stage6_format;
    stage7_short <= stage6_short;
    stage7_compressible <= stage6_field_match && stage6_checksum_match;
    stage7_set <= stage6_set;
    stage7_carried <= stage6_carried;
    stage7_carried_sum <= stage6_carried_sum;
  end

  // cycle 8: the response arrives
  hpr_clock_gate u_stage8_gate (
    .clk         (core_clk),
    .enable      (advance && stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
    stage8_window <= stage7_window;
    stage8_length <= stage7_length;
    stage8_format <= stage7_format;
    stage8_short <= stage7_short;
    stage8_compressible <= stage7_compressible;
    stage8_set <= stage7_set;
    stage8_carried <= stage7_carried;
    stage8_carried_sum <= stage7_carried_sum;
  end

  // cycle 9: decision, payload shift, output lengths, state read
  assign join_leaves = advance && stage8_valid;
  assign response_pop = join_leaves;
  assign join_compressed = stage8_compressible && head_local && head_hit;
  assign join_mismatch = stage8_compressible && head_local && head_key_match && !head_hit;
  assign join_learn = stage8_compressible && head_local && !head_key_match && !head_full
                      && !learn_busy;

  assign window_limit = stage8_length >= 14'd64 ? 7'd64 : stage8_length[6:0];
  assign raw_limit = stage8_length >= 14'd48 ? 7'd48 : stage8_length[6:0];
  assign header_bytes = header_size(stage8_format);

  // bytes past the frame's end leave as zero
  for (genvar i = 0; i < WINDOW_BYTES; i++) begin : g_mask
    assign masked_window[8*i +: 8] = window_limit > 7'(i) ? stage8_window[8*i +: 8] : 8'd0;
  end

  hpr_ingress_shifter u_shifter (
    .window  (masked_window),
    .format  (stage8_format),
    .payload (payload)
  );

  hpr_clock_gate u_stage9_gate (
    .clk         (core_clk),
    .enable      (join_leaves),
    .test_enable (scan_en),
    .gated_clk   (stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    stage9_body <= join_compressed ? 384'(payload) : masked_window[383:0];
    stage9_length <= join_compressed ? stage8_length - 14'(header_bytes) + 14'd16
                                     : stage8_length + 14'd16;
    stage9_bytes <= join_compressed ? 7'd16 + window_limit - 7'(header_bytes)
                                    : 7'd16 + raw_limit;
    stage9_consumed <= join_compressed ? window_limit : raw_limit;
    stage9_error <= stage8_short;
    stage9_compressed <= join_compressed;
    stage9_index <= head_index;
    stage9_format <= stage8_format;
    stage9_carried <= stage8_carried;
    stage9_carried_sum <= stage8_carried_sum;
  end

  hpr_ingress_learn u_learn (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .capture     (join_leaves && join_learn),
    .window      (stage8_window),
    .format      (stage8_format),
    .set         (stage8_set),
    .slice       (mgmt_slice_id),
    .busy        (learn_busy),
    .learn_valid (learn_valid),
    .learn_ready (learn_ready),
    .learn_data  (learn_data)
  );

  // cycle 10: state update
  hpr_ingress_state u_state (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .join_update      (stage8_valid && join_compressed),
    .join_index       (head_index),
    .update_valid     (stage9_valid && stage9_compressed),
    .update_index     (stage9_index),
    .update_sum       (stage9_carried_sum),
    .sequence_low     (sequence_low),
    .checksum         (running_checksum),
    .table_init_valid (table_init_valid),
    .table_init_index (table_init_index),
    .init_pending     (init_pending)
  );

  hpr_clock_gate u_stage10_gate (
    .clk         (core_clk),
    .enable      (advance && stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clock)
  );

  always_ff @(posedge stage10_clock) begin
    stage10_body <= stage9_body;
    stage10_length <= stage9_length;
    stage10_bytes <= stage9_bytes;
    stage10_consumed <= stage9_consumed;
    stage10_error <= stage9_error;
    stage10_compressed <= stage9_compressed;
    stage10_index <= stage9_index;
    stage10_format <= stage9_format;
    stage10_carried <= stage9_carried;
    stage10_sequence <= sequence_low;
    stage10_checksum <= running_checksum;
  end

  // cycle 11: fabric header
  // a raw header carries only its kind and the block number
  always_comb begin
    fabric_header = '0;
    fabric_header[23:16] = {4'd0, mgmt_block_id};
    if (stage10_compressed) begin
      fabric_header[7:0] = {KIND_COMPRESSED, stage10_format, 2'b00, stage10_index[8]};
      fabric_header[15:8] = stage10_index[7:0];
      fabric_header[31:24] = stage10_sequence[15:8];
      fabric_header[39:32] = stage10_sequence[7:0];
      fabric_header[47:40] = stage10_checksum[15:8];
      fabric_header[55:48] = stage10_checksum[7:0];
      fabric_header[127:56] = stage10_carried;
    end else begin
      fabric_header[7:0] = {KIND_RAW, 6'd0};
    end
  end

  hpr_clock_gate u_stage11_gate (
    .clk         (core_clk),
    .enable      (advance && stage10_valid),
    .test_enable (scan_en),
    .gated_clk   (stage11_clock)
  );

  always_ff @(posedge stage11_clock) begin
    stage11_data <= {stage10_body, fabric_header};
    stage11_length <= stage10_length;
    stage11_bytes <= stage10_bytes;
    stage11_consumed <= stage10_consumed;
    stage11_error <= stage10_error;
  end

  // cycle 12: output register
  assign output_push = advance && stage11_valid;

  hpr_ingress_output u_output (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (output_push),
    .data            (stage11_data),
    .length          (stage11_length),
    .byte_count      (stage11_bytes),
    .consumed        (stage11_consumed),
    .error           (stage11_error),
    .skid_valid_next (output_skid_next),
    .buf_tx_valid    (buf_tx_valid),
    .buf_tx_ready    (buf_tx_ready),
    .buf_tx_data     (buf_tx_data),
    .buf_tx_len      (buf_tx_len),
    .buf_tx_bytes    (buf_tx_bytes),
    .buf_tx_consumed (buf_tx_consumed),
    .buf_tx_error    (buf_tx_error)
  );

  // counter events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_received <= 1'b0;
      count_compressed <= 1'b0;
      count_raw <= 1'b0;
      count_mismatch <= 1'b0;
      count_learn <= 1'b0;
    end else begin
      count_received <= port_transfer;
      count_compressed <= join_leaves && join_compressed;
      count_raw <= join_leaves && !join_compressed;
      count_mismatch <= join_leaves && join_mismatch;
      count_learn <= join_leaves && join_learn;
    end
  end

  // drain
  // headers leave in order, so those held at the request are the next to leave
  assign buffer_transfer = buf_tx_valid && buf_tx_ready;
  assign drain_remaining_next = buffer_transfer && drain_remaining != 4'd0 ? drain_remaining - 4'd1
                                                                           : drain_remaining;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupancy <= 4'd0;
      drain_busy <= 1'b0;
      drain_remaining <= 4'd0;
    end else begin
      case ({port_transfer, buffer_transfer})
        2'b10: occupancy <= occupancy + 4'd1;
        2'b01: occupancy <= occupancy - 4'd1;
        default: occupancy <= occupancy;
      endcase
      if (drain_req) begin
        drain_busy <= 1'b1;
        drain_remaining <= buffer_transfer ? occupancy - 4'd1 : occupancy;
      end else begin
        drain_busy <= drain_busy && drain_remaining_next != 4'd0;
        drain_remaining <= drain_remaining_next;
      end
    end
  end

  // assertions start at the first reset, since a random power-up state breaks them before it
  logic assertions_armed;

  initial assertions_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  ready_without_advance: assert property (@(posedge core_clk) disable iff (!rst_n || !assertions_armed)
    port_rx_ready |-> advance && !stage1_repeat);
  init_against_update: assert property (@(posedge core_clk) disable iff (!rst_n || !assertions_armed)
    !(init_pending && advance && stage9_valid && stage9_compressed));

endmodule
