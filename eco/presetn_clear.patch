--- a/rtl/evp.sv
+++ b/rtl/evp.sv
@@ -49,6 +49,7 @@
   logic rst_n;
   logic pclk_rst_n;
   logic core_rst_pclk_n;
+  logic pclk_rst_core_n;
 
   evp_reset_sync u_core_reset (
     .clk       (core_clk),
@@ -71,6 +72,15 @@
     .rst_out_n (core_rst_pclk_n)
   );
 
+  // presetn in the core domain drops a request that the core has not yet
+  // synchronized. Its assertion needs no core_clk edge.
+  evp_reset_sync u_pclk_reset_core (
+    .clk       (core_clk),
+    .rst_in_n  (presetn),
+    .test_mode (test_mode),
+    .rst_out_n (pclk_rst_core_n)
+  );
+
   // ---- Control ----------------------------------------------------------------
 
   logic [2:0]  state;
@@ -143,6 +153,7 @@
   ) u_regs (
     .clk             (core_clk),
     .rst_n           (rst_n),
+    .req_clear_n     (pclk_rst_core_n),
     .req             (req),
     .req_addr        (req_addr),
     .req_write       (req_write),
--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         req_clear_n,
   input  logic         req,
   input  logic [12:0]  req_addr,
   input  logic         req_write,
@@ -65,13 +66,15 @@
 
   logic req_sync;
 
-  evp_sync #(
-    .WIDTH (1)
-  ) u_req_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     (req),
-    .q     (req_sync)
+  // presetn drops a request that is still in the first flop. One that has
+  // reached req_sync stays and is performed, because the pclk side holds its
+  // words and takes up no new request until req_sync falls.
+  evp_sync_clear u_req_sync (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .clear_n (req_clear_n),
+    .d       (req),
+    .q       (req_sync)
   );
 
   // The synchronized request goes back to pclk, which raises no new request
--- a/rtl/evp_sync.sv
+++ b/rtl/evp_sync.sv
@@ -25,3 +25,31 @@
   end
 
 endmodule
+
+// ---- Synchronizer with a cleared first stage --------------------------------
+
+// While clear_n is low the first flop is not passed on, so a level that has
+// not yet reached q when clear_n falls is dropped and one that has is kept.
+// clear_n comes from a reset synchronizer and rises two clock edges after
+// its source, by which time the first flop holds the present input.
+module evp_sync_clear (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic clear_n,
+  input  logic d,
+  output logic q
+);
+
+  logic meta;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      meta <= 1'b0;
+      q    <= 1'b0;
+    end else begin
+      meta <= d;
+      q    <= meta && clear_n;
+    end
+  end
+
+endmodule
