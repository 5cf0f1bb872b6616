module hpr_ingress_shifter
  import hpr_ingress_pkg::*;
(
  input  logic [511:0] window,
  input  logic [2:0]   format,
  output logic [239:0] payload
);

  // the shortest header leaves 30 payload bytes in the window
  always_comb begin
    payload = '0;
    for (int f = 0; f < 7; f++) begin
      if (format == 3'(f)) begin
        payload = 240'(window >> (8 * int'(header_size(3'(f)))));
      end
    end
  end

endmodule
