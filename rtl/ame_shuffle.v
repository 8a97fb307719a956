`default_nettype none

// Bank data to the lane tile registers.
// The select of each lane is registered at the read edge, so the bank outputs pass only
// a 4:1 beside each bank column and a 2:1 in the lane before the tile register.
module ame_shuffle #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,

  input  wire [LANES*8-1:0]    grant,
  input  wire [8*256-1:0]      bank_data,

  output reg  [LANES-1:0]      tile_valid,
  output wire [LANES*256-1:0]  tile_data
);

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [7:0] lane_grant = grant[lane*8 +: 8];
      reg        select_valid;
      reg        select_east;
      reg [1:0]  select_row;

      always @(posedge clk) begin
        if (rst) begin
          select_valid <= 1'b0;
          select_east <= 1'b0;
          select_row <= 2'd0;
        end else begin
          select_valid <= lane_grant != 8'd0;
          select_east <= lane_grant[7:4] != 4'd0;
          select_row <= {lane_grant[7] | lane_grant[6] | lane_grant[3] | lane_grant[2],
                         lane_grant[7] | lane_grant[5] | lane_grant[3] | lane_grant[1]};
        end
      end

      always @(posedge clk) begin
        if (rst)
          tile_valid[lane] <= 1'b0;
        else
          tile_valid[lane] <= select_valid;
      end

      // Column selects
      reg [255:0] west;
      reg [255:0] east;

      always @* begin
        case (select_row)
          2'd0: west = bank_data[0*256 +: 256];
          2'd1: west = bank_data[1*256 +: 256];
          2'd2: west = bank_data[2*256 +: 256];
          default: west = bank_data[3*256 +: 256];
        endcase
        case (select_row)
          2'd0: east = bank_data[4*256 +: 256];
          2'd1: east = bank_data[5*256 +: 256];
          2'd2: east = bank_data[6*256 +: 256];
          default: east = bank_data[7*256 +: 256];
        endcase
      end

      // Lane tile register
      wire gated_clk;
      reg [255:0] tile;

      ame_clock_gate u_gate (
        .clk         (clk),
        .enable      (select_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        tile <= select_east ? east : west;

      assign tile_data[lane*256 +: 256] = tile;
    end
  endgenerate

endmodule
