diff --git a/model/apb.py b/model/apb.py
index 1ce039d..b68b0f6 100644
--- a/model/apb.py
+++ b/model/apb.py
@@ -43,7 +43,7 @@ def centre_words(thresholds):
 
 # staging registers: address, write mask, reset value
 STAGING = {
-    CONTROL: (0x3, 0x2),
+    CONTROL: (0x7, 0x2),
     DELAY: (0x7FF, 0x40),
     LOAD_INDEX: (0xF7F, 0x0),
     LOAD_DATA0: (0xFFFFFFFF, 0x0),
@@ -73,7 +73,8 @@ def config_from(registers):
     control = registers[CONTROL]
     return Config(centre=tuple(centre), neighbor=tuple(neighbor),
                   scale=tuple(registers[SCALE[p]] for p in (0, 1)),
-                  delay=registers[DELAY], count_enable=bool(control & 1), freeze=bool(control & 2))
+                  delay=registers[DELAY], count_enable=bool(control & 1), freeze=bool(control & 2),
+                  llr_enable=bool(control & 4))
 
 
 def reset_state(lanes):
@@ -101,7 +102,7 @@ def access(state, write, address, data):
     status = state["status"]
     if not write:
         if address == ID:
-            return 0, 0x53440001 | (state["lanes"] << 8), None
+            return 0, 0x53440002 | (state["lanes"] << 8), None
         if address == STATUS:
             return 0, status, None
         if address in WRITE_ONLY:
@@ -117,6 +118,8 @@ def access(state, write, address, data):
             raise Uncertain("commit of staging registers whose value is not known")
         state["committed"] = dict(registers)
         state["status"] |= UPDATE_PENDING
+        if state.get("into_resend"):
+            return 0, 0, None
         state["issued"] += 1
         state["update"] = ("commit", state["issued"])
         return 0, 0, ("update", config_from(registers), state["update"])
@@ -148,9 +151,16 @@ def access(state, write, address, data):
 
 def core_reset_seen(state, tag=None):
     for registers in (state["registers"], state["committed"]):
-        registers[CONTROL] = (registers[CONTROL] & ~1) | 2
-    state["status"] = UPDATE_PENDING
+        registers[CONTROL] = (registers[CONTROL] & ~5) | 2
+    state["status"] &= UPDATE_PENDING
     state["update"] = tag
+    state["into_resend"] = True
+
+
+# the resend is pending from the edge after C, so a commit decided at C is taken and goes with the resend
+def resend_due(state):
+    state["status"] |= UPDATE_PENDING
+    state["into_resend"] = False
 
 
 # the synchronizers of the core's status bits keep running, so ready stays and a load or clear that the core
diff --git a/model/core.py b/model/core.py
index f8f4877..74ee4a8 100644
--- a/model/core.py
+++ b/model/core.py
@@ -32,6 +32,7 @@ class Config:
     delay: int
     count_enable: bool
     freeze: bool
+    llr_enable: bool = False
 
 
 RESET_CENTRE = tuple(-112 + 16 * j for j in range(15))
@@ -219,6 +220,10 @@ class Core:
     def ready_at(self, core_cycle):
         return self.ready_from is not None and core_cycle >= self.ready_from
 
+    # a data slot whose LLRs reach the ports
+    def shown(self, slot):
+        return self.kinds[slot] == DATA and self.slot_config[slot].llr_enable
+
     # one core cycle
 
     def _core_cycle(self, pins):
@@ -346,7 +351,10 @@ class Core:
     def _macro(self, m, c):
         kind = self.kinds[m]
         if kind == DATA:
-            self.llr_out[m + 8] = (1, *self._lookup(m))
+            if self.slot_config[m].llr_enable:
+                self.llr_out[m + 8] = (1, *self._lookup(m))
+            else:
+                self.llr_out[m + 8] = (0, 0, None)
             return
         self.llr_out[m + 8] = (0, 0, None)
         if self.load is not None and self.load[0] <= c - 1:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e7d9824..51de573 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@ import argparse
 import copy
 import math
 import sys
+from concurrent.futures import ProcessPoolExecutor
 from dataclasses import replace
 from pathlib import Path
 
@@ -24,7 +25,7 @@ ROWS = 128
 
 def config_registers(config):
     values = {
-        CONTROL: int(config.count_enable) | (int(config.freeze) << 1),
+        CONTROL: int(config.count_enable) | (int(config.freeze) << 1) | (int(config.llr_enable) << 2),
         DELAY: config.delay,
     }
     for p in (0, 1):
@@ -57,7 +58,7 @@ def random_config(rng, **fields):
     centre_x, neighbor_x = spread_thresholds(rng)
     centre_y, neighbor_y = spread_thresholds(rng)
     config = replace(RESET_CONFIG, centre=(centre_x, centre_y), neighbor=(neighbor_x, neighbor_y),
-                     scale=(rng.randrange(24, 44), rng.randrange(24, 44)))
+                     scale=(rng.randrange(24, 44), rng.randrange(24, 44)), llr_enable=True)
     return replace(config, **fields)
 
 
