`default_nettype none

// Lane side of the engine: fill buffer, window banks, allocator, bank select and four lanes
module ame_array #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,
  input  wire                 drain,
  input  wire                 port_rst,
  input  wire                 fill_yield,

  input  wire                 fill_valid,
  output wire                 fill_ready,
  input  wire [8:0]           fill_addr,
  input  wire [255:0]         fill_data,

  input  wire [LANES-1:0]     fp_valid,
  input  wire [LANES-1:0]     fp_idle,
  input  wire [LANES-1:0]     fp_last,
  input  wire [LANES*7-1:0]   fp_x,
  input  wire [LANES*7-1:0]   fp_y,
  input  wire [LANES*4-1:0]   fp_fx,
  input  wire [LANES*4-1:0]   fp_fy,
  input  wire [LANES*6-1:0]   fp_sb,
  input  wire [LANES-1:0]     fp_buf,
  output wire [LANES-1:0]     fp_ready,

  output wire                 cu_rd_en,
  output wire                 cu_rd_buf,
  output wire [6:0]           cu_rd_addr,
  input  wire [63:0]          cu_rd_data,

  output wire                 satd_valid,
  output wire [LANES*21-1:0]  satd,

  output wire                 tile_read,
  output wire                 conflict_stall,
  output wire                 fill_stall,
  output wire                 fill_accept
);

  // Fill buffer
  wire         write_valid;
  wire [7:0]   write_force;
  wire [7:0]   write_bank;
  wire [5:0]   write_addr;
  wire [255:0] write_data;
  wire         write_done;

  ame_fill u_fill (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .yield       (fill_yield),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_accept (fill_accept),
    .write_valid (write_valid),
    .write_force (write_force),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_done  (write_done)
  );

  // Allocation
  wire [LANES*8-1:0]  request;
  wire [LANES*6-1:0]  request_addr;
  wire [LANES*8-1:0]  second;
  wire [LANES*6-1:0]  second_addr;
  wire [LANES*8-1:0]  grant;
  wire [LANES-1:0]    grant_first;
  wire [LANES-1:0]    grant_second;
  wire [7:0]          read_bank;
  wire [8*6-1:0]      read_addr;
  wire [7:0]          write_enable;
  wire [7:0]          fill_select;

  wire [1:0]          order_count;

  ame_alloc #(.LANES(LANES)) u_alloc (
    .clk            (clk),
    .rst            (rst),
    .drain          (drain),
    .request        (request),
    .request_addr   (request_addr),
    .second         (second),
    .second_addr    (second_addr),
    .grant          (grant),
    .grant_first    (grant_first),
    .grant_second   (grant_second),
    .write_valid    (write_valid),
    .write_force    (write_force),
    .write_bank     (write_bank),
    .write_done     (write_done),
    .write_enable   (write_enable),
    .fill_select    (fill_select),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .tile_read      (tile_read),
    .conflict_stall (conflict_stall),
    .fill_stall     (fill_stall),
    .order_count    (order_count)
  );

  // Banks and bank select
  wire [8*256-1:0]     bank_data;
  wire [LANES-1:0]     tile_valid;
  wire [LANES*256-1:0] tile_data;

  ame_window u_window (
    .clk        (clk),
    .read_bank  (read_bank),
    .read_addr  (read_addr),
    .write_bank (write_enable),
    .fill_select (fill_select),
    .write_addr (write_addr),
    .write_data (write_data),
    .bank_data  (bank_data)
  );

  ame_shuffle #(.LANES(LANES)) u_shuffle (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .grant      (grant),
    .bank_data  (bank_data),
    .tile_valid (tile_valid),
    .tile_data  (tile_data)
  );

  // Lanes
  wire [LANES-1:0] ready_next;
  wire [LANES-1:0] cu_read;
  wire [LANES-1:0] cu_word;
  wire [LANES*6-1:0] cu_sb;
  wire [LANES-1:0] cu_buf;
  wire [LANES-1:0] orig_load;
  wire [LANES-1:0] orig_high;
  wire [LANES-1:0] lane_satd_valid;
  reg  [31:0]      orig_row;

  // Lanes start in lock step
  wire start_next = &ready_next;

  ame_lane #(.LANE_INDEX(2'd0)) u_lane0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid[0]),
    .fp_idle      (fp_idle[0]),
    .fp_last      (fp_last[0]),
    .fp_x         (fp_x[0 +: 7]),
    .fp_y         (fp_y[0 +: 7]),
    .fp_fx        (fp_fx[0 +: 4]),
    .fp_fy        (fp_fy[0 +: 4]),
    .fp_sb        (fp_sb[0 +: 6]),
    .fp_buf       (fp_buf[0]),
    .fp_ready     (fp_ready[0]),
    .request      (request[0 +: 8]),
    .request_addr (request_addr[0 +: 6]),
    .second       (second[0 +: 8]),
    .second_addr  (second_addr[0 +: 6]),
    .grant_first  (grant_first[0]),
    .grant_second (grant_second[0]),
    .tile_data    (tile_data[0 +: 256]),
    .ready_next   (ready_next[0]),
    .start_next   (start_next),
    .order_count  (order_count),
    .apart        (fill_yield),
    .cu_read      (cu_read[0]),
    .cu_word      (cu_word[0]),
    .cu_sb        (cu_sb[0 +: 6]),
    .cu_buf       (cu_buf[0]),
    .orig_load    (orig_load[0]),
    .orig_high    (orig_high[0]),
    .orig_row     (orig_row),
    .satd_valid   (lane_satd_valid[0]),
    .satd         (satd[0 +: 21])
  );

  ame_lane #(.LANE_INDEX(2'd1)) u_lane1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid[1]),
    .fp_idle      (fp_idle[1]),
    .fp_last      (fp_last[1]),
    .fp_x         (fp_x[7 +: 7]),
    .fp_y         (fp_y[7 +: 7]),
    .fp_fx        (fp_fx[4 +: 4]),
    .fp_fy        (fp_fy[4 +: 4]),
    .fp_sb        (fp_sb[6 +: 6]),
    .fp_buf       (fp_buf[1]),
    .fp_ready     (fp_ready[1]),
    .request      (request[8 +: 8]),
    .request_addr (request_addr[6 +: 6]),
    .second       (second[8 +: 8]),
    .second_addr  (second_addr[6 +: 6]),
    .grant_first  (grant_first[1]),
    .grant_second (grant_second[1]),
    .tile_data    (tile_data[256 +: 256]),
    .ready_next   (ready_next[1]),
    .start_next   (start_next),
    .order_count  (order_count),
    .apart        (fill_yield),
    .cu_read      (cu_read[1]),
    .cu_word      (cu_word[1]),
    .cu_sb        (cu_sb[6 +: 6]),
    .cu_buf       (cu_buf[1]),
    .orig_load    (orig_load[1]),
    .orig_high    (orig_high[1]),
    .orig_row     (orig_row),
    .satd_valid   (lane_satd_valid[1]),
    .satd         (satd[21 +: 21])
  );

  ame_lane #(.LANE_INDEX(2'd2)) u_lane2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid[2]),
    .fp_idle      (fp_idle[2]),
    .fp_last      (fp_last[2]),
    .fp_x         (fp_x[14 +: 7]),
    .fp_y         (fp_y[14 +: 7]),
    .fp_fx        (fp_fx[8 +: 4]),
    .fp_fy        (fp_fy[8 +: 4]),
    .fp_sb        (fp_sb[12 +: 6]),
    .fp_buf       (fp_buf[2]),
    .fp_ready     (fp_ready[2]),
    .request      (request[16 +: 8]),
    .request_addr (request_addr[12 +: 6]),
    .second       (second[16 +: 8]),
    .second_addr  (second_addr[12 +: 6]),
    .grant_first  (grant_first[2]),
    .grant_second (grant_second[2]),
    .tile_data    (tile_data[512 +: 256]),
    .ready_next   (ready_next[2]),
    .start_next   (start_next),
    .order_count  (order_count),
    .apart        (fill_yield),
    .cu_read      (cu_read[2]),
    .cu_word      (cu_word[2]),
    .cu_sb        (cu_sb[12 +: 6]),
    .cu_buf       (cu_buf[2]),
    .orig_load    (orig_load[2]),
    .orig_high    (orig_high[2]),
    .orig_row     (orig_row),
    .satd_valid   (lane_satd_valid[2]),
    .satd         (satd[42 +: 21])
  );

  ame_lane #(.LANE_INDEX(2'd3)) u_lane3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid[3]),
    .fp_idle      (fp_idle[3]),
    .fp_last      (fp_last[3]),
    .fp_x         (fp_x[21 +: 7]),
    .fp_y         (fp_y[21 +: 7]),
    .fp_fx        (fp_fx[12 +: 4]),
    .fp_fy        (fp_fy[12 +: 4]),
    .fp_sb        (fp_sb[18 +: 6]),
    .fp_buf       (fp_buf[3]),
    .fp_ready     (fp_ready[3]),
    .request      (request[24 +: 8]),
    .request_addr (request_addr[18 +: 6]),
    .second       (second[24 +: 8]),
    .second_addr  (second_addr[18 +: 6]),
    .grant_first  (grant_first[3]),
    .grant_second (grant_second[3]),
    .tile_data    (tile_data[768 +: 256]),
    .ready_next   (ready_next[3]),
    .start_next   (start_next),
    .order_count  (order_count),
    .apart        (fill_yield),
    .cu_read      (cu_read[3]),
    .cu_word      (cu_word[3]),
    .cu_sb        (cu_sb[18 +: 6]),
    .cu_buf       (cu_buf[3]),
    .orig_load    (orig_load[3]),
    .orig_high    (orig_high[3]),
    .orig_row     (orig_row),
    .satd_valid   (lane_satd_valid[3]),
    .satd         (satd[63 +: 21])
  );

  // Original samples, one row a cycle to every lane. Every lane runs the same subblock
  // sequence, so lane 0 speaks for all of them.
  assign cu_rd_en = cu_read[0];
  assign cu_rd_buf = cu_buf[0];
  assign cu_rd_addr = {cu_sb[5:0], cu_word[0]};

  always @(posedge clk) begin
    if (orig_load[0])
      orig_row <= orig_high[0] ? cu_rd_data[63:32] : cu_rd_data[31:0];
  end

  assign satd_valid = lane_satd_valid[0];

endmodule
