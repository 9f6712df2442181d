diff -ruN a/tb/cdm_top_tb.sv b/tb/cdm_top_tb.sv
--- a/tb/cdm_top_tb.sv	2026-12-24 04:32:38.067756909 +0000
+++ b/tb/cdm_top_tb.sv	2026-12-24 04:32:53.440288348 +0000
@@ -45,7 +45,7 @@
   localparam logic [31:0] COMMAND_MATCH_START = 32'h1;
   localparam logic [31:0] COMMAND_MATCH_ABORT = 32'h2;
   localparam logic [31:0] COMMAND_BIST_START = 32'h4;
-  localparam logic [31:0] ID_VALUE = 32'h43444D31;
+  localparam logic [31:0] ID_VALUE = CATALOG_ID;
 
   // bench limits
   localparam real APB_PERIOD = 20.0;
@@ -97,6 +97,7 @@
   } ready_mode_t;
   ready_mode_t ready_mode = READY_RANDOM;
   logic [31:0] records_seen[$];
+  longint record_cycles[$];
   logic east_valid;
   logic east_ready;
   logic [31:0] east_data;
@@ -126,6 +127,11 @@
     end
   endfunction
 
+  function automatic void forget_records();
+    records_seen.delete();
+    record_cycles.delete();
+  endfunction
+
   function automatic int saturate16(int value);
     return value > 65535 ? 65535 : value;
   endfunction
