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
@@ -157,6 +165,7 @@
   wire                job_done;
   wire [2:0]          cand_count_inc;
   wire [7:0]          max_turnaround;
+  wire                overlap;
 
   ame_search #(
     .LANES (LANES)
@@ -186,6 +195,10 @@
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
@@ -206,7 +219,8 @@
     .result_data     (result_data),
     .job_done        (job_done),
     .cand_count_inc  (cand_count_inc),
-    .max_turnaround  (max_turnaround)
+    .max_turnaround  (max_turnaround),
+    .overlap         (overlap)
   );
 
   // Lanes, window and fill
@@ -222,6 +236,7 @@
     .scan_en        (scan_en),
     .drain          (drain),
     .port_rst       (port_rst),
+    .fill_yield     (overlap),
     .fill_valid     (fill_valid),
     .fill_ready     (fill_ready),
     .fill_addr      (fill_addr),
--- a/rtl/ame_array.v
+++ b/rtl/ame_array.v
@@ -9,6 +9,7 @@
   input  wire                 scan_en,
   input  wire                 drain,
   input  wire                 port_rst,
+  input  wire                 fill_yield,
 
   input  wire                 fill_valid,
   output wire                 fill_ready,
@@ -53,6 +54,7 @@
     .rst         (rst),
     .port_rst    (port_rst),
     .scan_en     (scan_en),
+    .yield       (fill_yield),
     .fill_valid  (fill_valid),
     .fill_ready  (fill_ready),
     .fill_addr   (fill_addr),
@@ -143,7 +145,7 @@
   // Lanes start in lock step
   wire start_next = &ready_next;
 
-  ame_lane u_lane0 (
+  ame_lane #(.LANE_INDEX(2'd0)) u_lane0 (
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
@@ -177,7 +179,7 @@
     .satd         (satd[0 +: 21])
   );
 
-  ame_lane u_lane1 (
+  ame_lane #(.LANE_INDEX(2'd1)) u_lane1 (
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
@@ -211,7 +213,7 @@
     .satd         (satd[21 +: 21])
   );
 
-  ame_lane u_lane2 (
+  ame_lane #(.LANE_INDEX(2'd2)) u_lane2 (
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
@@ -245,7 +247,7 @@
     .satd         (satd[42 +: 21])
   );
 
