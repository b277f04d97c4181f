// Station above one slice: command, broadcast and reset down, gradient lane up
module eq_cluster_station
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the centre register
  input  logic [CTL_BITS-1:0]  ctl,
  input  logic                 ctl_changed,
  input  logic [COEF_BITS-1:0] bcast,

  // slice side
  output logic                 slice_rst_n,
  output logic [CTL_BITS-1:0]  slice_ctl,
  output logic [COEF_BITS-1:0] slice_bcast,
  input  logic [COEF_BITS-1:0] grad_out,
  input  logic                 grad_valid,

  // towards the adder
  output logic [COEF_BITS-1:0] lane,
  output logic                 lane_valid
);

  logic [2:0] op;
  logic       bcast_load;
  logic       data_enable;
  logic       data_clk;
  logic       ctl_enable;
  logic       ctl_clk;

  // down
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // The command word holds for most of a block, so it is clocked only when the centre changes it.
  assign ctl_enable = ctl_changed || !rst_n;

  eq_clock_gate u_ctl_gate (
    .clk       (clk),
    .enable    (ctl_enable),
    .scan_en   (scan_en),
    .gated_clk (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    slice_ctl <= ctl;
  end

  // up
  always_ff @(posedge clk) begin
    lane_valid <= grad_valid;
  end

  // The data words are clocked only when a result, a step or a coefficient passes.
  assign op = ctl[17:15];
  assign bcast_load = (op == OP_APPLY) || (op == OP_WRITE);
  assign data_enable = grad_valid || bcast_load || !rst_n;

  eq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slice_bcast <= bcast;
    lane <= grad_out;
  end

endmodule
