// Tag store, one 256x32 macro per copy

module l2_tag_ram (
  input  logic        clk,

  // port 0, read and write
  input  logic        en0,
  input  logic [2:0]  we0,
  input  logic [7:0]  addr0,
  input  logic [95:0] wdata0,
  output logic [95:0] rdata0,

  // port 1, read only
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [95:0] rdata1
);

  // Tag writes are whole words, so every byte lane is enabled.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_copy0 (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0[0]),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0[31:0]),
    .dout0  (rdata0[31:0]),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1[31:0])
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_copy1 (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0[1]),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0[63:32]),
    .dout0  (rdata0[63:32]),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1[63:32])
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_copy2 (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0[2]),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0[95:64]),
    .dout0  (rdata0[95:64]),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1[95:64])
  );

endmodule