@@ -81,14 +82,14 @@ def busiest_row(run, slots=1024):
     return max(range(ROWS), key=lambda row: counts[row])
 
 
-# data slots that read a row after it was written at bench cycle written, until refresh rewrites it
+# data slots that show the LLRs of a row after it was written at bench cycle written, until refresh rewrites it
 def row_reads(run, row, written):
     core = run.core
     rewritten = min([bench for kind, bench, index, _ in run.table_writes()
                      if kind == "refresh" and index == row and bench > written], default=run.now)
     reads = 0
     for slot, addresses in core.addresses.items():
-        if written < core.bench_of(slot) + 4 < rewritten:
+        if written < core.bench_of(slot) + 4 < rewritten and core.shown(slot):
             reads += sum(1 for pair in addresses.values() for address in pair if address >> 1 == row)
     return reads
 
@@ -143,6 +144,32 @@ def quiet(run, start, stop):
     run.source(traffic, at=stop)
 
 
+# LLR enable changes between slots B - 1 and B, both data slots, so the ports show the change between cycles
+# B + 7 and B + 8
+def llr_edge(run, boundary, name):
+    start = max(run.generated, boundary - 4)
+    if start >= boundary:
+        raise ModelError(f"{run.name}: the slots before boundary {boundary} are already drawn")
+    quiet(run, start, boundary + 4)
+    run.marker(name, boundary)
+
+    def check():
+        slots = [run.inputs[bench] for bench in (boundary - 1, boundary)]
+        shown = [run.outputs[bench].llr_valid for bench in (boundary + 7, boundary + 8)]
+        if any(not pins.valid or pins.pilot for pins in slots) or shown[0] == shown[1]:
+            raise ModelError(f"{run.name}: LLR enable does not change at the ports at boundary {boundary}")
+
+    run.check_at_end(check)
+
+
+# data slots that show the LLRs of a row from bench cycle low up to high, by the cycle of their table read
+def shown_reads(run, row, low, high):
+    core = run.core
+    return sum(1 for slot, addresses in core.addresses.items()
+               if low <= core.bench_of(slot) + 4 < high and core.shown(slot)
+               for pair in addresses.values() for address in pair if address >> 1 == row)
+
+
 def core_reset(run, start, length):
     quiet(run, start - 8, start + 8)
     run.reset(core=(start, length))
@@ -159,10 +186,12 @@ def workload(lanes):
     rows = [random_row(run.rng) for _ in range(ROWS)]
     last_load = load_all(run, lambda row: rows[row])
     run.advance(last_load + 8)
+    run.poll(STATUS, 0, LOAD_PENDING)
 
-    config = replace(RESET_CONFIG, delay=500, count_enable=True, freeze=True)
+    config = replace(RESET_CONFIG, delay=500, count_enable=True, freeze=True, llr_enable=True)
     run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.01))
     counting = commit(run, config)
+    llr_edge(run, counting, "llr_enabled")
     run.advance(counting + config.delay + 16 + 2048)
 
     live = commit(run, replace(config, freeze=False))
@@ -185,14 +214,14 @@ def reads_over_core_reset(run, start, address):
 def startup(lanes):
     run = Run("startup", lanes)
     bring_up(run, fill=False)
+    run.source(Traffic(pilot_period=32, pilot_phase=(run.now + 11) % 32, errors=0.02))
     rows = [random_row(run.rng, -15, 15) for _ in range(ROWS)]
-    last_load = load_all(run, lambda row: rows[row])
-    run.advance(last_load + 8)
+    load_all(run, lambda row: rows[row])
+    run.poll(STATUS, 0, LOAD_PENDING)
 
-    run.source(Traffic(pilot_period=32, pilot_phase=(run.now + 11) % 32, errors=0.02))
     config = random_config(run.rng, delay=300, count_enable=True, freeze=True)
     counting = commit(run, config)
-    run.marker("warm_up", counting)
+    llr_edge(run, counting, "warm_up")
     run.advance(counting + config.delay + 16 + 1024)
     rewritten = rows_written(run)
     live = commit(run, replace(config, freeze=False))
@@ -209,6 +238,7 @@ def startup(lanes):
     run.read(NEIGHBOR[1])
     early = replace(config, delay=2040, count_enable=True, freeze=True)
     counting = commit(run, early)
+    llr_edge(run, counting, "llr_enabled_again")
     live = commit(run, replace(early, freeze=False))
     run.marker("unfrozen_early", live)
     run.advance(live + 2600)
@@ -240,6 +270,7 @@ def reset_core(lanes):
     wait_ready(run)
 
     counting = commit(run, replace(config, freeze=True))
