--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "viq_top",
   "files": [
-    "build/revc_1g/source/rtl/viq_pkg.sv",
-    "build/revc_1g/source/rtl/viq_clock_gate.sv",
-    "build/revc_1g/source/rtl/viq_sync.sv",
-    "build/revc_1g/source/rtl/viq_reset_sync.sv",
-    "build/revc_1g/source/rtl/viq_slice_age.sv",
-    "build/revc_1g/source/rtl/viq_slice_first.sv",
-    "build/revc_1g/source/rtl/viq_slice_match.sv",
-    "build/revc_1g/source/rtl/viq_slice_onehot.sv",
-    "build/revc_1g/source/rtl/viq_slice_scrub.sv",
-    "build/revc_1g/source/rtl/viq_slice_watchdog.sv",
-    "build/revc_1g/source/rtl/viq_slice.sv",
-    "build/revc_1g/source/rtl/viq_top_board.sv",
-    "build/revc_1g/source/rtl/viq_top_complete.sv",
-    "build/revc_1g/source/rtl/viq_top_count.sv",
-    "build/revc_1g/source/rtl/viq_top_dispatch.sv",
-    "build/revc_1g/source/rtl/viq_top_error.sv",
-    "build/revc_1g/source/rtl/viq_top_flush.sv",
-    "build/revc_1g/source/rtl/viq_top_regport.sv",
-    "build/revc_1g/source/rtl/viq_top_regs.sv",
-    "build/revc_1g/source/rtl/viq_top_scrub.sv",
-    "build/revc_1g/source/rtl/viq_top.sv"
+    "build/reve_1g/source/rtl/viq_pkg.sv",
+    "build/reve_1g/source/rtl/viq_clock_gate.sv",
+    "build/reve_1g/source/rtl/viq_sync.sv",
+    "build/reve_1g/source/rtl/viq_reset_sync.sv",
+    "build/reve_1g/source/rtl/viq_slice_age.sv",
+    "build/reve_1g/source/rtl/viq_slice_first.sv",
+    "build/reve_1g/source/rtl/viq_slice_match.sv",
+    "build/reve_1g/source/rtl/viq_slice_onehot.sv",
+    "build/reve_1g/source/rtl/viq_slice_scrub.sv",
+    "build/reve_1g/source/rtl/viq_slice_watchdog.sv",
+    "build/reve_1g/source/rtl/viq_slice.sv",
+    "build/reve_1g/source/rtl/viq_top_board.sv",
+    "build/reve_1g/source/rtl/viq_top_complete.sv",
+    "build/reve_1g/source/rtl/viq_top_count.sv",
+    "build/reve_1g/source/rtl/viq_top_dispatch.sv",
+    "build/reve_1g/source/rtl/viq_top_error.sv",
+    "build/reve_1g/source/rtl/viq_top_flush.sv",
+    "build/reve_1g/source/rtl/viq_top_regport.sv",
+    "build/reve_1g/source/rtl/viq_top_regs.sv",
+    "build/reve_1g/source/rtl/viq_top_scrub.sv",
+    "build/reve_1g/source/rtl/viq_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,9 +51,9 @@
   "bench": {
     "top": "viq_tb",
     "files": [
-      "build/revc_1g/source/model/viq_model.sv",
-      "build/revc_1g/source/tb/viq_tb_pkg.sv",
-      "build/revc_1g/source/tb/viq_tb.sv"
+      "build/reve_1g/source/model/viq_model.sv",
+      "build/reve_1g/source/tb/viq_tb_pkg.sv",
+      "build/reve_1g/source/tb/viq_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -67,15 +67,15 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=errors",
-      "+test=flush",
+      "+test=flush,flush_end",
       "+test=registers",
-      "+test=resets",
-      "+test=faults",
-      "+test=wakeups,report_only"
+      "+test=resets,reset_edge,reset_reads",
+      "+test=faults,watchdog",
+      "+test=wakeups,report_only,report_flush"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/revc_1g/source/model/viq_model.sv",
+  "model": "build/reve_1g/source/model/viq_model.sv",
   "macros": [
     "viq_slice"
   ],
