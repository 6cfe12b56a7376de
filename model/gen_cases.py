#!/usr/bin/env python3
import argparse
import copy
import math
import sys
from dataclasses import replace
from pathlib import Path

import arith
from apb import (CENTRE, CLEAR, CLEAR_BUSY, COMMIT, CONTROL, DELAY, ID, LOAD, LOAD_DATA0, LOAD_DATA1,
                 LOAD_INDEX, LOAD_PENDING, MAPPED, NEIGHBOR, READY, SCALE, STATUS, UPDATE_PENDING, Uncertain,
                 centre_words, pack_bytes)
from core import BOUNDARY, CLEAR_LENGTH, RESET_CONFIG, SWEEP_ENTRIES, ModelError
from scenario import APPLY_GAP, CORE_SYNC, NOMINAL_PHASE, P, STATUS_LAG, Run, edge_after
from traffic import Fixed, Traffic, Uniform

MINIMUM_RESET = 43
# addresses whose write has its own error rule
WRITE_CHECKED = (ID, STATUS, DELAY, COMMIT, CLEAR, LOAD, LOAD_INDEX, LOAD_DATA0, LOAD_DATA1)
ROWS = 128


# configuration through the staging registers

def config_registers(config):
    values = {
        CONTROL: int(config.count_enable) | (int(config.freeze) << 1),
        DELAY: config.delay,
    }
    for p in (0, 1):
        values[SCALE[p]] = config.scale[p]
        for address, word in zip(CENTRE[p], centre_words(config.centre[p])):
            values[address] = word
        values[NEIGHBOR[p]] = pack_bytes(config.neighbor[p])
    return values


def stage(run, config):
    current = run.registers()
    for address, value in config_registers(config).items():
        if current[address] != value:
            run.write(address, value)


def commit(run, config, boundary=None, earliest=None):
    stage(run, config)
    return run.timed(COMMIT, 1, boundary=boundary, earliest=earliest)


def spread_thresholds(rng, spacing=14):
    centre = sorted(rng.randrange(-6 * spacing, 6 * spacing) for _ in range(15))
    neighbor = sorted(rng.randrange(-5 * spacing, 5 * spacing) for _ in range(3))
    return tuple(centre), tuple(neighbor)


def random_config(rng, **fields):
    centre_x, neighbor_x = spread_thresholds(rng)
    centre_y, neighbor_y = spread_thresholds(rng)
    config = replace(RESET_CONFIG, centre=(centre_x, centre_y), neighbor=(neighbor_x, neighbor_y),
                     scale=(rng.randrange(24, 44), rng.randrange(24, 44)))
    return replace(config, **fields)


def random_row(rng, low=-16, high=15):
    return arith.pack_row(tuple(rng.randint(low, high) for _ in range(6)),
                          tuple(rng.randint(low, high) for _ in range(6)))


def rows_written(run):
    return sum(1 for kind, _, _ in run.log if kind == "refresh")


# the table row that the last data slots have read most often
def busiest_row(run, slots=1024):
    core = run.core
    counts = [0] * ROWS
    for slot in sorted(core.addresses)[-slots:]:
        for pair in core.addresses[slot].values():
            for address in pair:
                counts[address >> 1] += 1
    return max(range(ROWS), key=lambda row: counts[row])


# data slots that read a row after it was written at bench cycle written, until refresh rewrites it
def row_reads(run, row, written):
    core = run.core
    rewritten = min([bench for kind, bench, index, _ in run.table_writes()
                     if kind == "refresh" and index == row and bench > written], default=run.now)
    reads = 0
    for slot, addresses in core.addresses.items():
        if written < core.bench_of(slot) + 4 < rewritten:
            reads += sum(1 for pair in addresses.values() for address in pair if address >> 1 == row)
    return reads


# bring-up

# without fill the caller loads the tables; with it a refresh pass over the swept stores writes LLR 0
def bring_up(run, fill=True):
    plan = run.reset(core=(0, MINIMUM_RESET + 2), apb=(0, MINIMUM_RESET + 2))
    run.advance(math.ceil(max(plan["third"])) + 1)
    run.read(ID)
    if not fill:
        run.poll(STATUS, READY, READY | UPDATE_PENDING)
        return
    config = replace(RESET_CONFIG, freeze=False)
    commit(run, config)
    start = rows_written(run)
    run.advance_until(lambda: rows_written(run) >= start + ROWS)


def load_row(run, row, mask, data):
    current = run.registers()
    index = row | (mask << 8)
    writes = [(LOAD_INDEX, index), (LOAD_DATA0, data & 0xFFFFFFFF), (LOAD_DATA1, data >> 32)]
    writes = [(address, value) for address, value in writes if current[address] != value]
    for position, (address, value) in enumerate(writes):
        if position == 0:
            run.timed(address, value)
        else:
            run.write(address, value)
    return run.timed(LOAD, 1)


def load_all(run, data_of_row, mask=0xF):
    boundary = None
    for row in range(ROWS):
        boundary = load_row(run, row, mask, data_of_row(row))
    return boundary


# runs

# no idle slot, so no table write, in [start, stop)
def quiet(run, start, stop):
    traffic = copy.copy(run.source_at(start))
    steady = copy.copy(traffic)
    steady.valid = 1.0
    steady.pilot_period = None
    steady.pilot_chance = 0.0
    steady.pattern = None
    run.source(steady, at=start)
    run.source(traffic, at=stop)


