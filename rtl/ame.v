`default_nettype none

// Affine motion estimation engine, top level
module ame #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         job_valid,
  output wire         job_ready,
  input  wire         job_last,
  input  wire [127:0] job_data,

  input  wire         orig_valid,
  output wire         orig_ready,
  input  wire         orig_first,
  input  wire         orig_last,
  input  wire [7:0]   orig_tag,
  input  wire [127:0] orig_data,

  output wire         result_valid,
  input  wire         result_ready,
  output wire [159:0] result_data,

  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [8:0]   fill_addr,
  input  wire [255:0] fill_data,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in,
  input  wire         ring_shift,
  input  wire         ring_update,
  input  wire         ring_capture,
  output wire         ring_out,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  // Chains are stitched in layout, which replaces this tie.
  assign scan_out = 9'd0;

  // Resets
  wire port_rst;
  wire drain;
  wire core_rst;

  ame_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .port_rst  (port_rst),
    .drain     (drain),
    .core_rst  (core_rst)
  );

  // Job store
  wire           head_valid;
  wire           head_malformed;
  wire [7:0]     head_tag;
  wire [12:0]    head_x;
  wire [12:0]    head_y;
  wire           head_w32;
  wire           head_h32;
  wire           head_six;
  wire [15:0]    head_lambda;
  wire [9:0]     head_rect_x;
  wire [10:0]    head_rect_y;
  wire [3:0]     head_rect_w;
  wire [4:0]     head_rect_h;
  wire [2:0]     head_count;
  wire [107:0]   head_pred;
  wire [8*108-1:0] head_cand;
  wire           head_pop;

  ame_job u_job (
    .clk            (clk),
    .rst            (core_rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_last       (job_last),
    .job_data       (job_data),
    .head_valid     (head_valid),
    .head_malformed (head_malformed),
    .head_tag       (head_tag),
    .head_x         (head_x),
    .head_y         (head_y),
    .head_w32       (head_w32),
    .head_h32       (head_h32),
    .head_six       (head_six),
    .head_lambda    (head_lambda),
    .head_rect_x    (head_rect_x),
    .head_rect_y    (head_rect_y),
    .head_rect_w    (head_rect_w),
    .head_rect_h    (head_rect_h),
    .head_count     (head_count),
    .head_pred      (head_pred),
    .head_cand      (head_cand),
    .head_pop       (head_pop)
  );

  // Unit store
  wire        unit_avail;
  wire [7:0]  unit_tag;
  wire [6:0]  unit_len;
  wire        unit_buf;
  wire        unit_release;
  wire        next_unit_avail;
  wire [7:0]  next_unit_tag;
  wire [6:0]  next_unit_len;
  wire        next_unit_buf;
  wire        cu_rd_en;
  wire        cu_rd_buf;
  wire [6:0]  cu_rd_addr;
  wire [63:0] cu_rd_data;

  ame_cu_store u_cu_store (
    .clk          (clk),
    .rst          (core_rst),
    .port_rst     (port_rst),
    .orig_valid   (orig_valid),
    .orig_ready   (orig_ready),
    .orig_first   (orig_first),
    .orig_last    (orig_last),
    .orig_tag     (orig_tag),
    .orig_data    (orig_data),
    .unit_avail   (unit_avail),
    .unit_tag     (unit_tag),
    .unit_len     (unit_len),
    .unit_buf     (unit_buf),
    .unit_release (unit_release),
    .next_avail   (next_unit_avail),
    .next_tag     (next_unit_tag),
    .next_len     (next_unit_len),
    .next_buf     (next_unit_buf),
    .cu_rd_en     (cu_rd_en),
    .cu_rd_buf    (cu_rd_buf),
    .cu_rd_addr   (cu_rd_addr),
    .cu_rd_data   (cu_rd_data)
  );

  // Search control and result
  wire [LANES-1:0]    fp_valid;
  wire [LANES-1:0]    fp_idle;
  wire [LANES-1:0]    fp_last;
  wire [LANES*7-1:0]  fp_x;
  wire [LANES*7-1:0]  fp_y;
  wire [LANES*4-1:0]  fp_fx;
  wire [LANES*4-1:0]  fp_fy;
  wire [LANES*6-1:0]  fp_sb;
  wire [LANES-1:0]    fp_buf;
  wire [LANES-1:0]    fp_ready;
  wire                satd_valid;
  wire [LANES*21-1:0] satd;
  wire                tile_read;
  wire [2:0]          cfg_round_limit;
  wire                cfg_valid;
  wire                job_done;
  wire [2:0]          cand_count_inc;
  wire [7:0]          max_turnaround;
  wire                overlap;

  ame_search #(
    .LANES (LANES)
  ) u_search (
    .clk             (clk),
    .rst             (core_rst),
    .port_rst        (port_rst),
    .head_valid      (head_valid),
    .head_malformed  (head_malformed),
    .head_tag        (head_tag),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_w32        (head_w32),
    .head_h32        (head_h32),
    .head_six        (head_six),
    .head_lambda     (head_lambda),
    .head_rect_x     (head_rect_x),
    .head_rect_y     (head_rect_y),
    .head_rect_w     (head_rect_w),
    .head_rect_h     (head_rect_h),
    .head_count      (head_count),
    .head_pred       (head_pred),
    .head_cand       (head_cand),
    .head_pop        (head_pop),
    .unit_avail      (unit_avail),
    .unit_tag        (unit_tag),
    .unit_len        (unit_len),
    .unit_buf        (unit_buf),
    .unit_release    (unit_release),
    .next_unit_avail (next_unit_avail),
    .next_unit_tag   (next_unit_tag),
    .next_unit_len   (next_unit_len),
    .next_unit_buf   (next_unit_buf),
    .fp_valid        (fp_valid),
    .fp_idle         (fp_idle),
    .fp_last         (fp_last),
    .fp_x            (fp_x),
    .fp_y            (fp_y),
    .fp_fx           (fp_fx),
    .fp_fy           (fp_fy),
    .fp_sb           (fp_sb),
    .fp_buf          (fp_buf),
    .fp_ready        (fp_ready),
    .satd_valid      (satd_valid),
    .satd            (satd),
    .tile_read       (tile_read),
    .cfg_round_limit (cfg_round_limit),
    .cfg_valid       (cfg_valid),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .job_done        (job_done),
    .cand_count_inc  (cand_count_inc),
    .max_turnaround  (max_turnaround),
    .overlap         (overlap)
  );

  // Lanes, window and fill
  wire conflict_stall;
  wire fill_stall;
  wire fill_accept;

  ame_array #(
    .LANES (LANES)
  ) u_array (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .drain          (drain),
    .port_rst       (port_rst),
    .fill_yield     (overlap),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .fp_valid       (fp_valid),
    .fp_idle        (fp_idle),
    .fp_last        (fp_last),
    .fp_x           (fp_x),
    .fp_y           (fp_y),
    .fp_fx          (fp_fx),
    .fp_fy          (fp_fy),
    .fp_sb          (fp_sb),
    .fp_buf         (fp_buf),
    .fp_ready       (fp_ready),
    .cu_rd_en       (cu_rd_en),
    .cu_rd_buf      (cu_rd_buf),
    .cu_rd_addr     (cu_rd_addr),
    .cu_rd_data     (cu_rd_data),
    .satd_valid     (satd_valid),
    .satd           (satd),
    .tile_read      (tile_read),
    .conflict_stall (conflict_stall),
    .fill_stall     (fill_stall),
    .fill_accept    (fill_accept)
  );

  // Configuration ring
  ame_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .ring_out        (ring_out),
    .clk             (clk),
    .core_rst        (core_rst),
    .cfg_round_limit (cfg_round_limit),
    .cfg_valid       (cfg_valid),
    .job_done        (job_done),
    .cand_count_inc  (cand_count_inc),
    .conflict_stall  (conflict_stall),
    .fill_stall      (fill_stall),
    .fill_accept     (fill_accept),
    .max_turnaround  (max_turnaround)
  );

endmodule

`default_nettype wire
