`default_nettype none

// Search control: job start, phases and rounds, descriptors to the lanes, and the result.
// The job at the head of the job store is loaded into the lanes' generating slots as soon as
// they are free, and its first descriptors wait there until the previous job has finished and
// the job's unit has paired. Each batch of four candidates is issued as one descriptor per
// subblock and lane, then moves to the held slots while the lanes score it. After the last
// batch of a phase the winner is compared, and in the next cycle either every lane steps it
// for the next round or the job ends and its result is written. During a phase that no round
// can follow, the next job may pair with the unit behind the head and start reading while the
// current job is still decided; it then takes over the scored-job registers at that decision.
module ame_search #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               port_rst,

  input  wire               head_valid,
  input  wire               head_malformed,
  input  wire [7:0]         head_tag,
  input  wire [12:0]        head_x,
  input  wire [12:0]        head_y,
  input  wire               head_w32,
  input  wire               head_h32,
  input  wire               head_six,
  input  wire [15:0]        head_lambda,
  input  wire [9:0]         head_rect_x,
  input  wire [10:0]        head_rect_y,
  input  wire [3:0]         head_rect_w,
  input  wire [4:0]         head_rect_h,
  input  wire [2:0]         head_count,
  input  wire [107:0]       head_pred,
  input  wire [8*108-1:0]   head_cand,
  output wire               head_pop,

  input  wire               unit_avail,
  input  wire [7:0]         unit_tag,
  input  wire [6:0]         unit_len,
  input  wire               unit_buf,
  output wire               unit_release,

  input  wire               next_unit_avail,
  input  wire [7:0]         next_unit_tag,
  input  wire [6:0]         next_unit_len,
  input  wire               next_unit_buf,

  output wire [LANES-1:0]   fp_valid,
  output wire [LANES-1:0]   fp_idle,
  output wire [LANES-1:0]   fp_last,
  output wire [LANES*7-1:0] fp_x,
  output wire [LANES*7-1:0] fp_y,
  output wire [LANES*4-1:0] fp_fx,
  output wire [LANES*4-1:0] fp_fy,
  output wire [LANES*6-1:0] fp_sb,
  output wire [LANES-1:0]   fp_buf,
  input  wire [LANES-1:0]   fp_ready,

  input  wire               satd_valid,
  input  wire [LANES*21-1:0] satd,
  input  wire               tile_read,

  input  wire [2:0]         cfg_round_limit,
  input  wire               cfg_valid,

  output reg                result_valid,
  input  wire               result_ready,
  output reg  [159:0]       result_data,

  output wire               job_done,
  output reg  [2:0]         cand_count_inc,
  output reg  [7:0]         max_turnaround,

  // High from an early pairing until the decision that hands over: the fill yields
  output wire               overlap
);

  // Generating job
  reg [7:0]   gen_tag;
  reg [12:0]  gen_x;
  reg [12:0]  gen_y;
  reg         gen_w32;
  reg         gen_h32;
  reg         gen_six;
  reg [15:0]  gen_lambda;
  reg [9:0]   gen_rect_x;
  reg [10:0]  gen_rect_y;
  reg [3:0]   gen_rect_w;
  reg [4:0]   gen_rect_h;
  reg [2:0]   gen_count;
  reg [107:0] gen_pred;

  // Job being scored
  reg [7:0]   cur_tag;
  reg [12:0]  cur_x;
  reg [12:0]  cur_y;
  reg         cur_w32;
  reg         cur_h32;
  reg         cur_six;
  reg [15:0]  cur_lambda;
  reg [9:0]   cur_rect_x;
  reg [10:0]  cur_rect_y;
  reg [3:0]   cur_rect_w;
  reg [4:0]   cur_rect_h;
  reg [2:0]   cur_count;
  reg [107:0] cur_pred;
  reg [2:0]   cur_limit;
  reg         cur_buf;

  // Generating slots
  reg         gen_busy;
  reg         gen_spec;
  reg [1:0]   gen_derive;
  reg [2:0]   gen_phase;
  reg         gen_batch;
  reg         gen_last;

  // Held slots
  reg         held_busy;
  reg [2:0]   held_phase;
  reg         held_batch;
  reg         held_last;

  // Search state
  reg         score_busy;
  reg         cur_holds_head;
  reg [2:0]   rounds_done;
  reg         round_improved;
  reg         pair_open;
  reg         early_paired;

  // Subblock walk
  reg [2:0]   walk_xs;
  reg [2:0]   walk_ys;
  reg [5:0]   walk_sb;
  reg [13:0]  walk_x;
  reg [13:0]  walk_y;
  reg         walk_done;

  // Descriptor registers
  reg [3:0]   fp_full;
  reg         fp_hold;
  reg [5:0]   fp_sb_q;
  reg         fp_last_q;
  reg [3:0]   fp_idle_q;
  reg         fp_buf_q;

  // Result queue
  reg         pend_valid;
  reg [159:0] pend_data;

  // Lane slot signals
  wire [431:0] gen_comps;
  wire [3:0]   gen_idle;
  wire [431:0] held_comps;
  wire [87:0]  held_d_hor_x;
  wire [87:0]  held_d_ver_x;
  wire [87:0]  held_d_hor_y;
  wire [87:0]  held_d_ver_y;
  wire [111:0] held_first_x;
  wire [111:0] held_first_y;
  wire [111:0] held_centre_x;
  wire [111:0] held_centre_y;
  wire [3:0]   held_fallback;
  wire [3:0]   held_reject;
  wire [3:0]   held_idle;

  // Incumbent
  reg [107:0] best_comps;
  reg [21:0]  best_d_hor_x;
  reg [21:0]  best_d_ver_x;
  reg [21:0]  best_d_hor_y;
  reg [21:0]  best_d_ver_y;
  reg [27:0]  best_first_x;
  reg [27:0]  best_first_y;
  reg [27:0]  best_centre_x;
  reg [27:0]  best_centre_y;
  reg         best_fallback;
  reg [2:0]   best_start;

  // Comparison results
  wire        compare_valid;
  wire [3:0]  winner;
  wire [3:0]  lane_wins;
  wire [23:0] best_cost;
  wire        best_valid;

  // Round decision, registered in the comparison cycle
  wire       comparing;
  wire       improving;
  wire       improved     = |winner;
  wire       any_improved = improving | (held_batch & round_improved);
  wire       valid_after  = best_valid | improving;

  reg [2:0] next_round;

  always @(*) begin
    case (held_phase)
      3'd0:    next_round = 3'd1;
      3'd1:    next_round = (cur_six | any_improved) ? 3'd2 : 3'd3;
      3'd2:    next_round = 3'd3;
      3'd3:    next_round = (cur_six | any_improved) ? 3'd4 : 3'd0;
      default: next_round = 3'd0;
    endcase
  end

  // Once the next job has paired early, cur_limit is already that job's, so the phase is
  // closed by the pairing instead
  wire round_allowed = (next_round != 3'd0) & (next_round <= cur_limit) & valid_after & !early_paired;

  reg [2:0]  next_round_q;

  // Nine copies of the step size per lane, one for each delta it selects
  reg [35:0] step_large;

  always @(posedge clk) begin
    if (rst) begin
      next_round_q <= 3'd0;
      step_large   <= 36'd0;
    end else if (comparing) begin
      next_round_q <= next_round;
      step_large   <= {36{next_round < 3'd3}};
    end
  end

  // The step and finish decisions are registered with the comparison. Each lane gets its
  // own copy of the step flop because it selects several hundred slot bits.
  reg       step_now;
  reg [3:0] step_lane;
  reg       finish_now;

  always @(posedge clk) begin
    if (rst) begin
      step_now   <= 1'b0;
      step_lane  <= 4'd0;
      finish_now <= 1'b0;
    end else begin
      step_now   <= comparing & held_last & round_allowed;
      step_lane  <= {4{comparing & held_last & round_allowed}};
      finish_now <= comparing & held_last & !round_allowed;
    end
  end

  // Pairing of the head job with the head unit
  wire [7:0] tag_gap    = unit_tag - head_tag;
  wire       tag_equal  = unit_avail & (unit_tag == head_tag);
  wire       job_older  = unit_avail & (tag_gap != 8'd0) & !tag_gap[7];
  wire       unit_older = unit_avail & tag_gap[7];
  wire [6:0] unit_need  = (head_w32 & head_h32) ? 7'd64 : (head_w32 | head_h32) ? 7'd32 : 7'd16;
  wire       length_ok  = unit_len == unit_need;

  wire head_free  = head_valid & !cur_holds_head & !score_busy & !port_rst;
  wire head_judge = head_free & !pend_valid;
  wire parked     = gen_spec & fp_hold;

  reg  early_malformed;
  reg  early_unpaired;
  reg  early_release;
  wire early_act = early_malformed | early_unpaired;

  wire drop_unit  = head_free & unit_older & !early_act;
  wire bad_job    = head_judge & head_malformed & !unit_older;
  wire unpaired   = head_judge & !head_malformed & job_older;
  wire short_unit = head_judge & !head_malformed & tag_equal & !length_ok;
  wire commit     = head_judge & !head_malformed & tag_equal & length_ok & cfg_valid & parked;

  // Jobs that end without scoring are judged in one cycle and retired in the next, which
  // keeps the unit tag compare off the result register. Nothing they depend on can change
  // in between, because only their own retirement pops or releases.
  always @(posedge clk) begin
    if (rst | early_act) begin
      early_malformed <= 1'b0;
      early_unpaired  <= 1'b0;
      early_release   <= 1'b0;
    end else begin
      early_malformed <= bad_job | short_unit;
      early_unpaired  <= unpaired;
      early_release   <= (bad_job & tag_equal) | short_unit;
    end
  end

  // Early pairing, from the move of the last batch of a last phase until its decision. Only
  // a clean pairing is taken early, with both result slots empty so that the two results
  // queue in order; every other outcome waits for the decision as before. The parked job is
  // the head job, since nothing pops while a job is scored.
  // Not in the decision's own cycle: the decision hands over only to a job that had paired
  // before it, and a pairing in that cycle would start a job that the decision ends unscored.
  wire next_equal  = next_unit_avail & (next_unit_tag == head_tag);
  wire next_len_ok = next_unit_len == unit_need;
  wire pair_early  = pair_open & !finish_now & parked & head_valid & next_equal & next_len_ok
                   & cfg_valid & !result_valid & !pend_valid & !port_rst;
  wire handover    = finish_now & early_paired;
  assign overlap   = early_paired;

  wire discard    = early_act & gen_spec;
  wire start_pop  = (commit | pair_early) & (head_count[2] == 1'b0);

  // Descriptor flow
  wire [3:0] fp_accept = fp_full & ~{4{fp_hold}} & fp_ready;
  wire       fp_space  = &(~fp_full | fp_accept);

  wire [2:0] cols_last = gen_w32 ? 3'd7 : 3'd3;
  wire [2:0] rows_last = gen_h32 ? 3'd7 : 3'd3;
  reg        row_end;
  reg        walk_last;

  // A descriptor formed while the round decision reloads the slots is dropped by that reload
  wire walk_ready = gen_busy & (gen_derive == 2'd0) & !walk_done;
  wire walk_load  = walk_ready & fp_space;

  // Each lane gets its own copy of walk_ready, registered from the next state
  reg  [3:0] walk_ready_lane;
  wire [3:0] walk_load_lane = walk_ready_lane & {4{fp_space}};

  // The move to the held slots and the batch-1 swap are registered from the next state of
  // the flags they depend on, with a copy per lane, because they enable most slot bits.
  reg       move;
  reg [3:0] move_lane;
  reg       batch_swap;
  reg [3:0] swap_lane;

  wire batch_start = move & !gen_last & (gen_phase == 3'd0);
  wire spec_load   = !gen_busy & head_valid & !head_malformed & !cur_holds_head
                   & !step_now & !early_act & !port_rst;

  wire load_start  = spec_load | batch_start;
  wire walk_reset  = load_start | batch_swap | step_now;

  assign head_pop     = early_act | start_pop | batch_start;
  assign unit_release = finish_now | drop_unit | early_release;

  // Next state of the slot flags
  wire       next_gen_busy  = step_now | (!discard & (spec_load | (move ? !gen_last : gen_busy)));
  // An early pairing leaves gen_spec out here. The paired job has formed only its first
  // descriptor, so no move can fall due in that cycle.
  wire       next_gen_spec  = !commit & !step_now & !discard & (spec_load | gen_spec);
  wire       next_gen_last  = !step_now & (discard ? gen_last : spec_load ? !head_count[2] : move | gen_last);
  wire [2:0] next_gen_phase = step_now ? next_round_q : (spec_load & !discard) ? 3'd0 : gen_phase;
  wire       next_walk_done = !walk_reset & (walk_load ? walk_last : walk_done);
  wire       next_held_busy = move | (held_busy & !compare_valid);
  wire       rate_due;

  wire [1:0] next_gen_derive = load_start ? 2'd2 : step_now ? 2'd0
                              : (gen_derive != 2'd0) ? gen_derive - 2'd1 : gen_derive;

  always @(posedge clk) begin
    if (rst)
      walk_ready_lane <= 4'd0;
    else
      walk_ready_lane <= {4{next_gen_busy & (next_gen_derive == 2'd0) & !next_walk_done}};
  end

  wire move_due = next_gen_busy & !next_gen_spec & next_walk_done & !next_held_busy & rate_due;
  wire swap_due = move_due & !next_gen_last & (next_gen_phase != 3'd0);

  always @(posedge clk) begin
    if (rst) begin
      move       <= 1'b0;
      move_lane  <= 4'd0;
      batch_swap <= 1'b0;
      swap_lane  <= 4'd0;
    end else begin
      move       <= move_due;
      move_lane  <= {4{move_due}};
      batch_swap <= swap_due;
      swap_lane  <= {4{swap_due}};
    end
  end

  // The pairing window opens when the last batch of a phase that no round can follow moves
  // to the held slots
  wire last_phase = (gen_phase == 3'd4) | (gen_phase == cur_limit);

  always @(posedge clk) begin
    if (rst) begin
      pair_open    <= 1'b0;
      early_paired <= 1'b0;
    end else begin
      if (move & gen_last & last_phase)
        pair_open <= 1'b1;
      else if (pair_early | finish_now)
        pair_open <= 1'b0;

      if (pair_early)
        early_paired <= 1'b1;
      else if (finish_now)
        early_paired <= 1'b0;
    end
  end

  // Rectangle bounds on the footprint offset (mv >> 4) of the subblock being walked. The
  // lanes compare against these instead of adding the offset to the position first.
  wire [11:0] rect_last_x = gen_rect_x + gen_rect_w;
  wire [11:0] rect_last_y = gen_rect_y + gen_rect_h;

  wire [16:0] bound_lo_x = {4'd0, gen_rect_x, 3'd0} - {3'd0, walk_x};
  wire [16:0] bound_hi_x = {2'd0, rect_last_x, 3'd3} - {3'd0, walk_x};
  wire [16:0] bound_lo_y = {4'd0, gen_rect_y, 2'd0} - {3'd0, walk_y};
  wire [16:0] bound_hi_y = {3'd0, rect_last_y, 2'd0} - 17'd1 - {3'd0, walk_y};

  // Lanes
  wire gen_load = load_start | batch_swap | step_now;
  wire swap_v2  = gen_six & (gen_phase == 3'd2 || gen_phase == 3'd4);
  wire swap_big = gen_phase < 3'd3;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [107:0] start_comps = spec_load ? head_cand[108*lane +: 108] : head_cand[108*(lane+4) +: 108];
      wire         start_idle  = spec_load ? (lane > head_count) : (lane + 4 > gen_count);

      ame_affine #(.LANE(lane)) u_affine (
        .clk           (clk),
        .rst           (rst),
        .w32           (gen_w32),
        .h32           (gen_h32),
        .six           (gen_six),
        .bound_lo_x    (bound_lo_x),
        .bound_hi_x    (bound_hi_x),
        .bound_lo_y    (bound_lo_y),
        .bound_hi_y    (bound_hi_y),
        .cur_w32       (cur_w32),
        .cur_h32       (cur_h32),
        .cur_six       (cur_six),
        .load_start    (load_start),
        .start_comps   (start_comps),
        .start_idle    (start_idle),
        .load_step     (step_lane[lane]),
        .step_large    (step_large[9*lane +: 9]),
        .base_comps    (best_comps),
        .base_d_hor_x  (best_d_hor_x),
        .base_d_ver_x  (best_d_ver_x),
        .base_d_hor_y  (best_d_hor_y),
        .base_d_ver_y  (best_d_ver_y),
        .base_first_x  (best_first_x),
        .base_first_y  (best_first_y),
        .base_centre_x (best_centre_x),
        .base_centre_y (best_centre_y),
        .load_swap     (swap_lane[lane]),
        .swap_large    (swap_big),
        .swap_v2       (swap_v2),
        .walk_load     (walk_load_lane[lane]),
        .walk_row_end  (row_end),
        .walk_x        (walk_x[6:0]),
        .walk_y        (walk_y[6:0]),
        .fp_x          (fp_x[7*lane +: 7]),
        .fp_fx         (fp_fx[4*lane +: 4]),
        .fp_y          (fp_y[7*lane +: 7]),
        .fp_fy         (fp_fy[4*lane +: 4]),
        .gen_comps     (gen_comps[108*lane +: 108]),
        .gen_idle      (gen_idle[lane]),
        .move          (move_lane[lane]),
        .held_comps    (held_comps[108*lane +: 108]),
        .held_d_hor_x  (held_d_hor_x[22*lane +: 22]),
        .held_d_ver_x  (held_d_ver_x[22*lane +: 22]),
        .held_d_hor_y  (held_d_hor_y[22*lane +: 22]),
        .held_d_ver_y  (held_d_ver_y[22*lane +: 22]),
        .held_first_x  (held_first_x[28*lane +: 28]),
        .held_first_y  (held_first_y[28*lane +: 28]),
        .held_centre_x (held_centre_x[28*lane +: 28]),
        .held_centre_y (held_centre_y[28*lane +: 28]),
        .held_fallback (held_fallback[lane]),
        .held_reject   (held_reject[lane]),
        .held_idle     (held_idle[lane])
      );

      assign fp_valid[lane]         = fp_full[lane] & !fp_hold;
      assign fp_idle[lane]          = fp_idle_q[lane];
      assign fp_last[lane]          = fp_last_q;
      assign fp_sb[6*lane +: 6]     = fp_sb_q;
      assign fp_buf[lane]           = fp_buf_q;
    end
  endgenerate

  ame_cost u_cost (
    .clk           (clk),
    .rst           (rst),
    .gen_comps     (gen_comps),
    .pred          (gen_pred),
    .six           (gen_six),
    .lambda        (gen_lambda),
    .gen_load      (gen_load),
    .rate_due      (rate_due),
    .move          (move),
    .clear         (!score_busy | handover),
    .satd_valid    (satd_valid),
    .satd          (satd),
    .held_lose     (held_reject | held_idle),
    .comparing     (comparing),
    .improving     (improving),
    .compare_valid (compare_valid),
    .winner        (winner),
    .lane_wins     (lane_wins),
    .best_cost     (best_cost),
    .best_valid    (best_valid)
  );

  // Job contexts
  always @(posedge clk) begin
    if (rst) begin
      gen_tag    <= 8'd0;
      gen_x      <= 13'd0;
      gen_y      <= 13'd0;
      gen_w32    <= 1'b0;
      gen_h32    <= 1'b0;
      gen_six    <= 1'b0;
      gen_lambda <= 16'd0;
      gen_rect_x <= 10'd0;
      gen_rect_y <= 11'd0;
      gen_rect_w <= 4'd0;
      gen_rect_h <= 5'd0;
      gen_count  <= 3'd0;
      gen_pred   <= 108'd0;
    end else if (step_now) begin
      gen_tag    <= cur_tag;
      gen_x      <= cur_x;
      gen_y      <= cur_y;
      gen_w32    <= cur_w32;
      gen_h32    <= cur_h32;
      gen_six    <= cur_six;
      gen_lambda <= cur_lambda;
      gen_rect_x <= cur_rect_x;
      gen_rect_y <= cur_rect_y;
      gen_rect_w <= cur_rect_w;
      gen_rect_h <= cur_rect_h;
      gen_count  <= cur_count;
      gen_pred   <= cur_pred;
    end else if (spec_load) begin
      gen_tag    <= head_tag;
      gen_x      <= head_x;
      gen_y      <= head_y;
      gen_w32    <= head_w32;
      gen_h32    <= head_h32;
      gen_six    <= head_six;
      gen_lambda <= head_lambda;
      gen_rect_x <= head_rect_x;
      gen_rect_y <= head_rect_y;
      gen_rect_w <= head_rect_w;
      gen_rect_h <= head_rect_h;
      gen_count  <= head_count;
      gen_pred   <= head_pred;
    end
  end

  // The scored job follows the generating job until a commit, so the wide load does not
  // wait for the pairing decision. A job paired early is loaded at the decision that
  // ends the job before it, when it is still the generating job.
  always @(posedge clk) begin
    if (rst) begin
      cur_tag    <= 8'd0;
      cur_x      <= 13'd0;
      cur_y      <= 13'd0;
      cur_w32    <= 1'b0;
      cur_h32    <= 1'b0;
      cur_six    <= 1'b0;
      cur_lambda <= 16'd0;
      cur_rect_x <= 10'd0;
      cur_rect_y <= 11'd0;
      cur_rect_w <= 4'd0;
      cur_rect_h <= 5'd0;
      cur_count  <= 3'd0;
      cur_pred   <= 108'd0;
    end else if (!score_busy | handover) begin
      cur_tag    <= gen_tag;
      cur_x      <= gen_x;
      cur_y      <= gen_y;
      cur_w32    <= gen_w32;
      cur_h32    <= gen_h32;
      cur_six    <= gen_six;
      cur_lambda <= gen_lambda;
      cur_rect_x <= gen_rect_x;
      cur_rect_y <= gen_rect_y;
      cur_rect_w <= gen_rect_w;
      cur_rect_h <= gen_rect_h;
      cur_count  <= gen_count;
      cur_pred   <= gen_pred;
    end
  end

  // The limit and unit buffer are taken at the pairing, early or not
  always @(posedge clk) begin
    if (rst) begin
      cur_limit <= 3'd4;
      cur_buf   <= 1'b0;
    end else if (pair_early) begin
      cur_limit <= cfg_round_limit;
      cur_buf   <= next_unit_buf;
    end else if (!score_busy) begin
      cur_limit <= cfg_round_limit;
      cur_buf   <= unit_buf;
    end
  end

  // Generating slot state
  always @(posedge clk) begin
    if (rst) begin
      gen_busy       <= 1'b0;
      gen_spec       <= 1'b0;
      gen_derive     <= 2'd0;
      gen_phase      <= 3'd0;
      gen_batch      <= 1'b0;
      gen_last       <= 1'b0;
      cur_holds_head <= 1'b0;
    end else begin
      if (load_start)
        gen_derive <= 2'd2;
      else if (step_now)
        gen_derive <= 2'd0;
      else if (gen_derive != 2'd0)
        gen_derive <= gen_derive - 2'd1;

      if (step_now) begin
        gen_busy  <= 1'b1;
        gen_spec  <= 1'b0;
        gen_phase <= next_round_q;
        gen_batch <= 1'b0;
        gen_last  <= 1'b0;
      end else if (discard) begin
        gen_busy <= 1'b0;
        gen_spec <= 1'b0;
      end else if (spec_load) begin
        gen_busy  <= 1'b1;
        gen_spec  <= 1'b1;
        gen_phase <= 3'd0;
        gen_batch <= 1'b0;
        gen_last  <= !head_count[2];
      end else if (move) begin
        gen_busy  <= !gen_last;
        gen_batch <= 1'b1;
        gen_last  <= 1'b1;
      end

      if (commit | pair_early)
        gen_spec <= 1'b0;

      if (commit | pair_early)
        cur_holds_head <= head_count[2];
      else if (batch_start)
        cur_holds_head <= 1'b0;
    end
  end

  // Subblock walk
  always @(posedge clk) begin
    if (rst) begin
      walk_xs   <= 3'd0;
      walk_ys   <= 3'd0;
      walk_sb   <= 6'd0;
      walk_x    <= 14'd0;
      walk_y    <= 14'd0;
      walk_done <= 1'b1;
      row_end   <= 1'b0;
      walk_last <= 1'b0;
    end else if (walk_reset) begin
      walk_xs   <= 3'd0;
      walk_ys   <= 3'd0;
      walk_sb   <= 6'd0;
      walk_done <= 1'b0;
      row_end   <= 1'b0;
      walk_last <= 1'b0;
      if (step_now) begin
        walk_x <= {1'b0, cur_x};
        walk_y <= {1'b0, cur_y};
      end else if (spec_load) begin
        walk_x <= {1'b0, head_x};
        walk_y <= {1'b0, head_y};
      end else begin
        walk_x <= {1'b0, gen_x};
        walk_y <= {1'b0, gen_y};
      end
    end else if (walk_load) begin
      walk_sb   <= walk_sb + 6'd1;
      walk_done <= walk_last;
      if (row_end) begin
        walk_xs   <= 3'd0;
        walk_ys   <= walk_ys + 3'd1;
        walk_x    <= {1'b0, gen_x};
        walk_y    <= walk_y + 14'd4;
        row_end   <= 1'b0;
        walk_last <= 1'b0;
      end else begin
        walk_xs   <= walk_xs + 3'd1;
        walk_x    <= walk_x + 14'd4;
        row_end   <= walk_xs + 3'd1 == cols_last;
        walk_last <= (walk_xs + 3'd1 == cols_last) & (walk_ys == rows_last);
      end
    end
  end

  // Descriptor registers
  always @(posedge clk) begin
    if (rst) begin
      fp_full <= 4'd0;
      fp_hold <= 1'b0;
    end else if (discard | (step_now & gen_spec)) begin
      fp_full <= 4'd0;
      fp_hold <= 1'b0;
    end else if (walk_load) begin
      fp_full <= 4'hF;
      fp_hold <= gen_spec;
    end else begin
      fp_full <= fp_full & ~fp_accept;
      if (commit)
        fp_hold <= 1'b0;
    end

    if (pair_early)
      fp_hold <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      fp_sb_q   <= 6'd0;
      fp_last_q <= 1'b0;
      fp_idle_q <= 4'hF;
      fp_buf_q  <= 1'b0;
    end else begin
      if (walk_load) begin
        fp_sb_q   <= walk_sb;
        fp_last_q <= walk_last;
        fp_idle_q <= gen_idle;
      end

      if (pair_early)
        fp_buf_q <= next_unit_buf;
      else if (commit)
        fp_buf_q <= unit_buf;
      else if (walk_load & !gen_spec)
        fp_buf_q <= cur_buf;
    end
  end

  // Held slot state
  always @(posedge clk) begin
    if (rst) begin
      held_busy  <= 1'b0;
      held_phase <= 3'd0;
      held_batch <= 1'b0;
      held_last  <= 1'b0;
    end else if (move) begin
      held_busy  <= 1'b1;
      held_phase <= gen_phase;
      held_batch <= gen_batch;
      held_last  <= gen_last;
    end else if (compare_valid) begin
      held_busy <= 1'b0;
    end
  end

  // Incumbent parameters are taken in the comparison cycle, so a step in the next cycle
  // starts from registers
  reg [107:0] lane_comps;
  reg [21:0]  lane_d_hor_x;
  reg [21:0]  lane_d_ver_x;
  reg [21:0]  lane_d_hor_y;
  reg [21:0]  lane_d_ver_y;
  reg [27:0]  lane_first_x;
  reg [27:0]  lane_first_y;
  reg [27:0]  lane_centre_x;
  reg [27:0]  lane_centre_y;
  reg         lane_fallback;
  reg [1:0]   lane_number;

  integer lane_index;

  always @(*) begin
    lane_comps    = 108'd0;
    lane_d_hor_x  = 22'd0;
    lane_d_ver_x  = 22'd0;
    lane_d_hor_y  = 22'd0;
    lane_d_ver_y  = 22'd0;
    lane_first_x  = 28'd0;
    lane_first_y  = 28'd0;
    lane_centre_x = 28'd0;
    lane_centre_y = 28'd0;
    lane_fallback = 1'b0;
    lane_number   = 2'd0;

    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
      lane_comps    = lane_comps    | ({108{lane_wins[lane_index]}} & held_comps[108*lane_index +: 108]);
      lane_d_hor_x  = lane_d_hor_x  | ({22{lane_wins[lane_index]}} & held_d_hor_x[22*lane_index +: 22]);
      lane_d_ver_x  = lane_d_ver_x  | ({22{lane_wins[lane_index]}} & held_d_ver_x[22*lane_index +: 22]);
      lane_d_hor_y  = lane_d_hor_y  | ({22{lane_wins[lane_index]}} & held_d_hor_y[22*lane_index +: 22]);
      lane_d_ver_y  = lane_d_ver_y  | ({22{lane_wins[lane_index]}} & held_d_ver_y[22*lane_index +: 22]);
      lane_first_x  = lane_first_x  | ({28{lane_wins[lane_index]}} & held_first_x[28*lane_index +: 28]);
      lane_first_y  = lane_first_y  | ({28{lane_wins[lane_index]}} & held_first_y[28*lane_index +: 28]);
      lane_centre_x = lane_centre_x | ({28{lane_wins[lane_index]}} & held_centre_x[28*lane_index +: 28]);
      lane_centre_y = lane_centre_y | ({28{lane_wins[lane_index]}} & held_centre_y[28*lane_index +: 28]);
      lane_fallback = lane_fallback | (lane_wins[lane_index] & held_fallback[lane_index]);
      lane_number   = lane_number   | ({2{lane_wins[lane_index]}} & lane_index[1:0]);
    end
  end

  always @(posedge clk) begin
    if (comparing & improving) begin
      best_comps    <= lane_comps;
      best_d_hor_x  <= lane_d_hor_x;
      best_d_ver_x  <= lane_d_ver_x;
      best_d_hor_y  <= lane_d_hor_y;
      best_d_ver_y  <= lane_d_ver_y;
      best_first_x  <= lane_first_x;
      best_first_y  <= lane_first_y;
      best_centre_x <= lane_centre_x;
      best_centre_y <= lane_centre_y;
      best_fallback <= lane_fallback;
      if (held_phase == 3'd0)
        best_start <= {held_batch, lane_number};
    end
  end

  // Phase and round bookkeeping
  always @(posedge clk) begin
    if (rst) begin
      score_busy     <= 1'b0;
      rounds_done    <= 3'd0;
      round_improved <= 1'b0;
    end else begin
      if (commit) begin
        score_busy     <= 1'b1;
        rounds_done    <= 3'd0;
        round_improved <= 1'b0;
      end else if (finish_now & !early_paired) begin
        score_busy <= 1'b0;
      end

      if (compare_valid & !held_last)
        round_improved <= improved;
      else if (step_now)
        round_improved <= 1'b0;

      if (step_now & (held_phase != 3'd0))
        rounds_done <= rounds_done + 3'd1;

      // The job paired early starts its own round count
      if (handover) begin
        rounds_done    <= 3'd0;
        round_improved <= 1'b0;
      end
    end
  end

  // Result words
  wire [2:0] rounds_run = rounds_done + {2'd0, held_phase != 3'd0};

  wire [159:0] finish_word = best_valid
    ? {9'd0, best_start, 3'b000, best_fallback, rounds_run, cur_tag, best_cost, cur_six, best_comps}
    : {9'd0, 3'd0, 3'b001, 1'b0, 3'd0, cur_tag, 24'hFFFFFF, cur_six, 108'd0};

  wire [159:0] early_word = {9'd0, 3'd0, early_unpaired, early_malformed, 2'b00, 3'd0, head_tag,
                             24'hFFFFFF, head_six, 108'd0};

  wire         result_write = finish_now | early_act;
  wire [159:0] result_word  = early_act ? early_word : finish_word;
  wire         out_free     = !result_valid | result_ready;

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      pend_valid   <= 1'b0;
    end else if (port_rst) begin
      result_valid <= 1'b0;
    end else if (out_free) begin
      if (pend_valid) begin
        result_valid <= 1'b1;
        pend_valid   <= result_write;
      end else begin
        result_valid <= result_write;
      end
    end else if (result_write) begin
      pend_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      if (pend_valid)
        result_data <= pend_data;
      else if (result_write)
        result_data <= result_word;
    end

    if (result_write & (pend_valid | !out_free))
      pend_data <= result_word;
  end

  assign job_done = result_valid & result_ready;

  // Candidates scored
  wire [3:0] scored = ~held_idle;

  always @(posedge clk) begin
    if (rst)
      cand_count_inc <= 3'd0;
    else if (satd_valid)
      cand_count_inc <= {2'd0, scored[0]} + {2'd0, scored[1]} + {2'd0, scored[2]} + {2'd0, scored[3]};
    else
      cand_count_inc <= 3'd0;
  end

  // Round turnaround, from the last tile read before a round starts to its first read
  reg [7:0] read_gap;
  reg       turn_armed;

  always @(posedge clk) begin
    if (rst) begin
      read_gap       <= 8'd0;
      turn_armed     <= 1'b0;
      max_turnaround <= 8'd0;
    end else begin
      if (tile_read)
        read_gap <= 8'd1;
      else if (read_gap != 8'hFF)
        read_gap <= read_gap + 8'd1;

      if (step_now)
        turn_armed <= 1'b1;
      else if (tile_read)
        turn_armed <= 1'b0;

      if (tile_read & turn_armed & (read_gap > max_turnaround))
        max_turnaround <= read_gap;
    end
  end

endmodule

`default_nettype wire
