package cdm_model_pkg;

  import cdm_pkg::*;

  localparam int DIRECTIONS = 64;
  localparam int BANKS = 2;
  localparam int RATIO_MAX = 2047;
  localparam int ANGLE_Q_MAX = 1023;
  localparam int ANGLE_MAX = 2047;

  // table words of one direction and bank, two bins each
  localparam int TABLE_HALVES = (NUM_BINS + 1) / 2;
  localparam int ENTRY_W = 16 * NUM_BINS;

  // bin field of a list entry, from bit 11 down
  localparam int BIN_LOW = 12 - BIN_W;

  // ID tells firmware which catalog format to write, and a catalog's classes follow the bin count
`ifdef CDM_MATCH_RULES_1_0
  localparam logic [31:0] CATALOG_ID = 32'h43444D31;
`else
  localparam logic [31:0] CATALOG_ID = NUM_BINS == 1 ? 32'h43444D34 : NUM_BINS == 3 ? 32'h43444D33 : 32'h43444D32;
`endif

  function automatic int bin_of(logic [31:0] entry);
    return int'(entry[BIN_LOW +: BIN_W]);
  endfunction

  // bits of a table word that carry offsets, since those of an absent bin read 0
  function automatic logic [31:0] table_word_mask(int half);
    return 2 * half + 1 < NUM_BINS ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  class cdm_frame_model;

    int width;
    int height;
    int threshold;
    int bank;
    logic [ENTRY_W-1:0] table_entries[NUM_PARTS][DIRECTIONS][BANKS];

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
      foreach (table_entries[part, dir, table_bank]) begin
        table_entries[part][dir][table_bank] = '0;
      end
      start_frame();
    endfunction

    function void configure(int width, int height, int threshold, int bank);
      this.width = width;
      this.height = height;
      this.threshold = threshold;
      this.bank = bank;
    endfunction

    // half h of an entry holds bins 2h and 2h+1
    function void set_table_word(int part, int dir, int bank, logic [31:0] word, int half = 0);
      for (int lane = 2 * half; lane < 2 * half + 2 && lane < NUM_BINS; lane++) begin
        table_entries[part][dir][bank][16 * lane +: 16] = word[16 * (lane % 2) +: 16];
      end
    endfunction

    function logic [31:0] table_word(int part, int dir, int bank, int half = 0);
      logic [31:0] word;
      word = '0;
      for (int lane = 2 * half; lane < 2 * half + 2 && lane < NUM_BINS; lane++) begin
        word[16 * (lane % 2) +: 16] = table_entries[part][dir][bank][16 * lane +: 16];
      end
      return word;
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
      logic [ENTRY_W-1:0] entry;
      entry = table_entries[bin / NUM_BINS][dir][bank];
      return int'($signed(entry[16 * (bin % NUM_BINS) +: 8]));
    endfunction

    function int offset_y(int bin, int dir);
      logic [ENTRY_W-1:0] entry;
      entry = table_entries[bin / NUM_BINS][dir][bank];
      return int'($signed(entry[16 * (bin % NUM_BINS) + 8 +: 8]));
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
      word[BIN_LOW +: BIN_W] = BIN_W'(bin);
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

    // expected ret_data of one partition for one pair of columns, the bins of a column side by side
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
          beat[(NUM_BINS * j + b) * RET_FIELD_W +: RET_FIELD_W] = {hit, 8'(count), 3'(sx), 3'(sy)};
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
    bit swapped_classes;

    // work of the last run, in the terms of the matcher time
    longint slot_reads;
    longint candidates;
    longint last_batch_candidates;
    longint detection_cycles;

    function new();
      swapped_classes = 1;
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
      crater[index] = '0;
      crater[index][31] = 1'b1;
      crater[index][BIN_W-1:0] = BIN_W'(radius_class);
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

    static function longint isqrt(longint value);
      longint root;
      longint trial;
      root = 0;
      for (int b = 20; b >= 0; b--) begin
        trial = root | (longint'(1) << b);
        if (trial * trial <= value) begin
          root = trial;
        end
      end
      return root;
    endfunction

    // ratio of distances from release 1.1 on, of squared distances before
    static function int ratio_code(longint d1, longint d2);
      longint ratio;
      if (d2 == 0) begin
        return RATIO_MAX;
      end
`ifdef CDM_MATCH_RULES_1_0
      ratio = (2048 * d1) / d2;
`else
      ratio = isqrt((d1 << 22) / d2);
`endif
      return int'(ratio > RATIO_MAX ? RATIO_MAX : ratio);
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
      fr = ratio_code(d1, d2);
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

    // ratio rows of 32 codes from a ratio of 0.5 up, every lower ratio in row 0
    static function int ratio_row(int fr);