+    llr_edge(run, counting, "llr_enabled_again")
     run.advance(counting + config.delay + 16 + 512)
     live = commit(run, config)
     run.advance(live + 1500)
@@ -293,22 +324,23 @@ def reset_apb(lanes):
     release = apb_release_for(run, run.idle_apb_until() + length + 8, length)
     plan = run.reset(apb=(release - length, length))
     run.marker("apb_reset", release - length)
+    llr_edge(run, plan["boundary"], "reset_update")
     run.write(SCALE[0], 0x11, at=release - length // 2, expect=1)
-    run.write(CONTROL, 1, at=release + 1, expect=1)
+    run.write(CONTROL, 5, at=release + 1, expect=1)
     run.write(SCALE[0], 0x30)
     run.read(SCALE[0])
     run.read(CONTROL)
     run.read(DELAY)
     run.read(STATUS)
-    run.marker("reset_update", plan["boundary"])
     run.advance(plan["boundary"] + 300)
     live = commit(run, config)
+    llr_edge(run, live, "llr_enabled_again")
     run.advance(live + 600)
 
     release = apb_release_for(run, run.idle_apb_until() + length + 8, length)
     plan = run.reset(apb=(release - length, length))
     run.marker("apb_reset", release - length)
-    run.write(CONTROL, 1, at=release + 12, expect=1)
+    run.write(CONTROL, 5, at=release + 12, expect=1)
     run.write(SCALE[1], 0x18)
     run.read(SCALE[1])
     run.read(CONTROL)
@@ -363,26 +395,33 @@ def reset_both(lanes):
     run.marker("core_reset_alone", start)
     ready = core_reset(run, start, MINIMUM_RESET)
     reads_over_core_reset(run, start, SCALE[0])
+    run.read(CONTROL)
     run.advance(ready)
     wait_ready(run)
     run.read(SCALE[0])
     live = commit(run, config)
+    llr_edge(run, live, "llr_enabled_after_core_reset")
     run.advance(live + 300)
 
     release = apb_release_for(run, run.idle_apb_until() + MINIMUM_RESET + 8, MINIMUM_RESET)
     run.marker("apb_reset_alone", release - MINIMUM_RESET)
     plan = run.reset(apb=(release - MINIMUM_RESET, MINIMUM_RESET))
+    llr_edge(run, plan["boundary"], "reset_update")
     run.advance(plan["boundary"] + 40)
     live = commit(run, config)
+    llr_edge(run, live, "llr_enabled_after_apb_reset")
     run.advance(live + 300)
 
+    # LLR enable staged at A3 stays out of the first update, which carries the reset values
     start = run.free_cycle(24)
     run.marker("both_resets", start)
     quiet(run, start - 8, start + 8)
-    run.reset(core=(start, MINIMUM_RESET), apb=(start, MINIMUM_RESET))
+    plan = run.reset(core=(start, MINIMUM_RESET), apb=(start, MINIMUM_RESET))
+    first_access_after_apb_reset(run, plan, CONTROL, 6)
     run.advance(start + MINIMUM_RESET + 2 + 256)
     wait_ready(run)
     live = commit(run, config)
+    llr_edge(run, live, "llr_enabled_after_both_resets")
     run.advance(live + 300)
 
     # the core waits past cycle 256 for the APB side's first update
@@ -461,7 +500,7 @@ def pilots(lanes):
 def saturation(lanes):
     run = Run("saturation", lanes)
     bring_up(run)
-    config = replace(RESET_CONFIG, delay=20, count_enable=True, freeze=True)
+    config = replace(RESET_CONFIG, delay=20, count_enable=True, freeze=True, llr_enable=True)
     steer = {(0, lane): Fixed(-100, -90, 0b000111) for lane in range(2)}
     steer.update({(1, lane): Fixed(-70, -60, 0, random_bits=0b111111) for lane in range(2)})
     # the east neighbor moves lane 1 of X to the odd entry of the same row
@@ -508,7 +547,12 @@ def load_refresh(lanes):
     bring_up(run)
     config = random_config(run.rng, delay=24, count_enable=True, freeze=False)
     run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.02))
+
+    # counting and refresh with LLR enable 0 first: refresh must still wait for idle slots
+    hidden = commit(run, replace(config, llr_enable=False))
+    run.advance(hidden + 600)
     live = commit(run, config)
+    llr_edge(run, live, "llr_enabled")
     run.advance(live + 600)
 
     for row in (3, 40, 77, 120):
@@ -535,6 +579,9 @@ def load_refresh(lanes):
     run.write(DELAY, 2041, expect=1)
     run.write(DELAY, 2047, expect=1)
     run.read(DELAY)
+    run.write(CONTROL, 0xFFFFFFFC)
+    run.read(CONTROL)
+    stage(run, config)
     run.write(ID, 0, expect=1)
     run.write(STATUS, 0, expect=1)
     run.read(0x028, expect=1)
