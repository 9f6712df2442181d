diff -ruN a/model/cdm_model_pkg.sv b/model/cdm_model_pkg.sv
--- a/model/cdm_model_pkg.sv	2026-12-24 04:07:33.492326230 +0000
+++ b/model/cdm_model_pkg.sv	2026-12-24 04:07:33.495106475 +0000
@@ -6,6 +6,14 @@
   localparam int BANKS = 2;
   localparam int RATIO_MAX = 2047;
   localparam int ANGLE_Q_MAX = 1023;
+  localparam int ANGLE_MAX = 2047;
+
+  // ID tells firmware which catalog format to write
+`ifdef CDM_MATCH_RULES_1_0
+  localparam logic [31:0] CATALOG_ID = 32'h43444D31;
+`else
+  localparam logic [31:0] CATALOG_ID = 32'h43444D32;
+`endif
 
   class cdm_frame_model;
 
@@ -344,8 +352,16 @@
     logic [31:0] tri_lo[CATALOG_WORDS];
     logic [31:0] tri_hi[CATALOG_WORDS];
     logic [31:0] crater[CATALOG_WORDS];
+    bit swapped_classes;
+
+    // work of the last run, in the terms of the matcher time
+    longint slot_reads;
+    longint candidates;
+    longint last_batch_candidates;
+    longint detection_cycles;
 
     function new();
+      swapped_classes = 1;
       clear();
     endfunction
 
@@ -377,6 +393,33 @@
       return dx * dx + dy * dy;
     endfunction
 
+    static function longint isqrt(longint value);
+      longint root;
+      longint trial;
+      root = 0;
+      for (int b = 20; b >= 0; b--) begin
+        trial = root | (longint'(1) << b);
+        if (trial * trial <= value) begin
+          root = trial;
+        end
+      end
+      return root;
+    endfunction
+
+    // ratio of distances from release 1.1 on, of squared distances before
+    static function int ratio_code(longint d1, longint d2);
+      longint ratio;
+      if (d2 == 0) begin
+        return RATIO_MAX;
+      end
+`ifdef CDM_MATCH_RULES_1_0
+      ratio = (2048 * d1) / d2;
+`else
+      ratio = isqrt((d1 << 22) / d2);
+`endif
+      return int'(ratio > RATIO_MAX ? RATIO_MAX : ratio);
+    endfunction
+
     // a zero divisor saturates the quotient
     function void triangle(logic [31:0] list[$], int n, int i, output int n1, output int n2, output int fr, output int fa);
       longint d;
@@ -413,11 +456,7 @@
       end
 
       // side ratio and angle code
-      if (d2 == 0) begin
-        fr = RATIO_MAX;
-      end else begin
-        fr = int'((2048 * d1) / d2 > RATIO_MAX ? RATIO_MAX : (2048 * d1) / d2);
-      end
+      fr = ratio_code(d1, d2);
       dot = (position_x(list[n1]) - position_x(list[i])) * (position_x(list[n2]) - position_x(list[i]))
             + (position_y(list[n1]) - position_y(list[i])) * (position_y(list[n2]) - position_y(list[i]));
       if (d1 * d2 == 0) begin
@@ -431,17 +470,118 @@
       fa = dot >= 0 ? 1024 + int'(q) : 1023 - int'(q);
     endfunction
 
+    // ratio rows of 32 codes from a ratio of 0.5 up, every lower ratio in row 0
+    static function int ratio_row(int fr);
+`ifdef CDM_MATCH_RULES_1_0
+      return fr >> 6;
+`else
+      return (fr >> 5) > 32 ? (fr >> 5) - 32 : 0;
+`endif
+    endfunction
+
+    static function int triangle_key(int fr, int fa);
+      return 16 * ratio_row(fr) + (fa >> 7);
+    endfunction
+
+    static function int home_slot(int key);
+`ifdef CDM_MATCH_RULES_1_0
+      return key;
+`else
+      return (37 * key) % CATALOG_WORDS;
+`endif
+    endfunction
+
+    static function int probe_slot(int key, int probe);
+      return (home_slot(key) + probe) % CATALOG_WORDS;
+    endfunction
+
+    // keys in probe order: ratio rows ascending, angle columns ascending within a row
+    static function void probed_keys(int fr, int fa, int tol_ratio, int tol_angle, ref int keys[$]);
+      int first_row;
+      int last_row;
+      int first_column;
+      int last_column;
+      keys.delete();
+`ifdef CDM_MATCH_RULES_1_0
+      first_row = ratio_row(fr) > 0 ? ratio_row(fr) - 1 : 0;
+      last_row = ratio_row(fr) < 31 ? ratio_row(fr) + 1 : 31;
+      first_column = (fa >> 7) > 0 ? (fa >> 7) - 1 : 0;
+      last_column = (fa >> 7) < 15 ? (fa >> 7) + 1 : 15;
+`else
+      first_row = ratio_row(fr > tol_ratio ? fr - tol_ratio : 0);
+      last_row = ratio_row(fr + tol_ratio < RATIO_MAX ? fr + tol_ratio : RATIO_MAX);
+      first_column = (fa > tol_angle ? fa - tol_angle : 0) >> 7;
+      last_column = (fa + tol_angle < ANGLE_MAX ? fa + tol_angle : ANGLE_MAX) >> 7;
+`endif
+      for (int row = first_row; row <= last_row; row++) begin
+        for (int column = first_column; column <= last_column; column++) begin
+          keys.push_back(16 * row + column);
+        end
+      end
+    endfunction
+
+    // A triangle takes a free slot of its own four. From release 1.1 on, when all four are taken, a
+    // chain of moves is sought depth first in probe order, each triangle moving within its own four.
     function bit insert_triangle(int key, int a, int b, int c, int fr, int fa);
+      logic [31:0] moving_hi[$];
+      logic [31:0] moving_lo[$];
+      int next_probe[$];
+      int path[$];
+      bit seen[CATALOG_WORDS];
       int slot;
+      int depth;
+      moving_hi.push_back({1'b1, 9'(key), 9'(a), 9'(b), 4'd0});
+      moving_lo.push_back({9'(c), 11'(fr), 11'(fa), 1'b0});
       for (int p = 0; p < PROBE_DEPTH; p++) begin
-        slot = (key + p) % CATALOG_WORDS;
+        slot = probe_slot(key, p);
         if (!tri_hi[slot][31]) begin
-          tri_hi[slot] = {1'b1, 9'(key), 9'(a), 9'(b), 4'd0};
-          tri_lo[slot] = {9'(c), 11'(fr), 11'(fa), 1'b0};
+          tri_hi[slot] = moving_hi[0];
+          tri_lo[slot] = moving_lo[0];
           return 1;
         end
       end
+`ifdef CDM_MATCH_RULES_1_0
       return 0;
