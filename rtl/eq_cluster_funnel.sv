// Gradient funnel: adder station, two-stage adder tree and step, and the read lane around the adder
module eq_cluster_funnel
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // stations
  input  logic [8*COEF_BITS-1:0] lanes,
  input  logic [7:0]             lane_valid,

  // configuration
  input  logic [2:0]             read_slice,
  input  logic [3:0]             mu,

  // to the update controller
  output logic                   result_valid,
  output logic [COEF_BITS-1:0]   result,
  output logic                   step_valid,
  output logic [COEF_BITS-1:0]   step,
  output logic signed [GRADIENT_BITS-1:0] gradient
);

  localparam int HALF_BITS = PARTIAL_BITS + 2;
  localparam int SHIFT_BITS = GRADIENT_BITS + 15;

  logic                                    selected_valid;
  logic [COEF_BITS-PARTIAL_BITS-1:0]       selected_high;
  logic signed [PARTIAL_BITS-1:0]          partial [8];
  logic [COEF_BITS-PARTIAL_BITS-1:0]       result_high;
  logic signed [HALF_BITS-1:0]             low_sum;
  logic signed [HALF_BITS-1:0]             high_sum;
  logic signed [HALF_BITS-1:0]             low_half;
  logic signed [HALF_BITS-1:0]             high_half;
  logic                                    half_valid;
  logic signed [SHIFT_BITS-1:0]            shifted;
  logic                                    overflow;
  logic                                    funnel_enable;
  logic                                    funnel_clk;

  assign selected_valid = lane_valid[read_slice];
  assign selected_high = lanes[read_slice*COEF_BITS+PARTIAL_BITS +: COEF_BITS-PARTIAL_BITS];

  // valid pipeline
  always_ff @(posedge clk) begin
    result_valid <= selected_valid;
    half_valid <= result_valid;
    step_valid <= half_valid;
  end

  // adder tree
  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int k = 0; k < 4; k++) begin
      low_sum = low_sum + HALF_BITS'(partial[k]);
      high_sum = high_sum + HALF_BITS'(partial[k+4]);
    end
  end

  // step = sat32(G << MU), into the centre register
  assign shifted = SHIFT_BITS'(gradient) <<< mu;
  assign overflow = shifted[SHIFT_BITS-1:COEF_BITS-1] != {(SHIFT_BITS-COEF_BITS+1){shifted[SHIFT_BITS-1]}};
  assign step = overflow ? {shifted[SHIFT_BITS-1], {(COEF_BITS-1){!shifted[SHIFT_BITS-1]}}} : shifted[COEF_BITS-1:0];

  // The data registers are clocked only while a result moves through.
  assign funnel_enable = selected_valid || result_valid || half_valid || !rst_n;

  eq_clock_gate u_funnel_gate (
    .clk       (clk),
    .enable    (funnel_enable),
    .scan_en   (scan_en),
    .gated_clk (funnel_clk)
  );

  always_ff @(posedge funnel_clk) begin
    // adder station
    for (int k = 0; k < 8; k++) begin
      partial[k] <= lanes[k*COEF_BITS +: PARTIAL_BITS];
    end
    result_high <= selected_high;

    // adder tree
    low_half <= low_sum;
    high_half <= high_sum;
    gradient <= GRADIENT_BITS'(low_half) + GRADIENT_BITS'(high_half);
  end

  // read lane around the adder
  assign result = {result_high, partial[read_slice]};

endmodule
