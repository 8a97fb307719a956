--- a/rtl/ame.v
+++ b/rtl/ame.v
@@ -112,6 +112,10 @@
   wire [6:0]  unit_len;
   wire        unit_buf;
   wire        unit_release;
+  wire        next_unit_avail;
+  wire [7:0]  next_unit_tag;
+  wire [6:0]  next_unit_len;
+  wire        next_unit_buf;
   wire        cu_rd_en;
   wire        cu_rd_buf;
   wire [6:0]  cu_rd_addr;
@@ -132,6 +136,10 @@
     .unit_len     (unit_len),
     .unit_buf     (unit_buf),
     .unit_release (unit_release),
+    .next_avail   (next_unit_avail),
+    .next_tag     (next_unit_tag),
+    .next_len     (next_unit_len),
+    .next_buf     (next_unit_buf),
     .cu_rd_en     (cu_rd_en),
     .cu_rd_buf    (cu_rd_buf),
     .cu_rd_addr   (cu_rd_addr),
@@ -186,6 +194,10 @@
     .unit_len        (unit_len),
     .unit_buf        (unit_buf),
     .unit_release    (unit_release),
+    .next_unit_avail (next_unit_avail),
+    .next_unit_tag   (next_unit_tag),
+    .next_unit_len   (next_unit_len),
+    .next_unit_buf   (next_unit_buf),
     .fp_valid        (fp_valid),
     .fp_idle         (fp_idle),
     .fp_last         (fp_last),
--- a/rtl/ame_cu_store.v
+++ b/rtl/ame_cu_store.v
@@ -5,6 +5,8 @@
 // are written as two words, so the port takes a beat every other cycle. Units take
 // the buffers in turn and the head unit stays available until the search releases
 // it, so a buffer is written only after the unit read from it has been released.