+`else
+      foreach (seen[index]) begin
+        seen[index] = 0;
+      end
+      next_probe.push_back(0);
+      while (moving_hi.size() > 0) begin
+        depth = moving_hi.size() - 1;
+
+        // no way on from this triangle
+        if (next_probe[depth] == PROBE_DEPTH) begin
+          void'(moving_hi.pop_back());
+          void'(moving_lo.pop_back());
+          void'(next_probe.pop_back());
+          if (path.size() > 0) begin
+            void'(path.pop_back());
+          end
+          continue;
+        end
+        slot = probe_slot(moving_hi[depth][30:22], next_probe[depth]);
+        next_probe[depth]++;
+        if (seen[slot]) begin
+          continue;
+        end
+        seen[slot] = 1;
+        path.push_back(slot);
+
+        // a free slot ends the chain, and every triangle on it moves one step
+        if (!tri_hi[slot][31]) begin
+          for (int level = depth; level >= 0; level--) begin
+            tri_hi[path[level]] = moving_hi[level];
+            tri_lo[path[level]] = moving_lo[level];
+          end
+          return 1;
+        end
+        moving_hi.push_back(tri_hi[slot]);
+        moving_lo.push_back(tri_lo[slot]);
+        next_probe.push_back(0);
+      end
+      return 0;
+`endif
     endfunction
 
     function bit class_fits(int index, int bin);
@@ -453,74 +593,139 @@
       return radius_class - bin <= 1 && bin - radius_class <= 1;
     endfunction
 
