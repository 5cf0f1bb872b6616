module hpr_egress_decode
  import hpr_pkg::*;
  import hpr_egress_pkg::*;
#(
  parameter int REWRITE_LANES = 8
) (
  input  logic [1:0]  kind,
  input  logic [2:0]  format,
  input  logic [3:0]  block,
  input  logic [13:0] len,
  input  logic [3:0]  block_id,
  output logic        restore,
  output logic        strip,
  output logic        two_pass
);

  logic long_enough;

  assign long_enough = len >= 14'(FABRIC_BYTES);
  assign restore = kind == KIND_COMPRESSED && block == block_id && format != FORMAT_VLAN_IPV6_UDP && long_enough;
  assign strip = kind == KIND_RAW && long_enough;
  assign two_pass = restore && rewrite_count(format) > REWRITE_LANES;

endmodule
