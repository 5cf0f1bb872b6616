module hpr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [3:0]   block_id,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // port 0
  input  logic         port0_rx_valid,
  output logic         port0_rx_ready,
  input  logic [511:0] port0_rx_data,
  input  logic [13:0]  port0_rx_len,
  output logic         port0_tx_valid,
  input  logic         port0_tx_ready,
  output logic [511:0] port0_tx_data,
  output logic [13:0]  port0_tx_len,
  output logic [6:0]   port0_tx_bytes,
  output logic [6:0]   port0_tx_consumed,
  output logic         port0_tx_error,

  // buffer 0
  output logic         buf0_tx_valid,
  input  logic         buf0_tx_ready,
  output logic [511:0] buf0_tx_data,
  output logic [13:0]  buf0_tx_len,
  output logic [6:0]   buf0_tx_bytes,
  output logic [6:0]   buf0_tx_consumed,
  output logic         buf0_tx_error,
  input  logic         buf0_rx_valid,
  output logic         buf0_rx_ready,
  input  logic [511:0] buf0_rx_data,
  input  logic [13:0]  buf0_rx_len,

  // port 1
  input  logic         port1_rx_valid,
  output logic         port1_rx_ready,
  input  logic [511:0] port1_rx_data,
  input  logic [13:0]  port1_rx_len,
  output logic         port1_tx_valid,
  input  logic         port1_tx_ready,
  output logic [511:0] port1_tx_data,
  output logic [13:0]  port1_tx_len,
  output logic [6:0]   port1_tx_bytes,
  output logic [6:0]   port1_tx_consumed,
  output logic         port1_tx_error,

  // buffer 1
  output logic         buf1_tx_valid,
  input  logic         buf1_tx_ready,
  output logic [511:0] buf1_tx_data,
  output logic [13:0]  buf1_tx_len,
  output logic [6:0]   buf1_tx_bytes,
  output logic [6:0]   buf1_tx_consumed,
  output logic         buf1_tx_error,
  input  logic         buf1_rx_valid,
  output logic         buf1_rx_ready,
  input  logic [511:0] buf1_rx_data,
  input  logic [13:0]  buf1_rx_len,

  // port 2
  input  logic         port2_rx_valid,
  output logic         port2_rx_ready,
  input  logic [511:0] port2_rx_data,
  input  logic [13:0]  port2_rx_len,
  output logic         port2_tx_valid,
  input  logic         port2_tx_ready,
  output logic [511:0] port2_tx_data,
  output logic [13:0]  port2_tx_len,
  output logic [6:0]   port2_tx_bytes,
  output logic [6:0]   port2_tx_consumed,
  output logic         port2_tx_error,

  // buffer 2
  output logic         buf2_tx_valid,
  input  logic         buf2_tx_ready,
  output logic [511:0] buf2_tx_data,
  output logic [13:0]  buf2_tx_len,
  output logic [6:0]   buf2_tx_bytes,
  output logic [6:0]   buf2_tx_consumed,
  output logic         buf2_tx_error,
  input  logic         buf2_rx_valid,
  output logic         buf2_rx_ready,
  input  logic [511:0] buf2_rx_data,
  input  logic [13:0]  buf2_rx_len,

  // port 3
  input  logic         port3_rx_valid,
  output logic         port3_rx_ready,
  input  logic [511:0] port3_rx_data,
  input  logic [13:0]  port3_rx_len,
  output logic         port3_tx_valid,
  input  logic         port3_tx_ready,
  output logic [511:0] port3_tx_data,
  output logic [13:0]  port3_tx_len,
  output logic [6:0]   port3_tx_bytes,
  output logic [6:0]   port3_tx_consumed,
  output logic         port3_tx_error,

  // buffer 3
  output logic         buf3_tx_valid,
  input  logic         buf3_tx_ready,
  output logic [511:0] buf3_tx_data,
  output logic [13:0]  buf3_tx_len,
  output logic [6:0]   buf3_tx_bytes,
  output logic [6:0]   buf3_tx_consumed,
  output logic         buf3_tx_error,
  input  logic         buf3_rx_valid,
  output logic         buf3_rx_ready,
  input  logic [511:0] buf3_rx_data,
  input  logic [13:0]  buf3_rx_len,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  import hpr_pkg::*;

  logic                            core_reset_n;
  logic                            fabric_reset_n;

  // slice links to the top
  logic [3:0]                      lookup_valid;
  logic [3:0]                      lookup_ready;
  logic [3:0][KEY_BITS-1:0]        lookup_key;
  logic [3:0][STATIC_BITS-1:0]     lookup_static;
  logic [3:0][SET_BITS-1:0]        lookup_set;
  logic [3:0]                      lookup_resp_valid;
  logic [3:0]                      lookup_resp_hit;
  logic [3:0]                      lookup_resp_key_match;
  logic [3:0]                      lookup_resp_full;
  logic [3:0]                      lookup_resp_local;
  logic [3:0][INDEX_BITS-1:0]      lookup_resp_index;
  logic [3:0]                      learn_valid;
  logic [3:0]                      learn_ready;
  logic [3:0][BEAT_BITS-1:0]       learn_data;
  logic [3:0][31:0]                mgmt_rd_data;
  logic [3:0]                      mgmt_drain_busy;

  // allocator
  logic                            table_ready;
  logic [3:0]                      replica_read;
  logic [3:0]                      replica_write;
  logic [SET_BITS-1:0]             replica_address;
  logic [ENTRY_RESERVED:0]         replica_entry;
  logic [3:0]                      reserved_way0;
  logic [1:0][ENTRY_RESERVED:0]    command_entry;
  logic                            table_wr_valid;
  logic [1:0]                      table_wr_quarter;
  logic [BEAT_BITS-1:0]            table_wr_data;
  logic                            table_init_valid;
  logic [INDEX_BITS-1:0]           table_index;
  logic                            drain_request;
  logic                            command_start;
  logic [1:0]                      command_operation;
  logic [INDEX_BITS-1:0]           command_index;
  logic                            command_busy;
  logic [ENTRY_RESERVED:0]         key_data;
  logic [31:0]                     learned_count;
  logic [31:0]                     full_count;
  logic [31:0]                     duplicate_count;

  // registers
  logic [3:0]                      slice_block_id;
  logic [3:0]                      host_valid;
  logic [3:0][47:0]                host_mac;
  logic [3:0][31:0]                host_ipv4;
  logic [3:0][127:0]               host_ipv6;
  logic [3:0]                      host_written;
  logic [3:0]                      lookup_miss;
  logic                            counter_read_valid;
  logic [2:0]                      counter_read_address;

  // crossing
  logic                            crossing_request;
  logic                            crossing_write;
  logic [6:0]                      crossing_address;
  logic [31:0]                     crossing_write_data;
  logic                            crossing_acknowledge;
  logic                            crossing_error;
  logic [31:0]                     crossing_read_data;
  logic                            crossing_ready;

  // resets
  hpr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  hpr_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (fabric_reset_n)
  );

  // the flow stitches the top's own chains
  assign scan_out[35:32] = '0;

  // slice 0
  hpr_slice u_slice0 (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[7:0]),
    .scan_out              (scan_out[7:0]),
    .port_rx_valid         (port0_rx_valid),
    .port_rx_ready         (port0_rx_ready),
    .port_rx_data          (port0_rx_data),
    .port_rx_len           (port0_rx_len),
    .buf_tx_valid          (buf0_tx_valid),
    .buf_tx_ready          (buf0_tx_ready),
    .buf_tx_data           (buf0_tx_data),
    .buf_tx_len            (buf0_tx_len),
    .buf_tx_bytes          (buf0_tx_bytes),
    .buf_tx_consumed       (buf0_tx_consumed),
    .buf_tx_error          (buf0_tx_error),
    .buf_rx_valid          (buf0_rx_valid),
    .buf_rx_ready          (buf0_rx_ready),
    .buf_rx_data           (buf0_rx_data),
    .buf_rx_len            (buf0_rx_len),
    .port_tx_valid         (port0_tx_valid),
    .port_tx_ready         (port0_tx_ready),
    .port_tx_data          (port0_tx_data),
    .port_tx_len           (port0_tx_len),
    .port_tx_bytes         (port0_tx_bytes),
    .port_tx_consumed      (port0_tx_consumed),
    .port_tx_error         (port0_tx_error),
    .lookup_valid          (lookup_valid[0]),
    .lookup_ready          (lookup_ready[0]),
    .lookup_key            (lookup_key[0]),
    .lookup_static         (lookup_static[0]),
    .lookup_set            (lookup_set[0]),
    .lookup_resp_valid     (lookup_resp_valid[0]),
    .lookup_resp_hit       (lookup_resp_hit[0]),
    .lookup_resp_key_match (lookup_resp_key_match[0]),
    .lookup_resp_full      (lookup_resp_full[0]),
    .lookup_resp_local     (lookup_resp_local[0]),
    .lookup_resp_index     (lookup_resp_index[0]),
    .learn_valid           (learn_valid[0]),
    .learn_ready           (learn_ready[0]),
    .learn_data            (learn_data[0]),
    .table_ready           (table_ready),
    .table_wr_valid        (table_wr_valid),
    .table_wr_index        (table_index),
    .table_wr_quarter      (table_wr_quarter),
    .table_wr_data         (table_wr_data),
    .table_init_valid      (table_init_valid),
    .table_init_index      (table_index),
    .mgmt_block_id         (slice_block_id),
    .mgmt_slice_id         (2'd0),
    .mgmt_host_valid       (host_valid[0]),
    .mgmt_host_mac         (host_mac[0]),
    .mgmt_host_ipv4        (host_ipv4[0]),
    .mgmt_host_ipv6        (host_ipv6[0]),
    .mgmt_rd_valid         (counter_read_valid),
    .mgmt_rd_addr          (counter_read_address),
    .mgmt_rd_data          (mgmt_rd_data[0]),
    .mgmt_drain_req        (drain_request),
    .mgmt_drain_busy       (mgmt_drain_busy[0])
  );

  // slice 1
  hpr_slice u_slice1 (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[15:8]),
    .scan_out              (scan_out[15:8]),
    .port_rx_valid         (port1_rx_valid),
    .port_rx_ready         (port1_rx_ready),
    .port_rx_data          (port1_rx_data),
    .port_rx_len           (port1_rx_len),
    .buf_tx_valid          (buf1_tx_valid),
    .buf_tx_ready          (buf1_tx_ready),
    .buf_tx_data           (buf1_tx_data),
    .buf_tx_len            (buf1_tx_len),
    .buf_tx_bytes          (buf1_tx_bytes),
    .buf_tx_consumed       (buf1_tx_consumed),
    .buf_tx_error          (buf1_tx_error),
    .buf_rx_valid          (buf1_rx_valid),
    .buf_rx_ready          (buf1_rx_ready),
    .buf_rx_data           (buf1_rx_data),
    .buf_rx_len            (buf1_rx_len),
    .port_tx_valid         (port1_tx_valid),
    .port_tx_ready         (port1_tx_ready),
    .port_tx_data          (port1_tx_data),
    .port_tx_len           (port1_tx_len),
    .port_tx_bytes         (port1_tx_bytes),
    .port_tx_consumed      (port1_tx_consumed),
    .port_tx_error         (port1_tx_error),
    .lookup_valid          (lookup_valid[1]),
    .lookup_ready          (lookup_ready[1]),
    .lookup_key            (lookup_key[1]),
    .lookup_static         (lookup_static[1]),
    .lookup_set            (lookup_set[1]),
    .lookup_resp_valid     (lookup_resp_valid[1]),
    .lookup_resp_hit       (lookup_resp_hit[1]),
    .lookup_resp_key_match (lookup_resp_key_match[1]),
    .lookup_resp_full      (lookup_resp_full[1]),
    .lookup_resp_local     (lookup_resp_local[1]),
    .lookup_resp_index     (lookup_resp_index[1]),
    .learn_valid           (learn_valid[1]),
    .learn_ready           (learn_ready[1]),
    .learn_data            (learn_data[1]),
    .table_ready           (table_ready),
    .table_wr_valid        (table_wr_valid),
    .table_wr_index        (table_index),
    .table_wr_quarter      (table_wr_quarter),
    .table_wr_data         (table_wr_data),
    .table_init_valid      (table_init_valid),
    .table_init_index      (table_index),
    .mgmt_block_id         (slice_block_id),
    .mgmt_slice_id         (2'd1),
    .mgmt_host_valid       (host_valid[1]),
    .mgmt_host_mac         (host_mac[1]),
    .mgmt_host_ipv4        (host_ipv4[1]),
    .mgmt_host_ipv6        (host_ipv6[1]),
    .mgmt_rd_valid         (counter_read_valid),
    .mgmt_rd_addr          (counter_read_address),
    .mgmt_rd_data          (mgmt_rd_data[1]),
    .mgmt_drain_req        (drain_request),
    .mgmt_drain_busy       (mgmt_drain_busy[1])
  );

  // slice 2
  hpr_slice u_slice2 (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[23:16]),
    .scan_out              (scan_out[23:16]),
    .port_rx_valid         (port2_rx_valid),
    .port_rx_ready         (port2_rx_ready),
    .port_rx_data          (port2_rx_data),
    .port_rx_len           (port2_rx_len),
    .buf_tx_valid          (buf2_tx_valid),
    .buf_tx_ready          (buf2_tx_ready),
    .buf_tx_data           (buf2_tx_data),
    .buf_tx_len            (buf2_tx_len),
    .buf_tx_bytes          (buf2_tx_bytes),
    .buf_tx_consumed       (buf2_tx_consumed),
    .buf_tx_error          (buf2_tx_error),
    .buf_rx_valid          (buf2_rx_valid),
    .buf_rx_ready          (buf2_rx_ready),
    .buf_rx_data           (buf2_rx_data),
    .buf_rx_len            (buf2_rx_len),
    .port_tx_valid         (port2_tx_valid),
    .port_tx_ready         (port2_tx_ready),
    .port_tx_data          (port2_tx_data),
    .port_tx_len           (port2_tx_len),
    .port_tx_bytes         (port2_tx_bytes),
    .port_tx_consumed      (port2_tx_consumed),
    .port_tx_error         (port2_tx_error),
    .lookup_valid          (lookup_valid[2]),
    .lookup_ready          (lookup_ready[2]),
    .lookup_key            (lookup_key[2]),
    .lookup_static         (lookup_static[2]),
    .lookup_set            (lookup_set[2]),
    .lookup_resp_valid     (lookup_resp_valid[2]),
    .lookup_resp_hit       (lookup_resp_hit[2]),
    .lookup_resp_key_match (lookup_resp_key_match[2]),
    .lookup_resp_full      (lookup_resp_full[2]),
    .lookup_resp_local     (lookup_resp_local[2]),
    .lookup_resp_index     (lookup_resp_index[2]),
    .learn_valid           (learn_valid[2]),
    .learn_ready           (learn_ready[2]),
    .learn_data            (learn_data[2]),
    .table_ready           (table_ready),
    .table_wr_valid        (table_wr_valid),
    .table_wr_index        (table_index),
    .table_wr_quarter      (table_wr_quarter),
    .table_wr_data         (table_wr_data),
    .table_init_valid      (table_init_valid),
    .table_init_index      (table_index),
    .mgmt_block_id         (slice_block_id),
    .mgmt_slice_id         (2'd2),
    .mgmt_host_valid       (host_valid[2]),
    .mgmt_host_mac         (host_mac[2]),
    .mgmt_host_ipv4        (host_ipv4[2]),
    .mgmt_host_ipv6        (host_ipv6[2]),
    .mgmt_rd_valid         (counter_read_valid),
    .mgmt_rd_addr          (counter_read_address),
    .mgmt_rd_data          (mgmt_rd_data[2]),
    .mgmt_drain_req        (drain_request),
    .mgmt_drain_busy       (mgmt_drain_busy[2])
  );

  // slice 3
  hpr_slice u_slice3 (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in[31:24]),
    .scan_out              (scan_out[31:24]),
    .port_rx_valid         (port3_rx_valid),
    .port_rx_ready         (port3_rx_ready),
    .port_rx_data          (port3_rx_data),
    .port_rx_len           (port3_rx_len),
    .buf_tx_valid          (buf3_tx_valid),
    .buf_tx_ready          (buf3_tx_ready),
    .buf_tx_data           (buf3_tx_data),
    .buf_tx_len            (buf3_tx_len),
    .buf_tx_bytes          (buf3_tx_bytes),
    .buf_tx_consumed       (buf3_tx_consumed),
    .buf_tx_error          (buf3_tx_error),
    .buf_rx_valid          (buf3_rx_valid),
    .buf_rx_ready          (buf3_rx_ready),
    .buf_rx_data           (buf3_rx_data),
    .buf_rx_len            (buf3_rx_len),
    .port_tx_valid         (port3_tx_valid),
    .port_tx_ready         (port3_tx_ready),
    .port_tx_data          (port3_tx_data),
    .port_tx_len           (port3_tx_len),
    .port_tx_bytes         (port3_tx_bytes),
    .port_tx_consumed      (port3_tx_consumed),
    .port_tx_error         (port3_tx_error),
    .lookup_valid          (lookup_valid[3]),
    .lookup_ready          (lookup_ready[3]),
    .lookup_key            (lookup_key[3]),
    .lookup_static         (lookup_static[3]),
    .lookup_set            (lookup_set[3]),
    .lookup_resp_valid     (lookup_resp_valid[3]),
    .lookup_resp_hit       (lookup_resp_hit[3]),
    .lookup_resp_key_match (lookup_resp_key_match[3]),
    .lookup_resp_full      (lookup_resp_full[3]),
    .lookup_resp_local     (lookup_resp_local[3]),
    .lookup_resp_index     (lookup_resp_index[3]),
    .learn_valid           (learn_valid[3]),
    .learn_ready           (learn_ready[3]),
    .learn_data            (learn_data[3]),
    .table_ready           (table_ready),
    .table_wr_valid        (table_wr_valid),
    .table_wr_index        (table_index),
    .table_wr_quarter      (table_wr_quarter),
    .table_wr_data         (table_wr_data),
    .table_init_valid      (table_init_valid),
    .table_init_index      (table_index),
    .mgmt_block_id         (slice_block_id),
    .mgmt_slice_id         (2'd3),
    .mgmt_host_valid       (host_valid[3]),
    .mgmt_host_mac         (host_mac[3]),
    .mgmt_host_ipv4        (host_ipv4[3]),
    .mgmt_host_ipv6        (host_ipv6[3]),
    .mgmt_rd_valid         (counter_read_valid),
    .mgmt_rd_addr          (counter_read_address),
    .mgmt_rd_data          (mgmt_rd_data[3]),
    .mgmt_drain_req        (drain_request),
    .mgmt_drain_busy       (mgmt_drain_busy[3])
  );

  hpr_key_replica u_replica0 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid[0]),
    .lookup_ready          (lookup_ready[0]),
    .lookup_key            (lookup_key[0]),
    .lookup_static         (lookup_static[0]),
    .lookup_set            (lookup_set[0]),
    .lookup_resp_valid     (lookup_resp_valid[0]),
    .lookup_resp_hit       (lookup_resp_hit[0]),
    .lookup_resp_key_match (lookup_resp_key_match[0]),
    .lookup_resp_full      (lookup_resp_full[0]),
    .lookup_resp_local     (lookup_resp_local[0]),
    .lookup_resp_index     (lookup_resp_index[0]),
    .host_valid            (host_valid),
    .host_mac              (host_mac),
    .lookup_miss           (lookup_miss[0]),
    .allocator_read        (replica_read[0]),
    .allocator_write       (replica_write),
    .allocator_address     (replica_address),
    .allocator_entry       (replica_entry),
    .reserved_way0         (reserved_way0[0]),
    .compare_entry         (command_entry)
  );

  hpr_key_replica u_replica1 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid[1]),
    .lookup_ready          (lookup_ready[1]),
    .lookup_key            (lookup_key[1]),
    .lookup_static         (lookup_static[1]),
    .lookup_set            (lookup_set[1]),
    .lookup_resp_valid     (lookup_resp_valid[1]),
    .lookup_resp_hit       (lookup_resp_hit[1]),
    .lookup_resp_key_match (lookup_resp_key_match[1]),
    .lookup_resp_full      (lookup_resp_full[1]),
    .lookup_resp_local     (lookup_resp_local[1]),
    .lookup_resp_index     (lookup_resp_index[1]),
    .host_valid            (host_valid),
    .host_mac              (host_mac),
    .lookup_miss           (lookup_miss[1]),
    .allocator_read        (replica_read[1]),
    .allocator_write       (replica_write),
    .allocator_address     (replica_address),
    .allocator_entry       (replica_entry),
    .reserved_way0         (reserved_way0[1]),
    .compare_entry         ()
  );

  hpr_key_replica u_replica2 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid[2]),
    .lookup_ready          (lookup_ready[2]),
    .lookup_key            (lookup_key[2]),
    .lookup_static         (lookup_static[2]),
    .lookup_set            (lookup_set[2]),
    .lookup_resp_valid     (lookup_resp_valid[2]),
    .lookup_resp_hit       (lookup_resp_hit[2]),
    .lookup_resp_key_match (lookup_resp_key_match[2]),
    .lookup_resp_full      (lookup_resp_full[2]),
    .lookup_resp_local     (lookup_resp_local[2]),
    .lookup_resp_index     (lookup_resp_index[2]),
    .host_valid            (host_valid),
    .host_mac              (host_mac),
    .lookup_miss           (lookup_miss[2]),
    .allocator_read        (replica_read[2]),
    .allocator_write       (replica_write),
    .allocator_address     (replica_address),
    .allocator_entry       (replica_entry),
    .reserved_way0         (reserved_way0[2]),
    .compare_entry         ()
  );

  hpr_key_replica u_replica3 (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid[3]),
    .lookup_ready          (lookup_ready[3]),
    .lookup_key            (lookup_key[3]),
    .lookup_static         (lookup_static[3]),
    .lookup_set            (lookup_set[3]),
    .lookup_resp_valid     (lookup_resp_valid[3]),
    .lookup_resp_hit       (lookup_resp_hit[3]),
    .lookup_resp_key_match (lookup_resp_key_match[3]),
    .lookup_resp_full      (lookup_resp_full[3]),
    .lookup_resp_local     (lookup_resp_local[3]),
    .lookup_resp_index     (lookup_resp_index[3]),
    .host_valid            (host_valid),
    .host_mac              (host_mac),
    .lookup_miss           (lookup_miss[3]),
    .allocator_read        (replica_read[3]),
    .allocator_write       (replica_write),
    .allocator_address     (replica_address),
    .allocator_entry       (replica_entry),
    .reserved_way0         (reserved_way0[3]),
    .compare_entry         ()
  );

  // learning and key commands
  hpr_allocator u_allocator (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .learn_valid         (learn_valid),
    .learn_ready         (learn_ready),
    .learn_data          (learn_data),
    .lookup_ready        (lookup_ready),
    .table_ready         (table_ready),
    .host_written        (host_written),
    .lookup_miss         (lookup_miss),
    .replica_read        (replica_read),
    .replica_write       (replica_write),
    .replica_address     (replica_address),
    .replica_entry       (replica_entry),
    .check_key_match     (lookup_resp_key_match),
    .check_full          (lookup_resp_full),
    .check_reserved_way0 (reserved_way0),
    .command_entry       (command_entry),
    .table_wr_valid      (table_wr_valid),
    .table_wr_quarter    (table_wr_quarter),
    .table_wr_data       (table_wr_data),
    .table_init_valid    (table_init_valid),
    .table_index         (table_index),
    .drain_request       (drain_request),
    .drain_busy          (mgmt_drain_busy),
    .command_start       (command_start),
    .command_operation   (command_operation),
    .command_index       (command_index),
    .command_busy        (command_busy),
    .key_data            (key_data),
    .learned_count       (learned_count),
    .full_count          (full_count),
    .duplicate_count     (duplicate_count)
  );

  // AHB, fabric side
  hpr_ahb_slave u_ahb (
    .clk                  (fabric_clk),
    .rst_n                (fabric_reset_n),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (ahb_hreadyout),
    .hresp                (ahb_hresp),
    .hrdata               (ahb_hrdata),
    .crossing_request     (crossing_request),
    .crossing_write       (crossing_write),
    .crossing_address     (crossing_address),
    .crossing_write_data  (crossing_write_data),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_error       (crossing_error),
    .crossing_read_data   (crossing_read_data),
    .crossing_ready       (crossing_ready)
  );

  // registers, core side
  hpr_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .block_id             (block_id),
    .slice_block_id       (slice_block_id),
    .crossing_request     (crossing_request),
    .crossing_write       (crossing_write),
    .crossing_address     (crossing_address),
    .crossing_write_data  (crossing_write_data),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_error       (crossing_error),
    .crossing_read_data   (crossing_read_data),
    .crossing_ready       (crossing_ready),
    .table_ready          (table_ready),
    .command_busy         (command_busy),
    .command_start        (command_start),
    .command_operation    (command_operation),
    .command_index        (command_index),
    .key_data             (key_data),
    .learned_count        (learned_count),
    .full_count           (full_count),
    .duplicate_count      (duplicate_count),
    .host_valid           (host_valid),
    .host_mac             (host_mac),
    .host_ipv4            (host_ipv4),
    .host_ipv6            (host_ipv6),
    .host_written         (host_written),
    .counter_read_valid   (counter_read_valid),
    .counter_read_address (counter_read_address),
    .counter_read_data    (mgmt_rd_data)
  );

endmodule
