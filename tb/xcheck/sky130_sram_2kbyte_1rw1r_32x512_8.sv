// Four-state model of the kit's 512x32 SRAM for the Icarus reset check. The bench's
// own models keep their words in a package, which Icarus 13 cannot assign to.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  // Contents and outputs start unknown, and a port that is not read drives
  // unknown, as the kit's own model does after each clock edge.
  reg [31:0] memory [0:511];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  integer    word;
  integer    lane;

  // inputs captured at the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // port 0 write and read after the falling edge
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0 && (^addr0_reg) !== 1'bx) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane] !== 1'b0) begin
          memory[addr0_reg][8*lane +: 8] = wmask0_reg[lane] ? din0_reg[8*lane +: 8] : 8'hxx;
        end
      end
    end else if (csb0_reg !== 1'b1 && web0_reg !== 1'b1 && wmask0_reg !== 4'h0) begin
      // A write that may or may not happen, or to an unknown address, leaves the words it could reach unknown.
      if ((^addr0_reg) !== 1'bx) begin
        memory[addr0_reg] = 32'hxxxxxxxx;
      end else begin
        for (word = 0; word < 512; word = word + 1) begin
          memory[word] = 32'hxxxxxxxx;
        end
      end
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
      dout0 <= memory[addr0_reg];
    end else begin
      dout0 <= 32'hxxxxxxxx;
    end
  end

  // port 1 read, unknown when port 0 writes the same word
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0 && !(csb0_reg !== 1'b1 && web0_reg !== 1'b1 && addr0_reg == addr1_reg)) begin
      dout1 <= memory[addr1_reg];
    end else begin
      dout1 <= 32'hxxxxxxxx;
    end
  end

endmodule
