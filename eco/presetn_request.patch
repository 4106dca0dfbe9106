--- a/rtl/evp.sv
+++ b/rtl/evp.sv
@@ -118,6 +118,7 @@
   logic         ack;
   logic [31:0]  ack_rdata;
   logic         ack_err;
+  logic         req_seen;
   logic         done;
   logic [15:0]  frames;
   logic         sum_mode;
@@ -156,6 +157,7 @@
     .cfg_done        (cfg_done),
     .cfg_rdata       (cfg_rdata),
     .ack             (ack),
+    .req_seen        (req_seen),
     .ack_rdata       (ack_rdata),
     .ack_err         (ack_err),
     .done            (done),
@@ -183,6 +185,7 @@
     .paddr         (paddr),
     .pwdata        (pwdata),
     .ack           (ack),
+    .req_seen      (req_seen),
     .ack_rdata     (ack_rdata),
     .ack_err       (ack_err),
     .done          (done),
--- a/rtl/evp_apb.sv
+++ b/rtl/evp_apb.sv
@@ -13,6 +13,7 @@
   input  logic [12:0] paddr,
   input  logic [31:0] pwdata,
   input  logic        ack,
+  input  logic        req_seen,
   input  logic [31:0] ack_rdata,
   input  logic        ack_err,
   input  logic        done,
@@ -31,6 +32,7 @@
   // ---- Synchronizers ----------------------------------------------------------
 
   logic ack_sync;
+  logic req_seen_sync;
   logic done_sync;
   logic core_reset_sync;
 
@@ -43,6 +45,17 @@
     .q     (ack_sync)
   );
 
+  // The request as the core has synchronized it comes back, so that a new
+  // request waits until the core has seen the previous one fall.
+  evp_sync #(
+    .WIDTH (1)
+  ) u_req_seen_sync (
+    .clk   (pclk),
+    .rst_n (presetn),
+    .d     (req_seen),
+    .q     (req_seen_sync)
+  );
+
   evp_sync #(
     .WIDTH (1)
   ) u_done_sync (
@@ -66,9 +79,9 @@
   // ---- Synchronizer fill ------------------------------------------------------
 
   // presetn clears the synchronizers above to values that say that the core
-  // has no acknowledge pending and is out of reset. Two flops, set one after
-  // the other from the release, hold off every transfer until both
-  // synchronizers have sampled the core.
+  // holds no request, has no acknowledge pending and is out of reset. Two
+  // flops, set one after the other from the release, hold off every transfer
+  // until these synchronizers have sampled the core.
   logic sampled_once;
   logic sampled;
 
@@ -100,7 +113,11 @@
   assign transfer_start = sampled && psel && (!penable || (!pending && !pready));
   assign local_access   = (paddr[12:2] == IRQ_ENABLE_WORD);
   assign immediate      = transfer_start && (core_reset_sync || local_access);
-  assign core_start     = transfer_start && !immediate;
+  // An access for the core is taken up only once the core has seen the
+  // previous request fall. presetn clears req, but a core whose core_clk is
+  // stopped still holds the request that presetn cut off, answered or not,
+  // and would take the next one for it. The access waits in its access phase.
+  assign core_start     = transfer_start && !immediate && !req_seen_sync;
   assign core_complete  = pending && req && ack_sync;
   assign reset_complete = pending && core_reset_sync;
 
@@ -108,10 +125,11 @@
 
   // No reset here: a request that the core has already seen when presetn is
   // asserted must still be performed with the address and data it was issued
-  // with. The capture is held off during the reset for the same reason, since
-  // the core may still read these registers for a few core_clk cycles.
+  // with. The capture is held off during the reset, and while the core still
+  // holds a request, for the same reason: the core reads these registers when
+  // it applies the request, which may be after presetn if core_clk stopped.
   always_ff @(posedge pclk) begin
-    if (transfer_start && presetn) begin
+    if (transfer_start && presetn && !req_seen_sync) begin
       req_addr  <= paddr;
       req_write <= pwrite;
       req_wdata <= pwdata;
--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -22,6 +22,7 @@
   input  logic         cfg_done,
   input  logic [31:0]  cfg_rdata,
   output logic         ack,
+  output logic         req_seen,
   output logic [31:0]  ack_rdata,
   output logic         ack_err,
   output logic         done,
@@ -73,6 +74,10 @@
     .q     (req_sync)
   );
 
+  // The synchronized request goes back to pclk, which raises no new request
+  // until it has seen this one fall.
+  assign req_seen = req_sync;
+
   // An access is applied once for each rising level of the synchronized
   // request. A table access that is still waiting for its done holds off the
   // next one, so that its late acknowledge cannot answer a new request.
