module cdm_top
  import cdm_pkg::*;
(
  input  logic        clk_pix,
  input  logic        rst_pix_n,

  input  logic        pix_valid,
  input  logic        pix_edge,
  input  logic [5:0]  pix_dir,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        pix_eof,

  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        match_valid,
  input  logic        match_ready,
  output logic [31:0] match_data,
  output logic        match_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 8 to 10 are stitched through the top's own flops after synthesis
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // resets
  logic rst_pix_sync_n;
  logic rst_apb_sync_n;

  // apb crossing
  logic        apb_request;
  logic [13:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        apb_ack;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        pixel_alive;

  // settings
  logic        ctrl_enable;
  logic        ctrl_bank;
  logic [9:0]  width_m1;
  logic [9:0]  height_m1;
  logic [7:0]  threshold;
  logic [7:0]  tolerance_ratio;
  logic [7:0]  tolerance_angle;

  // pixel input
  logic        in_valid;
  logic        in_edge;
  logic [5:0]  in_dir;
  logic        in_sol;
  logic        in_eol;
  logic        in_sof;
  logic        in_eof;
  logic [10:0] in_x;
  logic [9:0]  in_y;

  // partition buses
  logic                         part_valid;
  logic                         part_edge;
  logic [5:0]                   part_dir;
  logic [9:0]                   part_x;
  logic [9:0]                   part_y;
  logic                         ctl_cmd_valid;
  logic [1:0]                   ctl_cmd;
  logic [6:0]                   ctl_row;
  logic                         ctl_upper;
  logic                         ctl_lower;
  logic                         ctl_bank;
  logic [9:0]                   ctl_width_m1;
  logic [9:0]                   ctl_height_m1;
  logic [7:0]                   ctl_threshold;
  logic [3:0]                   tbl_req;
  logic                         tbl_write;
  logic [TABLE_PORT_ADDR_W-1:0] tbl_addr;
  logic [31:0]                  tbl_wdata;
  logic [1:0]                   tbl_select;
  logic                         bist_start;

  // partitions retire in lock step, so only partition 0 gives the beat timing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PARTS-1:0]            ret_valid;
  logic [NUM_PARTS*PAIR_W-1:0]     ret_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PARTS*RET_DATA_W-1:0] ret_data;
  logic [TOTAL_BINS-1:0]           sts_vote;
  logic [TOTAL_BINS-1:0]           sts_drop;
  logic [NUM_PARTS-1:0]            sts_busy;
  logic [NUM_PARTS-1:0]            tbl_ack;
  logic [NUM_PARTS*32-1:0]         tbl_rdata;
  logic [NUM_PARTS-1:0]            bist_done;
  logic [NUM_PARTS*PART_SRAMS-1:0] bist_fail;

  // west end of the partition buses
  logic                            ret_valid_q;
  logic [PAIR_W-1:0]               ret_pair_q;
  logic [NUM_PARTS*RET_DATA_W-1:0] ret_data_q;
  logic                            last_beat;
  logic [TOTAL_BINS-1:0]           votes;
  logic [TOTAL_BINS-1:0]           drops;
  logic                            parts_busy;
  logic                            tbl_ack_q;
  logic [31:0]                     tbl_rdata_q;
  logic [NUM_PARTS-1:0]            bist_done_q;
  logic [NUM_PARTS*PART_SRAMS-1:0] bist_fail_q;

  // frame control
  logic        merger_frame_start;
  logic        merger_row_begin;
  logic [6:0]  merger_row;
  logic        merger_last_row;
  logic        list_take;
  logic        frame_done;
  logic        frame_overrun;
  logic        truncated;
  logic        line_error;
  logic        frame_open;
  logic        flushing;
  logic        list_merger;
  logic        parts_idle;

  // merger
  logic        det_valid;
  logic [31:0] det_data;
  logic        merger_busy;

  // matcher
  logic        clk_matcher;
  logic        matcher_clock_enable;
  logic        match_start;
  logic        match_abort;
  logic        list_rd;
  logic [7:0]  list_addr;
  logic        tri_rd;
  logic [8:0]  tri_addr;
  logic        crater_rd;
  logic [8:0]  crater_addr;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        credit_return;
  logic        matcher_busy;
  logic        matcher_done;
  logic        record_taken;
  logic        irq;

  // memories
  logic        mem_request;
  logic        mem_write;
  logic [3:0]  mem_select;
  logic [8:0]  mem_address;
  logic [31:0] mem_wdata;
  logic        list_count_write;
  logic [8:0]  list_count_wdata;
  logic [8:0]  list_count;
  logic        detection_dropped;
  logic [31:0] list_dout;
  logic [31:0] tri_lo_dout;
  logic [31:0] tri_hi_dout;
  logic [31:0] crater_dout;
  logic [31:0] list_capture;
  logic [31:0] tri_lo_capture;
  logic [31:0] tri_hi_capture;
  logic [31:0] crater_capture;

  // bist and clear sweep
  logic        clk_bist;
  logic        bist_clock_request;
  logic        bist_command;
  logic        bist_busy;
  logic        bist_active;
  logic        clear_busy;
  logic [31:0] bist_status;
  logic        bist_finished;
  logic        bist_en;
  logic [3:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_address;
  logic [31:0] bist_data;
  logic        sweep_write;
  logic [8:0]  sweep_address;

  // counters
  logic [31:0] vote_count;
  logic [31:0] drop_count;
  logic [31:0] match_count;

  cdm_reset_sync u_pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  cdm_reset_sync u_apb_reset (
    .clk(clk_apb),
    .rst_in_n(rst_apb_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_apb_sync_n)
  );

  top_apb_slave u_apb_slave (
    .clk(clk_apb),
    .rst_n(rst_apb_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[15:2]),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(apb_request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .ack(apb_ack),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .pixel_alive(pixel_alive)
  );

  top_registers u_registers (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .request(apb_request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .ack(apb_ack),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .pixel_alive(pixel_alive),
    .ctrl_enable(ctrl_enable),
    .ctrl_bank(ctrl_bank),
    .width_m1(width_m1),
    .height_m1(height_m1),
    .threshold(threshold),
    .tolerance_ratio(tolerance_ratio),
    .tolerance_angle(tolerance_angle),
    .frame_open(frame_open),
    .flushing(flushing),
    .list_merger(list_merger),
    .bist_busy(bist_busy),
    .clear_busy(clear_busy),
    .frame_done(frame_done),
    .frame_overrun(frame_overrun),
    .truncated(truncated),
    .line_error(line_error),
    .list_full(detection_dropped),
    .bist_finished(bist_finished),
    .list_take(list_take),
    .vote_count(vote_count),
    .drop_count(drop_count),
    .match_count(match_count),
    .bist_status(bist_status),
    .list_count(list_count),
    .match_start(match_start),
    .match_abort(match_abort),
    .matcher_busy(matcher_busy),
    .matcher_done(matcher_done),
    .matcher_record(rec_valid),
    .credit_return(credit_return),
    .matcher_clock_enable(matcher_clock_enable),
    .bist_command(bist_command),
    .bist_active(bist_active),
    .list_count_write(list_count_write),
    .list_count_wdata(list_count_wdata),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_select(mem_select),
    .mem_address(mem_address),
    .mem_wdata(mem_wdata),
    .list_capture(list_capture),
    .tri_lo_capture(tri_lo_capture),
    .tri_hi_capture(tri_hi_capture),
    .crater_capture(crater_capture),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_select(tbl_select),
    .tbl_ack(tbl_ack_q),
    .tbl_rdata(tbl_rdata_q),
    .irq(irq)
  );

  top_pixel_input u_pixel_input (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .pix_valid(pix_valid),
    .pix_edge(pix_edge),
    .pix_dir(pix_dir),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .in_valid(in_valid),
    .in_edge(in_edge),
    .in_dir(in_dir),
    .in_sol(in_sol),
    .in_eol(in_eol),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .in_x(in_x),
    .in_y(in_y)
  );

  top_frame_control u_frame_control (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .in_valid(in_valid),
    .in_edge(in_edge),
    .in_dir(in_dir),
    .in_sol(in_sol),
    .in_eol(in_eol),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .in_x(in_x),
    .in_y(in_y),
    .enable(ctrl_enable),
    .bank(ctrl_bank),
    .width_m1(width_m1),
    .height_m1(height_m1),
    .threshold(threshold),
    .bist_active(bist_active),
    .clear_busy(clear_busy),
    .bist_start(bist_start),
    .parts_busy(parts_busy),
    .last_beat(last_beat),
    .merger_busy(merger_busy),
    .part_valid(part_valid),
    .part_edge(part_edge),
    .part_dir(part_dir),
    .part_x(part_x),
    .part_y(part_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .merger_frame_start(merger_frame_start),
    .merger_row_begin(merger_row_begin),
    .merger_row(merger_row),
    .merger_last_row(merger_last_row),
    .list_take(list_take),
    .frame_done(frame_done),
    .frame_overrun(frame_overrun),
    .truncated(truncated),
    .line_error(line_error),
    .frame_open(frame_open),
    .flushing(flushing),
    .list_merger(list_merger),
    .parts_idle(parts_idle)
  );

  // partitions, bin b of partition p being bin NUM_BINS * p + b
  cdm_voter u_voter0 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_sync_n),
    .pix_valid(part_valid),
    .pix_edge(part_edge),
    .pix_dir(part_dir),
    .pix_x(part_x),
    .pix_y(part_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .tbl_req(tbl_req[0]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[0]),
    .tbl_rdata(tbl_rdata[31:0]),
    .ret_valid(ret_valid[0]),
    .ret_pair(ret_pair[5:0]),
    .ret_data(ret_data[0 +: RET_DATA_W]),
    .sts_vote(sts_vote[0 +: NUM_BINS]),
    .sts_drop(sts_drop[0 +: NUM_BINS]),
    .sts_busy(sts_busy[0]),
    .bist_start(bist_start),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0 +: PART_SRAMS]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  cdm_voter u_voter1 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_sync_n),
    .pix_valid(part_valid),
    .pix_edge(part_edge),
    .pix_dir(part_dir),
    .pix_x(part_x),
    .pix_y(part_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .tbl_req(tbl_req[1]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[1]),
    .tbl_rdata(tbl_rdata[63:32]),
    .ret_valid(ret_valid[1]),
    .ret_pair(ret_pair[11:6]),
    .ret_data(ret_data[RET_DATA_W +: RET_DATA_W]),
    .sts_vote(sts_vote[NUM_BINS +: NUM_BINS]),
    .sts_drop(sts_drop[NUM_BINS +: NUM_BINS]),
    .sts_busy(sts_busy[1]),
    .bist_start(bist_start),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[PART_SRAMS +: PART_SRAMS]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  cdm_voter u_voter2 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_sync_n),
    .pix_valid(part_valid),
    .pix_edge(part_edge),
    .pix_dir(part_dir),
    .pix_x(part_x),
    .pix_y(part_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .tbl_req(tbl_req[2]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[2]),
    .tbl_rdata(tbl_rdata[95:64]),
    .ret_valid(ret_valid[2]),
    .ret_pair(ret_pair[17:12]),
    .ret_data(ret_data[2*RET_DATA_W +: RET_DATA_W]),
    .sts_vote(sts_vote[2*NUM_BINS +: NUM_BINS]),
    .sts_drop(sts_drop[2*NUM_BINS +: NUM_BINS]),
    .sts_busy(sts_busy[2]),
    .bist_start(bist_start),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2*PART_SRAMS +: PART_SRAMS]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  cdm_voter u_voter3 (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_sync_n),
    .pix_valid(part_valid),
    .pix_edge(part_edge),
    .pix_dir(part_dir),
    .pix_x(part_x),
    .pix_y(part_y),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd(ctl_cmd),
    .ctl_row(ctl_row),
    .ctl_upper(ctl_upper),
    .ctl_lower(ctl_lower),
    .ctl_bank(ctl_bank),
    .ctl_width_m1(ctl_width_m1),
    .ctl_height_m1(ctl_height_m1),
    .ctl_threshold(ctl_threshold),
    .tbl_req(tbl_req[3]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[3]),
    .tbl_rdata(tbl_rdata[127:96]),
    .ret_valid(ret_valid[3]),
    .ret_pair(ret_pair[23:18]),
    .ret_data(ret_data[3*RET_DATA_W +: RET_DATA_W]),
    .sts_vote(sts_vote[3*NUM_BINS +: NUM_BINS]),
    .sts_drop(sts_drop[3*NUM_BINS +: NUM_BINS]),
    .sts_busy(sts_busy[3]),
    .bist_start(bist_start),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3*PART_SRAMS +: PART_SRAMS]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  assign scan_out[TOP_CHAINS-1:NUM_PARTS*PART_CHAINS] = '0;

  top_partition_receive u_partition_receive (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .ret_valid(ret_valid[0]),
    .ret_pair(ret_pair[PAIR_W-1:0]),
    .ret_data(ret_data),
    .sts_vote(sts_vote),
    .sts_drop(sts_drop),
    .sts_busy(sts_busy),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .tbl_select(tbl_select),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ret_valid_q(ret_valid_q),
    .ret_pair_q(ret_pair_q),
    .ret_data_q(ret_data_q),
    .last_beat(last_beat),
    .votes(votes),
    .drops(drops),
    .parts_busy(parts_busy),
    .tbl_ack_q(tbl_ack_q),
    .tbl_rdata_q(tbl_rdata_q),
    .bist_done_q(bist_done_q),
    .bist_fail_q(bist_fail_q)
  );

  cdm_merger u_merger (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .frame_start(merger_frame_start),
    .row_begin(merger_row_begin),
    .row(merger_row),
    .last_row(merger_last_row),
    .ret_valid(ret_valid_q),
    .ret_pair(ret_pair_q),
    .ret_data(ret_data_q),
    .det_valid(det_valid),
    .det_data(det_data),
    .busy(merger_busy)
  );

  cdm_clock_gate u_matcher_gate (
    .clk(clk_pix),
    .enable(matcher_clock_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_matcher)
  );

  cdm_matcher u_matcher (
    .clk(clk_matcher),
    .rst_n(rst_pix_sync_n),
    .start(match_start),
    .abort(match_abort),
    .list_count(list_count),
    .tol_ratio(tolerance_ratio),
    .tol_angle(tolerance_angle),
    .list_rd(list_rd),
    .list_addr(list_addr),
    .list_data(list_dout),
    .tri_rd(tri_rd),
    .tri_addr(tri_addr),
    .tri_lo_data(tri_lo_dout),
    .tri_hi_data(tri_hi_dout),
    .crater_rd(crater_rd),
    .crater_addr(crater_addr),
    .crater_data(crater_dout),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .credit_return(credit_return),
    .busy(matcher_busy),
    .done(matcher_done)
  );

  top_memories u_memories (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .mem_request(mem_request),
    .mem_write(mem_write),
    .mem_select(mem_select),
    .mem_address(mem_address),
    .mem_wdata(mem_wdata),
    .list_count_write(list_count_write),
    .list_count_wdata(list_count_wdata),
    .det_valid(det_valid),
    .det_data(det_data),
    .list_merger(list_merger),
    .list_take(list_take),
    .list_rd(list_rd),
    .list_addr(list_addr),
    .tri_rd(tri_rd),
    .tri_addr(tri_addr),
    .crater_rd(crater_rd),
    .crater_addr(crater_addr),
    .list_dout(list_dout),
    .tri_lo_dout(tri_lo_dout),
    .tri_hi_dout(tri_hi_dout),
    .crater_dout(crater_dout),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address),
    .bist_clear(bist_command),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .list_capture(list_capture),
    .tri_lo_capture(tri_lo_capture),
    .tri_hi_capture(tri_hi_capture),
    .crater_capture(crater_capture),
    .list_count(list_count),
    .detection_dropped(detection_dropped)
  );

  top_match_path u_match_path (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .credit_return(credit_return),
    .record_taken(record_taken),
    .irq_level(irq),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .match_irq(match_irq)
  );

  cdm_clock_gate u_bist_gate (
    .clk(clk_pix),
    .enable(bist_clock_request),
    .test_enable(scan_mode),
    .gated_clk(clk_bist)
  );

  top_bist u_bist (
    .clk(clk_bist),
    .rst_n(rst_pix_sync_n),
    .bist_command(bist_command),
    .matcher_busy(matcher_busy),
    .parts_idle(parts_idle),
    .parts_done(bist_done_q),
    .parts_fail(bist_fail_q),
    .list_capture(list_capture),
    .tri_lo_capture(tri_lo_capture),
    .tri_hi_capture(tri_hi_capture),
    .crater_capture(crater_capture),
    .clock_request(bist_clock_request),
    .bist_busy(bist_busy),
    .clear_busy(clear_busy),
    .bist_status(bist_status),
    .bist_finished(bist_finished),
    .bist_start(bist_start),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .sweep_write(sweep_write),
    .sweep_address(sweep_address)
  );

  top_counters u_counters (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .frame_start(merger_frame_start),
    .votes(votes),
    .drops(drops),
    .detection_dropped(detection_dropped),
    .match_start(match_start),
    .record_taken(record_taken),
    .vote_count(vote_count),
    .drop_count(drop_count),
    .match_count(match_count)
  );

endmodule
