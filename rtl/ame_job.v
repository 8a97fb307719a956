`default_nettype none

// Job port, beat framing and two-entry job store.
// Beats pass through one input register and are framed by their type field. A job
// is written into the tail entry field by field, and the entry is committed when its
// last candidate arrives or when framing fails, in which case it is marked malformed.
// The head entry stays on the head outputs until the search pops it.
module ame_job (
  input  wire              clk,
  input  wire              rst,
  input  wire              port_rst,
  input  wire              scan_en,

  input  wire              job_valid,
  output reg               job_ready,
  input  wire              job_last,
  input  wire [127:0]      job_data,

  output wire              head_valid,
  output wire              head_malformed,
  output wire [7:0]        head_tag,
  output wire [12:0]       head_x,
  output wire [12:0]       head_y,
  output wire              head_w32,
  output wire              head_h32,
  output wire              head_six,
  output wire [15:0]       head_lambda,
  output wire [9:0]        head_rect_x,
  output wire [10:0]       head_rect_y,
  output wire [3:0]        head_rect_w,
  output wire [4:0]        head_rect_h,
  output wire [2:0]        head_count,
  output wire [107:0]      head_pred,
  output wire [8*108-1:0]  head_cand,
  input  wire              head_pop
);

  localparam [1:0] BEAT_HEADER    = 2'd0;
  localparam [1:0] BEAT_PREDICTOR = 2'd1;
  localparam [1:0] BEAT_CANDIDATE = 2'd2;

  // Input register
  reg         in_valid;
  reg         in_last;
  reg [127:0] in_data;

  wire [1:0] in_type = in_data[127:126];
  wire       load    = job_valid & job_ready;

  // Entry state
  reg [1:0] full;
  reg [1:0] malformed;
  reg       head_ptr;
  reg       tail_ptr;

  // Framing state
  reg       in_job;
  reg       got_pred;
  reg [2:0] cand_index;
  reg [2:0] job_count;

  // Beat decisions
  wire is_header    = in_type == BEAT_HEADER;
  wire is_predictor = in_type == BEAT_PREDICTOR;
  wire is_candidate = in_type == BEAT_CANDIDATE;
  wire tail_free    = !full[tail_ptr];

  wire start_job   = in_valid & !in_job & is_header & tail_free;
  wire write_pred  = in_valid & in_job & !got_pred & is_predictor & !in_last;
  wire write_cand  = in_valid & in_job & got_pred & is_candidate;
  wire final_cand  = write_cand & (cand_index == job_count);
  wire early_end   = in_valid & in_job & !is_header & !write_pred & !write_cand;
  wire commit_good = final_cand & in_last;
  wire commit_bad  = (start_job & in_last)
                   | (in_valid & in_job & is_header)
                   | (final_cand & !in_last)
                   | (write_cand & !final_cand & in_last)
                   | early_end;
  wire commit      = commit_good | commit_bad;

  // A header that arrives inside a job only closes that job here and is taken again
  // in the next cycle, when it has a free entry to go to.
  wire consume = in_valid & (in_job ? !is_header : (!is_header | tail_free));

  wire pop = head_pop & full[head_ptr];

  // Port register and ready
  wire       in_valid_next = load | (in_valid & !consume);
  wire [1:0] type_next     = load ? job_data[127:126] : in_type;

  always @(posedge clk) begin
    if (port_rst)
      job_ready <= 1'b0;
    else
      job_ready <= !in_valid_next | (type_next != BEAT_HEADER);
  end

  // Ready is only high when the held beat leaves in this cycle, so the data register
  // loads on ready alone and keeps job_valid off its enable.
  always @(posedge clk) begin
    if (job_ready) begin
      in_data <= job_data;
      in_last <= job_last;
    end
  end

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= in_valid_next;
  end

  // Framing
  always @(posedge clk) begin
    if (rst) begin
      in_job     <= 1'b0;
      got_pred   <= 1'b0;
      cand_index <= 3'd0;
      job_count  <= 3'd0;
    end else begin
      if (start_job) begin
        in_job    <= !in_last;
        got_pred  <= 1'b0;
        job_count <= in_data[42:40];
      end else if (commit) begin
        in_job <= 1'b0;
      end

      if (write_pred) begin
        got_pred   <= 1'b1;
        cand_index <= 3'd0;
      end else if (write_cand) begin
        cand_index <= cand_index + 3'd1;
      end
    end
  end

  // Entry bookkeeping
  always @(posedge clk) begin
    if (rst) begin
      full      <= 2'b00;
      malformed <= 2'b00;
      head_ptr  <= 1'b0;
      tail_ptr  <= 1'b0;
    end else begin
      if (commit) begin
        full[tail_ptr]      <= 1'b1;
        malformed[tail_ptr] <= commit_bad;
        tail_ptr            <= !tail_ptr;
      end

      if (pop) begin
        full[head_ptr] <= 1'b0;
        head_ptr       <= !head_ptr;
      end
    end
  end

  // Entry fields on gated clocks. During reset every gate is open and the fields load
  // zero, which keeps unknowns off the head outputs.
  wire [125:0] store_data = rst ? 126'd0 : in_data[125:0];

  wire [2*86-1:0]   header_all;
  wire [2*108-1:0]  pred_all;
  wire [16*108-1:0] cand_all;

  genvar entry;
  genvar slot;

  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry
      wire at_tail = tail_ptr == entry;

      wire       header_clk;
      reg [85:0] header_q;

      ame_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (rst | (start_job & at_tail)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk)
        header_q <= store_data[125:40];

      assign header_all[entry*86 +: 86] = header_q;

      wire        pred_clk;
      reg [107:0] pred_q;

      ame_clock_gate u_pred_gate (
        .clk         (clk),
        .enable      (rst | (write_pred & at_tail)),
        .test_enable (scan_en),
        .gated_clk   (pred_clk)
      );

      always @(posedge pred_clk)
        pred_q <= store_data[107:0];

      assign pred_all[entry*108 +: 108] = pred_q;

      for (slot = 0; slot < 8; slot = slot + 1) begin : g_cand
        wire        cand_clk;
        reg [107:0] cand_q;

        ame_clock_gate u_cand_gate (
          .clk         (clk),
          .enable      (rst | (write_cand & at_tail & (cand_index == slot))),
          .test_enable (scan_en),
          .gated_clk   (cand_clk)
        );

        always @(posedge cand_clk)
          cand_q <= store_data[107:0];

        assign cand_all[(8*entry+slot)*108 +: 108] = cand_q;
      end
    end
  endgenerate

  // Head outputs
  wire [85:0] head_header = head_ptr ? header_all[86 +: 86] : header_all[0 +: 86];

  assign head_valid     = full[head_ptr];
  assign head_malformed = malformed[head_ptr];
  assign head_tag       = head_header[85:78];
  assign head_x         = head_header[77:65];
  assign head_y         = head_header[64:52];
  assign head_w32       = head_header[51];
  assign head_h32       = head_header[50];
  assign head_six       = head_header[49];
  assign head_lambda    = head_header[48:33];
  assign head_rect_x    = head_header[32:23];
  assign head_rect_y    = head_header[22:12];
  assign head_rect_w    = head_header[11:8];
  assign head_rect_h    = head_header[7:3];
  assign head_count     = head_header[2:0];
  assign head_pred      = head_ptr ? pred_all[108 +: 108] : pred_all[0 +: 108];
  assign head_cand      = head_ptr ? cand_all[864 +: 864] : cand_all[0 +: 864];

endmodule

`default_nettype wire
