from collections import defaultdict
from dataclasses import dataclass, field

import arith

BOUNDARY = 64
SWEEP_ENTRIES = 256
ROWS = 128
CLEAR_SWEEP_START = 8
CLEAR_LENGTH = 264
REFRESH_WRITE_GAP = 16

# slot kinds
IDLE = 0
DATA = 1
PILOT = 2


class ModelError(Exception):
    pass


class UnknownEntry(ModelError):
    pass


@dataclass(frozen=True)
class Config:
    centre: tuple
    neighbor: tuple
    scale: tuple
    delay: int
    count_enable: bool
    freeze: bool


RESET_CENTRE = tuple(-112 + 16 * j for j in range(15))
RESET_NEIGHBOR = (-64, 0, 64)
RESET_CONFIG = Config(centre=(RESET_CENTRE, RESET_CENTRE), neighbor=(RESET_NEIGHBOR, RESET_NEIGHBOR),
                      scale=(32, 32), delay=64, count_enable=False, freeze=True)


@dataclass
class Pins:
    valid: int = 0
    pilot: int = 0
    cr_data: int = 0
    nbw_rx: int = 0
    nbe_rx: int = 0
    dec_bits: int = 0
    core_rst_n: int = 0
    apb_presetn: int = 0


@dataclass
class Outputs:
    llr_valid: int = 0
    llr_data: int = 0
    nbw_tx: int = 0
    nbe_tx: int = 0
    checked: bool = True
    alternative: tuple = None


# a table entry written while a core reset takes hold: the write happened whole or not at all
@dataclass(frozen=True)
class Either:
    group: int
    old: tuple
    new: tuple

    def pick(self, choice):
        return self.new if choice else self.old


@dataclass
class Record:
    slot: int
    polarization: int
    lane: int
    delay: int
    addresses: tuple = None
    bits: tuple = None
    state: str = "waiting"

    @property
    def read_cycle(self):
        return self.slot + self.delay + 1


@dataclass
class Command:
    kind: str
    config: Config = None
    mask: int = 0
    row: int = 0
    data: int = 0
    order: float = 0.0
    tag: tuple = None


@dataclass
class Refresh:
    row: int = 0
    start: int = None
    reads: dict = field(default_factory=dict)
    last_read: int = None


def sample(word, index):
    part = (word >> (16 * index)) & 0xFFFF
    return arith.signed(part, 8), arith.signed(part >> 8, 8)


