// Output register of the eight slices
module eq_cluster_outputs
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic [8*4*OUT_BITS-1:0] slice_out,
  output logic [8*4*OUT_BITS-1:0] eq_out
);

  // edge 8
  always_ff @(posedge clk) begin
    eq_out <= slice_out;
  end

endmodule
