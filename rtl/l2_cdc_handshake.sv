// Request and acknowledge toggle handshake from a source clock into a destination clock.
// The source holds its request word in a register that does not change while a request
// is in flight, and flips req_toggle. The destination sees the flip through a synchroniser,
// captures the word into its own register, gives one dst_valid cycle, stores dst_resp and
// flips ack_toggle, which tells the source that src_resp is stable and may be read.

module l2_cdc_handshake #(
  parameter int                    REQ_WIDTH  = 45,
  parameter int                    RESP_WIDTH = 33,
  parameter logic [RESP_WIDTH-1:0] RESP_RESET = '0
) (
  // source side
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_start,
  input  logic [REQ_WIDTH-1:0]  src_data,
  output logic                  src_busy,
  output logic                  src_done,
  output logic [RESP_WIDTH-1:0] src_resp,

  // destination side
  input  logic                  dst_clk,
  input  logic                  dst_rst_n,
  output logic                  dst_valid,
  output logic [REQ_WIDTH-1:0]  dst_data,
  input  logic [RESP_WIDTH-1:0] dst_resp
);

  logic                  req_toggle;
  logic                  req_live;
  logic [REQ_WIDTH-1:0]  req_word;
  logic                  ack_seen;
  logic                  pending;

  logic                  req_seen;
  logic                  ack_toggle;
  logic                  captured;
  logic                  live;
  logic [REQ_WIDTH-1:0]  word;
  logic [RESP_WIDTH-1:0] resp_word;

  // source request
  // The word has no reset, so a source reset cannot change it under a capture. Only
  // req_live clears, which turns the toggle flip caused by that reset into an empty request.
  always_ff @(posedge src_clk) begin
    if (src_start && !pending) begin
      req_word <= src_data;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_toggle <= 1'b0;
      req_live <= 1'b0;
      pending <= 1'b0;
    end else if (src_start && !pending) begin
      req_toggle <= ~req_toggle;
      req_live <= 1'b1;
      pending <= 1'b1;
    end else if (src_done) begin
      pending <= 1'b0;
    end
  end

  l2_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign src_busy = pending;
  assign src_done = pending && (ack_seen == req_toggle);
  assign src_resp = resp_word;

  // destination capture
  l2_sync u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // The word is captured one cycle before it is used, so a source reset that lands on
  // the capture edge can only leave req_live unresolved in a flop, never in the logic.
  always_ff @(posedge dst_clk) begin
    if ((req_seen != ack_toggle) && !captured) begin
      word <= req_word;
      live <= req_live;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      captured <= 1'b0;
      ack_toggle <= 1'b0;
      resp_word <= RESP_RESET;
    end else if (captured) begin
      captured <= 1'b0;
      ack_toggle <= ~ack_toggle;
      resp_word <= dst_resp;
    end else if (req_seen != ack_toggle) begin
      captured <= 1'b1;
    end
  end

  assign dst_valid = captured && live;
  assign dst_data = word;

endmodule
