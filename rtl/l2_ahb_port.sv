// AHB-Lite slave front-end of one core port. An accepted address phase is registered and
// held as a request until the engine answers; a store first captures its data, in three
// copies, in the cycle after the address phase. The read beat is loaded into the output
// register one cycle before hreadyout rises. After beat 0 of a streaming read, the engine's
// beat 1 completes in the next cycle when that cycle's address phase is a SEQ to haddr + 8.

module l2_ahb_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [63:0]  hwdata,
  output logic [63:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // request to the engine
  output logic         req_valid,
  output logic [31:0]  req_addr,
  output logic         req_write,
  output logic [2:0]   req_size,
  output logic         req_stream,
  output logic         req_lock,
  output logic [3:0]   req_prot,
  output logic [191:0] req_wdata,
  output logic [23:0]  req_wstrb,
  output logic         lock_hold,
  input  logic         req_grant,

  // response from the engine
  input  logic         resp_valid,
  input  logic         resp_beat,
  input  logic         resp_error,
  input  logic         resp_retry,
  input  logic [63:0]  resp_data
);

  logic        accept;
  logic        size_error;
  logic        beat_one_addr;
  logic        beat_one_ready;
  logic        stream_take;
  logic        answer;
  logic        answer_data;
  logic        answer_error;
  logic        error_first;

  logic        pending;
  logic        request_ready;
  logic        capture_wdata;
  logic        stream_next;
  logic [7:0]  strobe;
  logic [71:0] copy0;
  logic [71:0] copy1;
  logic [71:0] copy2;

  // address phase
  assign accept = hsel && hready && htrans[1];
  assign size_error = hsize[2];

  // Beat 1 is presented straight from the engine. Only a SEQ read of a double word at the
  // next beat of the same line takes it, which keeps the address compare to 29 bits.
  assign beat_one_addr = (haddr[31:3] == {req_addr[31:4], 1'b1});
  assign beat_one_ready = stream_next && resp_valid && resp_beat && !resp_error && !resp_retry;
  assign stream_take = accept && htrans[0] && !hwrite && (hsize == 3'd3) && beat_one_addr && beat_one_ready;

  // engine answer for the open request
  assign answer = pending && resp_valid && !resp_beat && !resp_retry;
  assign answer_data = answer && !resp_error;
  assign answer_error = answer && resp_error;
  assign error_first = hresp && !hreadyout;

  // request registers
  // They load on every address phase the bus completes, and stay put while a data phase
  // of this port is open because hready is low then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_size <= '0;
      req_stream <= 1'b0;
      req_lock <= 1'b0;
      req_prot <= '0;
    end else if (hready) begin
      req_write <= hwrite;
      req_size <= hsize;
      req_stream <= !hwrite && hburst[0] && (hsize == 3'd3) && !haddr[3];
      req_lock <= hmastlock;
      req_prot <= hprot;
    end
  end

  // The address is used only with a request or a stream flag, so it needs no reset.
  always_ff @(posedge clk) begin
    if (hready) begin
      req_addr <= haddr;
    end
  end

  // transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      capture_wdata <= 1'b0;
      request_ready <= 1'b0;
      stream_next <= 1'b0;
    end else begin
      if (accept && !size_error && !stream_take) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
      end

      capture_wdata <= accept && !size_error && hwrite;

      if (accept && !size_error && !stream_take && !hwrite) begin
        request_ready <= 1'b1;
      end else if (capture_wdata) begin
        request_ready <= 1'b1;
      end else if (pending && resp_valid && !resp_beat && resp_retry) begin
        request_ready <= 1'b1;
      end else if (req_grant) begin
        request_ready <= 1'b0;
      end

      stream_next <= answer_data && req_stream;
    end
  end

  // The engine sees no request before the tag sweep is done.
  assign req_valid = request_ready && ready;

  // store data, three copies
  assign strobe = (req_size[1:0] == 2'd0) ? (8'h01 << req_addr[2:0]) :
                  (req_size[1:0] == 2'd1) ? (8'h03 << {req_addr[2:1], 1'b0}) :
                  (req_size[1:0] == 2'd2) ? (8'h0F << {req_addr[2], 2'b00}) :
                  8'hFF;

  l2_copy_reg #(.WIDTH(72)) u_wdata_copy0 (
    .clk   (clk),
    .en    (capture_wdata),
    .d     ({strobe, hwdata}),
    .q     (copy0)
  );

  l2_copy_reg #(.WIDTH(72)) u_wdata_copy1 (
    .clk   (clk),
    .en    (capture_wdata),
    .d     ({strobe, hwdata}),
    .q     (copy1)
  );

  l2_copy_reg #(.WIDTH(72)) u_wdata_copy2 (
    .clk   (clk),
    .en    (capture_wdata),
    .d     ({strobe, hwdata}),
    .q     (copy2)
  );

  assign req_wdata = {copy2[63:0], copy1[63:0], copy0[63:0]};
  assign req_wstrb = {copy2[71:64], copy1[71:64], copy0[71:64]};

  // response registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      if (accept && !stream_take) begin
        hreadyout <= 1'b0;
      end else if (error_first) begin
        hreadyout <= ready;
      end else if (pending) begin
        hreadyout <= answer_data && ready;
      end else begin
        hreadyout <= ready;
      end

      if (accept && size_error) begin
        hresp <= 1'b1;
      end else if (answer_error) begin
        hresp <= 1'b1;
      end else if (error_first) begin
        hresp <= 1'b1;
      end else begin
        hresp <= 1'b0;
      end
    end
  end

  // Read data loads on every answer, so a streamed beat 1 that the bus does not take
  // only changes hrdata in a cycle where nobody samples it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (resp_valid && !req_write) begin
      hrdata <= resp_data;
    end
  end

  // locked sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_hold <= 1'b0;
    end else if (hready) begin
      if (hsel && htrans[1] && hmastlock) begin
        lock_hold <= 1'b1;
      end else if (!hmastlock) begin
        lock_hold <= 1'b0;
      end
    end
  end

endmodule
