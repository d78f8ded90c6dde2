--- a/design.json
+++ b/design.json
@@ -18,7 +18,7 @@
     "rtl/dbf_detector.sv",
     "rtl/dbf_output.sv",
     "rtl/dbf_ahb.sv",
-    "rtl/dbf512-1.0/dbf_regs.sv",
+    "units/dbf_regs.sv",
     "units/dbf_cdc.sv",
     "rtl/dbf512.sv"
   ],
@@ -68,7 +68,7 @@
       "+test=loop,full_scale",
       "+test=detect",
       "+test=order,banks",
-      "+test=registers,replaced,flag_reset",
+      "+test=registers,replaced,flag_reset,commit_status",
       "+test=beams",
       "+test=discards"
     ]
