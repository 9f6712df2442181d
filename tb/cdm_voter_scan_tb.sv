`timescale 1ns / 1ps

module cdm_voter_scan_tb;

  import cdm_pkg::*;

  localparam int CHAINS = PART_CHAINS;
  localparam real SHIFT_PERIOD = 40.0;

  logic                clk_pix = 1'b0;
  logic                rst_pix_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in;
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
  logic [TABLE_PORT_ADDR_W-1:0] tbl_addr;
  logic [31:0]         tbl_wdata;
  logic                tbl_ack;
  logic [31:0]         tbl_rdata;
  logic                ret_valid;
  logic [5:0]          ret_pair;
  logic [RET_DATA_W-1:0] ret_data;
  logic [NUM_BINS-1:0] sts_vote;
  logic [NUM_BINS-1:0] sts_drop;
  logic                sts_busy;
  logic                bist_start;
  logic                bist_done;
  logic [NUM_BINS:0]   bist_fail;

  cdm_voter dut (.*);

  always #(SHIFT_PERIOD / 2.0) clk_pix = ~clk_pix;

  task automatic scramble_inputs();
    {pix_valid, pix_edge, pix_dir, pix_x, pix_y} = {$urandom, $urandom};
    {ctl_cmd_valid, ctl_cmd, ctl_row, ctl_upper, ctl_lower, ctl_bank} = $urandom;
    {ctl_width_m1, ctl_height_m1, ctl_threshold} = $urandom;
    {tbl_req, tbl_write, tbl_addr} = $urandom;
    tbl_wdata = $urandom;
    bist_start = $urandom;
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
