// Line buffer for fills, evictions and merging stores. Every entry is held in three kept
// copies behind voters, and every update is computed once from the voted state and written to
// all three, so an upset in one copy is outvoted and overwritten at the next change. Store
// bytes enter each copy from that copy's port register, fill and eviction beats from that
// copy's beat register, and beats written to the macros leave the voters through one write
// register per macro copy. Each entry also schedules its own macro slots (installs, drains and
// eviction reads) and presents one of them at a time to the arbiter. The voted lines never leave
// the unit whole: the lookup's forwarding, the AXI addresses and the writeback data are each
// taken through a read port here, beside the entries.

module l2_line_buffer
  import l2_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,

  // voted view of the entries
  output lb_ctrl_t [ENTRIES-1:0]      entry_ctrl,
  output logic [ENTRIES-1:0]          wake,
  output logic [ENTRIES-1:0]          wake_error,
  output logic [ENTRIES-1:0]          fill_failing,

  // slot request
  output logic                        lb_req,
  output slot_t                       lb_slot,
  output logic [31:0]                 lb_tag_word,
  output logic [7:0]                  lb_wmask,
  input  logic                        lb_grant,

  // lookup decisions, registered at the end of S3 and applied at the next edge
  input  logic [ENTRIES-1:0]          alloc_a_select,
  input  lb_ctrl_t                    alloc_a_ctrl,
  input  logic [ENTRIES-1:0]          alloc_b_select,
  input  lb_ctrl_t                    alloc_b_ctrl,
  input  logic                        merge_valid,
  input  logic [ENTRIES-1:0]          merge_select,
  input  logic                        merge_beat,
  input  logic [191:0]                merge_data,
  input  logic [23:0]                 merge_strb,
  input  logic [ENTRIES-1:0]          hold_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t                       s2_slot,
  input  slot_t                       s3_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]                 s3_beat,

  // S2 line compare
  output logic [ENTRIES-1:0]          s2_set_eq,
  output logic [ENTRIES-1:0]          s2_line_eq,

  // forwarding read port, S3
  input  logic [ENTRIES-1:0]          forward_select,
  input  logic [ENTRIES-1:0]          forward_whole,
  input  logic                        forward_beat,
  output logic [63:0]                 forward_data,
  output logic [7:0]                  forward_bytes,

  // macro write data
  input  logic                        scrub_write,
  input  logic [63:0]                 scrub_beat,
  output logic [191:0]                data_wdata,

  // entry state for the AXI master
  output logic [ENTRIES-1:0]          need_read,
  output logic [ENTRIES-1:0]          need_write,
  output logic [ENTRIES-1:0]          read_live,
  output logic [ENTRIES-1:0]          write_live,

  // AXI address and writeback read ports
  input  logic [ENTRIES-1:0]          ar_pick,
  output logic [27:0]                 ar_line,
  input  logic [ENTRIES-1:0]          aw_pick,
  output logic [27:0]                 aw_line,
  input  logic [3:0]                  fault_entry,
  output logic [27:0]                 fault_line,
  input  logic [3:0]                  wb_entry,
  input  logic                        wb_beat,
  output logic [63:0]                 wb_data,
  output logic [7:0]                  wb_mask,
  output logic                        wb_evict,

  // AXI events
  input  logic [ENTRIES-1:0]          ar_select,
  input  logic [ENTRIES-1:0]          aw_select,
  input  logic                        r_fire,
  input  logic [3:0]                  r_entry,
  input  logic                        r_error,
  input  logic                        r_last,
  input  logic [63:0]                 r_data,
  input  logic                        b_fire,
  input  logic [3:0]                  b_entry
);

  localparam int CTRL_BITS = $bits(lb_ctrl_t);

  // voted lines, local to the unit
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][15:0]  entry_mask;

  // beat registers
  logic        fill_valid;
  logic [3:0]  fill_entry;
  logic        fill_beat;
  logic        fill_error;
  logic [63:0] fill_copy [3];
  logic        evict_capture;
  logic        evict_valid;
  logic        evict_write;
  logic [3:0]  evict_entry;
  logic        evict_beat;
  logic [63:0] evict_copy [3];
  logic        evict_busy;
  logic        line_beat;

  // next state
  lb_ctrl_t [ENTRIES-1:0] ctrl_next;
  logic [ENTRIES-1:0] ctrl_we;
  logic [ENTRIES-1:0] mask_clear;
  logic [ENTRIES-1:0] store_we;
  logic [ENTRIES-1:0] line_we;
  logic [ENTRIES-1:0][15:0] line_byte;
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] mask_empty_d;
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] mask_empty;
  logic [2*ENTRIES-1:0] event_copy [3];
  logic [15:0]        freed_wide;
  logic [ENTRIES-1:0] fill_done;
  logic [ENTRIES-1:0] fill_failed;
  logic [ENTRIES-1:0] evict_waits_on;
  logic [ENTRIES-1:0] force_drain;
  logic [ENTRIES-1:0] r_accept;
  logic [ENTRIES-1:0] evict_accept;
  logic [ENTRIES-1:0] any_error;
  logic [4:0] free_count;
  logic       low_free;

  // slot scheduling
  logic [ENTRIES-1:0] stored_low;
  logic [ENTRIES-1:0] stored_high;
  logic [7:0]  mask_low [ENTRIES];
  logic [7:0]  mask_high [ENTRIES];
  logic [ENTRIES-1:0] pending;
  op_t                pending_op [ENTRIES];
  logic [ENTRIES-1:0] pending_beat;
  logic [ENTRIES-1:0] pending_last;
  logic [ENTRIES-1:0] pending_q;
  op_t                pending_op_q [ENTRIES];
  logic [ENTRIES-1:0] pending_beat_q;
  logic [ENTRIES-1:0] pending_last_q;
  logic [ENTRIES-1:0] granted_q;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] class_fill;
  logic [ENTRIES-1:0] class_evict;
  logic [ENTRIES-1:0] class_store;
  logic [ENTRIES-1:0] pending_any;
  logic [ENTRIES-1:0] upper_fill;
  logic [ENTRIES-1:0] upper_evict;
  logic [ENTRIES-1:0] upper_store;
  logic [ENTRIES-1:0] pick_fill;
  logic [ENTRIES-1:0] pick_evict;
  logic [ENTRIES-1:0] pick_store;
  logic [ENTRIES-1:0] at_or_above;
  logic [ENTRIES-1:0] pick_select;
  logic        pick_valid;
  logic [3:0]  pick;
  lb_ctrl_t    pick_ctrl;
  logic [3:0]  pick_op;
  logic        pick_beat;
  logic        pick_last;
  logic        slot_data_write;
  /* verilator lint_off UNUSEDSIGNAL */
  lb_ctrl_t    slot_ctrl;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRIES-1:0] slot_select;
  logic [ENTRIES-1:0] slot_low;
  logic [ENTRIES-1:0] slot_high;
  logic [15:0] slot_mask;
  logic [7:0]  slot_beat_mask;
  logic [63:0] slot_beat_data;
  logic        write_load;
  logic [63:0] write_d;
  logic [63:0] write_copy [3];

  // entries, three copies each
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    lb_ctrl_t     copy_ctrl [3];
    logic [127:0] copy_data [3];
    logic [15:0]  copy_mask [3];

    for (genvar k = 0; k < 3; k++) begin : g_copy
      (* keep_hierarchy *)
      l2_lb_entry u_copy (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .ctrl_we    (ctrl_we[e]),
        .ctrl_d     (ctrl_next[e]),
        .mask_clear (mask_clear[e]),
        .store_we   (store_we[e]),
        .store_beat (merge_beat),
        .store_strb (merge_strb[8*k +: 8]),
        .store_data (merge_data[64*k +: 64]),
        .line_we    (line_we[e]),
        .line_byte  (line_byte[e]),
        .line_data  (fill_valid ? fill_copy[k] : evict_copy[k]),
        .ctrl_q     (copy_ctrl[k]),
        .data_q     (copy_data[k]),
        .mask_q     (copy_mask[k])
      );
    end

    /* verilator lint_off PINCONNECTEMPTY */
    l2_voter #(.WIDTH(CTRL_BITS)) u_vote_ctrl (
      .a      (copy_ctrl[0]),
      .b      (copy_ctrl[1]),
      .c      (copy_ctrl[2]),
      .y      (entry_ctrl[e]),
      .flag_a (),
      .flag_b (),
      .flag_c ()
    );

    l2_voter #(.WIDTH(128)) u_vote_data (
      .a      (copy_data[0]),
      .b      (copy_data[1]),
      .c      (copy_data[2]),
      .y      (entry_data[e]),
      .flag_a (),
      .flag_b (),
      .flag_c ()
    );

    l2_voter #(.WIDTH(16)) u_vote_mask (
      .a      (copy_mask[0]),
      .b      (copy_mask[1]),
      .c      (copy_mask[2]),
      .y      (entry_mask[e]),
      .flag_a (),
      .flag_b (),
      .flag_c ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // fill beat register
  // AXI read data is taken every cycle, so it owns the entries' line port whenever it holds a beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_beat <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      fill_valid <= r_fire;
      fill_entry <= r_entry;
      fill_beat <= r_last;
      fill_error <= r_error;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_fill_copy
    (* keep_hierarchy *)
    l2_copy_reg #(.WIDTH(64)) u_fill (
      .clk   (clk),
      .en    (r_fire),
      .d     (r_data),
      .q     (fill_copy[k])
    );
  end

  // eviction beat register
  // An eviction read lands here at the end of its S3 and waits for a cycle without a fill beat.
  // Only one eviction read is in flight at a time, so the register is always free for it.
  assign evict_capture = (s3_slot.op == OP_EVICT_READ);
  assign evict_write = evict_valid && !fill_valid;
  assign line_beat = fill_valid ? fill_beat : evict_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_entry <= '0;
      evict_beat <= 1'b0;
    end else if (evict_capture) begin
      evict_valid <= 1'b1;
      evict_entry <= s3_slot.entry;
      evict_beat <= s3_slot.beat;
    end else if (evict_write) begin
      evict_valid <= 1'b0;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_evict_copy
    (* keep_hierarchy *)
    l2_copy_reg #(.WIDTH(64)) u_evict (
      .clk   (clk),
      .en    (evict_capture),
      .d     (s3_beat),
      .q     (evict_copy[k])
    );
  end

  assign evict_busy = evict_valid || (s2_slot.op == OP_EVICT_READ) || (s3_slot.op == OP_EVICT_READ) || (lb_grant && lb_slot.op == OP_EVICT_READ);

  // byte masks by beat
  for (genvar e = 0; e < ENTRIES; e++) begin : g_mask_half
    assign mask_low[e] = entry_mask[e][7:0];
    assign mask_high[e] = entry_mask[e][15:8];
    assign stored_low[e] = |entry_mask[e][7:0];
    assign stored_high[e] = |entry_mask[e][15:8];
  end

  // drain pressure
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + {4'd0, !entry_ctrl[e].valid};
    end
  end

  // Drain pressure acts one cycle late, which only delays a close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_free <= 1'b0;
    end else begin
      low_free <= (free_count < 5'd3);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      evict_waits_on[e] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_ctrl[j].valid && entry_ctrl[j].kind == KIND_EVICT && entry_ctrl[j].waiting && entry_ctrl[j].partner == e[3:0]) begin
          evict_waits_on[e] = 1'b1;
        end
      end
      force_drain[e] = evict_waits_on[e] || low_free;
    end
  end

  // events that end an entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      r_accept[e] = fill_valid && (fill_entry == e[3:0]) && entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].issued && !entry_ctrl[e].closed && (entry_ctrl[e].arrived != 2'b11);
      evict_accept[e] = evict_write && (evict_entry == e[3:0]) && entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_EVICT;
      any_error[e] = r_accept[e] && fill_beat && (fill_error || entry_ctrl[e].error);
      fill_done[e] = r_accept[e] && fill_beat && !any_error[e];
      fill_failed[e] = any_error[e];
      free_now[e] = 1'b0;
      if (entry_ctrl[e].valid && s3_slot.last && s3_slot.entry == e[3:0]) begin
        if (s3_slot.op == OP_FILL_TAG || s3_slot.op == OP_DRAIN_DATA || s3_slot.op == OP_DRAIN_TAG) begin
          free_now[e] = 1'b1;
        end
      end
      if (b_fire && b_entry == e[3:0] && entry_ctrl[e].valid && entry_ctrl[e].issued) begin
        if (entry_ctrl[e].kind == KIND_EVICT || (entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].error)) begin
          free_now[e] = 1'b1;
        end
      end
      // A merge that lands with the failure keeps the entry for its writeback.
      if (fill_failed[e] && mask_empty[e] && !(merge_valid && merge_select[e])) begin
        free_now[e] = 1'b1;
      end
    end
  end

  // registered free and empty mask
  // Both flags are registered, in three copies, so that no entry's enable waits for another
  // entry's vote. An eviction therefore wakes one cycle after its store partner is freed.
  // The empty flag stays low for one cycle after an allocation or merge. A failed fill cannot
  // see that cycle without a store, because its AR goes out at least one cycle after allocation.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_mask_empty
    assign mask_empty_d[e] = (entry_mask[e] == 16'd0) && !mask_clear[e] && !store_we[e];
  end

  for (genvar k = 0; k < 3; k++) begin : g_event_copy
    (* keep_hierarchy *)
    l2_copy_reg #(.WIDTH(2*ENTRIES)) u_event (
      .clk   (clk),
      .en    (1'b1),
      .d     ({mask_empty_d, free_now}),
      .q     (event_copy[k])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */
  l2_voter #(.WIDTH(2*ENTRIES)) u_vote_event (
    .a      (event_copy[0]),
    .b      (event_copy[1]),
    .c      (event_copy[2]),
    .y      ({mask_empty, freed}),
    .flag_a (),
    .flag_b (),
    .flag_c ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // indexed by a four-bit entry number
  assign freed_wide = 16'(freed);

  // next state of every entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_next
    lb_ctrl_t   next;
    logic       next_we;
    logic       next_clear;
    logic       next_store;
    logic       next_line;
    logic [7:0] next_keep;

    always_comb begin
      next = entry_ctrl[e];
      next_we = 1'b0;
      next_clear = 1'b0;
      next_store = merge_valid && merge_select[e];
      next_line = r_accept[e] || evict_accept[e];
      next_keep = evict_accept[e] ? 8'h00 : (line_beat ? mask_high[e] : mask_low[e]);

      // slot granted
      if (lb_grant && slot_select[e]) begin
        next_we = 1'b1;
        if (lb_slot.op == OP_FILL_TAG || lb_slot.op == OP_DRAIN_TAG) begin
          next.tag_done = 1'b1;
        end else if (lb_slot.beat) begin
          next.written[1] = 1'b1;
        end else begin
          next.written[0] = 1'b1;
        end
      end

      // AXI requests sent
      if (ar_select[e] || aw_select[e]) begin
        next_we = 1'b1;
        next.issued = 1'b1;
      end

      // beats received
      if (r_accept[e]) begin
        next_we = 1'b1;
        if (fill_beat) begin
          next.arrived[1] = 1'b1;
        end else begin
          next.arrived[0] = 1'b1;
        end
        if (fill_error) begin
          next.error = 1'b1;
        end
      end

      // A failed fill is never installed. Store bytes merged into it go back under WSTRB.
      if (fill_failed[e]) begin
        next.error = 1'b1;
        next.issued = 1'b0;
        next.closed = 1'b1;
        next.waiting = 1'b0;
      end

      if (evict_accept[e]) begin
        next_we = 1'b1;
        if (evict_beat) begin
          next.arrived[1] = 1'b1;
        end else begin
          next.arrived[0] = 1'b1;
        end
      end

      // partner events
      if (entry_ctrl[e].valid && entry_ctrl[e].waiting) begin
        if (entry_ctrl[e].kind == KIND_FILL && evict_write && evict_beat && evict_entry == entry_ctrl[e].partner) begin
          next_we = 1'b1;
          next.waiting = 1'b0;
        end
        if (entry_ctrl[e].kind == KIND_EVICT && freed_wide[entry_ctrl[e].partner]) begin
          next_we = 1'b1;
          next.waiting = 1'b0;
        end
      end

      // closing
      // A fill closes to stores once it may install, and a store entry once it has lingered
      // or is needed, and then the slots are scheduled from the final contents.
      if (entry_ctrl[e].valid && !entry_ctrl[e].closed) begin
        if (entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].arrived == 2'b11 && !entry_ctrl[e].waiting && !entry_ctrl[e].error && !hold_open[e]) begin
          next_we = 1'b1;
          next.closed = 1'b1;
        end
        if (entry_ctrl[e].kind == KIND_STORE) begin
          next_we = 1'b1;
          if (next_store) begin
            next.linger = '1;
          end else if (hold_open[e]) begin
            next.linger = entry_ctrl[e].linger;
          end else if (entry_ctrl[e].linger == 3'd0 || force_drain[e]) begin
            next.closed = 1'b1;
          end else begin
            next.linger = entry_ctrl[e].linger - 3'd1;
          end
        end
      end

      if (free_now[e]) begin
        next_we = 1'b1;
        next.valid = 1'b0;
      end

      // allocation
      // An eviction's store partner can be freed at the edge before the eviction lands, so that
      // wake is taken here.
      if (alloc_a_select[e]) begin
        next_we = 1'b1;
        next_clear = 1'b1;
        next = alloc_a_ctrl;
      end
      if (alloc_b_select[e]) begin
        next_we = 1'b1;
        next_clear = 1'b1;
        next = alloc_b_ctrl;
        next.waiting = alloc_b_ctrl.waiting && !freed_wide[alloc_b_ctrl.partner];
      end
    end

    assign ctrl_next[e] = next;
    assign ctrl_we[e] = next_we;
    assign mask_clear[e] = next_clear;
    assign store_we[e] = next_store;
    assign line_we[e] = next_line;
    // byte lanes of a line write, shared by the three copies
    for (genvar i = 0; i < 8; i++) begin : g_line_byte
      assign line_byte[e][i] = next_line && !line_beat && !next_keep[i];
      assign line_byte[e][8+i] = next_line && line_beat && !next_keep[i];
    end
  end

  // wake parked ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '0;
      wake_error <= '0;
    end else begin
      wake <= free_now | fill_done | fill_failed;
      wake_error <= fill_failed;
    end
  end

  assign fill_failing = fill_failed;

  // next slot of every entry

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending[e] = 1'b0;
      pending_op[e] = OP_NONE;
      pending_beat[e] = 1'b0;
      pending_last[e] = 1'b0;
      if (entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].closed && !entry_ctrl[e].error && !entry_ctrl[e].waiting) begin
        if (!entry_ctrl[e].written[0]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_FILL_DATA;
        end else if (!entry_ctrl[e].written[1]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_FILL_DATA;
          pending_beat[e] = 1'b1;
        end else if (!entry_ctrl[e].tag_done) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_FILL_TAG;
          pending_last[e] = 1'b1;
        end
      end
      if (entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_EVICT && !entry_ctrl[e].waiting) begin
        if (!entry_ctrl[e].written[0]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_EVICT_READ;
        end else if (!entry_ctrl[e].written[1]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_EVICT_READ;
          pending_beat[e] = 1'b1;
        end
      end
      if (entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_STORE && entry_ctrl[e].closed) begin
        if (stored_low[e] && !entry_ctrl[e].written[0]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_DRAIN_DATA;
          pending_last[e] = !stored_high[e] && !entry_ctrl[e].need_tag;
        end else if (stored_high[e] && !entry_ctrl[e].written[1]) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_DRAIN_DATA;
          pending_beat[e] = 1'b1;
          pending_last[e] = !entry_ctrl[e].need_tag;
        end else if (entry_ctrl[e].need_tag && !entry_ctrl[e].tag_done) begin
          pending[e] = 1'b1;
          pending_op[e] = OP_DRAIN_TAG;
          pending_last[e] = 1'b1;
        end
      end
    end
  end

  // The next slot of every entry is registered before the pick, so it is one cycle old there.
  // Only a grant moves a pending slot on, and the granted entry is left out in the grant cycle
  // and the cycle after, until its registered slot reflects the grant. No other event ends an
  // entry that still has a slot pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      granted_q <= '0;
    end else begin
      pending_q <= pending;
      for (int e = 0; e < ENTRIES; e++) begin
        granted_q[e] <= lb_grant && slot_select[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending_op_q[e] <= pending_op[e];
    end
    pending_beat_q <= pending_beat;
    pending_last_q <= pending_last;
  end

  // Fill writes go first, then eviction reads, then store writes, each class in round robin
  // from the entry after the last grant.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = pending_q[e] && !granted_q[e] && !(lb_grant && slot_select[e]);
      class_fill[e] = candidate[e] && (pending_op_q[e] == OP_FILL_DATA || pending_op_q[e] == OP_FILL_TAG);
      class_evict[e] = candidate[e] && (pending_op_q[e] == OP_EVICT_READ) && !evict_busy;
      class_store[e] = candidate[e] && (pending_op_q[e] == OP_DRAIN_DATA || pending_op_q[e] == OP_DRAIN_TAG);
      pending_any[e] = class_fill[e] || class_evict[e] || class_store[e];
    end
  end

  // Each class picks in parallel, and the class order only selects among the three picks.
  assign upper_fill = class_fill & at_or_above;
  assign upper_evict = class_evict & at_or_above;
  assign upper_store = class_store & at_or_above;
  assign pick_fill = (|upper_fill) ? ENTRIES'(lowest_one(16'(upper_fill))) : ENTRIES'(lowest_one(16'(class_fill)));
  assign pick_evict = (|upper_evict) ? ENTRIES'(lowest_one(16'(upper_evict))) : ENTRIES'(lowest_one(16'(class_evict)));
  assign pick_store = (|upper_store) ? ENTRIES'(lowest_one(16'(upper_store))) : ENTRIES'(lowest_one(16'(class_store)));

  always_comb begin
    if (|class_fill) begin
      pick_select = pick_fill;
    end else if (|class_evict) begin
      pick_select = pick_evict;
    end else begin
      pick_select = pick_store;
    end
  end

  assign pick_valid = |pending_any;
  assign pick = onehot_index(16'(pick_select));

  always_comb begin
    pick_ctrl = '0;
    pick_op = '0;
    pick_beat = 1'b0;
    pick_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_ctrl = pick_ctrl | (entry_ctrl[e] & {CTRL_BITS{pick_select[e]}});
      pick_op = pick_op | (pending_op_q[e] & {4{pick_select[e]}});
      pick_beat = pick_beat | (pending_beat_q[e] && pick_select[e]);
      pick_last = pick_last | (pending_last_q[e] && pick_select[e]);
    end
  end

  // The round robin pointer is kept as the mask of the entries above the last grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_or_above <= '1;
      lb_req <= 1'b0;
      lb_slot <= '0;
      slot_select <= '0;
      slot_low <= '0;
      slot_high <= '0;
    end else begin
      if (lb_grant) begin
        for (int e = 0; e < ENTRIES; e++) begin
          at_or_above[e] <= (e[3:0] > lb_slot.entry);
        end
      end
      lb_req <= pick_valid;
      lb_slot.op <= op_t'(pick_op);
      lb_slot.beat <= pick_beat;
      lb_slot.last <= pick_last;
      lb_slot.port <= '0;
      lb_slot.write <= 1'b0;
      lb_slot.stream <= 1'b0;
      lb_slot.line <= pick_ctrl.line;
      lb_slot.way <= pick_ctrl.way;
      lb_slot.entry <= pick;
      slot_select <= pick_select;
      slot_low <= pick_select & {ENTRIES{!pick_beat}};
      slot_high <= pick_select & {ENTRIES{pick_beat}};
    end
  end

  // presented slot, read from the voted entry
  // The slot's entry is also kept as one-hot selects, one set per beat, so that the read of the
  // slot's beat into the write registers starts from flops spread over the entries instead of
  // one decoder whose outputs fan out across the whole region.
  always_comb begin
    slot_ctrl = '0;
    slot_mask = '0;
    slot_beat_mask = '0;
    slot_beat_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      slot_ctrl = slot_ctrl | (entry_ctrl[e] & {CTRL_BITS{slot_select[e]}});
      slot_mask = slot_mask | (entry_mask[e] & {16{slot_select[e]}});
      slot_beat_mask = slot_beat_mask | (entry_mask[e][7:0] & {8{slot_low[e]}}) | (entry_mask[e][15:8] & {8{slot_high[e]}});
      slot_beat_data = slot_beat_data | (entry_data[e][63:0] & {64{slot_low[e]}}) | (entry_data[e][127:64] & {64{slot_high[e]}});
    end
  end

  assign lb_tag_word = tag_word(slot_ctrl.line, (slot_ctrl.kind == KIND_STORE) || (|slot_mask), slot_ctrl.repl);
  assign lb_wmask = (lb_slot.op == OP_FILL_DATA) ? 8'hFF : slot_beat_mask;

  // S2 line compare
  // The entries are compared as they will stand in S3, so an entry that the pending command
  // allocates is compared with its new line. The compare sits here so that only the match
  // vectors, not every entry's line, travel to the lookup.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_a_select[e]) begin
        s2_set_eq[e] = (line_set(alloc_a_ctrl.line) == line_set(s2_slot.line));
        s2_line_eq[e] = (alloc_a_ctrl.line == s2_slot.line);
      end else if (alloc_b_select[e]) begin
        s2_set_eq[e] = (line_set(alloc_b_ctrl.line) == line_set(s2_slot.line));
        s2_line_eq[e] = (alloc_b_ctrl.line == s2_slot.line);
      end else begin
        s2_set_eq[e] = (line_set(entry_ctrl[e].line) == line_set(s2_slot.line));
        s2_line_eq[e] = (entry_ctrl[e].line == s2_slot.line);
      end
    end
  end

  // forwarding read port
  always_comb begin
    forward_data = '0;
    forward_bytes = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (forward_select[e]) begin
        forward_data = forward_data | entry_data[e][64*forward_beat +: 64];
        forward_bytes = forward_bytes | (forward_whole[e] ? 8'hFF : entry_mask[e][8*forward_beat +: 8]);
      end
    end
  end

  // entry state for the AXI master
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      need_read[e] = entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && !entry_ctrl[e].issued && !entry_ctrl[e].error;
      need_write[e] = entry_ctrl[e].valid && !entry_ctrl[e].issued && ((entry_ctrl[e].kind == KIND_EVICT && entry_ctrl[e].arrived == 2'b11) || (entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].error));
      read_live[e] = entry_ctrl[e].valid && entry_ctrl[e].kind == KIND_FILL && entry_ctrl[e].issued && !entry_ctrl[e].closed;
      write_live[e] = entry_ctrl[e].valid && entry_ctrl[e].issued && (entry_ctrl[e].kind == KIND_EVICT || entry_ctrl[e].error);
    end
  end

  // AXI address read ports, by the one-hot picks
  always_comb begin
    ar_line = '0;
    aw_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      ar_line = ar_line | (entry_ctrl[e].line & {28{ar_pick[e]}});
      aw_line = aw_line | (entry_ctrl[e].line & {28{aw_pick[e]}});
    end
  end

  assign fault_line = entry_ctrl[fault_entry].line;

  // writeback read port
  assign wb_data = entry_data[wb_entry][64*wb_beat +: 64];
  assign wb_mask = entry_mask[wb_entry][8*wb_beat +: 8];
  assign wb_evict = (entry_ctrl[wb_entry].kind == KIND_EVICT);

  // write registers, one per macro copy
  assign slot_data_write = (lb_slot.op == OP_FILL_DATA) || (lb_slot.op == OP_DRAIN_DATA);
  assign write_load = (lb_grant && slot_data_write) || scrub_write;
  assign write_d = lb_grant ? slot_beat_data : scrub_beat;

  for (genvar k = 0; k < 3; k++) begin : g_write_copy
    (* keep_hierarchy *)
    l2_copy_reg #(.WIDTH(64)) u_write (
      .clk   (clk),
      .en    (write_load),
      .d     (write_d),
      .q     (write_copy[k])
    );
  end

  assign data_wdata = {write_copy[2], write_copy[1], write_copy[0]};

endmodule
