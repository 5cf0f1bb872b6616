module hpr_slice #(
  parameter int REWRITE_LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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

  // buffer link in
  input  logic         buf_rx_valid,
  output logic         buf_rx_ready,
  input  logic [511:0] buf_rx_data,
  input  logic [13:0]  buf_rx_len,

  // port link out
  output logic         port_tx_valid,
  input  logic         port_tx_ready,
  output logic [511:0] port_tx_data,
  output logic [13:0]  port_tx_len,
  output logic [6:0]   port_tx_bytes,
  output logic [6:0]   port_tx_consumed,
  output logic         port_tx_error,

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

  // template and state writes
  input  logic         table_ready,
  input  logic         table_wr_valid,
  input  logic [8:0]   table_wr_index,
  input  logic [1:0]   table_wr_quarter,
  input  logic [127:0] table_wr_data,
  input  logic         table_init_valid,
  input  logic [8:0]   table_init_index,

  // management
  input  logic [3:0]   mgmt_block_id,
  input  logic [1:0]   mgmt_slice_id,
  input  logic         mgmt_host_valid,
  input  logic [47:0]  mgmt_host_mac,
  input  logic [31:0]  mgmt_host_ipv4,
  input  logic [127:0] mgmt_host_ipv6,
  input  logic         mgmt_rd_valid,
  input  logic [2:0]   mgmt_rd_addr,
  output logic [31:0]  mgmt_rd_data,
  input  logic         mgmt_drain_req,
  output logic         mgmt_drain_busy
);

  logic         rst_n;
  logic [7:0]   count_event;
  logic         ingress_drain_busy;
  logic         egress_drain_busy;
  logic [3:0]   block_id;
  logic [1:0]   slice_id;
  logic         host_valid;
  logic [47:0]  host_mac;
  logic [31:0]  host_ipv4;
  logic [127:0] host_ipv6;

  hpr_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // static inputs
  // a host address change reaches the ingress a cycle later through this
  // register, which costs nothing, since the top answers the slice's lookups as
  // misses from the write until it has swept the slice's contexts. the register
  // keeps the top's wires out of the slice's paths
  always_ff @(posedge core_clk) begin
    block_id <= mgmt_block_id;
    slice_id <= mgmt_slice_id;
    host_valid <= mgmt_host_valid;
    host_mac <= mgmt_host_mac;
    host_ipv4 <= mgmt_host_ipv4;
    host_ipv6 <= mgmt_host_ipv6;
  end

  hpr_ingress #(
    .REWRITE_LANES (REWRITE_LANES)
  ) u_ingress (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .port_rx_valid         (port_rx_valid),
    .port_rx_ready         (port_rx_ready),
    .port_rx_data          (port_rx_data),
    .port_rx_len           (port_rx_len),
    .buf_tx_valid          (buf_tx_valid),
    .buf_tx_ready          (buf_tx_ready),
    .buf_tx_data           (buf_tx_data),
    .buf_tx_len            (buf_tx_len),
    .buf_tx_bytes          (buf_tx_bytes),
    .buf_tx_consumed       (buf_tx_consumed),
    .buf_tx_error          (buf_tx_error),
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
    .learn_valid           (learn_valid),
    .learn_ready           (learn_ready),
    .learn_data            (learn_data),
    .table_ready           (table_ready),
    .table_init_valid      (table_init_valid),
    .table_init_index      (table_init_index),
    .mgmt_block_id         (block_id),
    .mgmt_slice_id         (slice_id),
    .mgmt_host_valid       (host_valid),
    .mgmt_host_mac         (host_mac),
    .mgmt_host_ipv4        (host_ipv4),
    .mgmt_host_ipv6        (host_ipv6),
    .drain_req             (mgmt_drain_req),
    .drain_busy            (ingress_drain_busy),
    .count_received        (count_event[7]),
    .count_compressed      (count_event[0]),
    .count_raw             (count_event[1]),
    .count_mismatch        (count_event[2]),
    .count_learn           (count_event[3])
  );

  hpr_egress #(
    .REWRITE_LANES (REWRITE_LANES)
  ) u_egress (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .buf_rx_valid     (buf_rx_valid),
    .buf_rx_ready     (buf_rx_ready),
    .buf_rx_data      (buf_rx_data),
    .buf_rx_len       (buf_rx_len),
    .port_tx_valid    (port_tx_valid),
    .port_tx_ready    (port_tx_ready),
    .port_tx_data     (port_tx_data),
    .port_tx_len      (port_tx_len),
    .port_tx_bytes    (port_tx_bytes),
    .port_tx_consumed (port_tx_consumed),
    .port_tx_error    (port_tx_error),
    .table_wr_valid   (table_wr_valid),
    .table_wr_index   (table_wr_index),
    .table_wr_quarter (table_wr_quarter),
    .table_wr_data    (table_wr_data),
    .block_id         (block_id),
    .drain_req        (mgmt_drain_req),
    .drain_busy       (egress_drain_busy),
    .count_restored   (count_event[4]),
    .count_stripped   (count_event[5]),
    .count_error      (count_event[6])
  );

  hpr_slice_mgmt u_mgmt (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .count_event        (count_event),
    .mgmt_rd_valid      (mgmt_rd_valid),
    .mgmt_rd_addr       (mgmt_rd_addr),
    .mgmt_rd_data       (mgmt_rd_data),
    .mgmt_drain_req     (mgmt_drain_req),
    .ingress_drain_busy (ingress_drain_busy),
    .egress_drain_busy  (egress_drain_busy),
    .mgmt_drain_busy    (mgmt_drain_busy)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
