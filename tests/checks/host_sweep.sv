module host_sweep_check (
  input logic       clk,
  input logic       rst_n,
  input logic       host_write,
  input logic [1:0] host_slice,
  input logic [3:0] resp_valid,
  input logic [3:0] resp_hit,
  input logic [3:0] resp_key_match,
  input logic [3:0] resp_full
);

  // The slice's constraints give its host address inputs no hold requirement, which holds
  // only while a header compared as they change is refused. A write taken at edge E must
  // therefore refuse every response that the top registers at edges E+1 to E+16, each seen
  // here one edge later.
  localparam logic [16:0] REFUSED = 17'h1FFFE;

  logic [16:0] due [4];

  // responses still to be refused, by slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        due[s] <= '0;
      end else begin
        due[s] <= (due[s] >> 1) | (host_write && host_slice == 2'(s) ? REFUSED : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && due[s][0] && resp_valid[s] && (resp_hit[s] || resp_key_match[s] || !resp_full[s])) begin
        $error("slice %0d lookup answered hit %0d key match %0d full %0d within 16 cycles of a host register write",
               s, resp_hit[s], resp_key_match[s], resp_full[s]);
      end
    end
  end

endmodule

bind hpr_top host_sweep_check u_host_sweep (
  .clk            (core_clk),
  .rst_n          (core_reset_n),
  .host_write     (u_registers.access_valid && u_registers.access_write && u_registers.host_access),
  .host_slice     (u_registers.host_slice),
  .resp_valid     (lookup_resp_valid),
  .resp_hit       (lookup_resp_hit),
  .resp_key_match (lookup_resp_key_match),
  .resp_full      (lookup_resp_full)
);
