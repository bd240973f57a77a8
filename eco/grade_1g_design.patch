--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "viq_top",
   "files": [
-    "build/revb/source/rtl/viq_pkg.sv",
-    "build/revb/source/rtl/viq_clock_gate.sv",
-    "build/revb/source/rtl/viq_sync.sv",
-    "build/revb/source/rtl/viq_reset_sync.sv",
-    "build/revb/source/rtl/viq_slice_age.sv",
-    "build/revb/source/rtl/viq_slice_first.sv",
-    "build/revb/source/rtl/viq_slice_match.sv",
-    "build/revb/source/rtl/viq_slice_onehot.sv",
-    "build/revb/source/rtl/viq_slice_scrub.sv",
-    "build/revb/source/rtl/viq_slice_watchdog.sv",
-    "build/revb/source/rtl/viq_slice.sv",
-    "build/revb/source/rtl/viq_top_board.sv",
-    "build/revb/source/rtl/viq_top_complete.sv",
-    "build/revb/source/rtl/viq_top_count.sv",
-    "build/revb/source/rtl/viq_top_dispatch.sv",
-    "build/revb/source/rtl/viq_top_error.sv",
-    "build/revb/source/rtl/viq_top_flush.sv",
-    "build/revb/source/rtl/viq_top_regport.sv",
-    "build/revb/source/rtl/viq_top_regs.sv",
-    "build/revb/source/rtl/viq_top_scrub.sv",
-    "build/revb/source/rtl/viq_top.sv"
+    "build/grade_1g/source/rtl/viq_pkg.sv",
+    "build/grade_1g/source/rtl/viq_clock_gate.sv",
+    "build/grade_1g/source/rtl/viq_sync.sv",
+    "build/grade_1g/source/rtl/viq_reset_sync.sv",
+    "build/grade_1g/source/rtl/viq_slice_age.sv",
+    "build/grade_1g/source/rtl/viq_slice_first.sv",
+    "build/grade_1g/source/rtl/viq_slice_match.sv",
+    "build/grade_1g/source/rtl/viq_slice_onehot.sv",
+    "build/grade_1g/source/rtl/viq_slice_scrub.sv",
+    "build/grade_1g/source/rtl/viq_slice_watchdog.sv",
+    "build/grade_1g/source/rtl/viq_slice.sv",
+    "build/grade_1g/source/rtl/viq_top_board.sv",
+    "build/grade_1g/source/rtl/viq_top_complete.sv",
+    "build/grade_1g/source/rtl/viq_top_count.sv",
+    "build/grade_1g/source/rtl/viq_top_dispatch.sv",
+    "build/grade_1g/source/rtl/viq_top_error.sv",
+    "build/grade_1g/source/rtl/viq_top_flush.sv",
+    "build/grade_1g/source/rtl/viq_top_regport.sv",
+    "build/grade_1g/source/rtl/viq_top_regs.sv",
+    "build/grade_1g/source/rtl/viq_top_scrub.sv",
+    "build/grade_1g/source/rtl/viq_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,9 +51,9 @@
   "bench": {
     "top": "viq_tb",
     "files": [
-      "build/revb/source/model/viq_model.sv",
-      "build/revb/source/tb/viq_tb_pkg.sv",
-      "build/revb/source/tb/viq_tb.sv"
+      "build/grade_1g/source/model/viq_model.sv",
+      "build/grade_1g/source/tb/viq_tb_pkg.sv",
+      "build/grade_1g/source/tb/viq_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -75,7 +75,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/revb/source/model/viq_model.sv",
+  "model": "build/grade_1g/source/model/viq_model.sv",
   "macros": [
     "viq_slice"
   ],
