// Simulation model of the kit's 256x32 SRAM, storage in l2_sram_sim_pkg
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  int index;
  logic        csb0_reg = 1'b1;
  logic        web0_reg = 1'b1;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg = 1'b1;
  logic [7:0]  addr1_reg;
  logic [31:0] noise = 32'h6b8b4567;

  initial begin
    index = l2_sram_sim_pkg::macro_index($sformatf("%m"), 1'b0);
    if (index < 0 || index > 2) begin
      $fatal(1, "sram model: no copy number in instance name %m");
    end
  end

  // inputs captured at the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (index == 0 && !csb0 && web0) begin
      l2_sram_sim_pkg::tag_reads[addr0]++;
    end
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write and read after the falling edge; no read leaves the output undefined
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b]) begin
          l2_sram_sim_pkg::contents[index][addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= l2_sram_sim_pkg::contents[index][addr0_reg];
    end else begin
      dout0 <= noise;
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= l2_sram_sim_pkg::contents[index][addr1_reg];
    end else begin
      dout1 <= ~noise;
    end
  end

  // one address written on port 0 and read on port 1 at the same edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg && !csb1_reg && addr0_reg == addr1_reg) begin
      l2_sram_sim_pkg::collisions++;
      $error("sram model %m: write and read of address %0d at one edge", addr0_reg);
    end
  end

endmodule
