module hpr_registers
  import hpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                block_id,
  output logic [3:0]                slice_block_id,

  // crossing from the fabric half
  input  logic                      crossing_request,
  input  logic                      crossing_write,
  input  logic [6:0]                crossing_address,
  input  logic [31:0]               crossing_write_data,
  output logic                      crossing_acknowledge,
  output logic                      crossing_error,
  output logic [31:0]               crossing_read_data,
  output logic                      crossing_ready,

  // allocator
  input  logic                      table_ready,
  input  logic                      command_busy,
  output logic                      command_start,
  output logic [1:0]                command_operation,
  output logic [INDEX_BITS-1:0]     command_index,
  input  logic [ENTRY_RESERVED:0]   key_data,
  input  logic [31:0]               learned_count,
  input  logic [31:0]               full_count,
  input  logic [31:0]               duplicate_count,

  // slice management
  output logic [3:0]                host_valid,
  output logic [3:0][47:0]          host_mac,
  output logic [3:0][31:0]          host_ipv4,
  output logic [3:0][127:0]         host_ipv6,
  output logic [3:0]                host_written,
  output logic                      counter_read_valid,
  output logic [2:0]                counter_read_address,
  input  logic [3:0][31:0]          counter_read_data
);

  localparam logic [6:0] WORD_STATUS = 7'd1;
  localparam logic [6:0] WORD_COMMAND = 7'd2;
  localparam logic [6:0] WORD_LEARNED = 7'd3;
  localparam logic [6:0] WORD_FULL = 7'd4;
  localparam logic [6:0] WORD_DUPLICATE = 7'd5;

  logic                      access_valid;
  logic                      access_write;
  logic [6:0]                access_address;
  logic [31:0]               access_write_data;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_read_data;

  logic                      counter_access;
  logic                      read_pending;
  logic [1:0]                read_wait;
  logic [1:0]                host_slice;
  logic [2:0]                host_word;
  logic                      host_access;
  logic [ENTRY_BITS-1:0]     key_data_words;
  logic                      command_write;
  logic [3:0]                read_slice;
  logic [6:0]                read_host_word;
  logic [7:0]                read_key_word;
  logic                      read_status;
  logic                      read_command;
  logic                      read_learned;
  logic                      read_full;
  logic                      read_duplicate;
  logic [31:0]               register_read_data;

  hpr_crossing_core u_crossing (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (crossing_request),
    .request_write      (crossing_write),
    .request_address    (crossing_address),
    .request_write_data (crossing_write_data),
    .acknowledge        (crossing_acknowledge),
    .response_error     (crossing_error),
    .response_read_data (crossing_read_data),
    .ready              (crossing_ready),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // block number
  always_ff @(posedge clk) begin
    slice_block_id <= block_id;
  end

  // decode, the fabric half has already refused unmapped and read-only words
  assign counter_access = access_address[6];
  assign host_slice = {!access_address[4], access_address[3]};
  assign host_word = access_address[2:0];
  assign host_access = !access_address[6] && (access_address[5:4] != 2'b00);
  assign key_data_words = {{(ENTRY_BITS - ENTRY_RESERVED - 1){1'b0}}, key_data};
  assign command_write = access_valid && access_write && (access_address == WORD_COMMAND);

  // read select, decoded into one-hot flops a cycle before the read
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      read_slice[s] <= host_access && (host_slice == 2'(s));
    end
    for (int k = 0; k < 7; k++) begin
      read_host_word[k] <= host_word == 3'(k);
    end
    for (int k = 0; k < 8; k++) begin
      read_key_word[k] <= (access_address[6:3] == 4'b0001) && (access_address[2:0] == 3'(k));
    end
    read_status <= access_address == WORD_STATUS;
    read_command <= access_address == WORD_COMMAND;
    read_learned <= access_address == WORD_LEARNED;
    read_full <= access_address == WORD_FULL;
    read_duplicate <= access_address == WORD_DUPLICATE;
  end

  always_comb begin
    register_read_data = '0;
    for (int s = 0; s < 4; s++) begin
      register_read_data |= {32{read_slice[s] & read_host_word[0]}} & host_mac[s][31:0];
      register_read_data |= {32{read_slice[s] & read_host_word[1]}} & {host_valid[s], 15'd0, host_mac[s][47:32]};
      register_read_data |= {32{read_slice[s] & read_host_word[2]}} & host_ipv4[s];
      for (int k = 0; k < 4; k++) begin
        register_read_data |= {32{read_slice[s] & read_host_word[3+k]}} & host_ipv6[s][32*k +: 32];
      end
    end
    for (int k = 0; k < 8; k++) begin
      register_read_data |= {32{read_key_word[k]}} & key_data_words[32*k +: 32];
    end
    register_read_data |= {32{read_status}} & {30'd0, command_busy, table_ready};
    register_read_data |= {32{read_command}} & {14'd0, command_operation, 7'd0, command_index};
    register_read_data |= {32{read_learned}} & learned_count;
    register_read_data |= {32{read_full}} & full_count;
    register_read_data |= {32{read_duplicate}} & duplicate_count;
  end

  // reads answer a cycle later, slice counters two cycles after their read
  assign access_done = (access_valid && access_write) || (read_pending && read_wait == 2'd0);
  assign access_error = command_write && command_busy;
  assign access_read_data = counter_access ? counter_read_data[access_address[4:3]] : register_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_read_valid <= 1'b0;
      read_pending <= 1'b0;
      read_wait <= '0;
    end else begin
      counter_read_valid <= access_valid && !access_write && counter_access;
      if (access_valid && !access_write) begin
        read_pending <= 1'b1;
        read_wait <= counter_access ? 2'd2 : 2'd0;
      end else if (read_pending) begin
        if (read_wait == 2'd0) begin
          read_pending <= 1'b0;
        end
        read_wait <= read_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && counter_access) begin
      counter_read_address <= access_address[2:0];
    end
  end

  // key command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      command_operation <= '0;
      command_index <= '0;
    end else begin
      command_start <= command_write && !command_busy && (access_write_data[17:16] != 2'd0);
      if (command_write && !command_busy) begin
        command_operation <= access_write_data[17:16];
        command_index <= access_write_data[INDEX_BITS-1:0];
      end
    end
  end

  // host addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_written <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        host_written[s] <= access_valid && access_write && host_access && (host_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid <= '0;
      host_mac <= '0;
      host_ipv4 <= '0;
      host_ipv6 <= '0;
    end else if (access_valid && access_write && host_access) begin
      case (host_word)
        3'd0: host_mac[host_slice][31:0] <= access_write_data;
        3'd1: begin
          host_mac[host_slice][47:32] <= access_write_data[15:0];
          host_valid[host_slice] <= access_write_data[31];
        end
        3'd2: host_ipv4[host_slice] <= access_write_data;
        3'd3: host_ipv6[host_slice][31:0] <= access_write_data;
        3'd4: host_ipv6[host_slice][63:32] <= access_write_data;
        3'd5: host_ipv6[host_slice][95:64] <= access_write_data;
        default: host_ipv6[host_slice][127:96] <= access_write_data;
      endcase
    end
  end

endmodule
