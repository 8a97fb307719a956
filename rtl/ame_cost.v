`default_nettype none

// Rate term, candidate cost and the comparison of four lanes with the incumbent.
// Each lane's rate is computed in three stages from the generating slot and follows the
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
  output wire         rate_ready,
  input  wire         move,

  input  wire         job_start,
  input  wire         satd_valid,
  input  wire [83:0]  satd,
  input  wire [3:0]   held_lose,

  output wire         comparing,
  output wire         improving,
  output reg          compare_valid,
  output reg  [4:0]   winner,
  output reg  [23:0]  best_cost,
  output reg          best_valid
);

  // Length of the signed order-0 Exp-Golomb code of a component difference, less one, halved
  function [4:0] code_half;
    input [17:0] comp;
    input [17:0] pred_comp;
    reg signed [18:0] diff;
    reg        [20:0] code;
    integer           bit_index;
    begin
      diff = $signed(comp) - $signed(pred_comp);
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

  // Rate pipeline age
  reg [2:0] rate_age;

  always @(posedge clk) begin
    if (rst | gen_load)
      rate_age <= 3'd0;
    else if (rate_age != 3'd4)
      rate_age <= rate_age + 3'd1;
  end

  assign rate_ready = rate_age == 3'd4;

  // Per-lane rate and cost
  reg  [23:0] cost [0:3];
  reg  [3:0]  lose;
  wire [24:0] key  [0:4];

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [107:0] comps = gen_comps[108*lane +: 108];

      reg [4:0]  half_len [0:5];
      reg [7:0]  bits;
      reg [19:0] product_low;
      reg [19:0] product_high;
      reg [15:0] rate;
      reg [15:0] held_rate;

      integer comp_index;

      always @(posedge clk) begin
        for (comp_index = 0; comp_index < 6; comp_index = comp_index + 1)
          half_len[comp_index] <= code_half(comps[18*comp_index +: 18], pred[18*comp_index +: 18]);
      end

      wire [7:0] four_bits = 8'd4 + {half_len[0], 1'b0} + {half_len[1], 1'b0}
                                  + {half_len[2], 1'b0} + {half_len[3], 1'b0};
      wire [7:0] six_bits  = four_bits + 8'd2 + {half_len[4], 1'b0} + {half_len[5], 1'b0};
      wire [23:0] product = {4'd0, product_low} + {product_high, 4'd0};

      always @(posedge clk) begin
        bits         <= six ? six_bits : four_bits;
        product_low  <= lambda * bits[3:0];
        product_high <= lambda * bits[7:4];
        rate         <= product[23:8];
      end

      always @(posedge clk) begin
        if (move)
          held_rate <= rate;
      end

      // Cost at the SATD report
      always @(posedge clk) begin
        if (satd_valid)
          cost[lane] <= {3'd0, satd[21*lane +: 21]} + {8'd0, held_rate};
      end

      assign key[lane] = lose[lane] ? 25'h1FFFFFF : {1'b0, cost[lane]};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      lose <= 4'hF;
    else if (satd_valid)
      lose <= held_lose;
  end

  reg compare;

  always @(posedge clk) begin
    if (rst)
      compare <= 1'b0;
    else
      compare <= satd_valid;
  end

  // Five-way comparison; key 4 is the incumbent, which goes first in the order
  assign key[4] = best_valid ? {1'b0, best_cost} : 25'h1FFFFFF;

  wire [3:0] below_best;
  wire [3:0] lane_wins;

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

  wire [23:0] lane_best = ({24{lane_wins[0]}} & cost[0])
                        | ({24{lane_wins[1]}} & cost[1])
                        | ({24{lane_wins[2]}} & cost[2])
                        | ({24{lane_wins[3]}} & cost[3]);

  always @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      winner        <= 5'b10000;
      best_valid    <= 1'b0;
      best_cost     <= 24'hFFFFFF;
    end else begin
      compare_valid <= compare;

      if (job_start) begin
        best_valid <= 1'b0;
        best_cost  <= 24'hFFFFFF;
      end else if (compare) begin
        winner <= {~|below_best, lane_wins};

        if (|below_best) begin
          best_valid <= 1'b1;
          best_cost  <= lane_best;
        end
      end
    end
  end

endmodule

`default_nettype wire
