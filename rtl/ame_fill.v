`default_nettype none

// Fill port and its two-entry buffer.
// Beats go straight from the pins into whichever entry is free, and the head entry
// drives the write bus until its bank accepts it. Lane reads win a bank, but a head
// refused once takes its bank on the next cycle, given as a registered bank mask.
// While yield is high (the overlap of two jobs after an early pairing) the head is
// never forced and writes only a bank that no lane asks for.
module ame_fill (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_rst,
  input  wire         scan_en,
  input  wire         yield,

  input  wire         fill_valid,
  output reg          fill_ready,
  input  wire [8:0]   fill_addr,
  input  wire [255:0] fill_data,
  output reg          fill_accept,

  output wire         write_valid,
  output reg  [7:0]   write_force,
  output wire [7:0]   write_bank,
  output wire [5:0]   write_addr,
  output wire [255:0] write_data,
  input  wire         write_done
);

  reg [1:0]   entry_valid;
  reg         head;
  reg [7:0]   bank0, bank1;
  reg [5:0]   addr0, addr1;
  reg [255:0] data0, data1;

  wire accept = fill_valid & fill_ready;
  wire tail = entry_valid[head] ? ~head : head;

  // Bank and word of the incoming tile
  wire [3:0] tile_x = fill_addr[3:0];
  wire [4:0] tile_y = fill_addr[8:4];
  wire [2:0] bank_index = tile_x[2:0] + {tile_y[1:0], 1'b0};
  wire [7:0] bank_onehot = 8'd1 << bank_index;

  wire pop = write_done & entry_valid[head];
  wire [1:0] load = {accept & tail, accept & ~tail};

  wire [1:0] valid_next = (entry_valid & ~({head, ~head} & {2{pop}})) | load;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      head <= 1'b0;
      write_force <= 8'd0;
    end else begin
      entry_valid <= valid_next;
      if (pop)
        head <= ~head;
      write_force <= (entry_valid[head] & ~write_done & ~yield) ? write_bank : 8'd0;
    end
  end

  // The buffer state is worked out for both values of fill_valid, which comes late from
  // the pin, so that it only picks one of the two results.
  wire [1:0] valid_kept = entry_valid & ~({head, ~head} & {2{pop}});
  wire [1:0] valid_taken = valid_kept | ({tail, ~tail} & {2{fill_ready}});
  wire       full_idle = valid_kept[0] & valid_kept[1];
  wire       full_taken = valid_taken[0] & valid_taken[1];

  always @(posedge clk) begin
    if (rst | port_rst)
      fill_ready <= 1'b0;
    else
      fill_ready <= ~(fill_valid ? full_taken : full_idle);
  end

  always @(posedge clk) begin
    if (rst)
      fill_accept <= 1'b0;
    else
      fill_accept <= accept;
  end

  // Entry registers
  wire gated_clk0;
  wire gated_clk1;

  ame_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (load[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk0)
  );

  ame_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (load[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk1)
  );

  always @(posedge gated_clk0) begin
    bank0 <= bank_onehot;
    addr0 <= {tile_y, tile_x[3]};
    data0 <= fill_data;
  end

  always @(posedge gated_clk1) begin
    bank1 <= bank_onehot;
    addr1 <= {tile_y, tile_x[3]};
    data1 <= fill_data;
  end

  assign write_valid = entry_valid[head];
  assign write_bank  = head ? bank1 : bank0;
  assign write_addr  = head ? addr1 : addr0;
  assign write_data  = head ? data1 : data0;

endmodule
