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

endmodule
