diff -ruN a/rtl/viq_reset_sync.sv b/rtl/viq_reset_sync.sv
--- a/rtl/viq_reset_sync.sv
+++ b/rtl/viq_reset_sync.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_mode,
-  output logic rst_sync_n
+  output logic rst_sync_n,
+  output logic sync_rst_n
 );
 
   logic first_n;
@@ -29,4 +30,8 @@
   // scan bypass, so that test controls the reset directly
   assign rst_sync_n = scan_mode ? rst_n : ~second_n;
 
+  // the synchronizer's own release, without the bypass, for a reader in
+  // another clock domain
+  assign sync_rst_n = ~second_n;
+
 endmodule
diff -ruN a/rtl/viq_top.sv b/rtl/viq_top.sv
--- a/rtl/viq_top.sv
+++ b/rtl/viq_top.sv
@@ -28,6 +28,7 @@
 
   logic core_rst_n;
   logic port_rst_n;
+  logic port_released_n;
   logic [SLICES-1:0] slice_rst_n;
 
   logic gate_open;
@@ -122,7 +123,8 @@
     .clk(reg_clk),
     .rst_n(reg_rst_n),
     .scan_mode(scan_mode),
-    .rst_sync_n(port_rst_n)
+    .rst_sync_n(port_rst_n),
+    .sync_rst_n(port_released_n)
   );
 
   always_ff @(posedge clk) begin
@@ -576,6 +578,7 @@
   viq_top_regport u_regport (
     .reg_clk(reg_clk),
     .reg_rst_n(port_rst_n),
+    .reg_released_n(port_released_n),
     .reg_req(reg_req),
     .reg_write(reg_write),
     .reg_addr(reg_addr),
diff -ruN a/rtl/viq_top_regport.sv b/rtl/viq_top_regport.sv
--- a/rtl/viq_top_regport.sv
+++ b/rtl/viq_top_regport.sv
@@ -1,6 +1,7 @@
 module viq_top_regport (
   input  logic reg_clk,
   input  logic reg_rst_n,
+  input  logic reg_released_n,
   input  logic reg_req,
   input  logic reg_write,
   input  logic [5:0] reg_addr,
@@ -25,6 +26,7 @@
   logic launch;
 
   logic request_seen;
+  logic port_up;
   logic done;
   logic [19:0] result;
 
@@ -72,12 +74,23 @@
     .data_out(request_seen)
   );
 
+  // The reg_clk side's reset, seen in clk. Its request register is cleared
+  // only on an edge of reg_clk, so until then it may hold its power-up value;
+  // no request is taken while that side is in reset, as seen here. The
+  // reset is taken from its synchronizer's own stage, without the scan
+  // bypass.
+  viq_sync u_port_sync (
+    .clk(clk),
+    .data_in(reg_released_n),
+    .data_out(port_up)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       access <= 1'b0;
       done <= 1'b0;
     end else begin
-      access <= request_seen & ~done & ~access;
+      access <= request_seen & port_up & ~done & ~access;
       done <= request_seen & (done | access);
     end
   end
