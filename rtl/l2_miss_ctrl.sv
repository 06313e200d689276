// AXI4 master for fills and writebacks. Every transaction is one line, a two-beat INCR burst of
// eight-byte beats, with the line buffer entry index as its ID. The entry for each AR and AW is
// picked one cycle and sent the next, so a fill sends AR two cycles after it is allocated.
// Evictions and failed fills that hold store bytes send AW and then both W beats, one writeback
// at a time, with the write data read from the line buffer into three copies voted after the
// registers. R beats and B responses are handed to the line buffer by ID, and errors are
// reported once.

module l2_miss_ctrl
  import l2_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready,

  // entry state from the line buffer
  input  logic [ENTRIES-1:0]        need_read,
  input  logic [ENTRIES-1:0]        need_write,
  input  logic [ENTRIES-1:0]        read_live,
  input  logic [ENTRIES-1:0]        write_live,

  // line buffer read ports
  output logic [ENTRIES-1:0]        ar_pick,
  input  logic [27:0]               ar_line,
  output logic [ENTRIES-1:0]        aw_pick,
  input  logic [27:0]               aw_line,
  output logic [3:0]                fault_entry,
  input  logic [27:0]               fault_line,
  output logic [3:0]                wb_entry,
  output logic                      wb_beat,
  input  logic [63:0]               wb_data,
  input  logic [7:0]                wb_mask,
  input  logic                      wb_evict,

  // events to the line buffer
  output logic [ENTRIES-1:0]        ar_select,
  output logic [ENTRIES-1:0]        aw_select,
  output logic                      r_fire,
  output logic [3:0]                r_entry,
  output logic                      r_error,
  output logic                      r_last,
  output logic [63:0]               r_data,
  output logic                      b_fire,
  output logic [3:0]                b_entry,

  // error report
  output logic                      err_set,
  output logic                      err_write,
  output logic [1:0]                err_resp,
  output logic [31:0]               err_addr,

  // AXI4 master
  output logic [3:0]                axi_awid,
  output logic [31:0]               axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_awlock,
  output logic [3:0]                axi_awcache,
  output logic [2:0]                axi_awprot,
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [63:0]               axi_wdata,
  output logic [7:0]                axi_wstrb,
  output logic                      axi_wlast,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  input  logic [3:0]                axi_bid,
  input  logic [1:0]                axi_bresp,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  output logic [3:0]                axi_arid,
  output logic [31:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic                      axi_arlock,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  input  logic [3:0]                axi_rid,
  input  logic [63:0]               axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic                      axi_rvalid,
  output logic                      axi_rready
);

  logic [ENTRIES-1:0] need_ar;
  logic [ENTRIES-1:0] need_aw;
  logic        ar_held;
  logic        ar_load;
  logic        ar_issue;
  logic        aw_held;
  logic        aw_load;
  logic        aw_issue;
  logic        w_busy;
  logic        w_beat;
  logic [3:0]  w_entry;
  logic        w_start;
  logic        w_load;
  logic [71:0] w_d;
  logic [71:0] w_copy [3];
  logic [ENTRIES-1:0] rid_live;
  logic [ENTRIES-1:0] bid_live;
  logic        r_fault;
  logic        r_failed;
  logic [3:0]  r_failed_entry;
  logic [1:0]  r_failed_resp;
  logic        b_fault;
  logic        b_error;
  logic [1:0]  b_resp;
  logic        responses_open;

  // fixed burst attributes
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // request picks
  // A picked entry still reads as unsent until the edge after its select, so it is masked out
  // of the next pick for as long as it is held. No entry can then be sent twice.
  assign need_ar = need_read & ~(ar_pick & {ENTRIES{ar_held}});
  assign need_aw = need_write & ~(aw_pick & {ENTRIES{aw_held}});

  assign ar_load = !ar_held || ar_issue;
  assign aw_load = !aw_held || aw_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      ar_pick <= '0;
      aw_held <= 1'b0;
      aw_pick <= '0;
    end else begin
      if (ar_load) begin
        ar_held <= ready && (|need_ar);
        ar_pick <= ENTRIES'(lowest_one(16'(need_ar)));
      end
      if (aw_load) begin
        aw_held <= ready && (|need_aw);
        aw_pick <= ENTRIES'(lowest_one(16'(need_aw)));
      end
    end
  end

  // read address
  // A new AR is loaded only into an empty register, so arready never reaches the entry state.
  assign ar_issue = ar_held && !axi_arvalid;
  assign ar_select = ar_pick & {ENTRIES{ar_issue}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
    end else if (ar_issue) begin
      axi_arvalid <= 1'b1;
      axi_arid <= onehot_index(16'(ar_pick));
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_issue) begin
      axi_araddr <= {ar_line, 4'h0};
    end
  end

  // write address, one writeback at a time
  assign w_busy = axi_awvalid || axi_wvalid || w_start;
  assign aw_issue = aw_held && !w_busy;
  assign aw_select = aw_pick & {ENTRIES{aw_issue}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
    end else if (aw_issue) begin
      axi_awvalid <= 1'b1;
      axi_awid <= onehot_index(16'(aw_pick));
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      axi_awaddr <= {aw_line, 4'h0};
    end
  end

  // write data
  // Beat 0 loads in the cycle after the AW, from the registered entry number, and beat 1 when
  // beat 0 is taken. An eviction writes whole beats, a failed fill only its store bytes.
  assign w_load = w_start || (axi_wvalid && axi_wready && !w_beat);
  assign wb_entry = w_entry;
  assign wb_beat = !w_start;
  assign w_d[63:0] = wb_data;
  assign w_d[71:64] = wb_evict ? 8'hFF : wb_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_start <= 1'b0;
      w_entry <= '0;
    end else begin
      w_start <= aw_issue;
      if (aw_issue) begin
        w_entry <= onehot_index(16'(aw_pick));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      w_beat <= 1'b0;
    end else if (w_start) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= 1'b0;
      w_beat <= 1'b0;
    end else if (axi_wvalid && axi_wready) begin
      axi_wvalid <= !w_beat;
      axi_wlast <= !w_beat;
      w_beat <= 1'b1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_w_copy
    (* keep_hierarchy *)
    l2_copy_reg #(.WIDTH(72)) u_wdata (
      .clk   (clk),
      .en    (w_load),
      .d     (w_d),
      .q     (w_copy[k])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  l2_voter #(.WIDTH(72)) u_vote_wdata (
    .a      (w_copy[0]),
    .b      (w_copy[1]),
    .c      (w_copy[2]),
    .y      ({axi_wstrb, axi_wdata}),
    .flag_a (),
    .flag_b (),
    .flag_c ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Responses are taken in every cycle from the cycle after reset release. The ready outputs come
  // from a flop so that the reset tree and its scan bypass stay off the output pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses_open <= 1'b0;
    end else begin
      responses_open <= 1'b1;
    end
  end

  assign axi_rready = responses_open;
  assign axi_bready = responses_open;

  assign r_fire = axi_rvalid && axi_rready;
  assign r_entry = axi_rid;
  assign r_error = axi_rresp[1];
  assign r_last = axi_rlast;
  assign r_data = axi_rdata;
  // B is registered before it frees an entry, to keep the input pin off the entry state. A
  // failing R beat is registered for the error report in the same way, so the report sees
  // the entry in the cycle where the line buffer takes that beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_fire <= 1'b0;
      b_entry <= '0;
      b_fault <= 1'b0;
      b_resp <= '0;
      r_failed <= 1'b0;
      r_failed_entry <= '0;
      r_failed_resp <= '0;
    end else begin
      b_fire <= axi_bvalid && axi_bready;
      b_entry <= axi_bid;
      b_fault <= axi_bvalid && axi_bready && axi_bresp[1];
      b_resp <= axi_bresp;
      r_failed <= r_fire && axi_rresp[1];
      r_failed_entry <= axi_rid;
      r_failed_resp <= axi_rresp;
    end
  end

  // error report
  // Only a response that an entry is waiting for is recorded. Responses left over from before
  // a reset are dropped.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rid_live[e] = (r_failed_entry == e[3:0]) && read_live[e];
      bid_live[e] = (b_entry == e[3:0]) && write_live[e];
    end
  end

  assign r_fault = r_failed && (|rid_live);
  assign b_error = b_fault && (|bid_live);
  assign fault_entry = r_fault ? r_failed_entry : b_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_set <= 1'b0;
      err_write <= 1'b0;
      err_resp <= '0;
    end else begin
      err_set <= r_fault || b_error;
      if (r_fault || b_error) begin
        err_write <= !r_fault;
        err_resp <= r_fault ? r_failed_resp : b_resp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_fault || b_error) begin
      err_addr <= {fault_line, 4'h0};
    end
  end

endmodule
