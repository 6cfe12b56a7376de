diff -ru a/tb/cases/bench_selftest.apb b/tb/cases/bench_selftest.apb
--- a/tb/cases/bench_selftest.apb
+++ b/tb/cases/bench_selftest.apb
@@ -3,8 +3,8 @@
 R 50 0 0 0 1
 W 79 8 0 1
 R 0 8 2 ffffffff 0
-R 0 0 53440202 ffffffff 0
-R 0 3 53440202 ffffffff 0
+R 0 0 53440203 ffffffff 0
+R 0 3 53440203 ffffffff 0
 # before the core is ready
 R 0 4 2 f 0
 W 0 10 0 1
