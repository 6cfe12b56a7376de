diff -ru a/model/apb.py b/model/apb.py
--- a/model/apb.py
+++ b/model/apb.py
@@ -102,7 +102,7 @@
     status = state["status"]
     if not write:
         if address == ID:
-            return 0, 0x53440002 | (state["lanes"] << 8), None
+            return 0, 0x53440003 | (state["lanes"] << 8), None
         if address == STATUS:
             return 0, status, None
         if address in WRITE_ONLY:
diff -ru a/model/arith.py b/model/arith.py
--- a/model/arith.py
+++ b/model/arith.py
@@ -2,6 +2,7 @@
                 19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31)
 
 VISIT_LIMIT = 1023
+SPARSE_VISITS = 4
 ONES_LIMIT = 511
 BITS = 6
 
@@ -99,6 +100,9 @@
     return clamp((difference + 8) // 16, -15, 15)
 
 
+# from release 1.2 an entry seen fewer than SPARSE_VISITS times is an erasure
 def refresh_entry(entry):
     visits, ones = entry
+    if visits < SPARSE_VISITS:
+        return (0,) * BITS
     return tuple(refresh_llr(visits, o) for o in ones)
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
                  centre_words, pack_bytes)
 from core import BOUNDARY, CLEAR_LENGTH, RESET_CONFIG, SWEEP_ENTRIES, ModelError
 from scenario import APPLY_GAP, CORE_SYNC, NOMINAL_PHASE, P, STATUS_LAG, Run, edge_after
-from traffic import Fixed, Traffic, Uniform
+from traffic import Fixed, Steered, Traffic, Uniform
 
 MINIMUM_RESET = 43
 # addresses whose write has its own error rule
@@ -527,6 +527,8 @@
     last = load_row(run, 40, 0b1000, arith.pack_row((15,) * 6, (-16,) * 6))
     run.marker("loaded_extremes", last)
     run.advance(last + 600)
+
+    sparse_entries(run, config.delay)
     return run
 
 
@@ -1104,6 +1106,239 @@
             window_point(run, kind, offset, 2 * (index % 2))
 
 
