from dataclasses import replace

import arith
from core import Pins
from harness import Harness, sample_word


def data(cr_data=0, nbw=0, nbe=0, dec=0):
    return Pins(valid=1, pilot=0, cr_data=cr_data, nbw_rx=nbw, nbe_rx=nbe, dec_bits=dec)


def test_llr_eight_cycles_after_slot():
    bench = Harness()
    bench.fill_tables()
    bench.core.tables[(0, 0, 0)][34] = (1, -2, 3, -4, 5, -16)
    bench.core.tables[(0, 0, 1)][225] = (15, 15, -16, 0, -1, -16)
    slot = 300
    lane0 = sample_word(0, 0)
    lane1 = sample_word(20, -20)
    west = sample_word(-70, 70)

    def pins(c):
        if c == slot:
            return data(cr_data=lane0 | (lane1 << 32))
        if c == slot + 1:
            return Pins(nbw_rx=west)
        return Pins()

    bench.run_to(slot + 10, pins)
    for c in range(slot, slot + 8):
        assert bench.output(c).llr_valid == 0 and bench.output(c).llr_data == 0
    result = bench.output(slot + 8)
    assert result.llr_valid == 1
    values = [arith.signed(result.llr_data >> (6 * n), 6) for n in range(6)]
    assert values == [16, 13, -13, -4, 4, -31]
    assert bench.output(slot + 9).llr_valid == 0


def test_transmit_registers():
    bench = Harness()
    bench.fill_tables()
    words = {c: (0x1000 + c) | ((0x2000 + c) << 32) for c in range(250, 262)}
    bench.run_to(263, lambda c: Pins(valid=c % 3 == 0, pilot=c % 5 == 0, cr_data=words.get(c, 0)))
    for c in range(251, 257):
        assert (bench.output(c).nbw_tx, bench.output(c).nbe_tx) == (0, 0)
    for c in range(257, 263):
        assert bench.output(c).nbw_tx == 0x1000 + c - 1
        assert bench.output(c).nbe_tx == 0x2000 + c - 1


def test_delay_change_discards_records_that_cross_the_boundary():
    bench = Harness(delay=20, count_enable=True, freeze=True)
    bench.fill_tables()
    bench.post(512, "update", config=replace(bench.config, delay=30))
    bench.run_to(700, lambda c: data())
    states = {record.slot: record.state for record in bench.core.records}
    assert states[512 - 22] == "counted"
    assert states[512 - 21] == "discarded"
    assert states[511] == "discarded"
    assert states[512] == "counted"
    assert all(state == "counted" for slot, state in states.items() if slot < 512 - 21)


def test_counting_skips_slot_after_pilot():
    bench = Harness(delay=16, count_enable=True, freeze=True)
    bench.fill_tables()
    pilots = {300, 310, 311}
    bench.run_to(330, lambda c: Pins(valid=1, pilot=c in pilots))
    counted = {record.slot for record in bench.core.records}
    assert counted == set(range(256, 330)) - pilots - {301, 311, 312}


def test_refresh_reads_in_free_cycles():
    # pilots at core cycles 0 mod 32 leave store X free at P+D+1, P+D+2 and store Y at P+D+2, P+D+3
    delay = 16
    bench = Harness(delay=delay, count_enable=True, freeze=True)
    bench.fill_tables()
    bench.post(384, "update", config=replace(bench.config, freeze=False))
    bench.run_to(520, lambda c: Pins(valid=1, pilot=c % 32 == 0))
    reads = bench.core.refresh_reads
    first = [(cycle, store, entry) for cycle, store, entry in reads if 384 <= cycle < 420]
    expected = []
    for store, cycles in (((0, 0), (401, 402)), ((0, 1), (401, 402)), ((1, 0), (402, 403)), ((1, 1), (402, 403))):
        expected += [(cycles[0], store, 0), (cycles[1], store, 1)]
    assert sorted(first) == sorted(expected)
    writes = [bench.core.core_of(bench_cycle) for kind, bench_cycle, row in bench.events if kind == "refresh"]
    assert writes[:2] == [420, 452]
    second = [(cycle, store, entry) for cycle, store, entry in reads if 420 <= cycle < 452]
    assert sorted(set(c for c, _, _ in second)) == [433, 434, 435]
    assert {entry for _, _, entry in second} == {2, 3}


