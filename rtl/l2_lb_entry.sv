// One copy of one line buffer entry, behind its own clock gate

(* keep_hierarchy *)
module l2_lb_entry
  import l2_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // control, from the voted next state
  input  logic         ctrl_we,
  input  lb_ctrl_t     ctrl_d,
  input  logic         mask_clear,

  // store bytes from this copy's port register
  input  logic         store_we,
  input  logic         store_beat,
  input  logic [7:0]   store_strb,
  input  logic [63:0]  store_data,

  // whole beat from this copy's beat register, into the bytes in line_byte
  input  logic         line_we,
  input  logic [15:0]  line_byte,
  input  logic [63:0]  line_data,

  output lb_ctrl_t     ctrl_q,
  output logic [127:0] data_q,
  output logic [15:0]  mask_q
);

  localparam int CTRL_BITS = $bits(lb_ctrl_t);

  logic        gclk;
  logic        clock_enable;
  logic        valid_q;
  logic [CTRL_BITS-2:0] state_q;
  logic [15:0] store_byte;

  assign clock_enable = ctrl_we | mask_clear | store_we | line_we;

  l2_clock_gate u_gate (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Only the valid bit is reset. The rest of an entry means nothing until it is allocated, and
  // leaving it without reset lets it map to enable flops.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (ctrl_we) begin
      valid_q <= ctrl_d.valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (ctrl_we) begin
      state_q <= ctrl_d[CTRL_BITS-2:0];
    end
  end

  assign ctrl_q = {valid_q, state_q};

  // byte lanes
  for (genvar b = 0; b < 2; b++) begin : g_beat
    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign store_byte[8*b+i] = store_we && (store_beat == b[0]) && store_strb[i];

      always_ff @(posedge gclk) begin
        if (store_byte[8*b+i]) begin
          data_q[64*b+8*i +: 8] <= store_data[8*i +: 8];
        end else if (line_byte[8*b+i]) begin
          data_q[64*b+8*i +: 8] <= line_data[8*i +: 8];
        end
      end

      always_ff @(posedge gclk) begin
        if (mask_clear) begin
          mask_q[8*b+i] <= store_byte[8*b+i];
        end else if (store_byte[8*b+i]) begin
          mask_q[8*b+i] <= 1'b1;
        end
      end
    end
  end

endmodule
