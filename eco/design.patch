--- a/design.json
+++ b/design.json
@@ -62,7 +62,9 @@
       "+test=ports",
       "+test=errors",
       "+test=core_reset",
-      "+test=reg_reset"
+      "+test=reg_reset",
+      "+test=ingress",
+      "+test=first_error"
     ]
   },
   "spec": "doc/plan.rst",