`ifdef CDM_MATCH_RULES_1_0
      return fr >> 6;
`else
      return (fr >> 5) > 32 ? (fr >> 5) - 32 : 0;
`endif
    endfunction

    static function int triangle_key(int fr, int fa);
      return 16 * ratio_row(fr) + (fa >> 7);
    endfunction

    static function int home_slot(int key);
`ifdef CDM_MATCH_RULES_1_0
      return key;
`else
      return (37 * key) % CATALOG_WORDS;
`endif
    endfunction

    static function int probe_slot(int key, int probe);
      return (home_slot(key) + probe) % CATALOG_WORDS;
    endfunction

    // keys in probe order: ratio rows ascending, angle columns ascending within a row
    static function void probed_keys(int fr, int fa, int tol_ratio, int tol_angle, ref int keys[$]);
      int first_row;
      int last_row;
      int first_column;
      int last_column;
      keys.delete();
`ifdef CDM_MATCH_RULES_1_0
      first_row = ratio_row(fr) > 0 ? ratio_row(fr) - 1 : 0;
      last_row = ratio_row(fr) < 31 ? ratio_row(fr) + 1 : 31;
      first_column = (fa >> 7) > 0 ? (fa >> 7) - 1 : 0;
      last_column = (fa >> 7) < 15 ? (fa >> 7) + 1 : 15;
`else
      first_row = ratio_row(fr > tol_ratio ? fr - tol_ratio : 0);
      last_row = ratio_row(fr + tol_ratio < RATIO_MAX ? fr + tol_ratio : RATIO_MAX);
      first_column = (fa > tol_angle ? fa - tol_angle : 0) >> 7;
      last_column = (fa + tol_angle < ANGLE_MAX ? fa + tol_angle : ANGLE_MAX) >> 7;
`endif
      for (int row = first_row; row <= last_row; row++) begin
        for (int column = first_column; column <= last_column; column++) begin
          keys.push_back(16 * row + column);
        end
      end
    endfunction

    // A triangle takes a free slot of its own four. From release 1.1 on, when all four are taken, a
    // chain of moves is sought depth first in probe order, each triangle moving within its own four.
    function bit insert_triangle(int key, int a, int b, int c, int fr, int fa);
      logic [31:0] moving_hi[$];
      logic [31:0] moving_lo[$];
      int next_probe[$];
      int path[$];
      bit seen[CATALOG_WORDS];
      int slot;
      int depth;
      moving_hi.push_back({1'b1, 9'(key), 9'(a), 9'(b), 4'd0});
      moving_lo.push_back({9'(c), 11'(fr), 11'(fa), 1'b0});
      for (int p = 0; p < PROBE_DEPTH; p++) begin
        slot = probe_slot(key, p);
        if (!tri_hi[slot][31]) begin
          tri_hi[slot] = moving_hi[0];
          tri_lo[slot] = moving_lo[0];
          return 1;
        end
      end
`ifdef CDM_MATCH_RULES_1_0
      return 0;
`else
      foreach (seen[index]) begin
        seen[index] = 0;
      end
      next_probe.push_back(0);
      while (moving_hi.size() > 0) begin
        depth = moving_hi.size() - 1;

        // no way on from this triangle
        if (next_probe[depth] == PROBE_DEPTH) begin
          void'(moving_hi.pop_back());
          void'(moving_lo.pop_back());
          void'(next_probe.pop_back());
          if (path.size() > 0) begin
            void'(path.pop_back());
          end
          continue;
        end
        slot = probe_slot(moving_hi[depth][30:22], next_probe[depth]);
        next_probe[depth]++;
        if (seen[slot]) begin
          continue;
        end
        seen[slot] = 1;
        path.push_back(slot);

        // a free slot ends the chain, and every triangle on it moves one step
        if (!tri_hi[slot][31]) begin
          for (int level = depth; level >= 0; level--) begin
            tri_hi[path[level]] = moving_hi[level];
            tri_lo[path[level]] = moving_lo[level];
          end
          return 1;
        end
        moving_hi.push_back(tri_hi[slot]);
        moving_lo.push_back(tri_lo[slot]);
        next_probe.push_back(0);
      end
      return 0;
`endif
    endfunction

    function bit class_fits(int index, int bin);
      int radius_class;
      if (!crater[index][31]) begin
        return 0;
      end
      radius_class = int'(crater[index][BIN_W-1:0]);
      return radius_class - bin <= 1 && bin - radius_class <= 1;
    endfunction

    // near-isosceles triangles may find their neighbors in either order
    function bit classes_pass(int slot, int bin_i, int bin_n1, int bin_n2, int tol_ratio);
      int crater_b;
      int crater_c;
      crater_b = tri_hi[slot][12:4];
      crater_c = tri_lo[slot][31:23];
      if (!class_fits(tri_hi[slot][21:13], bin_i)) begin
        return 0;
      end
      if (class_fits(crater_b, bin_n1) && class_fits(crater_c, bin_n2)) begin
        return 1;
      end
