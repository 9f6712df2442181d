module matcher_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [7:0]  tolerance_ratio,
  input  logic [7:0]  tolerance_angle,

  // fine ratio and angle of one crater
  input  logic        job_valid,
  input  logic [7:0]  job_index,
  input  logic [8:0]  job_bins,
  input  logic [10:0] job_ratio,
  input  logic [10:0] job_angle,
  output logic        job_take,

  // triangle index
  output logic        tri_rd,
  output logic [8:0]  tri_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] tri_lo_data,
  input  logic [31:0] tri_hi_data,
  // verilator lint_on UNUSEDSIGNAL

  // candidates for the crater check
  output logic        candidate_valid,
  output logic [58:0] candidate,
  input  logic        candidate_pop,

  output logic        idle
);

  localparam int DEPTH = 6;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PROBES = cdm_pkg::PROBE_DEPTH;

  typedef struct packed {
    logic [7:0]  index;
    logic [8:0]  radius_bins;
    logic [10:0] ratio;
    logic [10:0] angle;
  } context_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] key_tag;
    logic       side;
    logic [8:0] key;
    logic [8:0] slot;
    logic [1:0] probe;
    logic [1:0] row_step;
    logic [1:0] angle_step;
  } tag_t;

  // two crater contexts let the last reads of one crater overlap the next
  context_t   context_q [2];
  logic       side;
  logic       active;
  logic [4:0] ratio_key;
  logic [3:0] angle_key;
  logic [1:0] row_step;
  logic [1:0] angle_step;
  logic [1:0] row_high;
  logic [1:0] angle_low;
  logic [1:0] angle_high;
  logic [1:0] probe;
  logic [1:0] key_tag;

  logic [4:0] key_row;
  logic [3:0] key_angle;
  logic [8:0] key;

  assign key_row = ratio_key + 5'(row_step) - 5'd1;
  assign key_angle = angle_key + 4'(angle_step) - 4'd1;
  assign key = {key_row, key_angle};

  // reads in flight and the evaluated slot
  tag_t        read_tag;
  tag_t        data_tag;
  tag_t        slot_tag;
  logic [31:4] slot_high;
  logic [31:1] slot_low;
  logic [COUNT_W-1:0] fifo_count;
  logic        room;
  logic        key_end;
  logic        end_here;
  logic        issue;
  logic        last_key;
  logic        finishing;

  // every read in flight may still become a candidate
  assign room = 4'(fifo_count) + 4'(read_tag.valid) + 4'(data_tag.valid) + 4'(slot_tag.valid)
                < 4'(DEPTH);

  // an empty slot ends its key, and reads already made for that key are dropped
  assign key_end = slot_tag.valid && !slot_high[31];
  assign end_here = key_end && active && slot_tag.key_tag == key_tag;
  assign issue = active && !end_here && room;
  assign last_key = row_step == row_high && angle_step == angle_high;
  assign finishing = last_key && (end_here || (issue && probe == 2'(PROBES - 1)));
  assign job_take = (!active || finishing) && job_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_q[0] <= '0;
      context_q[1] <= '0;
      side <= 1'b0;
      active <= 1'b0;
      ratio_key <= '0;
      angle_key <= '0;
      row_step <= '0;
      angle_step <= '0;
      row_high <= '0;
      angle_low <= '0;
      angle_high <= '0;
      probe <= '0;
      key_tag <= '0;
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
      if (end_here || (issue && probe == 2'(PROBES - 1))) begin
        probe <= '0;
        key_tag <= key_tag + 2'd1;
        if (last_key) begin
          active <= 1'b0;
        end else if (angle_step == angle_high) begin
          angle_step <= angle_low;
          row_step <= row_step + 2'd1;
        end else begin
          angle_step <= angle_step + 2'd1;
        end
      end else if (issue) begin
        probe <= probe + 2'd1;
      end

      // a new crater may load in the cycle of the last read of the previous one
      if (job_take) begin
        context_q[!side] <= {job_index, job_bins, job_ratio, job_angle};
        side <= !side;
        active <= 1'b1;
        ratio_key <= job_ratio[10:6];
        angle_key <= job_angle[10:7];
        row_high <= (job_ratio[10:6] == 5'd31) ? 2'd1 : 2'd2;
        angle_low <= (job_angle[10:7] == 4'd0) ? 2'd1 : 2'd0;
        angle_high <= (job_angle[10:7] == 4'd15) ? 2'd1 : 2'd2;
        row_step <= (job_ratio[10:6] == 5'd0) ? 2'd1 : 2'd0;
        angle_step <= (job_angle[10:7] == 4'd0) ? 2'd1 : 2'd0;
        probe <= '0;
        key_tag <= key_tag + 2'd1;
      end
    end
  end

  // address and tag follow the generator, and count only with a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tri_addr <= '0;
      read_tag.key_tag <= '0;
      read_tag.side <= 1'b0;
      read_tag.key <= '0;
      read_tag.slot <= '0;
      read_tag.probe <= '0;
      read_tag.row_step <= '0;
      read_tag.angle_step <= '0;
    end else begin
      tri_addr <= key + 9'(probe);
      read_tag.key_tag <= key_tag;
      read_tag.side <= side;
      read_tag.key <= key;
      read_tag.slot <= key + 9'(probe);
      read_tag.probe <= probe;
      read_tag.row_step <= row_step;
      read_tag.angle_step <= angle_step;
    end
  end

  // register the slot before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_tag <= '0;
      slot_tag <= '0;
    end else begin
      data_tag <= read_tag;
      data_tag.valid <= read_tag.valid && !clear
                        && !(key_end && read_tag.key_tag == slot_tag.key_tag);
      slot_tag <= data_tag;
      slot_tag.valid <= data_tag.valid && !clear
                        && !(key_end && data_tag.key_tag == slot_tag.key_tag);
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

  assign slot_context = context_q[slot_tag.side];
  assign ratio_difference = {1'b0, slot_context.ratio} - {1'b0, slot_low[22:12]};
  assign angle_difference = {1'b0, slot_context.angle} - {1'b0, slot_low[11:1]};
  assign ratio_distance = ratio_difference[11] ? 11'(-ratio_difference) : ratio_difference[10:0];
  assign angle_distance = angle_difference[11] ? 11'(-angle_difference) : angle_difference[10:0];
  assign candidate_found = slot_tag.valid && slot_high[31] && slot_high[30:22] == slot_tag.key
                           && ratio_distance <= 11'(tolerance_ratio)
                           && angle_distance <= 11'(tolerance_angle);

  // candidate queue
  logic [58:0] fifo [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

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
      if (candidate_found) begin
        fifo[write_pointer] <= {slot_context.index, slot_high[21:13], slot_high[12:4],
                                slot_low[31:23], slot_tag.slot, slot_tag.probe,
                                slot_tag.row_step, slot_tag.angle_step, slot_context.radius_bins};
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (candidate_pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_W'(candidate_found) - COUNT_W'(candidate_pop);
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
