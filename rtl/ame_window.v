`default_nettype none

// Window store: eight banks of 64 tiles, each read by the lanes or written by the fill buffer
module ame_window (
  input  wire              clk,

  input  wire [7:0]        read_bank,
  input  wire [8*6-1:0]    read_addr,

  input  wire [7:0]        write_bank,
  input  wire [7:0]        fill_select,
  input  wire [5:0]        write_addr,
  input  wire [255:0]      write_data,

  output wire [8*256-1:0]  bank_data
);

  // A bank is read by the lanes or written by the fill, never both. The fill address is
  // selected on every bank that no lane reads.
  wire [7:0] bank_enable = read_bank | write_bank;

  ame_sram_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_bank[0]),
    .addr  (fill_select[0] ? write_addr : read_addr[0 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[0 +: 256])
  );

  ame_sram_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_bank[1]),
    .addr  (fill_select[1] ? write_addr : read_addr[6 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[256 +: 256])
  );

  ame_sram_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (write_bank[2]),
    .addr  (fill_select[2] ? write_addr : read_addr[12 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[512 +: 256])
  );

  ame_sram_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (write_bank[3]),
    .addr  (fill_select[3] ? write_addr : read_addr[18 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[768 +: 256])
  );

  ame_sram_bank u_bank4 (
    .clk   (clk),
    .ce    (bank_enable[4]),
    .we    (write_bank[4]),
    .addr  (fill_select[4] ? write_addr : read_addr[24 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[1024 +: 256])
  );

  ame_sram_bank u_bank5 (
    .clk   (clk),
    .ce    (bank_enable[5]),
    .we    (write_bank[5]),
    .addr  (fill_select[5] ? write_addr : read_addr[30 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[1280 +: 256])
  );

  ame_sram_bank u_bank6 (
    .clk   (clk),
    .ce    (bank_enable[6]),
    .we    (write_bank[6]),
    .addr  (fill_select[6] ? write_addr : read_addr[36 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[1536 +: 256])
  );

  ame_sram_bank u_bank7 (
    .clk   (clk),
    .ce    (bank_enable[7]),
    .we    (write_bank[7]),
    .addr  (fill_select[7] ? write_addr : read_addr[42 +: 6]),
    .wdata (write_data),
    .rdata (bank_data[1792 +: 256])
  );

endmodule
