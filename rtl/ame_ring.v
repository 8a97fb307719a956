`default_nettype none

// Configuration ring and its crossings into the core.
// The ring_clk side holds the 132-bit chain, the shadow of the search limits and the
// request halves of two four-phase handshakes. The core side copies the shadow into
// its staging register on an update request and snapshots its counters on a capture
// request. Shadow and snapshot are only read while the handshake keeps them still.
module ame_ring (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       ring_in,
  input  wire       ring_shift,
  input  wire       ring_update,
  input  wire       ring_capture,
  output wire       ring_out,

  input  wire       clk,
  input  wire       core_rst,
  output wire [2:0] cfg_round_limit,
  output wire       cfg_valid,

  input  wire       job_done,
  input  wire [2:0] cand_count_inc,
  input  wire       conflict_stall,
  input  wire       fill_stall,
  input  wire       fill_accept,
  input  wire [7:0] max_turnaround
);

  localparam [3:0] CFG_DEFAULT = 4'd4;

  // Crossing nets
  reg         update_req;
  reg         capture_req;
  reg  [3:0]  shadow;
  reg         update_ack;
  reg         capture_ack;
  reg         reload_pending;
  reg  [123:0] snapshot;

  wire        update_req_core;
  wire        capture_req_core;
  wire        update_ack_ring;
  wire        capture_ack_ring;
  wire        reload_ring;

  // Ring clock side

  wire ring_rst = !ring_rst_n;

  ame_sync #(
    .WIDTH       (3),
    .RESET_VALUE (0)
  ) u_ring_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({reload_pending, capture_ack, update_ack}),
    .q   ({reload_ring, capture_ack_ring, update_ack_ring})
  );

  reg [131:0] chain;
  reg         ring_rst_q;
  reg         capture_pending;

  wire update_busy  = update_req | update_ack_ring;
  wire capture_busy = capture_req | capture_ack_ring | capture_pending;

  wire start_update   = !update_busy & (ring_update | reload_ring);
  wire take_cfg       = !update_busy & ring_update;
  wire start_capture  = !capture_busy & ring_capture;
  wire capture_done   = capture_req & capture_ack_ring;
  wire load_snapshot  = (capture_done | capture_pending) & !ring_shift;

  // Handshake requests
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      update_req      <= 1'b0;
      capture_req     <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (start_update)
        update_req <= 1'b1;
      else if (update_ack_ring)
        update_req <= 1'b0;

      if (start_capture)
        capture_req <= 1'b1;
      else if (capture_done)
        capture_req <= 1'b0;

      if (load_snapshot)
        capture_pending <= 1'b0;
      else if (capture_done)
        capture_pending <= 1'b1;
    end
  end

  // The shadow resets one cycle after the request drops. The core may still see the
  // request high for two of its cycles, and it must read a steady shadow then.
  always @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;

    if (take_cfg & !ring_rst)
      shadow <= chain[3:0];
    else if (ring_rst_q)
      shadow <= CFG_DEFAULT;
  end

  // Chain
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= {128'd0, CFG_DEFAULT};
    end else if (ring_shift) begin
      chain <= {ring_in, chain[131:1]};
    end else begin
      chain[7:4] <= {2'b00, capture_busy, update_busy};

      if (load_snapshot)
        chain[131:8] <= snapshot;
    end
  end

  assign ring_out = chain[0];

  // Core clock side

  // The core's half of each handshake ignores core_rst. Were it cleared, a short core
  // reset could answer one request twice, and the ring would see a gap in the
  // acknowledge and start the next update while the core still held the last. The
  // ring reset initializes it by dropping both requests.
  ame_sync #(
    .WIDTH       (2),
    .RESET_VALUE (0)
  ) u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({capture_req, update_req}),
    .q   ({capture_req_core, update_req_core})
  );

  wire copy_shadow = update_req_core & !update_ack;

  always @(posedge clk) begin
    if (copy_shadow)
      update_ack <= 1'b1;
    else if (!update_req_core)
      update_ack <= 1'b0;
  end

  // Staging register and reload. An update answered during core reset is not kept,
  // and the reload that follows the reset brings the same shadow in.
  reg [3:0] staging;

  always @(posedge clk) begin
    if (core_rst) begin
      staging        <= CFG_DEFAULT;
      reload_pending <= 1'b1;
    end else if (copy_shadow) begin
      staging        <= shadow;
      reload_pending <= 1'b0;
    end
  end

  assign cfg_round_limit = staging[2:0];
  assign cfg_valid       = !reload_pending;

  // Event inputs
  reg       job_done_q;
  reg [2:0] cand_count_q;
  reg       conflict_stall_q;
  reg       fill_stall_q;
  reg       fill_accept_q;
  reg [7:0] turnaround_q;

  always @(posedge clk) begin
    if (core_rst) begin
      job_done_q       <= 1'b0;
      cand_count_q     <= 3'd0;
      conflict_stall_q <= 1'b0;
      fill_stall_q     <= 1'b0;
      fill_accept_q    <= 1'b0;
      turnaround_q     <= 8'd0;
    end else begin
      job_done_q       <= job_done;
      cand_count_q     <= cand_count_inc;
      conflict_stall_q <= conflict_stall;
      fill_stall_q     <= fill_stall;
      fill_accept_q    <= fill_accept;
      turnaround_q     <= max_turnaround;
    end
  end

  // Counters
  reg [15:0] jobs_done;
  reg [23:0] cands_scored;
  reg [23:0] conflict_stalls;
  reg [23:0] fill_stalls;
  reg [23:0] fills_accepted;

  always @(posedge clk) begin
    if (core_rst) begin
      jobs_done       <= 16'd0;
      cands_scored    <= 24'd0;
      conflict_stalls <= 24'd0;
      fill_stalls     <= 24'd0;
      fills_accepted  <= 24'd0;
    end else begin
      jobs_done       <= jobs_done + {15'd0, job_done_q};
      cands_scored    <= cands_scored + {21'd0, cand_count_q};
      conflict_stalls <= conflict_stalls + {23'd0, conflict_stall_q};
      fill_stalls     <= fill_stalls + {23'd0, fill_stall_q};
      fills_accepted  <= fills_accepted + {23'd0, fill_accept_q};
    end
  end

  // Capture snapshot
  wire copy_counters = capture_req_core & !capture_ack;

  always @(posedge clk) begin
    if (copy_counters)
      capture_ack <= 1'b1;
    else if (!capture_req_core)
      capture_ack <= 1'b0;
  end

  always @(posedge clk) begin
    if (copy_counters)
      snapshot <= {turnaround_q, fills_accepted, fill_stalls, conflict_stalls,
                   cands_scored, jobs_done, staging};
  end

endmodule

`default_nettype wire
