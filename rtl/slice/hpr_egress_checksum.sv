module hpr_egress_checksum (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [7:4]   load,

  // template, insert stage
  input  logic         vlan,
  input  logic [511:0] template_data,

  // rebuilt header
  input  logic [511:0] window,

  output logic [15:0]  checksum
);

  localparam int UNTAGGED_L2 = 14;
  localparam int TAGGED_L2 = 18;
  localparam int WORD_OFFSETS [5] = '{0, 2, 4, 8, 10};

  logic [15:0] old_operand [5];
  logic [15:0] old_level1 [4];
  logic [15:0] old_level2 [3];
  logic        sum_vlan;
  logic [15:0] old_row [3];
  logic [15:0] operand [7];
  logic [15:0] level1 [5];
  logic [15:0] level2 [4];
  logic [15:0] row [4];
  logic [15:0] level3 [3];
  logic [15:0] level4 [2];
  logic [15:0] sum_row;
  logic [15:0] carry_row;
  logic [16:0] total;
  logic [15:0] wrapped;

  // A carry out of bit 15 is worth 1 in ones' complement, so every carry
  // rotates into bit 0 and the rows stay 16 bits wide.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15], sum};
  endfunction

  function automatic logic [15:0] word_at(input logic [511:0] data, input int offset);
    return {data[8 * offset +: 8], data[8 * (offset + 1) +: 8]};
  endfunction

  // ~HC + ~m over the template words, insert stage
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (vlan) begin
        old_operand[i] = ~word_at(template_data, TAGGED_L2 + WORD_OFFSETS[i]);
      end else begin
        old_operand[i] = ~word_at(template_data, UNTAGGED_L2 + WORD_OFFSETS[i]);
      end
    end
    {old_level1[1], old_level1[0]} = compress(old_operand[0], old_operand[1], old_operand[2]);
    old_level1[2] = old_operand[3];
    old_level1[3] = old_operand[4];
    {old_level2[1], old_level2[0]} = compress(old_level1[0], old_level1[1], old_level1[2]);
    old_level2[2] = old_level1[3];
  end

  hpr_egress_register #(
    .WIDTH (49)
  ) u_stage4 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[4]),
    .data_in  ({vlan, old_level2[2], old_level2[1], old_level2[0]}),
    .data_out ({sum_vlan, old_row[2], old_row[1], old_row[0]})
  );

  // + m' over the rebuilt words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (sum_vlan) begin
        operand[i] = word_at(window, TAGGED_L2 + WORD_OFFSETS[i]);
      end else begin
        operand[i] = word_at(window, UNTAGGED_L2 + WORD_OFFSETS[i]);
      end
    end
    operand[4] = old_row[0];
    operand[5] = old_row[1];
    operand[6] = old_row[2];
    {level1[1], level1[0]} = compress(operand[0], operand[1], operand[2]);
    {level1[3], level1[2]} = compress(operand[3], operand[4], operand[5]);
    level1[4] = operand[6];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    level2[3] = level1[4];
  end

  hpr_egress_register #(
    .WIDTH (64)
  ) u_stage5 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[5]),
    .data_in  ({level2[3], level2[2], level2[1], level2[0]}),
    .data_out ({row[3], row[2], row[1], row[0]})
  );

  always_comb begin
    {level3[1], level3[0]} = compress(row[0], row[1], row[2]);
    level3[2] = row[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  hpr_egress_register #(
    .WIDTH (32)
  ) u_stage6 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[6]),
    .data_in  ({level4[1], level4[0]}),
    .data_out ({carry_row, sum_row})
  );

  // end-around carry add and complement
  assign total = {1'b0, sum_row} + {1'b0, carry_row};
  assign wrapped = sum_row + carry_row + 16'd1;

  hpr_egress_register #(
    .WIDTH (16)
  ) u_stage7 (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (load[7]),
    .data_in  (total[16] ? ~wrapped : ~total[15:0]),
    .data_out (checksum)
  );

endmodule
