// Sample, overlap, alignment and west registers, and the window of each slice
module eq_cluster_samples
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic [8*4*SAMPLE_BITS-1:0]  sample_in,
  input  logic [2*4*SAMPLE_BITS-1:0]  overlap_in,
  output logic [2*4*SAMPLE_BITS-1:0]  overlap_out,
  output logic [8*12*SAMPLE_BITS-1:0] windows
);

  localparam int STEP_BITS = 4 * SAMPLE_BITS;
  localparam int WINDOW_BITS = 3 * STEP_BITS;

  logic [8*STEP_BITS-1:0]  sample_word;
  logic [2*STEP_BITS-1:0]  overlap_word;
  logic [8*STEP_BITS-1:0]  aligned_word;
  logic [2*STEP_BITS-1:0]  west_word;
  logic [10*STEP_BITS-1:0] steps;

  // edge 1
  always_ff @(posedge clk) begin
    sample_word <= sample_in;
    overlap_word <= sample_in[6*STEP_BITS +: 2*STEP_BITS];
  end

  assign overlap_out = overlap_word;

  // edge 2
  always_ff @(posedge clk) begin
    aligned_word <= sample_word;
    west_word <= overlap_in;
  end

  // steps -2 to 7, the previous cluster's steps 6 and 7 first
  assign steps = {aligned_word, west_word};

  // window of slice k: x[k] lowest, then x[k-1] and x[k-2]
  for (genvar k = 0; k < 8; k++) begin : g_window
    assign windows[k*WINDOW_BITS +: WINDOW_BITS] = {
      steps[k*STEP_BITS +: STEP_BITS],
      steps[(k+1)*STEP_BITS +: STEP_BITS],
      steps[(k+2)*STEP_BITS +: STEP_BITS]
    };
  end

endmodule
