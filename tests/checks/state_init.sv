module state_init_check (
  input logic       clk,
  input logic       rst_n,
  input logic       init_pending,
  input logic [8:0] init_index,
  input logic       read_wanted,
  input logic [8:0] read_index
);

  logic         armed;
  logic [511:0] initialized;

  initial armed = 1'b0;

  // words initialized since the slice's last reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      initialized <= '0;
    end else if (init_pending) begin
      initialized[init_index] <= 1'b1;
    end
  end

  // a read in the cycle of its word's initialization takes the forwarded word
  always_ff @(posedge clk) begin
    if (armed && rst_n && read_wanted && !initialized[read_index]
        && !(init_pending && init_index == read_index)) begin
      $error("state word %0d read before its initialization", read_index);
    end
  end

endmodule

bind hpr_ingress_state state_init_check u_state_init (
  .clk          (clk),
  .rst_n        (rst_n),
  .init_pending (init_pending),
  .init_index   (init_index),
  .read_wanted  (read_wanted),
  .read_index   (read_index)
);
