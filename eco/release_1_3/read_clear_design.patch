diff --git a/design.json b/design.json
index e8f83c9..4c63ca8 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=lms",
       "+test=coefficients",
       "+test=adapter",
-      "+test=noisy"
+      "+test=noisy",
+      "+test=clear"
     ]
   },
   "spec": "doc/plan.rst",
