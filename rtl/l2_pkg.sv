// Catmint-L2 engine types and address fields

package l2_pkg;

  // line address is haddr[31:4]: tag [27:9], set [8:2], slice [1:0]

  // tag word fields
  localparam int TAG_VALID = 21;
  localparam int TAG_DIRTY = 22;
  localparam int TAG_REPL = 23;

  // operation carried by a pipeline slot
  typedef enum logic [3:0] {
    OP_NONE       = 4'd0,
    OP_LOOKUP     = 4'd1,
    OP_STREAM     = 4'd2,
    OP_FILL_DATA  = 4'd3,
    OP_FILL_TAG   = 4'd4,
    OP_EVICT_READ = 4'd5,
    OP_DRAIN_DATA = 4'd6,
    OP_DRAIN_TAG  = 4'd7,
    OP_SCRUB_TAG  = 4'd8,
    OP_SCRUB_DATA = 4'd9,
    OP_FIX_TAG    = 4'd10,
    OP_FIX_DATA   = 4'd11
  } op_t;

  typedef enum logic [1:0] {
    KIND_FILL  = 2'd0,
    KIND_EVICT = 2'd1,
    KIND_STORE = 2'd2
  } kind_t;

  // One macro slot. Lookups carry the whole line, the other operations only its set.
  typedef struct packed {
    op_t         op;
    logic [1:0]  port;
    logic        write;
    logic        stream;
    logic [27:0] line;
    logic        beat;
    logic        way;
    logic [3:0]  entry;
    logic        last;
  } slot_t;

  // Line buffer entry control. The meaning of issued, arrived and written depends on the kind:
  // a fill sends AR, receives R beats and installs beats; an eviction reads beats into arrived
  // after written marks the read slot, then sends AW; a store drains beats into written.
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic [27:0] line;
    logic        way;
    logic        issued;
    logic [1:0]  arrived;
    logic [1:0]  written;
    logic        tag_done;
    logic        closed;
    logic        error;
    logic        waiting;
    logic [3:0]  partner;
    logic        repl;
    logic        need_tag;
    logic [2:0]  linger;
  } lb_ctrl_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] line_set(logic [27:0] line);
    return line[8:2];
  endfunction

  // tag word of a valid line
  function automatic logic [31:0] tag_word(logic [27:0] line, logic dirty, logic repl);
    return {8'd0, repl, dirty, 1'b1, line[1:0], line[27:9]};
  endfunction

  // Selection functions for up to 16 entries. Each output bit is its own reduction, so they map to
  // trees rather than to a ripple through the entries.
  function automatic logic [15:0] lowest_one(logic [15:0] bits);
    logic [15:0] result;
    for (int e = 0; e < 16; e++) begin
      result[e] = bits[e] && !(|(bits & ((16'd1 << e) - 16'd1)));
    end
    return result;
  endfunction

  function automatic logic [3:0] onehot_index(logic [15:0] onehot);
    logic [3:0]  index;
    logic [15:0] mask;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 16; e++) begin
        mask[e] = ((e >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
