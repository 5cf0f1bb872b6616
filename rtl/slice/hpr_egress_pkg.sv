package hpr_egress_pkg;

  import hpr_pkg::*;

  typedef struct packed {
    logic       used;
    logic [3:0] start;
    logic [2:0] size;
    logic [5:0] offset;
  } rewrite_t;

  function automatic logic [5:0] l2_bytes(input logic vlan);
    return vlan ? 6'd18 : 6'd14;
  endfunction

  function automatic logic [5:0] l4_bytes(input logic vlan, input logic ipv6);
    return l2_bytes(vlan) + (ipv6 ? 6'd40 : 6'd20);
  endfunction

  function automatic logic [5:0] header_bytes(input logic [2:0] format);
    return l4_bytes(format[2], format[1]) + (format[0] ? 6'd8 : 6'd0);
  endfunction

  function automatic int rewrite_count(input logic [2:0] format);
    case (format)
      FORMAT_IPV4: return 3;
      FORMAT_IPV4_UDP: return 5;
      FORMAT_IPV6: return 2;
      FORMAT_IPV6_UDP: return 4;
      FORMAT_VLAN_IPV4: return 4;
      FORMAT_VLAN_IPV4_UDP: return 6;
      FORMAT_VLAN_IPV6: return 3;
      default: return 0;
    endcase
  endfunction

  // carried fields in carried byte order
  function automatic rewrite_t rewrite(input logic [2:0] format, input int number);
    logic [5:0] offset [MAX_REWRITES];
    logic [2:0] size [MAX_REWRITES];
    logic [3:0] start;
    rewrite_t result;

    offset = '{default: 6'd0};
    size = '{default: 3'd0};
    case (format)
      FORMAT_IPV4: begin
        offset = '{6'd15, 6'd18, 6'd22, 6'd0, 6'd0, 6'd0};
        size = '{3'd1, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0};
      end
      FORMAT_IPV4_UDP: begin
        offset = '{6'd15, 6'd18, 6'd22, 6'd34, 6'd40, 6'd0};
        size = '{3'd1, 3'd2, 3'd1, 3'd2, 3'd2, 3'd0};
      end
      FORMAT_IPV6: begin
        offset = '{6'd14, 6'd21, 6'd0, 6'd0, 6'd0, 6'd0};
        size = '{3'd4, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};
      end
      FORMAT_IPV6_UDP: begin
        offset = '{6'd14, 6'd21, 6'd54, 6'd60, 6'd0, 6'd0};
        size = '{3'd4, 3'd1, 3'd2, 3'd2, 3'd0, 3'd0};
      end
      FORMAT_VLAN_IPV4: begin
        offset = '{6'd14, 6'd19, 6'd22, 6'd26, 6'd0, 6'd0};
        size = '{3'd1, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0};
      end
      FORMAT_VLAN_IPV4_UDP: begin
        offset = '{6'd14, 6'd19, 6'd22, 6'd26, 6'd38, 6'd44};
        size = '{3'd1, 3'd1, 3'd2, 3'd1, 3'd2, 3'd2};
      end
      FORMAT_VLAN_IPV6: begin
        offset = '{6'd14, 6'd18, 6'd25, 6'd0, 6'd0, 6'd0};
        size = '{3'd1, 3'd4, 3'd1, 3'd0, 3'd0, 3'd0};
      end
      default: begin
      end
    endcase

    start = '0;
    result = '0;
    for (int i = 0; i < MAX_REWRITES; i++) begin
      if (i == number) begin
        result.used = size[i] != 3'd0;
        result.start = start;
        result.size = size[i];
        result.offset = offset[i];
      end
      start = start + 4'(size[i]);
    end
    return result;
  endfunction

endpackage
