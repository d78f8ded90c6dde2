--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=loop",
       "+test=full_scale",
       "+test=detect",
-      "+test=order",
+      "+test=order,discards",
       "+test=registers"
     ]
   },