def core_reset(run, start, length):
    quiet(run, start - 8, start + 8)
    run.reset(core=(start, length))
    return start + length + 2 + 256


def wait_ready(run):
    return run.poll(STATUS, READY, READY | UPDATE_PENDING)


def workload(lanes):
    run = Run("workload", lanes)
    bring_up(run, fill=False)
    rows = [random_row(run.rng) for _ in range(ROWS)]
    last_load = load_all(run, lambda row: rows[row])
    run.advance(last_load + 8)

    config = replace(RESET_CONFIG, delay=500, count_enable=True, freeze=True)
    run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.01))
    counting = commit(run, config)
    run.advance(counting + config.delay + 16 + 2048)

    live = commit(run, replace(config, freeze=False))
    start = live + 64
    run.marker("measure_start", start)
    run.marker("measure_end", start + 4096)
    run.advance(start + 4096 + 16)
    return run


# back-to-back reads of one staging register over every APB edge at which the core reset can first be seen,
# since that edge forces freeze and counting enable in the same register bank
def reads_over_core_reset(run, start, address):
    run.marker("staging_reads_over_core_reset", start)
    run.read(address, at=start)
    for _ in range(4):
        run.read(address)


def startup(lanes):
    run = Run("startup", lanes)
    bring_up(run, fill=False)
    rows = [random_row(run.rng, -15, 15) for _ in range(ROWS)]
    last_load = load_all(run, lambda row: rows[row])
    run.advance(last_load + 8)

    run.source(Traffic(pilot_period=32, pilot_phase=(run.now + 11) % 32, errors=0.02))
    config = random_config(run.rng, delay=300, count_enable=True, freeze=True)
    counting = commit(run, config)
    run.marker("warm_up", counting)
    run.advance(counting + config.delay + 16 + 1024)
    rewritten = rows_written(run)
    live = commit(run, replace(config, freeze=False))
    if rows_written(run) != rewritten:
        raise ModelError("a row was rewritten while frozen")
    run.marker("unfrozen", live)
    run.advance(live + 2500)

    start = run.free_cycle(24)
    ready = core_reset(run, start, 64)
    reads_over_core_reset(run, start, NEIGHBOR[1])
    run.advance(ready)
    wait_ready(run)
    run.read(NEIGHBOR[1])
    early = replace(config, delay=2040, count_enable=True, freeze=True)
    counting = commit(run, early)
    live = commit(run, replace(early, freeze=False))
    run.marker("unfrozen_early", live)
    run.advance(live + 2600)
    return run


def reset_core(lanes):
    run = Run("reset_core", lanes)
    bring_up(run)
    config = random_config(run.rng, delay=100, count_enable=True, freeze=False)
    run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.02))
    live = commit(run, config)
    run.advance(live + 1500)

    start = run.free_cycle(24)
    length = 64
    ready = core_reset(run, start, length)
    quiet(run, ready - 2, ready + 3)
    release = start + length
    run.marker("core_reset", start)
    run.write(COMMIT, 1, at=release + 1, expect=1)
    run.read(STATUS)
    run.read(CONTROL)
    run.write(LOAD, 1, expect=1)
    run.write(CLEAR, 1, expect=1)
    run.read(DELAY)
    run.marker("first_ready_slot", ready)
    run.advance(ready)
    wait_ready(run)

    counting = commit(run, replace(config, freeze=True))
    run.advance(counting + config.delay + 16 + 512)
    live = commit(run, config)
    run.advance(live + 1500)
    core_sweeps(run, both=False)
    core_window_sweep(run)
    run.advance(run.now + 64)
    return run


# the accesses aimed at A1 and A2 need an APB edge well inside the bench cycle after the release
def apb_release_for(run, earliest, length):
    earliest = max(earliest, run.generated + length)
    for release in range(earliest, earliest + 400):
        first = edge_after(release + 0.5, NOMINAL_PHASE) - (release + 0.5)
        if not 3.6 <= first <= 7.8:
            continue
        third = [edge_after(release + 0.5, phase) + 2 * P for phase in run.phases]
        try:
            run.boundary_for(min(third), max(third))
        except Uncertain:
            continue
        if release - length < run.generated:
            continue
        return release
    raise ModelError("no release cycle found")


# an APB reset from the start of a core reset that ends at least extra cycles later, with A3 far enough from
# a boundary that the first update lands on one boundary for every phase
def apb_length_after_core(run, start, core_length, extra):
    base = start + core_length + 2
    for length in range(core_length + extra, core_length + extra + 64):
        third = [edge_after(start + length + 0.5, phase) + 2 * P for phase in run.phases]
        first = math.ceil((min(third) - base) / BOUNDARY - 1e-6)
        last = math.ceil((max(third) + APPLY_GAP - base) / BOUNDARY - 1e-6)
        if first == last and first * BOUNDARY >= SWEEP_ENTRIES:
            return length
    raise ModelError("no APB reset length found")


