// Shared sizes of the cluster and its slices
package eq_pkg;

  // Set once from the first synthesis to bring the slice nearest its cell estimate
  localparam int NUM_CROSS = 6;

  localparam int NUM_FEATURES = 12 + NUM_CROSS;
  localparam int NUM_COEF = 4 * NUM_FEATURES;
  localparam int NUM_SNAPSHOTS = 128;
  localparam int GRADIENT_CYCLES = NUM_SNAPSHOTS * NUM_FEATURES + 16;

  localparam int SAMPLE_BITS = 6;
  localparam int OUT_BITS = 8;
  localparam int TAP_BITS = 6;
  localparam int COEF_BITS = 32;
  localparam int PARTIAL_BITS = 19;
  localparam int GRADIENT_BITS = 22;
  localparam int CTL_BITS = 18;
  localparam int SLICE_CHAINS = 4;
  localparam int CLUSTER_CHAINS = 5;

  // Coefficient operations in ctl_in[17:15]
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_GRADIENT = 3'd1;
  localparam logic [2:0] OP_FUNNEL = 3'd2;
  localparam logic [2:0] OP_APPLY = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_READ = 3'd5;
  localparam logic [2:0] OP_INIT = 3'd6;

  // Default coefficient: unit middle tap on each channel's own input
  localparam logic [31:0] COEF_UNIT = 32'h4000_0000;

endpackage
