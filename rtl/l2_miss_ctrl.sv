// AXI4 master for fills and writebacks. Every transaction is one line, a two-beat INCR burst of
// eight-byte beats, with the line buffer entry index as its ID. Fills send AR as soon as they
// are allocated; evictions and failed fills that hold store bytes send AW and then both W beats,
// one writeback at a time, with the write data in three copies voted after the registers.
// R beats and B responses are handed to the line buffer by ID, and errors are reported once.

module l2_miss_ctrl
  import l2_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready,

  input  lb_ctrl_t [ENTRIES-1:0]    entry_ctrl,
  input  logic [ENTRIES-1:0][127:0] entry_data,
  input  logic [ENTRIES-1:0][15:0]  entry_mask,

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
  logic [3:0]  ar_pick;
  logic        ar_issue;
  logic        aw_issue;
  logic [3:0]  aw_pick;
  logic        w_busy;
  logic        w_beat;
  logic [3:0]  w_entry;
  logic        w_start;
  logic        w_load;
  logic        w_full;
  logic [127:0] w_line_data;
  logic [15:0] w_line_mask;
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
  logic [3:0]  fault_entry;
  logic [27:0] fault_line;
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

  // entries that need a request
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      need_ar[e] = entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && !entry_ctrl[e].issued && !entry_ctrl[e].error;
      need_aw[e] = entry_ctrl[e].valid && !entry_ctrl[e].issued && ((entry_ctrl[e].kind == KIND_EVICT && entry_ctrl[e].arrived == 2'b11) || (entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].error));
    end
  end

  assign ar_pick = onehot_index(lowest_one(16'(need_ar)));
  assign aw_pick = onehot_index(lowest_one(16'(need_aw)));

  // read address
  // A new AR is loaded only into an empty register, so arready never reaches the entry state.
  assign ar_issue = ready && (|need_ar) && !axi_arvalid;
  assign ar_select = ENTRIES'(lowest_one(16'(need_ar))) & {ENTRIES{ar_issue}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
    end else if (ar_issue) begin
      axi_arvalid <= 1'b1;
      axi_arid <= ar_pick;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_issue) begin
      axi_araddr <= {entry_ctrl[ar_pick].line, 4'h0};
    end
  end

  // write address, one writeback at a time
  assign w_busy = axi_awvalid || axi_wvalid || w_start;
  assign aw_issue = ready && (|need_aw) && !w_busy;
  assign aw_select = ENTRIES'(lowest_one(16'(need_aw))) & {ENTRIES{aw_issue}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
    end else if (aw_issue) begin
      axi_awvalid <= 1'b1;
      axi_awid <= aw_pick;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      axi_awaddr <= {entry_ctrl[aw_pick].line, 4'h0};
    end
  end

  // write data
  // Beat 0 loads in the cycle after the AW, from the registered entry number, and beat 1 when
  // beat 0 is taken. An eviction writes whole beats, a failed fill only its store bytes.
  assign w_load = w_start || (axi_wvalid && axi_wready && !w_beat);
  assign w_full = (entry_ctrl[w_entry].kind == KIND_EVICT);
  assign w_line_data = entry_data[w_entry];
  assign w_line_mask = entry_mask[w_entry];
  assign w_d[63:0] = w_start ? w_line_data[63:0] : w_line_data[127:64];
  assign w_d[71:64] = w_full ? 8'hFF : (w_start ? w_line_mask[7:0] : w_line_mask[15:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_start <= 1'b0;
      w_entry <= '0;
    end else begin
      w_start <= aw_issue;
      if (aw_issue) begin
        w_entry <= aw_pick;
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
      rid_live[e] = (r_failed_entry == e[3:0]) && entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].issued && !entry_ctrl[e].closed;
      bid_live[e] = (b_entry == e[3:0]) && entry_ctrl[e].valid && entry_ctrl[e].issued && (entry_ctrl[e].kind == KIND_EVICT || entry_ctrl[e].error);
    end
  end

  assign r_fault = r_failed && (|rid_live);
  assign b_error = b_fault && (|bid_live);
  assign fault_entry = r_fault ? r_failed_entry : b_entry;
  assign fault_line = entry_ctrl[fault_entry].line;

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
