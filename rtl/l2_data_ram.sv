// Data store, a low and a high 512x32 macro per copy

module l2_data_ram (
  input  logic         clk,
  input  logic         en,
  input  logic [2:0]   we,
  input  logic [8:0]   addr,
  input  logic [23:0]  wmask,
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  // Port 1 of every data macro is unused and held deselected. Its clock pin
  // still takes clk, because a clock pin tied low leaves the port's input
  // registers unclocked in timing analysis. csb1 stays high, so it never reads.
  /* verilator lint_off PINCONNECTEMPTY */

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy0_lo (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[0]),
    .wmask0 (wmask[3:0]),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy0_hi (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[0]),
    .wmask0 (wmask[7:4]),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy1_lo (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[1]),
    .wmask0 (wmask[11:8]),
    .addr0  (addr),
    .din0   (wdata[95:64]),
    .dout0  (rdata[95:64]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy1_hi (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[1]),
    .wmask0 (wmask[15:12]),
    .addr0  (addr),
    .din0   (wdata[127:96]),
    .dout0  (rdata[127:96]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy2_lo (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[2]),
    .wmask0 (wmask[19:16]),
    .addr0  (addr),
    .din0   (wdata[159:128]),
    .dout0  (rdata[159:128]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_copy2_hi (
    .clk0   (clk),
    .csb0   (~en),
    .web0   (~we[2]),
    .wmask0 (wmask[23:20]),
    .addr0  (addr),
    .din0   (wdata[191:160]),
    .dout0  (rdata[191:160]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
