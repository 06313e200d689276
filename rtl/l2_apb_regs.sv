// APB register block. The pclk side only runs the APB handshake: it passes each access
// across l2_cdc_handshake and answers with the response that comes back. Every register
// lives in the clk domain and is reset by the clk-domain reset alone, so presetn never
// changes a setting and a counter never misses an event.

module l2_apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic        clk,
  input  logic        rst_sync_n,

  // APB slave
  // A transfer starts from psel alone, addresses are word aligned and no register is
  // wider than 16 bits, so penable, paddr[1:0] and pwdata[31:16] are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // engine
  input  logic        engine_ready,
  output logic        scrub_enable,
  output logic [15:0] scrub_interval,
  input  logic [8:0]  corr_inc,
  input  logic        scrub_pass_done,
  input  logic        err_set,
  input  logic        err_write,
  input  logic [1:0]  err_resp,
  input  logic [31:0] err_addr
);

  localparam int REQ_WIDTH = 27;
  localparam int RESP_WIDTH = 33;

  // Response word is {slverr, rdata}. Its reset value answers with an error.
  localparam logic [RESP_WIDTH-1:0] RESP_RESET = {1'b1, 32'h0};

  logic                  start;
  logic                  busy;
  logic                  done;
  logic [RESP_WIDTH-1:0] response;

  logic                  access;
  logic [REQ_WIDTH-1:0]  request;
  logic                  write;
  logic [9:0]            word_addr;
  logic [15:0]           wdata;
  logic [RESP_WIDTH-1:0] answer;

  logic        err_valid;
  logic [1:0]  err_status_resp;
  logic        err_status_write;
  logic [31:0] err_status_addr;
  logic [15:0] scrub_passes;
  logic [15:0] corr_count [9];

  logic        known;
  logic [31:0] read_data;
  logic        write_enable;
  logic        write_ctrl;
  logic        write_interval;
  logic        write_passes;
  logic        write_err_status;
  logic [8:0]  write_count;
  logic        err_clear;

  // pclk side
  // An access starts in its setup phase, or in its access phase if presetn was released
  // during it. The completion cycle itself never starts a new one. A selected slave is in the
  // access phase in the cycle after any cycle with psel, so pready, registered only while psel
  // is high, rises only in an access phase.
  assign start = apb_psel && !busy && !apb_pready;

  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (done && apb_psel) begin
      apb_pready <= 1'b1;
      apb_pslverr <= response[32];
      apb_prdata <= response[31:0];
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  l2_cdc_handshake #(
    .REQ_WIDTH  (REQ_WIDTH),
    .RESP_WIDTH (RESP_WIDTH),
    .RESP_RESET (RESP_RESET)
  ) u_handshake (
    .src_clk   (pclk),
    .src_rst_n (presetn_sync_n),
    .src_start (start),
    .src_data  ({apb_pwrite, apb_paddr[11:2], apb_pwdata[15:0]}),
    .src_busy  (busy),
    .src_done  (done),
    .src_resp  (response),
    .dst_clk   (clk),
    .dst_rst_n (rst_sync_n),
    .dst_valid (access),
    .dst_data  (request),
    .dst_resp  (answer)
  );

  l2_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn_sync_n),
    .d     (err_valid),
    .q     (apb_irq)
  );

  // clk side
  assign write = request[26];
  assign word_addr = request[25:16];
  assign wdata = request[15:0];

  // register decode
  always_comb begin
    known = 1'b1;
    read_data = '0;
    case (word_addr)
      10'h000: read_data = {31'd0, scrub_enable};
      10'h001: read_data = {16'd0, scrub_interval};
      10'h002: read_data = {30'd0, err_valid, !engine_ready};
      10'h003: read_data = {16'd0, scrub_passes};
      10'h004: read_data = {28'd0, err_status_write, err_status_resp, err_valid};
      10'h005: read_data = err_status_addr;
      10'h008: read_data = {16'd0, corr_count[0]};
      10'h009: read_data = {16'd0, corr_count[1]};
      10'h00A: read_data = {16'd0, corr_count[2]};
      10'h00B: read_data = {16'd0, corr_count[3]};
      10'h00C: read_data = {16'd0, corr_count[4]};
      10'h00D: read_data = {16'd0, corr_count[5]};
      10'h00E: read_data = {16'd0, corr_count[6]};
      10'h00F: read_data = {16'd0, corr_count[7]};
      10'h010: read_data = {16'd0, corr_count[8]};
      default: known = 1'b0;
    endcase
  end

  // Until the tag sweep is done every access fails and no write takes effect.
  always_comb begin
    if (!engine_ready) begin
      answer = {1'b1, 32'h0};
    end else if (!known) begin
      answer = {1'b1, 32'h0};
    end else begin
      answer = {1'b0, read_data};
    end
  end

  assign write_enable = access && write && engine_ready;
  assign write_ctrl = write_enable && (word_addr == 10'h000);
  assign write_interval = write_enable && (word_addr == 10'h001);
  assign write_passes = write_enable && (word_addr == 10'h003);
  assign write_err_status = write_enable && (word_addr == 10'h004);
  assign err_clear = write_err_status && wdata[0];

  for (genvar i = 0; i < 9; i++) begin : g_write_count
    assign write_count[i] = write_enable && (word_addr == 10'(8 + i));
  end

  // control
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scrub_enable <= 1'b0;
      scrub_interval <= 16'h00FF;
    end else begin
      if (write_ctrl) begin
        scrub_enable <= wdata[0];
      end
      if (write_interval) begin
        scrub_interval <= wdata[15:0];
      end
    end
  end

  // pass counter
  // A write clears the count, and a pass that ends in the same cycle still counts.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scrub_passes <= '0;
    end else if (write_passes) begin
      scrub_passes <= {15'd0, scrub_pass_done};
    end else if (scrub_pass_done && (scrub_passes != 16'hFFFF)) begin
      scrub_passes <= scrub_passes + 16'd1;
    end
  end

  // first error
  // An error that arrives in the cycle that clears the old one is recorded.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      err_valid <= 1'b0;
      err_status_resp <= '0;
      err_status_write <= 1'b0;
      err_status_addr <= '0;
    end else if (err_set && (!err_valid || err_clear)) begin
      err_valid <= 1'b1;
      err_status_resp <= err_resp;
      err_status_write <= err_write;
      err_status_addr <= err_addr;
    end else if (err_clear) begin
      err_valid <= 1'b0;
    end
  end

  // correction counters
  for (genvar i = 0; i < 9; i++) begin : g_corr_count
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        corr_count[i] <= '0;
      end else if (write_count[i]) begin
        corr_count[i] <= {15'd0, corr_inc[i]};
      end else if (corr_inc[i] && (corr_count[i] != 16'hFFFF)) begin
        corr_count[i] <= corr_count[i] + 16'd1;
      end
    end
  end

endmodule
