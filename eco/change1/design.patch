--- a/design.json
+++ b/design.json
@@ -54,7 +54,8 @@
       "+test=reset_event +seed=4",
       "+test=random +seed=2",
       "+test=workload +seed=5",
-      "+test=random +seed=6"
+      "+test=random +seed=6",
+      "+test=shower_max +seed=7"
     ]
   },
   "spec": "doc/specification.rst",
