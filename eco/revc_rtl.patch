diff -ruN a/rtl/viq_top.sv b/rtl/viq_top.sv
--- a/rtl/viq_top.sv	2026-12-24 14:36:01.070914319 +0000
+++ b/rtl/viq_top.sv	2026-12-24 15:17:57.214798962 +0000
@@ -94,6 +94,7 @@
 
   logic error_seen;
   logic error_flush;
+  logic report_only;
   logic [19:0] err_log;
   logic [15:0] err_count;
   logic [7:1] err_kinds;
@@ -545,6 +546,8 @@
     .err_entry(err_entry),
     .err_rob(err_rob),
     .log_clear(log_clear),
+    .report_only(report_only),
+    .slice_flush(cfg_flush[0]),
     .error_seen(error_seen),
     .error_flush(error_flush),
     .err_log(err_log),
@@ -609,6 +612,7 @@
     .occupied(occupied),
     .log_clear(log_clear),
     .wd_count(wd_count),
+    .report_only(report_only),
     .disp_enable(disp_enable),
     .gate_force(gate_force),
     .cfg_inject(cfg_inject)
diff -ruN a/rtl/viq_top_error.sv b/rtl/viq_top_error.sv
--- a/rtl/viq_top_error.sv	2026-12-24 14:36:01.069985030 +0000
+++ b/rtl/viq_top_error.sv	2026-12-24 15:17:57.217729658 +0000
@@ -18,6 +18,8 @@
   input  logic [SLICES-1:0][ROB_BITS-1:0] err_rob,
 
   input  logic log_clear,
+  input  logic report_only,
+  input  logic slice_flush,
 
   output logic error_seen,
   output logic error_flush,
@@ -32,6 +34,9 @@
   logic [SLICES-1:0] parity_kind_seen;
   logic [SLICES-1:0] grant_seen;
   logic [SLICES-1:0] watchdog_seen;
+  logic watchdog_deferred;
+  logic deferred;
+  logic deferred_take;
   logic [SLICES-1:0][ENTRY_BITS-1:0] entry_seen;
   logic [SLICES-1:0][ROB_BITS-1:0] rob_seen;
 
@@ -62,11 +67,16 @@
       parity_kind_seen <= '0;
       grant_seen <= '0;
       watchdog_seen <= '0;
+      watchdog_deferred <= 1'b0;
     end else begin
       parity_seen <= err_parity;
       parity_kind_seen <= err_parity_kind;
       grant_seen <= err_grant;
-      watchdog_seen <= err_watchdog;
+      // Revision C: under report_only a lost wakeup is held out of the
+      // ranking, the flag, the flush and the count as it is captured, and
+      // kept only for the kinds record and the deferred flag.
+      watchdog_seen <= err_watchdog & {SLICES{~report_only}};
+      watchdog_deferred <= report_only & (|err_watchdog);
     end
   end
 
@@ -132,7 +142,7 @@
   assign kinds[ERR_SELECT_PARITY] = |select_parity;
   assign kinds[ERR_GRANT] = |grant_seen;
   assign kinds[ERR_COUNT] = (|count_error) | drain_error;
-  assign kinds[ERR_LOST_WAKEUP] = |watchdog_seen;
+  assign kinds[ERR_LOST_WAKEUP] = (|watchdog_seen) | watchdog_deferred;
   assign kinds[ERR_STORED_PARITY] = |stored_parity;
 
   assign first_slice = slices & (~slices + SLICES'(1));
@@ -148,6 +158,19 @@
     end
   end
 
+  // Deferred lost wakeup (revision C). The slice holds the entry expired, so
+  // once report_only is cleared the error is taken with zero fields, and its
+  // flush frees the entry. Any flush reaching the slices clears the flag.
+  assign deferred_take = deferred & ~report_only & ~(|sources);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || slice_flush || deferred_take) begin
+      deferred <= 1'b0;
+    end else if (watchdog_deferred) begin
+      deferred <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_any <= 1'b0;
@@ -155,16 +178,17 @@
       error_number <= '0;
       error_kinds <= '0;
     end else begin
-      error_any <= |sources;
-      error_flush <= |sources[SOURCES-2:0];
-      error_number <= number;
+      error_any <= (|sources) | deferred_take;
+      error_flush <= (|sources[SOURCES-2:0]) | deferred_take;
+      error_number <= number | 6'(deferred_take);
       error_kinds <= kinds;
+      error_kinds[ERR_LOST_WAKEUP] <= kinds[ERR_LOST_WAKEUP] | deferred_take;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (|sources) begin
-      error_record <= {rob, entry, slice, kind};
+    if ((|sources) || deferred_take) begin
+      error_record <= {rob, entry, slice, deferred_take ? ERR_LOST_WAKEUP : kind};
     end
   end
 
@@ -193,12 +217,14 @@
 
   // Kinds record (revision B): cleared with the log, and set in the cycle in
   // which an error is logged or counted, under the log's own load term; an
-  // error taken in the cycle of the clear is recorded after it.
+  // error taken in the cycle of the clear is recorded after it. A deferred
+  // lost wakeup sets bit 6 with no error taken (revision C).
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       err_kinds <= '0;
-    end else if (error_any || log_clear) begin
+    end else if (error_any || log_clear || error_kinds[ERR_LOST_WAKEUP]) begin
       err_kinds <= (log_clear ? 7'd0 : err_kinds) | (error_any ? error_kinds : 7'd0);
+      err_kinds[ERR_LOST_WAKEUP] <= (log_clear ? 1'b0 : err_kinds[ERR_LOST_WAKEUP]) | error_kinds[ERR_LOST_WAKEUP];
     end
   end
 
diff -ruN a/rtl/viq_top_regs.sv b/rtl/viq_top_regs.sv
--- a/rtl/viq_top_regs.sv	2026-12-24 14:36:01.070492770 +0000
+++ b/rtl/viq_top_regs.sv	2026-12-24 15:17:57.215659824 +0000
@@ -19,6 +19,7 @@
 
   output logic log_clear,
   output logic [WD_BITS-1:0] wd_count,
+  output logic report_only,
   output logic [SLICES-1:0] disp_enable,
   output logic [SLICES:0] gate_force,
   output logic [SLICES-1:0][2:0] cfg_inject
@@ -43,6 +44,15 @@
     end
   end
 
+  // revision C: WD_COUNT bit 8
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      report_only <= 1'b0;
+    end else if (write_strobe && access_addr == ADDR_WD_COUNT) begin
+      report_only <= access_wdata[8];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       disp_enable <= '1;
@@ -87,7 +97,7 @@
   always_comb begin
     access_rdata = '0;
     case (access_addr)
-      ADDR_WD_COUNT: access_rdata = 20'(wd_count);
+      ADDR_WD_COUNT: access_rdata = 20'({report_only, wd_count});
       ADDR_DISP_ENABLE: access_rdata = 20'(disp_enable);
       ADDR_GATE_FORCE: access_rdata = 20'(gate_force);
       ADDR_ERR_LOG: access_rdata = err_log;
