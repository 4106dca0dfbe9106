diff --git a/rtl/evp.sv b/rtl/evp.sv
--- a/rtl/evp.sv
+++ b/rtl/evp.sv
@@ -395,6 +395,7 @@ module evp #(
     evp_bank u_bank (
       .clk       (core_clk),
       .rst_n     (rst_n),
+      .scan_en   (scan_en),
       .upd_valid (bank_update[bank]),
       .upd_addr  ({upd_row[LANE], upd_group[LANE][1:0], upd_bin[LANE][2:1]}),
       .upd_half  (upd_bin[LANE][0]),
diff --git a/rtl/evp_bank.sv b/rtl/evp_bank.sv
--- a/rtl/evp_bank.sv
+++ b/rtl/evp_bank.sv
@@ -6,6 +6,7 @@
 module evp_bank (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        upd_valid,
   input  logic [8:0]  upd_addr,
   input  logic        upd_half,
@@ -75,16 +76,18 @@ module evp_bank (
   assign write_half   = stage_half[STAGES];
 
   evp_sram_512x32 u_sram (
-    .clk    (clk),
-    .csb0   (!(write_update || write_clear)),
-    .web0   (1'b0),
-    .wmask0 (write_clear ? 4'b1111 : {write_half, write_half, !write_half, !write_half}),
-    .addr0  (stage_addr[STAGES]),
-    .din0   (write_clear ? 32'd0 : {count, count}),
-    .csb1   (!(stage_update[1] || fetch_read)),
-    .addr1  (stage_addr[1]),
-    .dout0  (dout0_unused),
-    .dout1  (read_data)
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .csb0    (!(write_update || write_clear)),
+    .web0    (1'b0),
+    .wmask0  (write_clear ? 4'b1111 : {write_half, write_half, !write_half, !write_half}),
+    .addr0   (stage_addr[STAGES]),
+    .din0    (write_clear ? 32'd0 : {count, count}),
+    .csb1    (!(stage_update[1] || fetch_read)),
+    .addr1   (stage_addr[1]),
+    .dout0   (dout0_unused),
+    .dout1   (read_data)
   );
 
   // ---- Capture ----------------------------------------------------------------
diff --git a/rtl/evp_reset_sync.sv b/rtl/evp_reset_sync.sv
--- a/rtl/evp_reset_sync.sv
+++ b/rtl/evp_reset_sync.sv
@@ -24,7 +24,15 @@ module evp_reset_sync (
   end
 
   // Test mode hands the pin to the flops directly, so that the tester controls
-  // reset during scan.
-  assign rst_out_n = test_mode ? rst_in_n : release_n;
+  // reset during scan. The bypass is a kit mux of its own: synthesis of the
+  // low-power revision merged it into an a222oi whose consensus term
+  // (rst_in_n and release_n) left the pin on a path to the flops with
+  // test_mode low.
+  sky130_fd_sc_hd__mux2_1 u_bypass (
+    .A0 (release_n),
+    .A1 (rst_in_n),
+    .S  (test_mode),
+    .X  (rst_out_n)
+  );
 
 endmodule
diff --git a/rtl/evp_sram_256x32.sv b/rtl/evp_sram_256x32.sv
--- a/rtl/evp_sram_256x32.sv
+++ b/rtl/evp_sram_256x32.sv
@@ -5,6 +5,8 @@
 
 module evp_sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        csb0,
   input  logic        web0,
   input  logic [3:0]  wmask0,
@@ -16,18 +18,92 @@ module evp_sram_256x32 (
   output logic [31:0] dout1
 );
 
+  // ---- Port clocks -----------------------------------------------------------
+
+  // Each port is clocked in a selected cycle and in the cycle after it. The
+  // macro registers its select on its own clock and keeps the word line open
+  // until it samples the select high, so the edge after an access must reach
+  // it. A reset opens both gates, so that an access cut short by the reset
+  // still gets that edge, and scan shift opens them too.
+  logic select0_q;
+  logic select1_q;
+  logic clk0;
+  logic clk1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select0_q <= 1'b1;
+      select1_q <= 1'b1;
+    end else begin
+      select0_q <= !csb0;
+      select1_q <= !csb1;
+    end
+  end
+
+  evp_clock_gate u_gate0 (
+    .clk     (clk),
+    .enable  (!csb0 || select0_q),
+    .scan_en (scan_en),
+    .gclk    (clk0)
+  );
+
+  evp_clock_gate u_gate1 (
+    .clk     (clk),
+    .enable  (!csb1 || select1_q),
+    .scan_en (scan_en),
+    .gclk    (clk1)
+  );
+
+  // ---- Macro -----------------------------------------------------------------
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
-    .clk0   (clk),
+    .clk0   (clk0),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (wmask0),
     .addr0  (addr0),
     .din0   (din0),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (csb1),
     .addr1  (addr1),
     .dout1  (dout1)
   );
 
+  // ---- Port clock check ------------------------------------------------------
+
+`ifndef SYNTHESIS
+  // At each falling edge of clk, a port clock must have risen at the last
+  // rising edge exactly when the cycle before that edge was a selected cycle
+  // or the cycle after one. The check waits for two cycles out of reset and
+  // scan shift, whose state the select history does not follow.
+  int unsigned port_edges   [2];
+  int unsigned edges_before [2];
+  logic [1:0]  selected_d1;
+  logic [1:0]  selected_d2;
+  logic [1:0]  live;
+
+  always @(posedge clk0) port_edges[0] <= port_edges[0] + 1;
+  always @(posedge clk1) port_edges[1] <= port_edges[1] + 1;
+
+  always_ff @(posedge clk) begin
+    selected_d1 <= {!csb1, !csb0};
+    selected_d2 <= selected_d1;
+    live        <= {live[0], rst_n && !scan_en};
+  end
+
+  always_ff @(negedge clk) begin
+    edges_before <= port_edges;
+    if (&live && rst_n && !scan_en) begin
+      for (int port = 0; port < 2; port++) begin
+        if ((port_edges[port] != edges_before[port]) != (selected_d1[port] || selected_d2[port])) begin
+          $error("%m: port %0d clock %s at %0t, selected %b in the last two cycles", port,
+                 (port_edges[port] != edges_before[port]) ? "rose" : "did not rise", $time,
+                 {selected_d2[port], selected_d1[port]});
+        end
+      end
+    end
+  end
+`endif
+
 endmodule
diff --git a/rtl/evp_sram_512x32.sv b/rtl/evp_sram_512x32.sv
--- a/rtl/evp_sram_512x32.sv
+++ b/rtl/evp_sram_512x32.sv
@@ -5,6 +5,8 @@
 
 module evp_sram_512x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        csb0,
   input  logic        web0,
   input  logic [3:0]  wmask0,
@@ -16,18 +18,92 @@ module evp_sram_512x32 (
   output logic [31:0] dout1
 );
 
+  // ---- Port clocks -----------------------------------------------------------
+
+  // Each port is clocked in a selected cycle and in the cycle after it. The
+  // macro registers its select on its own clock and keeps the word line open
+  // until it samples the select high, so the edge after an access must reach
+  // it. A reset opens both gates, so that an access cut short by the reset
+  // still gets that edge, and scan shift opens them too.
+  logic select0_q;
+  logic select1_q;
+  logic clk0;
+  logic clk1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select0_q <= 1'b1;
+      select1_q <= 1'b1;
+    end else begin
+      select0_q <= !csb0;
+      select1_q <= !csb1;
+    end
+  end
+
+  evp_clock_gate u_gate0 (
+    .clk     (clk),
+    .enable  (!csb0 || select0_q),
+    .scan_en (scan_en),
+    .gclk    (clk0)
+  );
+
+  evp_clock_gate u_gate1 (
+    .clk     (clk),
+    .enable  (!csb1 || select1_q),
+    .scan_en (scan_en),
+    .gclk    (clk1)
+  );
+
+  // ---- Macro -----------------------------------------------------------------
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
-    .clk0   (clk),
+    .clk0   (clk0),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (wmask0),
     .addr0  (addr0),
     .din0   (din0),
     .dout0  (dout0),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (csb1),
     .addr1  (addr1),
     .dout1  (dout1)
   );
 
+  // ---- Port clock check ------------------------------------------------------
+
+`ifndef SYNTHESIS
+  // At each falling edge of clk, a port clock must have risen at the last
+  // rising edge exactly when the cycle before that edge was a selected cycle
+  // or the cycle after one. The check waits for two cycles out of reset and
+  // scan shift, whose state the select history does not follow.
+  int unsigned port_edges   [2];
+  int unsigned edges_before [2];
+  logic [1:0]  selected_d1;
+  logic [1:0]  selected_d2;
+  logic [1:0]  live;
+
+  always @(posedge clk0) port_edges[0] <= port_edges[0] + 1;
+  always @(posedge clk1) port_edges[1] <= port_edges[1] + 1;
+
+  always_ff @(posedge clk) begin
+    selected_d1 <= {!csb1, !csb0};
+    selected_d2 <= selected_d1;
+    live        <= {live[0], rst_n && !scan_en};
+  end
+
+  always_ff @(negedge clk) begin
+    edges_before <= port_edges;
+    if (&live && rst_n && !scan_en) begin
+      for (int port = 0; port < 2; port++) begin
+        if ((port_edges[port] != edges_before[port]) != (selected_d1[port] || selected_d2[port])) begin
+          $error("%m: port %0d clock %s at %0t, selected %b in the last two cycles", port,
+                 (port_edges[port] != edges_before[port]) ? "rose" : "did not rise", $time,
+                 {selected_d2[port], selected_d1[port]});
+        end
+      end
+    end
+  end
+`endif
+
 endmodule
diff --git a/rtl/evp_tables.sv b/rtl/evp_tables.sv
--- a/rtl/evp_tables.sv
+++ b/rtl/evp_tables.sv
@@ -194,16 +194,18 @@ module evp_tables #(
     end
 
     evp_sram_256x32 u_sram (
-      .clk    (clk),
-      .csb0   (csb0_q),
-      .web0   (web0_q),
-      .wmask0 (4'hf),
-      .addr0  (addr0_q),
-      .din0   (din0_q),
-      .csb1   (csb1_q),
-      .addr1  (addr1_q),
-      .dout0  (dout0),
-      .dout1  (dout1)
+      .clk     (clk),
+      .rst_n   (rst_n),
+      .scan_en (scan_en),
+      .csb0    (csb0_q),
+      .web0    (web0_q),
+      .wmask0  (4'hf),
+      .addr0   (addr0_q),
+      .din0    (din0_q),
+      .csb1    (csb1_q),
+      .addr1   (addr1_q),
+      .dout0   (dout0),
+      .dout1   (dout1)
     );
 
     // Sample delay to the captured table words
