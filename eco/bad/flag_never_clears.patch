deliberate test bug: the Paused flag of release 1.1 clears only on rst_trc_n
diff -ru a/rtl/tce_reg_ring.v b/rtl/tce_reg_ring.v
--- a/rtl/tce_reg_ring.v
+++ b/rtl/tce_reg_ring.v
@@ -65,7 +65,7 @@
   localparam [2:0]  TRC_TRIGGER_TIME   = 3'd4;
   localparam [2:0]  TRC_INDEX          = 3'd5;
 
-  localparam [63:0] ID_VALUE = {32'h5443_4531, 16'd0, DICT_DEPTH[7:0], 8'd1};
+  localparam [63:0] ID_VALUE = {32'h5443_4531, 16'd0, DICT_DEPTH[7:0], 8'd2};
 
   // ===========================================================================
   // Ring input and frame assembly
diff -ru a/rtl/tce_trace_in.v b/rtl/tce_trace_in.v
--- a/rtl/tce_trace_in.v
+++ b/rtl/tce_trace_in.v
@@ -464,6 +464,27 @@
   end
 
   // ===========================================================================
+  // Loss flags
+  // ===========================================================================
+
+  // A set in the cycle of a clear wins, so that a clear never hides a loss.
+  reg  decimated;
+  reg  pause_written;
+  wire flags_clear;
+
+  assign flags_clear = clear_status | arm_take;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      decimated     <= 1'b0;
+      pause_written <= 1'b0;
+    end else begin
+      decimated     <= (decimated & ~flags_clear) | (live & (keep_ratio != 2'd0));
+      pause_written <= pause_written | pause_record;
+    end
+  end
+
+  // ===========================================================================
   // T2 bundle
   // ===========================================================================
 
@@ -526,7 +547,9 @@
   // Outputs
   // ===========================================================================
 
-  assign status = {30'd0,
+  assign status = {28'd0,
+                   pause_written,
+                   decimated,
                    segment_count,
                    ring_fill_count,
                    paused,