def reset_apb(lanes):
    run = Run("reset_apb", lanes, phase_window_ns=2.5)
    run.note("the setup phases at A1 and A2 assume rising edges of apb_pclk within 2.5 ns of 5 ns + j * 10 ns")
    bring_up(run)
    config = random_config(run.rng, delay=200, count_enable=True, freeze=False)
    run.source(Traffic(pilot_period=32, pilot_phase=3, errors=0.02))
    live = commit(run, config)
    run.advance(live + 800)

    length = 48
    release = apb_release_for(run, run.idle_apb_until() + length + 8, length)
    plan = run.reset(apb=(release - length, length))
    run.marker("apb_reset", release - length)
    run.write(SCALE[0], 0x11, at=release - length // 2, expect=1)
    run.write(CONTROL, 1, at=release + 1, expect=1)
    run.write(SCALE[0], 0x30)
    run.read(SCALE[0])
    run.read(CONTROL)
    run.read(DELAY)
    run.read(STATUS)
    run.marker("reset_update", plan["boundary"])
    run.advance(plan["boundary"] + 300)
    live = commit(run, config)
    run.advance(live + 600)

    release = apb_release_for(run, run.idle_apb_until() + length + 8, length)
    plan = run.reset(apb=(release - length, length))
    run.marker("apb_reset", release - length)
    run.write(CONTROL, 1, at=release + 12, expect=1)
    run.write(SCALE[1], 0x18)
    run.read(SCALE[1])
    run.read(CONTROL)
    run.read(STATUS)
    run.advance(plan["boundary"] + 300)
    live = commit(run, config)
    run.advance(live + 600)

    # no idle slot for the load until the APB side is out of its third reset
    row = busiest_row(run)
    quiet(run, run.free_cycle(4), run.free_cycle(4) + 420)
    cleared = run.timed(CLEAR, 1)
    loaded = load_row(run, row, 0xF, random_row(run.rng))
    start = run.idle_apb_until() + 2
    release = apb_release_for(run, start + length, length)
    plan = run.reset(apb=(release - length, length))
    run.marker("apb_reset_while_commands_run", release - length)
    # with its setup phase at A3 or later for every phase, which release + 23 misses at 12.0 core cycles to
    # each APB cycle
    status, known = run.read(STATUS, at=max(release + 23, math.floor(max(plan["third"]) - P) + 1))
    taken = LOAD_PENDING | CLEAR_BUSY
    if status & known & taken != taken:
        raise ModelError("status does not show the load and clear that the core took")
    run.write(LOAD, 1, expect=1)
    run.write(CLEAR, 2, expect=1)
    run.write(LOAD_INDEX, 0, expect=1)
    run.read(STATUS)
    run.poll(STATUS, READY, READY | LOAD_PENDING)
    written = [bench for kind, bench, _, _ in run.table_writes() if kind == "load"][-1]
    if written < release or written < loaded:
        raise ModelError("the load was written before the APB side left reset")
    run.poll(STATUS, READY, READY | LOAD_PENDING | CLEAR_BUSY)
    run.advance(max(max(plan["boundary"], cleared + config.delay + 264) + 64, run.on_time_from()))
    live = commit(run, config)
    run.advance(live + 1500)
    if row_reads(run, row, written) == 0:
        raise ModelError(f"no data slot reads row {row} after its load")
    apb_sweeps(run)
    run.advance(run.now + 64)
    return run


def reset_both(lanes):
    run = Run("reset_both", lanes, phase_window_ns=0.5)
    run.note("the setup phases at A3 assume rising edges of apb_pclk within 0.5 ns of 5 ns + j * 10 ns")
    bring_up(run)
    traffic = Traffic(valid=0.85, pilot_chance=0.05, errors=0.02)
    config = random_config(run.rng, delay=40, count_enable=True, freeze=False)
    run.source(traffic)
    live = commit(run, config)
    run.advance(live + 600)

    start = run.free_cycle(24)
    run.marker("core_reset_alone", start)
    ready = core_reset(run, start, MINIMUM_RESET)
    reads_over_core_reset(run, start, SCALE[0])
    run.advance(ready)
    wait_ready(run)
    run.read(SCALE[0])
    live = commit(run, config)
    run.advance(live + 300)

    release = apb_release_for(run, run.idle_apb_until() + MINIMUM_RESET + 8, MINIMUM_RESET)
    run.marker("apb_reset_alone", release - MINIMUM_RESET)
    plan = run.reset(apb=(release - MINIMUM_RESET, MINIMUM_RESET))
    run.advance(plan["boundary"] + 40)
    live = commit(run, config)
    run.advance(live + 300)

    start = run.free_cycle(24)
    run.marker("both_resets", start)
    quiet(run, start - 8, start + 8)
    run.reset(core=(start, MINIMUM_RESET), apb=(start, MINIMUM_RESET))
    run.advance(start + MINIMUM_RESET + 2 + 256)
    wait_ready(run)
    live = commit(run, config)
    run.advance(live + 300)

    # the core waits past cycle 256 for the APB side's first update
    start = run.free_cycle(24)
    run.marker("apb_reset_outlasts_core_reset", start)
    quiet(run, start - 8, start + 8)
    length = apb_length_after_core(run, start, MINIMUM_RESET, 400)
    run.reset(core=(start, MINIMUM_RESET), apb=(start, length))
    run.advance(start + length + 40)
    wait_ready(run)
    live = commit(run, config)
    run.advance(live + 300)

    # a commit completing at R2 that the resend replaces in the core before their shared boundary. the narrow
    # phase range of this run leaves room for both on one boundary.
    if SHARED_RESEND:
        apb_point(run, "update", -2, config, config_pair(config), None, 0, shared=True)
        run.advance(run.now + 300)
    else:
        run.note("no commit shares its boundary with the resend: A3 comes too late after R2 at this core period")

    core_sweeps(run, both=True)
    run.advance(run.now + 64)
    return run


def delay(lanes):
    run = Run("delay", lanes)
    bring_up(run)
    run.source(Traffic(valid=0.8, pilot_period=32, pilot_phase=7, errors=0.01))
    config = random_config(run.rng, count_enable=True, freeze=False)
    for value, hold in ((16, 1500), (17, 1200), (2040, 2600), (2039, 2600), (301, 900)):
        live = commit(run, replace(config, delay=value))
        run.marker(f"delay_{value}", live)
        if value == 2040:
            cleared = run.timed(CLEAR, 1)
            run.marker("clear_longest_drain", cleared)
            late_in_sweep(run, cleared, value)
            run.advance(cleared + value + 264)
            run.poll(STATUS, READY, READY | CLEAR_BUSY)
        run.advance(live + hold)
    return run


def pilots(lanes):
    run = Run("pilots", lanes)
    bring_up(run)
    config = random_config(run.rng, delay=45, count_enable=True, freeze=False)
    start = run.now

    def pattern(k):
        offset = k - start
        frame = offset % 32
        if offset < 900:
            if frame in (0, 1) or (offset // 32 % 3 == 1 and frame in (16, 17, 18)):
                return 1, 1
            if offset // 32 % 4 == 2 and frame in (9, 11):
                return 1, 1
            return 1, 0
        if offset < 1500:
            return 1, 0
        if offset < 2100:
            gap = (offset * 7919) % 23
            return (0, 0) if gap in (0, 5, 6, 13, 14, 15) else (1, 0)
        return None

    mixed = Traffic(valid=0.75, pilot_chance=0.08, errors=0.02)

    def chooser(k):
        flags = pattern(k)
        return flags if flags is not None else mixed.flags(k, run.rng)

    run.source(Traffic(pattern=chooser, errors=0.02))
    live = commit(run, config)
    run.advance(start + 3300)
    return run


def saturation(lanes):
    run = Run("saturation", lanes)
    bring_up(run)
    config = replace(RESET_CONFIG, delay=20, count_enable=True, freeze=True)
    steer = {(0, lane): Fixed(-100, -90, 0b000111) for lane in range(2)}
    steer.update({(1, lane): Fixed(-70, -60, 0, random_bits=0b111111) for lane in range(2)})
    # the east neighbor moves lane 1 of X to the odd entry of the same row
    neighbors = {0: Fixed(-100, -90, 0), (0, 1): Fixed(-40, -90, 0), 1: Fixed(-70, -60, 0)}
    steady = Traffic(lane_symbols=steer, neighbor_symbols=neighbors)
    run.source(steady)
    counting = commit(run, config)
    run.marker("saturate", counting)
    run.advance(counting + 2300)

    run.source(Traffic(pilot_period=8, pilot_phase=run.now % 8, lane_symbols=steer, neighbor_symbols=neighbors))
    live = commit(run, replace(config, freeze=False))
    run.marker("refresh_extremes", live)
    written = rows_written(run)
    run.advance_until(lambda: rows_written(run) >= written + 42)
    run.advance(run.now + 300)

    frozen = commit(run, config)
    run.advance(frozen + 8)
    strongest = arith.pack_row((-16,) * 6, (-16, 15, -16, 15, 0, -1))
    load_row(run, 2, 0b0001, strongest)
    load_row(run, 4, 0b0010, strongest)
    load_row(run, 6, 0b0100, arith.pack_row((15,) * 6, (-16,) * 6))
    last = load_row(run, 40, 0b1000, arith.pack_row((15,) * 6, (-16,) * 6))
    run.marker("loaded_extremes", last)
    run.advance(last + 600)
    return run


# every address one bit away from a mapped one and unmapped itself: writes, and reads near the write decode
def aliases(run):
    for address in sorted(MAPPED):
        for bit in range(2, 12):
            alias = address ^ (1 << bit)
            if alias in MAPPED:
                continue
            run.write(alias, 0xFFFFFFFF, expect=1)
            if address in WRITE_CHECKED:
                run.read(alias, expect=1)


def load_refresh(lanes):
    run = Run("load_refresh", lanes)
    bring_up(run)
    config = random_config(run.rng, delay=24, count_enable=True, freeze=False)
    run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.02))
    live = commit(run, config)
    run.advance(live + 600)

    for row in (3, 40, 77, 120):
        load_row(run, row, 0xF, random_row(run.rng))
    deferred = sum(1 for kind, _, _ in run.log if kind == "deferred")

    run.timed(LOAD_INDEX, 9 | (0x5 << 8))
    run.write(LOAD_DATA0, 0x12345678)
    quiet(run, run.free_cycle(4), run.free_cycle(330))
    run.timed(LOAD, 1)
    run.write(LOAD_INDEX, 0x0F7F, expect=1)
    run.write(LOAD_DATA0, 0xFFFFFFFF, expect=1)
    run.write(LOAD_DATA1, 0x0FFFFFFF, expect=1)
    run.write(LOAD, 1, expect=1)
    run.read(LOAD_INDEX)
    run.read(LOAD_DATA0)
    run.read(STATUS)
    run.timed(COMMIT, 1, accept=lambda at, landing: landing - at > 40)
    run.write(COMMIT, 1, expect=1)
    run.timed(CLEAR, 2)
    run.write(CLEAR, 1, expect=1)
    run.write(CLEAR, 0, expect=1)
    run.write(DELAY, 15, expect=1)
    run.write(DELAY, 2041, expect=1)
    run.write(DELAY, 2047, expect=1)
    run.read(DELAY)
    run.write(ID, 0, expect=1)
    run.write(STATUS, 0, expect=1)
    run.read(0x028, expect=1)
    run.write(0x07C, 1, expect=1)
    run.read(0x0FF, expect=1)
    run.read(0x00B)
    run.read(0x062)
    run.read(COMMIT)
    run.read(LOAD)
    run.read(CLEAR)
    aliases(run)
    run.poll(STATUS, READY, 0xF)

    # a load again in the access after status shows the previous one done, while its acknowledge may still be
    # up, and a clear again as soon as the model is sure of it, then each once more while the new one is pending
    loads = run.count("load")
    run.timed(LOAD, 1)
    run.advance_until(lambda: run.count("load") > loads)
    quiet(run, run.generated, run.generated + 200)
    run.poll(STATUS, 0, LOAD_PENDING)
    run.write(LOAD, 1)
    run.write(LOAD, 1, expect=1)
    run.read(STATUS)
    run.poll(STATUS, READY, 0xF)
    run.timed(CLEAR, 2)
    run.timed(CLEAR, 2)
    run.timed(CLEAR, 1, expect=1)
    run.read(STATUS)
    run.poll(STATUS, READY, 0xF)

    run.timed(LOAD_INDEX, 17)
    empty = run.timed(LOAD, 1)
    run.marker("empty_mask_load", empty)
    run.advance(empty + 200)
    if sum(1 for kind, _, _ in run.log if kind == "deferred") <= deferred:
        raise ModelError("no refresh write was deferred by a load")

    ready = core_reset(run, run.free_cycle(24), 64)
    release = ready - 258
    run.write(LOAD, 1, at=release + 1, expect=1)
    run.write(CLEAR, 3, expect=1)
    run.write(COMMIT, 1, expect=1)
    run.write(LOAD_INDEX, 4)
    run.advance(ready)
    run.poll(STATUS, READY, 0xF)
    run.timed(LOAD, 1)
    live = commit(run, config)
    run.advance(live + 600)
    return run


