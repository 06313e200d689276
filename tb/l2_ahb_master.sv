// AHB-Lite master of one core port, with response checks against the reference model
module l2_ahb_master #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [63:0] hwdata,
  input  logic [63:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_SLICE = 1;
  localparam int OWNER_OTHER = 2;

  // traffic generators, refilled as the queue drains
  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_RANDOM = 1;
  localparam int GENERATE_RMW = 2;
  localparam int GENERATE_STORES = 3;
  localparam int GENERATE_READS = 4;

  int generator = GENERATE_NONE;
  int generate_left = 0;
  int random_set_low;
  int random_sets;
  int random_tag_low;
  int random_tags;
  int random_write_percent;
  bit random_bursts;
  bit random_slice_zero;
  logic [31:0] loop_address;

  typedef struct {
    logic [1:0]  trans;
    logic [31:0] address;
    bit          write;
    logic [2:0]  size;
    logic [2:0]  burst;
    bit          lock;
    bit          to_slice;
    logic [63:0] data;
    logic [3:0]  prot;
    int          beat;
    int          measure;
    int          add;
  } item_t;

  // settings
  // Beats whose address selects another slice go to a second slave, as the
  // interconnect of the four slices would route them.
  bit split_slices = 1'b0;
  int busy_percent = 0;

  // results
  int unsigned completed = 0;
  logic [63:0] last_read_data;
  int          worst_latency;
  int          worst_interval;
  int          worst_write_latency;
  int          measured;
  int          last_latency;
  longint      last_finish_edge;
  logic [63:0] rmw_reads [$];
  longint      edges;

  item_t queue [$];
  item_t address_phase;
  item_t data_phase;
  bit    data_active;
  int    owner;
  int    record;
  longint accept_edge;
  longint previous_beat_edge;
  logic [31:0] previous_beat_address;
  int    previous_beat_measured = 0;
  bit    read_pending;
  int    other_wait;
  bit    other_ready;
  bit    error_first;
  bit    slice_up;
  int    stall_cycles = 0;

  assign hready = (owner == OWNER_SLICE) ? hreadyout : other_ready;

  function automatic bit slice_selected(logic [31:0] address);
    return !split_slices || address[5:4] == 2'b00;
  endfunction

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  function automatic item_t idle_item(bit lock);
    item_t it;
    it.trans = IDLE;
    it.address = address_phase.address;
    it.write = 1'b0;
    it.size = 3'd3;
    it.burst = 3'd0;
    it.lock = lock;
    it.to_slice = slice_selected(it.address);
    it.data = '0;
    it.prot = 4'b0011;
    it.beat = 0;
    it.measure = 0;
    it.add = 0;
    return it;
  endfunction

  // burst beat addresses
  function automatic int burst_beats(logic [2:0] burst, int beats);
    case (burst)
      3'd0: return 1;
      3'd1: return beats;
      3'd2, 3'd3: return 4;
      3'd4, 3'd5: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic logic [31:0] beat_address(logic [31:0] start, logic [2:0] size, logic [2:0] burst, int beats, int i);
    logic [31:0] step;
    logic [31:0] span;
    logic [31:0] base;
    step = 32'd1 << size;
    if (burst == 3'd2 || burst == 3'd4 || burst == 3'd6) begin
      span = step * beats;
      base = start & ~(span - 1);
      return base + ((start - base + step * i) % span);
    end
    return start + step * i;
  endfunction

  // queue one burst (or single transfer); data is random unless given
  function automatic void transfer(bit write, logic [31:0] start, int size, logic [2:0] burst, int beats,
                          logic [63:0] data = 'x, bit lock = 1'b0, int measure = 0, int add = 0);
    int n;
    n = burst_beats(burst, beats);
    for (int i = 0; i < n; i++) begin
      item_t it;
      it.address = beat_address(start, 3'(size), burst, n, i);
      it.trans = (i == 0) ? NONSEQ : SEQ;
      it.write = write;
      it.size = 3'(size);
      it.burst = burst;
      it.lock = lock;
      it.to_slice = slice_selected(it.address);
      it.data = (i == 0 && !$isunknown(data)) ? data : noise();
      it.prot = 4'(($urandom % 16) | 1);
      it.beat = i;
      it.measure = measure;
      it.add = add;
      // The draw stands alone, so every later INCR beat takes one number whatever the simulator folds.
      if (i > 0 && busy_percent > 0 && burst == 3'd1) begin
        int roll;
        roll = int'($urandom % 100);
        if (roll < busy_percent) begin
          item_t b;
          b = it;
          b.trans = BUSY;
          queue.push_back(b);
        end
      end
      queue.push_back(it);
    end
  endfunction

  function automatic void read(logic [31:0] start, int size = 3, logic [2:0] burst = 3'd0, int beats = 1, int measure = 0);
    transfer(1'b0, start, size, burst, beats, 'x, 1'b0, measure);
  endfunction

  function automatic void write(logic [31:0] start, int size = 3, logic [2:0] burst = 3'd0, int beats = 1, logic [63:0] data = 'x,
                       int measure = 0);
    transfer(1'b1, start, size, burst, beats, data, 1'b0, measure);
  endfunction

  function automatic void idle(int cycles, bit lock = 1'b0);
    for (int i = 0; i < cycles; i++) begin
      item_t it;
      it = idle_item(lock);
      queue.push_back(it);
    end
  endfunction

  // Locked read-modify-write: the write's data is the read's plus add, so
  // the write waits in a locked IDLE until the read returns.
  function automatic void read_modify_write(logic [31:0] address, int size, int add);
    transfer(1'b0, address, size, 3'd0, 1, 'x, 1'b1);
    transfer(1'b1, address, size, 3'd0, 1, 'x, 1'b1, 0, add);
    idle(1, 1'b0);
  endfunction

  function automatic bit done();
    return queue.size() == 0 && !data_active && address_phase.trans == IDLE && generator == GENERATE_NONE;
  endfunction

  function automatic void start_random(int count, int set_low, int sets, int tag_low, int tags, int write_percent,
                                       bit bursts, bit slice_zero);
    generator = GENERATE_RANDOM;
    generate_left = count;
    random_set_low = set_low;
    random_sets = sets;
    random_tag_low = tag_low;
    random_tags = tags;
    random_write_percent = write_percent;
    random_bursts = bursts;
    random_slice_zero = slice_zero;
  endfunction

  function automatic void start_loop(int mode, logic [31:0] address, int count);
    generator = mode;
    generate_left = count > 0 ? count : -1;
    loop_address = address;
  endfunction

  function automatic void stop_generator();
    generator = GENERATE_NONE;
  endfunction

  function automatic logic [31:0] line_address(int tag, int set, int slice);
    return {19'(tag), 7'(set), 2'(slice), 4'h0};
  endfunction

  function automatic logic [31:0] fit_1k(logic [31:0] start, int bytes);
    if (start[9:0] + bytes > 1024) begin
      return {start[31:10], 10'd0} + 32'(1024 - bytes);
    end
    return start;
  endfunction

  function automatic void random_transfer();
    logic [31:0] address;
    int kind;
    int size;
    int roll;
    address = line_address(random_tag_low + int'($urandom % random_tags), random_set_low + int'($urandom % random_sets),
                           random_slice_zero ? 0 : int'($urandom % 4)) + 32'($urandom % 16);
    kind = random_bursts ? int'($urandom % 10) : 0;
    size = int'($urandom % 4);
    roll = int'($urandom % 100);
    if (roll >= 96) begin
      idle(1 + int'($urandom % 3));
    end else if (roll < random_write_percent) begin
      case (kind)
        7: write({address[31:3], 3'd0}, 3, 3'd3);
        8: write({address[31:2], 2'd0}, 2, 3'd2);
        9: write(fit_1k({address[31:3], 3'd0}, 24), 3, 3'd1, 2 + int'($urandom % 2));
        default: write(address & ~((32'd1 << size) - 1), size);
      endcase
    end else begin
      case (kind)
        5: read(fit_1k({address[31:3], 3'd0}, 32), 3, 3'd3);
        6: read({address[31:3], 3'd0}, 3, 3'd2);
        7: read(fit_1k({address[31:3], 3'd0}, 40), 3, 3'd1, 2 + int'($urandom % 4));
        8: read(fit_1k({address[31:2], 2'd0}, 32), 2, 3'd5);
        9: read({address[31:2], 2'd0}, 2, 3'd2);
        default: read(address & ~((32'd1 << size) - 1), size);
      endcase
    end
  endfunction

  function automatic void refill();
    while (generator != GENERATE_NONE && queue.size() < 4) begin
      case (generator)
        GENERATE_RANDOM: random_transfer();
        GENERATE_RMW: read_modify_write(loop_address, 3, 1);
        GENERATE_READS: read(loop_address, 3, 3'd1, 2);
        default: begin
          write(loop_address + 32'($urandom % 8), 0);
          idle(6);
        end
      endcase
      if (generate_left > 0) begin
        generate_left--;
        if (generate_left == 0) begin
          generator = GENERATE_NONE;
        end
      end
    end
  endfunction

  function automatic logic [63:0] lane_add(logic [63:0] lanes, logic [31:0] address, int size, int add);
    logic [63:0] value;
    logic [63:0] result;
    int shift;
    shift = 8 * int'(address[2:0]);
    value = lanes >> shift;
    if (size < 3) begin
      value = value & ((64'd1 << (8 << size)) - 1);
    end
    result = noise();
    for (int i = 0; i < (1 << size); i++) begin
      result[shift + 8 * i +: 8] = 8'((value + 64'(add)) >> (8 * i));
    end
    return result;
  endfunction

  // response of a finished data phase
  function automatic void finish(logic [63:0] rdata, logic resp);
    completed++;
    if (!data_phase.to_slice) begin
      return;
    end
    last_latency = int'(edges - accept_edge);
    last_finish_edge = edges;
    if (data_phase.size > 3 && resp && last_latency != 2 && rst_n) begin
      l2_ref_pkg::fail($sformatf("port %0d transfer of size %0d completes with ERROR at edge %0d, expected 2", PORT,
                                 data_phase.size, last_latency));
    end
    if (data_phase.write) begin
      if (data_phase.size > 3) begin
        if (!resp) begin
          l2_ref_pkg::fail($sformatf("port %0d write 0x%08x of size %0d completed OKAY, expected ERROR", PORT,
                                     data_phase.address, data_phase.size));
        end
      end else if (resp) begin
        l2_ref_pkg::fail($sformatf("port %0d write 0x%08x got ERROR, expected OKAY", PORT, data_phase.address));
        l2_ref_pkg::store_drop(record);
      end else begin
        l2_ref_pkg::store_end(record);
      end
    end else begin
      string message;
      message = l2_ref_pkg::read_end(record, resp, rdata);
      if (message != "") begin
        l2_ref_pkg::fail(message);
      end
      last_read_data = rdata;
      read_pending = 1'b0;
      if (data_phase.lock) begin
        rmw_reads.push_back(rdata);
      end
    end
    if (data_phase.measure > 0 && data_phase.write && int'(edges - accept_edge) > worst_write_latency) begin
      worst_write_latency = int'(edges - accept_edge);
    end

    // measure 3 must meet the uncontended latency exactly
    if (data_phase.measure == 3 && data_phase.beat == 0) begin
      if (data_phase.write ? last_latency != 6 : last_latency != 5) begin
        l2_ref_pkg::fail($sformatf("port %0d %s hit 0x%08x with no other port busy completes at edge %0d, expected %0d",
                                   PORT, data_phase.write ? "store" : "read", data_phase.address, last_latency,
                                   data_phase.write ? 6 : 5));
      end
    end

    // measure 1 takes the first beat's latency, 2 also the beat interval
    if (data_phase.measure > 0 && !data_phase.write) begin
      if (data_phase.beat == 0) begin
        measured++;
        if (int'(edges - accept_edge) > worst_latency) begin
          worst_latency = int'(edges - accept_edge);
        end
      end else if (data_phase.measure == 2 && previous_beat_measured == 2 && previous_beat_address[3] == 1'b0
                   && previous_beat_address[31:4] == data_phase.address[31:4]) begin
        if (int'(edges - previous_beat_edge) > worst_interval) begin
          worst_interval = int'(edges - previous_beat_edge);
        end
      end
    end
    previous_beat_edge = edges;
    previous_beat_address = data_phase.address;
    previous_beat_measured = data_phase.write ? 0 : data_phase.measure;
  endfunction

  function automatic item_t next_item();
    item_t it;
    if (queue.size() == 0) begin
      return idle_item(1'b0);
    end
    if (queue[0].add != 0 && queue[0].write && read_pending) begin
      return idle_item(1'b1);
    end
    it = queue.pop_front();
    if (it.add != 0 && it.write) begin
      it.data = lane_add(last_read_data, it.address, it.size, it.add);
    end
    return it;
  endfunction

  function automatic void drive(item_t it);
    address_phase = it;
    hsel <= it.to_slice;
    haddr <= it.address;
    htrans <= it.trans;
    hwrite <= it.write;
    hsize <= it.size;
    hburst <= it.burst;
    hprot <= it.prot;
    hmastlock <= it.lock;
  endfunction

  initial begin
    address_phase = idle_item(1'b0);
    address_phase.address = 32'hffff_fff0;
    data_active = 1'b0;
    owner = OWNER_NONE;
    other_ready = 1'b1;
    other_wait = 0;
    error_first = 1'b0;
    slice_up = 1'b0;
    read_pending = 1'b0;
    worst_latency = 0;
    worst_interval = 0;
    worst_write_latency = 0;
    measured = 0;
    hsel = 1'b0;
    haddr = 32'hffff_fff0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd3;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    edges = 0;
  end

  // data phases open when rst_n asserts are lost
  always @(negedge rst_n) begin
    slice_up = 1'b0;
    error_first = 1'b0;
  end

  always @(posedge clk) begin
    edges++;

    // slice response rules
    if (!rst_n && hreadyout && owner == OWNER_SLICE && data_active) begin
      l2_ref_pkg::fail($sformatf("port %0d completes a transfer while rst_n is asserted", PORT));
    end
    if (rst_n && hreadyout && !hresp) begin
      slice_up = 1'b1;
    end
    if (rst_n && owner == OWNER_SLICE && data_active) begin
      if (hresp && !hreadyout) begin
        if (error_first) begin
          l2_ref_pkg::fail($sformatf("port %0d ERROR response has more than one first cycle", PORT));
        end
        error_first = 1'b1;
      end else if (hresp && hreadyout) begin
        if (!error_first) begin
          l2_ref_pkg::fail($sformatf("port %0d ERROR response without its first cycle", PORT));
        end
        error_first = 1'b0;
      end else if (error_first) begin
        l2_ref_pkg::fail($sformatf("port %0d ERROR response without its second cycle", PORT));
        error_first = 1'b0;
      end
    end
    if (rst_n && slice_up && (!data_active || owner == OWNER_OTHER) && (!hreadyout || hresp)) begin
      l2_ref_pkg::fail($sformatf("port %0d idle or unselected data phase is not a zero-wait OKAY", PORT));
    end

    // watchdog on one data phase
    if (data_active && !hready) begin
      stall_cycles++;
      if (stall_cycles == 20000) begin
        l2_ref_pkg::fail($sformatf("port %0d data phase at 0x%08x waits over 20000 cycles", PORT, data_phase.address));
      end
    end else begin
      stall_cycles = 0;
    end

    if (hready) begin
      if (data_active) begin
        finish(hrdata, owner == OWNER_SLICE ? hresp : 1'b0);
      end

      // address phase taken
      data_active = address_phase.trans == NONSEQ || address_phase.trans == SEQ;
      data_phase = address_phase;
      owner = address_phase.to_slice ? OWNER_SLICE : OWNER_OTHER;
      accept_edge = edges;
      if (data_active && address_phase.to_slice) begin
        logic [31:0] aligned;
        aligned = address_phase.address & ~((32'd1 << address_phase.size) - 1);
        if (address_phase.write) begin
          record = (address_phase.size > 3) ? 0
                 : l2_ref_pkg::store_begin(aligned, int'(address_phase.size), address_phase.data);
        end else begin
          record = l2_ref_pkg::read_begin(address_phase.address, int'(address_phase.size), PORT);
        end
      end
      if (data_active && !address_phase.write) begin
        read_pending = 1'b1;
      end
      hwdata <= (data_active && address_phase.write) ? address_phase.data : noise();

      // other slave waits at most one cycle
      other_wait = (data_active && !address_phase.to_slice) ? int'($urandom % 2) : 0;
      other_ready <= other_wait == 0;

      refill();
      drive(next_item());
    end else if (owner == OWNER_OTHER) begin
      other_wait--;
      other_ready <= other_wait <= 0;
    end
  end

endmodule
