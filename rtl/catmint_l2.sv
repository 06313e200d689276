// Catmint-L2 cache slice

module catmint_l2
  import l2_pkg::*;
#(
  parameter int LB_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slaves
  input  logic        ahb0_hsel,
  input  logic [31:0] ahb0_haddr,
  input  logic [1:0]  ahb0_htrans,
  input  logic        ahb0_hwrite,
  input  logic [2:0]  ahb0_hsize,
  input  logic [2:0]  ahb0_hburst,
  input  logic [3:0]  ahb0_hprot,
  input  logic        ahb0_hmastlock,
  input  logic        ahb0_hready,
  input  logic [63:0] ahb0_hwdata,
  output logic [63:0] ahb0_hrdata,
  output logic        ahb0_hreadyout,
  output logic        ahb0_hresp,

  input  logic        ahb1_hsel,
  input  logic [31:0] ahb1_haddr,
  input  logic [1:0]  ahb1_htrans,
  input  logic        ahb1_hwrite,
  input  logic [2:0]  ahb1_hsize,
  input  logic [2:0]  ahb1_hburst,
  input  logic [3:0]  ahb1_hprot,
  input  logic        ahb1_hmastlock,
  input  logic        ahb1_hready,
  input  logic [63:0] ahb1_hwdata,
  output logic [63:0] ahb1_hrdata,
  output logic        ahb1_hreadyout,
  output logic        ahb1_hresp,

  input  logic        ahb2_hsel,
  input  logic [31:0] ahb2_haddr,
  input  logic [1:0]  ahb2_htrans,
  input  logic        ahb2_hwrite,
  input  logic [2:0]  ahb2_hsize,
  input  logic [2:0]  ahb2_hburst,
  input  logic [3:0]  ahb2_hprot,
  input  logic        ahb2_hmastlock,
  input  logic        ahb2_hready,
  input  logic [63:0] ahb2_hwdata,
  output logic [63:0] ahb2_hrdata,
  output logic        ahb2_hreadyout,
  output logic        ahb2_hresp,

  input  logic        ahb3_hsel,
  input  logic [31:0] ahb3_haddr,
  input  logic [1:0]  ahb3_htrans,
  input  logic        ahb3_hwrite,
  input  logic [2:0]  ahb3_hsize,
  input  logic [2:0]  ahb3_hburst,
  input  logic [3:0]  ahb3_hprot,
  input  logic        ahb3_hmastlock,
  input  logic        ahb3_hready,
  input  logic [63:0] ahb3_hwdata,
  output logic [63:0] ahb3_hrdata,
  output logic        ahb3_hreadyout,
  output logic        ahb3_hresp,
  // AXI4 master
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arlock,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // APB slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // scan, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int ENTRIES = LB_ENTRIES;

  // resets
  logic rst_sync_n;
  logic presetn_sync_n;

  // ports
  logic [3:0]         port_req;
  logic [3:0][31:0]   req_addr;
  logic [3:0]         req_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][2:0]    req_size;
  logic [3:0][3:0]    req_prot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         req_stream;
  logic [3:0]         req_lock;
  logic [3:0][191:0]  req_wdata;
  logic [3:0][23:0]   req_wstrb;
  logic [3:0]         lock_hold;
  logic [3:0]         resp_valid;
  logic [3:0]         resp_beat;
  logic [3:0]         resp_error;
  logic [3:0]         resp_retry;
  logic [63:0]        resp_data;

  // arbitration
  logic [3:0]  port_grant;
  logic        lb_grant;
  logic        scrub_grant;
  logic        stream_grant;
  logic        stream_req;

  // line buffer
  lb_ctrl_t [ENTRIES-1:0]      entry_ctrl;
  logic [ENTRIES-1:0]          s2_set_eq;
  logic [ENTRIES-1:0]          s2_line_eq;
  logic [ENTRIES-1:0]          forward_select;
  logic [ENTRIES-1:0]          forward_whole;
  logic        forward_beat;
  logic [63:0] forward_data;
  logic [7:0]  forward_bytes;
  logic [ENTRIES-1:0]          wake;
  logic [ENTRIES-1:0]          wake_error;
  logic        lb_req;
  slot_t       lb_slot;
  logic [31:0] lb_tag_word;
  logic [7:0]  lb_wmask;
  logic [ENTRIES-1:0]          fill_failing;
  logic [ENTRIES-1:0]          alloc_a_select;
  lb_ctrl_t    alloc_a_ctrl;
  logic [ENTRIES-1:0]          alloc_b_select;
  lb_ctrl_t    alloc_b_ctrl;
  logic        merge_valid;
  logic [ENTRIES-1:0]          merge_select;
  logic        merge_beat;
  logic [191:0] merge_data;
  logic [23:0] merge_strb;
  logic [ENTRIES-1:0]          hold_open;
  slot_t       s2_slot;
  logic [7:0]  s2_wmask;
  slot_t       s3_slot;
  logic [63:0] s3_beat;

  // miss control
  logic [ENTRIES-1:0] need_read;
  logic [ENTRIES-1:0] need_write;
  logic [ENTRIES-1:0] read_live;
  logic [ENTRIES-1:0] write_live;
  logic [ENTRIES-1:0] ar_pick;
  logic [27:0] ar_line;
  logic [ENTRIES-1:0] aw_pick;
  logic [27:0] aw_line;
  logic [3:0]  fault_entry;
  logic [27:0] fault_line;
  logic [3:0]  wb_entry;
  logic        wb_beat;
  logic [63:0] wb_data;
  logic [7:0]  wb_mask;
  logic        wb_evict;
  logic [ENTRIES-1:0] ar_select;
  logic [ENTRIES-1:0] aw_select;
  logic        r_fire;
  logic [3:0]  r_entry;
  logic        r_error;
  logic        r_last;
  logic [63:0] r_data;
  logic        b_fire;
  logic [3:0]  b_entry;
  logic        err_set;
  logic        err_write;
  logic [1:0]  err_resp;
  logic [31:0] err_addr;

  // scrub, sweep and interlock
  logic        engine_ready;
  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic        scrub_enable;
  logic [15:0] scrub_interval;
  logic        scrub_pass_done;
  logic        scrub_req;
  logic        scrub_urgent;
  slot_t       scrub_slot;
  logic        scrub_write;
  logic [31:0] scrub_tag_word;
  logic [2:0]  scrub_tag_flags;
  logic [11:0] scrub_data_flags;
  logic [63:0] scrub_beat;
  logic        tag_result_valid;
  logic [31:0] tag_result_word;
  logic [2:0]  tag_result_flags;
  logic        data_result_valid;
  logic        data_result_beat;
  logic        flags_result_valid;
  logic        flags_result_beat;
  logic [5:0]  data_result_flags;
  logic        tag_cancel_now;
  logic [15:0] data_cancel;
  logic [8:0]  corr_inc;

  // macros
  logic         tag_en0;
  logic [2:0]   tag_we0;
  logic [7:0]   tag_addr0;
  logic [95:0]  tag_wdata0;
  logic [95:0]  tag_rdata0;
  logic         tag_en1;
  logic [7:0]   tag_addr1;
  logic [95:0]  tag_rdata1;
  logic         data_en;
  logic [2:0]   data_we;
  logic [8:0]   data_addr;
  logic [23:0]  data_wmask;
  logic [191:0] data_wdata;
  logic [191:0] data_rdata;

  assign scan_out = '0;

  // resets
  l2_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  l2_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (presetn_sync_n)
  );

  // core ports
  l2_ahb_port u_port0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ready      (engine_ready),
    .hsel       (ahb0_hsel),
    .haddr      (ahb0_haddr),
    .htrans     (ahb0_htrans),
    .hwrite     (ahb0_hwrite),
    .hsize      (ahb0_hsize),
    .hburst     (ahb0_hburst),
    .hprot      (ahb0_hprot),
    .hmastlock  (ahb0_hmastlock),
    .hready     (ahb0_hready),
    .hwdata     (ahb0_hwdata),
    .hrdata     (ahb0_hrdata),
    .hreadyout  (ahb0_hreadyout),
    .hresp      (ahb0_hresp),
    .req_valid  (port_req[0]),
    .req_addr   (req_addr[0]),
    .req_write  (req_write[0]),
    .req_size   (req_size[0]),
    .req_stream (req_stream[0]),
    .req_lock   (req_lock[0]),
    .req_prot   (req_prot[0]),
    .req_wdata  (req_wdata[0]),
    .req_wstrb  (req_wstrb[0]),
    .lock_hold  (lock_hold[0]),
    .req_grant  (port_grant[0]),
    .resp_valid (resp_valid[0]),
    .resp_beat  (resp_beat[0]),
    .resp_error (resp_error[0]),
    .resp_retry (resp_retry[0]),
    .resp_data  (resp_data)
  );

  l2_ahb_port u_port1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ready      (engine_ready),
    .hsel       (ahb1_hsel),
    .haddr      (ahb1_haddr),
    .htrans     (ahb1_htrans),
    .hwrite     (ahb1_hwrite),
    .hsize      (ahb1_hsize),
    .hburst     (ahb1_hburst),
    .hprot      (ahb1_hprot),
    .hmastlock  (ahb1_hmastlock),
    .hready     (ahb1_hready),
    .hwdata     (ahb1_hwdata),
    .hrdata     (ahb1_hrdata),
    .hreadyout  (ahb1_hreadyout),
    .hresp      (ahb1_hresp),
    .req_valid  (port_req[1]),
    .req_addr   (req_addr[1]),
    .req_write  (req_write[1]),
    .req_size   (req_size[1]),
    .req_stream (req_stream[1]),
    .req_lock   (req_lock[1]),
    .req_prot   (req_prot[1]),
    .req_wdata  (req_wdata[1]),
    .req_wstrb  (req_wstrb[1]),
    .lock_hold  (lock_hold[1]),
    .req_grant  (port_grant[1]),
    .resp_valid (resp_valid[1]),
    .resp_beat  (resp_beat[1]),
    .resp_error (resp_error[1]),
    .resp_retry (resp_retry[1]),
    .resp_data  (resp_data)
  );

  l2_ahb_port u_port2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ready      (engine_ready),
    .hsel       (ahb2_hsel),
    .haddr      (ahb2_haddr),
    .htrans     (ahb2_htrans),
    .hwrite     (ahb2_hwrite),
    .hsize      (ahb2_hsize),
    .hburst     (ahb2_hburst),
    .hprot      (ahb2_hprot),
    .hmastlock  (ahb2_hmastlock),
    .hready     (ahb2_hready),
    .hwdata     (ahb2_hwdata),
    .hrdata     (ahb2_hrdata),
    .hreadyout  (ahb2_hreadyout),
    .hresp      (ahb2_hresp),
    .req_valid  (port_req[2]),
    .req_addr   (req_addr[2]),
    .req_write  (req_write[2]),
    .req_size   (req_size[2]),
    .req_stream (req_stream[2]),
    .req_lock   (req_lock[2]),
    .req_prot   (req_prot[2]),
    .req_wdata  (req_wdata[2]),
    .req_wstrb  (req_wstrb[2]),
    .lock_hold  (lock_hold[2]),
    .req_grant  (port_grant[2]),
    .resp_valid (resp_valid[2]),
    .resp_beat  (resp_beat[2]),
    .resp_error (resp_error[2]),
    .resp_retry (resp_retry[2]),
    .resp_data  (resp_data)
  );

  l2_ahb_port u_port3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .ready      (engine_ready),
    .hsel       (ahb3_hsel),
    .haddr      (ahb3_haddr),
    .htrans     (ahb3_htrans),
    .hwrite     (ahb3_hwrite),
    .hsize      (ahb3_hsize),
    .hburst     (ahb3_hburst),
    .hprot      (ahb3_hprot),
    .hmastlock  (ahb3_hmastlock),
    .hready     (ahb3_hready),
    .hwdata     (ahb3_hwdata),
    .hrdata     (ahb3_hrdata),
    .hreadyout  (ahb3_hreadyout),
    .hresp      (ahb3_hresp),
    .req_valid  (port_req[3]),
    .req_addr   (req_addr[3]),
    .req_write  (req_write[3]),
    .req_size   (req_size[3]),
    .req_stream (req_stream[3]),
    .req_lock   (req_lock[3]),
    .req_prot   (req_prot[3]),
    .req_wdata  (req_wdata[3]),
    .req_wstrb  (req_wstrb[3]),
    .lock_hold  (lock_hold[3]),
    .req_grant  (port_grant[3]),
    .resp_valid (resp_valid[3]),
    .resp_beat  (resp_beat[3]),
    .resp_error (resp_error[3]),
    .resp_retry (resp_retry[3]),
    .resp_data  (resp_data)
  );

  // arbiter
  l2_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .ready        (engine_ready),
    .port_req     (port_req),
    .port_lock    (req_lock),
    .lock_hold    (lock_hold),
    .lb_req       (lb_req),
    .scrub_req    (scrub_req),
    .scrub_urgent (scrub_urgent),
    .stream_req   (stream_req),
    .port_grant   (port_grant),
    .lb_grant     (lb_grant),
    .scrub_grant  (scrub_grant),
    .stream_grant (stream_grant)
  );

  // lookup pipeline
  l2_lookup #(.ENTRIES(ENTRIES)) u_lookup (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_stream        (req_stream),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .port_grant        (port_grant),
    .lb_grant          (lb_grant),
    .scrub_grant       (scrub_grant),
    .stream_grant      (stream_grant),
    .stream_req        (stream_req),
    .lb_slot           (lb_slot),
    .lb_tag_word       (lb_tag_word),
    .lb_wmask          (lb_wmask),
    .entry_ctrl        (entry_ctrl),
    .s2_set_eq         (s2_set_eq),
    .s2_line_eq        (s2_line_eq),
    .forward_select    (forward_select),
    .forward_whole     (forward_whole),
    .forward_beat      (forward_beat),
    .forward_data      (forward_data),
    .forward_bytes     (forward_bytes),
    .wake              (wake),
    .wake_error        (wake_error),
    .fill_failing      (fill_failing),
    .alloc_a_select    (alloc_a_select),
    .alloc_a_ctrl      (alloc_a_ctrl),
    .alloc_b_select    (alloc_b_select),
    .alloc_b_ctrl      (alloc_b_ctrl),
    .merge_valid       (merge_valid),
    .merge_select      (merge_select),
    .merge_beat        (merge_beat),
    .merge_data        (merge_data),
    .merge_strb        (merge_strb),
    .hold_open         (hold_open),
    .s2_slot_out       (s2_slot),
    .s2_wmask_out      (s2_wmask),
    .s3_slot_out       (s3_slot),
    .s3_beat           (s3_beat),
    .scrub_slot        (scrub_slot),
    .scrub_tag_word    (scrub_tag_word),
    .scrub_tag_flags   (scrub_tag_flags),
    .scrub_data_flags  (scrub_data_flags),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .tag_result_valid  (tag_result_valid),
    .tag_result_word   (tag_result_word),
    .tag_result_flags  (tag_result_flags),
    .data_result_valid (data_result_valid),
    .data_result_beat  (data_result_beat),
    .flags_result_valid (flags_result_valid),
    .flags_result_beat (flags_result_beat),
    .data_result_flags (data_result_flags),
    .tag_cancel_now    (tag_cancel_now),
    .data_cancel       (data_cancel),
    .tag_en0           (tag_en0),
    .tag_we0           (tag_we0),
    .tag_addr0         (tag_addr0),
    .tag_wdata0        (tag_wdata0),
    .tag_rdata0        (tag_rdata0),
    .tag_en1           (tag_en1),
    .tag_addr1         (tag_addr1),
    .tag_rdata1        (tag_rdata1),
    .data_en           (data_en),
    .data_we           (data_we),
    .data_addr         (data_addr),
    .data_wmask        (data_wmask),
    .data_rdata        (data_rdata),
    .resp_valid        (resp_valid),
    .resp_beat         (resp_beat),
    .resp_error        (resp_error),
    .resp_retry        (resp_retry),
    .resp_data         (resp_data),
    .corr_inc          (corr_inc)
  );

  // line buffer
  l2_line_buffer #(.ENTRIES(ENTRIES)) u_line_buffer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_en       (scan_mode),
    .entry_ctrl    (entry_ctrl),
    .wake          (wake),
    .wake_error    (wake_error),
    .fill_failing  (fill_failing),
    .lb_req        (lb_req),
    .lb_slot       (lb_slot),
    .lb_tag_word   (lb_tag_word),
    .lb_wmask      (lb_wmask),
    .lb_grant      (lb_grant),
    .alloc_a_select (alloc_a_select),
    .alloc_a_ctrl  (alloc_a_ctrl),
    .alloc_b_select (alloc_b_select),
    .alloc_b_ctrl  (alloc_b_ctrl),
    .merge_valid   (merge_valid),
    .merge_select  (merge_select),
    .merge_beat    (merge_beat),
    .merge_data    (merge_data),
    .merge_strb    (merge_strb),
    .hold_open     (hold_open),
    .s2_slot       (s2_slot),
    .s3_slot       (s3_slot),
    .s2_set_eq     (s2_set_eq),
    .s2_line_eq    (s2_line_eq),
    .s3_beat       (s3_beat),
    .forward_select (forward_select),
    .forward_whole (forward_whole),
    .forward_beat  (forward_beat),
    .forward_data  (forward_data),
    .forward_bytes (forward_bytes),
    .scrub_write   (scrub_write),
    .scrub_beat    (scrub_beat),
    .data_wdata    (data_wdata),
    .need_read     (need_read),
    .need_write    (need_write),
    .read_live     (read_live),
    .write_live    (write_live),
    .ar_pick       (ar_pick),
    .ar_line       (ar_line),
    .aw_pick       (aw_pick),
    .aw_line       (aw_line),
    .fault_entry   (fault_entry),
    .fault_line    (fault_line),
    .wb_entry      (wb_entry),
    .wb_beat       (wb_beat),
    .wb_data       (wb_data),
    .wb_mask       (wb_mask),
    .wb_evict      (wb_evict),
    .ar_select     (ar_select),
    .aw_select     (aw_select),
    .r_fire        (r_fire),
    .r_entry       (r_entry),
    .r_error       (r_error),
    .r_last        (r_last),
    .r_data        (r_data),
    .b_fire        (b_fire),
    .b_entry       (b_entry)
  );

  // AXI4 master
  l2_miss_ctrl #(.ENTRIES(ENTRIES)) u_miss_ctrl (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .ready       (engine_ready),
    .need_read   (need_read),
    .need_write  (need_write),
    .read_live   (read_live),
    .write_live  (write_live),
    .ar_pick     (ar_pick),
    .ar_line     (ar_line),
    .aw_pick     (aw_pick),
    .aw_line     (aw_line),
    .fault_entry (fault_entry),
    .fault_line  (fault_line),
    .wb_entry    (wb_entry),
    .wb_beat     (wb_beat),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask),
    .wb_evict    (wb_evict),
    .ar_select   (ar_select),
    .aw_select   (aw_select),
    .r_fire      (r_fire),
    .r_entry     (r_entry),
    .r_error     (r_error),
    .r_last      (r_last),
    .r_data      (r_data),
    .b_fire      (b_fire),
    .b_entry     (b_entry),
    .err_set     (err_set),
    .err_write   (err_write),
    .err_resp    (err_resp),
    .err_addr    (err_addr),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // scrub and reset sweep
  l2_scrub u_scrub (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .ready             (engine_ready),
    .scrub_enable      (scrub_enable),
    .scrub_interval    (scrub_interval),
    .scrub_pass_done   (scrub_pass_done),
    .scrub_req         (scrub_req),
    .scrub_urgent      (scrub_urgent),
    .scrub_slot        (scrub_slot),
    .scrub_grant       (scrub_grant),
    .scrub_write       (scrub_write),
    .scrub_tag_word    (scrub_tag_word),
    .scrub_tag_flags   (scrub_tag_flags),
    .scrub_data_flags  (scrub_data_flags),
    .scrub_beat        (scrub_beat),
    .tag_result_valid  (tag_result_valid),
    .tag_result_word   (tag_result_word),
    .tag_result_flags  (tag_result_flags),
    .data_result_valid (data_result_valid),
    .data_result_beat  (data_result_beat),
    .data_result_word  (s3_beat),
    .flags_result_valid (flags_result_valid),
    .flags_result_beat (flags_result_beat),
    .data_result_flags (data_result_flags)
  );

  l2_interlock u_interlock (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .s2_slot        (s2_slot),
    .s2_wmask       (s2_wmask),
    .tag_cancel_now (tag_cancel_now),
    .data_cancel    (data_cancel)
  );

  // registers and APB
  l2_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn_sync_n  (presetn_sync_n),
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .engine_ready    (engine_ready),
    .scrub_enable    (scrub_enable),
    .scrub_interval  (scrub_interval),
    .corr_inc        (corr_inc),
    .scrub_pass_done (scrub_pass_done),
    .err_set         (err_set),
    .err_write       (err_write),
    .err_resp        (err_resp),
    .err_addr        (err_addr)
  );

  // macros
  l2_tag_ram u_tag (
    .clk    (clk),
    .en0    (tag_en0),
    .we0    (tag_we0),
    .addr0  (tag_addr0),
    .wdata0 (tag_wdata0),
    .rdata0 (tag_rdata0),
    .en1    (tag_en1),
    .addr1  (tag_addr1),
    .rdata1 (tag_rdata1)
  );

  l2_data_ram u_data (
    .clk   (clk),
    .en    (data_en),
    .we    (data_we),
    .addr  (data_addr),
    .wmask (data_wmask),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

endmodule
