`timescale 1ns / 1ps

module cdm_top_scan_tb;

  import cdm_pkg::*;

  localparam int CHAINS = TOP_CHAINS;
  localparam real SHIFT_PERIOD = 40.0;

  logic              clk_pix = 1'b0;
  logic              clk_apb = 1'b0;
  logic              rst_pix_n = 1'b1;
  logic              rst_apb_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              pix_valid;
  logic              pix_edge;
  logic [5:0]        pix_dir;
  logic              pix_sol;
  logic              pix_eol;
  logic              pix_sof;
  logic              pix_eof;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [15:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              match_valid;
  logic              match_ready;
  logic [31:0]       match_data;
  logic              match_irq;

  cdm_top dut (.*);

  // both clocks shift together, chains 0 to 9 on the pixel clock and chain 10 on the bus clock
  always #(SHIFT_PERIOD / 2.0) begin
    clk_pix = ~clk_pix;
    clk_apb = ~clk_apb;
  end

  task automatic scramble_inputs();
    {pix_valid, pix_edge, pix_dir, pix_sol, pix_eol, pix_sof, pix_eof, match_ready} = $urandom;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr} = $urandom;
    apb_pwdata = $urandom;
  endtask

  // the functional inputs change every cycle, so that a flop that takes its functional input breaks the chain
  always @(negedge clk_pix) begin
    scramble_inputs();
  end

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk(clk_pix),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
