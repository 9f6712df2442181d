`timescale 1ns / 1ps

module cdm_voter_scan_tb;

  import cdm_pkg::*;

  localparam int CHAINS = PART_CHAINS;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int COMPARED = 64;
  localparam int MAX_CYCLES = 16384;

  logic                clk_pix = 1'b0;
  logic                rst_pix_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                pix_valid;
  logic                pix_edge;
  logic [5:0]          pix_dir;
  logic [9:0]          pix_x;
  logic [9:0]          pix_y;
  logic                ctl_cmd_valid;
  logic [1:0]          ctl_cmd;
  logic [6:0]          ctl_row;
  logic                ctl_upper;
  logic                ctl_lower;
  logic                ctl_bank;
  logic [9:0]          ctl_width_m1;
  logic [9:0]          ctl_height_m1;
  logic [7:0]          ctl_threshold;
  logic                tbl_req;
  logic                tbl_write;
  logic [6:0]          tbl_addr;
  logic [31:0]         tbl_wdata;
  logic                tbl_ack;
  logic [31:0]         tbl_rdata;
  logic                ret_valid;
  logic [5:0]          ret_pair;
  logic [RET_DATA_W-1:0] ret_data;
  logic [1:0]          sts_vote;
  logic [1:0]          sts_drop;
  logic                sts_busy;
  logic                bist_start;
  logic                bist_done;
  logic [2:0]          bist_fail;

  cdm_voter dut (.*);

  always #(SHIFT_PERIOD / 2.0) clk_pix = ~clk_pix;

  // functional inputs change every cycle, so that a flop that takes its functional input breaks the chain
  task automatic scramble_inputs();
    {pix_valid, pix_edge, pix_dir, pix_x, pix_y} = {$urandom, $urandom};
    {ctl_cmd_valid, ctl_cmd, ctl_row, ctl_upper, ctl_lower, ctl_bank} = $urandom;
    {ctl_width_m1, ctl_height_m1, ctl_threshold} = $urandom;
    {tbl_req, tbl_write, tbl_addr} = $urandom;
    tbl_wdata = $urandom;
    bist_start = $urandom;
  endtask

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
    scramble_inputs();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_pix);
      @(negedge clk_pix);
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
      scramble_inputs();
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