def test_clear_drains_then_sweeps():
    delay = 40
    bench = Harness(delay=delay, count_enable=True, freeze=True)
    bench.fill_tables()
    boundary = 640
    before = sample_word(-100, -100)
    after = sample_word(100, 100)

    def pins(c):
        word = before if c < boundary else after
        return data(cr_data=word | (word << 16) | (word << 32) | (word << 48), nbw=word | (word << 16),
                    nbe=word | (word << 16), dec=0xFFFFFF)

    bench.post(boundary, "clear", mask=1)
    end = boundary + delay + 264
    bench.run_to(end + 200, pins)
    x_stores = [bench.core.stores[(0, 0)], bench.core.stores[(0, 1)]]
    y_store = bench.core.stores[(1, 0)]
    counted_x = [r for r in bench.core.records if r.polarization == 0 and r.state == "counted"]
    assert not [r for r in counted_x if boundary <= r.slot < end]
    late = [r for r in counted_x if r.slot >= end and r.read_cycle + 1 < end + 200]
    visited = {r.addresses[0] for r in late}
    assert len(visited) == 1
    address = visited.pop()
    assert x_stores[0][address][0] == len(late)
    old = {r.addresses[0] for r in counted_x if r.slot < boundary}
    assert old and address not in old
    assert all(x_stores[0][a] == arith.ZERO_COUNTS for a in old)
    assert y_store[next(iter(old))][0] > 0
    assert ("clear", bench.core.bench_of(end), None) in bench.events


def test_load_takes_the_idle_slot_before_refresh():
    bench = Harness(delay=16, count_enable=False, freeze=False)
    bench.fill_tables()
    bench.run_to(380, lambda c: Pins(valid=1, pilot=c % 32 == 0))
    row = arith.pack_row((1,) * 6, (2,) * 6)
    bench.post(384, "load", row=5, mask=0b0101, data=row)
    bench.run_to(460, lambda c: Pins(valid=1, pilot=c % 32 == 0))
    kinds = [(kind, bench.core.core_of(cycle)) for kind, cycle, _ in bench.events if kind in ("load", "refresh", "deferred")]
    assert ("load", 388) in kinds
    assert ("deferred", 388) in kinds
    assert ("refresh", 420) in kinds
    assert bench.core.tables[(0, 1, 0)][10] == (1,) * 6
    assert bench.core.tables[(0, 0, 1)][10] == (0,) * 6


def test_lanes_one():
    bench = Harness(lanes=1)
    bench.fill_tables((3, 3, 3, 3, 3, 3))
    word = sample_word(5, -5) | (sample_word(7, -7) << 16)
    bench.run_to(270, lambda c: data(cr_data=word) if c == 256 else Pins())
    result = bench.output(264)
    assert result.llr_valid == 1
    assert result.llr_data == int("".join(["000110"] * 12), 2)
    assert bench.output(257).nbw_tx == word and bench.output(257).nbe_tx == word


# a load written in the cycles after core_rst_n falls happened whole or not at all
def test_table_write_under_core_reset_has_two_alternatives():
    bench = Harness()
    bench.fill_tables()
    row = arith.pack_row((5,) * 6, (-3,) * 6)
    bench.post(384, "load", row=81, mask=0xF, data=row)
    bench.run_to(384)
    for _ in range(20):
        bench.step(Pins(core_rst_n=0))
    bench.step(Pins(core_rst_n=1))
    bench.post(256, "update", config=bench.config)
    slot = 300
    bench.run_to(slot + 10, lambda c: data() if c == slot else Pins())
    entry = bench.core.tables[(0, 0, 0)][162]
    assert (entry.old, entry.new) == ((0,) * 6, (5,) * 6)
    result = bench.output(slot + 8)
    assert result.llr_valid == 1 and result.llr_data == 0
    group, other = result.alternative
    assert group == bench.core.group
    assert [arith.signed(other >> (6 * n), 6) for n in range(6)] == [10] * 6


def test_table_write_before_core_reset_is_certain():
    bench = Harness()
    bench.fill_tables()
    bench.post(384, "load", row=81, mask=0xF, data=arith.pack_row((5,) * 6, (-3,) * 6))
    bench.run_to(390)
    for _ in range(20):
        bench.step(Pins(core_rst_n=0))
    assert bench.core.tables[(0, 1, 1)][162] == (5,) * 6
    assert bench.core.tables[(1, 0, 0)][163] == (-3,) * 6