def neighbor(lanes):
    run = Run("neighbor", lanes)
    bring_up(run)
    extremes = Uniform([-128, 127, 0, -1, 1, -127, 126, 64, -64])
    wide = Uniform()
    config = random_config(run.rng, delay=30, count_enable=True, freeze=False)
    run.source(Traffic(valid=0.8, pilot_chance=0.06, symbols=wide, neighbors=extremes, errors=0.05))
    live = commit(run, config)
    run.advance(live + 700)

    edge_centre = (127, -128, 0, 5, -5, 100, -100, 127, -128, 64, -64, 1, -1, 30, -30)
    settings = [
        replace(config, scale=(255, 1), centre=(edge_centre, RESET_CONFIG.centre[1]),
                neighbor=((127, -128, 0), (-128, -128, 127))),
        replace(config, scale=(0, 64)),
        replace(config, scale=(33, 200), neighbor=((0, 0, 0), (90, -90, 10))),
    ]
    for index, setting in enumerate(settings):
        source = Traffic(valid=0.9, pilot_chance=0.05, symbols=extremes if index % 2 else wide,
                         neighbors=wide if index % 2 else extremes, errors=0.05)
        run.source(source)
        live = commit(run, setting)
        run.marker(f"setting_{index}", live)
        run.advance(live + 600)
    return run


