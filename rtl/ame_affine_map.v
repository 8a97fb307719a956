`default_nettype none

// Affine parameters and the two starting vector sums of one set of control points
module ame_affine_map #(
  parameter WIDTH = 18
) (
  input  wire signed [WIDTH-1:0] v0x,
  input  wire signed [WIDTH-1:0] v0y,
  input  wire signed [WIDTH-1:0] v1x,
  input  wire signed [WIDTH-1:0] v1y,
  input  wire signed [WIDTH-1:0] v2x,
  input  wire signed [WIDTH-1:0] v2y,
  input  wire                    w32,
  input  wire                    h32,
  input  wire                    six,

  output wire signed [21:0]      d_hor_x,
  output wire signed [21:0]      d_ver_x,
  output wire signed [21:0]      d_hor_y,
  output wire signed [21:0]      d_ver_y,
  output wire signed [27:0]      first_x,
  output wire signed [27:0]      first_y,
  output wire signed [27:0]      centre_x,
  output wire signed [27:0]      centre_y
);

  // Carry-select difference a - b, in blocks of 9 and 10 bits. The blocks are picked with
  // AND-OR so that synthesis keeps both adders of the upper block.
  function [18:0] difference;
    input [18:0] a;
    input [18:0] b;
    reg   [9:0]  low;
    reg   [9:0]  high_0;
    reg   [9:0]  high_1;
    begin
      low    = {1'b0, a[8:0]} + {1'b0, ~b[8:0]} + 10'd1;
      high_0 = a[18:9] + ~b[18:9];
      high_1 = a[18:9] + ~b[18:9] + 10'd1;
      difference = {({10{low[9]}} & high_1) | ({10{!low[9]}} & high_0), low[8:0]};
    end
  endfunction

  wire signed [18:0] wide_v0x = v0x;
  wire signed [18:0] wide_v0y = v0y;
  wire signed [18:0] wide_v1x = v1x;
  wire signed [18:0] wide_v1y = v1y;
  wire signed [18:0] wide_v2x = v2x;
  wire signed [18:0] wide_v2y = v2y;

  // Differences. The four-parameter dHorY is formed as its own difference rather than by
  // negating dVerX, which would put a second carry chain behind the first.
  wire signed [18:0] diff_hor_x_short = difference(wide_v1x, wide_v0x);
  wire signed [18:0] diff_ver_x_short = difference(wide_v1y, wide_v0y);
  wire signed [18:0] diff_neg_x_short = difference(wide_v0y, wide_v1y);
  wire signed [18:0] diff_hor_y_short = difference(wide_v2x, wide_v0x);
  wire signed [18:0] diff_ver_y_short = difference(wide_v2y, wide_v0y);

  wire signed [27:0] diff_hor_x = diff_hor_x_short;
  wire signed [27:0] diff_ver_x = diff_ver_x_short;
  wire signed [27:0] diff_neg_x = diff_neg_x_short;
  wire signed [27:0] diff_hor_y = diff_hor_y_short;
  wire signed [27:0] diff_ver_y = diff_ver_y_short;

  // Gradients, shifted by 7 - log2 of the size
  wire signed [27:0] hor_x = w32 ? diff_hor_x <<< 2 : diff_hor_x <<< 3;
  wire signed [27:0] ver_x = w32 ? diff_ver_x <<< 2 : diff_ver_x <<< 3;
  wire signed [27:0] neg_x = w32 ? diff_neg_x <<< 2 : diff_neg_x <<< 3;
  wire signed [27:0] hor_y = six ? (h32 ? diff_hor_y <<< 2 : diff_hor_y <<< 3) : neg_x;
  wire signed [27:0] ver_y = six ? (h32 ? diff_ver_y <<< 2 : diff_ver_y <<< 3) : hor_x;

  assign d_hor_x = hor_x[21:0];
  assign d_ver_x = ver_x[21:0];
  assign d_hor_y = hor_y[21:0];
  assign d_ver_y = ver_y[21:0];

  // Sums at subblock (0, 0), position (2, 2)
  wire signed [27:0] scale_hor = v0x <<< 7;
  wire signed [27:0] scale_ver = v0y <<< 7;

  assign first_x = scale_hor + (hor_x <<< 1) + (hor_y <<< 1);
  assign first_y = scale_ver + (ver_x <<< 1) + (ver_y <<< 1);

  // Sums at the unit centre, used by every subblock under the bandwidth fallback
  wire signed [27:0] half_w_hor_x = w32 ? hor_x <<< 4 : hor_x <<< 3;
  wire signed [27:0] half_w_ver_x = w32 ? ver_x <<< 4 : ver_x <<< 3;
  wire signed [27:0] half_h_hor_y = h32 ? hor_y <<< 4 : hor_y <<< 3;
  wire signed [27:0] half_h_ver_y = h32 ? ver_y <<< 4 : ver_y <<< 3;

  assign centre_x = scale_hor + half_w_hor_x + half_h_hor_y;
  assign centre_y = scale_ver + half_w_ver_x + half_h_ver_y;

endmodule

`default_nettype wire
