`default_nettype none

// Logic that the first functional ECO adds to the routed 1.0 netlist. Its inputs
// are nets of that netlist: register outputs (QN, so inverted), the D nets that
// the ECO cuts, the clock-enable net of the scored job, and two ports. Its
// outputs go to the D pins of the cut registers, to the nets that carry the
// scored job's load enable, and to the two new registers. flow/eco1_netlist.tcl makes each connection by query, and
// the layout's netlist is proved equal to the patched RTL afterwards.
module ame_eco1_logic (
  // Search control registers
  input  wire       score_busy_qn,
  input  wire       finish_now_qn,
  input  wire       gen_spec_qn,
  input  wire       fp_hold_qn,
  input  wire       move_qn,
  input  wire       gen_last_qn,
  input  wire [2:0] gen_phase_qn,
  input  wire [2:0] cur_limit_qn,
  input  wire       cur_buf_qn,
  input  wire       result_valid_qn,
  input  wire       pend_valid_qn,
  input  wire       held_last_qn,
  input  wire       compare_qn,
  input  wire [3:0] winner_qn,

  // New registers
  input  wire       pair_open_qn,
  input  wire       early_paired_qn,

  // Reset sequencer and configuration
  input  wire       core_rst_qn,
  input  wire       armed_qn,
  input  wire       port_tail_qn,
  input  wire       rst_stage2_qn,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       reload_pending_qn,
  input  wire [2:0] staging_qn,

  // Unit store
  input  wire       unit_head_qn,
  input  wire [1:0] unit_full_qn,
  input  wire [7:0] tag0_qn,
  input  wire [7:0] tag1_qn,
  input  wire [6:0] len0_qn,
  input  wire [6:0] len1_qn,

  // Job store: pointer, entries and the header fields of both entries
  input  wire       job_head_qn,
  input  wire [1:0] job_full_qn,
  input  wire [7:0] job_tag0_qn,
  input  wire [7:0] job_tag1_qn,
  input  wire [1:0] job_w32_qn,
  input  wire [1:0] job_h32_qn,
  input  wire [1:0] job_count2_qn,

  // D nets of the 1.0 netlist, cut ahead of their registers
  input  wire       score_busy_d,
  input  wire [2:0] rounds_done_d,
  input  wire       round_improved_d,
  input  wire       step_now_d,
  input  wire [3:0] step_lane_d,
  input  wire       finish_now_d,
  input  wire       gen_spec_d,
  input  wire       fp_hold_d,
  input  wire       cur_holds_head_d,
  input  wire       fp_buf_q_d,
  input  wire       job_head_d,
  input  wire [1:0] job_full_d,
  input  wire [2:0] cur_limit_d,
  input  wire       cur_buf_d,
  input  wire [3:0] winner_d,
  input  wire [2:0] load_cur_d,

  // Lanes: start, fetch slots, skid register and the pointers where each slot
  // resumes its requests; the descriptor registers of the search that feed them
  input  wire [3:0]  lane_start_qn,
  input  wire [7:0]  lane_loaded_qn,
  input  wire [3:0]  lane_head_qn,
  input  wire [3:0]  lane_hold_valid_qn,
  input  wire [3:0]  lane_fp_ready_qn,
  input  wire [11:0] lane_hold_x_qn,
  input  wire [3:0]  lane_hold_y2_qn,
  input  wire [3:0]  fp_full_qn,
  input  wire [11:0] fp_x_qn,
  input  wire [3:0]  fp_y2_qn,
  input  wire [15:0] lane_from_d,

  // Fill buffer: the bank that the head forces next cycle
  input  wire [7:0]  write_force_d,

  output wire       score_busy_n,
  output wire [2:0] rounds_done_n,
  output wire       round_improved_n,
  output wire       step_now_n,
  output wire [3:0] step_lane_n,
  output wire       finish_now_n,
  output wire       gen_spec_n,
  output wire       fp_hold_n,
  output wire       cur_holds_head_n,
  output wire       fp_buf_q_n,
  output wire       job_head_n,
  output wire [1:0] job_full_n,
  output wire [2:0] cur_limit_n,
  output wire       cur_buf_n,
  output wire [3:0] winner_n,
  output wire [2:0] load_cur_n,
  output wire       pair_open_d,
  output wire       early_paired_d,
  output wire [15:0] lane_from_n,
  output wire [7:0]  write_force_n
);

  // Register values
  wire       score_busy   = !score_busy_qn;
  wire       finish_now   = !finish_now_qn;
  wire       pair_open    = !pair_open_qn;
  wire       early_paired = !early_paired_qn;
  wire       core_rst     = !core_rst_qn;
  wire       unit_head    = !unit_head_qn;
  wire       job_head     = !job_head_qn;
  wire [2:0] gen_phase    = ~gen_phase_qn;
  wire [2:0] cur_limit    = ~cur_limit_qn;

  // Port reset as the reset sequencer forms it
  wire rst_sync = test_mode ? !rst_n : rst_stage2_qn;
  wire running  = rst_sync | (!armed_qn & core_rst_qn);
  wire port_rst = running | core_rst | !port_tail_qn;

  // Head job and the unit behind the head unit
  wire       head_valid  = job_head ? !job_full_qn[1] : !job_full_qn[0];
  wire [7:0] head_tag    = job_head ? ~job_tag1_qn : ~job_tag0_qn;
  wire       head_w32    = job_head ? !job_w32_qn[1] : !job_w32_qn[0];
  wire       head_h32    = job_head ? !job_h32_qn[1] : !job_h32_qn[0];
  wire       head_count2 = job_head ? !job_count2_qn[1] : !job_count2_qn[0];
  wire       next_avail  = unit_head ? !unit_full_qn[0] : !unit_full_qn[1];
  wire [7:0] next_tag    = unit_head ? ~tag0_qn : ~tag1_qn;
  wire [6:0] next_len    = unit_head ? ~len0_qn : ~len1_qn;
  wire       next_buf    = unit_head_qn;

  wire [6:0] unit_need = (head_w32 & head_h32) ? 7'd64 : (head_w32 | head_h32) ? 7'd32 : 7'd16;

  // Early pairing and handover
  wire pair_early = pair_open & !finish_now & !gen_spec_qn & !fp_hold_qn & head_valid & next_avail
                  & (next_tag == head_tag) & (next_len == unit_need) & reload_pending_qn
                  & result_valid_qn & pend_valid_qn & !port_rst;
  wire handover   = finish_now & early_paired;
  wire last_phase = (gen_phase == 3'd4) | (gen_phase == cur_limit);

  wire take_early = !core_rst & pair_early;
  wire hold_limit = !core_rst & score_busy & handover;
  wire pop_early  = pair_early & !head_count2;

  // New registers
  assign pair_open_d    = !core_rst & ((!move_qn & !gen_last_qn & last_phase)
                                     | (pair_open & !pair_early & !finish_now));
  assign early_paired_d = !core_rst & (pair_early | (early_paired & !finish_now));

  // Round control
  assign score_busy_n     = score_busy_d | (!core_rst & finish_now & early_paired & score_busy);
  assign rounds_done_n    = rounds_done_d & {3{!handover}};
  assign round_improved_n = round_improved_d & !handover;
  assign step_now_n       = step_now_d & !early_paired;
  assign step_lane_n      = step_lane_d & {4{!early_paired}};
  assign finish_now_n     = finish_now_d | (!core_rst & !compare_qn & !held_last_qn & early_paired);

  // Scored job and incumbent
  assign load_cur_n = load_cur_d | {3{handover}};
  assign cur_limit_n = take_early ? ~staging_qn : hold_limit ? cur_limit : cur_limit_d;
  assign cur_buf_n   = take_early ? next_buf : hold_limit ? !cur_buf_qn : cur_buf_d;
  assign winner_n    = (hold_limit & !compare_qn) ? ~winner_qn : winner_d;

  // Generating slots, descriptors and the job store
  assign gen_spec_n       = gen_spec_d & !pair_early;
  assign fp_hold_n        = fp_hold_d & !pair_early;
  assign cur_holds_head_n = take_early ? head_count2 : cur_holds_head_d;
  assign fp_buf_q_n       = take_early ? next_buf : fp_buf_q_d;
  assign job_head_n       = (take_early & !head_count2) ? !job_head : job_head_d;
  assign job_full_n[0]    = job_full_d[0] & !(pop_early & !job_head);
  assign job_full_n[1]    = job_full_d[1] & !(pop_early & job_head);

  // Lanes. A footprint that takes the slot freed by a start (a load with no free
  // slot, into the head slot) resumes at the quadrant whose bank is the lane's
  // index modulo 4; that slot is not asked in the cycle of the start, so its
  // pointer is 0 and the quadrant is ORed in. Bits per lane: from1, from0.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire       start      = !lane_start_qn[lane];
      wire       full       = !lane_loaded_qn[2*lane] & !lane_loaded_qn[2*lane + 1];
      wire       hold_valid = !lane_hold_valid_qn[lane];
      wire       take_fp    = !fp_full_qn[lane] & fp_hold_qn & !lane_fp_ready_qn[lane];
      wire       pop_load   = !core_rst & start & full & (hold_valid | take_fp);
      wire       head       = !lane_head_qn[lane];
      wire [2:0] x          = hold_valid ? ~lane_hold_x_qn[3*lane +: 3] : ~fp_x_qn[3*lane +: 3];
      wire       y2         = hold_valid ? !lane_hold_y2_qn[lane] : !fp_y2_qn[lane];
      wire [1:0] bank       = {x[2] ^ y2, x[1]};
      wire [1:0] residue    = lane[1:0] - bank;
      wire [1:0] quadrant   = x[0] ? residue : {residue[1], 1'b0};
      assign lane_from_n[4*lane +: 2]     = lane_from_d[4*lane +: 2] | ({2{pop_load & !head}} & quadrant);
      assign lane_from_n[4*lane + 2 +: 2] = lane_from_d[4*lane + 2 +: 2] | ({2{pop_load & head}} & quadrant);
    end
  endgenerate

  // Fill: no forced write while a job is early paired
  assign write_force_n = write_force_d & {8{early_paired_qn}};

endmodule

`default_nettype wire