# status in the second half of a clear's sweep, and a clear that it refuses
def late_in_sweep(run, boundary, delay):
    status, known = run.read(STATUS, at=boundary + delay + 8 + 192)
    if not status & known & CLEAR_BUSY:
        raise ModelError("clear busy is not certain in the second half of the sweep")
    run.write(CLEAR, 3, expect=1)


def retune(lanes):
    run = Run("retune", lanes)
    bring_up(run)
    first = random_config(run.rng, delay=60, count_enable=True, freeze=False)
    run.source(Traffic(pilot_period=32, pilot_phase=run.now % 32, errors=0.02))
    live = commit(run, first)
    run.advance(live + 900)

    second = random_config(run.rng, delay=60, count_enable=True, freeze=False)
    switch = commit(run, second)
    run.marker("commit_applies", switch)
    run.write(COMMIT, 1, expect=1)
    run.advance(switch + 400)

    frozen = commit(run, replace(second, scale=(second.scale[0] + 9, second.scale[1]), freeze=True))
    cleared = run.timed(CLEAR, 1)
    run.marker("clear_x", cleared)
    late_in_sweep(run, cleared, second.delay)
    run.advance(cleared + second.delay + 264)
    run.poll(STATUS, READY, READY | CLEAR_BUSY)
    run.advance(run.now + 1200)
    live = commit(run, replace(second, scale=(second.scale[0] + 9, second.scale[1])))
    run.advance(live + 400)

    cleared = run.timed(CLEAR, 2)
    run.marker("clear_y_refresh_live", cleared)
    late_in_sweep(run, cleared, second.delay)
    run.advance(cleared + second.delay + 264)
    run.poll(STATUS, READY, READY | CLEAR_BUSY)
    run.advance(run.now + 300)

    third = replace(second, delay=91)
    stage(run, third)
    at = run.next_boundary(run.idle_apb_until() + 8, 2)
    together = run.write(COMMIT, 1, at=at)
    again = run.write(CLEAR, 3)
    if together != again:
        raise ModelError("commit and clear did not meet at one boundary")
    run.marker("commit_and_clear", together)
    late_in_sweep(run, together, third.delay)
    run.advance(together + third.delay + 264 + 100)
    run.poll(STATUS, READY, READY | CLEAR_BUSY | UPDATE_PENDING)
    run.advance(run.now + 600)
    return run


