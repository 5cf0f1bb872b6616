module scan_shift #(
  parameter int CHAINS = 8
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMPARED = 64;

  int cycles;
  int broken;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] random_state [CHAINS];

  function automatic logic next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  // one chain: its length is the first cycle with a known output, since every flop and scan_in start unknown
  task automatic judge(int chain);
    int length;
    logic inverted;
    length = -1;
    for (int j = 0; j < cycles; j++) begin
      if (!$isunknown(seen[j][chain])) begin
        length = j;
        break;
      end
    end
    if (length < 0) begin
      $display("SCAN chain %0d broken: scan_out stays unknown for %0d cycles", chain, cycles);
      broken++;
      return;
    end
    if (cycles - length < COMPARED) begin
      $display("SCAN chain %0d broken: known after %0d cycles, too late to compare %0d bits", chain, length, COMPARED);
      broken++;
      return;
    end
    inverted = seen[length][chain] ^ sent[0][chain];
    for (int j = length; j < cycles; j++) begin
      if (seen[j][chain] !== (sent[j - length][chain] ^ inverted)) begin
        $display("SCAN chain %0d broken: bit %0d of the pattern comes out as %b after %0d cycles", chain, j - length,
                 seen[j][chain], length);
        broken++;
        return;
      end
    end
    $display("SCAN chain %0d length %0d inverted %0d", chain, length, inverted);
  endtask

  initial begin
    cycles = 0;
    broken = 0;
    done = 1'b0;
    scan_in = 'x;
    if (!$value$plusargs("cycles=%d", cycles) || cycles < COMPARED) begin
      $display("BENCH FAIL: give +cycles, at least %0d", COMPARED);
      $finish;
    end
    sent = new[cycles];
    seen = new[cycles];
    for (int c = 0; c < CHAINS; c++) begin
      random_state[c] = 32'h2545F491 ^ (32'(c + 1) * 32'h9E3779B9);
    end

    // scan_out is read before scan_in moves, half a cycle from the capturing edge
    for (int j = 0; j < cycles; j++) begin
      @(negedge clock);
      seen[j] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        sent[j][c] = next_bit(c);
      end
      scan_in = sent[j];
    end

    for (int c = 0; c < CHAINS; c++) begin
      judge(c);
    end
    $display("SCAN %0d chains, %0d broken, %0d cycles", CHAINS, broken, cycles);
    if (broken == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d chains broken", broken);
      $display("BENCH FAIL");
    end
    done = 1'b1;
    $finish;
  end

endmodule
