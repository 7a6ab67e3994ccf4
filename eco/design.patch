diff --git a/design.json b/design.json
index f33d231..5cc04f6 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=pages +seed=8",
       "+test=fields +seed=9",
       "+test=modes +seed=10",
-      "+test=convergence +seed=11"
+      "+test=convergence +seed=11",
+      "+test=exponent_deep +seed=17"
     ]
   },
   "spec": "doc/specification.rst",
