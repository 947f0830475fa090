--- a/design.json
+++ b/design.json
@@ -55,7 +55,8 @@
       "+test=random +seed=2",
       "+test=workload +seed=5",
       "+test=random +seed=6",
-      "+test=shower_max +seed=7"
+      "+test=shower_max +seed=7",
+      "+test=zero_suppress +seed=8"
     ]
   },
   "spec": "doc/specification.rst",
