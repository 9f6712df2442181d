diff -ruN a/rtl/cdm_matcher.sv b/rtl/cdm_matcher.sv
--- a/rtl/cdm_matcher.sv
+++ b/rtl/cdm_matcher.sv
@@ -157,7 +157,7 @@
 
   // triangle index probes
   logic        candidate_valid;
-  logic [58:0] candidate;
+  logic [71:0] candidate;
   logic        candidate_pop;
   logic        probe_idle;
 
diff -ruN a/rtl/matcher_check.sv b/rtl/matcher_check.sv
--- a/rtl/matcher_check.sv
+++ b/rtl/matcher_check.sv
@@ -5,7 +5,7 @@
 
   // candidate from the probes
   input  logic        candidate_valid,
-  input  logic [58:0] candidate,
+  input  logic [71:0] candidate,
   output logic        candidate_pop,
 
   // crater table
@@ -35,13 +35,17 @@
     logic       valid;
     logic       first;
     logic       final_read;
+    logic       last;
     logic [2:0] bin;
+    logic [2:0] swapped_bin;
   } tag_t;
 
   phase_t              phase;
-  logic [58:9]         held;
+  logic [71:10]        held;
   logic [5:0]          held_bins;
   logic [31:0]         record;
+  logic [9:0]          record_distance;
+  logic                record_swap;
   logic [CREDIT_W-1:0] credits;
   logic [1:0]          reserved;
   tag_t                read_tag;
@@ -50,9 +54,13 @@
   logic                entry_valid;
   logic [2:0]          entry_class;
   logic                passed;