@@ -635,14 +682,45 @@ def retune(lanes):
     run.write(COMMIT, 1, expect=1)
     run.advance(switch + 400)
 
-    frozen = commit(run, replace(second, scale=(second.scale[0] + 9, second.scale[1]), freeze=True))
+    # change of scale: LLRs off, every row loaded for the new scale, and LLR enable committed while the load
+    # of the busiest row still waits for an idle slot
+    retuned = replace(second, scale=(second.scale[0] + 9, second.scale[1]))
+    frozen = commit(run, replace(retuned, freeze=True, llr_enable=False))
+    llr_edge(run, frozen, "llr_disabled")
+    run.advance(frozen + 512)
+    row = busiest_row(run, 512)
+    rows = [random_row(run.rng) for _ in range(ROWS)]
+    for index in range(ROWS):
+        if index != row:
+            load_row(run, index, 0xF, rows[index])
+    run.poll(STATUS, 0, LOAD_PENDING)
+
+    start = run.free_cycle(4)
+    stop = start + 400
+    quiet(run, start, stop)
+    loads = run.count("load")
+    load_row(run, row, 0xF, rows[row])
+    enabled = commit(run, replace(retuned, freeze=True))
+    llr_edge(run, enabled, "llr_enabled_with_load_pending")
+    if enabled + 128 > stop:
+        raise ModelError(f"{run.name}: LLR enable applies too late in the stretch without idle slots")
+    run.advance_until(lambda: run.count("load") > loads)
+    written = [bench for kind, bench, _, _ in run.table_writes() if kind == "load"][-1]
+    run.poll(STATUS, 0, LOAD_PENDING)
+
+    def both_contents_shown():
+        if not shown_reads(run, row, enabled, written + 1) or not shown_reads(run, row, written + 1, written + 400):
+            raise ModelError(f"{run.name}: row {row} is not shown both before and after its pending load")
+
+    run.check_at_end(both_contents_shown)
+
     cleared = run.timed(CLEAR, 1)
     run.marker("clear_x", cleared)
     late_in_sweep(run, cleared, second.delay)
     run.advance(cleared + second.delay + 264)
     run.poll(STATUS, READY, READY | CLEAR_BUSY)
     run.advance(run.now + 1200)
-    live = commit(run, replace(second, scale=(second.scale[0] + 9, second.scale[1])))
+    live = commit(run, retuned)
     run.advance(live + 400)
 
     cleared = run.timed(CLEAR, 2)
@@ -744,8 +822,16 @@ def first_access_after_apb_reset(run, plan, address, value):
     run.read(STATUS)
 
 
+# the update sent after a core reset carries LLR enable 0, so software sets it again with freeze kept set
+def show_llrs(run):
+    run.write(CONTROL, 6)
+    boundary = run.timed(COMMIT, 1)
+    run.poll(STATUS, READY, ALL_STATUS)
+    return boundary
+
+
 def row_read_after_reset(run, row):