# reset sweeps over the handshakes

SWEPT = ("update", "load", "clear")
ALL_STATUS = 0xF
# with the pin near the middle of an APB period, A3 comes five APB periods after R2, so a commit completing at R2
# shares its boundary with the resend only while those periods and the apply gap fit in one boundary: at 10.6
# core cycles to each APB cycle, not at 12.0
SHARED_RESEND = 5 * P + APPLY_GAP < BOUNDARY


def with_centre(config, p, register, delta):
    centre = list(config.centre[p])
    for j in range(4 * register, min(4 * register + 4, 15)):
        centre[j] = max(-128, min(127, centre[j] + delta))
    centres = list(config.centre)
    centres[p] = tuple(centre)
    return replace(config, centre=tuple(centres))


# two configurations apart in both scales and one centre register of each polarization, so that a mixed
# configuration shows in the LLRs
def config_pair(config):
    other = replace(config, scale=(config.scale[0] + 9, max(config.scale[1] - 7, 1)))
    other = with_centre(with_centre(other, 0, 1, 9), 1, 2, -9)
    return config, other


COMMAND = {"update": (COMMIT, 1), "load": (LOAD, 1), "clear": (CLEAR, 3)}


# staging for the next command of a sweep
def prepare(run, kind, point, configs, row):
    if kind == "update":
        stage(run, configs[point % 2])
    elif kind == "load":
        data = random_row(run.rng)
        current = run.registers()
        for address, value in ((LOAD_INDEX, row | (0xF << 8)), (LOAD_DATA0, data & 0xFFFFFFFF),
                               (LOAD_DATA1, data >> 32)):
            if current[address] != value:
                run.write(address, value)


# command write with a certain boundary close to it
def place(run, earliest, fits=None, span=12, boundaries=8):
    for at in range(earliest, earliest + boundaries * BOUNDARY):
        placed = run.placement(at)
        if placed is None:
            continue
        _, completions, boundary = placed
        if boundary - max(max(times) for times in completions) > APPLY_GAP + span:
            continue
        if fits is not None and not fits(*placed):
            continue
        return placed
    raise ModelError(f"{run.name}: no bench cycle found for a swept command")


# latest fall of the acknowledge
def acknowledge_fall(kind, boundary, delay, load_wait):
    done = boundary
    if kind == "load":
        done += load_wait
    elif kind == "clear":
        done += delay + CLEAR_LENGTH
    return done + STATUS_LAG + CORE_SYNC + 1


# setup phase at A3 for every sampled phase where A1 is certain, else at A3 or A4. a commit there fails,
# because the resend is pending from A3.
def first_access_after_apb_reset(run, plan, address, value):
    third = plan["third"]
    at = math.floor(min(third))
    if at <= max(third) - P + 1e-6:
        at = math.floor(max(third) - P) + 1
    run.write(address, value, at=at, expect=int(address == COMMIT))
    if address != COMMIT:
        run.read(address)
    run.read(STATUS)


def row_read_after_reset(run, row):
    return any(address >> 1 == row for addresses in run.core.addresses.values()
               for pair in addresses.values() for address in pair)


# data slots must read a loaded row after the reset, and an uncertain write must be told apart
def await_row_reads(run, row, group):
    limit = run.now + 4000
    while not row_read_after_reset(run, row) or (group is not None and not run.core.group_reads[group]):
        if run.now > limit:
            raise ModelError(f"{run.name}: row {row} is not read after the reset")
        run.advance(run.now + 16)


# the clear goes first and status reads fill the APB side until the load and the commit, so one reset meets
# each transfer at its own offset. the load follows by the fewest APB periods, six or more and even, that fall
# short of a whole number of boundaries by at most a quarter boundary, and the commit by as many again, so that
# each waits for a boundary of its own: six periods at 10.6 core cycles to each APB cycle, ten at 12.0. an access
# is made only if it completes before the reset starts.
LOAD_PERIODS = next(periods for periods in range(6, 4 * BOUNDARY, 2)
                    if -BOUNDARY / 4 <= periods * P - math.ceil(periods * P / BOUNDARY) * BOUNDARY <= 0)
CHAIN = (tuple(("read", periods) for periods in range(2, LOAD_PERIODS, 2)) + (("load", LOAD_PERIODS),)
         + tuple(("read", periods) for periods in range(LOAD_PERIODS + 2, 2 * LOAD_PERIODS, 2))
         + (("update", 2 * LOAD_PERIODS),))
FOLLOWERS = tuple(item for item in CHAIN if item[0] != "read")