-  ame_lane u_lane3 (
+  ame_lane #(.LANE_INDEX(2'd3)) u_lane3 (
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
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
--- a/rtl/ame_fill.v
+++ b/rtl/ame_fill.v
@@ -4,11 +4,14 @@
 // Beats go straight from the pins into whichever entry is free, and the head entry
 // drives the write bus until its bank accepts it. Lane reads win a bank, but a head
 // refused once takes its bank on the next cycle, given as a registered bank mask.
+// While yield is high (the overlap of two jobs after an early pairing) the head is
+// never forced and writes only a bank that no lane asks for.
 module ame_fill (
   input  wire         clk,
   input  wire         rst,
   input  wire         port_rst,
   input  wire         scan_en,
+  input  wire         yield,
 
   input  wire         fill_valid,
   output reg          fill_ready,
@@ -53,7 +56,7 @@
       entry_valid <= valid_next;
       if (pop)
         head <= ~head;
-      write_force <= (entry_valid[head] & ~write_done) ? write_bank : 8'd0;
+      write_force <= (entry_valid[head] & ~write_done & ~yield) ? write_bank : 8'd0;
     end
   end
 
--- a/rtl/ame_lane.v
+++ b/rtl/ame_lane.v
@@ -6,7 +6,9 @@
 // slot of every lane is complete, the lanes copy it into their compute footprints together
 // and feed one prediction row a cycle for four cycles. The column transform accumulates
 // over the rows, and each subblock SATD adds into the candidate sum sent with satd_valid.
-module ame_lane (
+module ame_lane #(
+  parameter [1:0] LANE_INDEX = 2'd0
+) (
   input  wire         clk,
   input  wire         rst,
   input  wire         scan_en,
@@ -263,6 +265,15 @@
   // registers, and the grant picks one of the three results just before the flops.
   wire       new_wants = load_early & ~source_idle & (new_delay == 2'd0);
   wire [1:0] new_second_quadrant = two_columns ? 2'd1 : 2'd2;
+  // A footprint that takes the slot freed by a start asks, a cycle later, first for the
+  // quadrant whose bank is LANE_INDEX modulo 4 (of a two-tile footprint, the one of its two
+  // at or just before it). The lanes start together, so the four-tile footprints that they
+  // take at a start begin in four different banks.
+  wire [1:0] residue_quadrant = LANE_INDEX - new_bank[1:0];
+  wire [1:0] new_first_quadrant = two_columns ? residue_quadrant : {residue_quadrant[1], 1'b0};
+  wire       pop_load = load & ~free_slot;
+  wire [1:0] load_from0 = (pop_load && !target) ? new_first_quadrant : 2'd0;
+  wire [1:0] load_from1 = (pop_load && target) ? new_first_quadrant : 2'd0;
   wire [7:0] new_second_bank = rotate_bank(new_base, new_second_quadrant);
   wire [5:0] new_second_addr = new_addr[new_second_quadrant*6 +: 6];
 
@@ -382,8 +393,10 @@
       second_quadrant <= choice[1:0];
       request_mask <= choice[53:46];
       second_mask <= choice[45:38];
-      from0 <= choice[35:34];
-      from1 <= choice[37:36];
+      // The slot that a start frees is never asked in that cycle, so its pointer from the
+      // choice is 0 and the load's start quadrant can be ORed in
+      from0 <= choice[35:34] | load_from0;
+      from1 <= choice[37:36] | load_from1;
       for (state_slot = 0; state_slot < 2; state_slot = state_slot + 1) begin
         slot_pending[state_slot] <= pending_next[state_slot*4 +: 4];
         slot_delay[state_slot] <= delay_next[state_slot*2 +: 2];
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
@@ -62,7 +69,10 @@
 
   output wire               job_done,
   output reg  [2:0]         cand_count_inc,
-  output reg  [7:0]         max_turnaround
+  output reg  [7:0]         max_turnaround,
+
+  // High from an early pairing until the decision that hands over: the fill yields
+  output wire               overlap
 );
 
   // Generating job
@@ -116,6 +126,8 @@
   reg         cur_holds_head;
   reg [2:0]   rounds_done;
   reg         round_improved;
+  reg         pair_open;
+  reg         early_paired;
 
   // Subblock walk
   reg [2:0]   walk_xs;
@@ -192,7 +204,9 @@
     endcase
   end
 
-  wire round_allowed = (next_round != 3'd0) & (next_round <= cur_limit) & valid_after;
+  // Once the next job has paired early, cur_limit is already that job's, so the phase is
+  // closed by the pairing instead
+  wire round_allowed = (next_round != 3'd0) & (next_round <= cur_limit) & valid_after & !early_paired;
 
   reg [2:0]  next_round_q;
 
@@ -265,8 +279,21 @@
     end
   end
 
+  // Early pairing, from the move of the last batch of a last phase until its decision. Only
+  // a clean pairing is taken early, with both result slots empty so that the two results
+  // queue in order; every other outcome waits for the decision as before. The parked job is
+  // the head job, since nothing pops while a job is scored.
+  // Not in the decision's own cycle: the decision hands over only to a job that had paired
+  // before it, and a pairing in that cycle would start a job that the decision ends unscored.
+  wire next_equal  = next_unit_avail & (next_unit_tag == head_tag);
+  wire next_len_ok = next_unit_len == unit_need;
+  wire pair_early  = pair_open & !finish_now & parked & head_valid & next_equal & next_len_ok
+                   & cfg_valid & !result_valid & !pend_valid & !port_rst;
+  wire handover    = finish_now & early_paired;
+  assign overlap   = early_paired;
+
   wire discard    = early_act & gen_spec;
-  wire start_pop  = commit & (head_count[2] == 1'b0);
+  wire start_pop  = (commit | pair_early) & (head_count[2] == 1'b0);
 
   // Descriptor flow
   wire [3:0] fp_accept = fp_full & ~{4{fp_hold}} & fp_ready;
@@ -304,6 +331,8 @@
 
   // Next state of the slot flags
   wire       next_gen_busy  = step_now | (!discard & (spec_load | (move ? !gen_last : gen_busy)));
+  // An early pairing leaves gen_spec out here. The paired job has formed only its first
+  // descriptor, so no move can fall due in that cycle.
   wire       next_gen_spec  = !commit & !step_now & !discard & (spec_load | gen_spec);
   wire       next_gen_last  = !step_now & (discard ? gen_last : spec_load ? !head_count[2] : move | gen_last);
   wire [2:0] next_gen_phase = step_now ? next_round_q : (spec_load & !discard) ? 3'd0 : gen_phase;
@@ -338,6 +367,27 @@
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
@@ -433,7 +483,7 @@
     .gen_load      (gen_load),
     .rate_due      (rate_due),
     .move          (move),
-    .clear         (!score_busy),
+    .clear         (!score_busy | handover),
     .satd_valid    (satd_valid),
     .satd          (satd),
     .held_lose     (held_reject | held_idle),
@@ -494,7 +544,8 @@
   end
 
   // The scored job follows the generating job until a commit, so the wide load does not
-  // wait for the pairing decision
+  // wait for the pairing decision. A job paired early is loaded at the decision that
+  // ends the job before it, when it is still the generating job.
   always @(posedge clk) begin
     if (rst) begin
       cur_tag    <= 8'd0;
@@ -510,9 +561,7 @@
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
@@ -526,8 +575,20 @@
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
 
@@ -570,10 +631,10 @@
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
@@ -643,6 +704,9 @@
       if (commit)
         fp_hold <= 1'b0;
     end
+
+    if (pair_early)
+      fp_hold <= 1'b0;
   end
 
   always @(posedge clk) begin
@@ -658,7 +722,9 @@
         fp_idle_q <= gen_idle;
       end
 
-      if (commit)
+      if (pair_early)
+        fp_buf_q <= next_unit_buf;
+      else if (commit)
         fp_buf_q <= unit_buf;
       else if (walk_load & !gen_spec)
         fp_buf_q <= cur_buf;
@@ -754,7 +820,7 @@
         score_busy     <= 1'b1;
         rounds_done    <= 3'd0;
         round_improved <= 1'b0;
-      end else if (finish_now) begin
+      end else if (finish_now & !early_paired) begin
         score_busy <= 1'b0;
       end
 
@@ -765,6 +831,12 @@
 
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
 
