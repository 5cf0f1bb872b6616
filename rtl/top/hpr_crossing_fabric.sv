module hpr_crossing_fabric (
  input  logic clk,
  input  logic rst_n,

  // transfer control
  input  logic start,
  output logic available,
  output logic core_ready,
  output logic finished,
  output logic finished_error,

  // handshake with the core half
  output logic request,
  input  logic acknowledge,
  input  logic response_error,
  input  logic ready
);

  logic acknowledge_synced;

  // both reset to the busy side: after a fabric reset no request starts until the core half is seen idle
  hpr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  hpr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ready),
    .sync_out (core_ready)
  );

  assign available = !request & !acknowledge_synced & core_ready;

  // a core that is reset or not yet ready ends the transfer with an error
  assign finished = request & (acknowledge_synced | !core_ready);
  assign finished_error = !acknowledge_synced | response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finished) begin
      request <= 1'b0;
    end
  end

endmodule
