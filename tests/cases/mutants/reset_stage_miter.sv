module reset_stage_miter #(
  parameter int CHECK_FROM = 2
) (
  input         clk,
  input         rst_pix_n,
  input         pix_valid,
  input         pix_edge,
  input  [5:0]  pix_dir,
  input  [9:0]  pix_x,
  input  [9:0]  pix_y,
  input         ctl_cmd_valid,
  input  [1:0]  ctl_cmd,
  input  [6:0]  ctl_row,
  input         ctl_upper,
  input         ctl_lower,
  input         ctl_bank,
  input  [9:0]  ctl_width_m1,
  input  [9:0]  ctl_height_m1,
  input  [7:0]  ctl_threshold,
  input         tbl_req,
  input         tbl_write,
  input  [7:0]  tbl_addr,
  input  [31:0] tbl_wdata,
  input         bist_start
);

  // widths at three bins, every output of a partition in one word
  wire         rst_sync_n;
  wire [141:0] golden_outputs;
  wire [141:0] mutant_outputs;

  cdm_reset_sync u_pix_reset (
    .clk(clk),
    .rst_in_n(rst_pix_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_sync_n)
  );

  cdm_voter u_golden (
    .clk_pix(clk), .rst_pix_n(rst_sync_n), .pix_valid(pix_valid), .pix_edge(pix_edge), .pix_dir(pix_dir),
    .pix_x(pix_x), .pix_y(pix_y), .ctl_cmd_valid(ctl_cmd_valid), .ctl_cmd(ctl_cmd), .ctl_row(ctl_row),
    .ctl_upper(ctl_upper), .ctl_lower(ctl_lower), .ctl_bank(ctl_bank), .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1), .ctl_threshold(ctl_threshold), .tbl_req(tbl_req), .tbl_write(tbl_write),
    .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_ack(golden_outputs[0]), .tbl_rdata(golden_outputs[32:1]),
    .ret_valid(golden_outputs[33]), .ret_pair(golden_outputs[39:34]), .ret_data(golden_outputs[129:40]),
    .sts_vote(golden_outputs[132:130]), .sts_drop(golden_outputs[135:133]), .sts_busy(golden_outputs[136]),
    .bist_start(bist_start), .bist_done(golden_outputs[137]), .bist_fail(golden_outputs[141:138]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(2'b00), .scan_out()
  );

  cdm_voter_m u_mutant (
    .clk_pix(clk), .rst_pix_n(rst_sync_n), .pix_valid(pix_valid), .pix_edge(pix_edge), .pix_dir(pix_dir),
    .pix_x(pix_x), .pix_y(pix_y), .ctl_cmd_valid(ctl_cmd_valid), .ctl_cmd(ctl_cmd), .ctl_row(ctl_row),
    .ctl_upper(ctl_upper), .ctl_lower(ctl_lower), .ctl_bank(ctl_bank), .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1), .ctl_threshold(ctl_threshold), .tbl_req(tbl_req), .tbl_write(tbl_write),
    .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_ack(mutant_outputs[0]), .tbl_rdata(mutant_outputs[32:1]),
    .ret_valid(mutant_outputs[33]), .ret_pair(mutant_outputs[39:34]), .ret_data(mutant_outputs[129:40]),
    .sts_vote(mutant_outputs[132:130]), .sts_drop(mutant_outputs[135:133]), .sts_busy(mutant_outputs[136]),
    .bist_start(bist_start), .bist_done(mutant_outputs[137]), .bist_fail(mutant_outputs[141:138]),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(2'b00), .scan_out()
  );

  // the clock toggles at every step, and the reset is held for its minimum of 16 cycles from the first step
  reg [11:0] step = 0;
  reg        clock_last = 1'b1;

  always @($global_clock) begin
    if (step != 12'hFFF) step <= step + 1'b1;
    clock_last <= clk;
  end

  always @* begin
    assume (clk != clock_last);
    if (step < 32) assume (!rst_pix_n);
    else assume (rst_pix_n);
    if (step >= CHECK_FROM) assert (golden_outputs == mutant_outputs);
  end

endmodule
