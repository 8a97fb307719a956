`default_nettype none

// Logic that the release 1.2 ECO adds to the routed 1.1.1 netlist. Its inputs are
// register outputs (QN, so inverted) and nets of that netlist, and its outputs drive
// the D pins of each lane's first-choice bank register and start pointers, whose old D
// nets come in as request_d and from_d, and the D pins of the subblock-0 flags that
// lanes 1 to 3 gain. flow/r12_netlist.tcl makes each connection by query, and the
// layout's netlist is proved equal to the release 1.2 RTL afterwards.
module ame_r12_logic (
  input  wire        early_paired_qn,
  input  wire        core_rst_qn,
  input  wire [1:0]  first_lane_qn,

  // Lane l, slot s at index 2l + s
  input  wire [7:0]  loaded_qn,
  input  wire [63:0] base_d,
  input  wire [15:0] from_d,
  output wire [15:0] from_n,

  // Lane 0's subblock numbers, slot s at 6s
  input  wire [11:0] sb_qn,

  // The subblock-0 flags of lanes 1 to 3, lane l and slot s at index 2(l - 1) + s:
  // the flags' outputs and D pins, the load enable of the slot and its complement
  // (the nets that select the D pin of the slot's last-footprint register), the
  // slot's last-footprint register, and the lane's skid register valid bit at l - 1
  input  wire [5:0]  flag_qn,
  output wire [5:0]  flag_d,
  input  wire [5:0]  load_en,
  input  wire [5:0]  load_en_n,
  input  wire [5:0]  last_qn,
  input  wire [2:0]  hold_valid_qn,
  // The subblock number that the search offers to every lane
  input  wire [5:0]  fp_sb_qn,

  // Lane l at index l
  input  wire [31:0] request_d,
  output wire [31:0] request_n
);

  wire       apart = ~early_paired_qn;
  wire [1:0] order_count = ~first_lane_qn;
  wire       offered_first = fp_sb_qn == 6'h3f;

  // A footprint's base is one-hot, so its start quadrant is an OR over the banks,
  // which keeps the late base to two levels in front of the pointer
  function [1:0] start_of;
    input [7:0] base;
    input [1:0] phase;
    integer     bank;
    reg   [1:0] quadrant;
    begin
      start_of = 2'd0;
      for (bank = 0; bank < 8; bank = bank + 1) begin
        quadrant = phase - bank;
        if (base[bank])
          start_of = start_of | quadrant;
      end
    end
  endfunction

  genvar lane, slot;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [1:0] slot_first;

      for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
        localparam S = 2 * lane + slot;
        if (lane == 0) begin : g_sb
          assign slot_first[slot] = ~loaded_qn[S] & (sb_qn[slot*6 +: 6] == 6'h3f);
        end else begin : g_flag
          localparam F = 2 * (lane - 1) + slot;
          localparam O = 2 * (lane - 1) + 1 - slot;
          // A footprint from the skid register is first when the other slot holds
          // its candidate's last footprint, one from the search when its number is 0
          wire loaded_value = ~hold_valid_qn[lane - 1] ? ~last_qn[O] : offered_first;
          assign flag_d[F] = (load_en[F] & loaded_value) | (load_en_n[F] & ~flag_qn[F]);
          assign slot_first[slot] = ~loaded_qn[S] & ~flag_qn[F];
        end
      end

      wire       keep_apart = apart & (slot_first != 2'b00);
      wire [1:0] ask_phase = lane + order_count + 2'd1;
      wire [7:0] ask_banks = keep_apart ? {2{4'd1 << ask_phase}} : 8'hff;

      assign request_n[lane*8 +: 8] = request_d[lane*8 +: 8] & ask_banks;

      for (slot = 0; slot < 2; slot = slot + 1) begin : g_from
        localparam S = 2 * lane + slot;
        wire [1:0] start_from = start_of(base_d[S*8 +: 8], ask_phase + 2'd1);
        // from_d is zero in reset already, and the new value must be too
        assign from_n[S*2 +: 2] = (keep_apart & core_rst_qn) ? start_from : from_d[S*2 +: 2];
      end
    end
  endgenerate

endmodule
