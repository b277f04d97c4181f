diff --git a/design.json b/design.json
index 6588dc8..b490e4b 100644
--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
       "+test=phases",
       "+test=full_scale",
       "+test=adapt",
+      "+test=grad_peak",
       "+test=xcheck"
     ]
   },
diff --git a/rtl/eq_axi_slave.sv b/rtl/eq_axi_slave.sv
index b2b3dd1..fdb484c 100644
--- a/rtl/eq_axi_slave.sv
+++ b/rtl/eq_axi_slave.sv
@@ -36,6 +36,7 @@ module eq_axi_slave
   input  logic                 init_done,
   input  logic                 status_idle,
   input  logic [15:0]          blocks,
+  input  logic [GRADIENT_BITS-1:0] grad_peak,
 
   // configuration
   output logic                 adapt_en,
@@ -96,8 +97,8 @@ module eq_axi_slave
 
   // decode
   assign coef_hit = (word[11:10] == 2'b01) && (word[9:2] < 8'(NUM_COEF));
-  assign register_hit = (word[11:5] == '0) && (word[4:2] <= 3'd5);
-  assign writable = (word[4:2] != 3'd1) && (word[4:2] != 3'd5);
+  assign register_hit = (word[11:5] == '0) && (word[4:2] <= 3'd6);
+  assign writable = (word[4:2] != 3'd1) && (word[4:2] != 3'd5) && (word[4:2] != 3'd6);
   assign access_error = misaligned || !(coef_hit || register_hit) || (write && (!strobe_full || (register_hit && !writable)));
   assign launch = (state == DECODE) && coef_hit && !access_error && core_reset_n;
   assign answer_taken = answer_valid && (answer_tag == request_tag);
@@ -110,6 +111,7 @@ module eq_axi_slave
       3'd3: register_value = {28'd0, mu};
       3'd4: register_value = {29'd0, read_slice};
       3'd5: register_value = {16'd0, blocks};
+      3'd6: register_value = {(32 - GRADIENT_BITS)'(0), grad_peak};
       default: register_value = '0;
     endcase
   end
diff --git a/rtl/eq_cluster.sv b/rtl/eq_cluster.sv
index b7f7c0a..9c2c05b 100644
--- a/rtl/eq_cluster.sv
+++ b/rtl/eq_cluster.sv
@@ -72,6 +72,8 @@ module eq_cluster
   logic                              init_done;
   logic                              status_idle;
   logic [15:0]                       blocks;
+  logic [GRADIENT_BITS-1:0]          gradient;
+  logic [GRADIENT_BITS-1:0]          grad_peak;
 
   // crossing
   logic                              phase;
@@ -176,7 +178,8 @@ module eq_cluster
     .result_valid (result_valid),
     .result       (result),
     .step_valid   (step_valid),
-    .step         (step)
+    .step         (step),
+    .gradient     (gradient)
   );
 
   eq_update_ctrl u_update (
@@ -196,12 +199,14 @@ module eq_cluster
     .result_valid  (result_valid),
     .step_valid    (step_valid),
     .step          (step),
+    .gradient      (gradient),
     .block_mu      (block_mu),
     .ctl           (ctl),
     .bcast         (bcast),
     .init_done     (init_done),
     .idle          (status_idle),
-    .blocks        (blocks)
+    .blocks        (blocks),
+    .grad_peak     (grad_peak)
   );
 
   eq_axi_crossing u_crossing (
@@ -249,6 +254,7 @@ module eq_cluster
     .init_done        (init_done),
     .status_idle      (status_idle),
     .blocks           (blocks),
+    .grad_peak        (grad_peak),
     .adapt_en         (adapt_en),
     .stride           (stride),
     .mu               (mu),
diff --git a/rtl/eq_cluster_funnel.sv b/rtl/eq_cluster_funnel.sv
index b4e617f..983ba55 100644
--- a/rtl/eq_cluster_funnel.sv
+++ b/rtl/eq_cluster_funnel.sv
@@ -18,7 +18,8 @@ module eq_cluster_funnel
   output logic                   result_valid,
   output logic [COEF_BITS-1:0]   result,
   output logic                   step_valid,
-  output logic [COEF_BITS-1:0]   step
+  output logic [COEF_BITS-1:0]   step,
+  output logic signed [GRADIENT_BITS-1:0] gradient
 );
 
   localparam int HALF_BITS = PARTIAL_BITS + 2;
@@ -33,7 +34,6 @@ module eq_cluster_funnel
   logic signed [HALF_BITS-1:0]             low_half;
   logic signed [HALF_BITS-1:0]             high_half;
   logic                                    half_valid;
-  logic signed [GRADIENT_BITS-1:0]         gradient;
   logic signed [SHIFT_BITS-1:0]            shifted;
   logic                                    overflow;
   logic                                    funnel_enable;
diff --git a/rtl/eq_update_ctrl.sv b/rtl/eq_update_ctrl.sv
index d4c1528..0fd1eff 100644
--- a/rtl/eq_update_ctrl.sv
+++ b/rtl/eq_update_ctrl.sv
@@ -30,6 +30,7 @@ module eq_update_ctrl
   input  logic                 result_valid,
   input  logic                 step_valid,
   input  logic [COEF_BITS-1:0] step,
+  input  logic [GRADIENT_BITS-1:0] gradient,
   output logic [3:0]           block_mu,
 
   // centre register
@@ -39,7 +40,8 @@ module eq_update_ctrl
   // status
   output logic                 init_done,
   output logic                 idle,
-  output logic [15:0]          blocks
+  output logic [15:0]          blocks,
+  output logic [GRADIENT_BITS-1:0] grad_peak
 );
 
   // Cycles from a funnel or read at the slice's ctl_in to grad_valid at its grad_out
@@ -89,6 +91,13 @@ module eq_update_ctrl
   logic                   block_clk;
   logic                   bcast_enable;
   logic                   bcast_clk;
+  logic                   step_applied;
+  logic [GRADIENT_BITS-1:0] magnitude;
+  logic [GRADIENT_BITS-1:0] peak_next;
+  logic signed [GRADIENT_BITS:0] gradient_wide;
+  logic signed [GRADIENT_BITS:0] peak_wide;
+  logic                   larger;
+  logic [GRADIENT_BITS-1:0] block_peak;
 
   // step on the odd beat
   if ((SLICE_LATENCY + RETURN_STAGES) % 2 == 1) begin : g_step
@@ -249,6 +258,30 @@ module eq_update_ctrl
     apply_count <= apply_count_next;
   end
 
