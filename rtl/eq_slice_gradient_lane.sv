// Multiply-accumulate lane of one output channel
module eq_slice_gradient_lane
  import eq_pkg::*;
(
  input  logic                           clk,
  input  logic                           first,
  input  logic signed [5:0]              error,
  input  logic signed [6:0]              feature,
  output logic signed [PARTIAL_BITS-1:0] total
);

  // |error| and |feature| are at most 32, so the product fits 12 bits
  logic signed [11:0] product;
  logic signed [PARTIAL_BITS-1:0] base;

  assign product = error * feature;
  assign base = first ? '0 : total;

  always_ff @(posedge clk) begin
    total <= base + PARTIAL_BITS'(product);
  end

endmodule
