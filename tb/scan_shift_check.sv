`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 2,
  parameter int MAX_CYCLES = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int COMPARED = 64;

  int length [CHAINS];
  int inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int cycles;
  int measured;
  int failures;

  // the shortest delay at which the output follows the input, or 0
  function automatic int measured_length(int chain);
    for (int delay = 1; delay + COMPARED <= cycles; delay++) begin
      bit follows = 1'b1;
      for (int cycle = delay - 1; cycle < cycles && follows; cycle++) begin
        follows = seen[chain][cycle] === (pattern[chain][cycle - delay + 1] ^ inverted[chain][0]);
      end
      if (follows) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    // chain lengths as traced in the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]) || length[chain] < 1) begin
        $error("no traced length for chain %0d", chain);
        failures++;
        length[chain] = 1;
      end
      cycles = length[chain] + COMPARED > cycles ? length[chain] + COMPARED : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "a chain of %0d flops is longer than the bench allows", cycles - COMPARED);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // shift: each output must give back the input delayed by exactly its chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain] - 1 &&
            scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ inverted[chain][0])) begin
          mismatches[chain]++;
        end
        if (cycle + 1 < cycles) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
      end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared after %0d shifts", chain, length[chain],
                 cycles - length[chain] + 1, length[chain]);
      end else begin
        measured = measured_length(chain);
        failures++;
        if (measured > 0) begin
          $error("chain %0d: %0d flops traced, but the output follows the input after %0d shifts", chain,
                 length[chain], measured);
        end else begin
          $error("chain %0d: %0d flops traced, and the output follows the input at no delay (%0d bits wrong)",
                 chain, length[chain], mismatches[chain]);
        end
      end
    end
    if (failures) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
