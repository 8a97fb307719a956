`default_nettype none

// Candidate slots and subblock descriptors of one lane.
// The generating slot is loaded from a start candidate, from the search winner plus this
// lane's step, or from itself by moving the step to the batch-1 component. Its subblock
// vectors are walked in raster order by adding the gradients, and each descriptor is checked
// against the job's rectangle one cycle later. A finished candidate waits in the held slot
// until its cost has been compared.
module ame_affine #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst,

  // Generating job
  input  wire         w32,
  input  wire         h32,
  input  wire         six,
  input  wire [16:0]  bound_lo_x,
  input  wire [16:0]  bound_hi_x,
  input  wire [16:0]  bound_lo_y,
  input  wire [16:0]  bound_hi_y,

  // Job being scored, for the step of the next round
  input  wire         cur_w32,
  input  wire         cur_h32,
  input  wire         cur_six,

  // Slot loads
  input  wire         load_start,
  input  wire [107:0] start_comps,
  input  wire         start_idle,
  input  wire         load_step,
  input  wire [8:0]   step_large,
  input  wire [107:0] base_comps,
  input  wire [21:0]  base_d_hor_x,
  input  wire [21:0]  base_d_ver_x,
  input  wire [21:0]  base_d_hor_y,
  input  wire [21:0]  base_d_ver_y,
  input  wire [27:0]  base_first_x,
  input  wire [27:0]  base_first_y,
  input  wire [27:0]  base_centre_x,
  input  wire [27:0]  base_centre_y,
  input  wire         load_swap,
  input  wire         swap_large,
  input  wire         swap_v2,

  // Subblock walk
  input  wire         walk_load,
  input  wire         walk_row_end,
  input  wire [6:0]   walk_x,
  input  wire [6:0]   walk_y,
  output reg  [6:0]   fp_x,
  output reg  [3:0]   fp_fx,
  output reg  [6:0]   fp_y,
  output reg  [3:0]   fp_fy,

  output wire [107:0] gen_comps,
  output wire         gen_idle,

  // Held slot
  input  wire         move,
  output reg  [107:0] held_comps,
  output reg  [21:0]  held_d_hor_x,
  output reg  [21:0]  held_d_ver_x,
  output reg  [21:0]  held_d_hor_y,
  output reg  [21:0]  held_d_ver_y,
  output reg  [27:0]  held_first_x,
  output reg  [27:0]  held_first_y,
  output reg  [27:0]  held_centre_x,
  output reg  [27:0]  held_centre_y,
  output reg          held_fallback,
  output reg          held_reject,
  output reg          held_idle
);

  localparam STEP_COMP = LANE >> 1;
  localparam STEP_DOWN = (LANE & 1) != 0;

  function [17:0] comp_of;
    input [107:0] comps;
    input [2:0]   index;
    begin
      comp_of = comps[18*index +: 18];
    end
  endfunction

  // Whether |gradient + offset| >> 9 reaches k, compared against constants
  function reaches;
    input signed [21:0] gradient;
    input integer       offset;
    input integer       k;
    begin
      reaches = ($signed(gradient) >= 512 * k - offset) || ($signed(gradient) <= -512 * k - offset);
    end
  endfunction

  // Bandwidth test on one pair of span terms. Each term is 9 plus the shifted magnitude, and
  // their product exceeds 165 exactly when one of these pairs of magnitudes is reached.
  function fails;
    input signed [21:0] first;
    input integer       first_offset;
    input signed [21:0] second;
    input integer       second_offset;
    begin
      fails = reaches(first, first_offset, 10) | reaches(second, second_offset, 10)
            | (reaches(first, first_offset, 1) & reaches(second, second_offset, 8))
            | (reaches(first, first_offset, 2) & reaches(second, second_offset, 7))
            | (reaches(first, first_offset, 3) & reaches(second, second_offset, 5))
            | (reaches(first, first_offset, 4) & reaches(second, second_offset, 4))
            | (reaches(first, first_offset, 5) & reaches(second, second_offset, 3))
            | (reaches(first, first_offset, 7) & reaches(second, second_offset, 2))
            | (reaches(first, first_offset, 8) & reaches(second, second_offset, 1));
    end
  endfunction

  // Carry-select sum in four blocks of 7 bits. The blocks are picked with AND-OR
  // rather than a mux, which stops synthesis from sharing the two adders of a block.
  function [27:0] sum_select;
    input [27:0] a;
    input [27:0] b;
    input        carry_in;
    reg   [7:0]  low;
    reg   [7:0]  block_1;
    reg   [7:0]  block_2;
    reg   [7:0]  block_3;
    begin
      low     = {1'b0, a[6:0]} + {1'b0, b[6:0]} + {7'd0, carry_in};
      block_1 = ({8{low[7]}} & ({1'b0, a[13:7]} + {1'b0, b[13:7]} + 8'd1))
              | ({8{!low[7]}} & ({1'b0, a[13:7]} + {1'b0, b[13:7]}));
      block_2 = ({8{block_1[7]}} & ({1'b0, a[20:14]} + {1'b0, b[20:14]} + 8'd1))
              | ({8{!block_1[7]}} & ({1'b0, a[20:14]} + {1'b0, b[20:14]}));
      block_3 = ({8{block_2[7]}} & ({1'b0, a[27:21]} + {1'b0, b[27:21]} + 8'd1))
              | ({8{!block_2[7]}} & ({1'b0, a[27:21]} + {1'b0, b[27:21]}));
      sum_select = {block_3[6:0], block_2[6:0], block_1[6:0], low[6:0]};
    end
  endfunction

  // Three operands, through one carry-save row
  function [27:0] sum3_select;
    input [27:0] a;
    input [27:0] b;
    input [27:0] c;
    begin
      sum3_select = sum_select(a ^ b ^ c, {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0}, 1'b0);
    end
  endfunction

  // Halves round toward zero, then the vector is clipped to 18 bits
  function [17:0] round_clip;
    input signed [27:0] sum;
    reg signed [27:0] biased;
    begin
      biased = sum_select(sum, sum[27] ? 28'd64 : 28'd63, 1'b0);
      if (biased[27:24] == {4{biased[24]}})
        round_clip = biased[24:7];
      else
        round_clip = biased[27] ? 18'h20000 : 18'h1FFFF;
    end
  endfunction

  // Generating slot
  reg [107:0]        gen_comps_q;
  reg                gen_idle_q;
  reg                gen_reject;
  reg                derive_gradients;
  reg                derive_sums;
  reg                walk_first;
  reg                walk_first_x;
  reg                walk_first_y;
  reg signed [21:0]  gen_d_hor_x;
  reg signed [21:0]  gen_d_ver_x;
  reg signed [21:0]  gen_d_hor_y;
  reg signed [21:0]  gen_d_ver_y;
  reg signed [27:0]  gen_first_x;
  reg signed [27:0]  gen_first_y;
  reg signed [27:0]  gen_centre_x;
  reg signed [27:0]  gen_centre_y;
  reg signed [27:0]  walk_sum_x;
  reg signed [27:0]  walk_sum_y;
  reg signed [27:0]  row_sum_x;
  reg signed [27:0]  row_sum_y;

  assign gen_comps = gen_comps_q;
  assign gen_idle  = gen_idle_q;

  // Gradients of a start candidate
  wire signed [21:0] map_d_hor_x;
  wire signed [21:0] map_d_ver_x;
  wire signed [21:0] map_d_hor_y;
  wire signed [21:0] map_d_ver_y;

  ame_affine_map #(.WIDTH(18)) u_start_map (
    .v0x      (gen_comps_q[17:0]),
    .v0y      (gen_comps_q[35:18]),
    .v1x      (gen_comps_q[53:36]),
    .v1y      (gen_comps_q[71:54]),
    .v2x      (gen_comps_q[89:72]),
    .v2y      (gen_comps_q[107:90]),
    .w32      (w32),
    .h32      (h32),
    .six      (six),
    .d_hor_x  (map_d_hor_x),
    .d_ver_x  (map_d_ver_x),
    .d_hor_y  (map_d_hor_y),
    .d_ver_y  (map_d_ver_y),
    .first_x  (),
    .first_y  (),
    .centre_x (),
    .centre_y ()
  );

  // The step and swap deltas take their job bits from copies in this lane, which unloads
  // the shared job registers. The copies lag by a cycle, and so do the deltas, but the
  // job is settled for many cycles before a step or a swap.
  reg step_w32;
  reg step_h32;
  reg step_six;
  reg swap_w32;
  reg swap_h32;
  reg swap_six;
  reg swap_large_q;
  reg swap_to_v2;
  reg derive_w32;
  reg derive_h32;

  always @(posedge clk) begin
    step_w32     <= cur_w32;
    step_h32     <= cur_h32;
    step_six     <= cur_six;
    swap_w32     <= w32;
    swap_h32     <= h32;
    swap_six     <= six;
    swap_large_q <= swap_large;
    swap_to_v2   <= swap_v2;
    derive_w32   <= w32;
    derive_h32   <= h32;
  end

  // Unit step of this lane's batch-0 component, for the job being scored
  wire signed [4:0] unit = STEP_DOWN ? -5'sd1 : 5'sd1;

  wire signed [21:0] unit_map_d_hor_x;
  wire signed [21:0] unit_map_d_ver_x;
  wire signed [21:0] unit_map_d_hor_y;
  wire signed [21:0] unit_map_d_ver_y;
  wire signed [27:0] unit_map_first_x;
  wire signed [27:0] unit_map_first_y;
  wire signed [27:0] unit_map_centre_x;
  wire signed [27:0] unit_map_centre_y;

  ame_affine_map #(.WIDTH(5)) u_unit_map (
    .v0x      (STEP_COMP == 0 ? unit : 5'sd0),
    .v0y      (STEP_COMP == 1 ? unit : 5'sd0),
    .v1x      (5'sd0),
    .v1y      (5'sd0),
    .v2x      (5'sd0),
    .v2y      (5'sd0),
    .w32      (step_w32),
    .h32      (step_h32),
    .six      (step_six),
    .d_hor_x  (unit_map_d_hor_x),
    .d_ver_x  (unit_map_d_ver_x),
    .d_hor_y  (unit_map_d_hor_y),
    .d_ver_y  (unit_map_d_ver_y),
    .first_x  (unit_map_first_x),
    .first_y  (unit_map_first_y),
    .centre_x (unit_map_centre_x),
    .centre_y (unit_map_centre_y)
  );

  // Batch-1 swap: the step leaves the v0 component and goes to v1 or v2
  wire signed [4:0] swap_step = STEP_DOWN ? (swap_large_q ? -5'sd4 : -5'sd1)
                                          : (swap_large_q ? 5'sd4 : 5'sd1);
  wire [2:0] swap_comp = (swap_to_v2 ? 3'd4 : 3'd2) + STEP_COMP[2:0];

  wire signed [21:0] swap_map_d_hor_x;
  wire signed [21:0] swap_map_d_ver_x;
  wire signed [21:0] swap_map_d_hor_y;
  wire signed [21:0] swap_map_d_ver_y;
  wire signed [27:0] swap_map_first_x;
  wire signed [27:0] swap_map_first_y;
  wire signed [27:0] swap_map_centre_x;
  wire signed [27:0] swap_map_centre_y;

  ame_affine_map #(.WIDTH(5)) u_swap_map (
    .v0x      (STEP_COMP == 0 ? -swap_step : 5'sd0),
    .v0y      (STEP_COMP == 1 ? -swap_step : 5'sd0),
    .v1x      (swap_comp == 3'd2 ? swap_step : 5'sd0),
    .v1y      (swap_comp == 3'd3 ? swap_step : 5'sd0),
    .v2x      (swap_comp == 3'd4 ? swap_step : 5'sd0),
    .v2y      (swap_comp == 3'd5 ? swap_step : 5'sd0),
    .w32      (swap_w32),
    .h32      (swap_h32),
    .six      (swap_six),
    .d_hor_x  (swap_map_d_hor_x),
    .d_ver_x  (swap_map_d_ver_x),
    .d_hor_y  (swap_map_d_hor_y),
    .d_ver_y  (swap_map_d_ver_y),
    .first_x  (swap_map_first_x),
    .first_y  (swap_map_first_y),
    .centre_x (swap_map_centre_x),
    .centre_y (swap_map_centre_y)
  );

  // Both deltas depend on a few job bits only, so they reduce to small logic. They are
  // registered every cycle, because the job bits and the phase settle at least a cycle
  // before a step or a swap uses them.
  reg signed [13:0] unit_d_hor_x;
  reg signed [13:0] unit_d_ver_x;
  reg signed [13:0] unit_d_hor_y;
  reg signed [13:0] unit_d_ver_y;
  reg signed [13:0] unit_first_x;
  reg signed [13:0] unit_first_y;
  reg signed [13:0] unit_centre_x;
  reg signed [13:0] unit_centre_y;
  reg signed [13:0] swap_d_hor_x;
  reg signed [13:0] swap_d_ver_x;
  reg signed [13:0] swap_d_hor_y;
  reg signed [13:0] swap_d_ver_y;
  reg signed [13:0] swap_first_x;
  reg signed [13:0] swap_first_y;
  reg signed [13:0] swap_centre_x;
  reg signed [13:0] swap_centre_y;

  always @(posedge clk) begin
    unit_d_hor_x  <= unit_map_d_hor_x[13:0];
    unit_d_ver_x  <= unit_map_d_ver_x[13:0];
    unit_d_hor_y  <= unit_map_d_hor_y[13:0];
    unit_d_ver_y  <= unit_map_d_ver_y[13:0];
    unit_first_x  <= unit_map_first_x[13:0];
    unit_first_y  <= unit_map_first_y[13:0];
    unit_centre_x <= unit_map_centre_x[13:0];
    unit_centre_y <= unit_map_centre_y[13:0];
    swap_d_hor_x  <= swap_map_d_hor_x[13:0];
    swap_d_ver_x  <= swap_map_d_ver_x[13:0];
    swap_d_hor_y  <= swap_map_d_hor_y[13:0];
    swap_d_ver_y  <= swap_map_d_ver_y[13:0];
    swap_first_x  <= swap_map_first_x[13:0];
    swap_first_y  <= swap_map_first_y[13:0];
    swap_centre_x <= swap_map_centre_x[13:0];
    swap_centre_y <= swap_map_centre_y[13:0];
  end

  // Step of the next round
  wire signed [15:0] step_d_hor_x  = step_large[0] ? unit_d_hor_x  <<< 2 : unit_d_hor_x;
  wire signed [15:0] step_d_ver_x  = step_large[1] ? unit_d_ver_x  <<< 2 : unit_d_ver_x;
  wire signed [15:0] step_d_hor_y  = step_large[2] ? unit_d_hor_y  <<< 2 : unit_d_hor_y;
  wire signed [15:0] step_d_ver_y  = step_large[3] ? unit_d_ver_y  <<< 2 : unit_d_ver_y;
  wire signed [15:0] step_first_x  = step_large[4] ? unit_first_x  <<< 2 : unit_first_x;
  wire signed [15:0] step_first_y  = step_large[5] ? unit_first_y  <<< 2 : unit_first_y;
  wire signed [15:0] step_centre_x = step_large[6] ? unit_centre_x <<< 2 : unit_centre_x;
  wire signed [15:0] step_centre_y = step_large[7] ? unit_centre_y <<< 2 : unit_centre_y;

  wire signed [18:0] step_amount = STEP_DOWN ? (step_large[8] ? -19'sd4 : -19'sd1)
                                             : (step_large[8] ? 19'sd4 : 19'sd1);
  wire        [17:0] step_base   = comp_of(base_comps, STEP_COMP);
  wire        [27:0] step_sum    = sum_select({{10{step_base[17]}}, step_base}, {{9{step_amount[18]}}, step_amount}, 1'b0);
  wire        [17:0] step_value  = step_sum[17:0];

  // The stepped component leaves the range only next to a limit
  wire step_range = STEP_DOWN ? !(step_base[17] & (step_large[8] ? (step_base[16:2] == 15'd0) : (step_base[16:0] == 17'd0)))
                              : !(!step_base[17] & (step_large[8] ? (&step_base[16:2]) : (&step_base[16:0])));

  reg [107:0] step_comps;

  always @(*) begin
    step_comps = base_comps;
    step_comps[18*STEP_COMP +: 18] = step_value[17:0];
  end

  // Swap of the stepped component, formed ahead from the stable slot
  wire signed [18:0] swap_amount = {{14{swap_step[4]}}, swap_step};
  wire signed [18:0] swap_from   = $signed(comp_of(gen_comps_q, STEP_COMP));
  wire signed [18:0] swap_base   = $signed(swap_to_v2 ? comp_of(gen_comps_q, 4 + STEP_COMP)
                                                   : comp_of(gen_comps_q, 2 + STEP_COMP));
  wire signed [18:0] swap_back   = swap_from - swap_amount;
  wire signed [18:0] swap_value  = swap_base + swap_amount;

  reg [17:0] swap_back_q;
  reg [17:0] swap_value_q;
  reg        swap_range_q;
  reg        swap_v2_q;

  always @(posedge clk) begin
    swap_back_q  <= swap_back[17:0];
    swap_value_q <= swap_value[17:0];
    swap_range_q <= swap_value[18] == swap_value[17];
    swap_v2_q    <= swap_to_v2;
  end

  reg [107:0] swap_comps;

  always @(*) begin
    swap_comps = gen_comps_q;
    swap_comps[18*STEP_COMP +: 18] = swap_back_q;
    if (swap_v2_q)
      swap_comps[18*(4+STEP_COMP) +: 18] = swap_value_q;
    else
      swap_comps[18*(2+STEP_COMP) +: 18] = swap_value_q;
  end

  // Start candidates: gradients in the first cycle, the two sums in the second
  wire signed [27:0] scale_x       = $signed(gen_comps_q[17:0]) <<< 7;
  wire signed [27:0] scale_y       = $signed(gen_comps_q[35:18]) <<< 7;
  wire signed [27:0] wide_d_hor_x = gen_d_hor_x;
  wire signed [27:0] wide_d_ver_x = gen_d_ver_x;
  wire signed [27:0] wide_d_hor_y = gen_d_hor_y;
  wire signed [27:0] wide_d_ver_y = gen_d_ver_y;

  wire [27:0] derive_first_x  = sum3_select(scale_x, wide_d_hor_x <<< 1, wide_d_hor_y <<< 1);
  wire [27:0] derive_first_y  = sum3_select(scale_y, wide_d_ver_x <<< 1, wide_d_ver_y <<< 1);
  // The centre sums take the size from copies in this lane. The sums load two cycles
  // after the job, so the copies have settled by then.
  wire [27:0] derive_centre_x = sum3_select(scale_x, derive_w32 ? wide_d_hor_x <<< 4 : wide_d_hor_x <<< 3,
                                                     derive_h32 ? wide_d_hor_y <<< 4 : wide_d_hor_y <<< 3);
  wire [27:0] derive_centre_y = sum3_select(scale_y, derive_w32 ? wide_d_ver_x <<< 4 : wide_d_ver_x <<< 3,
                                                     derive_h32 ? wide_d_ver_y <<< 4 : wide_d_ver_y <<< 3);

  // New parameters of the generating slot. Every source has its own adders, picked with
  // AND-OR so that synthesis does not share one adder behind an operand mux.
  function [27:0] pick3;
    input [27:0] step_value;
    input [27:0] swap_value;
    input [27:0] derive_value;
    input        step;
    input        swap;
    begin
      pick3 = ({28{step}} & step_value) | ({28{!step & swap}} & swap_value)
            | ({28{!step & !swap}} & derive_value);
    end
  endfunction

  function [27:0] wide16;
    input [15:0] value;
    begin
      wide16 = {{12{value[15]}}, value};
    end
  endfunction

  function [27:0] wide14;
    input [13:0] value;
    begin
      wide14 = {{14{value[13]}}, value};
    end
  endfunction

  function [27:0] wide22;
    input [21:0] value;
    begin
      wide22 = {{6{value[21]}}, value};
    end
  endfunction

  wire [27:0] stepped_d_hor_x  = sum_select(wide22(base_d_hor_x), wide16(step_d_hor_x), 1'b0);
  wire [27:0] stepped_d_ver_x  = sum_select(wide22(base_d_ver_x), wide16(step_d_ver_x), 1'b0);
  wire [27:0] stepped_d_hor_y  = sum_select(wide22(base_d_hor_y), wide16(step_d_hor_y), 1'b0);
  wire [27:0] stepped_d_ver_y  = sum_select(wide22(base_d_ver_y), wide16(step_d_ver_y), 1'b0);
  wire [27:0] stepped_first_x  = sum_select(base_first_x,  wide16(step_first_x),  1'b0);
  wire [27:0] stepped_first_y  = sum_select(base_first_y,  wide16(step_first_y),  1'b0);
  wire [27:0] stepped_centre_x = sum_select(base_centre_x, wide16(step_centre_x), 1'b0);
  wire [27:0] stepped_centre_y = sum_select(base_centre_y, wide16(step_centre_y), 1'b0);

  wire [27:0] swapped_d_hor_x  = sum_select(wide22(gen_d_hor_x), wide14(swap_d_hor_x), 1'b0);
  wire [27:0] swapped_d_ver_x  = sum_select(wide22(gen_d_ver_x), wide14(swap_d_ver_x), 1'b0);
  wire [27:0] swapped_d_hor_y  = sum_select(wide22(gen_d_hor_y), wide14(swap_d_hor_y), 1'b0);
  wire [27:0] swapped_d_ver_y  = sum_select(wide22(gen_d_ver_y), wide14(swap_d_ver_y), 1'b0);
  wire [27:0] swapped_first_x  = sum_select(gen_first_x,  wide14(swap_first_x),  1'b0);
  wire [27:0] swapped_first_y  = sum_select(gen_first_y,  wide14(swap_first_y),  1'b0);
  wire [27:0] swapped_centre_x = sum_select(gen_centre_x, wide14(swap_centre_x), 1'b0);
  wire [27:0] swapped_centre_y = sum_select(gen_centre_y, wide14(swap_centre_y), 1'b0);

  wire [21:0] next_d_hor_x  = pick3(stepped_d_hor_x, swapped_d_hor_x, wide22(map_d_hor_x), load_step, load_swap);
  wire [21:0] next_d_ver_x  = pick3(stepped_d_ver_x, swapped_d_ver_x, wide22(map_d_ver_x), load_step, load_swap);
  wire [21:0] next_d_hor_y  = pick3(stepped_d_hor_y, swapped_d_hor_y, wide22(map_d_hor_y), load_step, load_swap);
  wire [21:0] next_d_ver_y  = pick3(stepped_d_ver_y, swapped_d_ver_y, wide22(map_d_ver_y), load_step, load_swap);
  wire [27:0] next_first_x  = pick3(stepped_first_x, swapped_first_x, derive_first_x, load_step, load_swap);
  wire [27:0] next_first_y  = pick3(stepped_first_y, swapped_first_y, derive_first_y, load_step, load_swap);
  wire [27:0] next_centre_x = pick3(stepped_centre_x, swapped_centre_x, derive_centre_x, load_step, load_swap);
  wire [27:0] next_centre_y = pick3(stepped_centre_y, swapped_centre_y, derive_centre_y, load_step, load_swap);

  wire gradients_load = load_step | load_swap | derive_gradients;
  wire sums_load      = load_step | load_swap | derive_sums;

  // Bandwidth fallback of the generating slot
  wire fallback = fails(gen_d_hor_x, 2048, gen_d_ver_x, 0) | fails(gen_d_hor_y, 0, gen_d_ver_y, 2048);

  // Vector of the next descriptor. Every case is rounded and added to the position in
  // full, and the first-descriptor and fallback flags pick the result last.
  wire [17:0] first_mv_x  = round_clip(gen_first_x);
  wire [17:0] first_mv_y  = round_clip(gen_first_y);
  wire [17:0] next_mv_x   = round_clip(walk_sum_x);
  wire [17:0] next_mv_y   = round_clip(walk_sum_y);
  wire [17:0] centre_mv_x = round_clip(gen_centre_x);
  wire [17:0] centre_mv_y = round_clip(gen_centre_y);

  wire [17:0] walk_mv_x = ({18{walk_first_x}} & first_mv_x) | ({18{!walk_first_x}} & next_mv_x);
  wire [17:0] walk_mv_y = ({18{walk_first_y}} & first_mv_y) | ({18{!walk_first_y}} & next_mv_y);

  wire [6:0] first_fp_x  = walk_x + first_mv_x[10:4];
  wire [6:0] first_fp_y  = walk_y + first_mv_y[10:4];
  wire [6:0] next_fp_x   = walk_x + next_mv_x[10:4];
  wire [6:0] next_fp_y   = walk_y + next_mv_y[10:4];
  wire [6:0] walk_fp_x   = ({7{walk_first_x}} & first_fp_x) | ({7{!walk_first_x}} & next_fp_x);
  wire [6:0] walk_fp_y   = ({7{walk_first_y}} & first_fp_y) | ({7{!walk_first_y}} & next_fp_y);
  wire [6:0] centre_fp_x = walk_x + centre_mv_x[10:4];
  wire [6:0] centre_fp_y = walk_y + centre_mv_y[10:4];

  // Slot registers
  always @(posedge clk) begin
    if (rst) begin
      gen_comps_q <= 108'd0;
      gen_idle_q  <= 1'b1;
      derive_gradients <= 1'b0;
      derive_sums      <= 1'b0;
    end else begin
      derive_gradients <= load_start;
      derive_sums      <= derive_gradients & !load_step;

      if (load_start) begin
        gen_comps_q <= start_comps;
        gen_idle_q  <= start_idle;
      end else if (load_step) begin
        gen_comps_q <= step_comps;
        gen_idle_q  <= 1'b0;
      end else if (load_swap) begin
        gen_comps_q <= swap_comps;
      end
    end
  end

  always @(posedge clk) begin
    if (gradients_load) begin
      gen_d_hor_x  <= next_d_hor_x;
      gen_d_ver_x  <= next_d_ver_x;
      gen_d_hor_y  <= next_d_hor_y;
      gen_d_ver_y  <= next_d_ver_y;
    end

    if (sums_load) begin
      gen_first_x  <= next_first_x;
      gen_first_y  <= next_first_y;
      gen_centre_x <= next_centre_x;
      gen_centre_y <= next_centre_y;
    end
  end

  // Walk of the non-fallback sums. The first descriptor takes the slot's own sum, so the
  // walk registers stay off the round decision path and load when it is issued.
  wire [27:0] row_next_x  = sum_select(row_sum_x, wide22(gen_d_hor_y) << 2, 1'b0);
  wire [27:0] row_next_y  = sum_select(row_sum_y, wide22(gen_d_ver_y) << 2, 1'b0);
  wire [27:0] col_next_x  = sum_select(walk_sum_x, wide22(gen_d_hor_x) << 2, 1'b0);
  wire [27:0] col_next_y  = sum_select(walk_sum_y, wide22(gen_d_ver_x) << 2, 1'b0);
  wire [27:0] walk_start_x = sum_select(gen_first_x, wide22(gen_d_hor_x) << 2, 1'b0);
  wire [27:0] walk_start_y = sum_select(gen_first_y, wide22(gen_d_ver_x) << 2, 1'b0);

  // Two more copies of the first-descriptor flag select the vector sums
  always @(posedge clk) begin
    if (rst) begin
      walk_first   <= 1'b0;
      walk_first_x <= 1'b0;
      walk_first_y <= 1'b0;
    end else if (sums_load) begin
      walk_first   <= 1'b1;
      walk_first_x <= 1'b1;
      walk_first_y <= 1'b1;
    end else if (walk_load) begin
      walk_first   <= 1'b0;
      walk_first_x <= 1'b0;
      walk_first_y <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (walk_load & !load_step) begin
      walk_sum_x <= pick3(walk_start_x, row_next_x, col_next_x, walk_first, walk_row_end);
      walk_sum_y <= pick3(walk_start_y, row_next_y, col_next_y, walk_first, walk_row_end);

      if (walk_first) begin
        row_sum_x  <= gen_first_x;
        row_sum_y  <= gen_first_y;
      end else if (walk_row_end) begin
        row_sum_x  <= row_next_x;
        row_sum_y  <= row_next_y;
      end
    end
  end

  // Descriptor
  always @(posedge clk) begin
    if (walk_load) begin
      fp_x  <= ({7{fallback}} & centre_fp_x) | ({7{!fallback}} & walk_fp_x);
      fp_y  <= ({7{fallback}} & centre_fp_y) | ({7{!fallback}} & walk_fp_y);
      fp_fx <= ({4{fallback}} & centre_mv_x[3:0]) | ({4{!fallback}} & walk_mv_x[3:0]);
      fp_fy <= ({4{fallback}} & centre_mv_y[3:0]) | ({4{!fallback}} & walk_mv_y[3:0]);
    end
  end

  // Rectangle check, one cycle behind the descriptor
  reg               check_valid;
  reg               check_fallback;
  reg signed [16:0] check_lo_x;
  reg signed [16:0] check_hi_x;
  reg signed [16:0] check_lo_y;
  reg signed [16:0] check_hi_y;
  reg        [13:0] check_walk_x;
  reg        [13:0] check_walk_y;
  reg        [13:0] check_centre_x;
  reg        [13:0] check_centre_y;

  always @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= walk_load & !load_step;
  end

  always @(posedge clk) begin
    if (walk_load) begin
      check_fallback <= fallback;
      check_lo_x     <= bound_lo_x;
      check_hi_x     <= bound_hi_x;
      check_lo_y     <= bound_lo_y;
      check_hi_y     <= bound_hi_y;
      check_walk_x   <= walk_mv_x[17:4];
      check_walk_y   <= walk_mv_y[17:4];
      check_centre_x <= centre_mv_x[17:4];
      check_centre_y <= centre_mv_y[17:4];
    end
  end

  // Both offsets are checked and the result picked last, off the fallback flop's fan-out
  wire outside_walk   = ($signed(check_walk_x) < check_lo_x) | ($signed(check_walk_x) > check_hi_x)
                      | ($signed(check_walk_y) < check_lo_y) | ($signed(check_walk_y) > check_hi_y);
  wire outside_centre = ($signed(check_centre_x) < check_lo_x) | ($signed(check_centre_x) > check_hi_x)
                      | ($signed(check_centre_y) < check_lo_y) | ($signed(check_centre_y) > check_hi_y);
  wire outside        = (check_fallback & outside_centre) | (!check_fallback & outside_walk);

  wire reject_now = gen_reject | (check_valid & outside);

  always @(posedge clk) begin
    if (rst)
      gen_reject <= 1'b0;
    else if (load_start)
      gen_reject <= 1'b0;
    else if (load_step)
      gen_reject <= !step_range;
    else if (load_swap)
      gen_reject <= !swap_range_q;
    else
      gen_reject <= reject_now;
  end

  // Held slot
  always @(posedge clk) begin
    if (rst) begin
      held_reject <= 1'b1;
      held_idle   <= 1'b1;
    end else if (move) begin
      held_reject <= reject_now;
      held_idle   <= gen_idle_q;
    end
  end

  always @(posedge clk) begin
    if (move) begin
      held_comps    <= gen_comps_q;
      held_d_hor_x  <= gen_d_hor_x;
      held_d_ver_x  <= gen_d_ver_x;
      held_d_hor_y  <= gen_d_hor_y;
      held_d_ver_y  <= gen_d_ver_y;
      held_first_x  <= gen_first_x;
      held_first_y  <= gen_first_y;
      held_centre_x <= gen_centre_x;
      held_centre_y <= gen_centre_y;
      held_fallback <= fallback;
    end
  end

endmodule

`default_nettype wire