`ifdef CDM_MATCH_RULES_1_0
      return 0;
`else
      return swapped_classes && int'(tri_lo[slot][22:12]) >= RATIO_MAX - tol_ratio
             && class_fits(crater_b, bin_n2) && class_fits(crater_c, bin_n1);
`endif
    endfunction

    function void run(logic [31:0] list[$], int n, int tol_ratio, int tol_angle, ref logic [31:0] records[$]);
      int n1;
      int n2;
      int fr;
      int fa;
      int keys[$];
      int slot;
      int fr_slot;
      int fa_slot;
      int fr_error;
      int fa_error;
      int nearest;
      int last_batch;
      longint reads_before;
      longint candidates_before;
      logic [31:0] record;
      logic [31:0] best;
      records.delete();
      slot_reads = 0;
      candidates = 0;
      last_batch_candidates = 0;
      detection_cycles = 0;
      if (n < 3) begin
        return;
      end
      last_batch = 4 * ((n + 3) / 4 - 1);
      for (int i = 0; i < n; i++) begin
        triangle(list, n, i, n1, n2, fr, fa);
        probed_keys(fr, fa, tol_ratio, tol_angle, keys);
        nearest = -1;
        best = '0;
        reads_before = slot_reads;
        candidates_before = candidates;
        foreach (keys[k]) begin
          for (int p = 0; p < PROBE_DEPTH; p++) begin
            slot = probe_slot(keys[k], p);
            slot_reads++;
`ifdef CDM_MATCH_RULES_1_0
            if (!tri_hi[slot][31]) begin
              break;
            end
`endif
            if (!tri_hi[slot][31] || int'(tri_hi[slot][30:22]) != keys[k]) begin
              continue;
            end
            candidates++;
            if (i >= last_batch) begin
              last_batch_candidates++;
            end
            fr_slot = tri_lo[slot][22:12];
            fa_slot = tri_lo[slot][11:1];
            fr_error = fr > fr_slot ? fr - fr_slot : fr_slot - fr;
            fa_error = fa > fa_slot ? fa - fa_slot : fa_slot - fa;
            if (fr_error > tol_ratio || fa_error > tol_angle) begin
              continue;
            end
            if (!classes_pass(slot, bin_of(list[i]), bin_of(list[n1]), bin_of(list[n2]), tol_ratio)) begin
              continue;
            end
            record = '0;
            record[31:24] = 8'(i);
            record[23:15] = tri_hi[slot][21:13];
            record[14:6] = 9'(slot);
`ifdef CDM_MATCH_RULES_1_0
            record[5:4] = 2'(p);
            record[3:2] = 2'(keys[k] / 16 - ratio_row(fr) + 1);
            record[1:0] = 2'(keys[k] % 16 - fa / 128 + 1);
            records.push_back(record);
`else
            record[5:3] = 3'(fr_error >> 5);
            record[2:0] = 3'(fa_error >> 5);

            // the nearest passing candidate alone, the first found on a tie
            if (nearest < 0 || fr_error + 2 * fa_error < nearest) begin
              nearest = fr_error + 2 * fa_error;
              best = record;
            end
`endif
          end
        end
        if (nearest >= 0) begin
          records.push_back(best);
        end

        // a detection's slot reads with its end entry, its crater reads, or its geometry
        detection_cycles += longint'(max3(slot_reads - reads_before + 2, 3 * (candidates - candidates_before) + 3, 52));
      end
    endfunction

    static function longint max3(longint first, longint second, longint third);
      longint most;
      most = first > second ? first : second;
      return most > third ? most : third;
    endfunction

    // worst-case cycles from the start command to MATCH_DONE for the work of the last run of n
    // detections, with match_ready high
    function longint cycle_bound(int n);
      longint batches;
      longint bound;
      batches = (n + 3) / 4;
`ifdef CDM_MATCH_RULES_1_0
      bound = n + 3 * candidates + 70;
      if (batches * (n + 4) + 3 * last_batch_candidates + 66 > bound) begin
        bound = batches * (n + 4) + 3 * last_batch_candidates + 66;
      end
`else
      bound = n + detection_cycles + 72;
      if (batches * (n + 4) + 3 * last_batch_candidates + 68 > bound) begin
        bound = batches * (n + 4) + 3 * last_batch_candidates + 68;
      end
`endif
      return bound;
    endfunction

  endclass

endpackage
