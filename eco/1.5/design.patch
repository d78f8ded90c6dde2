--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=full_scale",
       "+test=detect",
       "+test=order,discards",
-      "+test=registers,replaced"
+      "+test=registers,replaced,commit_status"
     ]
   },
   "spec": "doc/specification.rst",
