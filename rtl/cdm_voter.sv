module cdm_voter
  import cdm_pkg::*;
(
  input  logic                         clk_pix,
  input  logic                         rst_pix_n,

  // broadcast pixel
  input  logic                         pix_valid,
  input  logic                         pix_edge,
  input  logic [5:0]                   pix_dir,
  input  logic [COORD_W-1:0]           pix_x,
  input  logic [COORD_W-1:0]           pix_y,

  // commands and frame settings
  input  logic                         ctl_cmd_valid,
  input  logic [1:0]                   ctl_cmd,
  input  logic [ROW_W-1:0]             ctl_row,
  input  logic                         ctl_upper,
  input  logic                         ctl_lower,
  input  logic                         ctl_bank,
  input  logic [COORD_W-1:0]           ctl_width_m1,
  input  logic [COORD_W-1:0]           ctl_height_m1,
  input  logic [7:0]                   ctl_threshold,

  // offset table access
  input  logic                         tbl_req,
  input  logic                         tbl_write,
  input  logic [TABLE_PORT_ADDR_W-1:0] tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  output logic                         tbl_ack,
  output logic [31:0]                  tbl_rdata,

  // retire results
  output logic                         ret_valid,
  output logic [PAIR_W-1:0]            ret_pair,
  output logic [RET_DATA_W-1:0]        ret_data,

  // status
  output logic [NUM_BINS-1:0]          sts_vote,
  output logic [NUM_BINS-1:0]          sts_drop,
  output logic                         sts_busy,

  // memory test
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [NUM_BINS:0]            bist_fail,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [PART_CHAINS-1:0]       scan_in,
  output logic [PART_CHAINS-1:0]       scan_out
);

  logic                         rst_n;
  logic                         retire_clk;
  logic                         shift_clk;
  logic                         bist_clk;

  // input registers
  logic                         pixel_valid;
  logic                         pixel_edge;
  logic [5:0]                   pixel_dir;
  logic [COORD_W-1:0]           pixel_x;
  logic [COORD_W-1:0]           pixel_y;
  logic                         command_valid;
  logic [1:0]                   command;
  logic [3:0]                   command_row;
  logic                         command_upper;
  logic                         command_lower;
  logic                         frame_bank;
  logic [COORD_W-1:0]           frame_width_m1;
  logic [COORD_W-1:0]           frame_height_m1;
  logic [7:0]                   frame_threshold;
  logic                         table_request;
  logic                         table_write;
  logic [TABLE_PORT_ADDR_W-1:0] table_address;
  logic [31:0]                  table_write_data;
  logic                         bist_request;

  // control
  logic                         pass_start;
  logic                         clear_start;
  logic                         frame_start;
  logic [3:0]                   row;
  logic                         upper;
  logic                         lower;
  logic                         vote_enable;
  logic                         table_allow;
  logic                         sweep_active;
  logic [ACC_ADDR_W-1:0]        sweep_address;
  logic                         bist_go;
  logic                         busy;
  logic                         bist_done_flag;
  logic                         pixels_in_flight;
  logic [3:0]                   pixel_stages;

  // address pipeline
  logic                         address_busy;
  logic                         table_busy;
  logic                         table_ack;
  logic                         table_read_valid;
  logic [31:0]                  table_read_data;
  logic [TABLE_WIDTH-1:0]       table_word;
  logic [NUM_BINS-1:0]          vote_apply;
  logic [NUM_BINS-1:0]          vote_drop;
  logic [NUM_BINS-1:0][8:0]     vote_address;
  logic [NUM_BINS-1:0][1:0]     vote_lane;

  // accumulators
  logic [NUM_BINS-1:0][31:0]    read_data;
  logic [NUM_BINS-1:0][31:0]    bist_b_read_data;
  logic                         clear_request;
  logic [8:0]                   clear_address;

  // retire
  logic                         retire_clock_enable;
  logic                         retire_active;
  logic                         retire_read_request;
  logic [8:0]                   retire_read_address;
  logic                         retire_clear_request;
  logic [8:0]                   retire_clear_address;
  logic                         hold_load;
  logic                         window_load;
  logic                         window_zero;
  logic                         window_shift;
  logic                         beat_compute;
  logic                         beat_valid;
  logic [PAIR_W-1:0]            beat_pair;
  logic [NUM_BINS-1:0][1:0][RET_FIELD_W-1:0] beat_field;

  // memory test
  logic                         bist_clock_enable;
  logic                         bist_active;
  logic                         bist_finished;
  logic [NUM_BINS:0]            bist_fail_flags;
  logic                         bist_en;
  logic                         bist_a_men;
  logic                         bist_a_wen;
  logic                         bist_a_ren;
  logic                         bist_b_men;
  logic                         bist_b_wen;
  logic                         bist_b_ren;
  logic [ACC_ADDR_W-1:0]        bist_address;
  logic [31:0]                  bist_data;
  logic                         bist_table_men;
  logic                         bist_table_wen;
  logic                         bist_table_ren;
  logic [TABLE_WIDTH-1:0]       bist_table_data;

  // reset and clock gates
  cdm_reset_sync u_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // The gates stay open while the partition is in reset. A reset that is already low when the
  // simulation starts gives no falling edge, and flops behind a closed gate would keep their start state.
  cdm_clock_gate u_retire_gate (
    .clk(clk_pix),
    .enable(retire_clock_enable | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk(retire_clk)
  );

  cdm_clock_gate u_shift_gate (
    .clk(clk_pix),
    .enable(beat_compute | frame_start | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk(shift_clk)
  );

  cdm_clock_gate u_bist_gate (
    .clk(clk_pix),
    .enable(bist_clock_enable | ~rst_n),
    .test_enable(scan_mode),
    .gated_clk(bist_clk)
  );

  // input registers at the pins
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_edge <= 1'b0;
      pixel_dir <= '0;
      pixel_x <= '0;
      pixel_y <= '0;
      command_valid <= 1'b0;
      command <= '0;
      command_row <= '0;
      command_upper <= 1'b0;
      command_lower <= 1'b0;
      frame_bank <= 1'b0;
      frame_width_m1 <= '0;
      frame_height_m1 <= '0;
      frame_threshold <= '0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      bist_request <= 1'b0;
    end else begin
      pixel_valid <= pix_valid;
      pixel_edge <= pix_edge;
      pixel_dir <= pix_dir;
      pixel_x <= pix_x;
      pixel_y <= pix_y;
      command_valid <= ctl_cmd_valid;
      command <= ctl_cmd;
      command_row <= ctl_row[3:0];
      command_upper <= ctl_upper;
      command_lower <= ctl_lower;
      frame_bank <= ctl_bank;
      frame_width_m1 <= ctl_width_m1;
      frame_height_m1 <= ctl_height_m1;
      frame_threshold <= ctl_threshold;
      table_request <= tbl_req;
      table_write <= tbl_write;
      table_address <= tbl_addr;
      table_write_data <= tbl_wdata;
      bist_request <= bist_start;
    end
  end

  // partition control
  // Every pixel is followed through P3 to P6, whether its votes were applied or dropped, so that the
  // four partitions start a pass in the same cycle and the top can take their beats together.
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stages <= '0;
    end else begin
      pixel_stages <= {pixel_stages[2:0], vote_apply[0] | vote_drop[0]};
    end
  end

  assign pixels_in_flight = address_busy | (|pixel_stages);

  voter_control u_control (
    .clk(clk_pix),
    .rst_n(rst_n),
    .command_valid(command_valid),
    .command(command),
    .command_row(command_row),
    .command_upper(command_upper),
    .command_lower(command_lower),
    .bist_request(bist_request),
    .pixels_in_flight(pixels_in_flight),
    .table_busy(table_busy),
    .retire_active(retire_active),
    .bist_finished(bist_finished),
    .pass_start(pass_start),
    .clear_start(clear_start),
    .frame_start(frame_start),
    .row(row),
    .upper(upper),
    .lower(lower),
    .vote_enable(vote_enable),
    .table_allow(table_allow),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .bist_go(bist_go),
    .busy(busy),
    .bist_done(bist_done_flag)
  );

  // P0 to P2 with the offset table
  voter_address u_address (
    .clk(clk_pix),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel_edge(pixel_edge),
    .pixel_dir(pixel_dir),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .vote_enable(vote_enable),
    .bank(frame_bank),
    .width_m1(frame_width_m1),
    .height_m1(frame_height_m1),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_allow(table_allow),
    .table_busy(table_busy),
    .table_ack(table_ack),
    .table_read_valid(table_read_valid),
    .table_read_data(table_read_data),
    .sweep_active(sweep_active & (sweep_address[ACC_ADDR_W-1:TABLE_ADDR_W] == '0)),
    .sweep_address(sweep_address[TABLE_ADDR_W-1:0]),
    .bist_en(bist_en),
    .bist_men(bist_table_men),
    .bist_wen(bist_table_wen),
    .bist_ren(bist_table_ren),
    .bist_address(bist_address[TABLE_ADDR_W-1:0]),
    .bist_data(bist_table_data),
    .table_word(table_word),
    .busy(address_busy),
    .vote_apply(vote_apply),
    .vote_drop(vote_drop),
    .vote_address(vote_address),
    .vote_lane(vote_lane)
  );

  // P3 to P6, one accumulator per bin
  assign clear_request = sweep_active | retire_clear_request;
  assign clear_address = sweep_active ? sweep_address : retire_clear_address;

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    voter_accumulate u_accumulate (
      .clk(clk_pix),
      .rst_n(rst_n),
      .vote_apply(vote_apply[bin]),
      .vote_address(vote_address[bin]),
      .vote_lane(vote_lane[bin]),
      .read_request(retire_read_request),
      .read_address(retire_read_address),
      .read_data(read_data[bin]),
      .clear_request(clear_request),
      .clear_address(clear_address),
      .bist_en(bist_en),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_address(bist_address),
      .bist_a_data(bist_data),
      .bist_b_men(bist_b_men),
      .bist_b_wen(bist_b_wen),
      .bist_b_ren(bist_b_ren),
      .bist_b_address(bist_address),
      .bist_b_data(bist_data),
      .bist_b_read_data(bist_b_read_data[bin])
    );

    voter_retire u_retire (
      .clk(retire_clk),
      .shift_clk(shift_clk),
      .rst_n(rst_n),
      .upper(upper),
      .lower(lower),
      .threshold(frame_threshold),
      .frame_start(frame_start),
      .hold_load(hold_load),
      .window_load(window_load),
      .window_zero(window_zero),
      .window_shift(window_shift),
      .read_data(read_data[bin]),
      .beat_field(beat_field[bin])
    );
  end

  // retire pass and row clear steps
  assign retire_clock_enable = pass_start | clear_start | frame_start | retire_active;

  voter_retire_sequence u_sequence (
    .clk(retire_clk),
    .rst_n(rst_n),
    .pass_start(pass_start),
    .clear_start(clear_start),
    .row(row),
    .upper(upper),
    .lower(lower),
    .active(retire_active),
    .read_request(retire_read_request),
    .read_address(retire_read_address),
    .clear_request(retire_clear_request),
    .clear_address(retire_clear_address),
    .hold_load(hold_load),
    .window_load(window_load),
    .window_zero(window_zero),
    .window_shift(window_shift),
    .beat_compute(beat_compute),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair)
  );

  // memory test
  assign bist_clock_enable = bist_go | bist_active;

  voter_bist u_bist (
    .clk(bist_clk),
    .rst_n(rst_n),
    .start(bist_go),
    .active(bist_active),
    .finished(bist_finished),
    .fail(bist_fail_flags),
    .bist_en(bist_en),
    .port_a_men(bist_a_men),
    .port_a_wen(bist_a_wen),
    .port_a_ren(bist_a_ren),
    .port_b_men(bist_b_men),
    .port_b_wen(bist_b_wen),
    .port_b_ren(bist_b_ren),
    .address(bist_address),
    .data(bist_data),
    .table_men(bist_table_men),
    .table_wen(bist_table_wen),
    .table_ren(bist_table_ren),
    .table_data(bist_table_data),
    .port_a_read(read_data),
    .port_b_read(bist_b_read_data),
    .table_read(table_word)
  );

  // output registers at the pins
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
      ret_valid <= 1'b0;
      ret_pair <= '0;
      ret_data <= '0;
      sts_vote <= '0;
      sts_drop <= '0;
      sts_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      tbl_ack <= table_ack;
      if (table_read_valid) begin
        tbl_rdata <= table_read_data;
      end
      ret_valid <= beat_valid;
      if (beat_valid) begin
        ret_pair <= beat_pair;
        for (int column = 0; column < 2; column++) begin
          for (int bin = 0; bin < NUM_BINS; bin++) begin
            ret_data[(NUM_BINS*column+bin)*RET_FIELD_W +: RET_FIELD_W] <= beat_field[bin][column];
          end
        end
      end
      sts_vote <= vote_apply;
      sts_drop <= vote_drop;
      sts_busy <= busy;
      bist_done <= bist_done_flag;
      bist_fail <= bist_fail_flags;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
