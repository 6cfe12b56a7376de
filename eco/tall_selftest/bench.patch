diff -ru a/tb/cases/bench_selftest.apb b/tb/cases/bench_selftest.apb
--- a/tb/cases/bench_selftest.apb
+++ b/tb/cases/bench_selftest.apb
@@ -1,7 +1,8 @@
 # hand-written case: register reset values and the access errors of the Interface specification
-# apb reset: setup at 55 ns and at A2 (75 ns) is refused
+# timed for core_clk at 0.941 ns and at 0.833 ns beside apb_pclk at 10 ns
+# apb reset: setup before A1 and at A2 is refused (A2 at 75 ns for 0.941 ns, 65 ns for 0.833 ns)
 R 50 0 0 0 1
-W 79 8 0 1
+W 72 8 0 1
 R 0 8 2 ffffffff 0
 R 0 0 53440202 ffffffff 0
 R 0 3 53440202 ffffffff 0
@@ -82,9 +83,10 @@
 W 0 10 0 1
 P 0 4 0 2 100
 R 0 4 1 f 0
-# test mode: refused while apb_presetn is low, accepted at the first edge after it rises (2075 ns)
-R 2150 0 0 0 1
-W 2201 40 33 0
+# test mode: refused while apb_presetn is low, accepted at the first edge after it rises (2345 ns for
+# 0.941 ns, 2075 ns for 0.833 ns)
+R 2429 0 0 0 1
+W 2486 40 33 0
 R 0 40 33 ffffffff 0
 R 0 44 c0b0a090 ffffffff 0
 P 0 4 1 3 100
diff -ru a/tb/cases/bench_selftest.core b/tb/cases/bench_selftest.core
--- a/tb/cases/bench_selftest.core
+++ b/tb/cases/bench_selftest.core
@@ -1,10 +1,12 @@
 # hand-written case: transmit registers and idle outputs around the first ready cycle, and an APB reset in test mode
 # both resets are released in cycle 60, so core cycle 0 is bench cycle 62 and the core is ready from bench cycle 318
 # only pilot and invalid slots reach the ready core, because the tables are never loaded
+# timed for core_clk at 0.941 ns and at 0.833 ns: the test-mode step starts after the APB accesses before it
+# at either clock, and apb_presetn rises at least 4 ns from an edge of apb_pclk at both
 R 0 0 0
 S 0 0 0 0 0 0 0
 X 6 0 0
-Z 6 2694
+Z 6 3044
 S 6 1 0 0123456789abcdef 13572468 24681357 abcdef
 R 60 1 1
 S 300 1 1 0123456789abcdef 13572468 24681357 abcdef
@@ -24,8 +26,8 @@
 A 1101 2 1 7 0 0
 N 1200 2
 # test mode bypasses the APB reset synchronizer, so the access at the first APB edge after the pin rises is accepted
-R 2100 1 0
-C 2110 0 1
-R 2200 1 1
-C 2400 0 0
-T 2700
+R 2372 1 0
+C 2384 0 1
+R 2485 1 1
+C 2711 0 0
+T 3050