# with write_at given, the reset instead starts that many cycles before the load's table write, which the pilot
# every load_wait slots fixes
def core_point(run, offset, both, configs, row, delay, load_wait, write_at=None):
    landings = {}

    def fits(at, completions, boundary):
        landings["clear"] = boundary
        for kind, periods in FOLLOWERS:
            later = [[time + periods * P for time in times] for times in completions]
            try:
                landings[kind] = run.boundary_for(min(min(times) for times in later),
                                                  max(max(times) for times in later))
            except Uncertain:
                return False
        return True

    at, completions, boundary = place(run, run.free_cycle(8), fits)
    request = completions[0][0]
    if write_at is not None:
        traffic = run.source_at(landings["load"])
        idle = landings["load"] - 3
        while idle % load_wait != traffic.pilot_phase:
            idle += 1
        offset = idle + 4 - write_at - math.ceil(request)
    start = math.ceil(request) + offset
    release = start + MINIMUM_RESET
    plan = run.reset(core=(start, MINIMUM_RESET), apb=(start, MINIMUM_RESET) if both else None)
    name = "both_resets" if both else "core_reset"
    run.marker(f"{name}_before_load_write_{write_at}" if write_at is not None else f"{name}_after_{offset}", start)
    run.write(CLEAR, 3, at=at)
    ends = [math.ceil(acknowledge_fall("clear", boundary, delay, load_wait) - math.ceil(request))]
    sent = set()
    for kind, periods in CHAIN:
        shift = math.ceil(request + periods * P) - math.ceil(request)
        if offset < shift:
            break
        if kind == "read":
            run.read(STATUS)
            continue
        run.write(*COMMAND[kind])
        fall = acknowledge_fall(kind, landings[kind], delay, load_wait)
        ends.append(shift + math.ceil(fall - request - periods * P))
        sent.add(kind)

    ready = release + 2 + SWEEP_ENTRIES
    quiet(run, ready - 2, ready + 3)
    if both:
        first_access_after_apb_reset(run, plan, SCALE[1], configs[1].scale[1])
    else:
        run.write(COMMIT, 1, at=release + 1, expect=1)
        run.read(STATUS)
        run.write(LOAD, 1, expect=1)
    group = run.core.group if run.core.group_writes else None
    prepare(run, "update", offset + 1, configs, row)
    prepare(run, "load", offset + 1, configs, row)
    run.advance(ready)
    run.poll(STATUS, READY, ALL_STATUS)
    if "load" in sent:
        await_row_reads(run, row, group)
    if write_at is not None and group is None:
        raise ModelError(f"{run.name}: the reset missed the load's table write")
    return max(ends)


# with shared, the update and the resend that replaces it in the core land on one boundary
def apb_point(run, kind, offset, live, configs, row, load_wait, shared=False):
    prepare(run, kind, 1, configs, row)
    address, data = COMMAND[kind]
    chosen = {}

    # the pin falls near the middle of the APB cycle offset cycles after the request rises, and the reset
    # update sent at A3 lands on one boundary
    def fits(at, completions, boundary):
        if max(max(times) for times in completions) - min(min(times) for times in completions) > 0.75 * P:
            return False
        start = round(completions[0][0] + offset * P + P / 2 - 0.5)
        if start < run.generated:
            return False
        release = start + MINIMUM_RESET
        third = [edge_after(release + 0.5, phase) + 2 * P for phase in run.phases]
        try:
            resend = run.boundary_for(min(third), max(third))
        except Uncertain:
            return False
        if shared and resend != boundary:
            return False
        chosen["start"] = start
        return True

    # the reset update must land on one boundary too, so the transfer may take up to a boundary longer here
    at, completions, boundary = place(run, run.free_cycle(40), fits, span=BOUNDARY, boundaries=64 if shared else 8)
    start = chosen["start"]
    plan = run.reset(apb=(start, MINIMUM_RESET))
    run.marker(f"apb_reset_{kind}_after_{offset}", start)
    run.write(address, data, at=at, expect=1 if offset <= -3 else 0)
    if offset % 2:
        first_access_after_apb_reset(run, plan, COMMIT, 1)
    else:
        first_access_after_apb_reset(run, plan, SCALE[0], live.scale[0])
    run.advance(plan["boundary"] + 8)
    run.poll(STATUS, READY, ALL_STATUS)
    if kind == "load" and offset > -3:
        written = [bench for done, bench, _, _ in run.table_writes() if done == "load"][-1]
        while not row_reads(run, row, written):
            run.advance(run.now + 16)
    commit(run, live)
    request = completions[0][0]
    return math.ceil((acknowledge_fall(kind, boundary, live.delay, load_wait) - request) / P)


def refresh_pass(run):
    start = rows_written(run)
    run.advance_until(lambda: rows_written(run) >= start + ROWS)


# each reset of minimum length at every core cycle from the request's rise to the acknowledge's fall
def core_sweeps(run, both):
    load_wait = 4
    run.source(Traffic(pilot_period=load_wait, pilot_phase=run.now % load_wait, errors=0.02))
    base = random_config(run.rng, delay=16, count_enable=True, freeze=False)
    live = commit(run, base)
    run.advance(live + base.delay + 800)
    refresh_pass(run)

    after = RESET_CONFIG if both else replace(base, count_enable=False, freeze=True)
    frozen = commit(run, after)
    run.advance(frozen + 1100)
    row = busiest_row(run)
    configs = config_pair(replace(after, scale=(after.scale[0] + 4, after.scale[1])))
    prepare(run, "update", 0, configs, row)
    prepare(run, "load", 0, configs, row)
    offset = 0
    end = offset
    while offset <= end:
        end = max(end, core_point(run, offset, both, configs, row, after.delay, load_wait))
        offset += 1

    # resets that meet the load's table write. a certain load after each resolves the row, so that the next
    # uncertain write starts from known entries.
    for write_at in range(4):
        core_point(run, None, both, configs, row, after.delay, load_wait, write_at)
        loads = run.count("load")
        load_row(run, row, 0xF, random_row(run.rng))
        run.advance_until(lambda: run.count("load") > loads)
        run.poll(STATUS, READY, ALL_STATUS)
        prepare(run, "update", 0, configs, row)
        prepare(run, "load", 0, configs, row)


