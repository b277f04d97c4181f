// Core side of the configuration crossing
//
// We sample the AXI domain's phase register every cycle, so we know which core edge is aligned
// with the next axi_clk edge. A request, held for one axi_clk cycle, is taken only in the first of
// its two core cycles. An answer carries the request's tag and is held until an aligned edge has
// taken it, or until an AXI reset drops it.
module eq_axi_crossing
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_reset_n,
  input  logic                 scan_en,

  // AXI domain
  input  logic                 phase,
  input  logic                 request_valid,
  input  logic [1:0]           request_tag,
  output logic                 answer_valid,
  output logic [1:0]           answer_tag,
  output logic                 answer_error,
  output logic [COEF_BITS-1:0] answer_data,

  // update controller
  output logic                 request,
  input  logic                 answer_load,
  input  logic                 answer_load_error,
  input  logic [COEF_BITS-1:0] result
);

  logic [1:0] phase_samples;
  logic       aligned_next;
  logic       take;
  logic [1:0] tag;
  logic       data_enable;
  logic       data_clk;

  // phase
  always_ff @(posedge clk) begin
    phase_samples <= {phase_samples[0], phase};
  end

  assign aligned_next = phase_samples[1] ^ phase_samples[0];

  // requests
  assign take = request_valid && !aligned_next && axi_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= take;
    end
    if (take) begin
      tag <= request_tag;
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_reset_n) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (aligned_next) begin
      answer_valid <= 1'b0;
    end
  end

  assign data_enable = answer_load || !rst_n;

  eq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    answer_tag <= tag;
    answer_error <= answer_load_error;
    answer_data <= result;
  end

endmodule
