module hpr_egress_lanes
  import hpr_pkg::*;
  import hpr_egress_pkg::*;
#(
  parameter int REWRITE_LANES = 8
) (
  input  logic         core_clk,
  input  logic         scan_en,

  // select stage
  input  logic         select_load,
  input  logic [2:0]   select_format,
  input  logic [71:0]  select_carried,

  // insert stage
  input  logic         insert_restore,
  input  logic [2:0]   insert_format,

  // second pass, unused with enough lanes
  // verilator lint_off UNUSEDSIGNAL
  input  logic         second_load,
  input  logic         second_pass,
  input  logic [2:0]   second_format,
  // verilator lint_on UNUSEDSIGNAL

  output logic [63:0]  hit,
  output logic [511:0] data
);

  logic [31:0]  selected_in [REWRITE_LANES];
  logic [31:0]  selected [REWRITE_LANES];
  logic         lane_enable [REWRITE_LANES];
  logic [31:0]  lane_field [REWRITE_LANES];
  logic [2:0]   lane_size [REWRITE_LANES];
  logic [5:0]   lane_offset [REWRITE_LANES];
  logic [63:0]  lane_hit [REWRITE_LANES];
  logic [511:0] lane_data [REWRITE_LANES];

  // byte select, first pass
  always_comb begin
    for (int l = 0; l < REWRITE_LANES; l++) begin
      selected_in[l] = 32'(select_carried >> {rewrite(select_format, l).start, 3'b000});
    end
  end

  for (genvar l = 0; l < REWRITE_LANES; l++) begin : gen_select
    hpr_egress_register #(
      .WIDTH (32)
    ) u_select (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (select_load),
      .data_in  (selected_in[l]),
      .data_out (selected[l])
    );
  end

  // lane control
  if (REWRITE_LANES < MAX_REWRITES) begin : gen_second_pass
    logic [71:0] carried_insert;
    logic [71:0] carried_second;

    hpr_egress_register #(
      .WIDTH (72)
    ) u_carried_insert (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (select_load),
      .data_in  (select_carried),
      .data_out (carried_insert)
    );

    hpr_egress_register #(
      .WIDTH (72)
    ) u_carried_second (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .load     (second_load),
      .data_in  (carried_insert),
      .data_out (carried_second)
    );

    // the second pass selects its bytes in the insert cycle
    always_comb begin
      rewrite_t control;
      for (int l = 0; l < REWRITE_LANES; l++) begin
        if (second_pass) begin
          control = rewrite(second_format, REWRITE_LANES + l);
          lane_field[l] = 32'(carried_second >> {control.start, 3'b000});
          lane_enable[l] = control.used;
        end else begin
          control = rewrite(insert_format, l);
          lane_field[l] = selected[l];
          lane_enable[l] = control.used && insert_restore;
        end
        lane_size[l] = control.size;
        lane_offset[l] = control.offset;
      end
    end
  end else begin : gen_single_pass
    always_comb begin
      for (int l = 0; l < REWRITE_LANES; l++) begin
        lane_field[l] = selected[l];
        lane_enable[l] = rewrite(insert_format, l).used && insert_restore;
        lane_size[l] = rewrite(insert_format, l).size;
        lane_offset[l] = rewrite(insert_format, l).offset;
      end
    end
  end

  // field insert
  for (genvar l = 0; l < REWRITE_LANES; l++) begin : gen_lane
    hpr_egress_lane u_lane (
      .enable (lane_enable[l]),
      .field  (lane_field[l]),
      .size   (lane_size[l]),
      .offset (lane_offset[l]),
      .hit    (lane_hit[l]),
      .data   (lane_data[l])
    );
  end

  always_comb begin
    hit = '0;
    data = '0;
    for (int l = 0; l < REWRITE_LANES; l++) begin
      hit = hit | lane_hit[l];
      data = data | lane_data[l];
    end
  end

endmodule
