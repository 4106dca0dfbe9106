--- a/rtl/evp_bin.sv
+++ b/rtl/evp_bin.sv
@@ -69,11 +69,13 @@
     compare_above <= above;
   end
 
+  // compare_above and upd_bin stop with run, so an event that arrives as
+  // run falls is dropped here rather than binned by the slot before it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       compare_valid <= 1'b0;
     end else begin
-      compare_valid <= ev_valid;
+      compare_valid <= ev_valid && run;
     end
   end
 