class Core:

    def __init__(self, lanes=2, on_event=None):
        self.lanes = lanes
        self.notify = on_event or (lambda kind, cycle, info: None)
        self.tables = {(p, l, s): [None] * 256 for p in (0, 1) for l in range(lanes) for s in (0, 1)}
        self.stores = {(p, s): [None] * 256 for p in (0, 1) for s in (0, 1)}
        self.mode = "reset"
        self.power_on = True
        self.ghost_end = None
        self.base = None
        self.bench = -1
        self.tx = (0, 0)
        self.records = []
        self.refresh_reads = []
        self.table_writes = []
        self.group = 0
        self.group_writes = 0
        self.group_reads = defaultdict(int)
        self._clear_state()

    # reset and bench stepping

    def _clear_state(self):
        self.cycle = -1
        self.config = RESET_CONFIG
        self.ready_from = None
        self.slot_config = []
        self.kinds = []
        self.pins = []
        self.addresses = {}
        self.pending = defaultdict(list)
        self.load = None
        self.clears = {0: None, 1: None}
        self.waiting = defaultdict(list)
        self.store_writes = defaultdict(list)
        self.refresh = Refresh()
        self.held_before = True
        self.llr_out = {}
        self.tx_next = (0, 0)
        self.uncertain_writes = False

    def on_event(self, kind, cycle, info):
        if self.mode != "ghost":
            self.notify(kind, cycle, info)

    def bench_of(self, core_cycle):
        return core_cycle + self.base

    def core_of(self, bench_cycle):
        return bench_cycle - self.base

    @property
    def running(self):
        return self.mode in ("run", "ghost")

    def step(self, bench, pins):
        if bench != self.bench + 1:
            raise ModelError("bench cycles must be stepped in order")
        self.bench = bench
        low = pins.core_rst_n == 0

        # the core goes on for four cycles after the pin falls, because the synchronizer decides when the
        # reset lands. outputs there are not checked and a table write there leaves its entries unknown.
        if self.mode == "run" and low:
            self.mode = "ghost"
            self.ghost_end = bench + 3
            self.uncertain_writes = True
            self.group += 1
            self.group_writes = 0
        if self.mode == "ghost":
            if not low:
                raise ModelError("core reset shorter than its synchronizer")
            output = self._core_cycle(pins)
            output.checked = False
            if bench == self.ghost_end:
                self.mode = "reset"
                self.on_event("reset", bench, None)
                self._clear_state()
            return output

        if self.mode == "reset":
            if low:
                self.base = None
            elif self.base is None:
                self.base = bench + 2
                self.on_event("release", bench, self.base)
            if self.base is not None and bench >= self.base:
                self.mode = "run"
                self.uncertain_writes = False
                self.power_on = False
                return self._core_cycle(pins)
            return Outputs(checked=not (self.power_on and bench < 4))

        return self._core_cycle(pins)

    def post(self, boundary_bench, command):
        boundary = self.core_of(boundary_bench)
        if boundary % BOUNDARY or boundary < SWEEP_ENTRIES:
            raise ModelError(f"command {command.kind} at core cycle {boundary}, not a boundary from 256 on")
        if boundary <= self.cycle:
            raise ModelError(f"command {command.kind} posted for past boundary {boundary}")
        self.pending[boundary].append(command)

    def ready_at(self, core_cycle):
        return self.ready_from is not None and core_cycle >= self.ready_from

    # one core cycle

    def _core_cycle(self, pins):
        self.cycle += 1
        c = self.cycle
        if c % BOUNDARY == 0:
            self._boundary(c)
        config = self.config
        ready = self.ready_at(c)
        self.slot_config.append(config)
        self.pins.append(pins)

        if not ready or not pins.valid:
            kind = IDLE
        elif pins.pilot:
            kind = PILOT
        else:
            kind = DATA
        self.kinds.append(kind)

        output = Outputs()
        output.nbw_tx, output.nbe_tx = self.tx_next
        if ready:
            self.tx_next = (self._lane_word(pins.cr_data, 0), self._lane_word(pins.cr_data, self.lanes - 1))
        else:
            self.tx_next = (0, 0)

        for p in (0, 1):
            clear = self.clears[p]
            if clear is not None and c == clear[2]:
                self.clears[p] = None
                if self.clears[1 - p] is None or self.clears[1 - p][2] != c:
                    self.on_event("clear", self.bench_of(c), None)

        self._count_decision(c, kind, config)
        if c >= 1 and self.kinds[c - 1] == DATA:
            self._window(c - 1)

        held = not ready or config.freeze
        if c >= 4:
            self._macro(c - 4, c)
        if held:
            self.refresh.reads = {}
            self.refresh.start = None
            self.refresh.last_read = None
        elif self.refresh.start is None:
            self.refresh.start = c
        self._stores(c, held)
        self.held_before = held

        valid, data, alternative = self.llr_out.pop(c, (0, 0, None))
        output.llr_valid = valid
        output.llr_data = data
        output.alternative = alternative
        return output

    def _lane_word(self, cr_data, lane):
        return (cr_data >> (32 * lane)) & 0xFFFFFFFF

    def _boundary(self, c):
        commands = self.pending.pop(c, [])
        # the update sent last wins a shared boundary, as the resend does after an APB reset
        for command in sorted((x for x in commands if x.kind == "update"), key=lambda x: x.order):
            if command.config.delay != self.config.delay:
                for records in self.waiting.values():
                    for record in records:
                        record.state = "discarded"
                self.waiting.clear()
            self.config = command.config
            if self.ready_from is None:
                self.ready_from = c
                self.on_event("ready", self.bench_of(c), None)
            self.on_event("update", self.bench_of(c), command)
        for command in [x for x in commands if x.kind == "clear"]:
            delay = self.config.delay
            for p in (0, 1):
                if command.mask >> p & 1:
                    self.clears[p] = (c, delay, c + delay + CLEAR_LENGTH)
        for command in [x for x in commands if x.kind == "load"]:
            if self.load is not None:
                raise ModelError("second table load before the first was written")
            self.load = (c, command)

    # counted symbol and delay line

    def _count_decision(self, c, kind, config):
        if kind != DATA or not config.count_enable:
            return
        if c >= 1 and self.kinds[c - 1] == PILOT:
            return
        p = c % 2
        clear = self.clears[p]
        if clear is not None and clear[0] <= c < clear[2]:
            return
        lane = (c // 2) % 2 if self.lanes == 2 else 0
        record = Record(slot=c, polarization=p, lane=lane, delay=config.delay)
        self.waiting[record.read_cycle].append(record)
        self.records.append(record)

    # window, scale and quantize

    def _window(self, slot):
        config = self.slot_config[slot]
        cr_data = self.pins[slot].cr_data
        neighbors = self.pins[slot + 1]
        addresses = {}
        for p in (0, 1):
            factor = config.scale[p]
            west = sample(neighbors.nbw_rx, p)
            east = sample(neighbors.nbe_rx, p)
            lanes = [sample(cr_data, 2 * l + p) for l in range(self.lanes)]
            if self.lanes == 2:
                windows = [(west, lanes[0], lanes[1]), (lanes[0], lanes[1], east)]
            else:
                windows = [(west, lanes[0], east)]
            for lane, window in enumerate(windows):
                scaled = [(arith.scale(i, factor), arith.scale(q, factor)) for i, q in window]
                pair = tuple(arith.quantize(scaled[0][s], scaled[1][s], scaled[2][s],
                                            config.centre[p], config.neighbor[p]) for s in (0, 1))
                addresses[(p, lane)] = pair
        self.addresses[slot] = addresses

    # table access and writes for slot m, in its macro cycle c

    def _macro(self, m, c):
        kind = self.kinds[m]
        if kind == DATA:
            self.llr_out[m + 8] = (1, *self._lookup(m))
            return
        self.llr_out[m + 8] = (0, 0, None)
        if self.load is not None and self.load[0] <= c - 1:
            command = self.load[1]
            self.load = None
            refresh = self.refresh
            if (not self.held_before and refresh.last_read is not None
                    and c >= refresh.last_read + REFRESH_WRITE_GAP):
                self.on_event("deferred", self.bench_of(c), refresh.row)
            self._count_uncertain_write()
            even, odd = arith.unpack_row(command.data)
            for p in (0, 1):
                for s in (0, 1):
                    if command.mask >> (2 * p + s) & 1:
                        self._write_table(p, s, command.row, even, odd, c)
            self.table_writes.append(("load", self.bench_of(c), command.row, command.mask))
            self.on_event("load", self.bench_of(c), command.row)
            return
        refresh = self.refresh
        if self.held_before or refresh.last_read is None or c < refresh.last_read + REFRESH_WRITE_GAP:
            return
        row = refresh.row
        self._count_uncertain_write()
        for (p, s), values in refresh.reads.items():
            even, odd = (arith.refresh_entry(value) for value in values)
            self._write_table(p, s, row, even, odd, c)
        self.table_writes.append(("refresh", self.bench_of(c), row, 0xF))
        self.on_event("refresh", self.bench_of(c), row)
        refresh.row = (row + 1) % ROWS
        refresh.start = c + 1
        refresh.reads = {}
        refresh.last_read = None

    # two writes in one such span would give three outcomes
    def _count_uncertain_write(self):
        if not self.uncertain_writes:
            return
        self.group_writes += 1
        if self.group_writes > 1:
            raise ModelError(f"bench {self.bench}: a second table write while the core reset takes hold")

    def _write_table(self, p, s, row, even, odd, c):
        for lane in range(self.lanes):
            table = self.tables[(p, lane, s)]
            for entry, value in ((2 * row, even), (2 * row + 1, odd)):
                old = table[entry]
                if self.uncertain_writes and old != value:
                    if old is None or isinstance(old, Either):
                        table[entry] = None
                    else:
                        table[entry] = Either(self.group, old, value)
                else:
                    table[entry] = value

    # returns the LLR word and, for a slot that reads an uncertain write, the group and the word if it happened
    def _lookup(self, m):
        words = [0, 0]
        group = None
        for (p, lane), (ai, aq) in self.addresses[m].items():
            entries = (self.tables[(p, lane, 0)][ai], self.tables[(p, lane, 1)][aq])
            if None in entries:
                if self.mode == "ghost":
                    return None, None
                raise UnknownEntry(f"slot {m} (bench {self.bench_of(m)}) reads an unknown entry of table "
                                   f"({p}, {lane}): addresses {ai}, {aq}")
            for entry in entries:
                if isinstance(entry, Either):
                    if group not in (None, entry.group):
                        raise ModelError(f"slot {m} reads two uncertain table writes")
                    group = entry.group
            for choice in (0, 1):
                entry_i, entry_q = (entry.pick(choice) if isinstance(entry, Either) else entry
                                    for entry in entries)
                for n, llr in enumerate(arith.lane_sum(entry_i, entry_q)):
                    words[choice] |= arith.unsigned(llr, 6) << (72 * lane + 36 * p + 6 * n)
        if group is None or words[0] == words[1]:
            return words[0], None
        if self.mode != "ghost":
            self.group_reads[group] += 1
        return words[0], (group, words[1])

    # count stores and refresh reads in cycle c

    def _stores(self, c, held):
        busy = {}
        writes = []

        def claim(store, user):
            if store in busy:
                raise ModelError(f"cycle {c}: store {store} used by {busy[store]} and {user}")
            busy[store] = user

        if c < SWEEP_ENTRIES:
            for store in self.stores:
                claim(store, "reset sweep")
                writes.append((store, c, arith.ZERO_COUNTS))
        for p in (0, 1):
            clear = self.clears[p]
            if clear is None:
                continue
            entry = c - (clear[0] + clear[1] + CLEAR_SWEEP_START)
            if 0 <= entry < SWEEP_ENTRIES:
                for s in (0, 1):
                    claim((p, s), "clear sweep")
                    writes.append(((p, s), entry, arith.ZERO_COUNTS))
        for store, entry, value in self.store_writes.pop(c, []):
            claim(store, "count write")
            writes.append((store, entry, value))
        for record in self.waiting.pop(c, []):
            p, lane = record.polarization, record.lane
            decided = self.pins[c - 1].dec_bits >> (12 * lane + 6 * p)
            record.bits = tuple((decided >> n) & 1 for n in range(arith.BITS))
            record.addresses = self.addresses[record.slot][(p, lane)]
            record.state = "counted"
            for s in (0, 1):
                store = (p, s)
                claim(store, "count read")
                entry = record.addresses[s]
                value = arith.count_update(self.stores[store][entry], record.bits)
                self.store_writes[c + 1].append((store, entry, value))

        refresh = self.refresh
        if not held and refresh.start is not None and refresh.start <= c:
            for store in sorted(self.stores):
                if store in busy:
                    continue
                values = refresh.reads.setdefault(store, [])
                if len(values) < 2:
                    entry = 2 * refresh.row + len(values)
                    values.append(self.stores[store][entry])
                    self.refresh_reads.append((c, store, entry))
            if refresh.last_read is None and all(len(refresh.reads.get(store, [])) == 2 for store in self.stores):
                refresh.last_read = c

        for store, entry, value in writes:
            self.stores[store][entry] = value
