module hpr_ingress_state
  import hpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  // header at the join stage, which the next advance moves into the update stage
  input  logic                  join_update,
  input  logic [INDEX_BITS-1:0] join_index,

  // header at the update stage
  input  logic                  update_valid,
  input  logic [INDEX_BITS-1:0] update_index,
  input  logic [15:0]           update_sum,
  output logic [15:0]           sequence_low,
  output logic [15:0]           checksum,

  // state initialization from the allocator
  input  logic                  table_init_valid,
  input  logic [INDEX_BITS-1:0] table_init_index,
  output logic                  init_pending
);

  // an initialization passes through the update as this word with nothing added,
  // which keeps a multiplexer off the write data
  localparam logic [STATE_BITS-1:0] INIT_SOURCE = {32'hFFFF_FFFF, 16'd0, 16'd1};

  logic [INDEX_BITS-1:0] init_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_wanted;
  logic [3:0]            read_enable;
  logic [STATE_BITS-1:0] read_data [4];
  logic                  write_any;
  logic [INDEX_BITS-1:0] write_index;
  logic [STATE_BITS-1:0] write_data;
  logic [3:0]            write_enable;
  logic                  forward;
  logic                  select_bypass;
  logic [3:0]            select_file;
  logic [STATE_BITS-1:0] last_data;
  logic                  last_clock;
  logic [STATE_BITS-1:0] current;
  logic [15:0]           addend;
  logic [31:0]           sequence_number;

  // initialization takes the write port one cycle after it is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
    end else begin
      init_pending <= table_init_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_init_valid) begin
      init_index <= table_init_index;
    end
  end

  // read for the header that holds the update stage after this edge
  assign read_index = advance ? join_index : update_index;
  assign read_wanted = advance ? join_update : update_valid;

  for (genvar b = 0; b < 4; b++) begin : g_file
    assign read_enable[b] = read_wanted && read_index[8:7] == 2'(b);
    assign write_enable[b] = write_any && write_index[8:7] == 2'(b);

    hpr_rf_128x64 u_file (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_index[6:0]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_index[6:0]),
      .write_data    (write_data)
    );
  end

  // a read misses the write taken at its own edge, so that word is forwarded. The
  // source of the update is chosen with the read, and only an AND-OR stands between
  // the register file and the adders.
  assign forward = write_any && write_index == read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bypass <= 1'b0;
      select_file <= 4'd0;
    end else begin
      select_bypass <= !table_init_valid && forward;
      for (int b = 0; b < 4; b++) begin
        select_file[b] <= !table_init_valid && !forward && read_index[8:7] == 2'(b);
      end
    end
  end

  hpr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_data <= write_data;
  end

  always_comb begin
    current = init_pending ? INIT_SOURCE : '0;
    if (select_bypass) begin
      current = current | last_data;
    end
    for (int b = 0; b < 4; b++) begin
      if (select_file[b]) begin
        current = current | read_data[b];
      end
    end
  end

  // update
  assign addend = init_pending ? 16'd0 : update_sum;
  assign sequence_number = current[63:32] + 32'd1;

  hpr_ingress_ones_add u_checksum (
    .augend (current[31:16]),
    .addend (addend),
    .sum    (checksum)
  );

  assign sequence_low = sequence_number[15:0];

  // write port
  assign write_any = init_pending || advance && update_valid;
  assign write_index = init_pending ? init_index : update_index;
  assign write_data = {sequence_number, checksum, current[15:0]};

  // assertions start at the first reset, since a random power-up state breaks them before it
  logic assertions_armed;

  initial assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  update_during_init: assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(init_pending && advance && update_valid));

endmodule
