module untagged_dei_check (
  input logic         clk,
  input logic         rst_n,
  input logic         valid,
  input logic         supported,
  input logic [2:0]   format,
  input logic [511:0] window
);

  logic armed;
  logic holds;

  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // bit 4 of byte 14 is the DEI bit of a tag, and of an untagged header the IP version's low bit
  assign holds = !(armed && rst_n && valid && supported && !format[2] && window[8*14+4]);

endmodule

// at the key stage, whose window and format feed the key and static fields
bind hpr_ingress untagged_dei_check u_untagged_dei (
  .clk       (core_clk),
  .rst_n     (rst_n),
  .valid     (stage1_valid),
  .supported (stage1_supported),
  .format    (stage1_format),
  .window    (stage1_window)
);