+# sparse entries
+
+SPARSE_CONFIG = replace(RESET_CONFIG, delay=16, count_enable=True, freeze=True, llr_enable=True)
+DENSE = 16
+# with every slot idle and the stores free, a row is read in its first two cycles and lasts 18
+ROW_CYCLES = 18
+FIRST_LAST_READ = 1
+# cycles after t_last with an entry of the row in conversion stage a or b
+CONVERSION = range(3, 13)
+FREEZE_BOUNDARIES = 6
+RESEND_BOUNDARIES = 3
+CORE_RESET_ROW = 5
+CORE_RESET_AFTER = 3
+
+
+# rows from the first of a pass to the one in conversion at the given boundary
+def landing_row(boundaries):
+    cycles = boundaries * BOUNDARY - FIRST_LAST_READ
+    row = (cycles - CONVERSION.start) // ROW_CYCLES
+    if cycles - row * ROW_CYCLES not in CONVERSION:
+        raise ModelError(f"no row is in conversion {boundaries} boundaries after unfreeze")
+    return row
+
+
+def position_of(p, s, e):
+    return 4 * p + 2 * s + e
+
+
+def bit_noise(rng, chance=0.125):
+    return sum(1 << n for n in range(arith.BITS) if rng.random() < chance)
+
+
+# an entry below DENSE visits gets one pattern of decided bits, so that each bit-one count is 0 or v and its LLRs
+# as a dense entry are not 0. it is paired with the dump entry of the other store.
+def sparse_records(rng, visits, dump):
+    records = {0: [], 1: []}
+    for row, counts in visits.items():
+        for p in (0, 1):
+            dense = {0: [], 1: []}
+            for s in (0, 1):
+                for e in (0, 1):
+                    count = counts[position_of(p, s, e)]
+                    address = 2 * row + e
+                    if count >= DENSE:
+                        dense[s] += [address] * count
+                        continue
+                    pair = (address, dump) if s == 0 else (dump, address)
+                    records[p] += [(pair, rng.getrandbits(arith.BITS))] * count
+            pattern = rng.getrandbits(arith.BITS)
+            for index in range(max(len(dense[0]), len(dense[1]))):
+                pair = tuple(dense[s][index] if index < len(dense[s]) else dump for s in (0, 1))
+                records[p].append((pair, pattern ^ bit_noise(rng)))
+    for p in (0, 1):
+        rng.shuffle(records[p])
+    return records
+
+
+def schedule_records(run, plan, records, start):
+    queues = {p: list(records[p]) for p in (0, 1)}
+    bench = start
+    while queues[0] or queues[1]:
+        c = run.core_cycle(bench)
+        p = c % 2
+        if queues[p]:
+            pair, bits = queues[p].pop()
+            lane = (c // 2) % 2 if run.lanes == 2 else 0
+            plan[bench] = (lane, {p: pair}, {p: bits})
+        bench += 1
+    return bench
+
+
+def counted_visits(run, row):
+    return [run.core.stores[(p, s)][2 * row + e] for p in (0, 1) for s in (0, 1) for e in (0, 1)]
+
+
+# an entry that converted to LLR 0 as a dense one too would hide a sparse flag on the wrong entry
+def check_counts(run, visits):
+    for row, counts in visits.items():
+        entries = counted_visits(run, row)
+        for position, (count, entry) in enumerate(zip(counts, entries)):
+            if entry[0] != count:
+                raise ModelError(f"{run.name}: row {row} position {position} has {entry[0]} visits, not {count}")
+            dense = tuple(arith.refresh_llr(entry[0], ones) for ones in entry[1])
+            if count and not any(dense):
+                raise ModelError(f"{run.name}: row {row} position {position} converts to LLR 0 even when dense")
+
+
+def last_row_read(run, row, since):
+    core = run.core
+    reads = sorted(core.bench_of(c) for c, _, entry in core.refresh_reads
+                   if entry >> 1 == row and core.bench_of(c) >= since)
+    return reads[7] if len(reads) >= 8 else None
+
+
+def check_landing(run, what, row, since, held):
+    last = last_row_read(run, row, since)
+    if last is None or held - last not in CONVERSION:
+        raise ModelError(f"{run.name}: {what} at {held} is not in the conversion of row {row} (last read {last})")
+
+
+def apb_release_at(run, boundary, length):
+    earliest = max(run.generated, run.idle_apb_until() + 8) + length
+    for release in range(earliest, boundary):
+        third = [edge_after(release + 0.5, phase) + 2 * P for phase in run.phases]
+        try:
+            if run.boundary_for(min(third), max(third)) == boundary:
+                return release
+        except Uncertain:
+            continue
+    raise ModelError(f"{run.name}: no APB reset has its resend at {boundary}")
+
+
+# each entry is read with an entry of the zero row in the other segment
+def show_rows(run, plan, rows, zero, start):
+    bench = start
+    for row in rows:
+        for lane in range(run.lanes):
+            for s in (0, 1):
+                for e in (0, 1):
+                    pair = (2 * row + e, 2 * zero) if s == 0 else (2 * zero, 2 * row + e)
+                    plan[bench] = (lane, {0: pair, 1: pair}, {})
+                    bench += 1
+    return bench
+
+
+def check_rows_shown(run, rows, since):
+    core = run.core
+    seen = set()
+    for slot, addresses in core.addresses.items():
+        if core.bench_of(slot) >= since and core.shown(slot):
+            for (p, lane), pair in addresses.items():
+                seen.update((p, lane, s, address) for s, address in enumerate(pair))
+    for row in rows:
+        for p in (0, 1):
+            for lane in range(run.lanes):
+                for s in (0, 1):
+                    for e in (0, 1):
+                        if (p, lane, s, 2 * row + e) not in seen:
+                            raise ModelError(f"{run.name}: entry {2 * row + e} of table ({p}, {lane}, {s}) "
+                                             f"is not shown")
+
+
+def check_tables(run, counted):
+    for row, entries in counted.items():
+        for p in (0, 1):
+            for s in (0, 1):
+                for e in (0, 1):
+                    expected = arith.refresh_entry(entries[position_of(p, s, e)])
+                    for lane in range(run.lanes):
+                        if run.core.tables[(p, lane, s)][2 * row + e] != expected:
+                            raise ModelError(f"{run.name}: row {row} of table ({p}, {lane}, {s}) was not "
+                                             f"refreshed from the counts")
+
+
+# counts below and above 4 visits, refreshed in three passes that a freeze, the resend of an APB reset and a core
+# reset each end while a row of dense and sparse entries is in conversion. delay is the one in effect.
+def sparse_entries(run, delay):
+    plan = {}
+    run.source(Steered(plan))
+    cleared = run.timed(CLEAR, 3)
+    run.advance(cleared + delay + CLEAR_LENGTH)
+    run.poll(STATUS, READY, READY | CLEAR_BUSY)
+    counting = commit(run, SPARSE_CONFIG)
+    run.advance(counting)
+    first = run.core.refresh.row
+
+    def row_at(offset):
+        return (first + offset) % ROWS
+
+    rng = run.rng
+    freeze_row = landing_row(FREEZE_BOUNDARIES)
+    resend_row = freeze_row + landing_row(RESEND_BOUNDARIES)
+    reset_row = resend_row + CORE_RESET_ROW
+    visits = {}
+    for position in range(8):
+        visits[row_at(2 + position)] = tuple(1 + position % 3 if index == position else rng.randint(DENSE, 90)
+                                             for index in range(8))
+    visits[row_at(11)] = (0, 1, 3, 4, 4, 3, 1, 0)
+    visits[row_at(12)] = (2, 5, 4, 0, 3, 8, 1, 7)
+    for offset, layout in ((freeze_row, "DSDSSDSD"), (resend_row, "SDDSDSSD"), (reset_row, "DSSDSDDS")):
+        visits[row_at(offset)] = tuple(rng.randint(150, 400) if kind == "D" else rng.randint(1, 3)
+                                       for kind in layout)
+    zero = row_at(1)
+    visits[zero] = (0,) * 8
+    dump = 2 * row_at(64)
+
+    start = run.generated + 8
+    end = schedule_records(run, plan, sparse_records(rng, visits, dump), start)
+    run.marker("sparse_counts", start)
+    run.advance(end + SPARSE_CONFIG.delay + 4)
+    check_counts(run, visits)
+    counted = {row: counted_visits(run, row) for row in visits if row != row_at(reset_row)}
+
+    idle = replace(SPARSE_CONFIG, count_enable=False, freeze=False)
+    frozen = replace(SPARSE_CONFIG, count_enable=False)
+    unfrozen = commit(run, idle)
+    run.marker("sparse_refresh", unfrozen)
+    held = commit(run, frozen, boundary=unfrozen + FREEZE_BOUNDARIES * BOUNDARY)
+    run.marker("freeze_in_conversion", held)
+    run.advance(held + 16)
+    check_landing(run, "freeze", row_at(freeze_row), unfrozen, held)
+
+    unfrozen = commit(run, idle)
+    release = apb_release_at(run, unfrozen + RESEND_BOUNDARIES * BOUNDARY, MINIMUM_RESET)
+    reset = run.reset(apb=(release - MINIMUM_RESET, MINIMUM_RESET))
+    run.marker("apb_reset_in_conversion", release - MINIMUM_RESET)
+    run.advance(reset["boundary"] + 16)
+    check_landing(run, "resend", row_at(resend_row), unfrozen, reset["boundary"])
+    run.poll(STATUS, READY, ALL_STATUS)
+
+    # the core reset takes hold in the four cycles from the fall of the pin
+    unfrozen = commit(run, idle)
+    row = row_at(reset_row)
+    run.advance_until(lambda: last_row_read(run, row, unfrozen) is not None)
+    start = last_row_read(run, row, unfrozen) + CORE_RESET_AFTER
+    for held in (start + 1, start + 4):
+        check_landing(run, "core reset", row, unfrozen, held)
+    run.reset(core=(start, MINIMUM_RESET))
+    run.marker("core_reset_in_conversion", start)
+    run.advance(start + MINIMUM_RESET + 2 + SWEEP_ENTRIES)
+    wait_ready(run)
+    run.read(ID)
+    show_llrs(run)
+
+    start = run.generated + 8
+    rows = sorted(visits)
+    end = show_rows(run, plan, rows, zero, start)
+    run.marker("sparse_rows_shown", start)
+    run.advance(end + 16)
+    run.check_at_end(lambda: check_rows_shown(run, rows, start))
+    run.check_at_end(lambda: check_tables(run, counted))
+
+
 RUNS = {
     "workload": workload,
     "startup": startup,
diff -ru a/model/tests/test_apb.py b/model/tests/test_apb.py
--- a/model/tests/test_apb.py
+++ b/model/tests/test_apb.py
@@ -19,7 +19,7 @@
 
 def test_reset_values():
     side = ready_side()
-    expected = {apb.ID: 0x53440202, apb.STATUS: 1, apb.CONTROL: 2, apb.DELAY: 0x40, apb.LOAD_INDEX: 0,
+    expected = {apb.ID: 0x53440203, apb.STATUS: 1, apb.CONTROL: 2, apb.DELAY: 0x40, apb.LOAD_INDEX: 0,
                 0x040: 0x20, 0x044: 0xC0B0A090, 0x048: 0x00F0E0D0, 0x04C: 0x40302010, 0x050: 0x00706050,
                 0x054: 0x004000C0, 0x074: 0x004000C0, apb.COMMIT: 0}
     for address, value in expected.items():
diff -ru a/model/tests/test_arith.py b/model/tests/test_arith.py
--- a/model/tests/test_arith.py
+++ b/model/tests/test_arith.py
@@ -45,6 +45,22 @@
     assert arith.refresh_llr(300, 150) == 0
 
 
+def test_sparse_entries_convert_to_llr_zero():
+    assert arith.refresh_entry((0, (0,) * 6)) == (0,) * 6
+    assert arith.refresh_entry((1, (0, 1, 0, 1, 1, 0))) == (0,) * 6
+    assert arith.refresh_entry((2, (0, 2, 0, 2, 2, 0))) == (0,) * 6
+    assert arith.refresh_entry((3, (0, 3, 0, 3, 1, 2))) == (0,) * 6
+    assert arith.refresh_entry((4, (0, 4, 0, 4, 1, 2))) == (6, -6, 6, -6, 2, 0)
+    assert arith.refresh_entry((5, (0, 5, 1, 4, 2, 3))) == (7, -7, 3, -3, 1, -1)
+    assert arith.refresh_entry((1023, (0,) * 6)) == (15,) * 6
+
+
+# the same counts as dense entries, which release 1.1 converts to these LLRs
+def test_sparse_counts_are_not_zero_by_the_log_table():
+    assert [arith.refresh_llr(1, ones) for ones in (0, 1)] == [3, -3]
+    assert [arith.refresh_llr(3, ones) for ones in (0, 3, 1, 2)] == [6, -6, 1, -1]
+
+
 def test_count_update_and_halving():
     assert arith.count_update((5, (5, 0, 1, 2, 3, 4)), (1, 1, 0, 0, 1, 0)) == (6, (6, 1, 1, 2, 4, 4))
     assert arith.count_update((1023, (0,) * 6), (0,) * 6) == (512, (0,) * 6)
diff -ru a/model/tests/test_cases.py b/model/tests/test_cases.py
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -8,6 +8,7 @@
 import pytest
 
 import apb
+import arith
 import gen_cases
 from check_cases import compare
 from core import RESET_CONFIG, ModelError
@@ -125,3 +126,57 @@
     gen_cases.llr_edge(run, same, "no_change")
     with pytest.raises(ModelError, match="does not change"):
         run.finish(same + 100)
+
+
+# sparse entries
+
+def frozen_at(run, boundaries):
+    gen_cases.bring_up(run)
+    run.source(Traffic(valid=0.0, dec_noise=False))
+    counting = gen_cases.commit(run, gen_cases.SPARSE_CONFIG)
+    run.advance(counting)
+    first = run.core.refresh.row
+    unfrozen = gen_cases.commit(run, replace(gen_cases.SPARSE_CONFIG, count_enable=False, freeze=False))
+    held = gen_cases.commit(run, gen_cases.SPARSE_CONFIG, boundary=unfrozen + boundaries * gen_cases.BOUNDARY)
+    run.advance(held + 16)
+    return first, unfrozen, held
+
+
+def test_freeze_lands_in_the_conversion_of_the_predicted_row_only():
+    run = Run("sparse_landing")
+    first, unfrozen, held = frozen_at(run, 1)
+    row = first + gen_cases.landing_row(1)
+    gen_cases.check_landing(run, "freeze", row, unfrozen, held)
+    for other in (row - 1, row + 1):
+        with pytest.raises(ModelError, match="not in the conversion"):
+            gen_cases.check_landing(run, "freeze", other, unfrozen, held)
+    with pytest.raises(ModelError, match="no row is in conversion"):
+        gen_cases.landing_row(2)
+
+
+def test_sparse_checks_fail_on_counts_and_rows_not_as_planned():
+    run = Run("sparse_checks")
+    gen_cases.bring_up(run)
+    gen_cases.check_counts(run, {5: (0,) * 8})
+    with pytest.raises(ModelError, match="has 0 visits, not 1"):
+        gen_cases.check_counts(run, {5: (1,) + (0,) * 7})
+    run.core.stores[(0, 0)][10] = (8, (4,) * 6)
+    with pytest.raises(ModelError, match="converts to LLR 0 even when dense"):
+        gen_cases.check_counts(run, {5: (8,) + (0,) * 7})
+    with pytest.raises(ModelError, match="is not shown"):
+        gen_cases.check_rows_shown(run, [5], 0)
+    run.core.stores[(0, 0)][10] = (8, (0,) * 6)
+    with pytest.raises(ModelError, match="was not refreshed"):
+        gen_cases.check_tables(run, {5: gen_cases.counted_visits(run, 5)})
+
+
+# the limit of release 1.1 (no sparse entries) and one visit either side of 4 must change the expected LLRs
+# of the saturation run
+@pytest.mark.parametrize("limit", [0, 3, 5])
+def test_sparse_run_tells_the_visit_limit(monkeypatch, limit):
+    core_text = (CASES / "saturation.core").read_text()
+    monkeypatch.setattr(arith, "SPARSE_VISITS", limit)
+    other, _ = gen_cases.RUNS["saturation"](2).finish()
+    expected = [line for line in core_text.splitlines() if line.startswith("E ")]
+    changed = [line for line in other.splitlines() if line.startswith("E ") and line not in expected]
+    assert changed
diff -ru a/model/tests/test_core.py b/model/tests/test_core.py
--- a/model/tests/test_core.py
+++ b/model/tests/test_core.py
@@ -221,3 +221,29 @@
     bench.run_to(420, lambda c: Pins(valid=1, pilot=c == 400))
     loads = [bench.core.core_of(cycle) for kind, cycle, _ in bench.events if kind == "load"]
     assert loads == [404]
+
+
+# sparse entries
+
+def test_refresh_writes_llr_zero_for_entries_below_four_visits():
+    bench = Harness(delay=16, freeze=True)
+    bench.fill_tables((1,) * 6)
+    bench.run_to(300)
+    counts = {(0, 0): ((0, (0,) * 6), (1, (1, 0, 1, 0, 1, 0))),
+              (0, 1): ((3, (3, 0, 0, 3, 1, 2)), (4, (4, 0, 0, 4, 1, 2))),
+              (1, 0): ((2, (0, 2, 2, 0, 0, 0)), (5, (0, 5, 1, 4, 2, 3))),
+              (1, 1): ((400, (0,) * 6), (3, (0,) * 6))}
+    for store, (even, odd) in counts.items():
+        bench.core.stores[store][20] = even
+        bench.core.stores[store][21] = odd
+    row = bench.core.refresh.row
+    bench.post(320, "update", config=replace(bench.config, freeze=False))
+    bench.run_to(320 + 18 * (10 - row) + 40, lambda c: Pins(core_rst_n=1))
+    assert ("refresh", 10) in [(kind, info) for kind, _, info in bench.events]
+    tables = bench.core.tables
+    zero = (0,) * 6
+    for lane in (0, 1):
+        assert tables[(0, lane, 0)][20:22] == [zero, zero]
+        assert tables[(0, lane, 1)][20:22] == [zero, (-6, 6, 6, -6, 2, 0)]
+        assert tables[(1, lane, 0)][20:22] == [zero, (7, -7, 3, -3, 1, -1)]
+        assert tables[(1, lane, 1)][20:22] == [(15,) * 6, zero]
diff -ru a/model/traffic.py b/model/traffic.py
--- a/model/traffic.py
+++ b/model/traffic.py
@@ -133,3 +133,52 @@
         if previous is not None:
             return 0, 0, previous[0], previous[1], previous[2], previous[3]
         return 0, 0, 0, 0, 0, 0
+
+
+# samples that pass 0..3 of the reset neighbor thresholds, and m of the reset centre thresholds, at scale 32
+NEIGHBOR_LEVELS = (-100, -32, 32, 100)
+
+
+def centre_level(middle):
+    return -120 + 16 * middle
+
+
+# plan maps a bench cycle to (lane, {p: (ai, aq)}, {p: bits}) and leaves every other cycle idle. the neighbor
+# samples of slot k go out with slot k + 1, so they come from the plan of the cycle before.
+class Steered(Traffic):
+
+    def __init__(self, plan):
+        super().__init__(valid=0.0, dec_noise=False)
+        self.plan = plan
+
+    def flags(self, k, rng):
+        return (1, 0) if k in self.plan else (0, 0)
+
+    @staticmethod
+    def samples(lanes, lane, addresses):
+        samples = [[(0, 0)] * (lanes + 2) for _ in range(2)]
+        for p, pair in addresses.items():
+            parts = [(NEIGHBOR_LEVELS[a >> 6], centre_level((a >> 2) & 15), NEIGHBOR_LEVELS[a & 3]) for a in pair]
+            for offset in range(3):
+                samples[p][lane + offset] = (parts[0][offset], parts[1][offset])
+        return samples
+
+    def slot(self, k, lanes, rng, previous):
+        cr_data = 0
+        bits = 0
+        if k in self.plan:
+            lane, addresses, decided = self.plan[k]
+            samples = self.samples(lanes, lane, addresses)
+            for p in (0, 1):
+                for index in range(lanes):
+                    cr_data |= pack_sample(*samples[p][index + 1]) << (32 * index + 16 * p)
+                    bits |= decided.get(p, 0) << (12 * index + 6 * p)
+        neighbor_words = [0, 0]
+        if k - 1 in self.plan:
+            lane, addresses, _ = self.plan[k - 1]
+            samples = self.samples(lanes, lane, addresses)
+            for p in (0, 1):
+                neighbor_words[0] |= pack_sample(*samples[p][0]) << (16 * p)
+                neighbor_words[1] |= pack_sample(*samples[p][lanes + 1]) << (16 * p)
+        valid = int(k in self.plan)
+        return valid, 0, cr_data, neighbor_words[0], neighbor_words[1], bits
