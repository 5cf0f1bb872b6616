module hpr_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // crossing to the core registers
  output logic        crossing_request,
  output logic        crossing_write,
  output logic [6:0]  crossing_address,
  output logic [31:0] crossing_write_data,
  input  logic        crossing_acknowledge,
  input  logic        crossing_error,
  input  logic [31:0] crossing_read_data,
  input  logic        crossing_ready
);

  localparam logic [31:0] IDENTIFIER = 32'h4B485052;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WRITE_GUARD_FIRST,
    WRITE_GUARD_SECOND,
    WAIT_START,
    WAIT_RESPONSE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic [6:0]  word;
  logic        accept;
  logic        aligned;
  logic        identifier_word;
  logic        status_word;
  logic        command_word;
  logic        count_word;
  logic        key_data_word;
  logic        host_word;
  logic        counter_word;
  logic        core_readable;
  logic        core_writable;
  logic        legal;
  logic        start;
  logic        available;
  logic        core_ready;
  logic        finished;
  logic        finished_error;

  // address decode
  assign word = haddr[8:2];
  assign aligned = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && (haddr[11:9] == 3'b000);
  assign identifier_word = word == 7'd0;
  assign status_word = word == 7'd1;
  assign command_word = word == 7'd2;
  assign count_word = (word >= 7'd3) && (word <= 7'd5);
  assign key_data_word = word[6:3] == 4'b0001;
  assign host_word = (word >= 7'd16) && (word <= 7'd47) && (word[2:0] != 3'd7);
  assign counter_word = word[6:5] == 2'b10;
  assign core_readable = status_word | command_word | count_word | key_data_word | host_word | counter_word;
  assign core_writable = command_word | host_word;
  assign legal = aligned && (hwrite ? core_writable : (core_readable | identifier_word));

  assign accept = (state == IDLE || state == ERROR_SECOND) && hsel && hready && htrans[1];
  assign start = (state == WAIT_START) && core_ready && available;

  hpr_crossing_fabric u_crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .available      (available),
    .core_ready     (core_ready),
    .finished       (finished),
    .finished_error (finished_error),
    .request        (crossing_request),
    .acknowledge    (crossing_acknowledge),
    .response_error (crossing_error),
    .ready          (crossing_ready)
  );

  // transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept) begin
            if (!legal) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (identifier_word) begin
              hrdata <= IDENTIFIER;
            end else if (hwrite) begin
              state <= WRITE_DATA;
              hreadyout <= 1'b0;
            end else begin
              state <= WAIT_START;
              hreadyout <= 1'b0;
            end
          end
        end

        // a write starts its crossing at the third edge after its data at the
        // earliest, since a fabric reset that fell before the data was taken
        // takes up to that long through the reset synchronizer, and the master
        // may have left the bus at once
        WRITE_DATA: begin
          state <= WRITE_GUARD_FIRST;
        end

        // the core half's ready state is judged where a write without the guard
        // would start, so that a write during a core reset ends with ERROR
        WRITE_GUARD_FIRST: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WRITE_GUARD_SECOND;
          end
        end

        WRITE_GUARD_SECOND: begin
          state <= WAIT_START;
        end

        WAIT_START: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (available) begin
            state <= WAIT_RESPONSE;
          end
        end

        // read data is taken on the synchronized acknowledge alone, and is unused after an ERROR
        WAIT_RESPONSE: begin
          if (finished) begin
            if (!crossing_write) begin
              hrdata <= crossing_read_data;
            end
            if (finished_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // held data of the crossing
  always_ff @(posedge clk) begin
    if (accept) begin
      crossing_write <= hwrite;
      crossing_address <= word;
    end
    if (state == WRITE_DATA) begin
      crossing_write_data <= hwdata;
    end
  end

endmodule
