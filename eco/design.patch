diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,6 +57,7 @@
       "+test=reset",
       "+test=arith",
       "+test=tracker",
+      "+test=monitor",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
