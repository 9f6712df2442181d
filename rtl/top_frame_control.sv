module top_frame_control
  import cdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pixel from the west pins
  input  logic        in_valid,
  input  logic        in_edge,
  input  logic [5:0]  in_dir,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [10:0] in_x,
  input  logic [9:0]  in_y,

  // settings
  input  logic        enable,
  input  logic        bank,
  input  logic [9:0]  width_m1,
  input  logic [9:0]  height_m1,
  input  logic [7:0]  threshold,

  // other units
  input  logic        bist_active,
  input  logic        clear_busy,
  input  logic        bist_start,
  input  logic        parts_busy,
  input  logic        last_beat,
  input  logic        merger_busy,

  // broadcast to the partitions
  output logic        part_valid,
  output logic        part_edge,
  output logic [5:0]  part_dir,
  output logic [9:0]  part_x,
  output logic [9:0]  part_y,
  output logic        ctl_cmd_valid,
  output logic [1:0]  ctl_cmd,
  output logic [6:0]  ctl_row,
  output logic        ctl_upper,
  output logic        ctl_lower,
  output logic        ctl_bank,
  output logic [9:0]  ctl_width_m1,
  output logic [9:0]  ctl_height_m1,
  output logic [7:0]  ctl_threshold,

  // merger
  output logic        merger_frame_start,
  output logic        merger_row_begin,
  output logic [6:0]  merger_row,
  output logic        merger_last_row,

  // events and status
  output logic        list_take,
  output logic        frame_done,
  output logic        frame_overrun,
  output logic        truncated,
  output logic        line_error,
  output logic        frame_open,
  output logic        flushing,
  output logic        list_merger,
  output logic        parts_idle
);

  logic [9:0] gap_count;
  logic [9:0] frame_line;
  logic [7:0] next_lower;
  logic [6:0] last_group;
  logic [7:0] clear_row;
  logic [7:0] clear_last;
  logic [3:0] quiet;
  logic [1:0] finish_count;
  logic       pass_due;
  logic       command_active;
  logic       beats_pending;
  logic       final_pass_issued;
  logic       last_row_sent;

  logic       start_mark;
  logic       start_silent;
  logic       gap_ok;
  logic       accept;
  logic       refuse;
  logic       frame_pixel;
  logic       beyond;
  logic       taken;
  logic       truncate;
  logic       open_end;
  logic       start_end;
  logic       frame_end;
  logic [6:0] end_group;
  logic [6:0] end_last_row;
  logic [7:0] end_clear_last;
  logic [7:0] end_rows;
  logic       group_end;
  logic       retire_busy;
  logic       column_ok;
  logic       send;
  logic       command_done;
  logic       can_issue;
  logic       flush_pass_left;
  logic       flush_clear_left;
  logic       issue_pass;
  logic       issue_clear;
  logic       emitting;
  logic       final_pass;
  logic       flush_done;

  // start rules
  assign start_mark = in_valid & in_sof;
  assign start_silent = !enable | bist_active | clear_busy;
  assign gap_ok = gap_count == 10'(FRAME_GAP_CYCLES - 1);
  assign accept = start_mark & !start_silent & !frame_open & !flushing & gap_ok;
  assign refuse = start_mark & !start_silent & !accept;

  // end rules
  assign frame_pixel = frame_open & in_valid & !start_mark & !bist_active;
  assign beyond = frame_pixel & in_sol & (frame_line == ctl_height_m1);
  assign taken = frame_pixel & !beyond;
  assign truncate = frame_open & start_mark & !bist_active;
  assign open_end = taken & ((in_eol & (in_y == ctl_height_m1)) | in_eof);
  assign start_end = accept & ((in_eol & (height_m1 == 10'd0)) | in_eof);
  assign frame_end = open_end | start_end | truncate | beyond;
  assign end_group = (truncate | beyond) ? frame_line[9:3] : in_y[9:3];

  // rows that the flush clears by writes alone
  assign end_last_row = accept ? height_m1[9:3] : ctl_height_m1[9:3];
  assign end_rows = {1'b0, end_group} + 8'd7;
  assign end_clear_last = (end_rows < {1'b0, end_last_row}) ? end_rows : {1'b0, end_last_row};

  // retire pass at the end of a line group
  assign group_end = taken & in_eol & (in_y[2:0] == 3'd7) & (in_y[9:3] >= 7'd7) & !open_end;

  // pixels to the partitions
  assign retire_busy = pass_due | command_active;
  assign column_ok = !in_x[10] & (in_x[9:0] <= ctl_width_m1);
  assign send = accept | (taken & column_ok & !retire_busy);

  // partition commands
  assign command_done = (quiet == 4'd0) & !parts_busy & !beats_pending;
  assign can_issue = command_done & !bist_active & !accept;
  assign flush_pass_left = flushing & (next_lower <= {1'b0, last_group} + 8'd1);
  assign flush_clear_left = flushing & !flush_pass_left & (clear_row <= clear_last);
  assign issue_pass = can_issue & (pass_due | flush_pass_left);
  assign issue_clear = can_issue & !issue_pass & flush_clear_left;
  assign emitting = issue_pass & (next_lower != 8'd0);
  assign final_pass = issue_pass & flushing & (next_lower == {1'b0, last_group} + 8'd1);
  assign flush_done = flushing & !flush_pass_left & !flush_clear_left & last_row_sent & (finish_count == 2'd0) & command_done & !merger_busy & !bist_active;

  assign parts_idle = command_done;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      flushing <= 1'b0;
      list_merger <= 1'b0;
      pass_due <= 1'b0;
      gap_count <= 10'(FRAME_GAP_CYCLES - 1);
      frame_line <= '0;
      next_lower <= '0;
      last_group <= '0;
      clear_row <= '0;
      clear_last <= '0;
      final_pass_issued <= 1'b0;
      last_row_sent <= 1'b0;
      finish_count <= '0;
    end else begin
      if (taken | accept) begin
        gap_count <= '0;
        frame_line <= in_y;
      end else if (!gap_ok) begin
        gap_count <= gap_count + 10'd1;
      end

      if (accept) begin
        frame_open <= 1'b1;
        next_lower <= '0;
      end

      if (group_end) begin
        pass_due <= 1'b1;
      end

      if (frame_end) begin
        frame_open <= 1'b0;
        flushing <= 1'b1;
        last_group <= end_group;
        clear_row <= {1'b0, end_group} + 8'd1;
        clear_last <= end_clear_last;
        final_pass_issued <= 1'b0;
        last_row_sent <= 1'b0;
      end

      if (issue_pass) begin
        pass_due <= 1'b0;
        next_lower <= next_lower + 8'd1;
      end

      if (issue_clear) begin
        clear_row <= clear_row + 8'd1;
      end

      if (emitting) begin
        list_merger <= 1'b1;
      end

      if (final_pass) begin
        final_pass_issued <= 1'b1;
      end

      if (final_pass_issued & last_beat & !last_row_sent) begin
        last_row_sent <= 1'b1;
        finish_count <= 2'd3;
      end else if (finish_count != 2'd0) begin
        finish_count <= finish_count - 2'd1;
      end

      if (flush_done) begin
        flushing <= 1'b0;
        list_merger <= 1'b0;
      end

      // a bist start drops the frame without a flush, and the list from its first cycle
      if (bist_active) begin
        frame_open <= 1'b0;
        flushing <= 1'b0;
        pass_due <= 1'b0;
        list_merger <= 1'b0;
      end
    end
  end

  // command tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '1;
      command_active <= 1'b0;
      beats_pending <= 1'b0;
    end else begin
      if (accept | issue_pass | issue_clear) begin
        quiet <= 4'(CMD_QUIET_CYCLES);
      end else if (bist_start) begin
        quiet <= 4'(CMD_QUIET_CYCLES - 1);
      end else if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end

      if (issue_pass | issue_clear) begin
        command_active <= 1'b1;
      end else if (command_done) begin
        command_active <= 1'b0;
      end

      if (emitting) begin
        beats_pending <= 1'b1;
      end else if (last_beat) begin
        beats_pending <= 1'b0;
      end
    end
  end

  // partition command bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_cmd_valid <= 1'b0;
      ctl_cmd <= CMD_FRAME_START;
      ctl_row <= '0;
      ctl_upper <= 1'b0;
      ctl_lower <= 1'b0;
      ctl_bank <= 1'b0;
      ctl_width_m1 <= '1;
      ctl_height_m1 <= '1;
      ctl_threshold <= 8'h10;
    end else begin
      ctl_cmd_valid <= accept | issue_pass | issue_clear;

      if (accept) begin
        ctl_cmd <= CMD_FRAME_START;
        ctl_bank <= bank;
        ctl_width_m1 <= width_m1;
        ctl_height_m1 <= height_m1;
        ctl_threshold <= threshold;
      end

      if (issue_pass) begin
        ctl_cmd <= CMD_PASS;
        ctl_row <= next_lower[6:0];
        ctl_upper <= next_lower != 8'd0;
        ctl_lower <= !flushing | (next_lower <= {1'b0, last_group});
      end

      if (issue_clear) begin
        ctl_cmd <= CMD_CLEAR_ROW;
        ctl_row <= clear_row[6:0];
        ctl_upper <= 1'b0;
        ctl_lower <= 1'b0;
      end
    end
  end

  // pixel broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_edge <= 1'b0;
      part_dir <= '0;
      part_x <= '0;
      part_y <= '0;
    end else begin
      part_valid <= send;

      if (send) begin
        part_edge <= in_edge;
        part_dir <= in_dir;
        part_x <= in_x[9:0];
        part_y <= in_y;
      end
    end
  end

  // merger controls and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merger_frame_start <= 1'b0;
      merger_row_begin <= 1'b0;
      merger_row <= '0;
      merger_last_row <= 1'b0;
      list_take <= 1'b0;
      frame_done <= 1'b0;
      frame_overrun <= 1'b0;
      truncated <= 1'b0;
      line_error <= 1'b0;
    end else begin
      merger_frame_start <= accept;
      merger_row_begin <= emitting;

      if (emitting) begin
        merger_row <= 7'(next_lower - 8'd1);
      end

      merger_last_row <= final_pass_issued & last_beat & !last_row_sent;
      list_take <= emitting & !list_merger;
      frame_done <= flush_done;
      frame_overrun <= refuse;
      truncated <= truncate;
      line_error <= taken & retire_busy;
    end
  end

endmodule
