module hpr_crossing_core (
  input  logic        clk,
  input  logic        rst_n,

  // from the fabric half, data held while request is high
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_write_data,

  // to the fabric half, data held while acknowledge is high
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_read_data,
  output logic        ready,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic request_synced;
  logic access_busy;
  logic capture;

  // resets to a raised request, so that after a core reset a request is taken only once it has been seen low
  hpr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  assign capture = ready & request_synced & !acknowledge & !access_busy;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      if (!request_synced) begin
        ready <= 1'b1;
      end
      access_valid <= capture;
      if (capture) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // held data
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
    if (access_done) begin
      response_error <= access_error;
      response_read_data <= access_read_data;
    end
  end

endmodule
