// Slot arbiter. A streamed beat 1 always takes the slot after its beat 0. Then the line buffer's
// own work (fills, evictions, store writes) goes first, the four ports follow in round robin, and
// the scrub takes the slots nobody else wants, or joins the ports' round robin as a fifth member
// once its request has waited a further interval. After a locked transfer is granted, no other
// port is admitted until that port's lock_hold drops, while the internal requesters go on.

module l2_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,

  input  logic [3:0] port_req,
  input  logic [3:0] port_lock,
  input  logic [3:0] lock_hold,
  input  logic       lb_req,
  input  logic       scrub_req,
  input  logic       scrub_urgent,
  input  logic       stream_req,

  output logic [3:0] port_grant,
  output logic       lb_grant,
  output logic       scrub_grant,
  output logic       stream_grant
);

  logic       locked;
  logic [1:0] lock_owner;
  logic       lock_active;
  logic [3:0] port_open;
  logic       open_slot;
  logic [4:0] request;
  logic [4:0] upper;
  logic [4:0] at_or_above;
  logic [4:0] grant;
  logic [2:0] pointer;
  logic [2:0] winner;
  logic       any;

  // lock
  assign lock_active = locked && lock_hold[lock_owner];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_open[p] = !lock_active || (lock_owner == p[1:0]);
    end
  end

  // round robin members: ports 0 to 3, then a scrub step that has waited
  assign open_slot = ready && !stream_req && !lb_req;
  assign request = {scrub_req && scrub_urgent, port_req & port_open} & {5{open_slot}};

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      at_or_above[m] = (m[2:0] >= pointer);
    end
  end

  assign upper = request & at_or_above;
  assign any = |request;

  always_comb begin
    winner = '0;
    for (int m = 4; m >= 0; m--) begin
      if (request[m]) begin
        winner = m[2:0];
      end
    end
    for (int m = 4; m >= 0; m--) begin
      if (upper[m]) begin
        winner = m[2:0];
      end
    end
  end

  always_comb begin
    grant = '0;
    if (any) begin
      grant[winner] = 1'b1;
    end
  end

  assign stream_grant = ready && stream_req;
  assign lb_grant = ready && !stream_req && lb_req;
  assign port_grant = grant[3:0];
  assign scrub_grant = grant[4] || (open_slot && !any && scrub_req);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      locked <= 1'b0;
      lock_owner <= '0;
    end else begin
      if (any) begin
        pointer <= (winner == 3'd4) ? 3'd0 : winner + 3'd1;
      end

      if (|(port_grant & port_lock)) begin
        locked <= 1'b1;
        lock_owner <= winner[1:0];
      end else if (!lock_active) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
