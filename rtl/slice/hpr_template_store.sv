module hpr_template_store (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // template writes
  input  logic         table_wr_valid,
  input  logic [8:0]   table_wr_index,
  input  logic [1:0]   table_wr_quarter,
  input  logic [127:0] table_wr_data,

  // egress read
  input  logic         read_request,
  input  logic [8:0]   read_index,
  output logic         read_blocked,
  input  logic         read_fresh,
  input  logic         capture,
  input  logic         load,
  output logic [511:0] template_data
);

  logic         write_valid;
  logic [8:0]   write_index;
  logic [1:0]   write_quarter;
  logic [127:0] write_data;
  logic         read_enable;
  logic         read_bank;
  logic [1:0][3:0] memory_enable;
  logic [1:0][3:0] memory_write;
  logic [7:0]   bank_address [2];
  logic [511:0] bank_data [2];
  logic [511:0] read_data;
  logic [511:0] held_data;

  // write register
  // no port reaches a clock gate, whose clock comes early, so the register takes
  // the write port in every cycle and write_valid says whether it holds a write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= table_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_index <= table_wr_index;
    write_quarter <= table_wr_quarter;
    write_data <= table_wr_data;
  end

  // a write goes first, and a read of the bank that it writes waits a cycle
  assign read_blocked = read_request && write_valid && write_index[8] == read_index[8];
  assign read_enable = read_request && !read_blocked;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        memory_write[b][q] = write_valid && write_index[8] == 1'(b) && write_quarter == 2'(q);
        memory_enable[b][q] = memory_write[b][q] || (read_enable && read_index[8] == 1'(b));
      end
      if (write_valid && write_index[8] == 1'(b)) begin
        bank_address[b] = write_index[7:0];
      end else begin
        bank_address[b] = read_index[7:0];
      end
    end
  end

  hpr_sram_256x128 u_bank0_quarter0 (
    .clk          (core_clk),
    .enable       (memory_enable[0][0]),
    .write_enable (memory_write[0][0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0][127:0])
  );

  hpr_sram_256x128 u_bank0_quarter1 (
    .clk          (core_clk),
    .enable       (memory_enable[0][1]),
    .write_enable (memory_write[0][1]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0][255:128])
  );

  hpr_sram_256x128 u_bank0_quarter2 (
    .clk          (core_clk),
    .enable       (memory_enable[0][2]),
    .write_enable (memory_write[0][2]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0][383:256])
  );

  hpr_sram_256x128 u_bank0_quarter3 (
    .clk          (core_clk),
    .enable       (memory_enable[0][3]),
    .write_enable (memory_write[0][3]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0][511:384])
  );

  hpr_sram_256x128 u_bank1_quarter0 (
    .clk          (core_clk),
    .enable       (memory_enable[1][0]),
    .write_enable (memory_write[1][0]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1][127:0])
  );

  hpr_sram_256x128 u_bank1_quarter1 (
    .clk          (core_clk),
    .enable       (memory_enable[1][1]),
    .write_enable (memory_write[1][1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1][255:128])
  );

  hpr_sram_256x128 u_bank1_quarter2 (
    .clk          (core_clk),
    .enable       (memory_enable[1][2]),
    .write_enable (memory_write[1][2]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1][383:256])
  );

  hpr_sram_256x128 u_bank1_quarter3 (
    .clk          (core_clk),
    .enable       (memory_enable[1][3]),
    .write_enable (memory_write[1][3]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1][511:384])
  );

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_bank <= read_index[8];
    end
  end

  assign read_data = bank_data[read_bank];

  // The memory output is valid only in the cycle after the read, so a stall
  // in that cycle parks it in the hold register.
  hpr_egress_register #(
    .WIDTH (512)
  ) u_held (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (capture),
    .data_in  (read_data),
    .data_out (held_data)
  );

  hpr_egress_register #(
    .WIDTH (512)
  ) u_template (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load),
    .data_in  (read_fresh ? read_data : held_data),
    .data_out (template_data)
  );

endmodule
