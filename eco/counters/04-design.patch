--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=reset_min +seed=8",
       "+test=workload +seed=9",
       "+test=review +seed=10",
-      "+test=cases +seed=11"
+      "+test=cases +seed=11",
+      "+test=counters +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
