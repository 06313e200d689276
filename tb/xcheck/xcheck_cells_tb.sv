// Kit cell models under Icarus: clock gate and scan flops
`timescale 1ns / 1ps

`ifdef USE_POWER_PINS
`define CELL_SUPPLY .VPWR (vdd), .VGND (vss), .VPB (vdd), .VNB (vss),
`else
`define CELL_SUPPLY
`endif

module xcheck_cells_tb;

  supply1 vdd;
  supply0 vss;

  reg clk = 1'b0;
  reg gate = 1'b0;
  reg scan_enable = 1'b0;
  reg scan_data = 1'b0;
  reg data = 1'b0;
  reg data_enable = 1'b0;
  reg reset_n = 1'b1;
  reg set_n = 1'b1;
  integer errors = 0;
  integer gated_edges = 0;

  wire gated_clk;
  wire reset_q;
  wire set_q;
  wire plain_q;
  wire enable_q;

  always #5.0 clk = ~clk;

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    `CELL_SUPPLY
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

  sky130_fd_sc_hd__sdfrtp_1 u_reset_flop (
    `CELL_SUPPLY
    .CLK     (clk),
    .D       (data),
    .SCD     (scan_data),
    .SCE     (scan_enable),
    .RESET_B (reset_n),
    .Q       (reset_q)
  );

  sky130_fd_sc_hd__sdfstp_1 u_set_flop (
    `CELL_SUPPLY
    .CLK   (clk),
    .D     (data),
    .SCD   (scan_data),
    .SCE   (scan_enable),
    .SET_B (set_n),
    .Q     (set_q)
  );

  sky130_fd_sc_hd__sdfxtp_1 u_plain_flop (
    `CELL_SUPPLY
    .CLK (clk),
    .D   (data),
    .SCD (scan_data),
    .SCE (scan_enable),
    .Q   (plain_q)
  );

  sky130_fd_sc_hd__sedfxtp_1 u_enable_flop (
    `CELL_SUPPLY
    .CLK (clk),
    .D   (data),
    .DE  (data_enable),
    .SCD (scan_data),
    .SCE (scan_enable),
    .Q   (enable_q)
  );

  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  task compare(input [8*24-1:0] name, input actual, input wanted);
    begin
      if (actual !== wanted) begin
        $display("XCHECK CELLS %0s is %b, expected %b at %0.1f ns", name, actual, wanted, $realtime);
        errors = errors + 1;
      end
    end
  endtask

  task count_edges(input [8*24-1:0] name, input integer wanted);
    begin
      gated_edges = 0;
      repeat (4) @(negedge clk);
      if (gated_edges != wanted) begin
        $display("XCHECK CELLS %0s gave %0d clock edges in 4 cycles, expected %0d", name, gated_edges, wanted);
        errors = errors + 1;
      end
    end
  endtask

  // Inputs change at the falling edge and outputs are read one cycle later.
  initial begin
    #2.0;
    compare("flop power-up", plain_q, 1'bx);
    @(negedge clk);

    // asynchronous reset and set from unknown
    reset_n = 1'b0;
    set_n = 1'b0;
    #2.0;
    compare("sdfrtp reset", reset_q, 1'b0);
    compare("sdfstp set", set_q, 1'b1);
    @(negedge clk);
    reset_n = 1'b1;
    set_n = 1'b1;

    // functional capture
    data = 1'b1;
    data_enable = 1'b1;
    scan_data = 1'b0;
    @(negedge clk);
    compare("sdfrtp D", reset_q, 1'b1);
    compare("sdfxtp D", plain_q, 1'b1);
    compare("sedfxtp D", enable_q, 1'b1);
    data = 1'b0;
    @(negedge clk);
    compare("sdfstp D", set_q, 1'b0);

    // enable low holds
    data_enable = 1'b0;
    data = 1'b1;
    @(negedge clk);
    @(negedge clk);
    compare("sedfxtp hold", enable_q, 1'b0);

    // shift path, whatever D and DE are
    scan_enable = 1'b1;
    scan_data = 1'b1;
    data = 1'b0;
    @(negedge clk);
    compare("sdfrtp SCD", reset_q, 1'b1);
    compare("sdfstp SCD", set_q, 1'b1);
    compare("sdfxtp SCD", plain_q, 1'b1);
    compare("sedfxtp SCD", enable_q, 1'b1);
    scan_data = 1'b0;
    data = 1'b1;
    data_enable = 1'b1;
    @(negedge clk);
    compare("sdfrtp SCD 0", reset_q, 1'b0);
    compare("sedfxtp SCD 0", enable_q, 1'b0);

    // clock gate: closed, open by GATE, open by SCE
    scan_enable = 1'b0;
    gate = 1'b0;
    count_edges("sdlclkp closed", 0);
    compare("sdlclkp closed level", gated_clk, 1'b0);
    gate = 1'b1;
    count_edges("sdlclkp GATE", 4);
    gate = 1'b0;
    scan_enable = 1'b1;
    count_edges("sdlclkp SCE", 4);

    if (errors != 0) begin
      $display("XCHECK CELLS FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("XCHECK CELLS PASS: sdlclkp_1, sdfrtp_1, sdfstp_1, sdfxtp_1 and sedfxtp_1");
    $finish;
  end

endmodule
