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
      reg [17:0] partial [0:3];
      reg [15:0] rate;
      reg [15:0] held_rate;

      integer comp_index;

      always @(posedge clk) begin
        for (comp_index = 0; comp_index < 6; comp_index = comp_index + 1) begin
          diff[comp_index]     <= $signed(comps[18*comp_index +: 18]) - $signed(pred[18*comp_index +: 18]);
          half_len[comp_index] <= code_half(diff[comp_index]);
        end
      end

      wire [7:0] four_bits = 8'd4 + {half_len[0], 1'b0} + {half_len[1], 1'b0}
                                  + {half_len[2], 1'b0} + {half_len[3], 1'b0};
      wire [7:0] six_bits  = four_bits + 8'd2 + {half_len[4], 1'b0} + {half_len[5], 1'b0};
      wire [23:0] product = {6'd0, partial[0]} + {4'd0, partial[1], 2'd0}
                          + {2'd0, partial[2], 4'd0} + {partial[3], 6'd0};

      // Lambda is copied per lane to keep its fan-out off the products
      always @(posedge clk) begin
        lane_lambda <= lambda;
        bits        <= six ? six_bits : four_bits;
        partial[0]  <= lane_lambda * bits[1:0];
        partial[1]  <= lane_lambda * bits[3:2];
        partial[2]  <= lane_lambda * bits[5:4];
        partial[3]  <= lane_lambda * bits[7:6];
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

  assign below_best[0] = key[0] < key[4];
  assign below_best[1] = key[1] < key[4];
  assign below_best[2] = key[2] < key[4];
  assign below_best[3] = key[3] < key[4];

  assign lane_wins[0] = below_best[0] & (key[0] <= key[1]) & (key[0] <= key[2]) & (key[0] <= key[3]);
  assign lane_wins[1] = below_best[1] & (key[1] <  key[0]) & (key[1] <= key[2]) & (key[1] <= key[3]);
  assign lane_wins[2] = below_best[2] & (key[2] <  key[0]) & (key[2] <  key[1]) & (key[2] <= key[3]);
  assign lane_wins[3] = below_best[3] & (key[3] <  key[0]) & (key[3] <  key[1]) & (key[3] <  key[2]);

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