@@ -194,6 +200,7 @@
     east_stalled = 0;
     if (rst_pix_n && east_valid === 1'b1 && east_ready) begin
       records_seen.push_back(east_data);
+      record_cycles.push_back(pix_cycle);
     end else if (rst_pix_n && east_valid === 1'b1) begin
       east_stalled = 1;
       east_stalled_data = east_data;
@@ -539,7 +546,7 @@
   task automatic start_frame_check();
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
     model_frame_start();
-    records_seen.delete();
+    forget_records();
   endtask
 
   task automatic send_frame(top_image image, cdm_frame_model model);
@@ -596,10 +603,6 @@
     write_reg(ADDR_LIST_COUNT, 32'(list.size()));
   endtask
 
-  function automatic int triangle_key(int fr, int fa);
-    return 16 * (fr >> 6) + (fa >> 7);
-  endfunction
-
   // catalog from a list
   function automatic int catalog_from_list(logic [31:0] list[$], int first_crater = 0);
     int n1;
@@ -613,7 +616,7 @@
     end
     foreach (list[index]) begin
       match_model.triangle(list, list.size(), index, n1, n2, fr, fa);
-      if (match_model.insert_triangle(triangle_key(fr, fa), first_crater + index, first_crater + n1, first_crater + n2, fr, fa)) begin
+      if (match_model.insert_triangle(match_model.triangle_key(fr, fa), first_crater + index, first_crater + n1, first_crater + n2, fr, fa)) begin
         inserted++;
       end
     end
@@ -692,6 +695,17 @@
         fail($sformatf("match record %0d is 0x%08h, model 0x%08h", index, records_seen[index], expected[index]));
       end
     end
+`ifndef CDM_MATCH_RULES_1_0
+
+    // one record per detection, in detection order
+    for (int index = 1; index < records_seen.size(); index++) begin
+      if (records_seen[index][31:24] <= records_seen[index - 1][31:24]) begin
+        fail($sformatf("match record %0d of detection %0d follows one of detection %0d", index, records_seen[index][31:24],
+                       records_seen[index - 1][31:24]));
+        break;
+      end
+    end
+`endif
     check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT");
   endtask
 
@@ -1271,6 +1285,7 @@
     logic [31:0] votes;
     logic [31:0] drops;
     int restarts;
+    logic [31:0] status;
     int dir;
     int runs;
     bit lines_done;
@@ -1344,6 +1359,7 @@
             restarts++;
           end
         end
+        read_reg(ADDR_STATUS, status);
         write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
       end
     join
@@ -1365,8 +1381,8 @@
     // records of repeated runs
     runs = restarts;
     $display("workload: %0d matcher restarts, %0d records, %0d per run", restarts, records_seen.size(), expected.size());
-    if (restarts < 1) begin
-      fail("the matcher never completed a full-list run during the workload");
+    if (restarts < 1 && !status[2]) begin
+      fail("the matcher neither completed a full-list run nor stayed busy through the workload");
     end
     for (int index = 0; index < records_seen.size(); index++) begin
       if (expected.size() == 0 || records_seen[index] !== expected[index % expected.size()]) begin
@@ -1754,7 +1770,7 @@
         check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE, "IRQ_STATUS after the longest flush");
         check_reg(ADDR_STATUS, 32'h3F, STATUS_FRAME_OPEN, "STATUS in a frame at the minimum gap");
         write_reg(ADDR_IRQ_STATUS, 32'hFF);
-        records_seen.delete();
+        forget_records();
       end
     join
     frame_model.finish(95);
@@ -1835,6 +1851,7 @@
     logic [31:0] second[$];
     logic [31:0] list[$];
     logic [31:0] irq;
+    longint bound;
 
     // seven peaks a row
     image = new(width, 584);
@@ -1860,9 +1877,14 @@
     full = scratch.detections[0:LIST_WORDS - 1];
     catalog_for(full);
     match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, first);
+    bound = match_model.cycle_bound(full.size());
+    $display("width %0d: the list takes at most %0d cycles, and the frames leave %0d", width, bound, 72 * width + 9088);
+    if (must_finish && bound > 72 * width + 9088) begin
+      fail($sformatf("width %0d: the bound of the list, %0d cycles, exceeds the time that the frames leave", width, bound));
+    end
     ready_mode = READY_HIGH;
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
+    forget_records();
     first_model = model_with_tables();
     send_frame(image, first_model);
     first_model.finish(583);
@@ -1894,6 +1916,64 @@
     ready_mode = READY_RANDOM;
   endtask
 
+  // List of 256 in which every detection probes the most keys at TOLERANCE 0x80FF and every slot read
+  // gives a passing candidate. The 64 rectangles of 32 x 50 px give every corner the codes (1310, 1024),
+  // so that each detection probes ratio rows 0 to 16 and angle columns 7 to 9, whose 51 runs of four
+  // slots are disjoint.
+  task automatic worst_case_catalog(output logic [31:0] list[$]);
+    int n1;
+    int n2;
+    int fr;
+    int fa;
+    int keys[$];
+    int slot;
+    int row;
+    int column;
+    int lowest;
+    int highest;
+    int fr_slot;
+    int fa_slot;
+    list.delete();
+    for (int corner = 0; corner < LIST_WORDS; corner++) begin
+      list.push_back(entry_at(128 * (corner / 4 % 8) + 20 + 32 * (corner % 2), 128 * (corner / 32) + 20 + 50 * (corner / 2 % 2),
+                              0, 40));
+    end
+    match_model.clear();
+    for (int index = 0; index < CATALOG_WORDS; index++) begin
+      match_model.set_crater(index, 0);
+    end
+    match_model.triangle(list, list.size(), 0, n1, n2, fr, fa);
+    match_model.probed_keys(fr, fa, 255, 128, keys);
+    $display("worst list: codes %0d and %0d, %0d keys", fr, fa, keys.size());
+    foreach (keys[k]) begin
+      row = keys[k] / 16;
+      column = keys[k] % 16;
+      for (int p = 0; p < PROBE_DEPTH; p++) begin
+        slot = match_model.probe_slot(keys[k], p);
+        if (match_model.tri_hi[slot][31]) begin
+          fail($sformatf("worst list: slot %0d lies in the runs of two probed keys", slot));
+        end
+
+        // codes of the key's own row and column, within the tolerance
+        lowest = fr - 255;
+        highest = fr + 255;
+        while (cdm_match_model::ratio_row(lowest) < row) begin
+          lowest++;
+        end
+        while (cdm_match_model::ratio_row(highest) > row) begin
+          highest--;
+        end
+        fr_slot = $urandom_range(highest, lowest);
+        lowest = fa - 128 > 128 * column ? fa - 128 : 128 * column;
+        highest = fa + 128 < 128 * column + 127 ? fa + 128 : 128 * column + 127;
+        fa_slot = $urandom_range(highest, lowest);
+        match_model.tri_hi[slot] = {1'b1, 9'(keys[k]), 9'(slot), 9'((slot + 1) % CATALOG_WORDS), 4'd0};
+        match_model.tri_lo[slot] = {9'((slot + 2) % CATALOG_WORDS), 11'(fr_slot), 11'(fa_slot), 1'b0};
+      end
+    end
+    load_catalog();
+  endtask
+
   // list_match
   task automatic test_list_match();
     top_image image;
@@ -1904,7 +1984,16 @@
     logic [31:0] data;
     longint start;
     longint length;
-    int boundary;
+    longint bound;
+    longint arrivals[$];
+    longint middle;
+    int target;
+    bit hold;
+    int n1;
+    int n2;
+    int fr;
+    int fa;
+    int edge_corners;
     watchdog_cycles = 1500000;
 
     // 320 isolated peaks
@@ -1925,45 +2014,156 @@
       fail("the full-list frame did not overfill the list");
     end
 
-    // narrowest width and below
+    // Narrowest width and below. A tolerance of 16 probes at most four keys, so that a list of 256 takes
+    // at most 16,900 cycles, which the frames of 109 pixels leave.
+`ifdef CDM_MATCH_RULES_1_0
     set_tolerance(255, 255);
+`else
+    set_tolerance(16, 16);
+`endif
     narrowest_case(109, 1);
     narrowest_case(108, 0);
-
-    // full-list match length
     tables[1].circles(0);
     load_table(tables[1], 1);
+
+`ifdef CDM_MATCH_RULES_1_0
+    // full-list match length
     random_full_list(full);
     void'(catalog_from_list(full));
     load_catalog();
     set_tolerance(255, 255);
+`else
+    // worst full list at TOLERANCE 0x80FF
+    worst_case_catalog(full);
+    set_tolerance(255, 128);
+`endif
     load_list(full);
     ready_mode = READY_HIGH;
     write_reg(ADDR_IRQ_ENABLE, IRQ_MATCH_DONE);
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
+    forget_records();
     write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
     start = pix_cycle;
-    wait (match_irq === 1'b1 || pix_cycle - start > 300000);
+    wait (match_irq === 1'b1 || pix_cycle - start > 400000);
     length = pix_cycle - start;
+    foreach (record_cycles[index]) begin
+      arrivals.push_back(record_cycles[index] - start);
+    end
     write_reg(ADDR_IRQ_ENABLE, 32'h0);
     drain_east();
     check_records(full, full.size());
+    bound = match_model.cycle_bound(full.size());
     $display("FIGURE full_list_match_cycles %0d", length);
+    $display("full list: %0d records, %0d slot reads, %0d candidates, bound %0d cycles", records_seen.size(),
+             match_model.slot_reads, match_model.candidates, bound);
+`ifdef CDM_MATCH_RULES_1_0
+    if (length > 16922) begin
+      fail($sformatf("a full list took %0d cycles, over the worst case of 16,922", length));
+    end
+`else
+    if (length > bound) begin
+      fail($sformatf("a full list took %0d cycles, over the bound of %0d", length, bound));
+    end
+    if (bound != 157768) begin
+      fail($sformatf("the worst list has a bound of %0d cycles, not the specification's 157,768", bound));
+    end
+    if (records_seen.size() != LIST_WORDS) begin
+      fail($sformatf("the worst list gave %0d records, one per detection expected", records_seen.size()));
+    end
+`endif
 
     // overrun below that length
-    boundary = int'(length / 72) - LINE_BLANK;
-    $display("width below the match length: %0d", boundary - 8);
-    overrun_case(full, boundary - 8, 1);
+`ifdef CDM_MATCH_RULES_1_0
+    overrun_case(full, int'(length / 72) - LINE_BLANK - 8, 1);
+`else
+    overrun_case(full, 256, 1);
+
+    // Aborts in the middle of a detection's probes, half way between two records of the run above. The
+    // record held for that detection is dropped, and those already in the east FIFO are delivered, which
+    // in every other round are all of them, since match_ready stays low until the abort.
+    load_list(full);
+    match_model.run(full, full.size(), tolerance_ratio, tolerance_angle, expected);
+    for (int round = 0; round < 6 && arrivals.size() >= 64; round++) begin
+      hold = round % 2 == 0;
+      target = hold ? 1 + $urandom_range(3) : 5 + $urandom_range(58);
+      middle = (arrivals[target - 1] + arrivals[target]) / 2;
+      ready_mode = hold ? READY_LOW : READY_HIGH;
+      write_reg(ADDR_IRQ_STATUS, 32'hFF);
+      forget_records();
+      write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
+      start = pix_cycle;
+      pix_wait(int'(middle - (pix_cycle - start)));
+      write_reg(ADDR_COMMAND, COMMAND_MATCH_ABORT);
+      ready_mode = READY_HIGH;
+      wait_status_clear(STATUS_MATCH_BUSY, 2000, "matcher aborted in a probe");
+      drain_east();
+      $display("abort in the probes of detection %0d, match_ready %0s: %0d records delivered", target,
+               hold ? "held low" : "high", records_seen.size());
+      if (records_seen.size() != target) begin
+        fail($sformatf("abort in the probes of detection %0d: %0d records delivered, expected %0d", target,
+                       records_seen.size(), target));
+      end
+      for (int index = 0; index < records_seen.size() && index < expected.size(); index++) begin
+        if (records_seen[index] !== expected[index]) begin
+          fail($sformatf("abort in the probes of detection %0d: record %0d is 0x%08h, model 0x%08h", target, index,
+                         records_seen[index], expected[index]));
+          break;
+        end
+      end
+      check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort in a probe");
+      check_reg(ADDR_IRQ_STATUS, IRQ_MATCH_DONE, 32'h0, "MATCH_DONE after an abort in a probe");
+    end
+
+    // the same list without a candidate, bound by its 52,224 slot reads alone
+    for (int slot = 0; slot < CATALOG_WORDS; slot++) begin
+      match_model.tri_hi[slot] = '0;
+    end
+    load_catalog();
+    checked_match(full, "the worst list without a candidate", length);
+    bound = match_model.cycle_bound(full.size());
+    $display("full list without a candidate: %0d cycles, bound %0d", length, bound);
+    if (length > bound || bound != 53064) begin
+      fail($sformatf("the full list without a candidate took %0d cycles against a bound of %0d, stated 53,064", length, bound));
+    end
+
+    // Sixteen of those rectangles leaned by one pixel, still without a candidate. Their obtuse corners
+    // get the angle code 1023, so that at TA = 128 the window ends on code 1151, the last of column 8.
+    // A window that reached a few codes further would read all of column 9 as well, 68 slots a corner,
+    // and only the time shows it.
+    short_list.delete();
+    for (int corner = 0; corner < 64; corner++) begin
+      short_list.push_back(entry_at(128 * (corner / 4 % 8) + 20 + 32 * (corner % 2) + corner / 2 % 2,
+                                    128 * (corner / 32) + 20 + 50 * (corner / 2 % 2), 0, 40));
+    end
+    edge_corners = 0;
+    foreach (short_list[index]) begin
+      match_model.triangle(short_list, short_list.size(), index, n1, n2, fr, fa);
+      if ((fa + tolerance_angle) % 128 >= 124 && fa + tolerance_angle < 15 * 128) begin
+        edge_corners++;
+      end
+    end
+    if (edge_corners != 32 || tolerance_angle[2]) begin
+      fail($sformatf("the leaned list has %0d windows ending just below a column edge at TA %0d, 32 expected",
+                     edge_corners, tolerance_angle));
+    end
+    load_list(short_list);
+    checked_match(short_list, "the leaned list", length);
+    bound = match_model.cycle_bound(short_list.size());
+    $display("leaned list: %0d cycles, %0d slot reads, bound %0d", length, match_model.slot_reads, bound);
+    if (length > bound) begin
+      fail($sformatf("the leaned list took %0d cycles against a bound of %0d", length, bound));
+    end
+`endif
     ready_mode = READY_RANDOM;
 
     // stalled matcher
+    random_full_list(full);
     short_list = full[0:23];
     load_matcher(short_list);
     match_model.run(short_list, short_list.size(), tolerance_ratio, tolerance_angle, expected);
     ready_mode = READY_LOW;
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
+    forget_records();
     write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
     pix_wait(4000);
     check_reg(ADDR_STATUS, STATUS_MATCH_BUSY, STATUS_MATCH_BUSY, "STATUS with match_ready held low");
@@ -1992,12 +2192,86 @@
     check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort");
   endtask
 
+  // crater within 8 px of a detection, or -1
+  function automatic int owner_of(top_image image, logic [31:0] entry);
+    real dx;
+    real dy;
+    int owner;
+    owner = -1;
+    foreach (image.craters[crater]) begin
+      dx = real'(match_model.position_x(entry)) - image.craters[crater].center_x;
+      dy = real'(match_model.position_y(entry)) - image.craters[crater].center_y;
+      if (dx * dx + dy * dy <= 64.0) begin
+        owner = crater;
+      end
+    end
+    return owner;
+  endfunction
+
+  // records whose crater A is not the crater of their detection
+  function automatic int wrong_records(top_image image, logic [31:0] list[$]);
+    int wrong;
+    wrong = 0;
+    foreach (records_seen[record]) begin
+      if (records_seen[record][31:24] >= list.size()
+          || owner_of(image, list[records_seen[record][31:24]]) != int'(records_seen[record][23:15])) begin
+        wrong++;
+      end
+    end
+    return wrong;
+  endfunction
+
+  // one match of the loaded list with match_ready high, checked against the model
+  task automatic checked_match(logic [31:0] list[$], string what, output longint length);
+    longint start;
+    ready_mode = READY_HIGH;
+    write_reg(ADDR_IRQ_ENABLE, IRQ_MATCH_DONE);
+    write_reg(ADDR_IRQ_STATUS, 32'hFF);
+    forget_records();
+    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
+    start = pix_cycle;
+    wait (match_irq === 1'b1 || pix_cycle - start > 400000);
+    length = pix_cycle - start;
+    if (match_irq !== 1'b1) begin
+      fail({"no MATCH_DONE of ", what});
+    end
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    drain_east();
+    check_records(list, list.size());
+    ready_mode = READY_RANDOM;
+  endtask
+
+  // Bench field 38 of the reference model, as drawn there (bin, then the draws of x and y out of 1,000).
+  // Its detection at (28,68) of bin 1 finds the neighbors of its crater swapped (design review, M3).
+  function automatic top_image swapped_field();
+    int draws[16][3];
+    int radius;
+    top_image image;
+    draws = '{'{5, 431, 439}, '{5, 104, 67}, '{2, 714, 474}, '{4, 931, 702}, '{0, 120, 790}, '{3, 270, 706},
+              '{0, 30, 941}, '{3, 818, 6}, '{1, 21, 542}, '{0, 548, 709}, '{0, 375, 48}, '{0, 684, 926},
+              '{2, 2, 38}, '{0, 812, 920}, '{3, 611, 215}, '{1, 164, 962}};
+    image = new(512, 128);
+    foreach (draws[index]) begin
+      radius = bin_radius(draws[index][0]);
+      image.add_crater(real'(radius + 2) + real'(draws[index][1]) / 1000.0 * real'(512 - 2 * radius - 5),
+                       real'(radius + 2) + real'(draws[index][2]) / 1000.0 * real'(127 - 2 * radius - 5), draws[index][0]);
+    end
+    return image;
+  endfunction
+
   // catalog
   task automatic test_catalog();
     top_image image;
+    scene_random draws;
     logic [31:0] list[$];
     logic [31:0] points[$];
+    logic [31:0] truth[$];
     int matched;
+    int wrong;
+    int records;
+    int wrong_total;
+    real rate;
+    real worst_rate;
     int n1;
     int n2;
     int fr;
@@ -2006,26 +2280,83 @@
     int inserted;
     int found;
     int decoys;
+    int index;
+    int crater;
     bit real_in[int];
     logic [31:0] expected[$];
-    longint start;
-    int length;
-    watchdog_cycles = 600000;
+    int row_first[32];
+    int row_last[32];
+    longint length;
+    int tolerances[6];
+    int wrapped;
+    watchdog_cycles = 1500000;
+
+    // Fields of 16 craters against a catalog of their rounded true centers. The circle tables make each
+    // crater vote in every bin as a ring of 6 px per bin apart, and a threshold of 24 keeps those rings
+    // out of the list.
     circle_tables(0);
+`ifdef CDM_MATCH_RULES_1_0
     set_tolerance(255, 255);
-    image = crater_image(512, 128, 16, 5, 0, 127);
+`else
+    set_tolerance(255, 128);
+`endif
+    worst_rate = 100.0;
+    records = 0;
+    wrong_total = 0;
+    for (int field = 1; field <= 4; field++) begin
+      draws = new(field);
+      image = crater_image(512, 128, 16, 5, 0, 127, draws);
+      crater_catalog(image);
+      program_frame(512, 128, 24, 0);
+      checked_frame(image, 1024, list);
+      matched = matched_craters(image, list);
+      wrong = wrong_records(image, list);
+      rate = 100.0 * real'(matched) / real'(image.craters.size());
+      worst_rate = rate < worst_rate ? rate : worst_rate;
+      records += records_seen.size();
+      wrong_total += wrong;
+      $display("catalog field %0d: %0d of %0d craters matched, %0d detections, %0d of %0d records wrong", field, matched,
+               image.craters.size(), list.size(), wrong, records_seen.size());
+      if (matched == 0) begin
+        fail($sformatf("no crater of catalog field %0d was matched", field));
+      end
+    end
+    $display("FIGURE match_rate_pct %0.1f", worst_rate);
+    $display("FIGURE wrong_record_pct %0.1f", records == 0 ? 0.0 : 100.0 * real'(wrong_total) / real'(records));
+
+`ifndef CDM_MATCH_RULES_1_0
+    // the near-isosceles case, matched only with the classes of its neighbors swapped
+    image = swapped_field();
     crater_catalog(image);
-
-    // the circle tables make each crater vote in every bin as a ring of 6 px per bin apart, and a
-    // threshold of 24 keeps those rings out of the list
-    program_frame(512, 128, 24, 0);
     checked_frame(image, 1024, list);
-    matched = matched_craters(image, list);
-    $display("FIGURE match_rate_pct %0d", image.craters.size() == 0 ? 0 : 100 * matched / image.craters.size());
-    $display("catalog: %0d of %0d craters matched, %0d detections", matched, image.craters.size(), list.size());
-    if (matched == 0) begin
-      fail("no crater of the field was matched");
+    index = -1;
+    foreach (list[entry]) begin
+      if (match_model.position_x(list[entry]) == 28 && match_model.position_y(list[entry]) == 68 && list[entry][11:9] == 1) begin
+        index = entry;
+      end
     end
+    if (index < 0) begin
+      fail("field 38 has no detection at (28,68) of bin 1");
+    end else begin
+      crater = owner_of(image, list[index]);
+      found = 0;
+      foreach (records_seen[record]) begin
+        found += records_seen[record][31:24] == 8'(index) && int'(records_seen[record][23:15]) == crater;
+      end
+      if (found != 1) begin
+        fail($sformatf("detection %0d at (28,68) has %0d records of its crater %0d", index, found, crater));
+      end
+      match_model.swapped_classes = 0;
+      match_model.run(list, list.size(), tolerance_ratio, tolerance_angle, expected);
+      match_model.swapped_classes = 1;
+      foreach (expected[record]) begin
+        if (expected[record][31:24] == 8'(index)) begin
+          fail("the detection at (28,68) matches without the swapped classes");
+        end
+      end
+      $display("swapped neighbors: detection %0d at (28,68) matched to its crater %0d", index, crater);
+    end
+`endif
 
     // decoys ahead of true triangles
     points.delete();
@@ -2033,25 +2364,25 @@
       points.push_back(entry_at(100 + $urandom_range(400), 100 + $urandom_range(400), $urandom_range(7), 40));
     end
     match_model.clear();
-    foreach (points[index]) begin
-      match_model.set_crater(index, points[index][11:9]);
-      match_model.set_crater(100 + index, (points[index][11:9] + 4) % 8);
+    foreach (points[point]) begin
+      match_model.set_crater(point, points[point][11:9]);
+      match_model.set_crater(100 + point, (points[point][11:9] + 4) % 8);
     end
     decoys = 0;
-    foreach (points[index]) begin
-      match_model.triangle(points, points.size(), index, n1, n2, fr, fa);
-      key = triangle_key(fr, fa);
-      if (index % 2 == 0) begin
-        decoys += match_model.insert_triangle(key, index, n1, n2, (fr + 700) % 2048, fa);
+    foreach (points[point]) begin
+      match_model.triangle(points, points.size(), point, n1, n2, fr, fa);
+      key = match_model.triangle_key(fr, fa);
+      if (point % 2 == 0) begin
+        decoys += match_model.insert_triangle(key, point, n1, n2, (fr + 700) % 2048, fa);
       end else begin
-        decoys += match_model.insert_triangle(key, 100 + index, n1, n2, fr, fa);
+        decoys += match_model.insert_triangle(key, 100 + point, n1, n2, fr, fa);
       end
     end
     inserted = 0;
-    foreach (points[index]) begin
-      match_model.triangle(points, points.size(), index, n1, n2, fr, fa);
-      if (match_model.insert_triangle(triangle_key(fr, fa), index, n1, n2, fr, fa)) begin
-        real_in[index] = 1;
+    foreach (points[point]) begin
+      match_model.triangle(points, points.size(), point, n1, n2, fr, fa);
+      if (match_model.insert_triangle(match_model.triangle_key(fr, fa), point, n1, n2, fr, fa)) begin
+        real_in[point] = 1;
         inserted++;
       end
     end
@@ -2059,15 +2390,15 @@
     set_tolerance(4, 4);
     load_list(points);
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
+    forget_records();
     write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
     wait_irq(IRQ_MATCH_DONE, 200000, "MATCH_DONE of the colliding catalog");
     drain_east();
     check_records(points, points.size());
     found = 0;
-    foreach (real_in[index]) begin
+    foreach (real_in[point]) begin
       foreach (records_seen[record]) begin
-        if (records_seen[record][31:24] == 8'(index) && records_seen[record][23:15] == 9'(index)) begin
+        if (records_seen[record][31:24] == 8'(point) && records_seen[record][23:15] == 9'(point)) begin
           found++;
           break;
         end
@@ -2078,15 +2409,29 @@
       fail($sformatf("%0d of %0d stored triangles found among colliding keys", found, inserted));
     end
 
-    // every slot holds a valid triangle keyed by its own address and within the
-    // tolerances, so that adjacent slots give different records
+    // every slot holds a valid triangle of the key whose home it is, with the codes of the middle of that
+    // key's row and column, so that adjacent slots give different records
+    foreach (row_first[row]) begin
+      row_first[row] = -1;
+    end
+    for (int code = 0; code <= RATIO_MAX; code++) begin
+      if (row_first[cdm_match_model::ratio_row(code)] < 0) begin
+        row_first[cdm_match_model::ratio_row(code)] = code;
+      end
+      row_last[cdm_match_model::ratio_row(code)] = code;
+    end
     match_model.clear();
-    for (int slot = 0; slot < CATALOG_WORDS; slot++) begin
-      match_model.tri_hi[slot] = {1'b1, 9'(slot), 9'(slot % 8), 9'd0, 4'd0};
-      match_model.tri_lo[slot] = {9'd0, 11'((slot >> 4) * 64 + 32), 11'((slot % 16) * 128 + 64), 1'b0};
+    for (int home = 0; home < CATALOG_WORDS; home++) begin
+      for (int slot_key = 0; slot_key < CATALOG_WORDS; slot_key++) begin
+        if (cdm_match_model::home_slot(slot_key) == home) begin
+          key = slot_key;
+        end
+      end
+      match_model.tri_hi[home] = {1'b1, 9'(key), 9'(home % 8), 9'd0, 4'd0};
+      match_model.tri_lo[home] = {9'd0, 11'((row_first[key / 16] + row_last[key / 16]) / 2), 11'((key % 16) * 128 + 64), 1'b0};
     end
-    for (int index = 0; index < 8; index++) begin
-      match_model.set_crater(index, 0);
+    for (int crater_index = 0; crater_index < 8; crater_index++) begin
+      match_model.set_crater(crater_index, 0);
     end
     load_catalog();
     points.delete();
@@ -2096,24 +2441,16 @@
     set_tolerance(255, 255);
     load_list(points);
     match_model.run(points, points.size(), tolerance_ratio, tolerance_angle, expected);
-    ready_mode = READY_HIGH;
-    write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
-    start = pix_cycle;
-    write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
-    wait_irq(IRQ_MATCH_DONE, 100000, "MATCH_DONE of a full catalog");
-    length = int'(pix_cycle - start);
-    drain_east();
-    check_records(points, points.size());
-    $display("full catalog: %0d records in about %0d cycles", records_seen.size(), length);
+    checked_match(points, "a full catalog", length);
+    $display("full catalog: %0d records in %0d cycles", records_seen.size(), length);
 
     // aborts while the matcher probes, after which only records already found may leave,
     // in every other round with records waiting in the east FIFO
     for (int round = 0; round < 32; round++) begin
       ready_mode = READY_HIGH;
-      records_seen.delete();
+      forget_records();
       write_reg(ADDR_COMMAND, COMMAND_MATCH_START);
-      pix_wait($urandom_range(length));
+      pix_wait($urandom_range(int'(length)));
       if (round % 2 == 1) begin
         ready_mode = READY_LOW;
         pix_wait($urandom_range(40));
@@ -2126,15 +2463,106 @@
       if (records_seen.size() > expected.size()) begin
         fail($sformatf("%0d records after an abort, more than the %0d of a whole run", records_seen.size(), expected.size()));
       end
-      for (int index = 0; index < records_seen.size() && index < expected.size(); index++) begin
-        if (records_seen[index] !== expected[index]) begin
-          fail($sformatf("abort %0d: record %0d is 0x%08h, model 0x%08h", round, index, records_seen[index], expected[index]));
+      for (int record = 0; record < records_seen.size() && record < expected.size(); record++) begin
+        if (records_seen[record] !== expected[record]) begin
+          fail($sformatf("abort %0d: record %0d is 0x%08h, model 0x%08h", round, record, records_seen[record], expected[record]));
           break;
         end
       end
       check_reg(ADDR_MATCH_COUNT, 32'hFFFF_FFFF, records_seen.size(), "MATCH_COUNT after an abort");
     end
     ready_mode = READY_RANDOM;
+
+`ifndef CDM_MATCH_RULES_1_0
+    // Craters at (307,302), (339,296) and (328,328) detected within 3 px move the ratio code of the first
+    // by 297, beyond any ratio tolerance, so its detection gets no record at any setting.
+    truth = '{entry_at(307, 302, 0, 0), entry_at(339, 296, 0, 0), entry_at(328, 328, 0, 0)};
+    points = '{entry_at(308, 300, 0, 40), entry_at(340, 299, 0, 40), entry_at(331, 331, 0, 40)};
+    catalog_for(truth);
+    load_list(points);
+    for (int ratio = 0; ratio < 256; ratio += 15) begin
+      for (int angle = 0; angle < 256; angle += 15) begin
+        match_model.run(points, points.size(), ratio, angle, expected);
+        foreach (expected[record]) begin
+          if (expected[record][31:24] == 0) begin
+            fail($sformatf("the model gives the detection at (308,300) a record at tolerance %0d/%0d", ratio, angle));
+          end
+        end
+      end
+    end
+    tolerances = '{16'h0808, 16'h80FF, 16'hFFFF, 16'hFF00, 16'h00FF, 16'h4040};
+    foreach (tolerances[setting]) begin
+      set_tolerance(tolerances[setting] % 256, tolerances[setting] / 256);
+      checked_match(points, "the triangle beyond the ratio tolerance", length);
+      foreach (records_seen[record]) begin
+        if (records_seen[record][31:24] == 0) begin
+          fail($sformatf("the detection at (308,300) has a record at TOLERANCE 0x%04h", tolerances[setting]));
+        end
+      end
+      $display("triangle beyond the ratio tolerance: %0d records at TOLERANCE 0x%04h, none of the detection at (308,300)",
+               records_seen.size(), tolerances[setting]);
+    end
+
+    // Keys 83, 166 and 249 have home slots 511, 510 and 509, so their runs wrap to slots 0 to 2. Seven
+    // triangles of those keys, three, two and two, compete for the six slots of the runs, and a chain of
+    // moves is needed to place the fifth. Each lies at the first corner of a lone triangle of craters.
+    begin
+      int shapes[7][4];
+      shapes = '{'{18, 2, -25, 18}, '{29, 3, -34, -36}, '{-11, 23, 40, -17}, '{31, -4, -13, 45}, '{-26, -12, -1, 43},
+                 '{-20, 21, -37, -12}, '{33, -3, 23, 38}};
+      points.delete();
+      for (int corner = 0; corner < 3; corner++) begin
+        foreach (shapes[shape]) begin
+          points.push_back(entry_at(100 + 200 * (shape % 5) + (corner == 0 ? 0 : shapes[shape][2 * corner - 2]),
+                                    150 + 250 * (shape / 5) + (corner == 0 ? 0 : shapes[shape][2 * corner - 1]), 0, 40));
+        end
+      end
+    end
+    match_model.clear();
+    inserted = catalog_from_list(points);
+    load_catalog();
+    load_list(points);
+    set_tolerance(255, 128);
+    checked_match(points, "runs past slot 511", length);
+    wrapped = 0;
+    foreach (records_seen[record]) begin
+      wrapped += records_seen[record][14:6] <= 2;
+    end
+    $display("runs past slot 511: %0d of %0d triangles stored, %0d records in slots 0 to 2", inserted, points.size(), wrapped);
+    if (inserted != points.size() - 1 || wrapped != 3) begin
+      fail($sformatf("runs past slot 511: %0d triangles stored and %0d records in slots 0 to 2, expected %0d and 3",
+                     inserted, wrapped, points.size() - 1));
+    end
+`endif
+
+    // Dense catalog of 256 craters of radius 8 to 56 px in 1,024 x 1,024, looked up with its own craters
+    // as the list. Radius 56 px takes class 7, the largest that the crater table holds.
+    draws = new(1001);
+    image = new(1024, 1024);
+    image.crater_field(LIST_WORDS, 8, 0, 1023, draws, 20000);
+    points.delete();
+    foreach (image.craters[dense]) begin
+      points.push_back(entry_at(round_real(image.craters[dense].center_x), round_real(image.craters[dense].center_y),
+                                image.craters[dense].bin < 7 ? image.craters[dense].bin : 7, 0));
+    end
+    match_model.clear();
+    inserted = catalog_from_list(points);
+    load_catalog();
+    load_list(points);
+    set_tolerance(255, 128);
+    checked_match(points, "the dense catalog", length);
+    found = 0;
+    foreach (records_seen[record]) begin
+      found += records_seen[record][31:24] == records_seen[record][23:15];
+    end
+    $display("FIGURE catalog_loss_pct %0.1f", 100.0 * real'(points.size() - found) / real'(points.size()));
+    $display("dense catalog: %0d craters, %0d triangles stored, %0d found at their own crater, %0d cycles against a bound of %0d",
+             points.size(), inserted, found, length, match_model.cycle_bound(points.size()));
+`ifndef CDM_MATCH_RULES_1_0
+    if (length > match_model.cycle_bound(points.size())) begin
+      fail($sformatf("the dense list took %0d cycles, over its bound of %0d", length, match_model.cycle_bound(points.size())));
+    end
+`endif
   endtask
 
   // retire_cases
@@ -2258,7 +2686,7 @@
     check_records(list, list.size());
     check_reg(ADDR_IRQ_STATUS, 32'hFF, IRQ_FRAME_DONE | IRQ_MATCH_DONE, "IRQ_STATUS between back-to-back frames");
     write_reg(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_MATCH_DONE);
-    records_seen.delete();
+    forget_records();
   endtask
 
   // banks
@@ -2281,7 +2709,7 @@
     crater_catalog(images[0]);
     program_frame(256, 96, 16, 0);
     write_reg(ADDR_IRQ_STATUS, 32'hFF);
-    records_seen.delete();
+    forget_records();
     models[0] = model_with_tables();
 
     // bank 0, bank 1 written
diff -ruN a/tb/top_scene_pkg.sv b/tb/top_scene_pkg.sv
--- a/tb/top_scene_pkg.sv	2026-12-24 04:32:38.068506405 +0000
+++ b/tb/top_scene_pkg.sv	2026-12-24 04:32:38.079199289 +0000
@@ -32,6 +32,29 @@
     return offset_pair(round_real(-real'(radius) * $cos(angle)), round_real(-real'(radius) * $sin(angle)));
   endfunction
 
+  // seeded draws that every simulator repeats, so that a field can be rebuilt elsewhere
+  class scene_random;
+
+    bit [31:0] state;
+
+    function new(int seed);
+      state = 32'(seed) ^ 32'h2545_F491;
+    endfunction
+
+    // xorshift, 32 bits
+    function bit [31:0] next();
+      state ^= state << 13;
+      state ^= state >> 17;
+      state ^= state << 5;
+      return state;
+    endfunction
+
+    function int range(int high);
+      return int'(next() % 32'(high + 1));
+    endfunction
+
+  endclass
+
   class top_table;
 
     logic [15:0] offsets[TOTAL_BINS][DIRECTIONS];
@@ -128,8 +151,13 @@
       add_rim(center_x, center_y, crater.radius);
     endfunction
 
+    function int draw(scene_random draws, int high);
+      return draws == null ? int'($urandom_range(high)) : draws.range(high);
+    endfunction
+
     // random crater field
-    function void crater_field(int count, int max_bin, int first_line, int last_line);
+    function void crater_field(int count, int max_bin, int first_line, int last_line, scene_random draws = null,
+                               int limit = 4000);
       int tries;
       int bin;
       real x;
@@ -137,12 +165,12 @@
       real distance;
       bit clear;
       tries = 0;
-      while (craters.size() < count && tries < 4000) begin
+      while (craters.size() < count && tries < limit) begin
         tries++;
-        bin = $urandom_range(max_bin);
-        x = real'(bin_radius(bin) + 2) + real'($urandom_range(1000)) / 1000.0 * real'(width - 2 * bin_radius(bin) - 5);
+        bin = draw(draws, max_bin);
+        x = real'(bin_radius(bin) + 2) + real'(draw(draws, 1000)) / 1000.0 * real'(width - 2 * bin_radius(bin) - 5);
         y = real'(first_line + bin_radius(bin) + 2)
-            + real'($urandom_range(1000)) / 1000.0 * real'(last_line - first_line - 2 * bin_radius(bin) - 5);
+            + real'(draw(draws, 1000)) / 1000.0 * real'(last_line - first_line - 2 * bin_radius(bin) - 5);
         if (x < 0.0 || y < 0.0 || y > real'(last_line)) begin
           continue;
         end
@@ -178,9 +206,10 @@
 
   endclass
 
-  function automatic top_image crater_image(int width, int height, int count, int max_bin, int first_line, int last_line);
+  function automatic top_image crater_image(int width, int height, int count, int max_bin, int first_line, int last_line,
+                                            scene_random draws = null);
     top_image image = new(width, height);
-    image.crater_field(count, max_bin, first_line, last_line);
+    image.crater_field(count, max_bin, first_line, last_line, draws);
     return image;
   endfunction
 
