--- a/rtl/eq_axi_slave.sv
+++ b/rtl/eq_axi_slave.sv
@@ -4,6 +4,8 @@
 // so that a read waiting at the same edge as a write goes first, and then decoded from the
 // latched address. Register accesses end in this domain. A coefficient access becomes a tagged
 // request to the core, and the slave waits for the answer with that tag or for a core reset.
+// EVENTS.BLOCK_DONE (0x01C) is set when the count of blocks, as this domain sees it, changes
+// while the core's initialization is done, and cleared by a write of 1.
 module eq_axi_slave
   import eq_pkg::*;
 (
@@ -94,12 +96,18 @@
   logic        config_load;
   logic        config_enable;
   logic        config_clk;
+  logic        events_hit;
+  logic        events_clear;
+  logic        blocks_seen;
+  logic        block_done;
 
   // decode
   assign coef_hit = (word[11:10] == 2'b01) && (word[9:2] < 8'(NUM_COEF));
   assign register_hit = (word[11:5] == '0) && (word[4:2] <= 3'd6);
+  assign events_hit = (word[11:2] == 10'd7);
   assign writable = (word[4:2] != 3'd1) && (word[4:2] != 3'd5) && (word[4:2] != 3'd6);
-  assign access_error = misaligned || !(coef_hit || register_hit) || (write && (!strobe_full || (register_hit && !writable)));
+  assign access_error = misaligned || !(coef_hit || register_hit || events_hit) ||
+                        (write && (!strobe_full || (register_hit && !writable)));
   assign launch = (state == DECODE) && coef_hit && !access_error && core_reset_n;
   assign answer_taken = answer_valid && (answer_tag == request_tag);
 
@@ -112,7 +120,7 @@
       3'd4: register_value = {29'd0, read_slice};
       3'd5: register_value = {16'd0, blocks};
       3'd6: register_value = {(32 - GRADIENT_BITS)'(0), grad_peak};
-      default: register_value = '0;
+      default: register_value = {31'd0, block_done};  // 3'd7: EVENTS
     endcase
   end
 
@@ -278,6 +286,26 @@
     end
   end
 
+  // EVENTS.BLOCK_DONE. The count's low bit is sampled every cycle and has no reset, so that no reset
+  // makes a change of it. The core reset returns the count to 0 on the same core edge on which
+  // init_done falls, so init_done masks that return whichever clk edge the reset reaches first.
+  // A block that meets a clear wins.
+  assign events_clear = (state == DECODE) && write && events_hit && !access_error && data[0];
+
+  always_ff @(posedge axi_clk) begin
+    blocks_seen <= blocks[0];
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (!axi_reset_n) begin
+      block_done <= 1'b0;
+    end else if (init_done && (blocks[0] != blocks_seen)) begin
+      block_done <= 1'b1;
+    end else if (events_clear) begin
+      block_done <= 1'b0;
+    end
+  end
+
   // phase for the core
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
