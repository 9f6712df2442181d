module voter_retire
  import cdm_pkg::*;
(
  input  logic                       clk,
  input  logic                       shift_clk,
  input  logic                       rst_n,

  // pass settings
  input  logic                       upper,
  input  logic                       lower,
  input  logic [7:0]                 threshold,
  input  logic                       frame_start,

  // steps from the sequence
  input  logic                       hold_load,
  input  logic                       window_load,
  input  logic                       window_zero,
  input  logic                       window_shift,

  // port A data, row u then row l
  input  logic [31:0]                read_data,

  // hit, count, sx, sy of columns 2k and 2k+1
  output logic [1:0][RET_FIELD_W-1:0] beat_field
);

  localparam int PAIRS = COLS / 2;

  logic [31:0]                 upper_hold;
  logic [6:0][7:0]             window_upper;
  logic [6:0][7:0]             window_lower;
  logic [31:0]                 word_upper;
  logic [31:0]                 word_lower;
  logic [3:0][7:0]             count_upper;
  logic [3:0][7:0]             count_lower;
  logic [7:0]                  level;

  // first beat stage
  logic [1:0]                  hit;
  logic [1:0][7:0]             count;
  logic [1:0][8:0]             difference_x;
  logic [1:0][9:0]             total_x;
  logic [1:0][8:0]             difference_y;
  logic [1:0][9:0]             total_y;

  // pending flags and stored upper counts, head is the pair being computed
  logic [PAIRS-1:0][1:0]       pending;
  logic [PAIRS-1:0][1:0][7:0]  stored_upper;
  logic [1:0]                  pending_next;

  // the comparisons hold from j = -3 up to some j, so the count is a thermometer code
  function automatic logic [2:0] sub_cell(input logic [8:0] difference, input logic [9:0] total);
    logic signed [12:0] scaled;
    logic signed [12:0] total1;
    logic signed [12:0] total2;
    logic signed [12:0] total3;
    logic [6:0]         above;
    logic [2:0]         position;
    scaled = {difference[8], difference, 3'b000};
    total1 = 13'(total);
    total2 = total1 <<< 1;
    total3 = total1 + total2;
    above[0] = scaled >= -total3;
    above[1] = scaled >= -total2;
    above[2] = scaled >= -total1;
    above[3] = scaled >= 13'sd0;
    above[4] = scaled >= total1;
    above[5] = scaled >= total2;
    above[6] = scaled >= total3;
    position[2] = above[3];
    position[1] = above[3] ? above[5] : above[1];
    position[0] = above[3] ? ((above[4] & ~above[5]) | above[6]) : ((above[0] & ~above[1]) | above[2]);
    return position;
  endfunction

  // row u word waits for its row l word
  always_ff @(posedge clk) begin
    if (hold_load) begin
      upper_hold <= read_data;
    end
  end

  assign word_upper = (upper & ~window_zero) ? upper_hold : '0;
  assign word_lower = (lower & ~window_zero) ? read_data : '0;

  // columns 4w-3 to 4w+3 after a load, moved on by two after the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_upper <= '0;
      window_lower <= '0;
    end else if (window_load) begin
      window_upper <= {word_upper, window_upper[4:2]};
      window_lower <= {word_lower, window_lower[4:2]};
    end else if (window_shift) begin
      window_upper[4:0] <= window_upper[6:2];
      window_lower[4:0] <= window_lower[6:2];
    end
  end

  assign count_upper = window_upper[3:0];
  assign count_lower = window_lower[3:0];

  assign level = (threshold == 8'd0) ? 8'd1 : threshold;

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [7:0] left;
    logic [7:0] middle;
    logic [7:0] right;
    logic [7:0] lower_left;
    logic [7:0] lower_middle;
    logic [7:0] lower_right;
    logic [7:0] upper_middle;

    assign left = count_upper[column];
    assign middle = count_upper[column+1];
    assign right = count_upper[column+2];
    assign lower_left = count_lower[column];
    assign lower_middle = count_lower[column+1];
    assign lower_right = count_lower[column+2];
    assign upper_middle = stored_upper[0][column];

    // row l candidate, ties go to the earlier cell in raster order
    assign pending_next[column] = (lower_middle >= level) & (lower_middle > left) & (lower_middle > middle)
                                & (lower_middle > right) & (lower_middle > lower_left) & (lower_middle >= lower_right);

    // row u maximum confirmed against row l, sums for the sub-cell position
    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit[column] <= 1'b0;
        count[column] <= '0;
        difference_x[column] <= '0;
        total_x[column] <= '0;
        difference_y[column] <= '0;
        total_y[column] <= '0;
      end else begin
        hit[column] <= pending[0][column] & (middle >= lower_left) & (middle >= lower_middle) & (middle >= lower_right);
        count[column] <= middle;
        difference_x[column] <= {1'b0, right} - {1'b0, left};
        total_x[column] <= {2'b00, left} + {2'b00, middle} + {2'b00, right};
        difference_y[column] <= {1'b0, lower_middle} - {1'b0, upper_middle};
        total_y[column] <= {2'b00, upper_middle} + {2'b00, middle} + {2'b00, lower_middle};
      end
    end

    assign beat_field[column] = hit[column]
                              ? {1'b1, count[column], sub_cell(difference_x[column], total_x[column]), sub_cell(difference_y[column], total_y[column])}
                              : '0;
  end

  // shift_clk runs only for beats and frame starts
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (frame_start) begin
      pending <= '0;
    end else begin
      pending <= {pending_next, pending[PAIRS-1:1]};
    end
  end

  // A frame start also moves the stored counts by one place. That is harmless, because
  // every pending flag is then clear and the next 64 beats write every entry again.
  always_ff @(posedge shift_clk) begin
    stored_upper <= {count_upper[2:1], stored_upper[PAIRS-1:1]};
  end

endmodule
