module hpr_egress
  import hpr_pkg::*;
#(
  parameter int REWRITE_LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // template writes
  input  logic         table_wr_valid,
  input  logic [8:0]   table_wr_index,
  input  logic [1:0]   table_wr_quarter,
  input  logic [127:0] table_wr_data,

  input  logic [3:0]   block_id,

  // drain and counters
  input  logic         drain_req,
  output logic         drain_busy,
  output logic         count_restored,
  output logic         count_stripped,
  output logic         count_error
);

  logic         ready;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [7:1]   valid;
  logic [7:2]   load;
  logic         push;
  logic         output_full;
  logic         take;
  logic         sent;
  logic         advance;
  logic         move;
  logic         input_free;
  logic         fresh;
  logic         second_pass;
  logic         window_load;
  logic [3:0]   occupancy;
  logic [3:0]   drain_count;

  logic [511:0] input_data;
  logic [13:0]  input_len;
  logic         input_restore;
  logic         input_strip;
  logic [2:0]   input_format;
  logic [8:0]   input_index;
  logic         input_two_pass;
  logic         read_blocked;

  logic [7:2]   stage_restore;
  logic [7:2]   stage_strip;
  logic [2:0]   stage_format [2:7];

  logic [71:0]  carried;
  logic [511:0] payload;
  logic [511:0] template_data;
  logic [15:0]  ip_length;
  logic [15:0]  udp_length;
  logic [63:0]  lane_hit;
  logic [511:0] lane_data;
  logic [511:0] rebuilt;
  logic [15:0]  checksum;
  logic [13:0]  frame_len;
  logic [6:0]   bytes;
  logic [6:0]   consumed;
  logic         stripped;

  // link handshakes
  assign take = buf_rx_valid && buf_rx_ready;
  assign sent = port_tx_valid && port_tx_ready;
  assign buf_rx_ready = ready && rst_n;

  // the pipeline stalls only while the output skid is full, which keeps
  // port_tx_ready off every clock enable. a transfer in a stall cycle waits in the
  // input skid, and buf_rx_ready stays low until it is empty.
  assign advance = !output_full;
  // a template write to the bank holds the header in the input register for a cycle
  assign move = advance && valid[1] && !read_blocked;
  assign input_free = advance && (!valid[1] || (move && !input_two_pass));
  assign skid_valid_next = !input_free && (skid_valid || take);

  // a blocked header loads stage 2 too, where valid[2] marks it empty, which keeps
  // the template test off the stage's clock enables
  assign load[2] = advance && valid[1];
  assign load[3] = advance && valid[2];
  assign load[4] = advance && valid[3];
  assign load[5] = advance && valid[4] && !second_pass;
  assign load[6] = advance && valid[5];
  assign load[7] = advance && valid[6];
  assign push = advance && valid[7];
  assign window_load = load[4] || (advance && second_pass);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      valid <= '0;
      fresh <= 1'b0;
    end else begin
      ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (input_free) begin
        valid[1] <= skid_valid || take;
      end else if (move) begin
        valid[1] <= 1'b0;
      end
      if (advance) begin
        valid[2] <= valid[1] && !read_blocked;
        valid[3] <= valid[2];
        valid[4] <= valid[3] || second_pass;
        valid[5] <= valid[4] && !second_pass;
        valid[6] <= valid[5];
        valid[7] <= valid[6];
      end
      fresh <= move && input_restore;
    end
  end

  // A header with more rewrites than lanes leaves a gap behind it at the
  // input register, and spends that gap on its second pass at the insert stage.
  if (REWRITE_LANES < MAX_REWRITES) begin : gen_second_pass
    logic [3:2] stage_two_pass;

    always_ff @(posedge core_clk) begin
      if (load[2]) begin
        stage_two_pass[2] <= input_two_pass;
      end
      if (load[3]) begin
        stage_two_pass[3] <= stage_two_pass[2];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        second_pass <= 1'b0;
      end else if (advance) begin
        second_pass <= valid[3] && stage_two_pass[3];
      end
    end
  end else begin : gen_single_pass
    assign second_pass = 1'b0;
  end

  // header class by stage
  always_ff @(posedge core_clk) begin
    if (load[2]) begin
      stage_restore[2] <= input_restore;
      stage_strip[2] <= input_strip;
      stage_format[2] <= input_format;
    end
    for (int s = 3; s <= 7; s++) begin
      if (load[s]) begin
        stage_restore[s] <= stage_restore[s - 1];
        stage_strip[s] <= stage_strip[s - 1];
        stage_format[s] <= stage_format[s - 1];
      end
    end
  end

  // counters and drain
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_restored <= 1'b0;
      count_stripped <= 1'b0;
      count_error <= 1'b0;
      occupancy <= '0;
      drain_count <= '0;
    end else begin
      count_restored <= sent && !port_tx_error && !stripped;
      count_stripped <= sent && stripped;
      count_error <= sent && port_tx_error;
      occupancy <= occupancy + 4'(take) - 4'(sent);
      if (drain_req) begin
        drain_count <= occupancy - 4'(sent);
      end else if (sent && drain_count != '0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  assign drain_busy = drain_count != '0;

  // datapath
  hpr_egress_input u_input (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .ready       (ready),
    .buf_rx_data (buf_rx_data),
    .buf_rx_len  (buf_rx_len),
    .skid_valid  (skid_valid),
    .load        (input_free),
    .data        (input_data),
    .len         (input_len)
  );

  // fabric header fields
  assign input_format = input_data[5:3];
  assign input_index = {input_data[0], input_data[15:8]};

  hpr_egress_decode #(
    .REWRITE_LANES (REWRITE_LANES)
  ) u_decode (
    .kind     (input_data[7:6]),
    .format   (input_format),
    .block    (input_data[19:16]),
    .len      (input_len),
    .block_id (block_id),
    .restore  (input_restore),
    .strip    (input_strip),
    .two_pass (input_two_pass)
  );

  hpr_template_store u_template_store (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .table_wr_valid   (table_wr_valid),
    .table_wr_index   (table_wr_index),
    .table_wr_quarter (table_wr_quarter),
    .table_wr_data    (table_wr_data),
    .read_request     (valid[1] && input_restore),
    .read_index       (input_index),
    .read_blocked     (read_blocked),
    .read_fresh       (fresh),
    .capture          (fresh && !advance),
    .load             (load[3] && stage_restore[2]),
    .template_data    (template_data)
  );

  hpr_egress_lengths u_lengths (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .load         (load[7:2]),
    .len          (input_len),
    .restore      (input_restore),
    .strip        (input_strip),
    .format       (input_format),
    .count_strip  (stage_strip[2]),
    .ip_length    (ip_length),
    .udp_length   (udp_length),
    .frame_len    (frame_len),
    .bytes        (bytes),
    .consumed     (consumed)
  );

  hpr_egress_shifter u_shifter (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .window_load   (load[2]),
    .window_in     (input_data),
    .len           (input_len),
    .restore       (input_restore),
    .strip         (input_strip),
    .format        (input_format),
    .payload_load  (load[3]),
    .carried       (carried),
    .payload       (payload)
  );

  hpr_egress_lanes #(
    .REWRITE_LANES (REWRITE_LANES)
  ) u_lanes (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .select_load    (load[3]),
    .select_format  (stage_format[2]),
    .select_carried (carried),
    .insert_restore (stage_restore[3]),
    .insert_format  (stage_format[3]),
    .second_load    (load[4]),
    .second_pass    (second_pass),
    .second_format  (stage_format[4]),
    .hit            (lane_hit),
    .data           (lane_data)
  );

  hpr_egress_merge #(
    .REWRITE_LANES (REWRITE_LANES)
  ) u_merge (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .window_load    (window_load),
    .second_pass    (second_pass),
    .restore        (stage_restore[3]),
    .format         (stage_format[3]),
    .template_data  (template_data),
    .payload        (payload),
    .ip_length      (ip_length),
    .udp_length     (udp_length),
    .hit            (lane_hit),
    .data           (lane_data),
    .window         (rebuilt)
  );

  hpr_egress_checksum u_checksum (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .load          (load[7:4]),
    .vlan          (stage_format[3][2]),
    .template_data (template_data),
    .window        (rebuilt),
    .checksum      (checksum)
  );

  hpr_egress_output u_output (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (load[7:5]),
    .push             (push),
    .full             (output_full),
    .window           (rebuilt),
    .checksum         (checksum),
    .insert_checksum  (stage_restore[7] && !stage_format[7][1]),
    .vlan             (stage_format[7][2]),
    .frame_len        (frame_len),
    .bytes            (bytes),
    .consumed         (consumed),
    .restore          (stage_restore[7]),
    .strip            (stage_strip[7]),
    .port_tx_valid    (port_tx_valid),
    .port_tx_ready    (port_tx_ready),
    .port_tx_data     (port_tx_data),
    .port_tx_len      (port_tx_len),
    .port_tx_bytes    (port_tx_bytes),
    .port_tx_consumed (port_tx_consumed),
    .port_tx_error    (port_tx_error),
    .stripped         (stripped)
  );

endmodule
