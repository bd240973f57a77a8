--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "viq_top",
   "files": [
-    "build/revd/source/rtl/viq_pkg.sv",
-    "build/revd/source/rtl/viq_clock_gate.sv",
-    "build/revd/source/rtl/viq_sync.sv",
-    "build/revd/source/rtl/viq_reset_sync.sv",
-    "build/revd/source/rtl/viq_slice_age.sv",
-    "build/revd/source/rtl/viq_slice_first.sv",
-    "build/revd/source/rtl/viq_slice_match.sv",
-    "build/revd/source/rtl/viq_slice_onehot.sv",
-    "build/revd/source/rtl/viq_slice_scrub.sv",
-    "build/revd/source/rtl/viq_slice_watchdog.sv",
-    "build/revd/source/rtl/viq_slice.sv",
-    "build/revd/source/rtl/viq_top_board.sv",
-    "build/revd/source/rtl/viq_top_complete.sv",
-    "build/revd/source/rtl/viq_top_count.sv",
-    "build/revd/source/rtl/viq_top_dispatch.sv",
-    "build/revd/source/rtl/viq_top_error.sv",
-    "build/revd/source/rtl/viq_top_flush.sv",
-    "build/revd/source/rtl/viq_top_regport.sv",
-    "build/revd/source/rtl/viq_top_regs.sv",
-    "build/revd/source/rtl/viq_top_scrub.sv",
-    "build/revd/source/rtl/viq_top.sv"
+    "build/reve/source/rtl/viq_pkg.sv",
+    "build/reve/source/rtl/viq_clock_gate.sv",
+    "build/reve/source/rtl/viq_sync.sv",
+    "build/reve/source/rtl/viq_reset_sync.sv",
+    "build/reve/source/rtl/viq_slice_age.sv",
+    "build/reve/source/rtl/viq_slice_first.sv",
+    "build/reve/source/rtl/viq_slice_match.sv",
+    "build/reve/source/rtl/viq_slice_onehot.sv",
+    "build/reve/source/rtl/viq_slice_scrub.sv",
+    "build/reve/source/rtl/viq_slice_watchdog.sv",
+    "build/reve/source/rtl/viq_slice.sv",
+    "build/reve/source/rtl/viq_top_board.sv",
+    "build/reve/source/rtl/viq_top_complete.sv",
+    "build/reve/source/rtl/viq_top_count.sv",
+    "build/reve/source/rtl/viq_top_dispatch.sv",
+    "build/reve/source/rtl/viq_top_error.sv",
+    "build/reve/source/rtl/viq_top_flush.sv",
+    "build/reve/source/rtl/viq_top_regport.sv",
+    "build/reve/source/rtl/viq_top_regs.sv",
+    "build/reve/source/rtl/viq_top_scrub.sv",
+    "build/reve/source/rtl/viq_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,9 +51,9 @@
   "bench": {
     "top": "viq_tb",
     "files": [
-      "build/revd/source/model/viq_model.sv",
-      "build/revd/source/tb/viq_tb_pkg.sv",
-      "build/revd/source/tb/viq_tb.sv"
+      "build/reve/source/model/viq_model.sv",
+      "build/reve/source/tb/viq_tb_pkg.sv",
+      "build/reve/source/tb/viq_tb.sv"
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
+      "+test=resets,reset_edge,reset_reads",
       "+test=faults",
-      "+test=wakeups"
+      "+test=wakeups,watchdog"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/revd/source/model/viq_model.sv",
+  "model": "build/reve/source/model/viq_model.sv",
   "macros": [
     "viq_slice"
   ],