+    // near-isosceles triangles may find their neighbors in either order
+    function bit classes_pass(int slot, int bin_i, int bin_n1, int bin_n2, int tol_ratio);
+      int crater_b;
+      int crater_c;
+      crater_b = tri_hi[slot][12:4];
+      crater_c = tri_lo[slot][31:23];
+      if (!class_fits(tri_hi[slot][21:13], bin_i)) begin
+        return 0;
+      end
+      if (class_fits(crater_b, bin_n1) && class_fits(crater_c, bin_n2)) begin
+        return 1;
+      end
+`ifdef CDM_MATCH_RULES_1_0
+      return 0;
+`else
+      return swapped_classes && int'(tri_lo[slot][22:12]) >= RATIO_MAX - tol_ratio
+             && class_fits(crater_b, bin_n2) && class_fits(crater_c, bin_n1);
+`endif
+    endfunction
+
     function void run(logic [31:0] list[$], int n, int tol_ratio, int tol_angle, ref logic [31:0] records[$]);
       int n1;
       int n2;
       int fr;
       int fa;
-      int kr;
-      int ka;
-      int key;
+      int keys[$];
       int slot;
       int fr_slot;
       int fa_slot;
-      int crater_a;
-      int crater_b;
-      int crater_c;
+      int fr_error;
+      int fa_error;
+      int nearest;
+      int last_batch;
+      longint reads_before;
+      longint candidates_before;
       logic [31:0] record;
+      logic [31:0] best;
       records.delete();
+      slot_reads = 0;
+      candidates = 0;
+      last_batch_candidates = 0;
+      detection_cycles = 0;
       if (n < 3) begin
         return;
       end
+      last_batch = 4 * ((n + 3) / 4 - 1);
       for (int i = 0; i < n; i++) begin
         triangle(list, n, i, n1, n2, fr, fa);
-        kr = fr >> 6;
-        ka = fa >> 7;
-
-        // probe order: ratio outer, angle inner
-        for (int r = kr - 1; r <= kr + 1; r++) begin
-          if (r < 0 || r > 31) begin
-            continue;
-          end
-          for (int a = ka - 1; a <= ka + 1; a++) begin
-            if (a < 0 || a > 15) begin
+        probed_keys(fr, fa, tol_ratio, tol_angle, keys);
+        nearest = -1;
+        best = '0;
+        reads_before = slot_reads;
+        candidates_before = candidates;
+        foreach (keys[k]) begin
+          for (int p = 0; p < PROBE_DEPTH; p++) begin
+            slot = probe_slot(keys[k], p);
+            slot_reads++;
+`ifdef CDM_MATCH_RULES_1_0
+            if (!tri_hi[slot][31]) begin
+              break;
+            end
+`endif
+            if (!tri_hi[slot][31] || int'(tri_hi[slot][30:22]) != keys[k]) begin
               continue;
             end
-            key = 16 * r + a;
-            for (int p = 0; p < PROBE_DEPTH; p++) begin
-              slot = (key + p) % CATALOG_WORDS;
-              if (!tri_hi[slot][31]) begin
-                break;
-              end
-              if (int'(tri_hi[slot][30:22]) != key) begin
-                continue;
-              end
-              crater_a = tri_hi[slot][21:13];
-              crater_b = tri_hi[slot][12:4];
-              crater_c = tri_lo[slot][31:23];
-              fr_slot = tri_lo[slot][22:12];
-              fa_slot = tri_lo[slot][11:1];
-              if (fr - fr_slot > tol_ratio || fr_slot - fr > tol_ratio) begin
-                continue;
-              end
-              if (fa - fa_slot > tol_angle || fa_slot - fa > tol_angle) begin
-                continue;
-              end
-              if (!class_fits(crater_a, list[i][11:9]) || !class_fits(crater_b, list[n1][11:9]) || !class_fits(crater_c, list[n2][11:9])) begin
-                continue;
-              end
-              record = '0;
-              record[31:24] = 8'(i);
-              record[23:15] = 9'(crater_a);
-              record[14:6] = 9'(slot);
-              record[5:4] = 2'(p);
-              record[3:2] = 2'(r - kr + 1);
-              record[1:0] = 2'(a - ka + 1);
-              records.push_back(record);
+            candidates++;
+            if (i >= last_batch) begin
+              last_batch_candidates++;
+            end
+            fr_slot = tri_lo[slot][22:12];
+            fa_slot = tri_lo[slot][11:1];
+            fr_error = fr > fr_slot ? fr - fr_slot : fr_slot - fr;
+            fa_error = fa > fa_slot ? fa - fa_slot : fa_slot - fa;
+            if (fr_error > tol_ratio || fa_error > tol_angle) begin
+              continue;
             end
+            if (!classes_pass(slot, list[i][11:9], list[n1][11:9], list[n2][11:9], tol_ratio)) begin
+              continue;
+            end
+            record = '0;
+            record[31:24] = 8'(i);
+            record[23:15] = tri_hi[slot][21:13];
+            record[14:6] = 9'(slot);
+`ifdef CDM_MATCH_RULES_1_0
+            record[5:4] = 2'(p);
+            record[3:2] = 2'(keys[k] / 16 - ratio_row(fr) + 1);
+            record[1:0] = 2'(keys[k] % 16 - fa / 128 + 1);
+            records.push_back(record);
+`else
+            record[5:3] = 3'(fr_error >> 5);
+            record[2:0] = 3'(fa_error >> 5);
+
+            // the nearest passing candidate alone, the first found on a tie
+            if (nearest < 0 || fr_error + 2 * fa_error < nearest) begin
+              nearest = fr_error + 2 * fa_error;
+              best = record;
+            end
+`endif
           end
         end
+        if (nearest >= 0) begin
+          records.push_back(best);
+        end
+
+        // a detection's slot reads with its end entry, its crater reads, or its geometry
+        detection_cycles += longint'(max3(slot_reads - reads_before + 2, 3 * (candidates - candidates_before) + 3, 52));
+      end
+    endfunction
+
+    static function longint max3(longint first, longint second, longint third);
+      longint most;
+      most = first > second ? first : second;
+      return most > third ? most : third;
+    endfunction
+
+    // worst-case cycles from the start command to MATCH_DONE for the work of the last run of n
+    // detections, with match_ready high
+    function longint cycle_bound(int n);
+      longint batches;
+      longint bound;
+      batches = (n + 3) / 4;
+`ifdef CDM_MATCH_RULES_1_0
+      bound = n + 3 * candidates + 70;
+      if (batches * (n + 4) + 3 * last_batch_candidates + 66 > bound) begin
+        bound = batches * (n + 4) + 3 * last_batch_candidates + 66;
+      end
+`else
+      bound = n + detection_cycles + 72;
+      if (batches * (n + 4) + 3 * last_batch_candidates + 68 > bound) begin
+        bound = batches * (n + 4) + 3 * last_batch_candidates + 68;
       end
+`endif
+      return bound;
     endfunction
 
   endclass
