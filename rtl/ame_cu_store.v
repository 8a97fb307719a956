`default_nettype none

// Original port and the two unit buffers.
// A beat is held in the port register for two cycles while its low and high halves
// are written as two words, so the port takes a beat every other cycle. Units take
// the buffers in turn and the head unit stays available until the search releases
// it, so a buffer is written only after the unit read from it has been released.
// The search also sees the unit behind the head, so that the next job can pair with
// it while the head unit is still read.
module ame_cu_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_rst,

  input  wire         orig_valid,
  output reg          orig_ready,
  input  wire         orig_first,
  input  wire         orig_last,
  input  wire [7:0]   orig_tag,
  input  wire [127:0] orig_data,

  output wire         unit_avail,
  output wire [7:0]   unit_tag,
  output wire [6:0]   unit_len,
  output wire         unit_buf,
  input  wire         unit_release,

  output wire         next_avail,
  output wire [7:0]   next_tag,
  output wire [6:0]   next_len,
  output wire         next_buf,

  input  wire         cu_rd_en,
  input  wire         cu_rd_buf,
  input  wire [6:0]   cu_rd_addr,
  output wire [63:0]  cu_rd_data
);

  // Input register
  reg         in_valid;
  reg         in_first;
  reg         in_last;
  reg [7:0]   in_tag;
  reg [127:0] in_data;
  reg         half;

  wire load = orig_valid & orig_ready;

  // Unit state
  reg [1:0] full;
  reg       head_ptr;
  reg       tail_ptr;
  reg       in_unit;
  reg [6:0] beat_count;
  reg [7:0] tag0;
  reg [7:0] tag1;
  reg [6:0] len0;
  reg [6:0] len1;

  wire tail_free = !full[tail_ptr];

  // Beat decisions
  wire low_cycle   = in_valid & !half;
  wire high_cycle  = in_valid & half;
  wire start_unit  = low_cycle & in_first & !in_unit & tail_free;
  wire close_unit  = low_cycle & in_first & in_unit;
  wire advance     = low_cycle & (!in_first | (!in_unit & tail_free));
  wire keep_beat   = start_unit | (low_cycle & !in_first & in_unit) | (high_cycle & in_unit);
  wire write_word  = keep_beat & !beat_count[6];
  wire finish_unit = high_cycle & in_unit & in_last;
  wire commit      = close_unit | finish_unit;

  wire [6:0] beat_count_inc = (beat_count == 7'd127) ? beat_count : beat_count + 7'd1;
  wire [6:0] commit_len     = close_unit ? beat_count : beat_count_inc;

  // Port register and ready
  wire in_valid_next = load | (in_valid & !high_cycle);
  wire half_next     = advance;

  always @(posedge clk) begin
    if (port_rst)
      orig_ready <= 1'b0;
    else
      orig_ready <= !in_valid_next | half_next;
  end

  // The high half never waits, so when ready is high the held beat leaves in this
  // cycle and the register can load on ready alone.
  always @(posedge clk) begin
    if (orig_ready) begin
      in_first <= orig_first;
      in_last  <= orig_last;
      in_tag   <= orig_tag;
      in_data  <= orig_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      half     <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      half     <= half_next;
    end
  end

  // Unit framing
  always @(posedge clk) begin
    if (rst) begin
      in_unit    <= 1'b0;
      beat_count <= 7'd0;
    end else begin
      if (start_unit)
        in_unit <= 1'b1;
      else if (commit)
        in_unit <= 1'b0;

      if (commit)
        beat_count <= 7'd0;
      else if (high_cycle & in_unit)
        beat_count <= beat_count_inc;
    end
  end

  // Buffer bookkeeping
  wire release_head = unit_release & full[head_ptr];

  always @(posedge clk) begin
    if (rst) begin
      full     <= 2'b00;
      head_ptr <= 1'b0;
      tail_ptr <= 1'b0;
    end else begin
      if (commit) begin
        full[tail_ptr] <= 1'b1;
        tail_ptr       <= !tail_ptr;
      end

      if (release_head) begin
        full[head_ptr] <= 1'b0;
        head_ptr       <= !head_ptr;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tag0 <= 8'd0;
      tag1 <= 8'd0;
      len0 <= 7'd0;
      len1 <= 7'd0;
    end else begin
      if (start_unit & !tail_ptr)
        tag0 <= in_tag;
      if (start_unit & tail_ptr)
        tag1 <= in_tag;

      if (commit & !tail_ptr)
        len0 <= commit_len;
      if (commit & tail_ptr)
        len1 <= commit_len;
    end
  end

  assign unit_avail = full[head_ptr];
  assign unit_tag   = head_ptr ? tag1 : tag0;
  assign unit_len   = head_ptr ? len1 : len0;
  assign unit_buf   = head_ptr;

  // Second view, the unit behind the head. Its buffer is full only once the unit is
  // complete, so its length is final whenever next_avail is high.
  assign next_avail = full[!head_ptr];
  assign next_tag   = head_ptr ? tag0 : tag1;
  assign next_len   = head_ptr ? len0 : len1;
  assign next_buf   = !head_ptr;

  // Buffers
  wire [6:0]  write_addr = {beat_count[5:0], half};
  wire [63:0] write_data = half ? in_data[127:64] : in_data[63:0];
  wire [63:0] rdata0;
  wire [63:0] rdata1;

  wire write0 = write_word & !tail_ptr;
  wire write1 = write_word & tail_ptr;
  wire read0  = cu_rd_en & !cu_rd_buf;
  wire read1  = cu_rd_en & cu_rd_buf;

  ame_sram_cu u_cu0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? write_addr : cu_rd_addr),
    .wdata (write_data),
    .rdata (rdata0)
  );

  ame_sram_cu u_cu1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? write_addr : cu_rd_addr),
    .wdata (write_data),
    .rdata (rdata1)
  );

  // Read return
  reg read_buf_q;

  always @(posedge clk) begin
    if (rst)
      read_buf_q <= 1'b0;
    else if (cu_rd_en)
      read_buf_q <= cu_rd_buf;
  end

  assign cu_rd_data = read_buf_q ? rdata1 : rdata0;

endmodule

`default_nettype wire
