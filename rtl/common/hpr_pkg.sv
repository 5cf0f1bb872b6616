package hpr_pkg;

  // window and frame
  localparam int WINDOW_BYTES = 64;
  localparam int WINDOW_BITS = 512;
  localparam int LEN_BITS = 14;
  localparam int COUNT_BITS = 7;
  localparam int FABRIC_BYTES = 16;
  localparam int CARRIED_BYTES = 9;

  // key table
  localparam int KEY_BITS = 191;
  localparam int STATIC_BITS = 44;
  localparam int SET_BITS = 8;
  localparam int INDEX_BITS = 9;
  localparam int ENTRY_BITS = 256;
  localparam int ENTRY_VALID = 235;
  localparam int ENTRY_RESERVED = 236;
  localparam int LEARN_BEATS = 6;
  localparam int BEAT_BITS = 128;

  // per-destination state
  localparam int STATE_BITS = 64;

  // fabric header kinds
  localparam logic [1:0] KIND_RAW = 2'b01;
  localparam logic [1:0] KIND_COMPRESSED = 2'b10;

  // format codes: {vlan, ipv6, udp}
  localparam logic [2:0] FORMAT_IPV4 = 3'd0;
  localparam logic [2:0] FORMAT_IPV4_UDP = 3'd1;
  localparam logic [2:0] FORMAT_IPV6 = 3'd2;
  localparam logic [2:0] FORMAT_IPV6_UDP = 3'd3;
  localparam logic [2:0] FORMAT_VLAN_IPV4 = 3'd4;
  localparam logic [2:0] FORMAT_VLAN_IPV4_UDP = 3'd5;
  localparam logic [2:0] FORMAT_VLAN_IPV6 = 3'd6;
  localparam logic [2:0] FORMAT_VLAN_IPV6_UDP = 3'd7;

  // rewrites needed by the format with the most carried fields
  localparam int MAX_REWRITES = 6;

endpackage
