// Scrub rewrite interlock. From the scrub's tag read of a slot (set and way) until its rewrites,
// every macro operation that passes S2 after it is compared with that slot. A fill or eviction of
// the slot cancels the whole rewrite, a tag write cancels the tag rewrite, and a store drain
// cancels only the bytes it writes, so the rest of a busy line is still repaired.

module l2_interlock
  import l2_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t      s2_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] s2_wmask,

  output logic       tag_cancel_now,
  output logic [15:0] data_cancel
);

  logic       tag_cancel;
  logic [6:0] watch_set;
  logic       watch_way;
  logic       same_slot;
  logic       fill_or_evict;
  logic       tag_write;
  logic       drain;

  assign same_slot = (line_set(s2_slot.line) == watch_set) && (s2_slot.way == watch_way);
  assign fill_or_evict = (s2_slot.op == OP_FILL_DATA) || (s2_slot.op == OP_FILL_TAG) || (s2_slot.op == OP_EVICT_READ);
  assign tag_write = (s2_slot.op == OP_DRAIN_TAG);
  assign drain = (s2_slot.op == OP_DRAIN_DATA);

  // A tag rewrite in S1 writes at the same edge as this S2 check is registered, so it also sees
  // the operation in S2 directly.
  assign tag_cancel_now = tag_cancel || (same_slot && (fill_or_evict || tag_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_set <= '0;
      watch_way <= 1'b0;
      tag_cancel <= 1'b0;
      data_cancel <= '0;
    end else if (s2_slot.op == OP_SCRUB_TAG) begin
      watch_set <= line_set(s2_slot.line);
      watch_way <= s2_slot.way;
      tag_cancel <= 1'b0;
      data_cancel <= '0;
    end else if (same_slot) begin
      if (fill_or_evict) begin
        tag_cancel <= 1'b1;
        data_cancel <= '1;
      end
      if (tag_write) begin
        tag_cancel <= 1'b1;
      end
      if (drain) begin
        data_cancel[8*s2_slot.beat +: 8] <= data_cancel[8*s2_slot.beat +: 8] | s2_wmask;
      end
    end
  end

endmodule