-    return any(address >> 1 == row for addresses in run.core.addresses.values()
+    return any(address >> 1 == row for slot, addresses in run.core.addresses.items() if run.core.shown(slot)
                for pair in addresses.values() for address in pair)
 
 
@@ -818,10 +904,11 @@ def core_point(run, offset, both, configs, row, delay, load_wait, write_at=None)
         run.read(STATUS)
         run.write(LOAD, 1, expect=1)
     group = run.core.group if run.core.group_writes else None
-    prepare(run, "update", offset + 1, configs, row)
     prepare(run, "load", offset + 1, configs, row)
     run.advance(ready)
     run.poll(STATUS, READY, ALL_STATUS)
+    show_llrs(run)
+    prepare(run, "update", offset + 1, configs, row)
     if "load" in sent:
         await_row_reads(run, row, group)
     if write_at is not None and group is None:
@@ -866,11 +953,14 @@ def apb_point(run, kind, offset, live, configs, row, load_wait, shared=False):
         first_access_after_apb_reset(run, plan, SCALE[0], live.scale[0])
     run.advance(plan["boundary"] + 8)
     run.poll(STATUS, READY, ALL_STATUS)
+    commit(run, live)
     if kind == "load" and offset > -3:
         written = [bench for done, bench, _, _ in run.table_writes() if done == "load"][-1]
+        limit = run.now + 4000
         while not row_reads(run, row, written):
+            if run.now > limit:
+                raise ModelError(f"{run.name}: row {row} is not read after its load")
             run.advance(run.now + 16)
-    commit(run, live)
     request = completions[0][0]
     return math.ceil((acknowledge_fall(kind, boundary, live.delay, load_wait) - request) / P)
 
@@ -889,7 +979,7 @@ def core_sweeps(run, both):
     run.advance(live + base.delay + 800)
     refresh_pass(run)
 
-    after = RESET_CONFIG if both else replace(base, count_enable=False, freeze=True)
+    after = replace(RESET_CONFIG, llr_enable=True) if both else replace(base, count_enable=False, freeze=True)
     frozen = commit(run, after)
     run.advance(frozen + 1100)
     row = busiest_row(run)
@@ -918,7 +1008,7 @@ def core_sweeps(run, both):
 def apb_sweeps(run):
     load_wait = 8
     run.source(Traffic(pilot_period=load_wait, pilot_phase=run.now % load_wait, errors=0.02))
-    live = replace(RESET_CONFIG, scale=(36, 27), delay=16, count_enable=True, freeze=False)
+    live = replace(RESET_CONFIG, scale=(36, 27), delay=16, count_enable=True, freeze=False, llr_enable=True)
     configs = config_pair(live)
     committed = commit(run, live)
     run.advance(committed + 1100)
@@ -933,7 +1023,7 @@ def apb_sweeps(run):
 
 # accesses that complete at every apb_pclk edge from the fall of core_rst_n to one edge after the latest C
 WINDOW_OFFSETS = range(-12, 37, 2)
-WINDOW_ACCESS = {"load": (LOAD, 1), "clear": (CLEAR, 3), "update": (COMMIT, 1), "control": (CONTROL, 1)}
+WINDOW_ACCESS = {"load": (LOAD, 1), "clear": (CLEAR, 3), "update": (COMMIT, 1), "control": (CONTROL, 5)}
 REFRESH_FIRST_ROW = 32
 
 
@@ -954,7 +1044,8 @@ def changed_row(run, row):
 
 def reads_of_row(run, row, since):
     core = run.core
-    return sum(1 for slot, addresses in core.addresses.items() if core.bench_of(slot) + 4 >= since
+    return sum(1 for slot, addresses in core.addresses.items()
+               if core.bench_of(slot) + 4 >= since and core.shown(slot)
                for pair in addresses.values() for address in pair if address >> 1 == row)
 
 
@@ -967,7 +1058,7 @@ def window_point(run, kind, offset, row):
             if current[address] != value:
                 run.write(address, value)
     elif kind == "update":
-        run.write(CONTROL, 1)
+        run.write(CONTROL, 5)
 
     start = run.free_cycle(26)
     quiet(run, start - 8, start + 8)
@@ -980,9 +1071,7 @@ def window_point(run, kind, offset, row):
     after = max(math.ceil(max(seen[1])) + 1, run.idle_apb_until() + 1)
     run.read(STATUS, at=after)
     control, known = run.read(CONTROL)
-    if kind == "control":
-        run.write(CONTROL, 2)
-    elif (control ^ 2) & known & 3 or known & 3 != 3:
+    if kind != "control" and ((control ^ 2) & known & 7 or known & 7 != 7):
         raise ModelError(f"{run.name}: CONTROL after the window point is not certain")
 
     release = start + MINIMUM_RESET
@@ -990,6 +1079,7 @@ def window_point(run, kind, offset, row):
     quiet(run, ready - 2, ready + 3)
     run.advance(ready)
     run.poll(STATUS, READY, ALL_STATUS)
+    show_llrs(run)
 
     # a refresh that the resend wrongly unfroze would rewrite row 0 within REFRESH_FIRST_ROW cycles of ready
     limit = run.now + 4000
@@ -1003,7 +1093,7 @@ def window_point(run, kind, offset, row):
 # so that a refresh from the swept stores or a wrong load changes the LLRs at once
 def core_window_sweep(run):
     window = replace(RESET_CONFIG, centre=((-30, 30) + (127,) * 13, (-20, 40) + (127,) * 13),
-                     neighbor=((127,) * 3, (127,) * 3), scale=(36, 28), delay=16)
+                     neighbor=((127,) * 3, (127,) * 3), scale=(36, 28), delay=16, llr_enable=True)
     commit(run, window)
     for row in range(8):
         load_row(run, row, 0xF, nonzero_row(run.rng))
@@ -1029,28 +1119,36 @@ RUNS = {
 }
 
 
+def generate(name, lanes):
+    try:
+        run = RUNS[name](lanes)
+        core_text, apb_text = run.finish()
+    except ModelError as error:
+        return name, None, None, str(error)
+    return name, core_text, apb_text, run.now
+
+
 def main():
     parser = argparse.ArgumentParser(description="Generates the bench vectors from the reference model.")
     parser.add_argument("--out", default="tests/cases", help="output folder")
     parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
+    parser.add_argument("--jobs", type=int, default=4, help="runs generated side by side")
     parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
     arguments = parser.parse_args()
     out = Path(arguments.out)
     out.mkdir(parents=True, exist_ok=True)
     names = arguments.runs or list(RUNS)
     total = 0
-    for name in names:
-        try:
-            run = RUNS[name](arguments.lanes)
-            core_text, apb_text = run.finish()
-        except ModelError as error:
-            print(f"{name}: {error}", file=sys.stderr)
-            return 1
-        (out / f"{name}.core").write_text(core_text)
-        (out / f"{name}.apb").write_text(apb_text)
-        cycles = run.now
-        total += cycles
-        print(f"{name}: {cycles} cycles")
+    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
+        for name, core_text, apb_text, cycles in pool.map(generate, names, [arguments.lanes] * len(names)):
+            if core_text is None:
+                print(f"{name}: {cycles}", file=sys.stderr)
+                pool.shutdown(cancel_futures=True)
+                return 1
+            (out / f"{name}.core").write_text(core_text)
+            (out / f"{name}.apb").write_text(apb_text)
+            total += cycles
+            print(f"{name}: {cycles} cycles", flush=True)
     print(f"total: {total} cycles")
     return 0
 
diff --git a/model/scenario.py b/model/scenario.py
index 4775e2c..5f91e74 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -54,8 +54,13 @@ def grid(low, high):
     return points
 
 
+def later_by(times, delay):
+    return [time + delay for time in times] if isinstance(times, list) else times + delay
+
+
 # times are bench cycles, fractional on the APB side. the script calls in time order, and the model is
 # stepped as far as each call needs.
+
 class Run:
 
     def __init__(self, name, lanes=2, seed=1, phase_window_ns=None):
@@ -79,6 +84,7 @@ class Run:
         self.log = []
         self.first_update = None
         self.floor = 0
+        self.closing_checks = []
 
     # time bases
 
@@ -218,8 +224,9 @@ class Run:
             release = start + length
             self.core_pin += [(start, 0), (release, 1)]
             plan["tag"] = ("resend", start)
-            low, high = seen if seen is not None else (start, start + CORE_SYNC + STATUS_LAG)
+            low, high = seen if seen is not None else self.core_reset_edges(start)
             self.apb.add(low, high, functools.partial(registers.core_reset_seen, tag=plan["tag"]), "core reset seen")
+            self.apb.add(later_by(low, P), later_by(high, P), registers.resend_due, "resend due")
             low_times.append([release] * len(self.phases))
             high_times.append([release + CORE_SYNC + STATUS_LAG + P] * len(self.phases))
             plan["config"] = None
@@ -252,7 +259,7 @@ class Run:
         config = plan["config"]
         if config is None:
             committed = registers.config_from(self.apb.state["committed"])
-            config = replace(committed, count_enable=False, freeze=True)
+            config = replace(committed, count_enable=False, freeze=True, llr_enable=False)
         boundary = self._boundary_for(min(low), max(high))
         self.core.post(boundary, Command("update", config=config, order=max(high), tag=plan["tag"]))
         plan["boundary"] = boundary
@@ -480,11 +487,17 @@ class Run:
     def note(self, text):
         self.notes.append(text)
 
+    # checks on the expected outputs, made once the whole run has been stepped
+    def check_at_end(self, check):
+        self.closing_checks.append(check)
+
     # files
 
     def finish(self, end=None):
         end = max(end or 0, self.floor, self.idle_apb_until() + 8)
         self.advance(end)
+        for check in self.closing_checks:
+            check()
         return self.core_file(end), self.apb_file()
 
     def core_file(self, end):
diff --git a/model/tests/harness.py b/model/tests/harness.py
index d94b9b2..3b0a94e 100644
--- a/model/tests/harness.py
+++ b/model/tests/harness.py
@@ -8,7 +8,8 @@ def sample_word(i_part, q_part):
 
 
 class Harness:
-    """Drives the core domain alone: a short reset, then a first update at core cycle 256."""
+    """Drives the core domain alone: a short reset, then a first update at core cycle 256 with LLR enable set
+    unless the fields say otherwise."""
 
     def __init__(self, lanes=2, **fields):
         self.events = []
@@ -17,7 +18,7 @@ class Harness:
         self.bench = 0
         for _ in range(4):
             self.step(Pins(core_rst_n=0))
-        self.config = replace(RESET_CONFIG, **fields)
+        self.config = replace(RESET_CONFIG, **{"llr_enable": True, **fields})
         self.step(Pins(core_rst_n=1))
         self.core.post(self.core.bench_of(256), Command("update", config=self.config))
 
diff --git a/model/tests/test_apb.py b/model/tests/test_apb.py
index f50772f..86e43a7 100644
--- a/model/tests/test_apb.py
+++ b/model/tests/test_apb.py
@@ -1,3 +1,5 @@
+from dataclasses import replace
+
 import apb
 from apb import ApbSide
 from core import RESET_CONFIG
@@ -17,7 +19,7 @@ def access(side, write, address, data=0, time=100.0):
 
 def test_reset_values():
     side = ready_side()
-    expected = {apb.ID: 0x53440201, apb.STATUS: 1, apb.CONTROL: 2, apb.DELAY: 0x40, apb.LOAD_INDEX: 0,
+    expected = {apb.ID: 0x53440202, apb.STATUS: 1, apb.CONTROL: 2, apb.DELAY: 0x40, apb.LOAD_INDEX: 0,
                 0x040: 0x20, 0x044: 0xC0B0A090, 0x048: 0x00F0E0D0, 0x04C: 0x40302010, 0x050: 0x00706050,
                 0x054: 0x004000C0, 0x074: 0x004000C0, apb.COMMIT: 0}
     for address, value in expected.items():
@@ -107,10 +109,11 @@ def test_acknowledge_of_an_abandoned_update_leaves_the_resend_pending():
     assert access(side, False, apb.STATUS)[1] == apb.READY
 
 
-# edge C of a core reset at 100 or 110, apb_pclk period 10
+# edge C of a core reset at 100 or 110, and the resend due one period later, apb_pclk period 10
 def side_with_edge_c():
     side = ready_side()
     side.add(100.0, 110.0, apb.core_reset_seen, "core reset seen")
+    side.add(110.0, 120.0, apb.resend_due, "resend due")
     return side
 
 
@@ -154,3 +157,50 @@ def test_control_write_that_may_meet_edge_c_masks_its_read_back_until_written_ag
         pass
     side.perform([[140.0]], True, apb.CONTROL, 2)
     assert side.perform([[160.0]], False, apb.CONTROL, 0)[1:3] == (2, 0xFFFFFFFF)
+
+
+def test_llr_enable_is_staged_and_read_back():
+    side = ready_side()
+    assert access(side, True, apb.CONTROL, 0xFFFFFFFF)[0] == 0
+    assert access(side, False, apb.CONTROL)[1] == 7
+    assert access(side, True, apb.CONTROL, 4)[0] == 0
+    assert access(side, False, apb.CONTROL)[1] == 4
+    command = access(side, True, apb.COMMIT, 1)[2]
+    assert command[1] == replace(RESET_CONFIG, freeze=False, llr_enable=True)
+    assert apb.config_from(side.state["committed"]).llr_enable
+
+
+def test_core_reset_clears_llr_enable_in_staging_and_committed_values():
+    side = ready_side()
+    access(side, True, apb.CONTROL, 5)
+    access(side, True, apb.COMMIT, 1)
+    apb.core_reset_seen(side.state)
+    assert side.state["registers"][apb.CONTROL] == 2
+    assert side.state["committed"][apb.CONTROL] == 2
+
+
+def test_apb_reset_clears_llr_enable():
+    side = ready_side()
+    access(side, True, apb.CONTROL, 7)
+    apb.apb_reset(side.state)
+    apb.apb_release(side.state)
+    assert access(side, False, apb.CONTROL)[1] == 2
+
+
+def test_forcing_at_edge_c_clears_llr_enable_written_there():
+    side = side_with_edge_c()
+    side.events[0].high = 100.0
+    assert side.perform([[90.0]], True, apb.CONTROL, 5)[0] == 0
+    assert side.perform([[120.0]], False, apb.CONTROL, 0)[1:3] == (2, 0xFFFFFFFF)
+
+
+def test_commit_decided_at_edge_c_is_taken_into_the_resend():
+    side = ready_side()
+    access(side, True, apb.SCALE[0], 0x31)
+    apb.core_reset_seen(side.state, tag=("resend", 0))
+    error, _, command = access(side, True, apb.COMMIT, 1)
+    assert (error, command) == (0, None)
+    assert apb.config_from(side.state["committed"]).scale[0] == 0x31
+    assert access(side, False, apb.STATUS)[1] & apb.UPDATE_PENDING
+    apb.resend_due(side.state)
+    assert access(side, True, apb.COMMIT, 1)[0] == 1
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index c91d077..f100ef3 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -2,6 +2,7 @@ import math
 import shutil
 import subprocess
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import pytest
@@ -9,7 +10,9 @@ import pytest
 import apb
 import gen_cases
 from check_cases import compare
+from core import RESET_CONFIG, ModelError
 from scenario import NOMINAL_PHASE, P, Run, edge_after
+from traffic import Traffic
 
 ROOT = Path(__file__).resolve().parents[2]
 CASES = ROOT / "tests" / "cases"
@@ -75,3 +78,50 @@ def test_apb_reset_takes_the_access_completing_at_r2_and_refuses_the_next():
     setups = [operation for operation in run.operations if operation[0] == "W"][-2:]
     assert [operation[-1] for operation in setups] == [0, 1]
     assert run.registers()[apb.SCALE[0]] == 0x20
+
+
+# LLR enable across the resets and at its boundaries
+
+def live_run(name, **options):
+    run = Run(name, **options)
+    gen_cases.bring_up(run)
+    run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32))
+    config = replace(RESET_CONFIG, delay=16, freeze=True, llr_enable=True)
+    live = gen_cases.commit(run, config)
+    run.advance(live + 100)
+    assert any(output.llr_valid for output in run.outputs[live:])
+    return run
+
+
+def test_core_reset_hides_llrs_until_llr_enable_is_committed_again():
+    run = live_run("core_reset_llr")
+    start = run.free_cycle(24)
+    ready = gen_cases.core_reset(run, start, 64)
+    run.advance(ready)
+    gen_cases.wait_ready(run)
+    assert run.read(apb.CONTROL) == (2, 0xFFFFFFFF)
+    enabled = gen_cases.show_llrs(run)
+    run.advance(enabled + 100)
+    assert any(run.inputs[bench].valid and not run.inputs[bench].pilot for bench in range(ready, enabled))
+    assert not any(output.llr_valid for output in run.outputs[ready:enabled + 8])
+    assert run.outputs[enabled + 8].llr_valid
+
+
+def test_apb_reset_keeps_llr_enable_in_the_core_until_the_resend_applies():
+    run = live_run("apb_reset_llr", phase_window_ns=0.5)
+    release = gen_cases.apb_release_for(run, run.idle_apb_until() + 60, gen_cases.MINIMUM_RESET)
+    plan = run.reset(apb=(release - gen_cases.MINIMUM_RESET, gen_cases.MINIMUM_RESET))
+    boundary = plan["boundary"]
+    gen_cases.llr_edge(run, boundary, "reset_update")
+    run.finish(boundary + 100)
+    assert run.outputs[boundary + 7].llr_valid == 1
+    assert not any(output.llr_valid for output in run.outputs[boundary + 8:])
+
+
+def test_llr_edge_check_fails_where_llr_enable_does_not_change():
+    run = live_run("no_edge")
+    config = replace(RESET_CONFIG, delay=16, freeze=True, llr_enable=True, scale=(40, 40))
+    same = gen_cases.commit(run, config)
+    gen_cases.llr_edge(run, same, "no_change")
+    with pytest.raises(ModelError, match="does not change"):
+        run.finish(same + 100)
diff --git a/model/tests/test_core.py b/model/tests/test_core.py
index 2d117a0..4047dae 100644
--- a/model/tests/test_core.py
+++ b/model/tests/test_core.py
@@ -179,3 +179,45 @@ def test_table_write_before_core_reset_is_certain():
         bench.step(Pins(core_rst_n=0))
     assert bench.core.tables[(0, 1, 1)][162] == (5,) * 6
     assert bench.core.tables[(1, 0, 0)][163] == (-3,) * 6