+// The search also sees the unit behind the head, so that the next job can pair with
+// it while the head unit is still read.
 module ame_cu_store (
   input  wire         clk,
   input  wire         rst,
@@ -23,6 +25,11 @@
   output wire         unit_buf,
   input  wire         unit_release,
 
+  output wire         next_avail,
+  output wire [7:0]   next_tag,
+  output wire [6:0]   next_len,
+  output wire         next_buf,
+
   input  wire         cu_rd_en,
   input  wire         cu_rd_buf,
   input  wire [6:0]   cu_rd_addr,
@@ -161,6 +168,13 @@
   assign unit_len   = head_ptr ? len1 : len0;
   assign unit_buf   = head_ptr;
 
+  // Second view, the unit behind the head. Its buffer is full only once the unit is
+  // complete, so its length is final whenever next_avail is high.
+  assign next_avail = full[!head_ptr];
+  assign next_tag   = head_ptr ? tag0 : tag1;
+  assign next_len   = head_ptr ? len0 : len1;
+  assign next_buf   = !head_ptr;
+
   // Buffers
   wire [6:0]  write_addr = {beat_count[5:0], half};
   wire [63:0] write_data = half ? in_data[127:64] : in_data[63:0];
--- a/rtl/ame_search.v
+++ b/rtl/ame_search.v
@@ -6,7 +6,9 @@
 // the job's unit has paired. Each batch of four candidates is issued as one descriptor per
 // subblock and lane, then moves to the held slots while the lanes score it. After the last
 // batch of a phase the winner is compared, and in the next cycle either every lane steps it
-// for the next round or the job ends and its result is written.
+// for the next round or the job ends and its result is written. During a phase that no round
+// can follow, the next job may pair with the unit behind the head and start reading while the
+// current job is still decided; it then takes over the scored-job registers at that decision.
 module ame_search #(
   parameter LANES = 4
 ) (
@@ -38,6 +40,11 @@
   input  wire               unit_buf,
   output wire               unit_release,
 
+  input  wire               next_unit_avail,
+  input  wire [7:0]         next_unit_tag,
+  input  wire [6:0]         next_unit_len,
+  input  wire               next_unit_buf,
+
   output wire [LANES-1:0]   fp_valid,
   output wire [LANES-1:0]   fp_idle,
   output wire [LANES-1:0]   fp_last,
@@ -116,6 +123,8 @@
   reg         cur_holds_head;
   reg [2:0]   rounds_done;
   reg         round_improved;
+  reg         pair_open;
+  reg         early_paired;
 
   // Subblock walk
   reg [2:0]   walk_xs;
@@ -192,7 +201,9 @@
     endcase
   end
 
-  wire round_allowed = (next_round != 3'd0) & (next_round <= cur_limit) & valid_after;
+  // Once the next job has paired early, cur_limit is already that job's, so the phase is
+  // closed by the pairing instead
+  wire round_allowed = (next_round != 3'd0) & (next_round <= cur_limit) & valid_after & !early_paired;
 
   reg [2:0]  next_round_q;
 
@@ -265,8 +276,18 @@
     end
   end
 
+  // Early pairing, from the move of the last batch of a last phase until its decision. Only
+  // a clean pairing is taken early, with both result slots empty so that the two results
+  // queue in order; every other outcome waits for the decision as before. The parked job is
+  // the head job, since nothing pops while a job is scored.
+  wire next_equal  = next_unit_avail & (next_unit_tag == head_tag);
+  wire next_len_ok = next_unit_len == unit_need;
+  wire pair_early  = pair_open & parked & head_valid & next_equal & next_len_ok & cfg_valid
+                   & !result_valid & !pend_valid & !port_rst;
+  wire handover    = finish_now & early_paired;
+
   wire discard    = early_act & gen_spec;
-  wire start_pop  = commit & (head_count[2] == 1'b0);
+  wire start_pop  = (commit | pair_early) & (head_count[2] == 1'b0);
 
   // Descriptor flow
   wire [3:0] fp_accept = fp_full & ~{4{fp_hold}} & fp_ready;
@@ -304,6 +325,8 @@
 
   // Next state of the slot flags
   wire       next_gen_busy  = step_now | (!discard & (spec_load | (move ? !gen_last : gen_busy)));
+  // An early pairing leaves gen_spec out here. The paired job has formed only its first
+  // descriptor, so no move can fall due in that cycle.
   wire       next_gen_spec  = !commit & !step_now & !discard & (spec_load | gen_spec);
   wire       next_gen_last  = !step_now & (discard ? gen_last : spec_load ? !head_count[2] : move | gen_last);
   wire [2:0] next_gen_phase = step_now ? next_round_q : (spec_load & !discard) ? 3'd0 : gen_phase;
@@ -338,6 +361,27 @@
     end
   end
 
+  // The pairing window opens when the last batch of a phase that no round can follow moves
+  // to the held slots
+  wire last_phase = (gen_phase == 3'd4) | (gen_phase == cur_limit);
+
+  always @(posedge clk) begin
+    if (rst) begin
+      pair_open    <= 1'b0;
+      early_paired <= 1'b0;
+    end else begin
+      if (move & gen_last & last_phase)
+        pair_open <= 1'b1;
+      else if (pair_early | finish_now)
+        pair_open <= 1'b0;
+
+      if (pair_early)
+        early_paired <= 1'b1;
+      else if (finish_now)
+        early_paired <= 1'b0;
+    end
+  end
+
   // Rectangle bounds on the footprint offset (mv >> 4) of the subblock being walked. The
   // lanes compare against these instead of adding the offset to the position first.
   wire [11:0] rect_last_x = gen_rect_x + gen_rect_w;
@@ -433,7 +477,7 @@
     .gen_load      (gen_load),
     .rate_due      (rate_due),
     .move          (move),
-    .clear         (!score_busy),
+    .clear         (!score_busy | handover),
     .satd_valid    (satd_valid),
     .satd          (satd),
     .held_lose     (held_reject | held_idle),
@@ -494,7 +538,8 @@
   end
 
   // The scored job follows the generating job until a commit, so the wide load does not
-  // wait for the pairing decision
+  // wait for the pairing decision. A job paired early is loaded at the decision that
+  // ends the job before it, when it is still the generating job.
   always @(posedge clk) begin
     if (rst) begin
       cur_tag    <= 8'd0;
@@ -510,9 +555,7 @@
       cur_rect_h <= 5'd0;
       cur_count  <= 3'd0;
       cur_pred   <= 108'd0;
-      cur_limit  <= 3'd4;
-      cur_buf    <= 1'b0;
-    end else if (!score_busy) begin
+    end else if (!score_busy | handover) begin
       cur_tag    <= gen_tag;
       cur_x      <= gen_x;
       cur_y      <= gen_y;
@@ -526,8 +569,20 @@
       cur_rect_h <= gen_rect_h;
       cur_count  <= gen_count;
       cur_pred   <= gen_pred;
-      cur_limit  <= cfg_round_limit;
-      cur_buf    <= unit_buf;
+    end
+  end
+
+  // The limit and unit buffer are taken at the pairing, early or not
+  always @(posedge clk) begin
+    if (rst) begin
+      cur_limit <= 3'd4;
+      cur_buf   <= 1'b0;
+    end else if (pair_early) begin
+      cur_limit <= cfg_round_limit;
+      cur_buf   <= next_unit_buf;
+    end else if (!score_busy) begin
+      cur_limit <= cfg_round_limit;
+      cur_buf   <= unit_buf;
     end
   end
 
@@ -570,10 +625,10 @@
         gen_last  <= 1'b1;
       end
 
-      if (commit)
+      if (commit | pair_early)
         gen_spec <= 1'b0;
 
-      if (commit)
+      if (commit | pair_early)
         cur_holds_head <= head_count[2];
       else if (batch_start)
         cur_holds_head <= 1'b0;
@@ -643,6 +698,9 @@
       if (commit)
         fp_hold <= 1'b0;
     end
+
+    if (pair_early)
+      fp_hold <= 1'b0;
   end
 
   always @(posedge clk) begin
@@ -658,7 +716,9 @@
         fp_idle_q <= gen_idle;
       end
 
-      if (commit)
+      if (pair_early)
+        fp_buf_q <= next_unit_buf;
+      else if (commit)
         fp_buf_q <= unit_buf;
       else if (walk_load & !gen_spec)
         fp_buf_q <= cur_buf;
@@ -754,7 +814,7 @@
         score_busy     <= 1'b1;
         rounds_done    <= 3'd0;
         round_improved <= 1'b0;
-      end else if (finish_now) begin
+      end else if (finish_now & !early_paired) begin
         score_busy <= 1'b0;
       end
 
@@ -765,6 +825,12 @@
 
       if (step_now & (held_phase != 3'd0))
         rounds_done <= rounds_done + 3'd1;
+
+      // The job paired early starts its own round count
+      if (handover) begin
+        rounds_done    <= 3'd0;
+        round_improved <= 1'b0;
+      end
     end
   end
 
