// Forward path of one slice, from the window register to the slice output register.
// Each of the 48 FIR taps and the cross weights feeds one multiplier of its own, and
// the products are summed over two stages before rounding, saturation and the PAM4
// slicer. A copy of the window runs four registers behind so that it leaves beside
// the errors that it produced, ready for a snapshot. That copy is read only by captures,
// so its clock stops while delay_enable is low.
module eq_slice_datapath
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         delay_enable,
  input  logic [71:0]                  window_in,
  input  logic [NUM_COEF*TAP_BITS-1:0] taps,
  output logic [31:0]                  slice_out,
  output logic [71:0]                  snapshot_window,
  output logic [31:0]                  snapshot_errors
);

  localparam int FIR_BITS = 2 * SAMPLE_BITS;
  localparam int CROSS_BITS = 7;
  localparam int TERM_BITS = 11;
  localparam int HALF_BITS = 14;
  localparam int SUM_BITS = 16;
  localparam int ERROR_BITS = 6;
  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = 2;

  logic [71:0] window;
  logic [71:0] window_delay [4];
  logic        delay_clk;

  logic signed [SAMPLE_BITS-1:0] sample [12];
  logic signed [TAP_BITS-1:0] tap [NUM_COEF];
  logic signed [CROSS_BITS-1:0] cross_value [NUM_CROSS];

  logic signed [FIR_BITS-1:0] fir_product [12][4];
  logic signed [CROSS_BITS-1:0] cross_feature [NUM_CROSS];

  logic signed [HALF_BITS-1:0] half_total [2][4];
  logic signed [HALF_BITS-1:0] half_sum [2][4];
  logic signed [TERM_BITS-1:0] cross_term [NUM_CROSS][4];

  logic signed [SUM_BITS-1:0] total [4];
  logic signed [SUM_BITS-1:0] sum [4];

  logic signed [SUM_BITS-3:0] rounded [4];
  logic signed [OUT_BITS-1:0] level_out [4];
  logic signed [OUT_BITS-1:0] decision [4];
  logic signed [OUT_BITS-1:0] difference [4];
  logic signed [ERROR_BITS-1:0] error [4];

  // window register
  always_ff @(posedge clk) begin
    window <= window_in;
  end

  always_comb begin
    for (int f = 0; f < 12; f++) begin
      sample[f] = window[SAMPLE_BITS*f +: SAMPLE_BITS];
    end
    for (int c = 0; c < NUM_COEF; c++) begin
      tap[c] = taps[TAP_BITS*c +: TAP_BITS];
    end
  end

  // products and cross features
  for (genvar m = 0; m < NUM_CROSS; m++) begin : g_cross
    eq_slice_cross u_cross (
      .samples (window[24 +: 4*SAMPLE_BITS]),
      .pair    (3'(m)),
      .feature (cross_value[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 12; f++) begin
      for (int i = 0; i < 4; i++) begin
        fir_product[f][i] <= tap[4*f+i] * sample[f];
      end
    end
    for (int m = 0; m < NUM_CROSS; m++) begin
      cross_feature[m] <= cross_value[m];
    end
  end

  // partial sums and weighted cross terms
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4; i++) begin
        half_total[h][i] = '0;
        for (int f = 6 * h; f < 6 * h + 6; f++) begin
          half_total[h][i] += HALF_BITS'(fir_product[f][i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    half_sum <= half_total;
    for (int m = 0; m < NUM_CROSS; m++) begin
      for (int i = 0; i < 4; i++) begin
        cross_term[m][i] <= tap[4*(12+m)+i] * cross_feature[m];
      end
    end
  end

  // output sum
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = SUM_BITS'(half_sum[0][i]) + SUM_BITS'(half_sum[1][i]);
      for (int m = 0; m < NUM_CROSS; m++) begin
        total[i] += SUM_BITS'(cross_term[m][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

  // rounding, saturation, slicer and error
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded[i] = (SUM_BITS-2)'((sum[i] + ROUND_HALF) >>> 2);
      if (rounded[i] > 127) begin
        level_out[i] = 8'sd127;
      end else if (rounded[i] < -128) begin
        level_out[i] = -8'sd128;
      end else begin
        level_out[i] = OUT_BITS'(rounded[i]);
      end
      if (level_out[i] < -8'sd64) begin
        decision[i] = -8'sd96;
      end else if (level_out[i] < 8'sd0) begin
        decision[i] = -8'sd32;
      end else if (level_out[i] < 8'sd64) begin
        decision[i] = 8'sd32;
      end else begin
        decision[i] = 8'sd96;
      end
      difference[i] = level_out[i] - decision[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slice_out[OUT_BITS*i +: OUT_BITS] <= level_out[i];
      error[i] <= difference[i][ERROR_BITS-1:0];
    end
  end

  // window delay to meet the errors
  eq_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (delay_enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    window_delay[0] <= window;
    for (int k = 1; k < 4; k++) begin
      window_delay[k] <= window_delay[k-1];
    end
  end

  assign snapshot_window = window_delay[3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      snapshot_errors[OUT_BITS*i +: OUT_BITS] = OUT_BITS'(error[i]);
    end
  end

endmodule
