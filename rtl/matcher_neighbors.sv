module matcher_neighbors (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      start,
  input  logic [8:0]                count,

  // detection list
  output logic                      list_rd,
  output logic [7:0]                list_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               list_data,
  // verilator lint_on UNUSEDSIGNAL

  // one crater with its two nearest neighbours
  output logic                      crater_valid,
  output logic [7:0]                crater_index,
  output logic [cdm_pkg::BIN_W-1:0] crater_bin,
  output logic [21:0]               near_offset,
  output logic [20:0]               near_distance,
  output logic [cdm_pkg::BIN_W-1:0] near_bin,
  output logic [21:0]               far_offset,
  output logic [20:0]               far_distance,
  output logic [cdm_pkg::BIN_W-1:0] far_bin,
  input  logic                      crater_take,

  output logic                      finished
);

  localparam int BATCH = 4;
  localparam int BIN_W = cdm_pkg::BIN_W;

  // the list entry's bin runs from bit 11 down
  localparam int BIN_LOW = 12 - BIN_W;

  typedef struct packed {
    logic [10:0] dx;
    logic [10:0] dy;
  } offset_t;

  // an empty place has the distance 2^21 - 1, above any real one
  typedef struct packed {
    logic [20:0]      near_distance;
    offset_t          near_offset;
    logic [BIN_W-1:0] near_bin;
    logic [20:0]      far_distance;
    offset_t          far_offset;
    logic [BIN_W-1:0] far_bin;
  } pair_t;

  typedef struct packed {
    logic       valid;
    logic       preload;
    logic [1:0] member;
    logic [7:0] index;
    logic [5:0] batch;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] batch;
    logic       first;
    logic       last;
  } step_t;

  // four centers of a batch, then the whole list
  logic       reading;
  logic       preload;
  logic [1:0] member;
  logic [7:0] index;
  logic [5:0] batch;
  logic [5:0] last_batch;
  logic [7:0] last_index;
  logic       hold_full;
  logic       read_now;
  logic       index_last;

  assign last_batch = 6'((count - 9'd1) >> 2);
  assign last_index = 8'(count - 9'd1);
  assign index_last = index == last_index;

  // the last read of a batch waits until the previous result has been taken
  assign read_now = reading && (preload || !index_last || !hold_full);

  tag_t read_tag;
  tag_t data_tag;
  tag_t entry_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      preload <= 1'b0;
      member <= '0;
      index <= '0;
      batch <= '0;
      list_rd <= 1'b0;
      list_addr <= '0;
      read_tag <= '0;
    end else if (clear) begin
      reading <= start;
      preload <= 1'b1;
      member <= '0;
      index <= '0;
      batch <= '0;
      list_rd <= 1'b0;
      read_tag <= '0;
    end else begin
      list_rd <= read_now;
      read_tag.valid <= read_now;
      if (read_now) begin
        list_addr <= preload ? {batch, member} : index;
        read_tag.preload <= preload;
        read_tag.member <= member;
        read_tag.index <= index;
        read_tag.batch <= batch;
        read_tag.first <= !preload && index == '0;
        read_tag.last <= !preload && index_last;
        if (preload) begin
          member <= member + 2'd1;
          if (member == 2'(BATCH - 1)) begin
            preload <= 1'b0;
            index <= '0;
          end
        end else if (index_last) begin
          preload <= 1'b1;
          member <= '0;
          batch <= batch + 6'd1;
          if (batch == last_batch) begin
            reading <= 1'b0;
          end
        end else begin
          index <= index + 8'd1;
        end
      end
    end
  end

  // register the list word before any logic
  logic [31:BIN_LOW] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_tag <= '0;
      entry_tag <= '0;
    end else if (clear) begin
      data_tag <= '0;
      entry_tag <= '0;
    end else begin
      data_tag <= read_tag;
      entry_tag <= data_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= list_data[31:BIN_LOW];
    end
  end

  // offsets from the four centers
  logic [9:0]       entry_x;
  logic [9:0]       entry_y;
  logic [BIN_W-1:0] entry_bin;

  assign entry_x = {entry[24:18], entry[14:12]};
  assign entry_y = {entry[31:25], entry[17:15]};
  assign entry_bin = entry[11:BIN_LOW];

  logic [9:0]       center_x [BATCH];
  logic [9:0]       center_y [BATCH];
  logic [BIN_W-1:0] center_bin [BATCH];

  step_t            offset_tag;
  offset_t          offset [BATCH];
  logic [BATCH-1:0] offset_self;
  logic [BIN_W-1:0] offset_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_tag.valid <= 1'b0;
    end else begin
      offset_tag.valid <= entry_tag.valid && !entry_tag.preload && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < BATCH; m++) begin
        center_x[m] <= '0;
        center_y[m] <= '0;
        center_bin[m] <= '0;
        offset[m] <= '0;
      end
      offset_tag.batch <= '0;
      offset_tag.first <= 1'b0;
      offset_tag.last <= 1'b0;
      offset_self <= '0;
      offset_bin <= '0;
    end else begin
      if (entry_tag.valid && entry_tag.preload) begin
        center_x[entry_tag.member] <= entry_x;
        center_y[entry_tag.member] <= entry_y;
        center_bin[entry_tag.member] <= entry_bin;
      end
      offset_tag.batch <= entry_tag.batch;
      offset_tag.first <= entry_tag.first;
      offset_tag.last <= entry_tag.last;
      offset_bin <= entry_bin;
      for (int m = 0; m < BATCH; m++) begin
        offset[m].dx <= {1'b0, entry_x} - {1'b0, center_x[m]};
        offset[m].dy <= {1'b0, entry_y} - {1'b0, center_y[m]};
        offset_self[m] <= entry_tag.index == {entry_tag.batch, 2'(m)};
      end
    end
  end

  // squares
  function automatic logic [9:0] magnitude(input logic [10:0] value);
    return value[10] ? 10'(-value) : value[9:0];
  endfunction

  step_t            square_tag;
  offset_t          square_offset [BATCH];
  logic [19:0]      square_x [BATCH];
  logic [19:0]      square_y [BATCH];
  logic [BATCH-1:0] square_self;
  logic [BIN_W-1:0] square_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_tag.valid <= 1'b0;
    end else begin
      square_tag.valid <= offset_tag.valid && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < BATCH; m++) begin
        square_offset[m] <= '0;
        square_x[m] <= '0;
        square_y[m] <= '0;
      end
      square_tag.batch <= '0;
      square_tag.first <= 1'b0;
      square_tag.last <= 1'b0;
      square_self <= '0;
      square_bin <= '0;
    end else begin
      square_tag.batch <= offset_tag.batch;
      square_tag.first <= offset_tag.first;
      square_tag.last <= offset_tag.last;
      square_self <= offset_self;
      square_bin <= offset_bin;
      for (int m = 0; m < BATCH; m++) begin
        square_offset[m] <= offset[m];
        square_x[m] <= magnitude(offset[m].dx) * magnitude(offset[m].dx);
        square_y[m] <= magnitude(offset[m].dy) * magnitude(offset[m].dy);
      end
    end
  end

  // distance and the two nearest, lower index first on a tie
  pair_t            best [BATCH];
  pair_t            best_next [BATCH];
  logic [BIN_W-1:0] best_center_bin [BATCH];
  logic [20:0]      distance [BATCH];

  always_comb begin
    for (int m = 0; m < BATCH; m++) begin
      pair_t base;
      distance[m] = {1'b0, square_x[m]} + {1'b0, square_y[m]};
      base = best[m];
      if (square_tag.first) begin
        base.near_distance = '1;
        base.far_distance = '1;
      end
      best_next[m] = base;
      if (!square_self[m]) begin
        if (distance[m] < base.near_distance) begin
          best_next[m].far_distance = base.near_distance;
          best_next[m].far_offset = base.near_offset;
          best_next[m].far_bin = base.near_bin;
          best_next[m].near_distance = distance[m];
          best_next[m].near_offset = square_offset[m];
          best_next[m].near_bin = square_bin;
        end else if (distance[m] < base.far_distance) begin
          best_next[m].far_distance = distance[m];
          best_next[m].far_offset = square_offset[m];
          best_next[m].far_bin = square_bin;
        end
      end
    end
  end

  // result of a whole batch, held for the geometry
  pair_t            hold [BATCH];
  logic [BIN_W-1:0] hold_bin [BATCH];
  logic [5:0]       hold_batch;
  logic [1:0]       hold_member;
  logic [1:0]       hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < BATCH; m++) begin
        best[m] <= '0;
        best_center_bin[m] <= '0;
        hold[m] <= '0;
        hold_bin[m] <= '0;
      end
      hold_full <= 1'b0;
      hold_batch <= '0;
      hold_member <= '0;
      hold_last <= '0;
    end else if (clear) begin
      hold_full <= 1'b0;
    end else begin
      if (square_tag.valid) begin
        for (int m = 0; m < BATCH; m++) begin
          best[m] <= best_next[m];
        end
        if (square_tag.first) begin
          for (int m = 0; m < BATCH; m++) begin
            best_center_bin[m] <= center_bin[m];
          end
        end
      end

      if (square_tag.valid && square_tag.last) begin
        for (int m = 0; m < BATCH; m++) begin
          hold[m] <= best_next[m];
          hold_bin[m] <= best_center_bin[m];
        end
        hold_full <= 1'b1;
        hold_batch <= square_tag.batch;
        hold_member <= '0;
        hold_last <= (square_tag.batch == last_batch) ? 2'(count - 9'd1) : 2'(BATCH - 1);
      end else if (crater_take) begin
        hold_member <= hold_member + 2'd1;
        if (hold_member == hold_last) begin
          hold_full <= 1'b0;
        end
      end
    end
  end

  assign crater_valid = hold_full;
  assign crater_index = {hold_batch, hold_member};
  assign crater_bin = hold_bin[hold_member];
  assign near_offset = hold[hold_member].near_offset;
  assign near_distance = hold[hold_member].near_distance;
  assign near_bin = hold[hold_member].near_bin;
  assign far_offset = hold[hold_member].far_offset;
  assign far_distance = hold[hold_member].far_distance;
  assign far_bin = hold[hold_member].far_bin;

  assign finished = !reading && !read_tag.valid && !data_tag.valid && !entry_tag.valid
                    && !offset_tag.valid && !square_tag.valid && !hold_full;

endmodule
