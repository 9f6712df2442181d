module matcher_probe (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic [7:0]                      tolerance_ratio,
  input  logic [7:0]                      tolerance_angle,

  // fine ratio and angle of one crater
  input  logic                            job_valid,
  input  logic [7:0]                      job_index,
  input  logic [3*cdm_pkg::BIN_W-1:0]     job_bins,
  input  logic [10:0]                     job_ratio,
  input  logic [10:0]                     job_angle,
  output logic                            job_take,

  // triangle index
  output logic                            tri_rd,
  output logic [8:0]                      tri_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     tri_lo_data,
  input  logic [31:0]                     tri_hi_data,
  // verilator lint_on UNUSEDSIGNAL

  // candidates for the crater check
  output logic                            candidate_valid,
  output logic [cdm_pkg::CANDIDATE_W-1:0] candidate,
  input  logic                            candidate_pop,

  output logic                            idle
);

  localparam int DEPTH = 6;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PROBES = cdm_pkg::PROBE_DEPTH;

  typedef struct packed {
    logic [7:0]                  index;
    logic [3*cdm_pkg::BIN_W-1:0] radius_bins;
    logic [10:0]                 ratio;
    logic [10:0]                 angle;
  } context_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       side;
    logic [8:0] key;
    logic [8:0] slot;
  } tag_t;

  // two crater contexts let the last reads of one crater overlap the next
  context_t   context_q [2];
  logic       side;
  logic       active;
  logic [4:0] row;
  logic [3:0] column;
  logic [4:0] last_row;
  logic [3:0] first_column;
  logic [3:0] last_column;
  logic [1:0] probe;

  logic [8:0] key;
  logic [8:0] home;

  assign key = {row, column};
  assign home = 9'(key * 9'd37);

  // window of the tolerance around both codes, in ratio rows of 32 from code 1024 up
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] ratio_low;
  logic [11:0] ratio_high;
  logic [11:0] angle_low;
  logic [11:0] angle_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]  window_first_row;
  logic [4:0]  window_last_row;
  logic [3:0]  window_first_column;
  logic [3:0]  window_last_column;

  assign ratio_low = {1'b0, job_ratio} - {4'b0000, tolerance_ratio};
  assign ratio_high = {1'b0, job_ratio} + {4'b0000, tolerance_ratio};
  assign angle_low = {1'b0, job_angle} - {4'b0000, tolerance_angle};
  assign angle_high = {1'b0, job_angle} + {4'b0000, tolerance_angle};
  assign window_first_row = (!ratio_low[11] && ratio_low[10]) ? ratio_low[9:5] : 5'd0;
  assign window_last_row = ratio_high[11] ? 5'd31 : (ratio_high[10] ? ratio_high[9:5] : 5'd0);
  assign window_first_column = angle_low[11] ? 4'd0 : angle_low[10:7];
  assign window_last_column = angle_high[11] ? 4'd15 : angle_high[10:7];

  // reads in flight and the evaluated slot
  tag_t        read_tag;
  tag_t        data_tag;
  tag_t        slot_tag;
  logic [31:4] slot_high;
  logic [31:1] slot_low;
  logic [COUNT_W-1:0] fifo_count;
  logic        room;
  logic        issue;
  logic        last_key;
  logic        last_read;
  logic        finishing;

  // every read in flight may still become an entry
  assign room = 4'(fifo_count) + 4'(read_tag.valid) + 4'(data_tag.valid) + 4'(slot_tag.valid)
                < 4'(DEPTH);

  // every key reads all its slots, empty or not
  assign issue = active && room;
  assign last_key = row == last_row && column == last_column;
  assign last_read = last_key && probe == 2'(PROBES - 1);
  assign finishing = issue && last_read;
  assign job_take = (!active || finishing) && job_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_q[0] <= '0;
      context_q[1] <= '0;
      side <= 1'b0;
      active <= 1'b0;
      row <= '0;
      column <= '0;
      last_row <= '0;
      first_column <= '0;
      last_column <= '0;
      probe <= '0;
      tri_rd <= 1'b0;
      read_tag.valid <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      tri_rd <= 1'b0;
      read_tag.valid <= 1'b0;
    end else begin
      tri_rd <= issue;
      read_tag.valid <= issue;

      // next probe, next key, or the crater is done
      if (issue && probe == 2'(PROBES - 1)) begin
        probe <= '0;
        if (last_key) begin
          active <= 1'b0;
        end else if (column == last_column) begin
          column <= first_column;
          row <= row + 5'd1;
        end else begin
          column <= column + 4'd1;
        end
      end else if (issue) begin
        probe <= probe + 2'd1;
      end

      // a new crater may load in the cycle of the last read of the previous one
      if (job_take) begin
        context_q[!side] <= {job_index, job_bins, job_ratio, job_angle};
        side <= !side;
        active <= 1'b1;
        row <= window_first_row;
        column <= window_first_column;
        last_row <= window_last_row;
        first_column <= window_first_column;
        last_column <= window_last_column;
        probe <= '0;
      end
    end
  end

  // address and tag follow the generator, and count only with a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tri_addr <= '0;
      read_tag.last <= 1'b0;
      read_tag.side <= 1'b0;
      read_tag.key <= '0;
      read_tag.slot <= '0;
    end else begin
      tri_addr <= home + 9'(probe);
      read_tag.last <= last_read;
      read_tag.side <= side;
      read_tag.key <= key;
      read_tag.slot <= home + 9'(probe);
    end
  end

  // register the slot before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_tag <= '0;
      slot_tag <= '0;
    end else begin
      data_tag <= read_tag;
      data_tag.valid <= read_tag.valid && !clear;
      slot_tag <= data_tag;
      slot_tag.valid <= data_tag.valid && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_high <= '0;
      slot_low <= '0;
    end else begin
      slot_high <= tri_hi_data[31:4];
      slot_low <= tri_lo_data[31:1];
    end
  end

  // compare key and tolerances
  context_t    slot_context;
  logic [11:0] ratio_difference;
  logic [11:0] angle_difference;
  logic [10:0] ratio_distance;
  logic [10:0] angle_distance;
  logic        candidate_found;
  logic [9:0]  distance;
  logic        swap_allowed;
  logic        entry_write;

  assign slot_context = context_q[slot_tag.side];
  assign ratio_difference = {1'b0, slot_context.ratio} - {1'b0, slot_low[22:12]};
  assign angle_difference = {1'b0, slot_context.angle} - {1'b0, slot_low[11:1]};
  assign ratio_distance = ratio_difference[11] ? 11'(-ratio_difference) : ratio_difference[10:0];
  assign angle_distance = angle_difference[11] ? 11'(-angle_difference) : angle_difference[10:0];
  assign candidate_found = slot_tag.valid && slot_high[31] && slot_high[30:22] == slot_tag.key
                           && ratio_distance <= 11'(tolerance_ratio)
                           && angle_distance <= 11'(tolerance_angle);

  // a passing candidate has both distances within 255
  assign distance = {2'b00, ratio_distance[7:0]} + {1'b0, angle_distance[7:0], 1'b0};
  assign swap_allowed = slot_low[22:12] >= 11'd2047 - 11'(tolerance_ratio);

  // the last read of a crater always writes, as a candidate or as a bare end mark
  assign entry_write = candidate_found || (slot_tag.valid && slot_tag.last);

  // candidate queue
  logic [cdm_pkg::CANDIDATE_W-1:0] fifo [DEPTH];
  logic [POINTER_W-1:0]            write_pointer;
  logic [POINTER_W-1:0]            read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo[entry] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (entry_write) begin
        fifo[write_pointer] <= {slot_context.index, slot_high[21:13], slot_high[12:4],
                                slot_low[31:23], slot_tag.slot, ratio_distance[7:5],
                                angle_distance[7:5], distance, swap_allowed, slot_tag.last,
                                candidate_found, slot_context.radius_bins};
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (candidate_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_W'(entry_write) - COUNT_W'(candidate_pop);
    end
  end

  assign candidate_valid = fifo_count != '0;
  always_comb begin
    candidate = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        candidate = fifo[entry];
      end
    end
  end
  assign idle = !active && !read_tag.valid && !data_tag.valid && !slot_tag.valid
                && fifo_count == '0;

endmodule