# the APB reset at every apb_pclk cycle from R3 at the request's rise to the acknowledge's fall
def apb_sweeps(run):
    load_wait = 8
    run.source(Traffic(pilot_period=load_wait, pilot_phase=run.now % load_wait, errors=0.02))
    live = replace(RESET_CONFIG, scale=(36, 27), delay=16, count_enable=True, freeze=False)
    configs = config_pair(live)
    committed = commit(run, live)
    run.advance(committed + 1100)
    row = busiest_row(run)
    for kind in SWEPT:
        offset = -3
        end = offset
        while offset <= end:
            end = max(end, apb_point(run, kind, offset, live, configs, row, load_wait))
            offset += 1


# accesses that complete at every apb_pclk edge from the fall of core_rst_n to one edge after the latest C
WINDOW_OFFSETS = range(-12, 37, 2)
WINDOW_ACCESS = {"load": (LOAD, 1), "clear": (CLEAR, 3), "update": (COMMIT, 1), "control": (CONTROL, 1)}
REFRESH_FIRST_ROW = 32


def nonzero_row(rng):
    return arith.pack_row(tuple(rng.choice((-1, 1)) * rng.randint(1, 15) for _ in range(6)),
                          tuple(rng.choice((-1, 1)) * rng.randint(1, 15) for _ in range(6)))


# new contents that differ from the old in every entry of the row, so that a wrong load shows in any read
def changed_row(run, row):
    while True:
        data = nonzero_row(run.rng)
        even, odd = arith.unpack_row(data)
        old = [run.core.tables[key][entry] for key in run.core.tables for entry in (2 * row, 2 * row + 1)]
        if all(value not in (even, odd) for value in old):
            return data


def reads_of_row(run, row, since):
    core = run.core
    return sum(1 for slot, addresses in core.addresses.items() if core.bench_of(slot) + 4 >= since
               for pair in addresses.values() for address in pair if address >> 1 == row)


def window_point(run, kind, offset, row):
    if kind == "load":
        data = changed_row(run, row)
        current = run.registers()
        for address, value in ((LOAD_INDEX, row | (0xF << 8)), (LOAD_DATA0, data & 0xFFFFFFFF),
                               (LOAD_DATA1, data >> 32)):
            if current[address] != value:
                run.write(address, value)
    elif kind == "update":
        run.write(CONTROL, 1)

    start = run.free_cycle(26)
    quiet(run, start - 8, start + 8)
    seen = run.core_reset_edges(start)
    run.reset(core=(start, MINIMUM_RESET), seen=seen)
    run.marker(f"core_window_{kind}_{offset}", start)
    address, data = WINDOW_ACCESS[kind]
    run.write(address, data, at=start + offset, expect=None, loose=True)

    after = max(math.ceil(max(seen[1])) + 1, run.idle_apb_until() + 1)
    run.read(STATUS, at=after)
    control, known = run.read(CONTROL)
    if kind == "control":
        run.write(CONTROL, 2)
    elif (control ^ 2) & known & 3 or known & 3 != 3:
        raise ModelError(f"{run.name}: CONTROL after the window point is not certain")

    release = start + MINIMUM_RESET
    ready = release + 2 + SWEEP_ENTRIES
    quiet(run, ready - 2, ready + 3)
    run.advance(ready)
    run.poll(STATUS, READY, ALL_STATUS)

    # a refresh that the resend wrongly unfroze would rewrite row 0 within REFRESH_FIRST_ROW cycles of ready
    limit = run.now + 4000
    while not reads_of_row(run, 0, ready + REFRESH_FIRST_ROW) or not reads_of_row(run, row, ready):
        if run.now > limit:
            raise ModelError(f"{run.name}: rows 0 and {row} are not read after the window point")
        run.advance(run.now + 16)


# the frozen configuration maps nearly every window to rows 0, 2 and 4, which are loaded with nonzero entries,
# so that a refresh from the swept stores or a wrong load changes the LLRs at once
def core_window_sweep(run):
    window = replace(RESET_CONFIG, centre=((-30, 30) + (127,) * 13, (-20, 40) + (127,) * 13),
                     neighbor=((127,) * 3, (127,) * 3), scale=(36, 28), delay=16)
    commit(run, window)
    for row in range(8):
        load_row(run, row, 0xF, nonzero_row(run.rng))
    run.poll(STATUS, READY, ALL_STATUS)
    run.advance(run.now + 64)
    for kind in WINDOW_ACCESS:
        for index, offset in enumerate(WINDOW_OFFSETS):
            window_point(run, kind, offset, 2 * (index % 2))


RUNS = {
    "workload": workload,
    "startup": startup,
    "reset_core": reset_core,
    "reset_apb": reset_apb,
    "reset_both": reset_both,
    "delay": delay,
    "pilots": pilots,
    "saturation": saturation,
    "load_refresh": load_refresh,
    "neighbor": neighbor,
    "retune": retune,
}


def main():
    parser = argparse.ArgumentParser(description="Generates the bench vectors from the reference model.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = arguments.runs or list(RUNS)
    total = 0
    for name in names:
        try:
            run = RUNS[name](arguments.lanes)
            core_text, apb_text = run.finish()
        except ModelError as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        (out / f"{name}.core").write_text(core_text)
        (out / f"{name}.apb").write_text(apb_text)
        cycles = run.now
        total += cycles
        print(f"{name}: {cycles} cycles")
    print(f"total: {total} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
