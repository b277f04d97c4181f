// Internal assertions of the slice and the update controller, bound into their RTL
`default_nettype none

// Open once the module's reset has been seen and has stayed low for WINDOW cycles
module eq_reset_window #(
  parameter int WINDOW = 8
) (
  input  wire clk,
  input  wire reset,
  output wire ready
);

  // Set by their declarations, never by reset, so that a random start cannot open the window.
  bit seen = 1'b0;
  int unsigned settled = 0;

  always @(posedge clk) begin
    if (reset) begin
      seen <= 1'b1;
      settled <= 0;
    end else if (settled < WINDOW) begin
      settled <= settled + 1;
    end
  end

  assign ready = seen && settled >= WINDOW && reset === 1'b0;

endmodule

// From a random start, a module's reset can pulse for a few cycles before the real reset arrives
// through the synchronizer, its two stages, the station and the slice's reset register (five
// registers). Eight cycles keep the properties that depend on legal inputs closed through such a
// pulse.

// the gradient phase owns the coefficient SRAM
module eq_slice_checks (
  input wire        clk,
  input wire        reset,
  input wire [17:0] ctl_in,
  input wire        gradient_busy
);

  wire ready;

  eq_reset_window #(.WINDOW(8)) u_window (
    .clk   (clk),
    .reset (reset),
    .ready (ready)
  );

  assert property (@(posedge clk) ready |-> !(gradient_busy && ctl_in[17:15] != eq_pkg::OP_NONE))
    else $error("eq_slice: coefficient operation on ctl_in during the gradient phase");

endmodule

// no capture while snapshots are read
module eq_slice_gradient_checks (
  input wire clk,
  input wire reset,
  input wire capture,
  input wire issue_active
);

  wire ready;

  eq_reset_window #(.WINDOW(8)) u_window (
    .clk   (clk),
    .reset (reset),
    .ready (ready)
  );

  assert property (@(posedge clk) ready |-> !(capture && issue_active))
    else $error("eq_slice_gradient: capture while snapshots are read");

endmodule

// grad_valid five cycles after each funnel or read on ctl_in, and at no other time
module eq_slice_update_checks (
  input wire        clk,
  input wire        reset,
  input wire [17:0] ctl_in,
  input wire        grad_valid
);

  import eq_pkg::*;

  localparam int RESULT_LATENCY = 5;

  wire armed;
  wire settled;
  wire fetch = ctl_in[17:15] == OP_FUNNEL || ctl_in[17:15] == OP_READ;

  eq_reset_window #(.WINDOW(0)) u_armed (
    .clk   (clk),
    .reset (reset),
    .ready (armed)
  );

  eq_reset_window #(.WINDOW(RESULT_LATENCY)) u_settled (
    .clk   (clk),
    .reset (reset),
    .ready (settled)
  );

  // The reset drops every operation still in the pipeline, so grad_valid must stay low for the
  // first RESULT_LATENCY cycles, and $past looks back only at operations taken after the reset.
  assert property (@(posedge clk) armed |-> grad_valid == (settled && $past(fetch, RESULT_LATENCY)))
    else $error("eq_slice_update: grad_valid not five cycles after a funnel or read on ctl_in");

endmodule

// a step never meets a funnel issue
module eq_update_ctrl_checks (
  input wire clk,
  input wire rst_n,
  input wire funnel_issue,
  input wire apply_valid
);

  wire ready;

  eq_reset_window #(.WINDOW(8)) u_window (
    .clk   (clk),
    .reset (!rst_n),
    .ready (ready)
  );

  assert property (@(posedge clk) ready |-> !(funnel_issue && apply_valid))
    else $error("eq_update_ctrl: step to apply in the cycle of a funnel issue");

endmodule

// Every bind names a module inside the slice or the top, never eq_slice itself, whose netlist and
// flattened mutants keep none of these names. Where a slice is flattened its parts have no
// instance, so their binds fall away. Implicit nets are off here, so a name missing from an RTL
// module stops the build. The gradient engine's busy is reached from the update engine's bind
// through their common parent, as u_gradient.busy.
bind eq_slice_update eq_slice_checks u_slice_checks (
  .clk           (clk),
  .reset         (reset),
  .ctl_in        (ctl_in),
  .gradient_busy (u_gradient.busy)
);

bind eq_slice_gradient eq_slice_gradient_checks u_gradient_checks (
  .clk          (clk),
  .reset        (reset),
  .capture      (capture),
  .issue_active (issue_active)
);

bind eq_slice_update eq_slice_update_checks u_update_checks (
  .clk        (clk),
  .reset      (reset),
  .ctl_in     (ctl_in),
  .grad_valid (grad_valid)
);

bind eq_update_ctrl eq_update_ctrl_checks u_ctrl_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .funnel_issue (funnel_issue),
  .apply_valid  (apply_valid)
);

`default_nettype wire
