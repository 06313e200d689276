// Reset check of a gate-level netlist: control outputs never unknown
`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer RESET_CYCLES = 20;
  localparam integer RESET_SAMPLES = 4;
  localparam integer RUN_CYCLES = 320;
  localparam integer MAX_OUTPUTS = 64;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg          ahb0_hsel;
  reg  [31:0]  ahb0_haddr;
  reg  [1:0]   ahb0_htrans;
  reg          ahb0_hwrite;
  reg  [2:0]   ahb0_hsize;
  reg  [2:0]   ahb0_hburst;
  reg  [3:0]   ahb0_hprot;
  reg          ahb0_hmastlock;
  reg          ahb0_hready;
  reg  [63:0]  ahb0_hwdata;
  reg          ahb1_hsel;
  reg  [31:0]  ahb1_haddr;
  reg  [1:0]   ahb1_htrans;
  reg          ahb1_hwrite;
  reg  [2:0]   ahb1_hsize;
  reg  [2:0]   ahb1_hburst;
  reg  [3:0]   ahb1_hprot;
  reg          ahb1_hmastlock;
  reg          ahb1_hready;
  reg  [63:0]  ahb1_hwdata;
  reg          ahb2_hsel;
  reg  [31:0]  ahb2_haddr;
  reg  [1:0]   ahb2_htrans;
  reg          ahb2_hwrite;
  reg  [2:0]   ahb2_hsize;
  reg  [2:0]   ahb2_hburst;
  reg  [3:0]   ahb2_hprot;
  reg          ahb2_hmastlock;
  reg          ahb2_hready;
  reg  [63:0]  ahb2_hwdata;
  reg          ahb3_hsel;
  reg  [31:0]  ahb3_haddr;
  reg  [1:0]   ahb3_htrans;
  reg          ahb3_hwrite;
  reg  [2:0]   ahb3_hsize;
  reg  [2:0]   ahb3_hburst;
  reg  [3:0]   ahb3_hprot;
  reg          ahb3_hmastlock;
  reg          ahb3_hready;
  reg  [63:0]  ahb3_hwdata;
  reg          axi_awready;
  reg          axi_wready;
  reg  [3:0]   axi_bid;
  reg  [1:0]   axi_bresp;
  reg          axi_bvalid;
  reg          axi_arready;
  reg  [3:0]   axi_rid;
  reg  [63:0]  axi_rdata;
  reg  [1:0]   axi_rresp;
  reg          axi_rlast;
  reg          axi_rvalid;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg          scan_en;
  reg          scan_mode;
  reg  [8:0]   scan_in;

  wire [63:0]  ahb0_hrdata;
  wire         ahb0_hreadyout;
  wire         ahb0_hresp;
  wire [63:0]  ahb1_hrdata;
  wire         ahb1_hreadyout;
  wire         ahb1_hresp;
  wire [63:0]  ahb2_hrdata;
  wire         ahb2_hreadyout;
  wire         ahb2_hresp;
  wire [63:0]  ahb3_hrdata;
  wire         ahb3_hreadyout;
  wire         ahb3_hresp;
  wire [3:0]   axi_awid;
  wire [31:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_awlock;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_awvalid;
  wire [63:0]  axi_wdata;
  wire [7:0]   axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [3:0]   axi_arid;
  wire [31:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arlock;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire         axi_arvalid;
  wire         axi_rready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire [8:0]   scan_out;

`ifdef USE_POWER_PINS
  supply1 VDD;
  supply0 VSS;
