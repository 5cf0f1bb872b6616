module hpr_slice_mgmt (
  input  logic        core_clk,
  input  logic        rst_n,

  // counter events, one bit a counter
  input  logic [7:0]  count_event,

  // counter read
  input  logic        mgmt_rd_valid,
  input  logic [2:0]  mgmt_rd_addr,
  output logic [31:0] mgmt_rd_data,

  // drain
  input  logic        mgmt_drain_req,
  input  logic        ingress_drain_busy,
  input  logic        egress_drain_busy,
  output logic        mgmt_drain_busy
);

  logic [31:0] counter [8];
  logic        read_pending;
  logic [2:0]  read_address;

  // counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (count_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // read port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mgmt_rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mgmt_rd_valid) begin
      read_address <= mgmt_rd_addr;
    end
    if (read_pending) begin
      mgmt_rd_data <= counter[read_address];
    end
  end

  // drain
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mgmt_drain_busy <= 1'b0;
    end else begin
      mgmt_drain_busy <= mgmt_drain_req || (mgmt_drain_busy && (ingress_drain_busy || egress_drain_busy));
    end
  end

endmodule
