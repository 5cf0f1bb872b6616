package hpr_ingress_pkg;

  import hpr_pkg::*;

  // one rewrite: source offset in the window, offset in the carried bytes
  typedef struct packed {
    logic [5:0] source;
    logic [3:0] destination;
    logic [3:0] byte_mask;
  } rewrite_t;

  function automatic logic [7:0] octet_at(input logic [511:0] window, input int offset);
    octet_at = window[8*offset +: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [511:0] window, input int offset);
    word_at = {octet_at(window, offset), octet_at(window, offset + 1)};
  endfunction

  // big-endian field, right-aligned
  function automatic logic [127:0] field_at(input logic [511:0] window, input int offset,
                                            input int size);
    field_at = '0;
    for (int i = 0; i < size; i++) begin
      field_at = {field_at[119:0], octet_at(window, offset + i)};
    end
  endfunction

  function automatic logic [5:0] header_size(input logic [2:0] format);
    case (format)
      FORMAT_IPV4: header_size = 6'd34;
      FORMAT_IPV4_UDP: header_size = 6'd42;
      FORMAT_IPV6: header_size = 6'd54;
      FORMAT_IPV6_UDP: header_size = 6'd62;
      FORMAT_VLAN_IPV4: header_size = 6'd38;
      FORMAT_VLAN_IPV4_UDP: header_size = 6'd46;
      default: header_size = 6'd58;
    endcase
  endfunction

  // carried fields of each format in the order of the carried bytes:
  // source offset, carried offset, byte mask
  function automatic rewrite_t rewrite(input logic [2:0] format, input int number);
    rewrite = '0;
    case (format)
      FORMAT_IPV4: begin
        case (number)
          0: rewrite = '{6'd15, 4'd0, 4'b0001};
          1: rewrite = '{6'd18, 4'd1, 4'b0011};
          2: rewrite = '{6'd22, 4'd3, 4'b0001};
          default: rewrite = '0;
        endcase
      end
      FORMAT_IPV4_UDP: begin
        case (number)
          0: rewrite = '{6'd15, 4'd0, 4'b0001};
          1: rewrite = '{6'd18, 4'd1, 4'b0011};
          2: rewrite = '{6'd22, 4'd3, 4'b0001};
          3: rewrite = '{6'd34, 4'd4, 4'b0011};
          4: rewrite = '{6'd40, 4'd6, 4'b0011};
          default: rewrite = '0;
        endcase
      end
      FORMAT_IPV6: begin
        case (number)
          0: rewrite = '{6'd14, 4'd0, 4'b1111};
          1: rewrite = '{6'd21, 4'd4, 4'b0001};
          default: rewrite = '0;
        endcase
      end
      FORMAT_IPV6_UDP: begin
        case (number)
          0: rewrite = '{6'd14, 4'd0, 4'b1111};
          1: rewrite = '{6'd21, 4'd4, 4'b0001};
          2: rewrite = '{6'd54, 4'd5, 4'b0011};
          3: rewrite = '{6'd60, 4'd7, 4'b0011};
          default: rewrite = '0;
        endcase
      end
      FORMAT_VLAN_IPV4: begin
        case (number)
          0: rewrite = '{6'd14, 4'd0, 4'b0001};
          1: rewrite = '{6'd19, 4'd1, 4'b0001};
          2: rewrite = '{6'd22, 4'd2, 4'b0011};
          3: rewrite = '{6'd26, 4'd4, 4'b0001};
          default: rewrite = '0;
        endcase
      end
      FORMAT_VLAN_IPV4_UDP: begin
        case (number)
          0: rewrite = '{6'd14, 4'd0, 4'b0001};
          1: rewrite = '{6'd19, 4'd1, 4'b0001};
          2: rewrite = '{6'd22, 4'd2, 4'b0011};
          3: rewrite = '{6'd26, 4'd4, 4'b0001};
          4: rewrite = '{6'd38, 4'd5, 4'b0011};
          5: rewrite = '{6'd44, 4'd7, 4'b0011};
          default: rewrite = '0;
        endcase
      end
      default: begin
        case (number)
          0: rewrite = '{6'd14, 4'd0, 4'b0001};
          1: rewrite = '{6'd18, 4'd1, 4'b1111};
          2: rewrite = '{6'd25, 4'd5, 4'b0001};
          default: rewrite = '0;
        endcase
      end
    endcase
  endfunction

  function automatic int rewrite_count(input logic [2:0] format);
    rewrite_count = 0;
    for (int number = 0; number < MAX_REWRITES; number++) begin
      if (rewrite(format, number) != '0) begin
        rewrite_count = number + 1;
      end
    end
  endfunction

endpackage
