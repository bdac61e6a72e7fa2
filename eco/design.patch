--- a/design.json
+++ b/design.json
@@ -42,7 +42,8 @@
       "+test=csr_reset +seed=7",
       "+test=min_resets +seed=8",
       "+test=long_stall +seed=9",
-      "+test=held_valid +seed=10"
+      "+test=held_valid +seed=10",
+      "+test=config_late +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