+
+
+# LLR enable
+
+def test_llr_enable_zero_hides_a_data_slot_that_is_still_counted():
+    bench = Harness(delay=16, count_enable=True, freeze=True, llr_enable=False)
+    slot = 300
+    word = sample_word(40, -40) | (sample_word(-60, 60) << 32)
+    bench.run_to(slot + 10, lambda c: data(cr_data=word) if c == slot else Pins())
+    result = bench.output(slot + 8)
+    assert (result.llr_valid, result.llr_data) == (0, 0)
+    assert bench.output(slot + 1).nbw_tx == word & 0xFFFFFFFF
+    assert bench.output(slot + 1).nbe_tx == word >> 32
+    assert [record.slot for record in bench.core.records] == [slot]
+
+
+def test_llr_enable_applies_from_the_boundary():
+    bench = Harness(llr_enable=False)
+    bench.fill_tables((1,) * 6)
+    bench.post(384, "update", config=replace(bench.config, llr_enable=True))
+    bench.post(448, "update", config=bench.config)
+    bench.run_to(470, lambda c: data())
+    shown = [bench.output(c + 8).llr_valid for c in range(380, 452)]
+    assert shown == [0] * 4 + [1] * 64 + [0] * 4
+    assert bench.output(392).llr_data == int("000010" * 24, 2)
+    assert all(bench.output(c).llr_data == 0 for c in range(264, 392))
+
+
+# a data slot with LLR enable 0 reads no table, so entries never written are no error there
+def test_hidden_data_slot_reads_no_table():
+    bench = Harness(llr_enable=False)
+    bench.run_to(320, lambda c: data())
+    assert all(bench.output(c).llr_valid == 0 for c in range(264, 320))
+
+
+def test_hidden_data_slot_is_not_idle_for_a_load():
+    bench = Harness(freeze=True, llr_enable=False)
+    bench.fill_tables()
+    bench.post(384, "load", row=7, mask=0xF, data=arith.pack_row((4,) * 6, (4,) * 6))
+    bench.run_to(420, lambda c: Pins(valid=1, pilot=c == 400))
+    loads = [bench.core.core_of(cycle) for kind, cycle, _ in bench.events if kind == "load"]
+    assert loads == [404]
