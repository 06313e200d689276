// Tag sweep after reset and scrub sweeper. After reset the sweep writes a zero word into all 256
// entries of every tag copy while the ports wait. Then, when enabled, one scrub step runs every
// programmed interval: it reads the tag word of the next entry and, for a valid line, both data
// beats, keeps the voted values, and rewrites them into each outvoted copy in later slots.

module l2_scrub
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // reset sweep
  output logic        sweep_active,
  output logic [7:0]  sweep_index,
  output logic        ready,

  // settings
  input  logic        scrub_enable,
  input  logic [15:0] scrub_interval,
  output logic        scrub_pass_done,

  // slot request
  output logic        scrub_req,
  output logic        scrub_urgent,
  output slot_t       scrub_slot,
  input  logic        scrub_grant,
  output logic        scrub_write,

  // voted values and outvoted copies for the rewrites
  output logic [31:0] scrub_tag_word,
  output logic [2:0]  scrub_tag_flags,
  output logic [11:0] scrub_data_flags,
  output logic [63:0] scrub_beat,

  // read results at the end of S3
  input  logic        tag_result_valid,
  input  logic [31:0] tag_result_word,
  input  logic [2:0]  tag_result_flags,
  input  logic        data_result_valid,
  input  logic        data_result_beat,
  input  logic [63:0] data_result_word,

  // outvoted words of a data read, one cycle after its S3
  input  logic        flags_result_valid,
  input  logic        flags_result_beat,
  input  logic [5:0]  data_result_flags
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_TAG,
    S_TAG_WAIT,
    S_DATA0,
    S_DATA1,
    S_DATA_WAIT,
    S_FIX_TAG,
    S_FIX0,
    S_FIX1,
    S_DONE
  } state_t;

  state_t      state;
  logic [7:0]  index;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        count_zero;
  logic [63:0] beat0;
  logic [63:0] beat1;
  logic        asking;
  op_t         ask_op;
  logic        ask_beat;

  // reset sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign ready = !sweep_active;

  // slot request
  always_comb begin
    asking = 1'b0;
    ask_op = OP_NONE;
    ask_beat = 1'b0;
    case (state)
      S_TAG: begin
        asking = 1'b1;
        ask_op = OP_SCRUB_TAG;
      end
      S_DATA0: begin
        asking = 1'b1;
        ask_op = OP_SCRUB_DATA;
      end
      S_DATA1: begin
        asking = 1'b1;
        ask_op = OP_SCRUB_DATA;
        ask_beat = 1'b1;
      end
      S_FIX_TAG: begin
        asking = |scrub_tag_flags;
        ask_op = OP_FIX_TAG;
      end
      S_FIX0: begin
        asking = |scrub_data_flags[5:0];
        ask_op = OP_FIX_DATA;
      end
      S_FIX1: begin
        asking = |scrub_data_flags[11:6];
        ask_op = OP_FIX_DATA;
        ask_beat = 1'b1;
      end
      default: begin
        asking = 1'b0;
      end
    endcase
  end

  assign scrub_req = asking;
  assign scrub_urgent = count_zero;
  assign scrub_write = scrub_grant && (ask_op == OP_FIX_DATA);
  assign scrub_beat = ask_beat ? beat1 : beat0;

  always_comb begin
    scrub_slot = '0;
    scrub_slot.op = ask_op;
    scrub_slot.line[8:2] = index[7:1];
    scrub_slot.way = index[0];
    scrub_slot.beat = ask_beat;
  end

  // interval count
  // The zero flag is registered with the count so that urgency reaches the arbiter from a flop.
  always_comb begin
    count_next = count;
    case (state)
      S_IDLE: begin
        if (!scrub_enable || sweep_active || count_zero) begin
          count_next = scrub_interval;
        end else begin
          count_next = count - 16'd1;
        end
      end
      S_TAG_WAIT, S_DATA_WAIT: begin
        count_next = count;
      end
      S_DONE: begin
        count_next = scrub_interval;
      end
      default: begin
        if (scrub_grant || !asking) begin
          count_next = scrub_interval;
        end else if (!count_zero) begin
          count_next = count - 16'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_zero <= 1'b1;
    end else begin
      count <= count_next;
      count_zero <= (count_next == 16'd0);
    end
  end

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      index <= '0;
      scrub_pass_done <= 1'b0;
      scrub_tag_flags <= '0;
      scrub_data_flags <= '0;
    end else begin
      scrub_pass_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (!scrub_enable || sweep_active) begin
            index <= '0;
          end else if (count_zero) begin
            state <= S_TAG;
          end
        end
        S_TAG_WAIT: begin
          if (tag_result_valid) begin
            scrub_tag_flags <= tag_result_flags;
            scrub_data_flags <= '0;
            if (tag_result_word[TAG_VALID]) begin
              state <= S_DATA0;
            end else begin
              state <= S_FIX_TAG;
            end
          end
        end
        S_DATA_WAIT: begin
          if (data_result_valid && data_result_beat) begin
            state <= S_FIX_TAG;
          end
        end
        S_DONE: begin
          index <= index + 8'd1;
          scrub_pass_done <= (index == 8'hFF);
          state <= S_IDLE;
        end
        default: begin
          // A request that waits a further interval becomes urgent and joins the port round robin.
          if (scrub_grant || !asking) begin
            case (state)
              S_TAG:     state <= S_TAG_WAIT;
              S_DATA0:   state <= S_DATA1;
              S_DATA1:   state <= S_DATA_WAIT;
              S_FIX_TAG: state <= S_FIX0;
              S_FIX0:    state <= S_FIX1;
              default:   state <= S_DONE;
            endcase
          end
        end
      endcase

      if (flags_result_valid) begin
        if (flags_result_beat) begin
          scrub_data_flags[11:6] <= data_result_flags;
        end else begin
          scrub_data_flags[5:0] <= data_result_flags;
        end
      end
    end
  end

  // voted words
  always_ff @(posedge clk) begin
    if (state == S_TAG_WAIT && tag_result_valid) begin
      scrub_tag_word <= tag_result_word;
    end
    if (data_result_valid && !data_result_beat) begin
      beat0 <= data_result_word;
    end
    if (data_result_valid && data_result_beat) begin
      beat1 <= data_result_word;
    end
  end

endmodule
