module cdm_merger (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             frame_start,
  input  logic                                             row_begin,
  input  logic [6:0]                                       row,
  input  logic                                             last_row,
  input  logic                                             ret_valid,
  input  logic [5:0]                                       ret_pair,
  input  logic [cdm_pkg::NUM_PARTS*cdm_pkg::RET_DATA_W-1:0] ret_data,
  output logic                                             det_valid,
  output logic [31:0]                                      det_data,
  output logic                                             busy
);

  localparam int FIELD_W = cdm_pkg::RET_FIELD_W;
  localparam int DATA_W = cdm_pkg::RET_DATA_W;
  localparam int PAIRS = cdm_pkg::COLS / 2;
  localparam int BINS = cdm_pkg::NUM_BINS;

  // what decides between two hits
  typedef struct packed {
    logic                        valid;
    logic [7:0]                  count;
    logic [cdm_pkg::BIN_W-1:0]   bin;
  } rank_t;

  // best hit of one column
  typedef struct packed {
    rank_t                       rank;
    logic [2:0]                  sx;
    logic [2:0]                  sy;
  } node_t;

  // hit kept in its row, one per column pair
  typedef struct packed {
    rank_t                       rank;
    logic                        odd;
    logic [2:0]                  sx;
    logic [2:0]                  sy;
    logic                        up_clear;
  } kept_t;

  function automatic logic beats(input rank_t a, input rank_t b);
    return a.valid && (!b.valid || a.count > b.count || (a.count == b.count && a.bin < b.bin));
  endfunction

  // a is clear of b when b is absent, more than one column away, or beaten by a
  function automatic logic clear_of(input rank_t a, input int a_column, input rank_t b,
                                    input int b_column);
    int distance;
    distance = a_column - b_column;
    return !b.valid || distance > 1 || distance < -1 || beats(a, b);
  endfunction

  function automatic kept_t pair_entry(input node_t even_node, input node_t odd_node);
    kept_t entry;
    entry = '0;
    if (even_node.rank.valid) begin
      entry = {even_node.rank, 1'b0, even_node.sx, even_node.sy, 1'b0};
    end else if (odd_node.rank.valid) begin
      entry = {odd_node.rank, 1'b1, odd_node.sx, odd_node.sy, 1'b0};
    end
    return entry;
  endfunction

  // bin field of a list entry, bits 11 down to 12 - BIN_W, with zeros below it to bit 8
  function automatic logic [3:0] bin_field(input logic [cdm_pkg::BIN_W-1:0] bin);
    return 4'(bin) << (4 - cdm_pkg::BIN_W);
  endfunction

  // sequencing of rows and the final flush
  logic [6:0] current_row;
  logic       holding;
  logic       flush_active;
  logic [5:0] flush_count;
  logic       flush_last;

  assign flush_last = flush_active && !ret_valid && flush_count == 6'(PAIRS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= '0;
      flush_active <= 1'b0;
      flush_count <= '0;
    end else if (frame_start) begin
      flush_active <= 1'b0;
      flush_count <= '0;
    end else begin
      if (row_begin) begin
        current_row <= row;
      end

      // the flush steps carry the row below the last one
      if (last_row) begin
        current_row <= current_row + 7'd1;
        flush_active <= 1'b1;
        flush_count <= '0;
      end else if (flush_active && !ret_valid) begin
        flush_count <= flush_count + 6'd1;
        if (flush_last) begin
          flush_active <= 1'b0;
        end
      end
    end
  end

  // column maxima over all bins
  node_t column_best [2];

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [cdm_pkg::TOTAL_BINS*FIELD_W-1:0] column_hits;

    for (genvar bin = 0; bin < cdm_pkg::TOTAL_BINS; bin++) begin : g_bin
      assign column_hits[bin*FIELD_W +: FIELD_W]
        = ret_data[(bin/BINS)*DATA_W + (BINS*column + bin%BINS)*FIELD_W +: FIELD_W];
    end

    merger_column_best u_best (
      .hits(column_hits),
      .best_valid(column_best[column].rank.valid),
      .best_count(column_best[column].rank.count),
      .best_bin(column_best[column].rank.bin),
      .best_sx(column_best[column].sx),
      .best_sy(column_best[column].sy)
    );
  end

  // maxima of one beat, or an empty flush step
  logic       step_valid;
  logic [5:0] step_pair;
  logic [6:0] step_row;
  node_t      step_even;
  node_t      step_odd;
  rank_t      last_even;
  node_t      last_odd;
  logic       step_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_pair <= '0;
      step_row <= '0;
      step_even <= '0;
      step_odd <= '0;
      last_even <= '0;
      last_odd <= '0;
      step_flush <= 1'b0;
    end else if (frame_start) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= ret_valid || flush_active;
      step_flush <= !ret_valid;
      if (ret_valid) begin
        step_pair <= ret_pair;
        step_row <= current_row;
        last_even <= step_even.rank;
        last_odd <= step_odd;
        step_even <= column_best[0];
        step_odd <= column_best[1];
      end else if (flush_active) begin
        step_pair <= flush_count;
        step_row <= current_row;
        last_even <= step_even.rank;
        last_odd <= step_odd;
        step_even <= '0;
        step_odd <= '0;
      end
    end
  end

  // maxima within the row
  rank_t before_even;
  node_t before_odd;
  node_t kept_before_odd;
  node_t kept_even;
  node_t kept_odd;
  logic  first_pair;
  logic  final_pair;

  assign first_pair = step_pair == '0;
  assign final_pair = step_pair == 6'(PAIRS - 1);

  always_comb begin
    before_even = first_pair ? '0 : last_even;
    before_odd = first_pair ? '0 : last_odd;

    kept_before_odd = '0;
    if (beats(before_odd.rank, before_even)
        && beats(before_odd.rank, step_even.rank)) begin
      kept_before_odd = before_odd;
    end

    kept_even = '0;
    if (beats(step_even.rank, before_odd.rank)
        && beats(step_even.rank, step_odd.rank)) begin
      kept_even = step_even;
    end

    // column 127 has no right neighbour and is decided with pair 63
    kept_odd = '0;
    if (final_pair
        && beats(step_odd.rank, step_even.rank)) begin
      kept_odd = step_odd;
    end
  end

  logic       check_valid;
  logic [5:0] check_pair;
  logic [6:0] check_row;
  logic       check_flush;
  node_t      check_before_odd;
  node_t      check_even;
  node_t      check_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_pair <= '0;
      check_row <= '0;
      check_flush <= 1'b0;
      check_before_odd <= '0;
      check_even <= '0;
      check_odd <= '0;
    end else if (frame_start) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= step_valid;
      if (step_valid) begin
        check_pair <= step_pair;
        check_row <= step_row;
        check_flush <= step_flush;
        check_before_odd <= kept_before_odd;
        check_even <= kept_even;
        check_odd <= kept_odd;
      end
    end
  end

  // comparison with the rows above and below
  kept_t held [PAIRS];
  rank_t held_before;
  logic  held_before_odd;
  rank_t current_before;
  logic  current_before_odd;
  kept_t current_final;
  node_t even_before;

  logic  check_first;
  logic  check_second;
  logic  check_final;
  rank_t above_back;
  logic  above_back_odd;
  kept_t above_left;
  kept_t above_here;
  rank_t below_back;
  logic  below_back_odd;
  kept_t below_left;
  kept_t below_final;
  int    left_column;
  int    final_column;
  logic  write_left;
  logic  write_final;

  assign check_first = check_pair == '0;
  assign check_second = check_pair == 6'd1;
  assign check_final = check_pair == 6'(PAIRS - 1);

  // columns are counted from 2k, k being the pair of this step
  always_comb begin
    above_here = held[PAIRS-2];
    above_left = check_first ? '0 : held[PAIRS-1];
    above_back = (check_first || check_second) ? '0 : held_before;
    above_back_odd = held_before_odd;
    below_back = (check_first || check_second) ? '0 : current_before;
    below_back_odd = current_before_odd;
    below_left = check_first ? '0 : pair_entry(even_before, check_before_odd);
    below_final = check_final ? pair_entry(check_even, check_odd) : '0;

    left_column = -2 + int'(below_left.odd);
    below_left.up_clear
      = clear_of(below_left.rank, left_column, above_back, -4 + int'(above_back_odd))
        && clear_of(below_left.rank, left_column, above_left.rank, -2 + int'(above_left.odd))
        && clear_of(below_left.rank, left_column, above_here.rank, int'(above_here.odd));

    final_column = int'(below_final.odd);
    below_final.up_clear
      = clear_of(below_final.rank, final_column, above_left.rank, -2 + int'(above_left.odd))
        && clear_of(below_final.rank, final_column, above_here.rank, int'(above_here.odd));

    left_column = -2 + int'(above_left.odd);
    write_left
      = above_left.rank.valid && above_left.up_clear
        && clear_of(above_left.rank, left_column, below_back, -4 + int'(below_back_odd))
        && clear_of(above_left.rank, left_column, below_left.rank, -2 + int'(below_left.odd))
        && clear_of(above_left.rank, left_column, check_even.rank, 0);

    final_column = int'(above_here.odd);
    write_final
      = check_final && above_here.rank.valid && above_here.up_clear
        && clear_of(above_here.rank, final_column, below_left.rank, -2 + int'(below_left.odd))
        && clear_of(above_here.rank, final_column, below_final.rank, int'(below_final.odd));
  end

  // the row store shifts once a step and returns each entry after one row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        held[pair] <= '0;
      end
      held_before <= '0;
      held_before_odd <= 1'b0;
      current_before <= '0;
      current_before_odd <= 1'b0;
      current_final <= '0;
      even_before <= '0;
    end else if (frame_start) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        held[pair].rank.valid <= 1'b0;
      end
      held_before.valid <= 1'b0;
      current_before.valid <= 1'b0;
      current_final.rank.valid <= 1'b0;
      even_before.rank.valid <= 1'b0;
    end else if (check_valid) begin
      for (int pair = 1; pair < PAIRS; pair++) begin
        held[pair] <= held[pair-1];
      end
      held[0] <= check_first ? current_final : below_left;
      held_before <= held[PAIRS-1].rank;
      held_before_odd <= held[PAIRS-1].odd;
      current_before <= below_left.rank;
      current_before_odd <= below_left.odd;
      even_before <= check_even;
      if (check_final) begin
        current_final <= below_final;
      end
    end
  end

  // pair 63 of the row above leaves one cycle later, when no step can write
  logic        tail_valid;
  logic [31:0] tail_data;
  logic        output_valid;
  logic [31:0] output_data;
  logic [6:0]  above_row;

  assign above_row = check_row - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_data <= '0;
      output_valid <= 1'b0;
      output_data <= '0;
    end else if (frame_start) begin
      tail_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      tail_valid <= check_valid && write_final;
      if (check_valid && write_final) begin
        tail_data <= {above_row, 6'(PAIRS - 1), above_here.odd, above_here.sy, above_here.sx,
                      bin_field(above_here.rank.bin), above_here.rank.count};
      end

      output_valid <= (check_valid && write_left) || tail_valid;
      if (check_valid && write_left) begin
        output_data <= {above_row, check_pair - 6'd1, above_left.odd, above_left.sy, above_left.sx,
                         bin_field(above_left.rank.bin), above_left.rank.count};
      end else if (tail_valid) begin
        output_data <= tail_data;
      end
    end
  end

  assign det_valid = output_valid;
  assign det_data = output_data;

  // held until the flush has passed the last stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (frame_start) begin
      holding <= 1'b0;
    end else if (row_begin) begin
      holding <= 1'b1;
    end else if (check_valid && check_flush && check_final) begin
      holding <= 1'b0;
    end
  end

  assign busy = holding || flush_active || step_valid || check_valid || tail_valid || output_valid;

endmodule
