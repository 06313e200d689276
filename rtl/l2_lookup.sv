// Lookup pipeline. S1 drives the granted slot's address to the tag macros, S2 votes both ways'
// tag words, compares them and puts the way-1 compare straight into the data macros' address,
// and S3 votes the data beat, forwards newer bytes from the line buffer and decides the outcome:
// serve, merge a store, park the port on a line buffer entry, allocate a miss, or replay. The
// line buffer part of a decision (allocation, merge) is registered at the end of S3 and lands in
// the entries one edge later, so the next lookup replays when it is in the same set.

module l2_lookup
  import l2_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // port requests
  input  logic [3:0][31:0]          req_addr,
  input  logic [3:0]                req_write,
  input  logic [3:0]                req_stream,
  input  logic [3:0][191:0]         req_wdata,
  input  logic [3:0][23:0]          req_wstrb,

  // grants
  input  logic [3:0]                port_grant,
  input  logic                      lb_grant,
  input  logic                      scrub_grant,
  input  logic                      stream_grant,
  output logic                      stream_req,

  // line buffer
  input  slot_t                     lb_slot,
  input  logic [31:0]               lb_tag_word,
  input  logic [7:0]                lb_wmask,
  input  lb_ctrl_t [ENTRIES-1:0]    entry_ctrl,
  input  logic [ENTRIES-1:0]        s2_set_eq,
  input  logic [ENTRIES-1:0]        s2_line_eq,
  output logic [ENTRIES-1:0]        forward_select,
  output logic [ENTRIES-1:0]        forward_whole,
  output logic                      forward_beat,
  input  logic [63:0]               forward_data,
  input  logic [7:0]                forward_bytes,
  input  logic [ENTRIES-1:0]        wake,
  input  logic [ENTRIES-1:0]        wake_error,
  input  logic [ENTRIES-1:0]        fill_failing,
  output logic [ENTRIES-1:0]        alloc_a_select,
  output lb_ctrl_t                  alloc_a_ctrl,
  output logic [ENTRIES-1:0]        alloc_b_select,
  output lb_ctrl_t                  alloc_b_ctrl,
  output logic                      merge_valid,
  output logic [ENTRIES-1:0]        merge_select,
  output logic                      merge_beat,
  output logic [191:0]              merge_data,
  output logic [23:0]               merge_strb,
  output logic [ENTRIES-1:0]        hold_open,
  output slot_t                     s2_slot_out,
  output logic [7:0]                s2_wmask_out,
  output slot_t                     s3_slot_out,
  output logic [63:0]               s3_beat,

  // scrub and sweep
  input  slot_t                     scrub_slot,
  input  logic [31:0]               scrub_tag_word,
  input  logic [2:0]                scrub_tag_flags,
  input  logic [11:0]               scrub_data_flags,
  input  logic                      sweep_active,
  input  logic [7:0]                sweep_index,
  output logic                      tag_result_valid,
  output logic [31:0]               tag_result_word,
  output logic [2:0]                tag_result_flags,
  output logic                      data_result_valid,
  output logic                      data_result_beat,
  output logic                      flags_result_valid,
  output logic                      flags_result_beat,
  output logic [5:0]                data_result_flags,

  // interlock
  input  logic                      tag_cancel_now,
  input  logic [15:0]               data_cancel,

  // tag macros
  output logic                      tag_en0,
  output logic [2:0]                tag_we0,
  output logic [7:0]                tag_addr0,
  output logic [95:0]               tag_wdata0,
  input  logic [95:0]               tag_rdata0,
  output logic                      tag_en1,
  output logic [7:0]                tag_addr1,
  input  logic [95:0]               tag_rdata1,

  // data macros
  output logic                      data_en,
  output logic [2:0]                data_we,
  output logic [8:0]                data_addr,
  output logic [23:0]               data_wmask,
  input  logic [191:0]              data_rdata,

  // port responses
  output logic [3:0]                resp_valid,
  output logic [3:0]                resp_beat,
  output logic [3:0]                resp_error,
  output logic [3:0]                resp_retry,
  output logic [63:0]               resp_data,

  output logic [8:0]                corr_inc
);

  // S1
  logic [27:0] port_line [4];
  logic        port_beat [4];
  slot_t       s1;
  logic        s1_lookup;
  logic        s1_tag_write;

  // S2
  slot_t       s2;
  logic [7:0]  s2_wmask;
  logic        s2_lookup;
  logic [31:0] tag0;
  logic [31:0] tag1;
  logic [2:0]  tag0_flags;
  logic [2:0]  tag1_flags;
  logic [20:0] key;
  logic        hit0;
  logic        hit1;
  logic [21:0] way1_voted;
  logic [21:0] way1_same;
  logic [5:0]  way1_group_fail;
  logic [1:0]  way1_half_match;
  logic [5:0]  fix_flags;
  logic [7:0]  fix_cancel;

  // S3
  slot_t       s3;
  logic        s3_hit0;
  logic        s3_hit1;
  logic [31:0] s3_tag0;
  logic [31:0] s3_tag1;
  logic [2:0]  s3_tag0_flags;
  logic [2:0]  s3_tag1_flags;
  logic [ENTRIES-1:0] s3_set_eq;
  logic [ENTRIES-1:0] s3_line_eq;
  logic        s3_same_set_prev;
  logic [31:0] beat_lo;
  logic [31:0] beat_hi;
  logic [23:0] outvoted_bytes;
  logic [23:0] outvoted_bytes_q;
  logic [5:0]  data_flags;
  logic        count_hit;
  logic        count_scrub_tag;
  logic        count_scrub_data;
  logic [2:0]  count_tag_flags;
  logic        s3_lookup;
  logic        s3_read;
  logic        hit;
  logic        hit_way;
  logic [31:0] hit_tag;
  logic        conflict;

  logic [ENTRIES-1:0] valid_now;
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] set_match;
  logic [ENTRIES-1:0] is_fill;
  logic [ENTRIES-1:0] is_writeback;
  logic [ENTRIES-1:0] is_store;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] beat_here;
  logic [ENTRIES-1:0] m_writeback;
  logic [ENTRIES-1:0] m_fill;
  logic [ENTRIES-1:0] m_store;
  logic [ENTRIES-1:0] m_reserved;
  logic [ENTRIES-1:0] m_fill_set;
  logic [ENTRIES-1:0] m_victim_store;
  logic [ENTRIES-1:0] m_victim_evict;
  logic [ENTRIES-1:0] pending_alloc;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] free_rest;
  logic [ENTRIES-1:0] second_free;
  logic [3:0]  second_index;

  logic        victim;
  logic [31:0] victim_tag;
  logic        victim_dirty;
  logic        victim_stored;
  logic [3:0]  victim_store_index;

  logic        serve;
  logic        merge;
  logic        park;
  logic        retry;
  logic        alloc_fill;
  logic        alloc_evict;
  logic        alloc_store;
  logic [ENTRIES-1:0] park_select;
  logic        park_own;
  logic [ENTRIES-1:0] merge_target;

  // line buffer command, registered at the end of S3 and applied one cycle later
  logic        alloc_a_valid;
  logic        command_alloc_a;
  lb_ctrl_t    command_ctrl_a;
  logic        command_alloc_b;
  lb_ctrl_t    command_ctrl_b;
  logic        command_merge;
  logic [1:0]  merge_port;

  logic [63:0] serve_data;

  // S4 and parked ports
  logic [3:0]  resp_valid_q;
  logic [3:0]  resp_retry_q;
  logic [3:0]  resp_beat_q;
  logic        prev_served;
  logic [1:0]  prev_served_port;
  logic [3:0]  park_valid;
  logic [3:0][ENTRIES-1:0] park_entry;
  logic [3:0]  park_read;
  logic [3:0]  woken;
  logic [3:0]  woken_error;

  // S1

  for (genvar p = 0; p < 4; p++) begin : g_port_addr
    assign port_line[p] = req_addr[p][31:4];
    assign port_beat[p] = req_addr[p][3];
  end

  always_comb begin
    s1 = '0;
    for (int p = 0; p < 4; p++) begin
      if (port_grant[p]) begin
        s1.op = OP_LOOKUP;
        s1.port = p[1:0];
        s1.write = req_write[p];
        s1.stream = req_stream[p] && !req_write[p];
        s1.line = port_line[p];
        s1.beat = port_beat[p];
      end
    end
    if (stream_grant) begin
      s1.op = OP_STREAM;
      s1.port = s2.port;
      s1.line = s2.line;
      s1.beat = 1'b1;
    end
    if (lb_grant) begin
      s1 = lb_slot;
    end
    if (scrub_grant) begin
      s1 = scrub_slot;
    end
  end

  assign s1_lookup = (s1.op == OP_LOOKUP) || (s1.op == OP_STREAM);
  assign s1_tag_write = (s1.op == OP_FILL_TAG) || (s1.op == OP_DRAIN_TAG);

  // tag macros: way 0 on port 0, way 1 on port 1, writes on port 0
  always_comb begin
    tag_en0 = sweep_active || s1_lookup || s1_tag_write || (s1.op == OP_SCRUB_TAG) || (s1.op == OP_FIX_TAG);
    tag_en1 = s1_lookup;
    tag_addr1 = {line_set(s1.line), 1'b1};
    if (sweep_active) begin
      tag_we0 = 3'b111;
      tag_addr0 = sweep_index;
      tag_wdata0 = '0;
    end else if (scrub_grant && scrub_slot.op == OP_FIX_TAG) begin
      tag_we0 = scrub_tag_flags & {3{!tag_cancel_now}};
      tag_addr0 = {line_set(s1.line), s1.way};
      tag_wdata0 = {3{scrub_tag_word}};
    end else begin
      tag_we0 = {3{s1_tag_write}};
      tag_addr0 = {line_set(s1.line), s1.way && !s1_lookup};
      tag_wdata0 = {3{lb_tag_word}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
      s2_wmask <= '0;
    end else begin
      s2 <= s1;
      s2_wmask <= lb_wmask;
    end
  end

  assign stream_req = (s2.op == OP_LOOKUP) && s2.stream;
  assign s2_slot_out = s2;
  assign s2_wmask_out = s2_wmask;

  // S2

  /* verilator lint_off PINCONNECTEMPTY */
  l2_voter #(.WIDTH(32)) u_vote_way0 (
    .a      (tag_rdata0[31:0]),
    .b      (tag_rdata0[63:32]),
    .c      (tag_rdata0[95:64]),
    .y      (tag0),
    .flag_a (tag0_flags[0]),
    .flag_b (tag0_flags[1]),
    .flag_c (tag0_flags[2])
  );

  l2_voter #(.WIDTH(32)) u_vote_way1 (
    .a      (tag_rdata1[31:0]),
    .b      (tag_rdata1[63:32]),
    .c      (tag_rdata1[95:64]),
    .y      (tag1),
    .flag_a (tag1_flags[0]),
    .flag_b (tag1_flags[1]),
    .flag_c (tag1_flags[2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign s2_lookup = (s2.op == OP_LOOKUP) || (s2.op == OP_STREAM);
  assign key = {s2.line[1:0], s2.line[27:9]};
  assign hit0 = tag0[TAG_VALID] && (tag0[20:0] == key);

  // way 1 match
  // The way-1 hit runs from the tag macros' output at the falling edge into the data macros'
  // address in half a cycle, but synthesis maps every cone against the whole period and trades
  // this one's depth for area. It is therefore built from kit cells: per bit a vote and an
  // equality with the key, then a NAND, NOR and AND tree over the 21 key bits and valid.
  for (genvar i = 0; i < 22; i++) begin : g_way1_bit
    sky130_fd_sc_hd__maj3_2 u_vote (
      .A (tag_rdata1[i]),
      .B (tag_rdata1[32+i]),
      .C (tag_rdata1[64+i]),
      .X (way1_voted[i])
    );
  end

  for (genvar i = 0; i < 21; i++) begin : g_way1_same
    sky130_fd_sc_hd__xnor2_2 u_same (
      .A (way1_voted[i]),
      .B (key[i]),
      .Y (way1_same[i])
    );
  end

  assign way1_same[TAG_VALID] = way1_voted[TAG_VALID];

  for (genvar g = 0; g < 5; g++) begin : g_way1_group
    sky130_fd_sc_hd__nand4_2 u_group (
      .A (way1_same[4*g]),
      .B (way1_same[4*g+1]),
      .C (way1_same[4*g+2]),
      .D (way1_same[4*g+3]),
      .Y (way1_group_fail[g])
    );
  end

  sky130_fd_sc_hd__nand2_2 u_way1_group_last (
    .A (way1_same[20]),
    .B (way1_same[21]),
    .Y (way1_group_fail[5])
  );

  for (genvar h = 0; h < 2; h++) begin : g_way1_half
    sky130_fd_sc_hd__nor3_2 u_half (
      .A (way1_group_fail[3*h]),
      .B (way1_group_fail[3*h+1]),
      .C (way1_group_fail[3*h+2]),
      .Y (way1_half_match[h])
    );
  end

  sky130_fd_sc_hd__and2_4 u_way1_match (
    .A (way1_half_match[0]),
    .B (way1_half_match[1]),
    .X (hit1)
  );

  // Only the way bit waits for the compare. It is the way-1 compare, whose tag port faces the
  // data macros, so a way-0 hit and a miss both read way 0.
  assign data_addr = {line_set(s2.line), s2_lookup ? hit1 : s2.way, s2.beat};

  assign fix_flags = s2.beat ? scrub_data_flags[11:6] : scrub_data_flags[5:0];
  assign fix_cancel = s2.beat ? data_cancel[15:8] : data_cancel[7:0];

  always_comb begin
    data_en = 1'b0;
    data_we = 3'b000;
    data_wmask = '0;
    case (s2.op)
      OP_LOOKUP, OP_STREAM, OP_EVICT_READ, OP_SCRUB_DATA: begin
        data_en = 1'b1;
      end
      OP_FILL_DATA, OP_DRAIN_DATA: begin
        data_en = 1'b1;
        data_we = 3'b111;
        data_wmask = {3{s2_wmask}};
      end
      OP_FIX_DATA: begin
        data_en = 1'b1;
        for (int k = 0; k < 3; k++) begin
          data_we[k] = fix_flags[2*k] || fix_flags[2*k+1];
          data_wmask[8*k +: 8] = {{4{fix_flags[2*k+1]}}, {4{fix_flags[2*k]}}} & ~fix_cancel;
        end
      end
      default: begin
        data_en = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
      s3_hit0 <= 1'b0;
      s3_hit1 <= 1'b0;
      s3_tag0_flags <= '0;
      s3_tag1_flags <= '0;
      s3_set_eq <= '0;
      s3_line_eq <= '0;
      s3_same_set_prev <= 1'b0;
    end else begin
      s3 <= s2;
      s3_hit0 <= hit0 && s2_lookup;
      s3_hit1 <= hit1 && s2_lookup;
      s3_tag0_flags <= tag0_flags;
      s3_tag1_flags <= tag1_flags;
      s3_set_eq <= s2_set_eq;
      s3_line_eq <= s2_line_eq;
      s3_same_set_prev <= (line_set(s2.line) == line_set(s3.line));
    end
  end

  assign s3_slot_out = s3;

  // S3

  /* verilator lint_off PINCONNECTEMPTY */
  l2_voter #(.WIDTH(32)) u_vote_low (
    .a      (data_rdata[31:0]),
    .b      (data_rdata[95:64]),
    .c      (data_rdata[159:128]),
    .y      (beat_lo),
    .flag_a (),
    .flag_b (),
    .flag_c ()
  );

  l2_voter #(.WIDTH(32)) u_vote_high (
    .a      (data_rdata[63:32]),
    .b      (data_rdata[127:96]),
    .c      (data_rdata[191:160]),
    .y      (beat_hi),
    .flag_a (),
    .flag_b (),
    .flag_c ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // outvoted data words
  // The macro read data arrives late in S3, so the outvoted bits are only reduced to bytes here
  // and to words in the next cycle. Word 2k + h is copy k, low (h = 0) or high half.
  for (genvar k = 0; k < 3; k++) begin : g_data_copy
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [31:0] own;
      logic [31:0] first_other;
      logic [31:0] second_other;
      logic [31:0] outvoted;

      assign own = data_rdata[64*k+32*h +: 32];
      assign first_other = data_rdata[64*((k+1)%3)+32*h +: 32];
      assign second_other = data_rdata[64*((k+2)%3)+32*h +: 32];
      assign outvoted = (own ^ first_other) & (own ^ second_other);

      for (genvar g = 0; g < 4; g++) begin : g_byte
        assign outvoted_bytes[4*(2*k+h)+g] = |outvoted[8*g +: 8];
      end

      assign data_flags[2*k+h] = |outvoted_bytes_q[4*(2*k+h) +: 4];
    end
  end

  assign s3_beat = {beat_hi, beat_lo};

  assign s3_lookup = (s3.op == OP_LOOKUP) || (s3.op == OP_STREAM);
  assign s3_read = !s3.write;
  assign hit = s3_hit0 || s3_hit1;
  assign hit_way = s3_hit1;
  assign hit_tag = s3_hit1 ? s3_tag1 : s3_tag0;

  // The command of the lookup ahead lands only at the coming edge, so a lookup to the same set
  // replays instead of deciding against entries that are about to change.
  assign conflict = s3_same_set_prev && (alloc_a_valid || merge_valid);

  // entries matching the line, the set and the slots
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      valid_now[e] = entry_ctrl[e].valid;
      line_match[e] = s3_line_eq[e] && valid_now[e];
      set_match[e] = s3_set_eq[e] && valid_now[e];
      is_fill[e] = (entry_ctrl[e].kind == KIND_FILL) && !entry_ctrl[e].error;
      is_writeback[e] = (entry_ctrl[e].kind == KIND_EVICT) || ((entry_ctrl[e].kind == KIND_FILL) && entry_ctrl[e].error);
      is_store[e] = (entry_ctrl[e].kind == KIND_STORE);
      open[e] = !entry_ctrl[e].closed && !fill_failing[e];
      beat_here[e] = s3.beat ? entry_ctrl[e].arrived[1] : entry_ctrl[e].arrived[0];
      m_writeback[e] = line_match[e] && is_writeback[e];
      m_fill[e] = line_match[e] && is_fill[e];
      m_store[e] = line_match[e] && is_store[e];
      m_reserved[e] = set_match[e] && is_fill[e] && (entry_ctrl[e].way == hit_way);
      m_fill_set[e] = set_match[e] && is_fill[e];
      m_victim_store[e] = set_match[e] && is_store[e] && (entry_ctrl[e].way == victim);
      m_victim_evict[e] = set_match[e] && (entry_ctrl[e].kind == KIND_EVICT) && (entry_ctrl[e].way == victim);
      free[e] = !entry_ctrl[e].valid && !pending_alloc[e];
    end
  end

  // free entries, lowest index first
  assign pending_alloc = alloc_a_select | alloc_b_select;
  assign first_free = ENTRIES'(lowest_one(16'(free)));
  assign free_rest = free & ~first_free;
  assign second_free = ENTRIES'(lowest_one(16'(free_rest)));
  assign second_index = onehot_index(16'(second_free));

  // victim: first invalid way, else the XOR of the replacement bits
  always_comb begin
    if (!s3_tag0[TAG_VALID]) begin
      victim = 1'b0;
    end else if (!s3_tag1[TAG_VALID]) begin
      victim = 1'b1;
    end else begin
      victim = s3_tag0[TAG_REPL] ^ s3_tag1[TAG_REPL];
    end
  end

  assign victim_tag = victim ? s3_tag1 : s3_tag0;
  assign victim_stored = |m_victim_store;
  assign victim_dirty = victim_tag[TAG_VALID] && (victim_tag[TAG_DIRTY] || victim_stored);

  assign victim_store_index = onehot_index(lowest_one(16'(m_victim_store)));

  // outcome of a lookup
  always_comb begin
    serve = 1'b0;
    merge = 1'b0;
    park = 1'b0;
    retry = 1'b0;
    alloc_fill = 1'b0;
    alloc_evict = 1'b0;
    alloc_store = 1'b0;
    park_select = '0;
    park_own = 1'b0;
    merge_target = '0;
    if (s3_lookup) begin
      if (conflict) begin
        retry = 1'b1;
      end else if (|m_writeback) begin
        park = 1'b1;
        park_select = m_writeback;
      end else if (hit && |m_reserved) begin
        park = 1'b1;
        park_select = m_reserved;
      end else if (|m_fill) begin
        if (s3_read && |(m_fill & beat_here)) begin
          serve = 1'b1;
        end else if (!s3_read && |(m_fill & open)) begin
          merge = 1'b1;
          merge_target = m_fill;
        end else begin
          park = 1'b1;
          park_own = 1'b1;
          park_select = m_fill;
        end
      end else if (hit) begin
        if (s3_read) begin
          serve = 1'b1;
        end else if (|(m_store & open)) begin
          merge = 1'b1;
          merge_target = m_store;
        end else if (|m_store) begin
          park = 1'b1;
          park_select = m_store;
        end else if (|free) begin
          alloc_store = 1'b1;
          merge = 1'b1;
          merge_target = first_free;
        end else begin
          retry = 1'b1;
        end
      end else if (|m_fill_set) begin
        park = 1'b1;
        park_select = m_fill_set;
      end else if (|m_victim_evict) begin
        // After a failed fill the victim slot still holds its line, dirty, so a second eviction
        // of that line waits for the first one's BRESP.
        park = 1'b1;
        park_select = m_victim_evict;
      end else if (victim_dirty ? |second_free : |first_free) begin
        alloc_fill = 1'b1;
        alloc_evict = victim_dirty;
        if (s3_read) begin
          park = 1'b1;
          park_own = 1'b1;
          park_select = first_free;
        end else begin
          merge = 1'b1;
          merge_target = first_free;
        end
      end else begin
        retry = 1'b1;
      end
    end
  end


  // newer bytes from the line buffer
  // A fill entry gives the whole beat, a store entry only its stored bytes.
  assign forward_select = m_fill | m_store;
  assign forward_whole = m_fill;
  assign forward_beat = s3.beat;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      serve_data[8*i +: 8] = forward_bytes[i] ? forward_data[8*i +: 8] : s3_beat[8*i +: 8];
    end
  end

  // line buffer commands
  always_comb begin
    command_alloc_a = 1'b0;
    command_ctrl_a = '0;
    command_ctrl_a.valid = 1'b1;
    command_ctrl_a.line = s3.line;
    if (s3.op == OP_LOOKUP) begin
      if (alloc_fill) begin
        command_alloc_a = 1'b1;
        command_ctrl_a.kind = KIND_FILL;
        command_ctrl_a.way = victim;
        command_ctrl_a.waiting = victim_dirty;
        command_ctrl_a.partner = second_index;
        command_ctrl_a.repl = victim ? s3_tag0[TAG_REPL] : !s3_tag1[TAG_REPL];
      end else if (alloc_store) begin
        command_alloc_a = 1'b1;
        command_ctrl_a.kind = KIND_STORE;
        command_ctrl_a.way = hit_way;
        command_ctrl_a.need_tag = !hit_tag[TAG_DIRTY];
        command_ctrl_a.repl = hit_tag[TAG_REPL];
        command_ctrl_a.linger = '1;
      end
    end
  end

  always_comb begin
    command_alloc_b = (s3.op == OP_LOOKUP) && alloc_evict;
    command_ctrl_b = '0;
    command_ctrl_b.valid = 1'b1;
    command_ctrl_b.kind = KIND_EVICT;
    command_ctrl_b.line = {victim_tag[18:0], line_set(s3.line), victim_tag[20:19]};
    command_ctrl_b.way = victim;
    command_ctrl_b.waiting = victim_stored;
    command_ctrl_b.partner = victim_store_index;
  end

  assign command_merge = (s3.op == OP_LOOKUP) && merge;

  // The decision is registered here so that it fans out into the entry copies from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_a_valid <= 1'b0;
      alloc_a_select <= '0;
      alloc_b_select <= '0;
      merge_valid <= 1'b0;
      merge_select <= '0;
    end else begin
      alloc_a_valid <= command_alloc_a;
      alloc_a_select <= command_alloc_a ? first_free : '0;
      alloc_b_select <= command_alloc_b ? second_free : '0;
      merge_valid <= command_merge;
      // one entry at most: one fill per set, one store entry per line, or the first free entry
      merge_select <= command_merge ? merge_target : '0;
    end
  end

  always_ff @(posedge clk) begin
    alloc_a_ctrl <= command_ctrl_a;
    alloc_b_ctrl <= command_ctrl_b;
    merge_beat <= s3.beat;
    merge_port <= s3.port;
  end

  // The port holds its store data until its next write data phase, which is later than this.
  assign merge_data = req_wdata[merge_port];
  assign merge_strb = req_wstrb[merge_port];

  // A store in S3 keeps its line's entries open for one more edge, so that its merge still
  // finds the entry open when it lands.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_hold_open
    assign hold_open[e] = (s3.op == OP_LOOKUP) && s3.write && s3_line_eq[e];
  end

  // scrub results
  assign tag_result_valid = (s3.op == OP_SCRUB_TAG);
  assign tag_result_word = s3_tag0;
  assign tag_result_flags = s3_tag0_flags;
  assign data_result_valid = (s3.op == OP_SCRUB_DATA);
  assign data_result_beat = s3.beat;
  assign flags_result_valid = count_scrub_data;
  assign data_result_flags = data_flags;

  // S4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid_q <= '0;
      resp_retry_q <= '0;
      resp_beat_q <= '0;
      prev_served <= 1'b0;
      prev_served_port <= '0;
      count_hit <= 1'b0;
      count_scrub_tag <= 1'b0;
      count_scrub_data <= 1'b0;
      count_tag_flags <= '0;
      flags_result_beat <= 1'b0;
      corr_inc <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        resp_valid_q[p] <= (s3.port == p[1:0]) && ((s3.op == OP_LOOKUP && (serve || merge || retry)) || (s3.op == OP_STREAM && serve && prev_served && prev_served_port == p[1:0]));
        resp_retry_q[p] <= (s3.port == p[1:0]) && (s3.op == OP_LOOKUP) && retry;
        resp_beat_q[p] <= (s3.port == p[1:0]) && (s3.op == OP_STREAM) && serve && prev_served && prev_served_port == p[1:0];
      end
      prev_served <= (s3.op == OP_LOOKUP) && serve;
      prev_served_port <= s3.port;

      // correction counters: the hit way of a lookup, every scrub read, one cycle after S3
      count_hit <= s3_lookup && hit;
      count_scrub_tag <= (s3.op == OP_SCRUB_TAG);
      count_scrub_data <= (s3.op == OP_SCRUB_DATA);
      count_tag_flags <= (s3_lookup && s3_hit1) ? s3_tag1_flags : s3_tag0_flags;
      flags_result_beat <= s3.beat;

      corr_inc <= '0;
      if (count_hit) begin
        corr_inc <= {data_flags, count_tag_flags};
      end
      if (count_scrub_tag) begin
        corr_inc <= {6'd0, count_tag_flags};
      end
      if (count_scrub_data) begin
        corr_inc <= {data_flags, 3'd0};
      end
    end
  end

  // data registers, no reset
  always_ff @(posedge clk) begin
    outvoted_bytes_q <= outvoted_bytes;
    resp_data <= serve_data;
    s3_tag0 <= tag0;
    s3_tag1 <= tag1;
  end

  // parked ports
  // The park target is the one-hot select of S3, taken without a priority pick, because a
  // wake only leads to a replay.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      woken[p] = park_valid[p] && |(wake & park_entry[p]);
      woken_error[p] = woken[p] && |(wake_error & park_entry[p]) && park_read[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_entry <= '0;
      park_read <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (s3.op == OP_LOOKUP && park && s3.port == p[1:0]) begin
          park_valid[p] <= 1'b1;
          park_entry[p] <= park_select;
          park_read[p] <= s3_read && park_own;
        end else if (woken[p]) begin
          park_valid[p] <= 1'b0;
        end
      end
    end
  end

  // A woken port is told to replay, or gets ERROR when it is a read waiting for its own line's
  // fill and that fill failed. Requests parked on another line's entry always replay.
  assign resp_valid = resp_valid_q | woken;
  assign resp_retry = resp_retry_q | (woken & ~woken_error);
  assign resp_error = woken_error;
  assign resp_beat = resp_beat_q;

endmodule
