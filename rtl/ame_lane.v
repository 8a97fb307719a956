`default_nettype none

// One lane: footprint fetch, bilinear prediction and 4x4 Hadamard SATD.
// Each descriptor takes one of two fetch slots, asks for its two or four tiles in any
// order, and rotates every returned tile into the slot's 5x5 footprint. When the head
// slot of every lane is complete, the lanes copy it into their compute footprints together
// and feed one prediction row a cycle for four cycles. The column transform accumulates
// over the rows, and each subblock SATD adds into the candidate sum sent with satd_valid.
module ame_lane #(
  parameter [1:0] LANE_INDEX = 2'd0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         fp_valid,
  input  wire         fp_idle,
  input  wire         fp_last,
  input  wire [6:0]   fp_x,
  input  wire [6:0]   fp_y,
  input  wire [3:0]   fp_fx,
  input  wire [3:0]   fp_fy,
  input  wire [5:0]   fp_sb,
  input  wire         fp_buf,
  output reg          fp_ready,

  output reg  [7:0]   request,
  output reg  [5:0]   request_addr,
  output reg  [7:0]   second,
  output reg  [5:0]   second_addr,
  input  wire         grant_first,
  input  wire         grant_second,
  input  wire [255:0] tile_data,

  output wire         ready_next,
  input  wire         start_next,
  input  wire [1:0]   order_count,
  input  wire         apart,

  output wire         cu_read,
  output wire         cu_word,
  output wire [5:0]   cu_sb,
  output wire         cu_buf,
  output wire         orig_load,
  output wire         orig_high,
  input  wire [31:0]  orig_row,

  output reg          satd_valid,
  output reg  [20:0]  satd
);

  integer slot, row, column, index;

  // Descriptor skid register
  reg         hold_valid;
  reg         hold_idle;
  reg         hold_last;
  reg [6:0]   hold_x;
  reg [6:0]   hold_y;
  reg [3:0]   hold_fx;
  reg [3:0]   hold_fy;
  reg [5:0]   hold_sb;
  reg         hold_buf;

  // Fetch slots
  reg [1:0]   slot_loaded;
  reg         head;
  reg [1:0]   slot_idle;
  reg [1:0]   slot_last;
  reg [1:0]   slot_buf;
  reg [3:0]   slot_fx [0:1];
  reg [3:0]   slot_fy [0:1];
  reg [5:0]   slot_sb [0:1];
  reg [2:0]   slot_column [0:1];
  reg [1:0]   slot_row [0:1];
  reg [7:0]   slot_base [0:1];
  reg [3:0]   slot_pending [0:1];
  reg [23:0]  slot_addr [0:1];
  reg [1:0]   slot_delay [0:1];
  reg [199:0] slot_samples [0:1];

  reg         request_slot;
  reg [1:0]   request_quadrant;
  reg         second_slot;
  reg [1:0]   second_quadrant;
  reg [7:0]   request_mask;
  reg [7:0]   second_mask;

  // Tiles in flight: granted (read) and in the tile register (write)
  reg         read_valid;
  reg         read_slot;
  reg [1:0]   read_quadrant;
  reg [2:0]   read_column;
  reg [1:0]   read_row;
  reg         write_valid;
  reg         write_slot;
  reg [1:0]   write_quadrant;
  reg [2:0]   write_column;
  reg [1:0]   write_row;

  // Compute footprint
  reg         compute_active;
  reg [1:0]   compute_row;
  reg         compute_idle;
  reg         compute_last;
  // One copy of the fractions for each filter, to keep their fan-out low
  reg [31:0]  compute_fx;
  reg [3:0]   compute_fy;
  reg [5:0]   compute_sb;
  reg         compute_buf;
  reg [199:0] compute_samples;

  // Compute start, one flop per lane
  reg         start;

  always @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= start_next;
  end

  // Intake. A descriptor that goes into the slot freed by this cycle's start asks for
  // its first tile a cycle later, which keeps the start out of the request path.
  wire        pop = start;
  wire [1:0]  loaded_after = slot_loaded & ~({head, ~head} & {2{pop}});
  wire        head_after = pop ? ~head : head;
  wire        free_slot = ~(slot_loaded[0] & slot_loaded[1]);
  wire        space = free_slot | pop;
  wire        target = free_slot ? (slot_loaded[head] ? ~head : head) : head;
  wire        take_fp = fp_valid & fp_ready;
  wire        load = space & (hold_valid | take_fp);
  wire        load_early = free_slot & (hold_valid | take_fp);

  wire        source_idle = hold_valid ? hold_idle : fp_idle;
  wire        source_last = hold_valid ? hold_last : fp_last;
  wire [6:0]  source_x    = hold_valid ? hold_x    : fp_x;
  wire [6:0]  source_y    = hold_valid ? hold_y    : fp_y;
  wire [3:0]  source_fx   = hold_valid ? hold_fx   : fp_fx;
  wire [3:0]  source_fy   = hold_valid ? hold_fy   : fp_fy;
  wire [5:0]  source_sb   = hold_valid ? hold_sb   : fp_sb;
  wire        source_buf  = hold_valid ? hold_buf  : fp_buf;

  wire        hold_next = hold_valid ? ~load : (take_fp & ~space);

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      fp_ready <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      fp_ready <= ~hold_next;
    end
  end

  always @(posedge clk) begin
    if (take_fp & ~hold_valid & ~space) begin
      hold_idle <= fp_idle;
      hold_last <= fp_last;
      hold_x <= fp_x;
      hold_y <= fp_y;
      hold_fx <= fp_fx;
      hold_fy <= fp_fy;
      hold_sb <= fp_sb;
      hold_buf <= fp_buf;
    end
  end

  // Tile list of the new footprint. Quadrant q holds tile column (x >> 3) + q[0] and
  // tile row (y >> 2) + q[1], which lives in bank base + q.
  wire [3:0]  tile_x0 = source_x[6:3];
  wire [3:0]  tile_x1 = source_x[6:3] + 4'd1;
  wire [4:0]  tile_y0 = source_y[6:2];
  wire [4:0]  tile_y1 = source_y[6:2] + 5'd1;
  wire        two_columns = source_x[2];
  wire [2:0]  new_bank = tile_x0[2:0] + {tile_y0[1:0], 1'b0};
  wire [7:0]  new_base = 8'd1 << new_bank;
  wire [3:0]  new_pending = source_idle ? 4'b0000 : {two_columns, 1'b1, two_columns, 1'b1};
  wire [23:0] new_addr = {tile_y1, tile_x1[3], tile_y1, tile_x0[3], tile_y0, tile_x1[3], tile_y0, tile_x0[3]};

  // A two-tile footprint that ends a candidate waits two cycles before it asks for
  // tiles, so that the last read of a phase is not taken ahead of the compute that
  // needs it, which would lengthen the round turnaround.
  wire [1:0]  new_delay = (source_last & ~source_idle & ~two_columns) ? 2'd2 : 2'd0;

  // Slot state after this cycle's grant and load. The grant arrives late in the cycle,
  // so the pending masks for the three outcomes (no read, first choice, second choice)
  // are formed from flops and the grant only selects one of them.
  wire [7:0]  pending_now = {slot_pending[1], slot_pending[0]};
  wire [23:0] kept_choices = {pending_now & ~second_mask, pending_now & ~request_mask, pending_now};
  wire        granted = grant_first | grant_second;
  wire [7:0]  kept_pending = grant_second ? kept_choices[23:16] :
                             grant_first  ? kept_choices[15:8]  : pending_now;

  reg [7:0]   pending_next;
  reg [7:0]   unread_next;
  reg [3:0]   delay_left;
  reg [3:0]   delay_next;
  reg [47:0]  addr_next;
  reg [15:0]  base_next;
  reg [1:0]   loaded_next;

  always @* begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      delay_left[slot*2 +: 2] = (slot_delay[slot] != 2'd0) ? slot_delay[slot] - 2'd1 : 2'd0;
      pending_next[slot*4 +: 4] = kept_pending[slot*4 +: 4];
      unread_next[slot*4 +: 4] = slot_pending[slot];
      delay_next[slot*2 +: 2] = delay_left[slot*2 +: 2];
      addr_next[slot*24 +: 24] = slot_addr[slot];
      base_next[slot*8 +: 8] = slot_base[slot];
      loaded_next[slot] = loaded_after[slot];
      if (load && target == slot) begin
        pending_next[slot*4 +: 4] = new_pending;
        unread_next[slot*4 +: 4] = new_pending;
        delay_next[slot*2 +: 2] = new_delay;
        addr_next[slot*24 +: 24] = new_addr;
        base_next[slot*8 +: 8] = new_base;
        loaded_next[slot] = 1'b1;
      end
    end
  end

  function [7:0] rotate_bank;
    input [7:0] base;
    input [1:0] quadrant;
    begin
      rotate_bank = {base, base} >> (8 - quadrant);
    end
  endfunction

  // First and second outstanding quadrants of a mask, in order from a start quadrant,
  // as one-hots {second, first}
  function [7:0] pick_two;
    input [3:0] pending;
    input [1:0] from;
    reg   [3:0] rotated;
    reg   [3:0] leading;
    reg   [3:0] following;
    begin
      rotated = {pending, pending} >> from;
      leading = {rotated[3] & ~|rotated[2:0], rotated[2] & ~|rotated[1:0], rotated[1] & ~rotated[0], rotated[0]};
      following = {rotated[3] & (rotated[0] ^ rotated[1] ^ rotated[2]) & ~&rotated[2:0],
                   rotated[2] & (rotated[0] ^ rotated[1]), rotated[1] & rotated[0], 1'b0};
      leading = {leading, leading} >> (4 - from);
      following = {following, following} >> (4 - from);
      pick_two = {following, leading};
    end
  endfunction

  function [1:0] encode;
    input [3:0] onehot;
    begin
      encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // Tiles to ask for. A slot already held asks for the first outstanding quadrant after
  // the one it asked for last, so a refused tile goes to the back, and as a second choice
  // for the next one, or for the first of the other slot. The head slot comes first, and
  // a head that starts this cycle is complete, so the order needs no start. A descriptor
  // that arrives for a free slot is built straight from the port, to keep the port off
  // the long path, and one that takes the slot freed by this cycle's start asks a cycle later.
  // The allocator serves at most one of the two choices.
  //
  // The choice is worked out for each grant outcome as one-hot selects over the eight
  // (slot, quadrant) tiles, whose banks and words are plain wiring from the slot
  // registers, and the grant picks one of the three results just before the flops.
  wire       new_wants = load_early & ~source_idle & (new_delay == 2'd0);
  wire [1:0] new_second_quadrant = two_columns ? 2'd1 : 2'd2;
  // A footprint that takes the slot freed by a start asks, a cycle later, first for the
  // quadrant whose bank is LANE_INDEX modulo 4 (of a two-tile footprint, the one of its two
  // at or just before it). The lanes start together, so the four-tile footprints that they
  // take at a start begin in four different banks.
  wire [1:0] residue_quadrant = LANE_INDEX - new_bank[1:0];
  wire [1:0] new_first_quadrant = two_columns ? residue_quadrant : {residue_quadrant[1], 1'b0};
  wire       pop_load = load & ~free_slot;
  wire [1:0] load_from0 = (pop_load && !target) ? new_first_quadrant : 2'd0;
  wire [1:0] load_from1 = (pop_load && target) ? new_first_quadrant : 2'd0;
  // While two jobs overlap and a slot holds the first footprint of a candidate, which
  // there is the next job's, the lane keeps apart from the others. Its first choice is
  // asked only in a bank whose number is LANE_INDEX plus the allocator's order count,
  // modulo 4, in the cycle that it is asked, and each slot's search starts at that
  // bank's quadrant. First choices of lanes then never meet in a bank, however late a
  // lane took its footprint. A start pointer takes the base of the footprint that its
  // slot holds in the next cycle.
  //
  // Only lane 0 keeps the subblock numbers of its slots, which address the unit
  // buffers; the other lanes keep a flag for subblock 0 in their place. A footprint
  // that comes straight from the search counts as first when its number is 0. One
  // that waited in the skid register came in while both slots were full, and enters
  // the slot freed by a start, so the other slot holds the footprint taken just
  // before it: it counts as first when that one is its candidate's last.
  wire [1:0]  slot_first;
  generate
    if (LANE_INDEX == 2'd0) begin : g_first_sb
      assign slot_first = {slot_sb[1] == 6'd0, slot_sb[0] == 6'd0};
    end else begin : g_first_flags
      reg [1:0] slot_first_q;
      always @(posedge clk) begin : store_first
        integer first_slot;
        for (first_slot = 0; first_slot < 2; first_slot = first_slot + 1)
          if (load && target == first_slot)
            slot_first_q[first_slot] <= hold_valid ? slot_last[1 - first_slot] : fp_sb == 6'd0;
      end
      assign slot_first = slot_first_q;
    end
  endgenerate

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

  wire       keep_apart = apart & ((slot_loaded[0] & slot_first[0]) | (slot_loaded[1] & slot_first[1]));
  wire [1:0] ask_phase = LANE_INDEX + order_count + 2'd1;
  wire [7:0] ask_banks = keep_apart ? {2{4'd1 << ask_phase}} : 8'hff;
  wire [1:0] start_from0 = start_of(base_next[7:0], ask_phase + 2'd1);
  wire [1:0] start_from1 = start_of(base_next[15:8], ask_phase + 2'd1);

  wire [7:0] new_second_bank = rotate_bank(new_base, new_second_quadrant);
  wire [5:0] new_second_addr = new_addr[new_second_quadrant*6 +: 6];

  // Where each slot resumes its search, one past the quadrant asked for last
  reg  [1:0] from0;
  reg  [1:0] from1;

  localparam CHOICE = 54;
  wire [3*CHOICE-1:0] choices;

  genvar outcome;
  generate
    for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : g_choice
      wire [7:0] kept = kept_choices[outcome*8 +: 8];

      // A candidate's last footprint asks for nothing while the footprint ahead of it
      // still has a tile outstanding. Otherwise refusals of the head could leave the
      // phase's last read to the second-to-last subblock and add its compute to the
      // round turnaround.
      wire       head_outstanding = head ? kept[7:4] != 4'd0 : kept[3:0] != 4'd0;
      wire [1:0] last_waits = {slot_last[1] & ~head, slot_last[0] & head} & {2{head_outstanding}};
      wire       new_asks = new_wants & ~(source_last & head_outstanding);
      wire [1:0] wants = {kept[7:4] != 4'd0 && delay_left[3:2] == 2'd0 && !last_waits[1],
                          kept[3:0] != 4'd0 && delay_left[1:0] == 2'd0 && !last_waits[0]};
      wire       held_slot = wants[head] ? head : ~head;
      wire       held_wants = wants[0] | wants[1];
      wire       other_wants = held_slot ? wants[0] : wants[1];

      // Picks in both slots, then the held one
      wire [7:0] pick0 = pick_two(kept[3:0], from0);
      wire [7:0] pick1 = pick_two(kept[7:4], from1);
      wire [7:0] restart0 = pick_two(kept[3:0], 2'd0);
      wire [7:0] restart1 = pick_two(kept[7:4], 2'd0);
      wire [3:0] held_first = held_slot ? pick1[3:0] : pick0[3:0];
      wire [3:0] held_second = held_slot ? pick1[7:4] : pick0[7:4];
      wire [3:0] other_first = held_slot ? restart0[3:0] : restart1[3:0];
      wire       held_has_second = held_second != 4'd0;

      // Selects
      wire       first_held = held_wants;
      wire       first_new = ~held_wants & new_asks;
      wire       second_held = held_wants & held_has_second;
      wire       second_other = held_wants & ~held_has_second & other_wants;
      wire       second_new_first = held_wants & ~held_has_second & ~other_wants & new_asks;
      wire       second_new_next = ~held_wants & new_asks;
      wire [7:0] first_select = !first_held ? 8'd0 :
                                held_slot ? {held_first, 4'd0} : {4'd0, held_first};
      wire [7:0] second_select = second_held ? (held_slot ? {held_second, 4'd0} : {4'd0, held_second}) :
                                 second_other ? (held_slot ? {4'd0, other_first} : {other_first, 4'd0}) :
                                 8'd0;

      // Bank and word of each choice
      reg [13:0] first_word;
      reg [13:0] second_word;
      integer    tile_slot, tile_quadrant;

      always @* begin
        first_word = first_new ? {new_base, new_addr[5:0]} : 14'd0;
        second_word = second_new_first ? {new_base, new_addr[5:0]} :
                      second_new_next ? {new_second_bank, new_second_addr} : 14'd0;
        for (tile_slot = 0; tile_slot < 2; tile_slot = tile_slot + 1)
          for (tile_quadrant = 0; tile_quadrant < 4; tile_quadrant = tile_quadrant + 1) begin
            if (first_select[tile_slot*4 + tile_quadrant])
              first_word = first_word | {rotate_bank(slot_base[tile_slot], tile_quadrant),
                                         slot_addr[tile_slot][tile_quadrant*6 +: 6]};
            if (second_select[tile_slot*4 + tile_quadrant])
              second_word = second_word | {rotate_bank(slot_base[tile_slot], tile_quadrant),
                                           slot_addr[tile_slot][tile_quadrant*6 +: 6]};
          end
      end

      wire       first_slot = first_held ? held_slot : target;
      wire [1:0] first_quadrant = first_held ? encode(held_first) : 2'd0;
      wire       second_slot_choice = second_held ? held_slot : second_other ? ~held_slot : target;
      wire [1:0] second_quadrant_choice = second_held ? encode(held_second) :
                                          second_other ? encode(other_first) :
                                          held_wants ? 2'd0 : new_second_quadrant;

      wire       first_valid = first_held | first_new;
      wire [1:0] resume = first_quadrant + 2'd1;

      // The same two tiles as one-hots, so that next cycle's masks need no decode
      wire [7:0] target_first = target ? 8'h10 : 8'h01;
      wire [7:0] target_second = {4'd0, 4'd1 << new_second_quadrant} << (target ? 4 : 0);
      wire [7:0] first_mask = first_held ? first_select : target_first;
      wire [7:0] second_mask_choice = (second_held | second_other) ? second_select :
                                      held_wants ? target_first : target_second;

      assign choices[outcome*CHOICE +: CHOICE] = {first_mask, second_mask_choice,
        (first_valid && first_slot) ? resume : 2'd0, (first_valid && !first_slot) ? resume : 2'd0,
        first_word, first_slot, first_quadrant, second_word, second_slot_choice, second_quadrant_choice};
    end
  endgenerate

  wire [CHOICE-1:0] choice = grant_second ? choices[2*CHOICE +: CHOICE] :
                             grant_first  ? choices[CHOICE +: CHOICE]   : choices[0 +: CHOICE];

  always @(posedge clk) begin : advance_slots
    integer state_slot;
    if (rst) begin
      slot_loaded <= 2'b00;
      head <= 1'b0;
      request <= 8'd0;
      request_slot <= 1'b0;
      request_quadrant <= 2'd0;
      second <= 8'd0;
      second_slot <= 1'b0;
      second_quadrant <= 2'd0;
      request_mask <= 8'd0;
      second_mask <= 8'd0;
      from0 <= 2'd0;
      from1 <= 2'd0;
      for (state_slot = 0; state_slot < 2; state_slot = state_slot + 1) begin
        slot_pending[state_slot] <= 4'd0;
        slot_delay[state_slot] <= 2'd0;
      end
    end else begin
      slot_loaded <= loaded_next;
      head <= head_after;
      request <= choice[33:26] & ask_banks;
      request_slot <= choice[19];
      request_quadrant <= choice[18:17];
      second <= choice[16:9];
      second_slot <= choice[2];
      second_quadrant <= choice[1:0];
      request_mask <= choice[53:46];
      second_mask <= choice[45:38];
      // The slot that a start frees is never asked in that cycle, so its pointer from the
      // choice is 0 and the load's start quadrant can be ORed in
      from0 <= keep_apart ? start_from0 : choice[35:34] | load_from0;
      from1 <= keep_apart ? start_from1 : choice[37:36] | load_from1;
      for (state_slot = 0; state_slot < 2; state_slot = state_slot + 1) begin
        slot_pending[state_slot] <= pending_next[state_slot*4 +: 4];
        slot_delay[state_slot] <= delay_next[state_slot*2 +: 2];
      end
    end
  end

  always @(posedge clk) begin : store_slots
    integer field_slot;
    request_addr <= choice[25:20];
    second_addr <= choice[8:3];
    for (field_slot = 0; field_slot < 2; field_slot = field_slot + 1) begin
      slot_addr[field_slot] <= addr_next[field_slot*24 +: 24];
      slot_base[field_slot] <= base_next[field_slot*8 +: 8];
      if (load && target == field_slot) begin
        slot_idle[field_slot] <= source_idle;
        slot_last[field_slot] <= source_last;
        slot_buf[field_slot] <= source_buf;
        slot_fx[field_slot] <= source_fx;
        slot_fy[field_slot] <= source_fy;
        slot_sb[field_slot] <= source_sb;
        slot_column[field_slot] <= source_x[2:0];
        slot_row[field_slot] <= source_y[1:0];
      end
    end
  end

  // Tiles in flight
  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= granted;
      write_valid <= read_valid;
    end
  end

  // The footprint offsets travel with the tile, so the rotation selects come from flops
  wire read_slot_next = grant_second ? second_slot : request_slot;

  wire [2:0] request_column = slot_column[request_slot];
  wire [2:0] second_column = slot_column[second_slot];
  wire [1:0] request_row = slot_row[request_slot];
  wire [1:0] second_row = slot_row[second_slot];

  always @(posedge clk) begin
    read_slot <= read_slot_next;
    read_quadrant <= grant_second ? second_quadrant : request_quadrant;
    read_column <= grant_second ? second_column : request_column;
    read_row <= grant_second ? second_row : request_row;
    write_slot <= read_slot;
    write_quadrant <= read_quadrant;
    write_column <= read_column;
    write_row <= read_row;
  end

  // Lock step, decided a cycle ahead so that the start leaves a flop. A head whose last
  // tile is granted this cycle still has that tile in flight next cycle, so the pending
  // mask from before the grant tells exactly whether the head is complete then.
  wire compute_free_next = ~start & (~compute_active | compute_row[1]);
  wire head_complete_next = loaded_next[head_after] && unread_next[head_after*4 +: 4] == 4'd0;
  assign ready_next = compute_free_next & head_complete_next;

  // Tile into footprint: rotate each tile row by the footprint column, then take
  // footprint row r from tile row (r0 + r) mod 4
  reg  [159:0] rotated;
  reg  [199:0] placed;
  reg  [24:0]  place_mask;
  reg  [3:0]   column_sum;
  reg  [2:0]   row_sum;

  always @* begin
    for (row = 0; row < 4; row = row + 1)
      for (column = 0; column < 5; column = column + 1) begin
        column_sum = {1'b0, write_column} + column;
        rotated[(row*5 + column)*8 +: 8] = tile_data[(row*8 + column_sum[2:0])*8 +: 8];
      end
    for (row = 0; row < 5; row = row + 1)
      for (column = 0; column < 5; column = column + 1) begin
        row_sum = {1'b0, write_row} + row;
        column_sum = {1'b0, write_column} + column;
        placed[(row*5 + column)*8 +: 8] = rotated[(row_sum[1:0]*5 + column)*8 +: 8];
        place_mask[row*5 + column] = write_valid && row_sum[2] == write_quadrant[1] &&
                                     column_sum[3] == write_quadrant[0];
      end
  end

  reg [399:0] samples_next;

  always @* begin
    for (slot = 0; slot < 2; slot = slot + 1)
      for (index = 0; index < 25; index = index + 1)
        samples_next[(slot*25 + index)*8 +: 8] = (place_mask[index] && write_slot == slot) ?
                                                 placed[index*8 +: 8] : slot_samples[slot][index*8 +: 8];
  end

  // Datapath clock
  reg  s2_valid, s3_valid, s4_valid, sum_valid, part_valid;
  wire busy = fp_valid | hold_valid | (slot_loaded != 2'b00) | read_valid | write_valid |
              compute_active | s2_valid | s3_valid | s4_valid | sum_valid | part_valid;
  wire data_clk;

  ame_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin : store_samples
    integer part_slot;
    for (part_slot = 0; part_slot < 2; part_slot = part_slot + 1)
      if (write_valid && write_slot == part_slot)
        slot_samples[part_slot] <= samples_next[part_slot*200 +: 200];
    if (start)
      compute_samples <= samples_next[head*200 +: 200];
    else if (compute_active)
      compute_samples <= {40'd0, compute_samples[199:40]};
  end

  // Compute footprint control
  always @(posedge clk) begin
    if (rst) begin
      compute_active <= 1'b0;
      compute_row <= 2'd0;
    end else if (start) begin
      compute_active <= 1'b1;
      compute_row <= 2'd0;
    end else if (compute_active) begin
      compute_active <= compute_row != 2'd3;
      compute_row <= compute_row + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      compute_idle <= slot_idle[head];
      compute_last <= slot_last[head];
      compute_fx <= {8{slot_fx[head]}};
      compute_fy <= slot_fy[head];
      compute_sb <= slot_sb[head];
      compute_buf <= slot_buf[head];
    end
  end

  assign cu_read = compute_active & ~compute_row[0];
  assign cu_word = compute_row[1];
  assign cu_sb = compute_sb;
  assign cu_buf = compute_buf;


  // Horizontal filter on footprint rows r and r+1
  reg [47:0] upper_h;
  reg [47:0] lower_h;
  reg [1:0]  s2_row;
  reg        s2_idle, s2_last;
  reg [15:0] s2_fy;

  // Both filters use a + sum of 2^i (f[i] ? b : a) over i = 0..3, which equals
  // (16 - f)a + fb. The four rows are plain selects of the two inputs, so each filter is
  // one adder tree of five words with no product and no subtraction in front of it.
  function [11:0] filter;
    input [7:0] left;
    input [7:0] right;
    input [3:0] fraction;
    begin
      filter = {4'd0, left} + {4'd0, fraction[0] ? right : left} + {3'd0, fraction[1] ? right : left, 1'b0} +
               {2'd0, fraction[2] ? right : left, 2'd0} + {1'd0, fraction[3] ? right : left, 3'd0};
    end
  endfunction

  reg [47:0] upper_h_next;
  reg [47:0] lower_h_next;

  always @* begin
    for (column = 0; column < 4; column = column + 1) begin
      upper_h_next[column*12 +: 12] = filter(compute_samples[column*8 +: 8],
                                             compute_samples[(column+1)*8 +: 8], compute_fx[column*4 +: 4]);
      lower_h_next[column*12 +: 12] = filter(compute_samples[(5+column)*8 +: 8],
                                             compute_samples[(6+column)*8 +: 8], compute_fx[(4+column)*4 +: 4]);
    end
  end

  // The filter and transform registers load on every clock of the datapath, without an
  // enable. Each is read only in the cycle after a valid one, so the free loads do no
  // harm, and the enable mux stays off the long arithmetic paths.
  always @(posedge data_clk) begin
    upper_h <= upper_h_next;
    lower_h <= lower_h_next;
  end

  always @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= compute_active;
    s2_row <= compute_row;
    s2_idle <= compute_idle;
    s2_last <= compute_last;
    s2_fy <= {4{compute_fy}};
  end

  assign orig_load = s2_valid;
  assign orig_high = s2_row[0];

  // Vertical filter
  function [7:0] blend;
    input [11:0] top;
    input [11:0] bottom;
    input [3:0]  fraction;
    reg   [15:0] total;
    begin
      total = {4'd0, top} + {4'd0, fraction[0] ? bottom : top} + {3'd0, fraction[1] ? bottom : top, 1'b0} +
              {2'd0, fraction[2] ? bottom : top, 2'd0} + {1'd0, fraction[3] ? bottom : top, 3'd0} + 16'd128;
      blend = total[15:8];
    end
  endfunction

  reg [31:0] prediction;
  reg [1:0]  s3_row;
  reg        s3_idle, s3_last;
  reg [31:0] prediction_next;

  always @* begin
    for (column = 0; column < 4; column = column + 1)
      prediction_next[column*8 +: 8] = blend(upper_h[column*12 +: 12], lower_h[column*12 +: 12], s2_fy[column*4 +: 4]);
  end

  always @(posedge data_clk)
    prediction <= prediction_next;

  always @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_row <= s2_row;
    s3_idle <= s2_idle;
    s3_last <= s2_last;
  end

  // Difference and row transform. Each coefficient is written as one signed sum of the
  // four original and four predicted samples, so that it is built as a single adder tree.
  reg        [43:0] row_coeff_next;
  reg        [43:0] row_coeff;
  reg [1:0]  s4_row;
  reg        s4_first;
  reg [3:0]  s4_negate;
  reg        s4_idle, s4_last;
  reg [10:0] original [0:3];
  reg [10:0] predicted [0:3];

  always @* begin
    original[0] = {3'd0, orig_row[7:0]};
    original[1] = {3'd0, orig_row[15:8]};
    original[2] = {3'd0, orig_row[23:16]};
    original[3] = {3'd0, orig_row[31:24]};
    predicted[0] = {3'd0, prediction[7:0]};
    predicted[1] = {3'd0, prediction[15:8]};
    predicted[2] = {3'd0, prediction[23:16]};
    predicted[3] = {3'd0, prediction[31:24]};
    row_coeff_next[0*11 +: 11] = original[0] + original[1] + original[2] + original[3]
                                 - predicted[0] - predicted[1] - predicted[2] - predicted[3];
    row_coeff_next[1*11 +: 11] = original[0] - original[1] + original[2] - original[3]
                                 - predicted[0] + predicted[1] - predicted[2] + predicted[3];
    row_coeff_next[2*11 +: 11] = original[0] + original[1] - original[2] - original[3]
                                 - predicted[0] - predicted[1] + predicted[2] + predicted[3];
    row_coeff_next[3*11 +: 11] = original[0] - original[1] - original[2] + original[3]
                                 - predicted[0] + predicted[1] + predicted[2] - predicted[3];
  end

  always @(posedge data_clk)
    row_coeff <= row_coeff_next;

  // Coefficient k of a column takes row r with the sign of H4[k][r]
  always @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_row <= s3_row;
    s4_first <= s3_row == 2'd0;
    s4_negate <= {s3_row[0] ^ s3_row[1], s3_row[1], s3_row[0], 1'b0};
    s4_idle <= s3_idle;
    s4_last <= s3_last;
  end

  // Column transform, accumulated over the four rows
  reg [207:0] coeff;
  reg [207:0] coeff_next;
  reg         sum_idle, sum_last;
  reg [12:0]  term;
  reg [12:0]  base;

  // A negated row goes in inverted with a carry in, to keep the negation off the adder
  always @* begin
    for (row = 0; row < 4; row = row + 1)
      for (column = 0; column < 4; column = column + 1) begin
        term = {{2{row_coeff[column*11 + 10]}}, row_coeff[column*11 +: 11]} ^ {13{s4_negate[row]}};
        base = s4_first ? 13'd0 : coeff[(row*4 + column)*13 +: 13];
        coeff_next[(row*4 + column)*13 +: 13] = base + term + {12'd0, s4_negate[row]};
      end
  end

  always @(posedge data_clk) begin
    if (s4_valid)
      coeff <= coeff_next;
  end

  always @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= s4_valid & (s4_row == 2'd3);
    sum_idle <= s4_idle;
    sum_last <= s4_last;
  end

  // Absolute sums of the sixteen coefficients, four at a time
  reg [55:0] part;
  reg [55:0] part_next;
  reg        part_idle, part_last;
  reg [12:0] value;

  // Magnitudes as inverted values plus their sign bits, all in one sum. A coefficient
  // stays within +-4080, so the 12-bit magnitude never wraps.
  always @* begin
    for (row = 0; row < 4; row = row + 1) begin
      part_next[row*14 +: 14] = 14'd0;
      for (column = 0; column < 4; column = column + 1) begin
        value = coeff[(row*4 + column)*13 +: 13];
        part_next[row*14 +: 14] = part_next[row*14 +: 14] + {2'd0, value[11:0] ^ {12{value[12]}}} +
                                  {13'd0, value[12]};
      end
    end
  end

  always @(posedge data_clk)
    part <= part_next;

  always @(posedge clk) begin
    if (rst)
      part_valid <= 1'b0;
    else
      part_valid <= sum_valid;
    part_idle <= sum_idle;
    part_last <= sum_last;
  end

  // Candidate sum. The rounding halves each subblock sum, so the running sum is doubled
  // here to take the new sum and its rounding bit in a single adder.
  reg         fresh;
  wire [55:0] counted = part_idle ? 56'd0 : part;
  wire [21:0] running = {fresh ? 21'd0 : satd, 1'b0};
  wire [21:0] doubled = running + counted[0 +: 14] + counted[14 +: 14] + counted[28 +: 14] +
                        counted[42 +: 14] + {21'd0, ~part_idle};

  always @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
      satd_valid <= 1'b0;
      satd <= 21'd0;
    end else begin
      satd_valid <= part_valid & part_last;
      if (part_valid) begin
        fresh <= part_last;
        satd <= doubled[21:1];
      end
    end
  end

endmodule
