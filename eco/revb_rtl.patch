diff -ruN a/rtl/viq_top.sv b/rtl/viq_top.sv
--- a/rtl/viq_top.sv
+++ b/rtl/viq_top.sv
@@ -96,6 +96,7 @@
   logic error_flush;
   logic [19:0] err_log;
   logic [15:0] err_count;
+  logic [7:1] err_kinds;
 
   logic access;
   logic access_write;
@@ -547,7 +548,8 @@
     .error_seen(error_seen),
     .error_flush(error_flush),
     .err_log(err_log),
-    .err_count(err_count)
+    .err_count(err_count),
+    .err_kinds(err_kinds)
   );
 
   viq_top_flush u_flush (
@@ -601,6 +603,7 @@
     .access_rdata(access_rdata),
     .err_log(err_log),
     .err_count(err_count),
+    .err_kinds(err_kinds),
     .flush_req(flush_req),
     .draining(draining | fill),
     .occupied(occupied),
diff -ruN a/rtl/viq_top_error.sv b/rtl/viq_top_error.sv
--- a/rtl/viq_top_error.sv
+++ b/rtl/viq_top_error.sv
@@ -22,7 +22,8 @@
   output logic error_seen,
   output logic error_flush,
   output logic [19:0] err_log,
-  output logic [15:0] err_count
+  output logic [15:0] err_count,
+  output logic [7:1] err_kinds
 );
 
   localparam int SOURCES = LANES + WAKE_LANES + 5 * SLICES + 1;
@@ -39,6 +40,7 @@
   logic [SOURCES-1:0] sources;
   logic [5:0] number;
   logic [2:0] kind;
+  logic [7:1] kinds;
   logic [SLICES-1:0] slices;
   logic [SLICES-1:0] first_slice;
   logic [2:0] slice;
@@ -47,6 +49,7 @@
 
   logic error_any;
   logic [5:0] error_number;
+  logic [7:1] error_kinds;
   logic [18:0] error_record;
   logic log_empty;
   logic [5:0] count_add;
@@ -123,6 +126,15 @@
     end
   end
 
+  // every kind taken in this cycle, bit k for kind k (revision B)
+  assign kinds[ERR_DISPATCH_PARITY] = |dispatch_error;
+  assign kinds[ERR_COMPLETION_PARITY] = |complete_error;
+  assign kinds[ERR_SELECT_PARITY] = |select_parity;
+  assign kinds[ERR_GRANT] = |grant_seen;
+  assign kinds[ERR_COUNT] = (|count_error) | drain_error;
+  assign kinds[ERR_LOST_WAKEUP] = |watchdog_seen;
+  assign kinds[ERR_STORED_PARITY] = |stored_parity;
+
   assign first_slice = slices & (~slices + SLICES'(1));
 
   always_comb begin
@@ -141,10 +153,12 @@
       error_any <= 1'b0;
       error_flush <= 1'b0;
       error_number <= '0;
+      error_kinds <= '0;
     end else begin
       error_any <= |sources;
       error_flush <= |sources[SOURCES-2:0];
       error_number <= number;
+      error_kinds <= kinds;
     end
   end
 
@@ -177,4 +191,15 @@
     end
   end
 
+  // Kinds record (revision B): cleared with the log, and set in the cycle in
+  // which an error is logged or counted, under the log's own load term; an
+  // error taken in the cycle of the clear is recorded after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_kinds <= '0;
+    end else if (error_any || log_clear) begin
+      err_kinds <= (log_clear ? 7'd0 : err_kinds) | (error_any ? error_kinds : 7'd0);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/viq_top_regs.sv b/rtl/viq_top_regs.sv
--- a/rtl/viq_top_regs.sv
+++ b/rtl/viq_top_regs.sv
@@ -12,6 +12,7 @@
 
   input  logic [19:0] err_log,
   input  logic [15:0] err_count,
+  input  logic [7:1] err_kinds,
   input  logic flush_req,
   input  logic draining,
   input  logic [SLICES-1:0] occupied,
@@ -23,6 +24,9 @@
   output logic [SLICES-1:0][2:0] cfg_inject
 );
 
+  // revision B's register, kept out of the package that the slices share
+  localparam logic [5:0] ADDR_ERR_KINDS = 6'h07;
+
   logic write_strobe;
   logic [2:0] inject_kind;
   logic [2:0] inject_slice;
@@ -90,6 +94,7 @@
       ADDR_ERR_COUNT: access_rdata = 20'(err_count);
       ADDR_INJECT: access_rdata = 20'({inject_slice, 1'b0, inject_kind});
       ADDR_STATUS: access_rdata = 20'({occupied, 6'd0, draining, flush_req});
+      ADDR_ERR_KINDS: access_rdata = 20'({err_kinds, 1'b0});
       default: access_rdata = '0;
     endcase
   end
