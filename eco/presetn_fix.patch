--- a/rtl/evp_apb.sv
+++ b/rtl/evp_apb.sv
@@ -63,6 +63,25 @@
     .q     (core_reset_sync)
   );
 
+  // ---- Synchronizer fill ------------------------------------------------------
+
+  // presetn clears the synchronizers above to values that say that the core
+  // has no acknowledge pending and is out of reset. Two flops, set one after
+  // the other from the release, hold off every transfer until both
+  // synchronizers have sampled the core.
+  logic sampled_once;
+  logic sampled;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      sampled_once <= 1'b0;
+      sampled      <= 1'b0;
+    end else begin
+      sampled_once <= 1'b1;
+      sampled      <= sampled_once;
+    end
+  end
+
   // ---- Transfer decode --------------------------------------------------------
 
   logic transfer_start;
@@ -74,10 +93,11 @@
   logic reset_complete;
   logic irq_enable;
 
-  // The synchronized presetn is released two cycles after the pin, so the
-  // setup phase of a transfer in the first cycle after presetn can be missed.
-  // Such a transfer is taken up in its access phase instead.
-  assign transfer_start = psel && (!penable || (!pending && !pready));
+  // The synchronized presetn is released two cycles after the pin, and the
+  // synchronizers are sampled two cycles after that, so the setup phase of a
+  // transfer in the first four cycles after presetn is not taken. Such a
+  // transfer is taken up in its access phase instead.
+  assign transfer_start = sampled && psel && (!penable || (!pending && !pready));
   assign local_access   = (paddr[12:2] == IRQ_ENABLE_WORD);
   assign immediate      = transfer_start && (core_reset_sync || local_access);
   assign core_start     = transfer_start && !immediate;
