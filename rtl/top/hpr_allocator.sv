module hpr_allocator
  import hpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // learn requests
  input  logic [3:0]                   learn_valid,
  output logic [3:0]                   learn_ready,
  input  logic [3:0][BEAT_BITS-1:0]    learn_data,

  // lookup hold and table state
  output logic [3:0]                   lookup_ready,
  output logic                         table_ready,

  // host address writes
  input  logic [3:0]                   host_written,
  output logic [3:0]                   lookup_miss,

  // replica access
  output logic [3:0]                   replica_read,
  output logic [3:0]                   replica_write,
  output logic [SET_BITS-1:0]          replica_address,
  output logic [ENTRY_RESERVED:0]      replica_entry,
  input  logic [3:0]                   check_key_match,
  input  logic [3:0]                   check_full,
  input  logic [3:0]                   check_reserved_way0,
  input  logic [1:0][ENTRY_RESERVED:0] command_entry,

  // slice tables
  output logic                         table_wr_valid,
  output logic [1:0]                   table_wr_quarter,
  output logic [BEAT_BITS-1:0]         table_wr_data,
  output logic                         table_init_valid,
  output logic [INDEX_BITS-1:0]        table_index,
  output logic                         drain_request,
  input  logic [3:0]                   drain_busy,

  // key commands
  input  logic                         command_start,
  input  logic [1:0]                   command_operation,
  input  logic [INDEX_BITS-1:0]        command_index,
  output logic                         command_busy,
  output logic [ENTRY_RESERVED:0]      key_data,

  // counters
  output logic [31:0]                  learned_count,
  output logic [31:0]                  full_count,
  output logic [31:0]                  duplicate_count
);

  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_INVALIDATE = 2'd2;
  localparam int SET_LOW = ENTRY_VALID - BEAT_BITS;
  localparam int SLICE_LOW = KEY_BITS - 2;

  // one-hot state, so that each state is a single flop in front of the wide load selects
  localparam int STATES = 12;
  localparam int CLEAR = 0;
  localparam int IDLE = 1;
  localparam int RECEIVE_KEY = 2;
  localparam int CHECK = 3;
  localparam int RECEIVE_TEMPLATE = 4;
  localparam int INITIALIZE = 5;
  localparam int WRITE_ENTRY = 6;
  localparam int COMMAND_READ = 7;
  localparam int DRAIN = 8;
  localparam int SWEEP = 9;
  localparam int SWEEP_END = 10;
  localparam int SWEEP_DRAIN = 11;

  logic [STATES-1:0]        state;
  logic [STATES-1:0]        state_next;
  logic [7:0]               count;
  logic [7:0]               count_next;
  logic [1:0]               last_slice;
  logic [1:0]               last_slice_next;
  logic [1:0]               grant;
  logic [3:0]               learn_select;
  logic [3:0]               learn_select_next;
  logic                     check_key_match_selected;
  logic                     check_full_selected;
  logic                     check_reserved_way0_selected;
  logic [3:0]               learn_ready_next;
  logic                     beat;
  logic [BEAT_BITS-1:0]     beat_data;
  logic                     drop;
  logic                     drop_next;
  logic                     table_ready_next;
  logic [3:0]               replica_read_next;
  logic [3:0]               replica_write_next;
  logic                     replica_writing_next;
  logic [SET_BITS-1:0]      replica_address_next;
  logic [ENTRY_RESERVED:0]  replica_entry_next;
  logic                     table_wr_valid_next;
  logic                     table_init_valid_next;
  logic [INDEX_BITS-1:0]    table_index_next;
  logic                     drain_request_next;
  logic                     command_busy_next;
  logic                     key_data_load;
  logic                     learned_increment;
  logic                     full_increment;
  logic                     duplicate_increment;
  logic                     learned_pulse;
  logic                     full_pulse;
  logic                     duplicate_pulse;
  logic                     command_way;
  logic                     command_way_next;
  logic [ENTRY_RESERVED:0]  command_way_entry;
  logic [3:0]               command_write_half;
  logic [3:0]               sweep_pending;
  logic [3:0]               sweep_slices;
  logic                     sweep_start;
  logic                     sweep_finish;
  logic [SET_BITS-1:0]      sweep_set;
  logic [SET_BITS-1:0]      sweep_set_next;
  logic [1:0]               sweep_match;
  logic                     sweep_second;
  logic [ENTRY_RESERVED:BEAT_BITS] sweep_upper;
  logic [3:0]               learn_stale;
  logic                     learn_stale_selected;

  // learn port, selected one-hot to keep the data and check multiplexers shallow
  assign beat = |(learn_valid & learn_ready);

  always_comb begin
    beat_data = '0;
    check_key_match_selected = 1'b0;
    check_full_selected = 1'b0;
    check_reserved_way0_selected = 1'b0;
    for (int s = 0; s < 4; s++) begin
      beat_data = beat_data | (learn_data[s] & {BEAT_BITS{learn_select[s]}});
      check_key_match_selected = check_key_match_selected | (check_key_match[s] & learn_select[s]);
      check_full_selected = check_full_selected | (check_full[s] & learn_select[s]);
      check_reserved_way0_selected = check_reserved_way0_selected | (check_reserved_way0[s] & learn_select[s]);
    end
  end

  // round robin from the slice after the last one served
  always_comb begin
    grant = last_slice;
    for (int offset = 4; offset >= 1; offset--) begin
      if (learn_valid[last_slice + 2'(offset)]) begin
        grant = last_slice + 2'(offset);
      end
    end
  end

  // host address sweep
  // a slice's lookups miss with both ways reserved from the write until its sweep has
  // ended, so no header compares with a context learned under the old addresses
  assign lookup_miss = host_written | sweep_pending | sweep_slices;
  assign learn_stale_selected = |(learn_stale & learn_select);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      sweep_match[w] = command_entry[w][ENTRY_VALID] & sweep_slices[command_entry[w][SLICE_LOW+1:SLICE_LOW]];
    end
  end

  // key commands
  assign command_way_entry = command_entry[command_way];
  assign command_write_half = command_way ? 4'b1000 : 4'b0010;

  always_comb begin
    state_next = state;
    count_next = count + 8'd1;
    last_slice_next = last_slice;
    learn_select_next = learn_select;
    learn_ready_next = learn_ready;
    drop_next = drop;
    command_way_next = command_way;
    replica_read_next = '0;
    replica_write_next = '0;
    replica_writing_next = 1'b0;
    replica_address_next = replica_address;
    replica_entry_next = replica_entry;
    table_wr_valid_next = 1'b0;
    table_init_valid_next = 1'b0;
    table_index_next = table_index;
    drain_request_next = 1'b0;
    command_busy_next = command_busy | command_start;
    key_data_load = 1'b0;
    learned_increment = 1'b0;
    full_increment = 1'b0;
    duplicate_increment = 1'b0;
    sweep_start = 1'b0;
    sweep_finish = 1'b0;
    sweep_set_next = sweep_set;

    case (1'b1)
      state[CLEAR]: begin
        replica_write_next = 4'b1111;
        replica_writing_next = 1'b1;
        replica_address_next = count;
        replica_entry_next = '0;
        if (count == 8'hff) begin
          state_next = '0;
          state_next[IDLE] = 1'b1;
        end
      end

      state[IDLE]: begin
        count_next = '0;
        if (|sweep_pending) begin
          sweep_start = 1'b1;
          sweep_set_next = '0;
          replica_read_next[0] = 1'b1;
          replica_address_next = '0;
          state_next = '0;
          state_next[SWEEP] = 1'b1;
        end else if (command_busy) begin
          if (command_operation == OPERATION_READ || command_operation == OPERATION_INVALIDATE) begin
            replica_read_next[0] = 1'b1;
            replica_address_next = command_index[SET_BITS-1:0];
            command_way_next = command_index[SET_BITS];
            state_next = '0;
            state_next[COMMAND_READ] = 1'b1;
          end else begin
            drain_request_next = 1'b1;
            state_next = '0;
            state_next[DRAIN] = 1'b1;
          end
        end else if (|learn_valid) begin
          last_slice_next = grant;
          learn_select_next = 4'b0001 << grant;
          learn_ready_next[grant] = 1'b1;
          state_next = '0;
          state_next[RECEIVE_KEY] = 1'b1;
        end
      end

      // beat 0 is key bits 127:0, beat 1 the rest of the key, the static fields and the set
      state[RECEIVE_KEY]: begin
        count_next = count;
        if (beat) begin
          if (count[0] == 1'b0) begin
            replica_entry_next[BEAT_BITS-1:0] = beat_data;
            count_next = 8'd1;
          end else begin
            replica_entry_next[ENTRY_RESERVED:BEAT_BITS] = {2'b11, beat_data[SET_LOW-1:0]};
            replica_address_next = beat_data[SET_LOW+SET_BITS-1:SET_LOW];
            replica_read_next = learn_select;
            learn_ready_next = '0;
            count_next = '0;
            state_next = '0;
            state_next[CHECK] = 1'b1;
          end
        end
      end

      // the replica answers three cycles after its read
      state[CHECK]: begin
        if (count[1:0] == 2'd3) begin
          if (learn_stale_selected) begin
            drop_next = 1'b1;
          end else if (check_key_match_selected) begin
            duplicate_increment = 1'b1;
            drop_next = 1'b1;
          end else if (check_full_selected) begin
            full_increment = 1'b1;
            drop_next = 1'b1;
          end else begin
            drop_next = 1'b0;
          end
          table_index_next = {check_reserved_way0_selected, replica_address};
          learn_ready_next = learn_select;
          count_next = '0;
          state_next = '0;
          state_next[RECEIVE_TEMPLATE] = 1'b1;
        end
      end

      // beats 2 to 5 are the template quarters, passed on as they arrive
      state[RECEIVE_TEMPLATE]: begin
        count_next = count;
        if (beat) begin
          table_wr_valid_next = !drop;
          count_next = count + 8'd1;
          if (count[1:0] == 2'd3) begin
            learn_ready_next = '0;
            state_next = '0;
            state_next[IDLE] = drop;
            state_next[INITIALIZE] = !drop;
          end
        end
      end

      state[INITIALIZE]: begin
        table_init_valid_next = 1'b1;
        state_next = '0;
        state_next[WRITE_ENTRY] = 1'b1;
      end

      state[WRITE_ENTRY]: begin
        replica_write_next = table_index[SET_BITS] ? 4'b1100 : 4'b0011;
        replica_writing_next = 1'b1;
        learned_increment = 1'b1;
        state_next = '0;
        state_next[IDLE] = 1'b1;
      end

      // replica 0 holds the entry two cycles after its read, and valid and reserved lie in half 1
      state[COMMAND_READ]: begin
        if (count[1:0] == 2'd2) begin
          state_next = '0;
          state_next[IDLE] = 1'b1;
          case (command_operation)
            OPERATION_READ: begin
              key_data_load = 1'b1;
              command_busy_next = 1'b0;
            end
            OPERATION_INVALIDATE: begin
              replica_entry_next[ENTRY_RESERVED:BEAT_BITS] = command_way_entry[ENTRY_RESERVED:BEAT_BITS];
              replica_entry_next[ENTRY_VALID] = 1'b0;
              replica_write_next = command_write_half;
              replica_writing_next = 1'b1;
              drain_request_next = 1'b1;
              state_next = '0;
              state_next[DRAIN] = 1'b1;
            end
            // a valid entry keeps its reservation, so a release before the invalidate changes nothing
            default: begin
              replica_entry_next[ENTRY_RESERVED:BEAT_BITS] = command_way_entry[ENTRY_RESERVED:BEAT_BITS];
              replica_entry_next[ENTRY_RESERVED] = command_way_entry[ENTRY_VALID];
              replica_write_next = command_write_half;
              replica_writing_next = 1'b1;
              command_busy_next = 1'b0;
            end
          endcase
        end
      end

      // replica 0 holds the set two cycles after its read, and each way of a swept
      // slice is written back invalid and still reserved, way 1 a cycle after way 0
      state[SWEEP]: begin
        case (count[2:0])
          3'd2: begin
            if (sweep_match[0]) begin
              replica_entry_next[ENTRY_RESERVED:BEAT_BITS] = command_entry[0][ENTRY_RESERVED:BEAT_BITS];
              replica_entry_next[ENTRY_VALID] = 1'b0;
              replica_write_next = 4'b0010;
              replica_writing_next = 1'b1;
            end
          end
          3'd3: begin
            if (sweep_second) begin
              replica_entry_next[ENTRY_RESERVED:BEAT_BITS] = sweep_upper;
              replica_entry_next[ENTRY_VALID] = 1'b0;
              replica_write_next = 4'b1000;
              replica_writing_next = 1'b1;
            end
          end
          3'd4: begin
            count_next = '0;
            if (sweep_set == 8'hff) begin
              state_next = '0;
              state_next[SWEEP_END] = 1'b1;
            end else begin
              sweep_set_next = sweep_set + 8'd1;
              replica_read_next[0] = 1'b1;
              replica_address_next = sweep_set + 8'd1;
            end
          end
          default: begin
          end
        endcase
      end

      // the slice's lookups miss until every lookup that read before the last write
      // has answered and every header that the slices hold has left. a header
      // compared with the old addresses may wait in a stalled ingress for any time
      // before its lookup, so the sweep ends with a drain, and a request of the
      // slice still waiting then was raised by such a header
      state[SWEEP_END]: begin
        if (count[1:0] == 2'd3) begin
          drain_request_next = 1'b1;
          state_next = '0;
          state_next[SWEEP_DRAIN] = 1'b1;
        end
      end

      // busy rises in the cycle after the request, so the request cycle is not judged
      state[SWEEP_DRAIN]: begin
        count_next = '0;
        if (!drain_request && !(|drain_busy)) begin
          sweep_finish = 1'b1;
          state_next = '0;
          state_next[IDLE] = 1'b1;
        end
      end

      // busy rises in the cycle after the request, so the request cycle is not judged
      state[DRAIN]: begin
        count_next = '0;
        if (!drain_request && !(|drain_busy)) begin
          if (command_operation == OPERATION_INVALIDATE) begin
            command_busy_next = 1'b0;
            state_next = '0;
            state_next[IDLE] = 1'b1;
          end else begin
            replica_read_next[0] = 1'b1;
            replica_address_next = command_index[SET_BITS-1:0];
            command_way_next = command_index[SET_BITS];
            state_next = '0;
            state_next[COMMAND_READ] = 1'b1;
          end
        end
      end
    endcase
  end

  assign table_ready_next = table_ready | !state[CLEAR];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      state[CLEAR] <= 1'b1;
      count <= '0;
      last_slice <= '0;
      learn_select <= '0;
      learn_ready <= '0;
      lookup_ready <= '0;
      table_ready <= 1'b0;
      replica_read <= '0;
      replica_write <= '0;
      table_wr_valid <= 1'b0;
      table_init_valid <= 1'b0;
      drain_request <= 1'b0;
      command_busy <= 1'b0;
      sweep_pending <= '0;
      sweep_slices <= '0;
      learn_stale <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
      last_slice <= last_slice_next;
      learn_select <= learn_select_next;
      learn_ready <= learn_ready_next;
      lookup_ready <= {4{table_ready_next & !replica_writing_next}} & ~replica_read_next;
      table_ready <= table_ready_next;
      replica_read <= replica_read_next;
      replica_write <= replica_write_next;
      table_wr_valid <= table_wr_valid_next;
      table_init_valid <= table_init_valid_next;
      drain_request <= drain_request_next;
      command_busy <= command_busy_next;
      sweep_pending <= (sweep_start ? 4'd0 : sweep_pending) | host_written;
      if (sweep_start) begin
        sweep_slices <= sweep_pending;
      end else if (sweep_finish) begin
        sweep_slices <= '0;
      end
      if (sweep_finish) begin
        learn_stale <= learn_stale | (learn_valid & sweep_slices);
      end else if (state[CHECK] && count[1:0] == 2'd3) begin
        learn_stale <= learn_stale & ~learn_select;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    drop <= drop_next;
    command_way <= command_way_next;
    replica_address <= replica_address_next;
    replica_entry <= replica_entry_next;
    table_index <= table_index_next;
    table_wr_quarter <= count[1:0];
    table_wr_data <= beat_data;
    sweep_set <= sweep_set_next;
    if (state[SWEEP] && count[2:0] == 3'd2) begin
      sweep_second <= sweep_match[1];
      sweep_upper <= command_entry[1][ENTRY_RESERVED:BEAT_BITS];
    end
  end

  // software view, counted a cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_data <= '0;
      learned_pulse <= 1'b0;
      full_pulse <= 1'b0;
      duplicate_pulse <= 1'b0;
      learned_count <= '0;
      full_count <= '0;
      duplicate_count <= '0;
    end else begin
      if (key_data_load) begin
        key_data <= command_way_entry;
      end
      learned_pulse <= learned_increment;
      full_pulse <= full_increment;
      duplicate_pulse <= duplicate_increment;
      if (learned_pulse) begin
        learned_count <= learned_count + 32'd1;
      end
      if (full_pulse) begin
        full_count <= full_count + 32'd1;
      end
      if (duplicate_pulse) begin
        duplicate_count <= duplicate_count + 32'd1;
      end
    end
  end

endmodule
