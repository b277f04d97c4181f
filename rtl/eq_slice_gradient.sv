// Snapshot memory and gradient engine of one slice.
// A capture writes the delayed window and its four errors into the two snapshot SRAMs.
// The gradient phase reads all snapshots once per feature, forms the feature (a window
// sample, or a cross feature recomputed from the stored middle-tap samples) and runs one
// multiply-accumulate lane per output channel. At the end of each feature the four sums
// are written beside their coefficients by read-modify-write, while the next feature runs.
module eq_slice_gradient
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    capture,
  input  logic [6:0]              capture_address,
  input  logic [71:0]             snapshot_window,
  input  logic [31:0]             snapshot_errors,
  input  logic                    start,
  output logic                    busy,
  output logic                    rmw_busy,
  output logic                    rmw_read,
  output logic                    rmw_write,
  output logic [6:0]              rmw_address,
  output logic [PARTIAL_BITS-1:0] rmw_gradient
);

  localparam int INDEX_BITS = $clog2(NUM_FEATURES);
  localparam int ERROR_BITS = 6;

  logic enable;
  logic gated_clk;

  logic snapshot_enable;
  logic snapshot_write;
  logic [6:0] snapshot_address;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic [31:0] read_data_unused;

  logic issue_active;
  logic [6:0] issue_snapshot;
  logic [INDEX_BITS-1:0] issue_feature;
  logic [3:0] first_stage;
  logic last_issued;
  logic [INDEX_BITS-1:0] select_feature;

  logic [71:0] window_read;
  logic signed [ERROR_BITS-1:0] error_read [4];
  logic signed [SAMPLE_BITS-1:0] sample_value;
  logic signed [6:0] cross_value;
  logic signed [6:0] feature;
  logic signed [ERROR_BITS-1:0] error [4];
  logic signed [PARTIAL_BITS-1:0] lane_total [4];
  logic signed [PARTIAL_BITS-1:0] held [1:3];
  logic signed [PARTIAL_BITS-1:0] lane_result [4];

  logic [3:0] rmw_step;
  logic [INDEX_BITS-1:0] rmw_feature;
  logic [1:0] rmw_lane;

  // clock gate
  assign enable = reset || start || busy || capture || snapshot_enable;

  eq_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // snapshot SRAM inputs
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      snapshot_enable <= 1'b0;
      snapshot_write <= 1'b0;
    end else begin
      snapshot_enable <= issue_active || capture;
      snapshot_write <= !issue_active && capture;
    end
    if (issue_active) begin
      snapshot_address <= issue_snapshot;
    end else begin
      snapshot_address <= capture_address;
    end
  end

  // window[63:0] in the low SRAM, window[71:64] and the errors in the high one
  eq_sram_128x64 u_low_snapshots (
    .clk        (clk),
    .enable     (snapshot_enable),
    .write      (snapshot_write),
    .address    (snapshot_address),
    .write_data (snapshot_window[63:0]),
    .read_data  (low_read_data)
  );

  eq_sram_128x64 u_high_snapshots (
    .clk        (clk),
    .enable     (snapshot_enable),
    .write      (snapshot_write),
    .address    (snapshot_address),
    .write_data ({24'b0, snapshot_errors, snapshot_window[71:64]}),
    .read_data  (high_read_data)
  );

  // stored errors repeat their sign in the two upper bits
  assign read_data_unused = {
    high_read_data[63:40],
    high_read_data[39:38],
    high_read_data[31:30],
    high_read_data[23:22],
    high_read_data[15:14]
  };

  // snapshot sequencer
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
      issue_active <= 1'b0;
      first_stage <= '0;
      last_issued <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (rmw_busy && rmw_step == 4'd9 && rmw_feature == INDEX_BITS'(NUM_FEATURES - 1)) begin
        busy <= 1'b0;
      end
      if (start) begin
        issue_active <= 1'b1;
      end else if (issue_snapshot == 7'd127 && issue_feature == INDEX_BITS'(NUM_FEATURES - 1)) begin
        issue_active <= 1'b0;
      end
      first_stage <= {first_stage[2:0], issue_active && issue_snapshot == 7'd0};
      last_issued <= issue_active && issue_snapshot == 7'd127;
    end
    if (start) begin
      issue_snapshot <= '0;
      issue_feature <= '0;
    end else if (issue_active) begin
      issue_snapshot <= issue_snapshot + 7'd1;
      if (issue_snapshot == 7'd127) begin
        issue_feature <= issue_feature + 1'b1;
      end
    end
  end

  // Starts at all ones so that the first snapshot of the phase turns it to feature 0.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      select_feature <= '1;
    end else if (first_stage[1]) begin
      select_feature <= select_feature + 1'b1;
    end
  end

  // snapshot read register
  always_ff @(posedge gated_clk) begin
    window_read <= {high_read_data[7:0], low_read_data};
    for (int i = 0; i < 4; i++) begin
      error_read[i] <= high_read_data[8+8*i +: ERROR_BITS];
    end
  end

  // feature register
  always_comb begin
    sample_value = '0;
    for (int f = 0; f < 12; f++) begin
      if (select_feature == INDEX_BITS'(f)) begin
        sample_value = window_read[SAMPLE_BITS*f +: SAMPLE_BITS];
      end
    end
  end

  eq_slice_cross u_cross (
    .samples (window_read[24 +: 4*SAMPLE_BITS]),
    .pair    (3'(select_feature - INDEX_BITS'(12))),
    .feature (cross_value)
  );

  always_ff @(posedge gated_clk) begin
    if (select_feature < INDEX_BITS'(12)) begin
      feature <= 7'(sample_value);
    end else begin
      feature <= cross_value;
    end
    error <= error_read;
  end

  // lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    eq_slice_gradient_lane u_lane (
      .clk     (gated_clk),
      .first   (first_stage[3]),
      .error   (error[i]),
      .feature (feature),
      .total   (lane_total[i])
    );
  end

  // Reads on even steps and writes on odd ones, three cycles apart. Lane 0 is written
  // in step 3, the only cycle in which its total is final and not yet restarted, and the
  // other lanes are held from that cycle on.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rmw_busy <= 1'b0;
    end else if (last_issued) begin
      rmw_busy <= 1'b1;
    end else if (rmw_step == 4'd9) begin
      rmw_busy <= 1'b0;
    end
    if (last_issued) begin
      rmw_step <= '0;
      rmw_feature <= select_feature;
    end else if (rmw_busy) begin
      rmw_step <= rmw_step + 4'd1;
    end
    if (rmw_busy && rmw_step == 4'd3) begin
      for (int i = 1; i < 4; i++) begin
        held[i] <= lane_total[i];
      end
    end
  end

  assign rmw_read = rmw_busy && !rmw_step[0] && rmw_step <= 4'd6;
  assign rmw_write = rmw_busy && rmw_step[0] && rmw_step >= 4'd3;

  always_comb begin
    if (rmw_step[0]) begin
      rmw_lane = 2'(rmw_step[3:1] - 3'd1);
    end else begin
      rmw_lane = rmw_step[2:1];
    end
  end

  assign rmw_address = 7'({rmw_feature, rmw_lane});

  always_comb begin
    lane_result[0] = lane_total[0];
    for (int i = 1; i < 4; i++) begin
      lane_result[i] = held[i];
    end
  end

  assign rmw_gradient = lane_result[rmw_lane];

  // Counted from the gradient op on ctl_in, the first snapshot read is loaded in cycle 2, a
  // snapshot reaches its lane 4 cycles after its read and the last feature's read-modify-write
  // ends 8 cycles after its last snapshot. A coefficient op that arrives GRADIENT_CYCLES after
  // the gradient op reaches the SRAM 2 cycles later, which must be after that last write.
  localparam int LAST_WRITE_CYCLE = 2 + NUM_SNAPSHOTS * NUM_FEATURES - 1 + 4 + 8;

  if (LAST_WRITE_CYCLE >= GRADIENT_CYCLES + 2) begin : g_phase_check
    $error("the gradient phase outlasts GRADIENT_CYCLES");
  end

endmodule
