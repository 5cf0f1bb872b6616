module hpr_key_replica
  import hpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lookup from the slice
  input  logic                      lookup_valid,
  input  logic                      lookup_ready,
  input  logic [KEY_BITS-1:0]       lookup_key,
  input  logic [STATIC_BITS-1:0]    lookup_static,
  input  logic [SET_BITS-1:0]       lookup_set,
  output logic                      lookup_resp_valid,
  output logic                      lookup_resp_hit,
  output logic                      lookup_resp_key_match,
  output logic                      lookup_resp_full,
  output logic                      lookup_resp_local,
  output logic [INDEX_BITS-1:0]     lookup_resp_index,

  // host addresses of every slice
  input  logic [3:0]                host_valid,
  input  logic [3:0][47:0]          host_mac,
  input  logic                      lookup_miss,

  // allocator access
  input  logic                      allocator_read,
  input  logic [3:0]                allocator_write,
  input  logic [SET_BITS-1:0]       allocator_address,
  input  logic [ENTRY_RESERVED:0]   allocator_entry,
  output logic                      reserved_way0,
  output logic [1:0][ENTRY_RESERVED:0] compare_entry
);

  localparam int HALF_BITS = ENTRY_BITS / 2;
  localparam int MAC_LOW = 141;

  logic                      lookup_taken;
  logic                      sram_enable;
  logic                      allocator_owns;
  logic [SET_BITS-1:0]       address;
  logic [HALF_BITS-1:0]      write_data [2];
  logic [HALF_BITS-1:0]      sram_read_data [2][2];

  logic                      read_clk;
  logic                      read_active;
  logic                      read_valid;
  logic [KEY_BITS-1:0]       read_key;
  logic [STATIC_BITS-1:0]    read_static;
  logic [SET_BITS-1:0]       read_set;
  logic [3:0]                host_match;

  logic                      compare_clk;
  logic                      compare_valid;
  logic [KEY_BITS-1:0]       compare_key;
  logic [STATIC_BITS-1:0]    compare_static;
  logic [SET_BITS-1:0]       compare_set;
  logic                      compare_local;

  logic [1:0]                key_match;
  logic [1:0]                hit;
  logic                      refused;

  // sram port
  assign lookup_taken = lookup_valid & lookup_ready;
  assign sram_enable = lookup_taken | allocator_read;
  assign allocator_owns = allocator_read | (|allocator_write);
  assign address = allocator_owns ? allocator_address : lookup_set;

  assign write_data[0] = allocator_entry[HALF_BITS-1:0];
  assign write_data[1] = {{(ENTRY_BITS - ENTRY_RESERVED - 1){1'b0}}, allocator_entry[ENTRY_RESERVED:HALF_BITS]};

  hpr_sram_256x128 u_way0_half0 (
    .clk          (clk),
    .enable       (sram_enable | allocator_write[0]),
    .write_enable (allocator_write[0]),
    .address      (address),
    .write_data   (write_data[0]),
    .read_data    (sram_read_data[0][0])
  );

  hpr_sram_256x128 u_way0_half1 (
    .clk          (clk),
    .enable       (sram_enable | allocator_write[1]),
    .write_enable (allocator_write[1]),
    .address      (address),
    .write_data   (write_data[1]),
    .read_data    (sram_read_data[0][1])
  );

  hpr_sram_256x128 u_way1_half0 (
    .clk          (clk),
    .enable       (sram_enable | allocator_write[2]),
    .write_enable (allocator_write[2]),
    .address      (address),
    .write_data   (write_data[0]),
    .read_data    (sram_read_data[1][0])
  );

  hpr_sram_256x128 u_way1_half1 (
    .clk          (clk),
    .enable       (sram_enable | allocator_write[3]),
    .write_enable (allocator_write[3]),
    .address      (address),
    .write_data   (write_data[1]),
    .read_data    (sram_read_data[1][1])
  );

  // address cycle
  hpr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_active <= 1'b0;
    end else begin
      read_valid <= lookup_taken;
      read_active <= sram_enable;
    end
  end

  // the allocator's check of a learn request reuses the compare
  always_ff @(posedge read_clk) begin
    if (allocator_read) begin
      {read_static, read_key} <= allocator_entry[ENTRY_VALID-1:0];
    end else begin
      {read_static, read_key} <= {lookup_static, lookup_key};
    end
    read_set <= lookup_set;
  end

  // read cycle
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      host_match[s] = host_valid[s] & (host_mac[s] == read_key[MAC_LOW+47:MAC_LOW]);
    end
  end

  hpr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge compare_clk) begin
    compare_key <= read_key;
    compare_static <= read_static;
    compare_set <= read_set;
    compare_local <= |host_match;
    for (int w = 0; w < 2; w++) begin
      compare_entry[w] <= {sram_read_data[w][1][ENTRY_RESERVED-HALF_BITS:0], sram_read_data[w][0]};
    end
  end

  // compare cycle
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      key_match[w] = compare_entry[w][ENTRY_VALID] & (compare_entry[w][KEY_BITS-1:0] == compare_key);
      hit[w] = key_match[w] & (compare_entry[w][ENTRY_VALID-1:KEY_BITS] == compare_static);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_resp_valid <= 1'b0;
    end else begin
      lookup_resp_valid <= compare_valid;
    end
  end

  // while the slice's contexts are swept its lookups miss with both ways reserved,
  // and the allocator's own checks read the table as it is
  assign refused = lookup_miss & compare_valid;

  always_ff @(posedge clk) begin
    lookup_resp_hit <= |hit & !refused;
    lookup_resp_key_match <= |key_match & !refused;
    lookup_resp_full <= (compare_entry[0][ENTRY_RESERVED] & compare_entry[1][ENTRY_RESERVED]) | refused;
    lookup_resp_local <= compare_local;
    lookup_resp_index <= {key_match[1], compare_set};
    reserved_way0 <= compare_entry[0][ENTRY_RESERVED];
  end

endmodule
