`default_nettype none

// Rate term, candidate cost and the comparison of four lanes with the incumbent.
// Each lane's rate is computed in five stages from the generating slot and follows the
// candidate into the held slot. When the lanes report their SATD, the costs are formed in
// one cycle and compared with the incumbent in the next. Ties go to the incumbent, then to
// the lowest lane, and a rejected or idle lane never wins.
module ame_cost (
  input  wire         clk,
  input  wire         rst,

  input  wire [431:0] gen_comps,
  input  wire [107:0] pred,
  input  wire         six,
  input  wire [15:0]  lambda,
  input  wire         gen_load,
  output wire         rate_due,
  input  wire         move,

  input  wire         clear,
  input  wire         satd_valid,
  input  wire [83:0]  satd,
  input  wire [3:0]   held_lose,

  output wire         comparing,
  output wire         improving,
  output reg          compare_valid,
  output reg  [3:0]   winner,
  output wire [3:0]   lane_wins,
  output wire [23:0]  best_cost,
  output wire         best_valid
);

  // Length of the signed order-0 Exp-Golomb code of a component difference, less one, halved
  function [4:0] code_half;
    input signed [18:0] diff;
    reg        [20:0] code;
    integer           bit_index;
    begin
      if (diff > 0)
        code = {diff[18:0], 1'b0};
      else
        code = {-diff, 1'b0} | 21'd1;
      code_half = 5'd0;
      for (bit_index = 1; bit_index < 21; bit_index = bit_index + 1)
        if (code[bit_index])
          code_half = bit_index[4:0];
    end
  endfunction

  // Carry-select sum in four blocks of 7 bits, picked with AND-OR so that synthesis
  // keeps both adders of a block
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

  // Key comparison a < b, from the sign of the carry-select difference
  function below;
    input [24:0] a;
    input [24:0] b;
    reg   [27:0] gap;
    begin
      gap   = sum_select({3'd0, a}, ~{3'd0, b}, 1'b1);
      below = gap[27];
    end
  endfunction

  // Lambda times a two-bit digit of the bit count, with three lambda kept ready
  function [17:0] digit_product;
    input [1:0]  digit;
    input [15:0] lambda_1;
    input [17:0] lambda_3;
    begin
      digit_product = ({18{digit == 2'd1}} & {2'd0, lambda_1})
                    | ({18{digit == 2'd2}} & {1'b0, lambda_1, 1'b0})
                    | ({18{digit == 2'd3}} & lambda_3);
    end
  endfunction

  // Rate pipeline age; the rate is ready at age 5, and rate_due looks one cycle ahead
  reg [2:0] rate_age;

  always @(posedge clk) begin
    if (rst | gen_load)
      rate_age <= 3'd0;
    else if (rate_age != 3'd5)
      rate_age <= rate_age + 3'd1;
  end

  assign rate_due   = !gen_load & (rate_age >= 3'd4);

  // Per-lane rate and cost. A lane that is rejected or idle carries the all-ones key.
  wire [24:0] key [0:4];
  reg  [24:0] best_key;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [107:0] comps = gen_comps[108*lane +: 108];

      reg [18:0] diff [0:5];
      reg [4:0]  half_len [0:5];
      reg [7:0]  bits;
      reg [15:0] lane_lambda;
      reg [17:0] lambda_3;
      reg [19:0] pair [0:1];
      reg [15:0] rate;
      reg [15:0] held_rate;

      integer comp_index;

      always @(posedge clk) begin
        for (comp_index = 0; comp_index < 6; comp_index = comp_index + 1) begin
          diff[comp_index]     <= sum_select({{10{comps[18*comp_index+17]}}, comps[18*comp_index +: 18]},
                                             ~{{10{pred[18*comp_index+17]}}, pred[18*comp_index +: 18]}, 1'b1);
          half_len[comp_index] <= code_half(diff[comp_index]);
        end
      end

      wire [7:0] four_bits = 8'd4 + {half_len[0], 1'b0} + {half_len[1], 1'b0}
                                  + {half_len[2], 1'b0} + {half_len[3], 1'b0};
      wire [7:0] six_bits  = four_bits + 8'd2 + {half_len[4], 1'b0} + {half_len[5], 1'b0};
      wire [17:0] digit_0 = digit_product(bits[1:0], lane_lambda, lambda_3);
      wire [17:0] digit_1 = digit_product(bits[3:2], lane_lambda, lambda_3);
      wire [17:0] digit_2 = digit_product(bits[5:4], lane_lambda, lambda_3);
      wire [17:0] digit_3 = digit_product(bits[7:6], lane_lambda, lambda_3);

      // The four digit products are summed in pairs, then the pairs in the next stage
      wire [27:0] pair_low  = sum_select({10'd0, digit_0}, {8'd0, digit_1, 2'd0}, 1'b0);
      wire [27:0] pair_high = sum_select({10'd0, digit_2}, {8'd0, digit_3, 2'd0}, 1'b0);
      wire [27:0] product   = sum_select({8'd0, pair[0]}, {4'd0, pair[1], 4'd0}, 1'b0);

      // Lambda is copied per lane to keep its fan-out off the products
      always @(posedge clk) begin
        lane_lambda <= lambda;
        lambda_3    <= {2'd0, lambda} + {1'b0, lambda, 1'b0};
        bits        <= six ? six_bits : four_bits;
        pair[0]     <= pair_low[19:0];
        pair[1]     <= pair_high[19:0];
        rate        <= product[23:8];
      end

      always @(posedge clk) begin
        if (move)
          held_rate <= rate;
      end

      // Cost at the SATD report
      reg [24:0] lane_key;

      always @(posedge clk) begin
        if (rst)
          lane_key <= 25'h1FFFFFF;
        else if (satd_valid)
          lane_key <= held_lose[lane] ? 25'h1FFFFFF : {4'd0, satd[21*lane +: 21]} + {9'd0, held_rate};
      end

      assign key[lane] = lane_key;
    end
  endgenerate

  reg compare;

  always @(posedge clk) begin
    if (rst)
      compare <= 1'b0;
    else
      compare <= satd_valid;
  end

  // Five-way comparison; key 4 is the incumbent, which goes first in the order
  assign key[4]     = best_key;
  assign best_cost  = best_key[23:0];
  assign best_valid = !best_key[24];

  wire [3:0] below_best;

  assign below_best[0] = below(key[0], key[4]);
  assign below_best[1] = below(key[1], key[4]);
  assign below_best[2] = below(key[2], key[4]);
  assign below_best[3] = below(key[3], key[4]);

  wire below_1_0 = below(key[1], key[0]);
  wire below_2_0 = below(key[2], key[0]);
  wire below_3_0 = below(key[3], key[0]);
  wire below_2_1 = below(key[2], key[1]);
  wire below_3_1 = below(key[3], key[1]);
  wire below_3_2 = below(key[3], key[2]);

  assign lane_wins[0] = below_best[0] & !below_1_0 & !below_2_0 & !below_3_0;
  assign lane_wins[1] = below_best[1] &  below_1_0 & !below_2_1 & !below_3_1;
  assign lane_wins[2] = below_best[2] &  below_2_0 &  below_2_1 & !below_3_2;
  assign lane_wins[3] = below_best[3] &  below_3_0 &  below_3_1 &  below_3_2;

  assign comparing = compare;
  assign improving = |below_best;

  wire [24:0] lane_best = ({25{lane_wins[0]}} & key[0])
                        | ({25{lane_wins[1]}} & key[1])
                        | ({25{lane_wins[2]}} & key[2])
                        | ({25{lane_wins[3]}} & key[3]);

  always @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      winner        <= 4'd0;
      best_key      <= 25'h1FFFFFF;
    end else begin
      compare_valid <= compare;

      if (clear) begin
        best_key <= 25'h1FFFFFF;
      end else if (compare) begin
        winner <= lane_wins;

        if (|below_best)
          best_key <= lane_best;
      end
    end
  end

endmodule

`default_nettype wire
