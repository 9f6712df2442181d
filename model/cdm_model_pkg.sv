package cdm_model_pkg;

  import cdm_pkg::*;

  localparam int DIRECTIONS = 64;
  localparam int BANKS = 2;
  localparam int RATIO_MAX = 2047;
  localparam int ANGLE_Q_MAX = 1023;

  class cdm_frame_model;

    int width;
    int height;
    int threshold;
    int bank;
    logic [31:0] table_words[NUM_PARTS][DIRECTIONS][BANKS];

    byte unsigned counts[TOTAL_BINS][ROWS][COLS];
    int votes_applied;
    int votes_dropped;
    int bin_applied[TOTAL_BINS];
    int bin_dropped[TOTAL_BINS];

    // results of finish
    int last_row;
    bit finished;
    bit hit_flags[TOTAL_BINS][ROWS][COLS];
    logic [13:0] hit_fields[TOTAL_BINS][ROWS][COLS];
    logic [31:0] detections[$];
    int kept_count[ROWS][COLS];
    int kept_bin[ROWS][COLS];

    function new();
      width = 1024;
      height = 1024;
      threshold = 16;
      bank = 0;
      foreach (table_words[part, dir, table_bank]) begin
        table_words[part][dir][table_bank] = '0;
      end
      start_frame();
    endfunction

    function void configure(int width, int height, int threshold, int bank);
      this.width = width;
      this.height = height;
      this.threshold = threshold;
      this.bank = bank;
    endfunction

    function void set_table_word(int part, int dir, int bank, logic [31:0] word);
      table_words[part][dir][bank] = word;
    endfunction

    function logic [31:0] table_word(int part, int dir, int bank);
      return table_words[part][dir][bank];
    endfunction

    function void start_frame();
      foreach (counts[bin, row, col]) begin
        counts[bin][row][col] = 0;
        hit_flags[bin][row][col] = 0;
        hit_fields[bin][row][col] = '0;
      end
      foreach (bin_applied[bin]) begin
        bin_applied[bin] = 0;
        bin_dropped[bin] = 0;
      end
      votes_applied = 0;
      votes_dropped = 0;
      last_row = -1;
      finished = 0;
      detections.delete();
    endfunction

    // signed offsets of one bin from the active bank
    function int offset_x(int bin, int dir);
      logic [31:0] word;
      word = table_words[bin / NUM_BINS][dir][bank];
      return int'($signed(word[16 * (bin % NUM_BINS) +: 8]));
    endfunction

    function int offset_y(int bin, int dir);
      logic [31:0] word;
      word = table_words[bin / NUM_BINS][dir][bank];
      return int'($signed(word[16 * (bin % NUM_BINS) + 8 +: 8]));
    endfunction

    // whether the vote of one bin for this pixel is applied
    function bit vote_applies(int bin, int x, int y, int dir);
      int dx;
      int dy;
      dx = offset_x(bin, dir);
      dy = offset_y(bin, dir);
      if (dy < -MAX_DY || dy > MAX_DY) begin
        return 0;
      end
      if (x + dx < 0 || x + dx > width - 1) begin
        return 0;
      end
      if (y + dy < 0 || y + dy > height - 1) begin
        return 0;
      end
      return 1;
    endfunction

    // a pixel with x or y outside the frame is dropped without votes
    function void add_pixel(int x, int y, bit edge_flag, int dir);
      int row;
      int col;
      if (!edge_flag || x < 0 || x >= width || y < 0 || y >= height) begin
        return;
      end
      for (int bin = 0; bin < TOTAL_BINS; bin++) begin
        if (vote_applies(bin, x, y, dir)) begin
          row = (y + offset_y(bin, dir)) >> CELL_SHIFT;
          col = (x + offset_x(bin, dir)) >> CELL_SHIFT;
          if (counts[bin][row][col] != 255) begin
            counts[bin][row][col] = counts[bin][row][col] + 1;
          end
          votes_applied++;
          bin_applied[bin]++;
        end else begin
          votes_dropped++;
          bin_dropped[bin]++;
        end
      end
    endfunction

    // count as a retire pass sees it
    function int count_at(int bin, int row, int col);
      if (row < 0 || row > last_row || row >= ROWS || col < 0 || col >= COLS) begin
        return 0;
      end
      return counts[bin][row][col];
    endfunction

    function int sub_cell(int low_side, int middle, int high_side);
      int total;
      int position;
      total = low_side + middle + high_side;
      position = 0;
      for (int j = -3; j <= 3; j++) begin
        if (8 * (high_side - low_side) >= j * total) begin
          position++;
        end
      end
      return position;
    endfunction

    static function bit beats(int count, int bin, int other_count, int other_bin);
      return count > other_count || (count == other_count && bin < other_bin);
    endfunction

    function void retire_bin(int bin);
      int limit;
      int upper;
      bit pending[COLS];
      int stored_upper[COLS];
      bit next_pending[COLS];
      int a[-1:COLS];
      int b[-1:COLS];
      limit = threshold > 1 ? threshold : 1;
      foreach (pending[col]) begin
        pending[col] = 0;
        stored_upper[col] = 0;
      end

      // passes with lower row 0 to last_row + 1
      for (int lower = 0; lower <= last_row + 1; lower++) begin
        upper = lower - 1;
        for (int col = -1; col <= COLS; col++) begin
          a[col] = count_at(bin, upper, col);
          b[col] = count_at(bin, lower, col);
        end

        // emit the upper row
        if (upper >= 0) begin
          for (int col = 0; col < COLS; col++) begin
            if (pending[col] && a[col] >= b[col - 1] && a[col] >= b[col] && a[col] >= b[col + 1]) begin
              hit_flags[bin][upper][col] = 1;
              hit_fields[bin][upper][col][13:6] = 8'(a[col]);
              hit_fields[bin][upper][col][5:3] = 3'(sub_cell(a[col - 1], a[col], a[col + 1]));
              hit_fields[bin][upper][col][2:0] = 3'(sub_cell(stored_upper[col], a[col], b[col]));
            end
          end
        end

        // mark the lower row
        for (int col = 0; col < COLS; col++) begin
          next_pending[col] = b[col] >= limit
                              && b[col] > a[col - 1]
                              && b[col] > a[col]
                              && b[col] > a[col + 1]
                              && b[col] > b[col - 1]
                              && b[col] >= b[col + 1];
          if (next_pending[col]) begin
            stored_upper[col] = a[col];
          end
        end
        pending = next_pending;
      end
    endfunction

    function void merge();
      int best_count[COLS];
      int best_bin[COLS];
      bit write;

      // best per column, then kept in its row
      for (int row = 0; row <= last_row; row++) begin
        for (int col = 0; col < COLS; col++) begin
          best_bin[col] = -1;
          best_count[col] = -1;
          for (int bin = 0; bin < TOTAL_BINS; bin++) begin
            if (hit_flags[bin][row][col] && beats(hit_fields[bin][row][col][13:6], bin, best_count[col], best_bin[col])) begin
              best_count[col] = hit_fields[bin][row][col][13:6];
              best_bin[col] = bin;
            end
          end
        end
        for (int col = 0; col < COLS; col++) begin
          kept_bin[row][col] = -1;
          kept_count[row][col] = -1;
          if (best_bin[col] < 0) begin
            continue;
          end
          if (col > 0 && best_bin[col - 1] >= 0 && !beats(best_count[col], best_bin[col], best_count[col - 1], best_bin[col - 1])) begin
            continue;
          end
          if (col < COLS - 1 && best_bin[col + 1] >= 0 && !beats(best_count[col], best_bin[col], best_count[col + 1], best_bin[col + 1])) begin
            continue;
          end
          kept_bin[row][col] = best_bin[col];
          kept_count[row][col] = best_count[col];
        end
      end

      // against the kept hits of the rows above and below
      for (int row = 0; row <= last_row; row++) begin
        for (int col = 0; col < COLS; col++) begin
          if (kept_bin[row][col] < 0) begin
            continue;
          end
          write = 1;
          for (int near_row = row - 1; near_row <= row + 1; near_row += 2) begin
            for (int near_col = col - 1; near_col <= col + 1; near_col++) begin
              if (near_row < 0 || near_row > last_row || near_col < 0 || near_col >= COLS) begin
                continue;
              end
              if (kept_bin[near_row][near_col] >= 0
                  && !beats(kept_count[row][col], kept_bin[row][col], kept_count[near_row][near_col], kept_bin[near_row][near_col])) begin
                write = 0;
              end
            end
          end
          if (write) begin
            detections.push_back(detection_word(kept_bin[row][col], row, col));
          end
        end
      end
    endfunction

    function logic [31:0] detection_word(int bin, int row, int col);
      logic [31:0] word;
      word = '0;
      word[31:25] = 7'(row);
      word[24:18] = 7'(col);
      word[17:15] = hit_fields[bin][row][col][2:0];
      word[14:12] = hit_fields[bin][row][col][5:3];
      word[11:9] = 3'(bin);
      word[7:0] = hit_fields[bin][row][col][13:6];
      return word;
    endfunction

    // rows below the last line's cell row are discarded
    function void finish(int last_line);
      last_row = last_line >> CELL_SHIFT;
      if (last_row > ROWS - 1) begin
        last_row = ROWS - 1;
      end
      foreach (hit_flags[bin, row, col]) begin
        hit_flags[bin][row][col] = 0;
        hit_fields[bin][row][col] = '0;
      end
      detections.delete();
      for (int bin = 0; bin < TOTAL_BINS; bin++) begin
        retire_bin(bin);
      end
      merge();
      finished = 1;
    endfunction

    function bit bin_hit(int bin, int row, int col, output int count, output int sx, output int sy);
      count = 0;
      sx = 0;
      sy = 0;
      if (bin < 0 || bin >= TOTAL_BINS || row < 0 || row >= ROWS || col < 0 || col >= COLS) begin
        return 0;
      end
      if (!hit_flags[bin][row][col]) begin
        return 0;
      end
      count = hit_fields[bin][row][col][13:6];
      sx = hit_fields[bin][row][col][5:3];
      sy = hit_fields[bin][row][col][2:0];
      return 1;
    endfunction

    // expected ret_data of one partition for one pair of columns
    function logic [RET_DATA_W-1:0] retire_beat(int part, int row, int pair);
      logic [RET_DATA_W-1:0] beat;
      int count;
      int sx;
      int sy;
      bit hit;
      beat = '0;
      for (int j = 0; j < 2; j++) begin
        for (int b = 0; b < NUM_BINS; b++) begin
          hit = bin_hit(NUM_BINS * part + b, row, 2 * pair + j, count, sx, sy);
          beat[(2 * j + b) * RET_FIELD_W +: RET_FIELD_W] = {hit, 8'(count), 3'(sx), 3'(sy)};
        end
      end
      return beat;
    endfunction

    // whether a row is emitted by some pass of the finished frame
    function bit row_emitted(int row);
      return finished && row >= 0 && row <= last_row;
    endfunction

    function int list_entries();
      return detections.size() < LIST_WORDS ? detections.size() : LIST_WORDS;
    endfunction

    function int detections_dropped();
      return detections.size() > LIST_WORDS ? detections.size() - LIST_WORDS : 0;
    endfunction

  endclass

  class cdm_match_model;

    logic [31:0] tri_lo[CATALOG_WORDS];
    logic [31:0] tri_hi[CATALOG_WORDS];
    logic [31:0] crater[CATALOG_WORDS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tri_lo[slot]) begin
        tri_lo[slot] = '0;
        tri_hi[slot] = '0;
        crater[slot] = '0;
      end
    endfunction

    function void set_crater(int index, int radius_class);
      crater[index] = {1'b1, 28'd0, 3'(radius_class)};
    endfunction

    static function longint position_x(logic [31:0] entry);
      return 8 * longint'(entry[24:18]) + longint'(entry[14:12]);
    endfunction

    static function longint position_y(logic [31:0] entry);
      return 8 * longint'(entry[31:25]) + longint'(entry[17:15]);
    endfunction

    static function longint distance(logic [31:0] first, logic [31:0] second);
      longint dx;
      longint dy;
      dx = position_x(first) - position_x(second);
      dy = position_y(first) - position_y(second);
      return dx * dx + dy * dy;
    endfunction

    // a zero divisor saturates the quotient
    function void triangle(logic [31:0] list[$], int n, int i, output int n1, output int n2, output int fr, output int fa);
      longint d;
      longint d1;
      longint d2;
      longint dot;
      longint q;
      n1 = -1;
      n2 = -1;
      d1 = 0;
      d2 = 0;

      // two nearest neighbors
      for (int j = 0; j < n; j++) begin
        if (j == i) begin
          continue;
        end
        d = distance(list[i], list[j]);
        if (n1 < 0 || d < d1) begin
          n2 = n1;
          d2 = d1;
          n1 = j;
          d1 = d;
        end else if (n2 < 0 || d < d2) begin
          n2 = j;
          d2 = d;
        end
      end

      if (n2 < 0) begin
        fr = 0;
        fa = 0;
        return;
      end

      // side ratio and angle code
      if (d2 == 0) begin
        fr = RATIO_MAX;
      end else begin
        fr = int'((2048 * d1) / d2 > RATIO_MAX ? RATIO_MAX : (2048 * d1) / d2);
      end
      dot = (position_x(list[n1]) - position_x(list[i])) * (position_x(list[n2]) - position_x(list[i]))
            + (position_y(list[n1]) - position_y(list[i])) * (position_y(list[n2]) - position_y(list[i]));
      if (d1 * d2 == 0) begin
        q = ANGLE_Q_MAX;
      end else begin
        q = (1024 * dot * dot) / (d1 * d2);
        if (q > ANGLE_Q_MAX) begin
          q = ANGLE_Q_MAX;
        end
      end
      fa = dot >= 0 ? 1024 + int'(q) : 1023 - int'(q);
    endfunction

    function bit insert_triangle(int key, int a, int b, int c, int fr, int fa);
      int slot;
      for (int p = 0; p < PROBE_DEPTH; p++) begin
        slot = (key + p) % CATALOG_WORDS;
        if (!tri_hi[slot][31]) begin
          tri_hi[slot] = {1'b1, 9'(key), 9'(a), 9'(b), 4'd0};
          tri_lo[slot] = {9'(c), 11'(fr), 11'(fa), 1'b0};
          return 1;
        end
      end
      return 0;
    endfunction

    function bit class_fits(int index, int bin);
      int radius_class;
      if (!crater[index][31]) begin
        return 0;
      end
      radius_class = crater[index][2:0];
      return radius_class - bin <= 1 && bin - radius_class <= 1;
    endfunction

    function void run(logic [31:0] list[$], int n, int tol_ratio, int tol_angle, ref logic [31:0] records[$]);
      int n1;
      int n2;
      int fr;
      int fa;
      int kr;
      int ka;
      int key;
      int slot;
      int fr_slot;
      int fa_slot;
      int crater_a;
      int crater_b;
      int crater_c;
      logic [31:0] record;
      records.delete();
      if (n < 3) begin
        return;
      end
      for (int i = 0; i < n; i++) begin
        triangle(list, n, i, n1, n2, fr, fa);
        kr = fr >> 6;
        ka = fa >> 7;

        // probe order: ratio outer, angle inner
        for (int r = kr - 1; r <= kr + 1; r++) begin
          if (r < 0 || r > 31) begin
            continue;
          end
          for (int a = ka - 1; a <= ka + 1; a++) begin
            if (a < 0 || a > 15) begin
              continue;
            end
            key = 16 * r + a;
            for (int p = 0; p < PROBE_DEPTH; p++) begin
              slot = (key + p) % CATALOG_WORDS;
              if (!tri_hi[slot][31]) begin
                break;
              end
              if (int'(tri_hi[slot][30:22]) != key) begin
                continue;
              end
              crater_a = tri_hi[slot][21:13];
              crater_b = tri_hi[slot][12:4];
              crater_c = tri_lo[slot][31:23];
              fr_slot = tri_lo[slot][22:12];
              fa_slot = tri_lo[slot][11:1];
              if (fr - fr_slot > tol_ratio || fr_slot - fr > tol_ratio) begin
                continue;
              end
              if (fa - fa_slot > tol_angle || fa_slot - fa > tol_angle) begin
                continue;
              end
              if (!class_fits(crater_a, list[i][11:9]) || !class_fits(crater_b, list[n1][11:9]) || !class_fits(crater_c, list[n2][11:9])) begin
                continue;
              end
              record = '0;
              record[31:24] = 8'(i);
              record[23:15] = 9'(crater_a);
              record[14:6] = 9'(slot);
              record[5:4] = 2'(p);
              record[3:2] = 2'(r - kr + 1);
              record[1:0] = 2'(a - ka + 1);
              records.push_back(record);
            end
          end
        end
      end
    endfunction

  endclass

endpackage
