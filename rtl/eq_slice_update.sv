// Coefficient update engine of one slice.
// It registers the command and broadcast ports, decodes the coefficient operations into
// accesses of the coefficient SRAM and returns funnel and read results on grad_out. A
// funnel keeps its coefficient in a small FIFO until the apply with its step arrives, and
// every coefficient written by apply, write or init refreshes its tap over the tap write
// bus. During the gradient phase the SRAM serves the gradient engine's read-modify-writes.
module eq_slice_update
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [31:0]             bcast_in,
  input  logic [17:0]             ctl_in,
  output logic [31:0]             grad_out,
  output logic                    grad_valid,
  output logic                    capture,
  output logic [6:0]              capture_address,
  output logic                    gradient_start,
  input  logic                    rmw_busy,
  input  logic                    rmw_read,
  input  logic                    rmw_write,
  input  logic [6:0]              rmw_address,
  input  logic [PARTIAL_BITS-1:0] rmw_gradient,
  output logic                    tap_valid,
  output logic [6:0]              tap_index,
  output logic [TAP_BITS-1:0]     tap_value
);

  // grad_valid follows a funnel or read op on ctl_in by five cycles, which the top relies on.
  // An apply may follow its funnel by an odd number of cycles from 5 to 2 x INFLIGHT_DEPTH + 3.
  localparam int INFLIGHT_DEPTH = 6;
  localparam int POINTER_BITS = $clog2(INFLIGHT_DEPTH);

  logic [2:0] operation;
  logic [6:0] coef_index;
  logic [COEF_BITS-1:0] broadcast;

  logic op_funnel;
  logic op_apply;
  logic op_write;
  logic op_read;
  logic op_init;

  logic enable;
  logic gated_clk;

  logic coef_enable;
  logic coef_write;
  logic [6:0] coef_address;
  logic signed [PARTIAL_BITS-1:0] coef_gradient;
  logic [COEF_BITS-1:0] coef_value;
  logic [63:0] coef_read_data;
  logic [63-PARTIAL_BITS-COEF_BITS:0] read_data_unused;

  logic refresh;
  logic [2:0] fetch_pipe;
  logic [2:0] funnel_pipe;
  logic [6:0] index_pipe [1:2];
  logic signed [PARTIAL_BITS-1:0] stored_gradient;
  logic [COEF_BITS-1:0] stored_coef;

  logic [6:0] inflight_index [INFLIGHT_DEPTH];
  logic [COEF_BITS-1:0] inflight_coef [INFLIGHT_DEPTH];
  logic [POINTER_BITS-1:0] push_pointer;
  logic [POINTER_BITS-1:0] pop_pointer;
  logic [6:0] head_index;
  logic [COEF_BITS-1:0] head_coef;
  logic signed [COEF_BITS:0] difference;
  logic [COEF_BITS-1:0] applied;
  logic [COEF_BITS-1:0] default_coef;

  logic signed [COEF_BITS:0] tap_biased;
  logic signed [6:0] tap_rounded;

  // command and broadcast registers
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      operation <= OP_NONE;
    end else begin
      capture <= ctl_in[7];
      operation <= ctl_in[17:15];
    end
    capture_address <= ctl_in[6:0];
    coef_index <= ctl_in[14:8];
    broadcast <= bcast_in;
  end

  assign gradient_start = operation == OP_GRADIENT;
  assign op_funnel = operation == OP_FUNNEL;
  assign op_apply = operation == OP_APPLY;
  assign op_write = operation == OP_WRITE;
  assign op_read = operation == OP_READ;
  assign op_init = operation == OP_INIT;

  // clock gate
  assign enable = reset || operation != OP_NONE || rmw_busy || coef_enable || fetch_pipe != '0
    || grad_valid || tap_valid;

  eq_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // apply, write and init values
  always_comb begin
    head_index = '0;
    head_coef = '0;
    for (int k = 0; k < INFLIGHT_DEPTH; k++) begin
      if (pop_pointer == POINTER_BITS'(k)) begin
        head_index = inflight_index[k];
        head_coef = inflight_coef[k];
      end
    end
  end

  assign difference = signed'({head_coef[COEF_BITS-1], head_coef}) - signed'({broadcast[COEF_BITS-1], broadcast});

  always_comb begin
    if (difference[COEF_BITS] != difference[COEF_BITS-1]) begin
      applied = {difference[COEF_BITS], {(COEF_BITS-1){!difference[COEF_BITS]}}};
    end else begin
      applied = difference[COEF_BITS-1:0];
    end
  end

  assign default_coef = (coef_index[6:2] == 5'd4 + 5'(coef_index[1:0])) ? COEF_UNIT : '0;

  // coefficient SRAM inputs
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
      refresh <= 1'b0;
    end else begin
      coef_enable <= rmw_read || rmw_write || op_funnel || op_apply || op_write || op_read || op_init;
      coef_write <= rmw_write || op_apply || op_write || op_init;
      refresh <= op_apply || op_write || op_init;
    end
    if (rmw_busy) begin
      coef_address <= rmw_address;
    end else if (op_apply) begin
      coef_address <= head_index;
    end else begin
      coef_address <= coef_index;
    end
    if (rmw_busy) begin
      coef_gradient <= rmw_gradient;
    end else begin
      coef_gradient <= '0;
    end
    if (rmw_busy) begin
      coef_value <= stored_coef;
    end else if (op_apply) begin
      coef_value <= applied;
    end else if (op_write) begin
      coef_value <= broadcast;
    end else begin
      coef_value <= default_coef;
    end
  end

  eq_sram_128x64 u_coefficients (
    .clk        (clk),
    .enable     (coef_enable),
    .write      (coef_write),
    .address    (coef_address),
    .write_data ({COEF_BITS'(coef_gradient), coef_value}),
    .read_data  (coef_read_data)
  );

  assign read_data_unused = coef_read_data[63:PARTIAL_BITS+COEF_BITS];

  // results
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_pipe <= '0;
      funnel_pipe <= '0;
      grad_valid <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], op_funnel || op_read};
      funnel_pipe <= {funnel_pipe[1:0], op_funnel};
      grad_valid <= fetch_pipe[2];
    end
    index_pipe[1] <= coef_address;
    index_pipe[2] <= index_pipe[1];
    stored_gradient <= coef_read_data[COEF_BITS +: PARTIAL_BITS];
    stored_coef <= coef_read_data[COEF_BITS-1:0];
    if (funnel_pipe[2]) begin
      grad_out <= COEF_BITS'(stored_gradient);
    end else begin
      grad_out <= stored_coef;
    end
  end

  // in-flight FIFO
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (funnel_pipe[2]) begin
        push_pointer <= (push_pointer == POINTER_BITS'(INFLIGHT_DEPTH - 1)) ? '0 : push_pointer + 1'b1;
      end
      if (op_apply) begin
        pop_pointer <= (pop_pointer == POINTER_BITS'(INFLIGHT_DEPTH - 1)) ? '0 : pop_pointer + 1'b1;
      end
    end
    if (funnel_pipe[2]) begin
      inflight_index[push_pointer] <= index_pipe[2];
      inflight_coef[push_pointer] <= stored_coef;
    end
  end

  // tap write bus
  assign tap_index = index_pipe[1];
  assign tap_biased = signed'({coef_value[COEF_BITS-1], coef_value}) + (COEF_BITS+1)'(2**25);
  assign tap_rounded = 7'(tap_biased >>> 26);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= refresh;
    end
    // the rounded value runs from -32 to 32, so only the top needs a clamp
    if (tap_rounded > 7'sd31) begin
      tap_value <= 6'sd31;
    end else begin
      tap_value <= tap_rounded[TAP_BITS-1:0];
    end
  end

endmodule
