// Update controller
//
// After the core reset we write the default coefficient into every word of every slice, one init
// per cycle. While adaptation is enabled, blocks then run back to back: 128 captures on the stride,
// the gradient phase, and the funnel, which sends funnel operations on even beats and returns
// each step as an apply in the cycle between. Coefficient reads and writes from the configuration
// port go out only while we are idle or capturing, when the slices' coefficient SRAM is free.
module eq_update_ctrl
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_reset_n,
  input  logic                 scan_en,

  // configuration
  input  logic                 adapt_en,
  input  logic [5:0]           stride,
  input  logic [3:0]           mu,

  // coefficient requests
  input  logic                 request,
  input  logic                 request_write,
  input  logic [6:0]           request_index,
  input  logic [COEF_BITS-1:0] request_data,
  output logic                 answer,
  output logic                 answer_error,

  // funnel
  input  logic                 result_valid,
  input  logic                 step_valid,
  input  logic [COEF_BITS-1:0] step,
  input  logic [GRADIENT_BITS-1:0] gradient,
  output logic [3:0]           block_mu,

  // centre register
  output logic [CTL_BITS-1:0]  ctl,
  output logic                 ctl_changed,
  output logic [COEF_BITS-1:0] bcast,

  // status
  output logic                 init_done,
  output logic                 idle,
  output logic [15:0]          blocks,
  output logic [GRADIENT_BITS-1:0] grad_peak
);

  // Cycles from a funnel or read at the slice's ctl_in to grad_valid at its grad_out
  localparam int SLICE_LATENCY = 5;

  // Registers on the way round besides the slice: centre, station, lane station, adder station
  // and the two adder stages
  localparam int RETURN_STAGES = 6;

  localparam int TIMER_BITS = $clog2(GRADIENT_CYCLES + 1);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    CAPTURE,
    GRADIENT,
    FUNNEL
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [6:0]             count;
  logic [6:0]             count_next;
  logic [TIMER_BITS-1:0]  timer;
  logic [TIMER_BITS-1:0]  timer_next;
  logic [6:0]             apply_count;
  logic [6:0]             apply_count_next;
  logic [5:0]             block_stride;
  logic                   read_pending;
  logic                   read_inflight;
  logic                   apply_valid;
  logic [COEF_BITS-1:0]   apply_step;
  logic                   coef_free;
  logic                   write_ok;
  logic                   write_issue;
  logic                   read_issue;
  logic                   read_return;
  logic                   funnel_issue;
  logic                   block_start;
  logic                   block_end;
  logic [2:0]             op;
  logic [6:0]             index;
  logic [CTL_BITS-1:0]    ctl_next;
  logic                   ctl_differs;
  logic                   ctl_clk;
  logic                   peak_enable;
  logic                   peak_clk;
  logic                   capture;
  logic                   engine_enable;
  logic                   engine_clk;
  logic                   block_enable;
  logic                   block_clk;
  logic                   bcast_enable;
  logic                   bcast_clk;
  logic                   step_applied;
  logic [GRADIENT_BITS-1:0] magnitude;
  logic [GRADIENT_BITS-1:0] peak_next;
  logic signed [GRADIENT_BITS:0] gradient_wide;
  logic signed [GRADIENT_BITS:0] peak_wide;
  logic                   larger;
  logic [GRADIENT_BITS-1:0] block_peak;

  // step on the odd beat
  if ((SLICE_LATENCY + RETURN_STAGES) % 2 == 1) begin : g_step
    assign apply_valid = step_valid;
    assign apply_step = step;
  end else begin : g_step_delay
    always_ff @(posedge clk) begin
      apply_valid <= step_valid;
      apply_step <= step;
    end
  end

  // coefficient requests
  assign coef_free = (state == IDLE) || (state == CAPTURE);
  assign write_ok = (state == IDLE) && !adapt_en;
  assign write_issue = request && request_write && write_ok;
  assign read_issue = (read_pending || (request && !request_write)) && coef_free && !read_inflight && axi_reset_n;
  assign read_return = result_valid && read_inflight;
  assign answer = (request && request_write) || read_return;
  assign answer_error = request && request_write && !write_ok;

  // sequencer
  always_comb begin
    state_next = state;
    count_next = count;
    timer_next = timer;
    apply_count_next = apply_count;
    op = OP_NONE;
    index = request_index;
    capture = 1'b0;
    funnel_issue = 1'b0;
    block_start = 1'b0;
    block_end = 1'b0;

    case (state)
      INIT: begin
        op = OP_INIT;
        index = count;
        count_next = count + 7'd1;
        if (count == 7'(NUM_COEF - 1)) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        block_start = adapt_en;
      end

      CAPTURE: begin
        if (timer == '0) begin
          capture = 1'b1;
          timer_next = TIMER_BITS'(block_stride);
          count_next = count + 7'd1;
          if (count == 7'(NUM_SNAPSHOTS - 1)) begin
            state_next = GRADIENT;
            timer_next = TIMER_BITS'(GRADIENT_CYCLES);
          end
        end else begin
          timer_next = timer - 1'b1;
        end
      end

      // gradient after the last capture, first funnel GRADIENT_CYCLES later
      GRADIENT: begin
        timer_next = timer - 1'b1;
        if (timer == TIMER_BITS'(GRADIENT_CYCLES)) begin
          op = OP_GRADIENT;
        end
        if (timer == TIMER_BITS'(1)) begin
          state_next = FUNNEL;
          timer_next = '0;
          count_next = '0;
          apply_count_next = '0;
        end
      end

      FUNNEL: begin
        timer_next[0] = !timer[0];
        if (!timer[0] && (count != 7'(NUM_COEF))) begin
          funnel_issue = 1'b1;
          op = OP_FUNNEL;
          index = count;
          count_next = count + 7'd1;
        end
        if (apply_valid) begin
          op = OP_APPLY;
          index = apply_count;
          apply_count_next = apply_count + 7'd1;
          block_end = (apply_count == 7'(NUM_COEF - 1));
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (block_end) begin
      state_next = IDLE;
      block_start = adapt_en;
    end

    if (block_start) begin
      state_next = CAPTURE;
      timer_next = '0;
      count_next = '0;
    end

    if (write_issue) begin
      op = OP_WRITE;
    end

    if (read_issue) begin
      op = OP_READ;
    end
  end

  // state and request flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      read_pending <= 1'b0;
      read_inflight <= 1'b0;
    end else begin
      state <= state_next;

      if (!axi_reset_n || read_issue) begin
        read_pending <= 1'b0;
      end else if (request && !request_write) begin
        read_pending <= 1'b1;
      end

      if (read_issue) begin
        read_inflight <= 1'b1;
      end else if (read_return) begin
        read_inflight <= 1'b0;
      end
    end
  end

  // counters
  assign engine_enable = (state != IDLE) || adapt_en || !rst_n;

  eq_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
    timer <= timer_next;
    apply_count <= apply_count_next;
  end

  // Largest |G| of the block. A read result also passes the adder, so only an apply in the funnel
  // phase counts. The negation of -2^21 is 2^21 in 22 unsigned bits. |G| > peak is taken as
  // G > peak or G < -peak, so that the comparison need not wait for |G|.
  assign step_applied = apply_valid && (state == FUNNEL);
  assign magnitude = gradient[GRADIENT_BITS-1] ? -gradient : gradient;
  assign gradient_wide = {gradient[GRADIENT_BITS-1], gradient};
  assign peak_wide = {1'b0, block_peak};
  assign larger = (gradient_wide > peak_wide) || (gradient_wide < -peak_wide);
  assign peak_next = larger ? magnitude : block_peak;

  assign peak_enable = step_applied || block_end || !rst_n;

  eq_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (peak_enable),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_n) begin
      block_peak <= '0;
      grad_peak <= '0;
    end else if (block_end) begin
      block_peak <= '0;
      grad_peak <= peak_next;
    end else if (step_applied) begin
      block_peak <= peak_next;
    end
  end

  // block parameters and count
  assign block_enable = block_start || block_end || !rst_n;

  eq_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (block_enable),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      blocks <= '0;
    end else if (block_end) begin
      blocks <= blocks + 16'd1;
    end
    if (block_start) begin
      block_stride <= stride;
      block_mu <= mu;
    end
  end

  // centre register
  always_comb begin
    ctl_next[14:8] = index;
    ctl_next[6:0] = count;
    if (!rst_n) begin
      ctl_next[17:15] = OP_NONE;
      ctl_next[7] = 1'b0;
    end else begin
      ctl_next[17:15] = op;
      ctl_next[7] = capture;
    end
  end

  // The command holds for most of a block, so the centre register is clocked only when it
  // changes, and the stations clock their copies only in the cycle after.
  assign ctl_differs = ctl_next != ctl || !rst_n;

  eq_clock_gate u_ctl_gate (
    .clk       (clk),
    .enable    (ctl_differs),
    .scan_en   (scan_en),
    .gated_clk (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    ctl <= ctl_next;
  end

  always_ff @(posedge clk) begin
    ctl_changed <= ctl_differs;
  end

  assign bcast_enable = write_issue || (apply_valid && (state == FUNNEL)) || !rst_n;

  eq_clock_gate u_bcast_gate (
    .clk       (clk),
    .enable    (bcast_enable),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast <= write_issue ? request_data : apply_step;
  end

  // status
  assign init_done = (state != INIT);
  assign idle = (state == IDLE) || (state == INIT);

endmodule
