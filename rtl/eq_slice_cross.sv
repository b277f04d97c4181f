// Cross feature of one channel pair, taken from the middle-tap samples
module eq_slice_cross
  import eq_pkg::*;
(
  input  logic [4*SAMPLE_BITS-1:0] samples,
  input  logic [2:0]               pair,
  output logic signed [6:0]        feature
);

  logic [1:0] first_channel;
  logic [1:0] second_channel;
  logic signed [SAMPLE_BITS-1:0] first_sample;
  logic signed [SAMPLE_BITS-1:0] second_sample;
  logic signed [2*SAMPLE_BITS-1:0] product;

  // pair order
  always_comb begin
    case (pair)
      3'd0: begin
        first_channel = 2'd0;
        second_channel = 2'd1;
      end
      3'd1: begin
        first_channel = 2'd2;
        second_channel = 2'd3;
      end
      3'd2: begin
        first_channel = 2'd0;
        second_channel = 2'd2;
      end
      3'd3: begin
        first_channel = 2'd1;
        second_channel = 2'd3;
      end
      3'd4: begin
        first_channel = 2'd0;
        second_channel = 2'd3;
      end
      default: begin
        first_channel = 2'd1;
        second_channel = 2'd2;
      end
    endcase
  end

  assign first_sample = samples[SAMPLE_BITS*first_channel +: SAMPLE_BITS];
  assign second_sample = samples[SAMPLE_BITS*second_channel +: SAMPLE_BITS];
  assign product = first_sample * second_sample;
  assign feature = 7'(product >>> 5);

endmodule
