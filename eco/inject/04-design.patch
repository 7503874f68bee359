--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=workload +seed=9",
       "+test=review +seed=10",
       "+test=cases +seed=11",
-      "+test=counters +seed=12"
+      "+test=registers +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
