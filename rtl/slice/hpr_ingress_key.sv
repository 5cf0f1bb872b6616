module hpr_ingress_key
  import hpr_pkg::*;
  import hpr_ingress_pkg::*;
(
  input  logic [511:0]           window,
  input  logic [2:0]             format,
  input  logic [1:0]             slice,
  output logic [KEY_BITS-1:0]    key,
  output logic [STATIC_BITS-1:0] static_fields
);

  logic         vlan;
  logic         ipv6;
  logic         udp;
  logic [511:0] network;
  logic [47:0]  destination_mac;
  logic [11:0]  vid;
  logic         dei;
  logic [127:0] destination_ip;
  logic [15:0]  flags_offset;
  logic [7:0]   protocol;
  logic [15:0]  udp_port;

  assign vlan = format[2];
  assign ipv6 = format[1];
  assign udp = format[0];

  // network header from its first byte on
  assign network = vlan ? window >> 144 : window >> 112;

  assign destination_mac = 48'(field_at(window, 0, 6));
  assign vid = vlan ? 12'(word_at(window, 14)) : 12'd0;
  assign dei = vlan && window[8*14+4];
  assign destination_ip = ipv6 ? field_at(network, 24, 16) : field_at(network, 16, 4);

  assign flags_offset = ipv6 ? 16'd0 : word_at(network, 6);
  assign protocol = ipv6 ? octet_at(network, 6) : octet_at(network, 9);
  assign udp_port = !udp ? 16'd0 : ipv6 ? word_at(network, 42) : word_at(network, 22);

  assign key = {slice, destination_mac, vid, ipv6, destination_ip};
  assign static_fields = {format, dei, flags_offset, protocol, udp_port};

endmodule