`endif

  catmint_l2 dut (
`ifdef USE_POWER_PINS
    .VDD            (VDD),
    .VSS            (VSS),
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ahb0_hsel      (ahb0_hsel),
    .ahb0_haddr     (ahb0_haddr),
    .ahb0_htrans    (ahb0_htrans),
    .ahb0_hwrite    (ahb0_hwrite),
    .ahb0_hsize     (ahb0_hsize),
    .ahb0_hburst    (ahb0_hburst),
    .ahb0_hprot     (ahb0_hprot),
    .ahb0_hmastlock (ahb0_hmastlock),
    .ahb0_hready    (ahb0_hready),
    .ahb0_hwdata    (ahb0_hwdata),
    .ahb0_hrdata    (ahb0_hrdata),
    .ahb0_hreadyout (ahb0_hreadyout),
    .ahb0_hresp     (ahb0_hresp),
    .ahb1_hsel      (ahb1_hsel),
    .ahb1_haddr     (ahb1_haddr),
    .ahb1_htrans    (ahb1_htrans),
    .ahb1_hwrite    (ahb1_hwrite),
    .ahb1_hsize     (ahb1_hsize),
    .ahb1_hburst    (ahb1_hburst),
    .ahb1_hprot     (ahb1_hprot),
    .ahb1_hmastlock (ahb1_hmastlock),
    .ahb1_hready    (ahb1_hready),
    .ahb1_hwdata    (ahb1_hwdata),
    .ahb1_hrdata    (ahb1_hrdata),
    .ahb1_hreadyout (ahb1_hreadyout),
    .ahb1_hresp     (ahb1_hresp),
    .ahb2_hsel      (ahb2_hsel),
    .ahb2_haddr     (ahb2_haddr),
    .ahb2_htrans    (ahb2_htrans),
    .ahb2_hwrite    (ahb2_hwrite),
    .ahb2_hsize     (ahb2_hsize),
    .ahb2_hburst    (ahb2_hburst),
    .ahb2_hprot     (ahb2_hprot),
    .ahb2_hmastlock (ahb2_hmastlock),
    .ahb2_hready    (ahb2_hready),
    .ahb2_hwdata    (ahb2_hwdata),
    .ahb2_hrdata    (ahb2_hrdata),
    .ahb2_hreadyout (ahb2_hreadyout),
    .ahb2_hresp     (ahb2_hresp),
    .ahb3_hsel      (ahb3_hsel),
    .ahb3_haddr     (ahb3_haddr),
    .ahb3_htrans    (ahb3_htrans),
    .ahb3_hwrite    (ahb3_hwrite),
    .ahb3_hsize     (ahb3_hsize),
    .ahb3_hburst    (ahb3_hburst),
    .ahb3_hprot     (ahb3_hprot),
    .ahb3_hmastlock (ahb3_hmastlock),
    .ahb3_hready    (ahb3_hready),
    .ahb3_hwdata    (ahb3_hwdata),
    .ahb3_hrdata    (ahb3_hrdata),
    .ahb3_hreadyout (ahb3_hreadyout),
    .ahb3_hresp     (ahb3_hresp),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #6.0 clk = ~clk;

  initial begin
    #7.3;
    forever #20.0 pclk = ~pclk;
  end

  // idle bus inputs
  initial begin
    {ahb0_hsel, ahb0_haddr, ahb0_htrans, ahb0_hwrite, ahb0_hsize, ahb0_hburst, ahb0_hprot, ahb0_hmastlock, ahb0_hwdata} = 0;
    {ahb1_hsel, ahb1_haddr, ahb1_htrans, ahb1_hwrite, ahb1_hsize, ahb1_hburst, ahb1_hprot, ahb1_hmastlock, ahb1_hwdata} = 0;
    {ahb2_hsel, ahb2_haddr, ahb2_htrans, ahb2_hwrite, ahb2_hsize, ahb2_hburst, ahb2_hprot, ahb2_hmastlock, ahb2_hwdata} = 0;
    {ahb3_hsel, ahb3_haddr, ahb3_htrans, ahb3_hwrite, ahb3_hsize, ahb3_hburst, ahb3_hprot, ahb3_hmastlock, ahb3_hwdata} = 0;
    {ahb0_hready, ahb1_hready, ahb2_hready, ahb3_hready} = 4'b1111;
    {axi_awready, axi_wready, axi_arready} = 0;
    {axi_bid, axi_bresp, axi_bvalid} = 0;
    {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid} = 0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 0;
    {scan_en, scan_mode, scan_in} = 0;
  end

  // unknown output record
  reg                sampling = 1'b0;
  reg                released = 1'b0;
  integer            samples = 0;
  integer            output_count = 0;
  reg                listed [0:MAX_OUTPUTS-1];
  reg                unknown_in_reset [0:MAX_OUTPUTS-1];
  reg                unknown_after [0:MAX_OUTPUTS-1];
  realtime           first_in_reset [0:MAX_OUTPUTS-1];
  realtime           first_after [0:MAX_OUTPUTS-1];
  reg [8*24-1:0]     output_name [0:MAX_OUTPUTS-1];
  integer            index;

  initial begin
    for (index = 0; index < MAX_OUTPUTS; index = index + 1) begin
      listed[index] = 1'b0;
      unknown_in_reset[index] = 1'b0;
      unknown_after[index] = 1'b0;
    end
  end

  task look(input integer number, input [8*24-1:0] name, input [7:0] value);
    begin
      if (number >= MAX_OUTPUTS) begin
        $fatal(1, "XCHECK FAIL: more than %0d outputs listed", MAX_OUTPUTS);
      end
      if (!listed[number]) begin
        listed[number] = 1'b1;
        output_name[number] = name;
        output_count = output_count + 1;
      end
      if ((^value) === 1'bx && !released && !unknown_in_reset[number]) begin
        unknown_in_reset[number] = 1'b1;
        first_in_reset[number] = $realtime;
      end
      if ((^value) === 1'bx && released && !unknown_after[number]) begin
        unknown_after[number] = 1'b1;
        first_after[number] = $realtime;
      end
    end
  endtask

  task check_outputs;
    begin
`include "xcheck_outputs.vh"
      samples = samples + 1;
    end
  endtask

  // Outputs are sampled mid-cycle in both domains, away from the edges at which the flops change.
  always @(negedge clk) begin
    if (sampling) begin
      check_outputs;
    end
  end

  always @(negedge pclk) begin
    if (sampling) begin
      check_outputs;
    end
  end

  // reset, release and idle run
  integer unknown_count;

  initial begin
    repeat (RESET_CYCLES - RESET_SAMPLES) @(negedge clk);
    sampling = 1'b1;
    repeat (RESET_SAMPLES) @(negedge clk);

    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    released = 1'b1;

    repeat (RUN_CYCLES) @(negedge clk);
    sampling = 1'b0;

    unknown_count = 0;
    for (index = 0; index < MAX_OUTPUTS; index = index + 1) begin
      if (listed[index] && unknown_in_reset[index]) begin
        $display("XCHECK UNKNOWN %0s in reset, first at %0.1f ns", output_name[index], first_in_reset[index]);
      end
      if (listed[index] && unknown_after[index]) begin
        $display("XCHECK UNKNOWN %0s after reset, first at %0.1f ns", output_name[index], first_after[index]);
      end
      if (listed[index] && (unknown_in_reset[index] || unknown_after[index])) begin
        unknown_count = unknown_count + 1;
      end
    end
    $display("XCHECK hreadyout at the end %b%b%b%b", ahb3_hreadyout, ahb2_hreadyout, ahb1_hreadyout, ahb0_hreadyout);
    if (output_count == 0 || samples == 0) begin
      $display("XCHECK FAIL: nothing was sampled");
      $fatal(1);
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown", unknown_count, output_count);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d control outputs known in %0d samples, in reset and for %0d cycles after it",
             output_count, samples, RUN_CYCLES);
    $finish;
  end

endmodule
