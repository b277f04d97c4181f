diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,6 +72,7 @@
       "+test=full_scale",
       "+test=adapt",
       "+test=grad_peak",
+      "+test=events",
       "+test=xcheck"
     ]
   },
diff -ruN a/tb/eq_cluster_tb.sv b/tb/eq_cluster_tb.sv
--- a/tb/eq_cluster_tb.sv
+++ b/tb/eq_cluster_tb.sv
@@ -338,6 +338,30 @@
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // EVENTS.BLOCK_DONE as the bench expects it: set by a completed block, cleared by a write of 1
+  // and by axi_rst_n, kept by rst_n alone
+
+  bit events_model = 1'b0;
+
+  task automatic check_events(string what);
+    logic [31:0] data;
+    axi_read(ADDR_EVENTS, data);
+    if (data !== {31'b0, events_model})
+      fail($sformatf("EVENTS %s: 0x%08h, expected 0x%08h", what, data, {31'b0, events_model}));
+  endtask
+
+  // A block has completed since the last clear and the last axi_rst_n
+  task automatic events_after_block(string what);
+    events_model = 1'b1;
+    check_events(what);
+  endtask
+
+  task automatic clear_events();
+    axi_write(ADDR_EVENTS, 32'h1);
+    events_model = 1'b0;
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   // update interval from BLOCKS
   //
   // BLOCKS is polled with back-to-back reads, and each rise is bracketed by the last read that
@@ -378,6 +402,7 @@
         end
         note($sformatf("BLOCKS = %0d (rise between cycles %0d and %0d)", data[15:0], last_accepted, accepted));
         if (rises < 32) read_peak(peak_seen[rises]);
+        events_after_block($sformatf("after block %0d", data[15:0]));
         rises++;
         last = int'(data[15:0]);
       end
@@ -535,6 +560,7 @@
 
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
+    events_model = 1'b0;
     u_stream.source = unknown_inputs ? SOURCE_UNKNOWN : SOURCE_PAM4;
     u_stream.expect_mode = EXPECT_NONE;
     wait_cycles(12);
@@ -556,6 +582,7 @@
     check_registers(0, 0, 8, 0);
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after power-on");
   endtask
 
   // The port waits for the coefficient initialization after a core reset, but not much longer
@@ -663,6 +690,10 @@
         watchdog_cycles = 80_000;
         test_grad_peak();
       end
+      "events": begin
+        watchdog_cycles = 150_000;
+        test_events();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -813,6 +844,7 @@
       fail($sformatf("BLOCKS = %0d after the workload, expected 5", blocks));
       return;
     end
+    events_after_block("after the workload");
     read_peak(peak_seen[4]);
     load_peaks("peak_s1_mu8.hex", ROW_COUNT, model_peaks);
     for (int c = 0; c < NUM_COEF; c++) defaults[c] = default_coef(c);
@@ -905,6 +937,7 @@
       fail($sformatf("BLOCKS = %0d after the stride change, expected 6", blocks));
       return;
     end
+    events_after_block("after the stride change");
     read_peak(peak_seen[5]);
     read_all_coefficients(values);
     for (int c = 0; c < NUM_COEF; c++) defaults[c] = default_coef(c);
@@ -968,6 +1001,7 @@
     wait_status(1'b1, 4_000);
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after one block", blocks));
+    events_after_block("after one block");
     read_all_coefficients(values);
     match_table("adapt_s1_mu8.hex", values, w0);
     check_row_peak("peak_s1_mu8.hex", w0, "after the first block");
@@ -1061,6 +1095,7 @@
     release_resets();
     wait_status(1'b1, 400);
     check_peak(0, "after rst_n");
+    check_events("after rst_n alone");
     for (int c = 0; c < NUM_COEF; c++) current[c] = default_coef(c);
     for (int block = 0; block < 8; block++) begin
       u_axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, done, accepted, answered);
@@ -1070,6 +1105,7 @@
       axi_write(ADDR_CTRL, 0);
       wait_status(1'b1, 4_000);
       check_peak(expected, $sformatf("after single block %0d without cross terms", block));
+      events_after_block($sformatf("after single block %0d without cross terms", block));
       for (int c = 48; c < NUM_COEF; c++) coef_write(c, 0);
       for (int c = 0; c < NUM_COEF; c++) current[c] = c < 48 ? result[c] : 32'h0;
     end
@@ -1103,6 +1139,7 @@
       fail($sformatf("BLOCKS = %0d after %0d rises of a back-to-back run", blocks, rises - first_rise));
       return;
     end
+    events_after_block("after the back-to-back run at MU = 9");
     for (int b = 0; b < count - 1; b++) seen[b] = peak_seen[first_rise + b];
     read_peak(seen[count - 1]);
 
@@ -1193,6 +1230,7 @@
       axi_write(ADDR_CTRL, 0);
       wait_status(1'b1, 4_000);
       check_peak(int'(saturation_peaks[run]), $sformatf("after the block from coef_sat.hex at MU = %0d", mu));
+      events_after_block($sformatf("after the block from coef_sat.hex at MU = %0d", mu));
       table_row("adapt_sat.hex", run, row);
       for (int slice = 0; slice < 8; slice++) begin
         axi_write(ADDR_READ_SLICE, slice);
@@ -1230,6 +1268,7 @@
     read_all_coefficients(values);
     match_table("adapt_random_s1_mu8.hex", values, w0);
     check_row_peak("peak_random_s1_mu8.hex", w0, "after a block from the random set");
+    events_after_block("after a block from the random set");
     load_coefficients("coef_random.hex", start);
     check_bench_block("adapt_random_s1_mu8.hex", "peak_random_s1_mu8.hex", w0, 1, 8, start);
     for (int slice = 1; slice < 8; slice++) begin
@@ -1303,6 +1342,7 @@
     axi_write(ADDR_MU, 2);
     wait_status(1'b1, 4_000);
     check_peak(peak, "after one block on a constant word");
+    events_after_block("after one block on a constant word");
     compare_coefficients("one block on a constant word", expected);
     between_edges();
     set_taps(expected);
@@ -1324,7 +1364,7 @@
 
   task automatic error_responses();
     logic [31:0] data;
-    logic [11:0] unlisted [8] = '{12'h020, 12'h01C, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
+    logic [11:0] unlisted [8] = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
     logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h007, 12'h00B, 12'h401, 12'h47E};
 
     // reads
@@ -1352,6 +1392,7 @@
     check_read(ADDR_STATUS, 1);
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after the refused writes");
     coef_check(16, default_coef(16));
     coef_check(3, default_coef(3));
 
@@ -1567,6 +1608,7 @@
     axi_write(ADDR_CTRL, 0);
     check_read(ADDR_STATUS, 0);
     check_peak(0, "after the second block without errors");
+    events_after_block("after the second block");
     coef_write(35, 32'h0000_0BAD, SLVERR);
 
     // funnel and apply at the end of the third block
@@ -1579,6 +1621,7 @@
     read_blocks(blocks);
     if (blocks != 3) fail($sformatf("BLOCKS = %0d after three blocks", blocks));
     check_peak(0, "after three blocks without errors");
+    events_after_block("after three blocks");
     coef_write(38, mark_of(38, 5));
     coef_check(38, mark_of(38, 5));
     for (int c = 0; c < NUM_COEF; c++) coef_check(c, c == 38 ? mark_of(38, 5) : mark_of(c, 1));
@@ -1629,9 +1672,11 @@
     wait_cycles(200);
     waiting_read(3, first_end);
     check_peak(0, "after a block without errors");
+    events_after_block("after a block ended by a waiting read");
     wait_cycles(1_000);
     waiting_read(4, second_end);
     check_peak(0, "after a block without errors");
+    events_after_block("after a block ended by a waiting read");
     length = second_end - first_end;
     note($sformatf("back-to-back blocks at S = 1 take %0d cycles", length));
     if (length < 128 + GRADIENT_CYCLES || length > 12_000)
@@ -1652,11 +1697,13 @@
         fail($sformatf("offset %0d at a block end: COEF[%0d] behind a refused COEF[%0d] write: 0x%08h, expected 0x%08h",
                        offset, read_index, write_index, data, mark_of(read_index, 1)));
       check_peak(0, $sformatf("after the block of offset %0d", offset));
+      events_after_block($sformatf("after the block of offset %0d", offset));
     end
 
     axi_write(ADDR_CTRL, 0);
     wait_status(1'b1, 4_000);
     check_peak(0, "after the blocks without errors");
+    events_after_block("after the blocks at S = 1");
     for (int c = 0; c < NUM_COEF; c++) coef_check(c, mark_of(c, 1));
   endtask
 
@@ -1671,7 +1718,10 @@
   task automatic assert_resets(bit core, bit config_domain);
     between_edges();
     if (core) rst_n = 1'b0;
-    if (config_domain) axi_rst_n = 1'b0;
+    if (config_domain) begin
+      axi_rst_n = 1'b0;
+      events_model = 1'b0;
+    end
   endtask
 
   task automatic release_resets();
@@ -1769,6 +1819,7 @@
     check_registers(0, 2, 6, 3);
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after rst_n in a block's gradient phase");
     check_read(ADDR_STATUS, 1);
     check_defaults(3);
     check_defaults(0);
@@ -1819,6 +1870,7 @@
       coef_check(c, c == WRITE_BACK_LAST % NUM_COEF ? mark_of(c, 7) : default_coef(c));
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after rst_n at each write-back offset");
   endtask
 
   task automatic test_axi_reset();
@@ -1868,6 +1920,7 @@
       fail($sformatf("first read after axi_rst_n: done %0d, %s, 0x%08h, expected COEF[40] = 0x%08h", new_done,
                      resp_name(new_resp), new_data, mark_of(40, 1)));
     check_registers(0, 0, 8, 0);
+    check_events("after axi_rst_n while a read answer waited");
 
     // answers of the core that arrive after the reset
     axi_write(ADDR_READ_SLICE, 6);
@@ -1896,6 +1949,7 @@
     wait_status(1'b1, 4_000);
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after the block that ran through axi_rst_n", blocks));
+    events_after_block("after a block that ended after axi_rst_n");
     check_peak(0, "after a block without errors");
     wait_cycles(3_000);
     read_blocks(blocks);
@@ -1928,6 +1982,7 @@
     coef_check(16, mark_of(16, 2));
     check_read(ADDR_BLOCKS, 1);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after axi_rst_n with the controller idle");
   endtask
 
   task automatic test_both_resets();
@@ -1987,6 +2042,7 @@
     check_registers(0, 0, 8, 0);
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after both resets");
     check_read(ADDR_STATUS, 1);
     check_defaults(0);
     check_defaults(5);
@@ -2121,6 +2177,7 @@
       for (int offset = -SWEEP_LEAD; offset <= read_length + 1; offset++) sweep_one(kind, 1'b0, offset);
       for (int offset = -SWEEP_LEAD; offset <= write_length + 1; offset++) sweep_one(kind, 1'b1, offset);
     end
+    check_events("after the reset sweep");
   endtask
 
   // ------------------------------------------------------------------------------------------
@@ -2212,6 +2269,7 @@
 
     wait_status(1'b1, 12_000);
     check_peak(int'(case_peaks[index]), $sformatf("after case %0d", index));
+    events_after_block($sformatf("after case %0d", index));
     compare_coefficients($sformatf("after case %0d", index), expected);
 
     // reads between blocks pass the adder too, and a write is refused
@@ -2263,9 +2321,11 @@
     wait_cycles(300);
     waiting_answer(first_end);
     check_peak(int'(run_peaks[0]), "after block 1 of the run");
+    events_after_block("after block 1 of the run");
     wait_cycles(300);
     waiting_answer(second_end);
     check_peak(int'(run_peaks[1]), "after block 2 of the run");
+    events_after_block("after block 2 of the run");
     length = second_end - first_end;
     note($sformatf("back-to-back blocks of the run take %0d cycles", length));
 
@@ -2317,6 +2377,7 @@
     if (blocks - blocks_before < 7 || blocks - blocks_before > RUN_BLOCKS)
       fail($sformatf("%0d blocks in the run, expected 7", blocks - blocks_before));
     else check_peak(int'(run_peaks[blocks - blocks_before - 1]), "after the last block of the run");
+    events_after_block("after the last block of the run");
   endtask
 
   task automatic test_grad_peak();
@@ -2358,11 +2419,13 @@
     release_resets();
     check_peak(peak, "after axi_rst_n alone");
     check_read(ADDR_BLOCKS, blocks);
+    check_events("after axi_rst_n alone");
     assert_resets(1'b1, 1'b0);
     wait_cycles(16);
     release_resets();
     check_read(ADDR_GRAD_PEAK, 0);
     check_read(ADDR_BLOCKS, 0);
+    check_events("after rst_n alone");
 
     // rst_n in the gradient phase: no block completes, and the peak stays 0
     start_case(0, 1, CASE_MU);
@@ -2377,6 +2440,7 @@
     wait_cycles(3_000);
     check_read(ADDR_BLOCKS, 0);
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after rst_n in the gradient phase");
 
     // the first block after rst_n sets it, and both resets clear it
     peak_case(0, 0);
@@ -2384,10 +2448,511 @@
     wait_cycles(16);
     release_resets();
     check_read(ADDR_GRAD_PEAK, 0);
+    check_events("after both resets");
     check_registers(0, 0, 8, 0);
   endtask
 
   // ------------------------------------------------------------------------------------------
+  // events: EVENTS.BLOCK_DONE against writes, block ends and resets. Blocks run at S = 1 on PAM4
+  // words, which the default taps equalize without error, so no coefficient ever changes.
+
+  localparam int PROBE_ENDS = 4;
+  localparam int PROBE_LEAD = 96;
+  localparam int PROBE_TAIL = 24;
+  localparam int SWEEP_ENDS = 7;
+  localparam int SWEEP_TAIL = 24;
+  localparam int SEEN_LIMIT = 512;
+
+  // Reads around block ends, each dated by its handshake edge in clk cycles from the end's estimate.
+  // A register read and a register write act the same number of cycles after their handshakes, so
+  // a clear and a read with the same date act in the same cycle.
+  int seen_count = 0;
+  int seen_offset [SEEN_LIMIT];
+  bit seen_events [SEEN_LIMIT];
+  bit seen_value [SEEN_LIMIT];
+  int seen_clear [SEEN_LIMIT];
+  int clear_offset [SWEEP_ENDS];
+
+  task automatic test_events();
+    longint first_end;
+    longint second_end;
+    longint length;
+    int blocks;
+    int first_new;
+    bit found;
+
+    power_on();
+    events_writes("before any block");
+
+    // two block ends dated by waiting reads
+    axi_write(ADDR_CTRL, 1);
+    wait_cycles(200);
+    events_waiting_read(first_end);
+    wait_cycles(40);
+    read_blocks(blocks);
+    if (blocks != 1) fail($sformatf("BLOCKS = %0d after the first waiting read, expected 1", blocks));
+    events_after_block("after the first block");
+    events_writes("after the first block");
+    read_blocks(blocks);
+    if (blocks != 1) fail("a block ended during the EVENTS writes");
+    wait_cycles(300);
+    events_waiting_read(second_end);
+    length = second_end - first_end;
+    note($sformatf("back-to-back blocks at S = 1 take %0d cycles", length));
+    if (length < 128 + GRADIENT_CYCLES || length > 12_000)
+      fail($sformatf("block length %0d cycles from two waiting reads", length));
+    wait_cycles(40);
+    read_blocks(blocks);
+    if (blocks != 2) fail($sformatf("BLOCKS = %0d after the second waiting read, expected 2", blocks));
+    events_after_block("after the second block");
+
+    // BLOCKS around four ends, then a clear at each cycle around seven more
+    block_end_probes(second_end, length, first_new, found);
+    if (!found) return;
+    block_end_clears(second_end, length, first_new);
+    block_end_verdict(first_new);
+
+    axi_write(ADDR_CTRL, 0);
+    wait_status(1'b1, 4_000);
+    events_after_block("after the block that ran on after the sweep");
+    events_resets();
+  endtask
+
+  // Writes to EVENTS that leave the bit, then two clears
+  task automatic events_writes(string when);
+    logic [31:0] data;
+    logic [3:0] partial [5] = '{4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b0000};
+    logic [11:0] unaligned [3] = '{12'h01D, 12'h01E, 12'h01F};
+
+    check_events(when);
+    axi_write(ADDR_EVENTS, 32'h0);
+    check_events($sformatf("%s, after a write of 0", when));
+    axi_write(ADDR_EVENTS, 32'hFFFF_FFFE);
+    check_events($sformatf("%s, after a write of 0 with bits 31 to 1 set", when));
+    foreach (partial[i]) axi_write(ADDR_EVENTS, 32'hFFFF_FFFF, SLVERR, partial[i]);
+    check_events($sformatf("%s, after writes of 1 with a partial wstrb", when));
+    foreach (unaligned[i]) begin
+      axi_write(unaligned[i], 32'hFFFF_FFFF, SLVERR);
+      axi_read(unaligned[i], data, SLVERR);
+    end
+    check_events($sformatf("%s, after unaligned accesses", when));
+    axi_write(ADDR_EVENTS, 32'hFFFF_FFFF);
+    events_model = 1'b0;
+    check_events($sformatf("%s, after a clear", when));
+    clear_events();
+    check_events($sformatf("%s, after a second clear with no block between", when));
+  endtask
+
+  // A COEF read that waits for the end of the running block
+  task automatic events_waiting_read(output longint answered);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    answered = -1;
+    for (int attempt = 0; attempt < 8 && answered < 0; attempt++) begin
+      u_axi.read(coef_addr(0), data, resp, done, accepted, answered);
+      if (!done || resp !== OKAY || data !== default_coef(0))
+        fail($sformatf("COEF[0] read in a block: done %0d, %s, 0x%08h", done, resp_name(resp), data));
+      if (answered - accepted <= COEF_IDLE_LIMIT) begin
+        answered = -1;
+        wait_cycles(300);
+      end
+    end
+    if (answered < 0) fail("no COEF read waited for the end of a block");
+  endtask
+
+  task automatic record_read(int offset, bit events, bit value, int clear);
+    if (seen_count >= SEEN_LIMIT) begin
+      fail("too many reads around block ends");
+      return;
+    end
+    seen_offset[seen_count] = offset;
+    seen_events[seen_count] = events;
+    seen_value[seen_count] = value;
+    seen_clear[seen_count] = clear;
+    seen_count++;
+  endtask
+
+  // Back-to-back BLOCKS reads across four block ends, each series starting one axi_clk cycle later
+  // against its end than the one before. first_new is the earliest read that saw the new count.
+  task automatic block_end_probes(longint reference, longint length, output int first_new, output bit found);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    longint base;
+    int blocks;
+    int last_old;
+    bit rise_seen;
+
+    rise_seen = 1'b0;
+    first_new = 0;
+    last_old = -1_000_000;
+    for (int j = 1; j <= PROBE_ENDS; j++) begin
+      base = reference + j * length;
+      while (cycle < base - 400) wait_cycles(1);
+      clear_events();
+      check_events("after a clear with no block between");
+      read_blocks(blocks);
+      while (cycle < base - PROBE_LEAD + 2 * (j - 1)) axi_edge();
+      while (cycle < base + PROBE_TAIL) begin
+        u_axi.read(ADDR_BLOCKS, data, resp, done, accepted, answered);
+        if (!done || resp !== OKAY || (data !== blocks && data !== 32'((blocks + 1) % 65536))) begin
+          fail($sformatf("BLOCKS read at a block end: done %0d, %s, 0x%08h, expected %0d or %0d", done,
+                         resp_name(resp), data, blocks, blocks + 1));
+          continue;
+        end
+        record_read(int'(accepted - base), 1'b0, data !== blocks, 0);
+        if (data !== blocks && (!rise_seen || accepted - base < first_new)) begin
+          rise_seen = 1'b1;
+          first_new = int'(accepted - base);
+        end
+        if (data === blocks && accepted - base > last_old) last_old = int'(accepted - base);
+      end
+      events_after_block($sformatf("after block end %0d of the BLOCKS probes", j));
+    end
+    found = rise_seen && last_old >= -PROBE_LEAD;
+    if (!found)
+      fail($sformatf("BLOCKS probes saw no rise within %0d to %0d cycles of the estimated block end", -PROBE_LEAD,
+                     PROBE_TAIL));
+    else note($sformatf("BLOCKS probes: last old count at %0d, first new count at %0d cycles", last_old, first_new));
+  endtask
+
+  // One clear per block end, each one axi_clk cycle later against its end than the one before,
+  // followed by back-to-back EVENTS reads. The end lies at the first new BLOCKS read or one axi_clk
+  // cycle before it. Clears from 10 cycles before that read to 2 after it span the end, and the
+  // reads 8 cycles behind the early ones fall on the end and on the cycle after it.
+  task automatic block_end_clears(longint reference, longint length, int first_new);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    longint base;
+    int blocks;
+    int end_count;
+
+    for (int i = 0; i < SWEEP_ENDS; i++) begin
+      base = reference + (PROBE_ENDS + 1 + i) * length;
+      while (cycle < base - 400) wait_cycles(1);
+      read_blocks(blocks);
+
+      // the write is accepted on the second axi_clk edge after it is presented
+      while (cycle < base + first_new - 10 + 2 * i - 4) axi_edge();
+      u_axi.write(ADDR_EVENTS, 32'h1, 4'hF, resp, done, accepted, answered);
+      if (!done || resp !== OKAY) fail($sformatf("clear at a block end: done %0d, %s", done, resp_name(resp)));
+      clear_offset[i] = int'(accepted - base);
+      while (cycle < base + first_new + SWEEP_TAIL) begin
+        u_axi.read(ADDR_EVENTS, data, resp, done, accepted, answered);
+        if (!done || resp !== OKAY || data[31:1] !== 31'h0)
+          fail($sformatf("EVENTS read at a block end: done %0d, %s, 0x%08h", done, resp_name(resp), data));
+        else record_read(int'(accepted - base), 1'b1, data[0], clear_offset[i]);
+      end
+      read_blocks(end_count);
+      if (end_count != (blocks + 1) % 65536)
+        fail($sformatf("BLOCKS went from %0d to %0d over one block end of the clear sweep", blocks, end_count));
+    end
+  endtask
+
+  // Whether a block end in the cycle dated b explains every read:
+  //   BLOCKS, and EVENTS behind a clear dated b or earlier: old before b, new after it, either at b
+  //   EVENTS behind a clear dated after b: 0
+  function automatic bit end_fits(int b);
+    for (int n = 0; n < seen_count; n++) begin
+      if (seen_events[n] && seen_clear[n] > b) begin
+        if (seen_value[n]) return 1'b0;
+      end else begin
+        if (seen_offset[n] < b && seen_value[n]) return 1'b0;
+        if (seen_offset[n] > b && !seen_value[n]) return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic block_end_verdict(int first_new);
+    int fits;
+    int found;
+    bit hit;
+    string text;
+
+    fits = 0;
+    found = 0;
+    for (int b = first_new - 40; b <= first_new + 40; b += 2)
+      if (end_fits(b)) begin
+        fits++;
+        found = b;
+      end
+
+    if (fits != 1) begin
+      if (fits == 0) fail("no block end cycle explains the BLOCKS and EVENTS reads around the ends");
+      else fail($sformatf("the reads around the block ends leave %0d cycles for the end", fits));
+      for (int i = 0; i < SWEEP_ENDS; i++) begin
+        text = "";
+        for (int n = 0; n < seen_count; n++)
+          if (seen_events[n] && seen_clear[n] == clear_offset[i])
+            text = {text, $sformatf(" %0d:%0d", seen_offset[n], seen_value[n])};
+        note($sformatf("  clear at %0d, EVENTS reads%s", clear_offset[i], text));
+      end
+      text = "";
+      for (int n = 0; n < seen_count; n++)
+        if (!seen_events[n]) text = {text, $sformatf(" %0d:%0d", seen_offset[n], seen_value[n])};
+      note($sformatf("  BLOCKS reads (1 = new count)%s", text));
+      return;
+    end
+
+    hit = 1'b0;
+    foreach (clear_offset[i]) if (clear_offset[i] == found) hit = 1'b1;
+    if (!hit) fail($sformatf("no clear landed in the cycle of a block end (%0d)", found));
+    else note($sformatf("block ends in the cycle of offset %0d, and the clear in it left the bit set", found));
+  endtask
+
+  // ------------------------------------------------------------------------------------------
+  // resets and EVENTS
+
+  task automatic run_block(string what);
+    int start_count;
+    int end_count;
+    read_blocks(start_count);
+    axi_write(ADDR_CTRL, 1);
+    wait_status(1'b0, 200);
+    axi_write(ADDR_CTRL, 0);
+    wait_status(1'b1, 4_000);
+    read_blocks(end_count);
+    if (end_count != (start_count + 1) % 65536)
+      fail($sformatf("BLOCKS went from %0d to %0d over one block", start_count, end_count));
+    events_after_block(what);
+  endtask
+
+  task automatic blocks_odd();
+    int blocks;
+    read_blocks(blocks);
+    if (blocks % 2 == 0) run_block("after a block that makes BLOCKS odd");
+  endtask
+
+  // The first access after a reset, presented in the first cycle after the release
+  task automatic first_events_read(string after);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    u_axi.read(ADDR_EVENTS, data, resp, done, accepted, answered);
+    if (!done || resp !== OKAY || data !== {31'b0, events_model})
+      fail($sformatf("first EVENTS read after %s: done %0d, %s, 0x%08h, expected 0x%08h", after, done,
+                     resp_name(resp), data, {31'b0, events_model}));
+  endtask
+
+  task automatic events_resets();
+    core_reset_at_edge(1'b1);
+    core_reset_at_edge(1'b0);
+    axi_reset_blocks_odd();
+    axi_reset_over_block_end();
+    for (int kind = 0; kind < 3; kind++)
+      for (int transfer = 0; transfer < 4; transfer++) events_reset_trial(kind, transfer, transfer != 3);
+  endtask
+
+  // rst_n alone with BLOCKS odd and the bit clear, asserted half a cycle before a clk edge that is
+  // or is not an axi_clk edge. The count's return to 0 is no block.
+  task automatic core_reset_at_edge(bit aligned);
+    string edges [2] = '{"an unaligned", "an aligned"};
+    string where;
+    int blocks;
+
+    blocks_odd();
+    clear_events();
+    read_blocks(blocks);
+    where = $sformatf("rst_n asserted before %s clk edge with BLOCKS = %0d", edges[aligned], blocks);
+    between_edges();
+    if (axi_clk !== !aligned) between_edges();
+    rst_n = 1'b0;
+    note(where);
+    wait_cycles(16);
+    release_resets();
+    first_events_read(where);
+    check_read(ADDR_BLOCKS, 0);
+    wait_cycles(40);
+    check_events($sformatf("40 cycles after %s", where));
+  endtask
+
+  // axi_rst_n alone with BLOCKS odd: the count keeps its value through the release
+  task automatic axi_reset_blocks_odd();
+    int blocks;
+    blocks_odd();
+    read_blocks(blocks);
+    if (!events_model) fail("EVENTS clear before axi_rst_n; the test wants it set");
+    assert_resets(1'b0, 1'b1);
+    wait_cycles(16);
+    release_resets();
+    first_events_read($sformatf("axi_rst_n alone with BLOCKS = %0d", blocks));
+    wait_cycles(40);
+    check_events("40 cycles after axi_rst_n alone");
+    check_read(ADDR_BLOCKS, blocks);
+  endtask
+
+  // A block that ends while axi_rst_n is low does not set the bit. The block ends about 2,600
+  // cycles after the enable, and the reset spans 1,500 to 3,400.
+  task automatic axi_reset_over_block_end();
+    logic [1:0] resp;
+    bit done;
+    longint accepted;
+    longint answered;
+    int blocks;
+    int end_count;
+
+    read_blocks(blocks);
+    u_axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, done, accepted, answered);
+    if (!done || resp !== OKAY) fail($sformatf("CTRL write setting ADAPT_EN: done %0d, %s", done, resp_name(resp)));
+    wait_status(1'b0, 200);
+    while (cycle < accepted + 1_500) wait_cycles(1);
+    assert_resets(1'b0, 1'b1);
+    while (cycle < accepted + 3_400) wait_cycles(1);
+    release_resets();
+    first_events_read("a block that ended in axi_rst_n");
+    check_read(ADDR_STATUS, 1);
+    read_blocks(end_count);
+    if (end_count != (blocks + 1) % 65536)
+      fail($sformatf("BLOCKS went from %0d to %0d over a block that ran into axi_rst_n", blocks, end_count));
+    check_events("after a block that ended in axi_rst_n");
+  endtask
+
+  // Each reset at its minimum length in the middle of an access, from a random start: the parity
+  // of BLOCKS, a running block, the reset's cycle in the access and, for a read of EVENTS, the bit.
+  // The first access after the release goes on the channel that a waiting access leaves free.
+  task automatic events_reset_trial(int kind, int transfer, bit start_bit);
+    bit core;
+    bit config_domain;
+    int parity;
+    bit running;
+    int offset;
+    int first_access;
+    int blocks;
+    bit start_value;
+    bit transfer_over;
+    longint reset_cycle;
+    string where;
+    logic [31:0] t_data;
+    logic [1:0] t_resp;
+    bit t_done;
+    longint t_accepted;
+    longint t_answered;
+    logic [31:0] f_data;
+    logic [1:0] f_resp;
+    bit f_done;
+    longint f_accepted;
+    longint f_answered;
+    longint clear_a;
+    longint clear_b;
+    bit t_expected;
+    bit f_expected;
+    string names [4] = '{"an EVENTS read", "an EVENTS clear", "an EVENTS write of 0", "a BLOCKS read"};
+    string resets [3] = '{"rst_n", "axi_rst_n", "both resets"};
+    string controller [2] = '{"controller idle", "block running"};
+
+    core = kind != 1;
+    config_domain = kind != 0;
+    parity = $urandom_range(1, 0);
+    running = $urandom_range(1, 0);
+    offset = $urandom_range(12, 0);
+    first_access = $urandom_range(2, 0);
+    if (transfer == 0) start_bit = $urandom_range(1, 0);
+
+    // start state
+    read_blocks(blocks);
+    if (blocks % 2 != parity) run_block("after a block that sets the parity of BLOCKS");
+    else if (start_bit && !events_model) begin
+      run_block("after a block that sets the bit");
+      run_block("after a block that keeps the parity of BLOCKS");
+    end
+    if (!start_bit && events_model) clear_events();
+    check_events("at the start of a reset trial");
+    read_blocks(blocks);
+    start_value = events_model;
+    where = $sformatf("%s %0d cycles into %s, EVENTS = %0d, BLOCKS = %0d, %s", resets[kind], offset,
+                      names[transfer], start_value, blocks, controller[running]);
+    note(where);
+    if (running) begin
+      axi_write(ADDR_CTRL, 1);
+      wait_status(1'b0, 200);
+      wait_cycles($urandom_range(800, 0));
+    end
+
+    transfer_over = 1'b0;
+    reset_cycle = -1;
+    f_done = 1'b0;
+    axi_edge();
+    fork
+      begin
+        case (transfer)
+          0: u_axi.read(ADDR_EVENTS, t_data, t_resp, t_done, t_accepted, t_answered);
+          1: u_axi.write(ADDR_EVENTS, 32'h1, 4'hF, t_resp, t_done, t_accepted, t_answered);
+          2: u_axi.write(ADDR_EVENTS, 32'h0, 4'hF, t_resp, t_done, t_accepted, t_answered);
+          default: u_axi.read(ADDR_BLOCKS, t_data, t_resp, t_done, t_accepted, t_answered);
+        endcase
+        transfer_over = 1'b1;
+      end
+      begin
+        wait_cycles(offset);
+        assert_resets(core, config_domain);
+        reset_cycle = cycle;
+        wait_cycles(16);
+        release_resets();
+        if (!transfer_over && (transfer == 0 || transfer == 3)) first_access = first_access == 0 ? 1 : first_access;
+        else if (!transfer_over) first_access = 0;
+        if (first_access == 0) u_axi.read(ADDR_EVENTS, f_data, f_resp, f_done, f_accepted, f_answered);
+        else u_axi.write(ADDR_EVENTS, 32'(first_access == 2), 4'hF, f_resp, f_done, f_accepted, f_answered);
+      end
+    join
+
+    clear_a = transfer == 1 && t_done && t_resp === OKAY ? t_accepted : -1;
+    clear_b = first_access == 2 && f_done && f_resp === OKAY ? f_accepted : -1;
+    t_expected = trial_value(t_accepted, start_value, config_domain, reset_cycle, clear_a, clear_b);
+    f_expected = trial_value(f_accepted, start_value, config_domain, reset_cycle, clear_a, clear_b);
+
+    // the access in the reset
+    if (!t_done && !config_domain) fail($sformatf("%s: the access did not complete", where));
+    if (t_done && t_resp !== OKAY) fail($sformatf("%s: the access answered %s", where, resp_name(t_resp)));
+    if (t_done && transfer == 0 && t_data !== {31'b0, t_expected})
+      fail($sformatf("%s: EVENTS read 0x%08h, expected 0x%08h", where, t_data, {31'b0, t_expected}));
+    if (t_done && transfer == 3 && t_data !== blocks && t_data !== 0)
+      fail($sformatf("%s: BLOCKS read %0d, expected %0d or 0", where, t_data, blocks));
+
+    // the first access after the release
+    if (!f_done || f_resp !== OKAY)
+      fail($sformatf("%s: first EVENTS access after the release: done %0d, %s", where, f_done, resp_name(f_resp)));
+    else if (first_access == 0 && f_data !== {31'b0, f_expected})
+      fail($sformatf("%s: first EVENTS read after the release 0x%08h, expected 0x%08h", where, f_data,
+                     {31'b0, f_expected}));
+    if (f_done && core) check_first_accept(f_accepted, where);
+
+    events_model = trial_value(cycle + 1, start_value, config_domain, reset_cycle, clear_a, clear_b);
+    check_events($sformatf("after %s", where));
+    check_read(ADDR_CTRL, 0);
+    if (core) begin
+      check_read(ADDR_BLOCKS, 0);
+      wait_status(1'b1, 200);
+    end else begin
+      check_read(ADDR_BLOCKS, blocks);
+      if (running) begin
+        wait_status(1'b1, 4_000);
+        check_read(ADDR_BLOCKS, (blocks + 1) % 65536);
+        events_after_block("after a block that ended after axi_rst_n alone");
+      end
+    end
+  endtask
+
+  // The bit as a read accepted at edge_cycle sees it in a trial: the start value, cleared by the
+  // reset when axi_rst_n takes part, and by a clear accepted before the read
+  function automatic bit trial_value(longint edge_cycle, bit start_value, bit config_domain, longint reset_cycle,
+                                     longint clear_a, longint clear_b);
+    if (config_domain && edge_cycle >= reset_cycle) return 1'b0;
+    if (clear_a >= 0 && clear_a < edge_cycle) return 1'b0;
+    if (clear_b >= 0 && clear_b < edge_cycle) return 1'b0;
+    return start_value;
+  endfunction
+
+  // ------------------------------------------------------------------------------------------
   // xcheck: unknown inputs before the reset, then a short session
 
   task automatic test_xcheck();
@@ -2400,15 +2965,18 @@
     read_blocks(blocks);
     if (blocks != 1) fail($sformatf("BLOCKS = %0d after one block", blocks));
     check_peak(0, "after a block of clean PAM4 words");
+    events_after_block("after a block");
     coef_check(16, default_coef(16));
     assert_resets(1'b1, 1'b0);
     wait_cycles(16);
     release_resets();
     check_read(ADDR_CTRL, 0);
+    check_events("after rst_n alone");
     assert_resets(1'b0, 1'b1);
     wait_cycles(16);
     release_resets();
     check_read(ADDR_MU, 8);
+    check_events("after axi_rst_n alone");
   endtask
 
 endmodule
diff -ruN a/tb/eq_tb_pkg.sv b/tb/eq_tb_pkg.sv
--- a/tb/eq_tb_pkg.sv
+++ b/tb/eq_tb_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDR_READ_SLICE = 12'h010;
   localparam logic [11:0] ADDR_BLOCKS = 12'h014;
   localparam logic [11:0] ADDR_GRAD_PEAK = 12'h018;
+  localparam logic [11:0] ADDR_EVENTS = 12'h01C;
   localparam logic [11:0] ADDR_COEF = 12'h400;
 
   localparam logic [1:0] OKAY = 2'b00;
