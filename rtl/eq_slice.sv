// Equalizer slice: the forward path of one time step and its share of the block LMS update
module eq_slice
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [71:0]             window_in,
  output logic [31:0]             slice_out,
  output logic [31:0]             grad_out,
  output logic                    grad_valid,
  input  logic [31:0]             bcast_in,
  input  logic [CTL_BITS-1:0]     ctl_in,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic reset;

  logic [NUM_COEF*TAP_BITS-1:0] taps;
  logic tap_valid;
  logic [6:0] tap_index;
  logic [TAP_BITS-1:0] tap_value;

  logic [71:0] snapshot_window;
  logic [31:0] snapshot_errors;
  logic capture;
  logic [6:0] capture_address;
  logic gradient_start;
  logic gradient_busy;
  logic delay_enable;
  logic rmw_busy;
  logic rmw_read;
  logic rmw_write;
  logic [6:0] rmw_address;
  logic [PARTIAL_BITS-1:0] rmw_gradient;

  logic [SLICE_CHAINS-1:0] scan_in_unused;

  // reset register
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // No capture falls in the gradient phase, and the phase after it is far longer than the four
  // cycles that the window delay takes to fill again.
  assign delay_enable = reset || !gradient_busy;

  eq_slice_datapath u_datapath (
    .clk             (clk),
    .scan_en         (scan_en),
    .delay_enable    (delay_enable),
    .window_in       (window_in),
    .taps            (taps),
    .slice_out       (slice_out),
    .snapshot_window (snapshot_window),
    .snapshot_errors (snapshot_errors)
  );

  eq_slice_taps u_taps (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .tap_valid (tap_valid),
    .tap_index (tap_index),
    .tap_value (tap_value),
    .taps      (taps)
  );

  eq_slice_update u_update (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .bcast_in        (bcast_in),
    .ctl_in          (ctl_in),
    .grad_out        (grad_out),
    .grad_valid      (grad_valid),
    .capture         (capture),
    .capture_address (capture_address),
    .gradient_start  (gradient_start),
    .rmw_busy        (rmw_busy),
    .rmw_read        (rmw_read),
    .rmw_write       (rmw_write),
    .rmw_address     (rmw_address),
    .rmw_gradient    (rmw_gradient),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_value       (tap_value)
  );

  eq_slice_gradient u_gradient (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .capture         (capture),
    .capture_address (capture_address),
    .snapshot_window (snapshot_window),
    .snapshot_errors (snapshot_errors),
    .start           (gradient_start),
    .busy            (gradient_busy),
    .rmw_busy        (rmw_busy),
    .rmw_read        (rmw_read),
    .rmw_write       (rmw_write),
    .rmw_address     (rmw_address),
    .rmw_gradient    (rmw_gradient)
  );

  // scan chains are stitched in the layout
  assign scan_in_unused = scan_in;
  assign scan_out = '0;

endmodule