-
-  // a credit is reserved before the first read, and a record never waits
-  assign candidate_pop = phase == READ_A && candidate_valid && credits > CREDIT_W'(reserved);
+  logic                passed_swapped;
+  logic                nearest_valid;
+  logic [9:0]          nearest_distance;
+
+  // the last entry of a crater reserves a credit before its reads, and a record never waits
+  assign candidate_pop = phase == READ_A && candidate_valid
+                         && (!candidate[10] || credits > CREDIT_W'(reserved));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -60,6 +68,8 @@
       held <= '0;
       held_bins <= '0;
       record <= '0;
+      record_distance <= '0;
+      record_swap <= 1'b0;
       crater_rd <= 1'b0;
       crater_addr <= '0;
       read_tag <= '0;
@@ -70,26 +80,29 @@
     end else begin
       case (phase)
         READ_A: begin
-          crater_rd <= candidate_pop;
-          read_tag <= {candidate_pop, 1'b1, 1'b0, candidate[8:6]};
-          if (candidate_pop) begin
-            held <= candidate[58:9];
+          // an end mark reads nothing, and its tag is both first and final
+          crater_rd <= candidate_pop && candidate[9];
+          read_tag <= {candidate_pop, 1'b1, !candidate[9], candidate[10], candidate[8:6], candidate[8:6]};
+          if (candidate_pop && candidate[9]) begin
+            held <= candidate[71:10];
             held_bins <= candidate[5:0];
-            crater_addr <= candidate[50:42];
+            crater_addr <= candidate[63:55];
             phase <= READ_B;
           end
         end
         READ_B: begin
           crater_rd <= 1'b1;
-          crater_addr <= held[41:33];
-          read_tag <= {1'b1, 1'b0, 1'b0, held_bins[5:3]};
+          crater_addr <= held[54:46];
+          read_tag <= {1'b1, 1'b0, 1'b0, 1'b0, held_bins[5:3], held_bins[2:0]};
           phase <= READ_C;
         end
         default: begin
           crater_rd <= 1'b1;
-          crater_addr <= held[32:24];
-          read_tag <= {1'b1, 1'b0, 1'b1, held_bins[2:0]};
-          record <= {held[58:51], held[50:42], held[23:9]};
+          crater_addr <= held[45:37];
+          read_tag <= {1'b1, 1'b0, 1'b1, held[10], held_bins[2:0], held_bins[5:3]};
+          record <= {held[71:64], held[63:55], held[36:22]};
+          record_distance <= held[21:12];
+          record_swap <= held[11];
           phase <= READ_A;
         end
       endcase
@@ -119,38 +132,65 @@
     end
   end
 
-  // valid entry with a radius class within one of the bin
+  // valid entry with a radius class within one of the bin, in order and with B and C swapped
   logic [3:0] class_difference;
   logic       class_match;
+  logic [3:0] swapped_difference;
+  logic       swapped_match;
   logic       resolve;
+  logic       nearer;
   logic       accept;
+  logic       send;
 
   assign class_difference = {1'b0, entry_class} - {1'b0, check_tag.bin};
   assign class_match = entry_valid
                        && (class_difference == 4'd0 || class_difference == 4'd1
                            || class_difference == 4'hF);
+  assign swapped_difference = {1'b0, entry_class} - {1'b0, check_tag.swapped_bin};
+  assign swapped_match = entry_valid
+                         && (swapped_difference == 4'd0 || swapped_difference == 4'd1
+                             || swapped_difference == 4'hF);
   assign resolve = check_tag.valid && check_tag.final_read;
-  assign accept = resolve && passed && class_match;
+
+  // the nearest passing candidate of a crater is kept in rec_data, the first found on a tie
+  assign nearer = !nearest_valid || record_distance < nearest_distance;
+  assign accept = resolve && !check_tag.first && nearer
+                  && ((passed && class_match) || (record_swap && passed_swapped && swapped_match));
+  assign send = resolve && check_tag.last && (nearest_valid || accept);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       passed <= 1'b0;
+      passed_swapped <= 1'b0;
+      nearest_valid <= 1'b0;
+      nearest_distance <= '0;
       rec_valid <= 1'b0;
       rec_data <= '0;
       reserved <= '0;
     end else if (clear) begin
       passed <= 1'b0;
+      passed_swapped <= 1'b0;
+      nearest_valid <= 1'b0;
       rec_valid <= 1'b0;
       reserved <= '0;
     end else begin
       if (check_tag.valid) begin
         passed <= (check_tag.first || passed) && class_match;
+        passed_swapped <= (check_tag.first || passed_swapped) && swapped_match;
+      end
+      if (resolve && check_tag.last) begin
+        nearest_valid <= 1'b0;
+      end else if (accept) begin
+        nearest_valid <= 1'b1;
+      end
+      if (accept) begin
+        nearest_distance <= record_distance;
       end
-      rec_valid <= accept;
+      rec_valid <= send;
       if (accept) begin
         rec_data <= record;
       end
-      reserved <= reserved + 2'(candidate_pop) - 2'(resolve);
+      reserved <= reserved + 2'(candidate_pop && candidate[10]) - 2'(resolve && check_tag.last);
     end
   end
 
@@ -159,7 +199,7 @@
     if (!rst_n) begin
       credits <= CREDIT_W'(cdm_pkg::MATCH_FIFO_DEPTH);
     end else begin
-      credits <= credits - CREDIT_W'(accept && !clear) + CREDIT_W'(credit_return);
+      credits <= credits - CREDIT_W'(send && !clear) + CREDIT_W'(credit_return);
     end
   end
 
diff -ruN a/rtl/matcher_geometry.sv b/rtl/matcher_geometry.sv
--- a/rtl/matcher_geometry.sv
+++ b/rtl/matcher_geometry.sv
@@ -100,16 +100,16 @@
     .product(product)
   );
 
-  // 2048 * d1 / d2, started with the crater and done long before the angle
+  // 2^22 * d1 / d2 and its square root, started with the crater and done long before the angle
   logic        ratio_done;
-  logic [11:0] ratio_quotient;
+  logic [22:0] ratio_quotient;
   logic        take;
 
   assign take = state == IDLE && crater_valid;
 
   matcher_divider #(
     .WIDTH(WIDTH),
-    .QUOTIENT_W(12)
+    .QUOTIENT_W(23)
   ) u_ratio (
     .clk(clk),
     .rst_n(rst_n),
@@ -121,6 +121,26 @@
     .quotient(ratio_quotient)
   );
 
+  // a quotient of 2^22 or more saturates the root at 2047. The quotient holds until the next
+  // crater is taken, long after the root is done.
+  logic [21:0] radicand;
+  logic        root_done;
+  logic [10:0] root;
+
+  assign radicand = ratio_quotient[22] ? '1 : ratio_quotient[21:0];
+
+  matcher_root #(
+    .ROOT_W(11)
+  ) u_root (
+    .clk(clk),
+    .rst_n(rst_n),
+    .clear(clear),
+    .start(ratio_done),
+    .radicand(radicand),
+    .done(root_done),
+    .root(root)
+  );
+
   // 1024 * dot^2 / (d1 * d2)
   logic        angle_start;
   logic        angle_done;
@@ -151,11 +171,9 @@
   assign term_y = negative_y ? -{2'b00, product[19:0]} : {2'b00, product[19:0]};
   assign dot = term_x + term_y;
 
-  // saturated codes
-  logic [10:0] ratio_code;
+  // saturated code
   logic [9:0]  angle_code;
 
-  assign ratio_code = ratio_quotient[11] ? 11'd2047 : ratio_quotient[10:0];
   assign angle_code = angle_quotient[10] ? 10'd1023 : angle_quotient[9:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -183,8 +201,8 @@
       launch <= 1'b0;
     end else begin
       launch <= 1'b0;
-      if (ratio_done) begin
-        job_ratio <= ratio_code;
+      if (root_done) begin
+        job_ratio <= root;
       end
 
       case (state)
diff -ruN a/rtl/matcher_probe.sv b/rtl/matcher_probe.sv
--- a/rtl/matcher_probe.sv
+++ b/rtl/matcher_probe.sv
@@ -23,7 +23,7 @@
 
   // candidates for the crater check
   output logic        candidate_valid,
-  output logic [58:0] candidate,
+  output logic [71:0] candidate,
   input  logic        candidate_pop,
 
   output logic        idle
@@ -43,36 +43,49 @@
 
   typedef struct packed {
     logic       valid;
-    logic [1:0] key_tag;
+    logic       last;
     logic       side;
     logic [8:0] key;
     logic [8:0] slot;
-    logic [1:0] probe;
-    logic [1:0] row_step;
-    logic [1:0] angle_step;
   } tag_t;
 
   // two crater contexts let the last reads of one crater overlap the next
   context_t   context_q [2];
   logic       side;
   logic       active;
-  logic [4:0] ratio_key;
-  logic [3:0] angle_key;
-  logic [1:0] row_step;
-  logic [1:0] angle_step;
-  logic [1:0] row_high;
-  logic [1:0] angle_low;
-  logic [1:0] angle_high;
+  logic [4:0] row;
+  logic [3:0] column;
+  logic [4:0] last_row;
+  logic [3:0] first_column;
+  logic [3:0] last_column;
   logic [1:0] probe;
-  logic [1:0] key_tag;
 
-  logic [4:0] key_row;
-  logic [3:0] key_angle;
   logic [8:0] key;
+  logic [8:0] home;
 
-  assign key_row = ratio_key + 5'(row_step) - 5'd1;
-  assign key_angle = angle_key + 4'(angle_step) - 4'd1;
-  assign key = {key_row, key_angle};
+  assign key = {row, column};
+  assign home = 9'(key * 9'd37);
+
+  // window of the tolerance around both codes, in ratio rows of 32 from code 1024 up
+  // verilator lint_off UNUSEDSIGNAL
+  logic [11:0] ratio_low;
+  logic [11:0] ratio_high;
+  logic [11:0] angle_low;
+  logic [11:0] angle_high;
+  // verilator lint_on UNUSEDSIGNAL
+  logic [4:0]  window_first_row;
+  logic [4:0]  window_last_row;
+  logic [3:0]  window_first_column;
+  logic [3:0]  window_last_column;
+
+  assign ratio_low = {1'b0, job_ratio} - {4'b0000, tolerance_ratio};
+  assign ratio_high = {1'b0, job_ratio} + {4'b0000, tolerance_ratio};
+  assign angle_low = {1'b0, job_angle} - {4'b0000, tolerance_angle};
+  assign angle_high = {1'b0, job_angle} + {4'b0000, tolerance_angle};
+  assign window_first_row = (!ratio_low[11] && ratio_low[10]) ? ratio_low[9:5] : 5'd0;
+  assign window_last_row = ratio_high[11] ? 5'd31 : (ratio_high[10] ? ratio_high[9:5] : 5'd0);
+  assign window_first_column = angle_low[11] ? 4'd0 : angle_low[10:7];
+  assign window_last_column = angle_high[11] ? 4'd15 : angle_high[10:7];
 
   // reads in flight and the evaluated slot
   tag_t        read_tag;
@@ -82,22 +95,20 @@
   logic [31:1] slot_low;
   logic [COUNT_W-1:0] fifo_count;
   logic        room;
-  logic        key_end;
-  logic        end_here;
   logic        issue;
   logic        last_key;
+  logic        last_read;
   logic        finishing;
 
-  // every read in flight may still become a candidate
+  // every read in flight may still become an entry
   assign room = 4'(fifo_count) + 4'(read_tag.valid) + 4'(data_tag.valid) + 4'(slot_tag.valid)
                 < 4'(DEPTH);
 
-  // an empty slot ends its key, and reads already made for that key are dropped
-  assign key_end = slot_tag.valid && !slot_high[31];
-  assign end_here = key_end && active && slot_tag.key_tag == key_tag;
-  assign issue = active && !end_here && room;
-  assign last_key = row_step == row_high && angle_step == angle_high;
-  assign finishing = last_key && (end_here || (issue && probe == 2'(PROBES - 1)));
+  // every key reads all its slots, empty or not
+  assign issue = active && room;
+  assign last_key = row == last_row && column == last_column;
+  assign last_read = last_key && probe == 2'(PROBES - 1);
+  assign finishing = issue && last_read;
   assign job_take = (!active || finishing) && job_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -106,15 +117,12 @@
       context_q[1] <= '0;
       side <= 1'b0;
       active <= 1'b0;
-      ratio_key <= '0;
-      angle_key <= '0;
-      row_step <= '0;
-      angle_step <= '0;
-      row_high <= '0;
-      angle_low <= '0;
-      angle_high <= '0;
+      row <= '0;
+      column <= '0;
+      last_row <= '0;
+      first_column <= '0;
+      last_column <= '0;
       probe <= '0;
-      key_tag <= '0;
       tri_rd <= 1'b0;
       read_tag.valid <= 1'b0;
     end else if (clear) begin
@@ -126,16 +134,15 @@
       read_tag.valid <= issue;
 
       // next probe, next key, or the crater is done
-      if (end_here || (issue && probe == 2'(PROBES - 1))) begin
+      if (issue && probe == 2'(PROBES - 1)) begin
         probe <= '0;
-        key_tag <= key_tag + 2'd1;
         if (last_key) begin
           active <= 1'b0;
-        end else if (angle_step == angle_high) begin
-          angle_step <= angle_low;
-          row_step <= row_step + 2'd1;
+        end else if (column == last_column) begin
+          column <= first_column;
+          row <= row + 5'd1;
         end else begin
-          angle_step <= angle_step + 2'd1;
+          column <= column + 4'd1;
         end
       end else if (issue) begin
         probe <= probe + 2'd1;
@@ -146,15 +153,12 @@
         context_q[!side] <= {job_index, job_bins, job_ratio, job_angle};
         side <= !side;
         active <= 1'b1;
-        ratio_key <= job_ratio[10:6];
-        angle_key <= job_angle[10:7];
-        row_high <= (job_ratio[10:6] == 5'd31) ? 2'd1 : 2'd2;
-        angle_low <= (job_angle[10:7] == 4'd0) ? 2'd1 : 2'd0;
-        angle_high <= (job_angle[10:7] == 4'd15) ? 2'd1 : 2'd2;
-        row_step <= (job_ratio[10:6] == 5'd0) ? 2'd1 : 2'd0;
-        angle_step <= (job_angle[10:7] == 4'd0) ? 2'd1 : 2'd0;
+        row <= window_first_row;
+        column <= window_first_column;
+        last_row <= window_last_row;
+        first_column <= window_first_column;
+        last_column <= window_last_column;
         probe <= '0;
-        key_tag <= key_tag + 2'd1;
       end
     end
   end
@@ -163,22 +167,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tri_addr <= '0;
-      read_tag.key_tag <= '0;
+      read_tag.last <= 1'b0;
       read_tag.side <= 1'b0;
       read_tag.key <= '0;
       read_tag.slot <= '0;
-      read_tag.probe <= '0;
-      read_tag.row_step <= '0;
-      read_tag.angle_step <= '0;
     end else begin
-      tri_addr <= key + 9'(probe);
-      read_tag.key_tag <= key_tag;
+      tri_addr <= home + 9'(probe);
+      read_tag.last <= last_read;
       read_tag.side <= side;
       read_tag.key <= key;
-      read_tag.slot <= key + 9'(probe);
-      read_tag.probe <= probe;
-      read_tag.row_step <= row_step;
-      read_tag.angle_step <= angle_step;
+      read_tag.slot <= home + 9'(probe);
     end
   end
 
@@ -189,11 +187,9 @@
       slot_tag <= '0;
     end else begin
       data_tag <= read_tag;
-      data_tag.valid <= read_tag.valid && !clear
-                        && !(key_end && read_tag.key_tag == slot_tag.key_tag);
+      data_tag.valid <= read_tag.valid && !clear;
       slot_tag <= data_tag;
-      slot_tag.valid <= data_tag.valid && !clear
-                        && !(key_end && data_tag.key_tag == slot_tag.key_tag);
+      slot_tag.valid <= data_tag.valid && !clear;
     end
   end
 
@@ -214,6 +210,9 @@
   logic [10:0] ratio_distance;
   logic [10:0] angle_distance;
   logic        candidate_found;
+  logic [9:0]  distance;
+  logic        swap_allowed;
+  logic        entry_write;
 
   assign slot_context = context_q[slot_tag.side];
   assign ratio_difference = {1'b0, slot_context.ratio} - {1'b0, slot_low[22:12]};
@@ -224,8 +223,15 @@
                            && ratio_distance <= 11'(tolerance_ratio)
                            && angle_distance <= 11'(tolerance_angle);
 
+  // a passing candidate has both distances within 255
+  assign distance = {2'b00, ratio_distance[7:0]} + {1'b0, angle_distance[7:0], 1'b0};
+  assign swap_allowed = slot_low[22:12] >= 11'd2047 - 11'(tolerance_ratio);
+
+  // the last read of a crater always writes, as a candidate or as a bare end mark
+  assign entry_write = candidate_found || (slot_tag.valid && slot_tag.last);
+
   // candidate queue
-  logic [58:0] fifo [DEPTH];
+  logic [71:0] fifo [DEPTH];
   logic [POINTER_W-1:0] write_pointer;
   logic [POINTER_W-1:0] read_pointer;
 
@@ -242,16 +248,17 @@
       read_pointer <= '0;
       fifo_count <= '0;
     end else begin
-      if (candidate_found) begin
+      if (entry_write) begin
         fifo[write_pointer] <= {slot_context.index, slot_high[21:13], slot_high[12:4],
-                                slot_low[31:23], slot_tag.slot, slot_tag.probe,
-                                slot_tag.row_step, slot_tag.angle_step, slot_context.radius_bins};
+                                slot_low[31:23], slot_tag.slot, ratio_distance[7:5],
+                                angle_distance[7:5], distance, swap_allowed, slot_tag.last,
+                                candidate_found, slot_context.radius_bins};
         write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
       end
       if (candidate_pop) begin
         read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
       end
-      fifo_count <= fifo_count + COUNT_W'(candidate_found) - COUNT_W'(candidate_pop);
+      fifo_count <= fifo_count + COUNT_W'(entry_write) - COUNT_W'(candidate_pop);
     end
   end
 
diff -ruN a/rtl/matcher_root.sv b/rtl/matcher_root.sv
--- a/rtl/matcher_root.sv
+++ b/rtl/matcher_root.sv
@@ -0,0 +1,62 @@
+module matcher_root #(
+  parameter int ROOT_W = 11
+) (
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic                clear,
+  input  logic                start,
+  input  logic [2*ROOT_W-1:0] radicand,
+  output logic                done,
+  output logic [ROOT_W-1:0]   root
+);
+
+  localparam int COUNT_W = $clog2(ROOT_W + 1);
+
+  logic [ROOT_W:0]    remainder;
+  logic [COUNT_W-1:0] remaining;
+  logic [1:0]         pair;
+  logic [ROOT_W+2:0]  current;
+  logic [ROOT_W+3:0]  difference;
+  logic               fits;
+
+  // the radicand is not copied, so the caller holds it until done
+  always_comb begin
+    pair = '0;
+    for (int step = 0; step < ROOT_W; step++) begin
+      if (remaining == COUNT_W'(step + 1)) begin
+        pair = radicand[2*step +: 2];
+      end
+    end
+  end
+
+  // restoring square root, one bit a cycle from the top pair down. The
+  // remainder stays at or below twice the root.
+  assign current = {remainder, pair};
+  assign difference = {1'b0, current} - {2'b00, root, 2'b01};
+  assign fits = !difference[ROOT_W+3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      remainder <= '0;
+      remaining <= '0;
+      root <= '0;
+      done <= 1'b0;
+    end else if (clear) begin
+      remaining <= '0;
+      done <= 1'b0;
+    end else if (start) begin
+      remainder <= '0;
+      remaining <= COUNT_W'(ROOT_W);
+      root <= '0;
+      done <= 1'b0;
+    end else if (remaining != '0) begin
+      remainder <= fits ? difference[ROOT_W:0] : current[ROOT_W:0];
+      root <= {root[ROOT_W-2:0], fits};
+      remaining <= remaining - 1'b1;
+      done <= remaining == COUNT_W'(1);
+    end else begin
+      done <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -81,7 +81,7 @@
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43444D31;
+  localparam logic [31:0] ID_VALUE = 32'h43444D32;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CTRL = 4'd1;
