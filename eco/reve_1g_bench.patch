--- a/tb/viq_tb.sv
+++ b/tb/viq_tb.sv
@@ -7,7 +7,7 @@
   import viq_tb_pkg::*;
 
   localparam real REG_PERIOD_NS = 10.0;
-  localparam int RST_CYCLES = 8;
+  localparam int RST_CYCLES = 32;
   localparam int REG_RST_CYCLES = 4;
   localparam longint CYCLE_LIMIT = 40000;
 