+  // Largest |G| of the block. A read result also passes the adder, so only an apply in the funnel
+  // phase counts. The negation of -2^21 is 2^21 in 22 unsigned bits. |G| > peak is taken as
+  // G > peak or G < -peak, so that the comparison need not wait for |G|.
+  assign step_applied = apply_valid && (state == FUNNEL);
+  assign magnitude = gradient[GRADIENT_BITS-1] ? -gradient : gradient;
+  assign gradient_wide = {gradient[GRADIENT_BITS-1], gradient};
+  assign peak_wide = {1'b0, block_peak};
+  assign larger = (gradient_wide > peak_wide) || (gradient_wide < -peak_wide);
+  assign peak_next = larger ? magnitude : block_peak;
+
+  // The peak registers run on the free clock, so that their flops join leaves of the clock tree.
+  // A gate of their own would clock them an ICG's delay after the other registers.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      block_peak <= '0;
+      grad_peak <= '0;
+    end else if (block_end) begin
+      block_peak <= '0;
+      grad_peak <= peak_next;
+    end else if (step_applied) begin
+      block_peak <= peak_next;
+    end
+  end
+
   // block parameters and count
   assign block_enable = block_start || block_end || !rst_n;
 
diff --git a/tb/eq_cluster_tb.sv b/tb/eq_cluster_tb.sv
index a83345b..3954aac 100644
--- a/tb/eq_cluster_tb.sv
+++ b/tb/eq_cluster_tb.sv
@@ -323,6 +323,20 @@ module eq_cluster_tb;
     blocks = int'(data[15:0]);
   endtask
 
+  task automatic read_peak(output int peak);
+    logic [31:0] data;
+    axi_read(ADDR_GRAD_PEAK, data);
+    if ($isunknown(data)) fail($sformatf("GRAD_PEAK read 0x%08h", data));
+    else if (data[31:22] !== 10'h0) fail($sformatf("GRAD_PEAK unused bits read 0x%03h", data[31:22]));
+    peak = int'(data[21:0]);
+  endtask
+
+  task automatic check_peak(int expected, string what);
+    int peak;
+    read_peak(peak);
+    if (peak != expected) fail($sformatf("GRAD_PEAK %s: 0x%06h, expected 0x%06h", what, peak, expected));
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // update interval from BLOCKS
   //
@@ -332,6 +346,7 @@ module eq_cluster_tb;
 
   longint rise_low [32];
   longint rise_high [32];
+  int peak_seen [32];
   int rises = 0;
 
   task automatic poll_blocks(int target, longint limit);
@@ -362,6 +377,7 @@ module eq_cluster_tb;
           rise_high[rises] = accepted;
         end
         note($sformatf("BLOCKS = %0d (rise between cycles %0d and %0d)", data[15:0], last_accepted, accepted));
+        if (rises < 32) read_peak(peak_seen[rises]);
         rises++;
         last = int'(data[15:0]);
       end
@@ -389,6 +405,121 @@ module eq_cluster_tb;
                    interval, low, high));
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // update blocks on the model's stream
+  //
+  // The model's tables give the first block after a known start. Later blocks of a run start one
+  // block length T after the one before, and T is fixed by the design, so the bench runs the
+  // blocks itself for every T that the BLOCKS rises allow, and a run passes when one T gives every
+  // GRAD_PEAK read and the coefficients read at the end. Word n counts from word 0 of the table's
+  // first pass, as the model's w0 does.
+
+  function automatic logic [191:0] stream_word(longint n);
+    return n < 0 ? '0 : u_stream.table_in[n % u_stream.table_length];
+  endfunction
+
+  // One block as the specification gives it; returns GRAD_PEAK after it
+  function automatic int table_block(longint first, int stride, int mu, logic [31:0] start [NUM_COEF],
+                                     output logic [31:0] result [NUM_COEF]);
+    tap_set_t taps;
+    int partial [8][NUM_COEF];
+    int feature [8][NUM_FEATURES];
+    int error [8][4];
+    longint gradient;
+    longint step;
+    int peak;
+
+    for (int c = 0; c < NUM_COEF; c++) taps[c] = tap_of(start[c]);
+    for (int k = 0; k < 8; k++)
+      for (int c = 0; c < NUM_COEF; c++) partial[k][c] = 0;
+    for (int a = 0; a < 128; a++) begin
+      longint n;
+      n = first + longint'(stride) * a;
+      word_errors(stream_word(n - 1), stream_word(n), taps, feature, error);
+      for (int k = 0; k < 8; k++)
+        for (int f = 0; f < NUM_FEATURES; f++)
+          for (int i = 0; i < 4; i++) partial[k][4 * f + i] += error[k][i] * feature[k][f];
+    end
+
+    peak = 0;
+    for (int c = 0; c < NUM_COEF; c++) begin
+      gradient = 0;
+      for (int k = 0; k < 8; k++) gradient += wrap(partial[k][c], 19);
+      gradient = wrap(gradient, 22);
+      if (magnitude(gradient) > peak) peak = int'(magnitude(gradient));
+      step = saturate(gradient * (longint'(1) << mu), 32);
+      result[c] = 32'(saturate(longint'($signed(start[c])) - step, 32));
+    end
+    return peak;
+  endfunction
+
+  // Blocks first to first + count - 1 of a run; stride[b] and first[b] place block b
+  function automatic void run_blocks(logic [31:0] start [NUM_COEF], longint first [32], int stride [32],
+                                     int from, int count, int mu, output int peaks [32],
+                                     output logic [31:0] result [NUM_COEF]);
+    logic [31:0] values [NUM_COEF];
+    values = start;
+    for (int b = from; b < from + count; b++) begin
+      peaks[b] = table_block(first[b], stride[b], mu, values, result);
+      values = result;
+    end
+    result = values;
+  endfunction
+
+  function automatic bit same_set(logic [31:0] a [NUM_COEF], logic [31:0] b [NUM_COEF]);
+    for (int c = 0; c < NUM_COEF; c++) if (a[c] !== b[c]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit same_peaks(int a [32], int b [32], int from, int count);
+    for (int i = from; i < from + count; i++) if (a[i] != b[i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic load_peaks(string file, int count, output logic [31:0] peaks [64]);
+    for (int i = 0; i < 64; i++) peaks[i] = UNREAD;
+    $readmemh({CASES, file}, peaks, 0, count - 1);
+    if (peaks[0] === UNREAD || peaks[count - 1] === UNREAD)
+      fail($sformatf("%s: missing or shorter than %0d lines", file, count));
+  endtask
+
+  // GRAD_PEAK after a first block whose row the coefficients matched
+  task automatic check_row_peak(string file, int w0, string what);
+    logic [31:0] peaks [64];
+    load_peaks(file, ROW_COUNT, peaks);
+    if (w0 >= ROW_FIRST && w0 < ROW_FIRST + ROW_COUNT) check_peak(int'(peaks[w0 - ROW_FIRST]), what);
+  endtask
+
+  // The bench's own block against a row of the model's first-block table and its peak
+  task automatic check_bench_block(string file, string peak_file, int w0, int stride, int mu,
+                                   logic [31:0] start [NUM_COEF]);
+    logic [31:0] rows [ROW_COUNT * NUM_COEF];
+    logic [31:0] peaks [64];
+    logic [31:0] result [NUM_COEF];
+    int peak;
+    int row;
+
+    row = w0 - ROW_FIRST;
+    if (row < 0 || row >= ROW_COUNT) return;
+    for (int i = 0; i < ROW_COUNT * NUM_COEF; i++) rows[i] = UNREAD;
+    $readmemh({CASES, file}, rows);
+    load_peaks(peak_file, ROW_COUNT, peaks);
+    peak = table_block(w0, stride, mu, start, result);
+    if (peak != int'(peaks[row]))
+      fail($sformatf("bench's own block at w0 = %0d peaks at 0x%06h, %s holds 0x%06h", w0, peak, peak_file, peaks[row]));
+    for (int c = 0; c < NUM_COEF; c++)
+      if (result[c] !== rows[NUM_COEF * row + c]) begin
+        fail($sformatf("bench's own block at w0 = %0d differs from %s in COEF[%0d]", w0, file, c));
+        return;
+      end
+  endtask
+
+  function automatic string peak_list(int peaks [32], int count);
+    string text = "";
+    for (int b = 0; b < count; b++) text = {text, $sformatf(" %06h", peaks[b])};
+    return text;
+  endfunction
+
   // ------------------------------------------------------------------------------------------
   // resets
 
@@ -424,6 +555,7 @@ module eq_cluster_tb;
     u_stream.x_check = 1'b1;
     check_registers(0, 0, 8, 0);
     check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
   endtask
 
   // The port waits for the coefficient initialization after a core reset, but not much longer
@@ -527,6 +659,10 @@ module eq_cluster_tb;
         watchdog_cycles = 20_000;
         test_xcheck();
       end
+      "grad_peak": begin
+        watchdog_cycles = 80_000;
+        test_grad_peak();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -643,6 +779,7 @@ module eq_cluster_tb;
     axi_write(ADDR_CTRL, 0);
     wait_status(1'b1, 4_000);
     read_all_coefficients(values);
+    workload_peaks(values, low, high);
     between_edges();
     set_taps(values);
     u_stream.expect_mode = EXPECT_TAPS;
@@ -658,6 +795,52 @@ module eq_cluster_tb;
     $display("FIGURE samples_per_cycle %0d", samples_per_cycle);
   endtask
 
+  // GRAD_PEAK after each block of the workload. The first block's peak gives the rows of the model's
+  // table that it can be, and the bounds of the BLOCKS rises the block lengths.
+  task automatic workload_peaks(logic [31:0] values [NUM_COEF], real low, real high);
+    logic [31:0] model_peaks [64];
+    logic [31:0] defaults [NUM_COEF];
+    logic [31:0] result [NUM_COEF];
+    longint first [32];
+    int stride [32];
+    int peaks [32];
+    int blocks;
+    int rows;
+    int fits;
+
+    read_blocks(blocks);
+    if (blocks != 5) begin
+      fail($sformatf("BLOCKS = %0d after the workload, expected 5", blocks));
+      return;
+    end
+    read_peak(peak_seen[4]);
+    load_peaks("peak_s1_mu8.hex", ROW_COUNT, model_peaks);
+    for (int c = 0; c < NUM_COEF; c++) defaults[c] = default_coef(c);
+
+    rows = 0;
+    fits = 0;
+    for (int r = 0; r < ROW_COUNT; r++) begin
+      if (int'(model_peaks[r]) != peak_seen[0]) continue;
+      rows++;
+      for (int length = int'($ceil(low)); length <= int'($floor(high)); length++) begin
+        for (int b = 0; b < blocks; b++) begin
+          first[b] = ROW_FIRST + r + longint'(b) * length;
+          stride[b] = 1;
+        end
+        run_blocks(defaults, first, stride, 0, blocks, 8, peaks, result);
+        if (same_peaks(peaks, peak_seen, 0, blocks) && same_set(result, values)) begin
+          fits++;
+          note($sformatf("GRAD_PEAK and coefficients of the workload's blocks match w0 = %0d, T = %0d", ROW_FIRST + r,
+                         length));
+          check_bench_block("adapt_s1_mu8.hex", "peak_s1_mu8.hex", ROW_FIRST + r, 1, 8, defaults);
+        end
+      end
+    end
+    if (rows == 0) fail($sformatf("GRAD_PEAK after the first block, 0x%06h, is in no row of peak_s1_mu8.hex", peak_seen[0]));
+    else if (fits == 0)
+      fail($sformatf("GRAD_PEAK after the workload's blocks,%s, or its coefficients match no w0 and T", peak_list(peak_seen, blocks)));
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // stride64: update interval at S = 64, and a stride change that waits for the next block
 
@@ -700,9 +883,59 @@ module eq_cluster_tb;
     if (long_interval > 12_000)
       fail($sformatf("update interval at S = 64 is %0d cycles, limit 12000", long_interval));
     wait_status(1'b1, 4_000);
+    stride64_peaks(w0, long_low, long_high, short_low, short_high);
     $display("FIGURE update_cycles_s64 %0d", long_interval);
   endtask
 
+  // GRAD_PEAK after the three blocks at S = 64 and the three at S = 1 that follow, with the block
+  // lengths of the BLOCKS rises
+  task automatic stride64_peaks(int w0, real long_low, real long_high, real short_low, real short_high);
+    logic [31:0] defaults [NUM_COEF];
+    logic [31:0] values [NUM_COEF];
+    logic [31:0] middle [NUM_COEF];
+    logic [31:0] result [NUM_COEF];
+    longint first [32];
+    int stride [32];
+    int peaks [32];
+    int blocks;
+    int fits;
+
+    read_blocks(blocks);
+    if (blocks != 6) begin
+      fail($sformatf("BLOCKS = %0d after the stride change, expected 6", blocks));
+      return;
+    end
+    read_peak(peak_seen[5]);
+    read_all_coefficients(values);
+    for (int c = 0; c < NUM_COEF; c++) defaults[c] = default_coef(c);
+    check_bench_block("adapt_s64_mu8.hex", "peak_s64_mu8.hex", w0, 64, 8, defaults);
+
+    fits = 0;
+    for (int long_length = int'($ceil(long_low)); long_length <= int'($floor(long_high)); long_length++) begin
+      for (int b = 0; b < 4; b++) begin
+        first[b] = w0 + longint'(b) * long_length;
+        stride[b] = b < 3 ? 64 : 1;
+      end
+      run_blocks(defaults, first, stride, 0, 4, 8, peaks, middle);
+      if (!same_peaks(peaks, peak_seen, 0, 4)) continue;
+      for (int short_length = int'($ceil(short_low)); short_length <= int'($floor(short_high)); short_length++) begin
+        for (int b = 4; b < 6; b++) begin
+          first[b] = first[3] + longint'(b - 3) * short_length;
+          stride[b] = 1;
+        end
+        run_blocks(middle, first, stride, 4, 2, 8, peaks, result);
+        if (same_peaks(peaks, peak_seen, 4, 2) && same_set(result, values)) begin
+          fits++;
+          note($sformatf("GRAD_PEAK and coefficients of the six blocks match T = %0d at S = 64 and %0d at S = 1",
+                         long_length, short_length));
+        end
+      end
+    end
+    if (fits == 0)
+      fail($sformatf("GRAD_PEAK after the blocks at S = 64 and 1,%s, or the coefficients match no block lengths",
+                     peak_list(peak_seen, blocks)));
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // adapt: one block from the defaults against the model
 
@@ -737,6 +970,7 @@ module eq_cluster_tb;
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after one block", blocks));
     read_all_coefficients(values);
     match_table("adapt_s1_mu8.hex", values, w0);
+    check_row_peak("peak_s1_mu8.hex", w0, "after the first block");
     if (waited_value !== values[probe])
       fail($sformatf("COEF[%0d] read in the gradient phase returned 0x%08h, after the update 0x%08h", probe,
                      waited_value, values[probe]));
@@ -757,12 +991,11 @@ module eq_cluster_tb;
     set_taps(values);
     u_stream.expect_mode = EXPECT_TAPS;
     wait_cycles(600);
-    cross_term_benefit();
+    cross_term_benefit(values, w0 - enable_word);
   endtask
 
   // Slicer error over one stream period, measured on eq_out with the taps read back
-  task automatic measure_error(output real error);
-    logic [31:0] values [NUM_COEF];
+  task automatic measure_error(output real error, output logic [31:0] values [NUM_COEF]);
     read_all_coefficients(values);
     between_edges();
     set_taps(values);
@@ -780,13 +1013,27 @@ module eq_cluster_tb;
 
   // On the model's stream, with its beat terms, eight blocks from the defaults leave a clearly
   // lower slicer error with cross terms than with the cross weights held at zero. The model
-  // gives about 0.3 and 0.55 of the starting error for the two cases at MU = 9.
-  task automatic cross_term_benefit();
+  // gives about 0.3 and 0.55 of the starting error for the two cases at MU = 9. Snapshot 0 of a
+  // block started by a CTRL write lies lead words after the word on sample_in at the write.
+  task automatic cross_term_benefit(logic [31:0] adapted [NUM_COEF], int lead);
     tap_set_t start;
     real error_start;
     real error_cross;
     real error_frozen;
     int blocks;
+    logic [31:0] values [NUM_COEF];
+    logic [31:0] current [NUM_COEF];
+    logic [31:0] result [NUM_COEF];
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    longint start_word;
+    int first_rise;
+    int interval;
+    real low;
+    real high;
+    int expected;
 
     for (int c = 0; c < NUM_COEF; c++) start[c] = tap_of(default_coef(c));
     error_start = stream_error(start);
@@ -795,11 +1042,16 @@ module eq_cluster_tb;
     between_edges();
     u_stream.expect_mode = EXPECT_NONE;
     axi_write(ADDR_MU, 9);
-    axi_write(ADDR_CTRL, 1);
+    u_axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, done, accepted, answered);
+    if (!done || resp !== OKAY) fail($sformatf("CTRL write setting ADAPT_EN: done %0d, %s", done, resp_name(resp)));
+    start_word = accepted - u_stream.table_start_cycle + lead;
+    first_rise = rises;
     poll_blocks(8, 8 * 3_000);
     axi_write(ADDR_CTRL, 0);
     wait_status(1'b1, 4_000);
-    measure_error(error_cross);
+    measure_error(error_cross, values);
+    block_interval(first_rise, rises - 1, interval, low, high);
+    back_to_back_peaks(adapted, values, start_word, first_rise, low, high);
 
     // cross weights returned to zero after every block
     between_edges();
@@ -808,16 +1060,23 @@ module eq_cluster_tb;
     wait_cycles(16);
     release_resets();
     wait_status(1'b1, 400);
+    check_peak(0, "after rst_n");
+    for (int c = 0; c < NUM_COEF; c++) current[c] = default_coef(c);
     for (int block = 0; block < 8; block++) begin
-      axi_write(ADDR_CTRL, 1);
+      u_axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, done, accepted, answered);
+      if (!done || resp !== OKAY) fail($sformatf("CTRL write setting ADAPT_EN: done %0d, %s", done, resp_name(resp)));
+      expected = table_block(accepted - u_stream.table_start_cycle + lead, 1, 9, current, result);
       wait_status(1'b0, 200);
       axi_write(ADDR_CTRL, 0);
       wait_status(1'b1, 4_000);
+      check_peak(expected, $sformatf("after single block %0d without cross terms", block));
       for (int c = 48; c < NUM_COEF; c++) coef_write(c, 0);
+      for (int c = 0; c < NUM_COEF; c++) current[c] = c < 48 ? result[c] : 32'h0;
     end
     read_blocks(blocks);
     if (blocks != 8) fail($sformatf("BLOCKS = %0d after eight single blocks", blocks));
-    measure_error(error_frozen);
+    measure_error(error_frozen, values);
+    if (!same_set(values, current)) fail("coefficients after the eight single blocks differ from the bench's blocks");
 
     note($sformatf("slicer MSE: defaults %.1f, eight blocks %.1f, eight blocks without cross terms %.1f",
                    error_start, error_cross, error_frozen));
@@ -825,6 +1084,45 @@ module eq_cluster_tb;
     if (!(error_cross < 0.8 * error_frozen)) fail("cross terms did not lower the slicer error as the model predicts");
   endtask
 
+  // GRAD_PEAK after each block of a back-to-back run at S = 1 and MU = 9 on the model's stream,
+  // polled from the rise first_rise on, and the coefficients read after its last block
+  task automatic back_to_back_peaks(logic [31:0] start [NUM_COEF], logic [31:0] values [NUM_COEF],
+                                    longint start_word, int first_rise, real low, real high);
+    logic [31:0] result [NUM_COEF];
+    longint first [32];
+    int stride [32];
+    int peaks [32];
+    int seen [32];
+    int blocks;
+    int count;
+    int fits;
+
+    read_blocks(blocks);
+    count = blocks - 1;
+    if (count != rises - first_rise + 1 || count > 32) begin
+      fail($sformatf("BLOCKS = %0d after %0d rises of a back-to-back run", blocks, rises - first_rise));
+      return;
+    end
+    for (int b = 0; b < count - 1; b++) seen[b] = peak_seen[first_rise + b];
+    read_peak(seen[count - 1]);
+
+    fits = 0;
+    for (int length = int'($ceil(low)); length <= int'($floor(high)); length++) begin
+      for (int b = 0; b < count; b++) begin
+        first[b] = start_word + longint'(b) * length;
+        stride[b] = 1;
+      end
+      run_blocks(start, first, stride, 0, count, 9, peaks, result);
+      if (same_peaks(peaks, seen, 0, count) && same_set(result, values)) begin
+        fits++;
+        note($sformatf("GRAD_PEAK and coefficients of %0d blocks at MU = 9 match T = %0d", count, length));
+      end
+    end
+    if (fits == 0)
+      fail($sformatf("GRAD_PEAK after the blocks at MU = 9,%s, or the coefficients match no block length",
+                     peak_list(seen, count)));
+  endtask
+
   function automatic real stream_error(tap_set_t taps);
     real total;
     logic [255:0] outputs;
@@ -848,9 +1146,11 @@ module eq_cluster_tb;
     logic [31:0] random_set [NUM_COEF];
     logic [31:0] start [NUM_COEF];
     logic [31:0] row [NUM_COEF];
+    logic [31:0] saturation_peaks [64];
 
     power_on();
     error_responses();
+    load_peaks("peak_sat.hex", 2, saturation_peaks);
 
     // full-scale taps, read back from every slice
     load_coefficients("coef_full.hex", full);
@@ -892,6 +1192,7 @@ module eq_cluster_tb;
       wait_status(1'b0, 200);
       axi_write(ADDR_CTRL, 0);
       wait_status(1'b1, 4_000);
+      check_peak(int'(saturation_peaks[run]), $sformatf("after the block from coef_sat.hex at MU = %0d", mu));
       table_row("adapt_sat.hex", run, row);
       for (int slice = 0; slice < 8; slice++) begin
         axi_write(ADDR_READ_SLICE, slice);
@@ -917,6 +1218,7 @@ module eq_cluster_tb;
   task automatic random_block();
     logic [31:0] values [NUM_COEF];
     logic [31:0] others [NUM_COEF];
+    logic [31:0] start [NUM_COEF];
     int w0;
 
     // the stream dates the new start of the table only once its word 0 is out
@@ -927,6 +1229,9 @@ module eq_cluster_tb;
     wait_status(1'b1, 4_000);
     read_all_coefficients(values);
     match_table("adapt_random_s1_mu8.hex", values, w0);
+    check_row_peak("peak_random_s1_mu8.hex", w0, "after a block from the random set");
+    load_coefficients("coef_random.hex", start);
+    check_bench_block("adapt_random_s1_mu8.hex", "peak_random_s1_mu8.hex", w0, 1, 8, start);
     for (int slice = 1; slice < 8; slice++) begin
       axi_write(ADDR_READ_SLICE, slice);
       read_all_coefficients(others);
@@ -956,6 +1261,7 @@ module eq_cluster_tb;
     int pair_a [6] = '{0, 2, 0, 1, 0, 1};
     int pair_b [6] = '{1, 3, 2, 3, 3, 2};
     tap_set_t taps;
+    int peak;
 
     for (int k = 0; k < 8; k++)
       for (int c = 0; c < 4; c++) word[24 * k + 6 * c +: 6] = 6'(x[c]);
@@ -971,6 +1277,7 @@ module eq_cluster_tb;
     end
     for (int f = 0; f < 12; f++) feature[f] = x[f % 4];
     for (int m = 0; m < NUM_CROSS; m++) feature[12 + m] = (x[pair_a[m]] * x[pair_b[m]]) >>> 5;
+    peak = 0;
     for (int f = 0; f < NUM_FEATURES; f++)
       for (int i = 0; i < 4; i++) begin
         longint partial;
@@ -978,6 +1285,7 @@ module eq_cluster_tb;
         longint step;
         partial = wrap(128 * error[i] * feature[f], 19);
         gradient = wrap(8 * partial, 22);
+        if (magnitude(gradient) > peak) peak = int'(magnitude(gradient));
         step = saturate(gradient * 256, 32);
         expected[4 * f + i] = 32'(saturate(longint'($signed(defaults[4 * f + i])) - step, 32));
       end
@@ -994,6 +1302,7 @@ module eq_cluster_tb;
     axi_write(ADDR_CTRL, 0);
     axi_write(ADDR_MU, 2);
     wait_status(1'b1, 4_000);
+    check_peak(peak, "after one block on a constant word");
     compare_coefficients("one block on a constant word", expected);
     between_edges();
     set_taps(expected);
@@ -1015,7 +1324,7 @@ module eq_cluster_tb;
 
   task automatic error_responses();
     logic [31:0] data;
-    logic [11:0] unlisted [8] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
+    logic [11:0] unlisted [8] = '{12'h020, 12'h01C, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
     logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h007, 12'h00B, 12'h401, 12'h47E};
 
     // reads
@@ -1037,9 +1346,12 @@ module eq_cluster_tb;
     axi_write(coef_addr(3), 32'h1234_5678, SLVERR, 4'b1000);
     axi_write(ADDR_STATUS, 32'h0, SLVERR);
     axi_write(ADDR_BLOCKS, 32'h0000_1234, SLVERR);
+    axi_write(ADDR_GRAD_PEAK, 32'hFFFF_FFFF, SLVERR);
+    axi_write(ADDR_GRAD_PEAK, 32'h0000_0001, SLVERR, 4'b0001);
     check_registers(0, 0, 8, 0);
     check_read(ADDR_STATUS, 1);
     check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
     coef_check(16, default_coef(16));
     coef_check(3, default_coef(3));
 
@@ -1234,6 +1546,7 @@ module eq_cluster_tb;
     // end of the first block, which dates the next ones
     poll_blocks(1, 8_000);
     block_estimate = rise_high[0] - enable_cycle;
+    if (peak_seen[0] != 0) fail($sformatf("GRAD_PEAK 0x%06h after a block without errors", peak_seen[0]));
 
     // gradient phase of the second block: the read waits, the write is refused
     while (cycle < rise_high[0] + 128 * 16 + 1_000) wait_cycles(1);
@@ -1253,6 +1566,7 @@ module eq_cluster_tb;
     while (cycle < rise_high[0] + block_estimate + 300) wait_cycles(1);
     axi_write(ADDR_CTRL, 0);
     check_read(ADDR_STATUS, 0);
+    check_peak(0, "after the second block without errors");
     coef_write(35, 32'h0000_0BAD, SLVERR);
 
     // funnel and apply at the end of the third block
@@ -1264,6 +1578,7 @@ module eq_cluster_tb;
     wait_status(1'b1, 4_000);
     read_blocks(blocks);
     if (blocks != 3) fail($sformatf("BLOCKS = %0d after three blocks", blocks));
+    check_peak(0, "after three blocks without errors");
     coef_write(38, mark_of(38, 5));
     coef_check(38, mark_of(38, 5));
     for (int c = 0; c < NUM_COEF; c++) coef_check(c, c == 38 ? mark_of(38, 5) : mark_of(c, 1));
@@ -1313,8 +1628,10 @@ module eq_cluster_tb;
     // two block ends
     wait_cycles(200);
     waiting_read(3, first_end);
+    check_peak(0, "after a block without errors");
     wait_cycles(1_000);
     waiting_read(4, second_end);
+    check_peak(0, "after a block without errors");
     length = second_end - first_end;
     note($sformatf("back-to-back blocks at S = 1 take %0d cycles", length));
     if (length < 128 + GRADIENT_CYCLES || length > 12_000)
@@ -1334,10 +1651,12 @@ module eq_cluster_tb;
       if (data !== mark_of(read_index, 1))
         fail($sformatf("offset %0d at a block end: COEF[%0d] behind a refused COEF[%0d] write: 0x%08h, expected 0x%08h",
                        offset, read_index, write_index, data, mark_of(read_index, 1)));
+      check_peak(0, $sformatf("after the block of offset %0d", offset));
     end
 
     axi_write(ADDR_CTRL, 0);
     wait_status(1'b1, 4_000);
+    check_peak(0, "after the blocks without errors");
     for (int c = 0; c < NUM_COEF; c++) coef_check(c, mark_of(c, 1));
   endtask
 
@@ -1449,6 +1768,7 @@ module eq_cluster_tb;
     // adaptation off, other registers kept, coefficients initialized
     check_registers(0, 2, 6, 3);
     check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
     check_read(ADDR_STATUS, 1);
     check_defaults(3);
     check_defaults(0);
@@ -1497,6 +1817,8 @@ module eq_cluster_tb;
     // the last written coefficient and the defaults, read from slice 3
     for (int c = 0; c < NUM_COEF; c++)
       coef_check(c, c == WRITE_BACK_LAST % NUM_COEF ? mark_of(c, 7) : default_coef(c));
+    check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
   endtask
 
   task automatic test_axi_reset();
@@ -1574,6 +1896,7 @@ module eq_cluster_tb;
     wait_status(1'b1, 4_000);
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after the block that ran through axi_rst_n", blocks));
+    check_peak(0, "after a block without errors");
     wait_cycles(3_000);
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d: a block started after axi_rst_n cleared ADAPT_EN", blocks));
@@ -1604,6 +1927,7 @@ module eq_cluster_tb;
       fail($sformatf("COEF write after axi_rst_n, controller idle: done %0d, %s", late_done, resp_name(late_resp)));
     coef_check(16, mark_of(16, 2));
     check_read(ADDR_BLOCKS, 1);
+    check_read(ADDR_GRAD_PEAK, 0);
   endtask
 
   task automatic test_both_resets();
@@ -1662,6 +1986,7 @@ module eq_cluster_tb;
 
     check_registers(0, 0, 8, 0);
     check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
     check_read(ADDR_STATUS, 1);
     check_defaults(0);
     check_defaults(5);
@@ -1798,6 +2123,270 @@ module eq_cluster_tb;
     end
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // grad_peak: GRAD_PEAK after blocks on one repeated word, from the model's cases: each extreme
+  // of G, a peak below the one before, the peak at the first and at the last step alone, COEF
+  // reads during a block, reads around the ends of back-to-back blocks, and both resets
+
+  localparam int PEAK_CASES = 7;
+  localparam int RUN_BLOCKS = 12;
+  localparam int CASE_MU = 8;
+  localparam int RUN_MU = 9;
+  localparam int READ_STRIDE = 16;
+
+  logic [191:0] case_words [PEAK_CASES];
+  logic [31:0] case_starts [PEAK_CASES * NUM_COEF];
+  logic [31:0] case_peaks [64];
+  logic [31:0] run_peaks [64];
+
+  task automatic load_peak_cases();
+    for (int n = 0; n < PEAK_CASES; n++) case_words[n] = {6{UNREAD}};
+    for (int i = 0; i < PEAK_CASES * NUM_COEF; i++) case_starts[i] = UNREAD;
+    $readmemh({CASES, "stream_peak.hex"}, case_words);
+    $readmemh({CASES, "coef_peak.hex"}, case_starts);
+    if (case_words[PEAK_CASES - 1] === {6{UNREAD}} || case_starts[PEAK_CASES * NUM_COEF - 1] === UNREAD)
+      fail($sformatf("stream_peak.hex or coef_peak.hex: fewer than %0d cases", PEAK_CASES));
+    load_peaks("peak_cases.hex", PEAK_CASES, case_peaks);
+    load_peaks("peak_run.hex", RUN_BLOCKS, run_peaks);
+  endtask
+
+  function automatic void case_set(logic [31:0] rows [PEAK_CASES * NUM_COEF], int index,
+                                   output logic [31:0] values [NUM_COEF]);
+    for (int c = 0; c < NUM_COEF; c++) values[c] = rows[NUM_COEF * index + c];
+  endfunction
+
+  // The case's start set and word, driven until the pipeline holds nothing else
+  task automatic start_case(int index, int stride, int mu);
+    logic [31:0] start [NUM_COEF];
+    case_set(case_starts, index, start);
+    between_edges();
+    u_stream.expect_mode = EXPECT_NONE;
+    write_coefficients(start);
+    axi_write(ADDR_STRIDE, stride - 1);
+    axi_write(ADDR_MU, mu);
+    between_edges();
+    u_stream.table_in[0] = case_words[index];
+    u_stream.table_length = 1;
+    start_table(EXPECT_NONE);
+    wait_cycles(20);
+  endtask
+
+  // One block of a case, with ADAPT_EN cleared while it captures. Every snapshot is alike, so the
+  // bench's own block gives the coefficients after it, and must give the model's peak.
+  task automatic peak_case(int index, int old_peak);
+    logic [31:0] start [NUM_COEF];
+    logic [31:0] expected [NUM_COEF];
+    logic [31:0] data;
+    longint taken;
+    longint enabled;
+    int reads;
+
+    case_set(case_starts, index, start);
+    start_case(index, index == 3 ? READ_STRIDE : 1, CASE_MU);
+    if (table_block(ROW_FIRST, 1, CASE_MU, start, expected) != int'(case_peaks[index]))
+      fail($sformatf("bench's own block of case %0d differs from peak_cases.hex", index));
+    axi_write(ADDR_CTRL, 1);
+    enabled = cycle;
+    wait_status(1'b0, 200);
+    axi_write(ADDR_CTRL, 0);
+    check_peak(old_peak, $sformatf("while the block of case %0d runs", index));
+
+    // COEF reads while the block captures, each answered without waiting, and one that waits
+    // for the end of the block
+    if (index == 3) begin
+      reads = 0;
+      while (cycle < enabled + 128 * READ_STRIDE - 400) begin
+        coef_read(reads % NUM_COEF, data, COEF_IDLE_LIMIT, taken);
+        if (data !== start[reads % NUM_COEF])
+          fail($sformatf("COEF[%0d] read during capture: 0x%08h, expected 0x%08h", reads % NUM_COEF, data,
+                         start[reads % NUM_COEF]));
+        reads++;
+      end
+      note($sformatf("%0d COEF reads during the capture of case 3", reads));
+      check_peak(old_peak, "after COEF reads during capture");
+      while (cycle < enabled + 128 * READ_STRIDE + 300) wait_cycles(1);
+      coef_read(1, data, COEF_WAIT_LIMIT, taken);
+      if (taken <= COEF_IDLE_LIMIT) fail("COEF read in the gradient phase of case 3 did not wait");
+      if (data !== expected[1]) fail($sformatf("COEF[1] read after case 3: 0x%08h, expected 0x%08h", data, expected[1]));
+    end
+
+    wait_status(1'b1, 12_000);
+    check_peak(int'(case_peaks[index]), $sformatf("after case %0d", index));
+    compare_coefficients($sformatf("after case %0d", index), expected);
+
+    // reads between blocks pass the adder too, and a write is refused
+    for (int c = 0; c < 8; c++) coef_check(c, expected[c]);
+    axi_write(ADDR_GRAD_PEAK, 32'h0000_0000, SLVERR);
+    check_peak(int'(case_peaks[index]), $sformatf("after case %0d, COEF reads and a refused write", index));
+  endtask
+
+  // A COEF read in the gradient phase, answered a fixed time after the end of the block
+  task automatic waiting_answer(output longint answered);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    u_axi.read(coef_addr(0), data, resp, done, accepted, answered);
+    if (!done || resp !== OKAY) fail($sformatf("COEF read in a block: done %0d, %s", done, resp_name(resp)));
+    if (answered - accepted <= COEF_IDLE_LIMIT) fail("COEF read in the gradient phase did not wait");
+  endtask
+
+  // Case 0 back to back at MU = 9, whose peak changes at every block end. Two waiting reads give
+  // the block length. GRAD_PEAK is then polled across four more block ends, each poll starting two
+  // cycles later against the end than the one before, so that together they read it at every
+  // axi_clk edge around an end: old values, then new ones, and nothing else.
+  task automatic peak_run();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    longint first_end;
+    longint second_end;
+    longint length;
+    longint end_estimate;
+    longint last_old;
+    longint first_new;
+    longint latest_old;
+    longint earliest_new;
+    int blocks_before;
+    int blocks;
+    int old_peak;
+    int new_peak;
+    int olds;
+    int news;
+
+    start_case(0, 1, RUN_MU);
+    read_blocks(blocks_before);
+    axi_write(ADDR_CTRL, 1);
+
+    wait_cycles(300);
+    waiting_answer(first_end);
+    check_peak(int'(run_peaks[0]), "after block 1 of the run");
+    wait_cycles(300);
+    waiting_answer(second_end);
+    check_peak(int'(run_peaks[1]), "after block 2 of the run");
+    length = second_end - first_end;
+    note($sformatf("back-to-back blocks of the run take %0d cycles", length));
+
+    latest_old = -1;
+    earliest_new = 1 << 30;
+    for (int block = 2; block < 6; block++) begin
+      old_peak = int'(run_peaks[block - 1]);
+      new_peak = int'(run_peaks[block]);
+      end_estimate = second_end + (block - 1) * length;
+      while (cycle < end_estimate - 48 + 2 * (block - 2)) wait_cycles(1);
+      olds = 0;
+      news = 0;
+      last_old = -1;
+      first_new = -1;
+      while (cycle < end_estimate + 24) begin
+        u_axi.read(ADDR_GRAD_PEAK, data, resp, done, accepted, answered);
+        if (!done || resp !== OKAY) fail($sformatf("GRAD_PEAK read at a block end: done %0d, %s", done, resp_name(resp)));
+        else if (data === 32'(new_peak)) begin
+          news++;
+          if (first_new < 0) first_new = accepted;
+        end else if (data === 32'(old_peak)) begin
+          olds++;
+          last_old = accepted;
+          if (news > 0) fail($sformatf("GRAD_PEAK back at 0x%06h after 0x%06h at the end of block %0d", old_peak,
+                                       new_peak, block + 1));
+        end else
+          fail($sformatf("GRAD_PEAK 0x%08h at the end of block %0d, expected 0x%06h or 0x%06h", data, block + 1,
+                         old_peak, new_peak));
+      end
+      if (olds == 0 || news == 0)
+        fail($sformatf("GRAD_PEAK polls at the end of block %0d: %0d old and %0d new values", block + 1, olds, news));
+      else begin
+        note($sformatf("GRAD_PEAK at the end of block %0d: old up to the read accepted in cycle %0d, new from cycle %0d",
+                       block + 1, last_old, first_new));
+        if (last_old - (block - 1) * length > latest_old) latest_old = last_old - (block - 1) * length;
+        if (first_new - (block - 1) * length < earliest_new) earliest_new = first_new - (block - 1) * length;
+      end
+    end
+
+    // Counted back to one block end, the last old and the first new value must lie at most one
+    // axi_clk cycle apart, so that one of the reads was taken in the cycle in which a block ended
+    if (earliest_new - latest_old > 2 || earliest_new < latest_old)
+      fail($sformatf("GRAD_PEAK reads around the block ends: last old and first new value %0d cycles apart",
+                     earliest_new - latest_old));
+
+    axi_write(ADDR_CTRL, 0);
+    wait_status(1'b1, 4_000);
+    read_blocks(blocks);
+    if (blocks - blocks_before < 7 || blocks - blocks_before > RUN_BLOCKS)
+      fail($sformatf("%0d blocks in the run, expected 7", blocks - blocks_before));
+    else check_peak(int'(run_peaks[blocks - blocks_before - 1]), "after the last block of the run");
+  endtask
+
+  task automatic test_grad_peak();
+    logic [31:0] marked [NUM_COEF];
+    int peak;
+    int blocks;
+
+    power_on();
+    load_peak_cases();
+
+    // a read-only register
+    axi_write(ADDR_GRAD_PEAK, 32'hFFFF_FFFF, SLVERR);
+    axi_write(ADDR_GRAD_PEAK, 32'h0010_0000, SLVERR, 4'b0100);
+    check_read(ADDR_GRAD_PEAK, 0);
+
+    // COEF reads while idle, of coefficients whose low bits would make a large peak if a read
+    // counted as a step
+    case_set(case_starts, 3, marked);
+    write_coefficients(marked);
+    compare_coefficients("case 3 start, read while idle", marked);
+    check_read(ADDR_GRAD_PEAK, 0);
+
+    // G of +2^20 alone, then -31 x 2^15 alone, below it, then +2^20 with -2^20, the most
+    // negative G a step can have, then a small peak with reads during capture, then zero, then
+    // the peak at the first and at the last step alone
+    peak = 0;
+    for (int index = 0; index < PEAK_CASES; index++) begin
+      peak_case(index, peak);
+      peak = int'(case_peaks[index]);
+    end
+
+    peak_run();
+    read_peak(peak);
+    read_blocks(blocks);
+
+    // axi_rst_n alone keeps GRAD_PEAK, rst_n clears it
+    assert_resets(1'b0, 1'b1);
+    wait_cycles(16);
+    release_resets();
+    check_peak(peak, "after axi_rst_n alone");
+    check_read(ADDR_BLOCKS, blocks);
+    assert_resets(1'b1, 1'b0);
+    wait_cycles(16);
+    release_resets();
+    check_read(ADDR_GRAD_PEAK, 0);
+    check_read(ADDR_BLOCKS, 0);
+
+    // rst_n in the gradient phase: no block completes, and the peak stays 0
+    start_case(0, 1, CASE_MU);
+    axi_write(ADDR_CTRL, 1);
+    wait_cycles(600);
+    check_read(ADDR_STATUS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
+    assert_resets(1'b1, 1'b0);
+    wait_cycles(16);
+    release_resets();
+    check_read(ADDR_GRAD_PEAK, 0);
+    wait_cycles(3_000);
+    check_read(ADDR_BLOCKS, 0);
+    check_read(ADDR_GRAD_PEAK, 0);
+
+    // the first block after rst_n sets it, and both resets clear it
+    peak_case(0, 0);
+    assert_resets(1'b1, 1'b1);
+    wait_cycles(16);
+    release_resets();
+    check_read(ADDR_GRAD_PEAK, 0);
+    check_registers(0, 0, 8, 0);
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // xcheck: unknown inputs before the reset, then a short session
 
@@ -1810,6 +2399,7 @@ module eq_cluster_tb;
     wait_status(1'b1, 4_000);
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after one block", blocks));
+    check_peak(0, "after a block of clean PAM4 words");
     coef_check(16, default_coef(16));
     assert_resets(1'b1, 1'b0);
     wait_cycles(16);
diff --git a/tb/eq_tb_pkg.sv b/tb/eq_tb_pkg.sv
index 8c8dff2..78e48a4 100644
--- a/tb/eq_tb_pkg.sv
+++ b/tb/eq_tb_pkg.sv
@@ -21,6 +21,7 @@ package eq_tb_pkg;
   localparam logic [11:0] ADDR_MU = 12'h00C;
   localparam logic [11:0] ADDR_READ_SLICE = 12'h010;
   localparam logic [11:0] ADDR_BLOCKS = 12'h014;
+  localparam logic [11:0] ADDR_GRAD_PEAK = 12'h018;
   localparam logic [11:0] ADDR_COEF = 12'h400;
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -145,4 +146,39 @@ package eq_tb_pkg;
     return result;
   endfunction
 
+  // Features and errors of the eight time steps of a word, as the slices see them during capture
+  function automatic void word_errors(logic [191:0] previous, logic [191:0] word, tap_set_t taps,
+                                      output int feature [8][NUM_FEATURES], output int error [8][4]);
+    int history [10][4];
+    int sum;
+    int y;
+    int pair_a [6] = '{0, 2, 0, 1, 0, 1};
+    int pair_b [6] = '{1, 3, 2, 3, 3, 2};
+
+    for (int c = 0; c < 4; c++) begin
+      history[0][c] = sample_of(previous, 6, c);
+      history[1][c] = sample_of(previous, 7, c);
+      for (int k = 0; k < 8; k++) history[k + 2][c] = sample_of(word, k, c);
+    end
+
+    for (int k = 0; k < 8; k++) begin
+      for (int t = 0; t < 3; t++)
+        for (int j = 0; j < 4; j++) feature[k][4 * t + j] = history[k + 2 - t][j];
+      for (int m = 0; m < NUM_CROSS; m++)
+        feature[k][12 + m] = (history[k + 1][pair_a[m]] * history[k + 1][pair_b[m]]) >>> 5;
+      for (int i = 0; i < 4; i++) begin
+        sum = 0;
+        for (int f = 0; f < NUM_FEATURES; f++) sum += int'(taps[4 * f + i]) * feature[k][f];
+        y = (sum + 2) >>> 2;
+        if (y > 127) y = 127;
+        if (y < -128) y = -128;
+        error[k][i] = y - level_of(y);
+      end
+    end
+  endfunction
+
+  function automatic longint magnitude(longint value);
+    return value < 0 ? -value : value;
+  endfunction
+
 endpackage
