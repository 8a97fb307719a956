`default_nettype none

// Bank allocator.
// Each lane names two of its outstanding tiles a cycle, a first and a second choice,
// each as a one-hot bank and a word address. A bank goes to the first lane in a priority
// order that rotates every cycle, and every lane that asked that bank for the same word
// shares the read. Second choices use only banks that no first choice asked for, so both
// passes run side by side. The fill head writes its bank when no lane asks for it, and
// takes it from the lanes once it has been refused.
module ame_alloc #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 drain,

  input  wire [LANES*8-1:0]   request,
  input  wire [LANES*6-1:0]   request_addr,
  input  wire [LANES*8-1:0]   second,
  input  wire [LANES*6-1:0]   second_addr,
  output reg  [LANES*8-1:0]   grant,
  output reg  [LANES-1:0]     grant_first,
  output reg  [LANES-1:0]     grant_second,

  input  wire                 write_valid,
  input  wire [7:0]           write_force,
  input  wire [7:0]           write_bank,
  output wire                 write_done,
  output wire [7:0]           write_enable,
  output wire [7:0]           fill_select,

  output reg  [7:0]           read_bank,
  output reg  [8*6-1:0]       read_addr,

  output reg                  tile_read,
  output reg                  conflict_stall,
  output reg                  fill_stall,
  output wire [1:0]           order_count
);

  // Lane k goes ahead of lane j when it comes first counting from first_lane
  function ahead_of;
    input integer k;
    input integer j;
    input [2:0] first;
    begin
      ahead_of = ((k + LANES - first) % LANES) < ((j + LANES - first) % LANES);
    end
  endfunction

  // Rotating priority, kept as a registered lane-by-lane order
  reg [2:0]             first_lane;
  reg [LANES*LANES-1:0] ahead;
  wire [2:0]            first_next = (rst || first_lane == LANES - 1) ? 3'd0 : first_lane + 3'd1;
  integer               row_lane, column_lane;

  assign order_count = first_lane[1:0];

  always @(posedge clk) begin
    first_lane <= first_next;
    for (row_lane = 0; row_lane < LANES; row_lane = row_lane + 1)
      for (column_lane = 0; column_lane < LANES; column_lane = column_lane + 1)
        ahead[row_lane*LANES + column_lane] <= ahead_of(row_lane, column_lane, first_next);
  end

  wire [7:0] forced_bank = write_force;

  reg [LANES-1:0] asking;
  reg [LANES-1:0] winner;
  reg [LANES-1:0] asking_second;
  reg [LANES-1:0] winner_second;
  reg [LANES-1:0] served;
  reg [LANES-1:0] refused_conflict;
  reg [LANES-1:0] refused_fill;
  reg [7:0]       first_banks;
  integer lane, other;

  always @* begin
    // First choices
    first_banks = 8'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      asking[lane] = !drain && (request[lane*8 +: 8] & ~forced_bank) != 8'd0;
      if (asking[lane])
        first_banks = first_banks | request[lane*8 +: 8];
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      winner[lane] = asking[lane];
      for (other = 0; other < LANES; other = other + 1)
        if (other != lane && asking[other] && (request[other*8 +: 8] & request[lane*8 +: 8]) != 8'd0 &&
            ahead[other*LANES + lane])
          winner[lane] = 1'b0;
    end

    // Second choices, on banks that no first choice wants. They do not wait for the first
    // pass, which keeps the bank addresses short. A lane that is served its first choice
    // takes that tile, so a second choice that it wins as well is read for nothing. The
    // second pass runs in the reverse order, where the lanes that most likely won their
    // first choice come last.
    for (lane = 0; lane < LANES; lane = lane + 1)
      asking_second[lane] = !drain && (second[lane*8 +: 8] & ~forced_bank & ~first_banks) != 8'd0;

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      winner_second[lane] = asking_second[lane];
      for (other = 0; other < LANES; other = other + 1)
        if (other != lane && asking_second[other] && second[other*8 +: 8] == second[lane*8 +: 8] &&
            ahead[lane*LANES + other])
          winner_second[lane] = 1'b0;
    end


    // A lane takes a read of its first choice, its own or another lane's, before its second
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      served[lane] = winner[lane];
      for (other = 0; other < LANES; other = other + 1)
        if (winner[other] && request[other*8 +: 8] == request[lane*8 +: 8] &&
            request_addr[other*6 +: 6] == request_addr[lane*6 +: 6])
          served[lane] = 1'b1;
      served[lane] = served[lane] & asking[lane];
      grant_first[lane] = served[lane];
      grant_second[lane] = ~served[lane] & winner_second[lane];
      grant[lane*8 +: 8] = served[lane] ? request[lane*8 +: 8] :
                           winner_second[lane] ? second[lane*8 +: 8] : 8'd0;
      refused_conflict[lane] = asking[lane] & ~served[lane] & ~winner_second[lane];
      refused_fill[lane] = !drain && (request[lane*8 +: 8] & forced_bank) != 8'd0 && !winner_second[lane];
    end
  end

  // Bank addresses, arbitrated again bank by bank. Requests are one-hot, so the lane that
  // wins a bank is the first in order among those that ask for it, and no compare of whole
  // requests is needed on the way to the bank pins. The addresses leave out drain, which
  // arrives late from the reset sequencer. A drained bank is either idle or written by the
  // fill, and the window then takes the fill address in place of this one.
  reg [LANES-1:0] bank_first;
  reg [LANES-1:0] bank_second;
  reg [LANES-1:0] bank_first_winner;
  reg [LANES-1:0] bank_second_winner;
  integer         reader, rival, read_bank_index;

  always @* begin
    read_bank = 8'd0;
    read_addr = 48'd0;
    for (read_bank_index = 0; read_bank_index < 8; read_bank_index = read_bank_index + 1) begin
      for (reader = 0; reader < LANES; reader = reader + 1)
        bank_first[reader] = !forced_bank[read_bank_index] && request[reader*8 + read_bank_index];
      for (reader = 0; reader < LANES; reader = reader + 1)
        bank_second[reader] = !forced_bank[read_bank_index] && bank_first == {LANES{1'b0}} &&
                              second[reader*8 + read_bank_index];
      for (reader = 0; reader < LANES; reader = reader + 1) begin
        bank_first_winner[reader] = bank_first[reader];
        bank_second_winner[reader] = bank_second[reader];
        for (rival = 0; rival < LANES; rival = rival + 1)
          if (rival != reader) begin
            if (bank_first[rival] && ahead[rival*LANES + reader])
              bank_first_winner[reader] = 1'b0;
            if (bank_second[rival] && ahead[reader*LANES + rival])
              bank_second_winner[reader] = 1'b0;
          end
        if (bank_first_winner[reader])
          read_addr[read_bank_index*6 +: 6] = read_addr[read_bank_index*6 +: 6] | request_addr[reader*6 +: 6];
        if (bank_second_winner[reader])
          read_addr[read_bank_index*6 +: 6] = read_addr[read_bank_index*6 +: 6] | second_addr[reader*6 +: 6];
      end
      read_bank[read_bank_index] = !drain && (bank_first | bank_second) != {LANES{1'b0}};
    end
  end

  // An unforced fill takes only a bank that no lane asked for, whatever the lanes got,
  // so the bank controls do not wait for the arbitration
  reg [7:0] asked;
  integer   asker;

  always @* begin
    asked = 8'd0;
    for (asker = 0; asker < LANES; asker = asker + 1)
      asked = asked | request[asker*8 +: 8] | second[asker*8 +: 8];
    if (drain)
      asked = 8'd0;
  end

  assign write_done = write_valid & ((write_force != 8'd0) | ((write_bank & asked) == 8'd0));
  assign write_enable = write_done ? write_bank : 8'd0;
  assign fill_select = write_force | ~asked;

  always @(posedge clk) begin
    if (rst) begin
      tile_read <= 1'b0;
      conflict_stall <= 1'b0;
      fill_stall <= 1'b0;
    end else begin
      tile_read <= read_bank != 8'd0;
      conflict_stall <= refused_conflict != {LANES{1'b0}};
      fill_stall <= refused_fill != {LANES{1'b0}};
    end
  end

endmodule
