import itertools

import arith
from core import Config, RESET_CENTRE, RESET_NEIGHBOR

ID = 0x000
STATUS = 0x004
CONTROL = 0x008
DELAY = 0x00C
COMMIT = 0x010
CLEAR = 0x014
LOAD = 0x018
LOAD_INDEX = 0x01C
LOAD_DATA0 = 0x020
LOAD_DATA1 = 0x024
SCALE = (0x040, 0x060)
CENTRE = ((0x044, 0x048, 0x04C, 0x050), (0x064, 0x068, 0x06C, 0x070))
NEIGHBOR = (0x054, 0x074)

READY = 1
UPDATE_PENDING = 2
LOAD_PENDING = 4
CLEAR_BUSY = 8

DELAY_MIN = 16
DELAY_MAX = 2040


def pack_bytes(values):
    word = 0
    for j, value in enumerate(values):
        word |= arith.unsigned(value, 8) << (8 * j)
    return word


def unpack_bytes(word, count):
    return tuple(arith.signed(word >> (8 * j), 8) for j in range(count))


def centre_words(thresholds):
    return tuple(pack_bytes(thresholds[4 * k:4 * k + 4]) for k in range(4))


# staging registers: address, write mask, reset value
STAGING = {
    CONTROL: (0x3, 0x2),
    DELAY: (0x7FF, 0x40),
    LOAD_INDEX: (0xF7F, 0x0),
    LOAD_DATA0: (0xFFFFFFFF, 0x0),
    LOAD_DATA1: (0x0FFFFFFF, 0x0),
}
for _p in (0, 1):
    STAGING[SCALE[_p]] = (0xFF, 0x20)
    for _k, _word in enumerate(centre_words(RESET_CENTRE)):
        STAGING[CENTRE[_p][_k]] = (0x00FFFFFF if _k == 3 else 0xFFFFFFFF, _word)
    STAGING[NEIGHBOR[_p]] = (0x00FFFFFF, pack_bytes(RESET_NEIGHBOR))

WRITE_ONLY = (COMMIT, CLEAR, LOAD)
READ_ONLY = (ID, STATUS)
MAPPED = set(STAGING) | set(WRITE_ONLY) | set(READ_ONLY)


def config_from(registers):
    centre = []
    neighbor = []
    for p in (0, 1):
        words = [registers[address] for address in CENTRE[p]]
        values = []
        for k, word in enumerate(words):
            values.extend(unpack_bytes(word, 3 if k == 3 else 4))
        centre.append(tuple(values))
        neighbor.append(unpack_bytes(registers[NEIGHBOR[p]], 3))
    control = registers[CONTROL]
    return Config(centre=tuple(centre), neighbor=tuple(neighbor),
                  scale=tuple(registers[SCALE[p]] for p in (0, 1)),
                  delay=registers[DELAY], count_enable=bool(control & 1), freeze=bool(control & 2))


def reset_state(lanes):
    registers = {address: reset for address, (mask, reset) in STAGING.items()}
    return {
        "lanes": lanes,
        "in_reset": 1,
        "registers": registers,
        "committed": dict(registers),
        "status": 0,
        "update": None,
        "issued": 0,
        "unknown": {},
    }


# returns pslverr, read data and the command sent, if any
def access(state, write, address, data):
    if state["in_reset"]:
        return 1, 0, None
    address &= 0xFFC
    if address not in MAPPED:
        return 1, 0, None
    registers = state["registers"]
    status = state["status"]
    if not write:
        if address == ID:
            return 0, 0x53440001 | (state["lanes"] << 8), None
        if address == STATUS:
            return 0, status, None
        if address in WRITE_ONLY:
            return 0, 0, None
        return 0, registers[address], None

    if address in READ_ONLY:
        return 1, 0, None
    if address == COMMIT:
        if status & UPDATE_PENDING:
            return 1, 0, None
        if state["unknown"]:
            raise Uncertain("commit of staging registers whose value is not known")
        state["committed"] = dict(registers)
        state["status"] |= UPDATE_PENDING
        state["issued"] += 1
        state["update"] = ("commit", state["issued"])
        return 0, 0, ("update", config_from(registers), state["update"])
    if address == CLEAR:
        mask = data & 3
        if status & CLEAR_BUSY or not status & READY or mask == 0:
            return 1, 0, None
        state["status"] |= CLEAR_BUSY
        return 0, 0, ("clear", mask)
    if address == LOAD:
        if status & LOAD_PENDING or not status & READY:
            return 1, 0, None
        state["status"] |= LOAD_PENDING
        index = registers[LOAD_INDEX]
        row = registers[LOAD_DATA0] | (registers[LOAD_DATA1] << 32)
        return 0, 0, ("load", index & 0x7F, (index >> 8) & 0xF, row)
    if address in (LOAD_INDEX, LOAD_DATA0, LOAD_DATA1) and status & LOAD_PENDING:
        return 1, 0, None
    mask = STAGING[address][0]
    if address == DELAY and not DELAY_MIN <= (data & mask) <= DELAY_MAX:
        return 1, 0, None
    registers[address] = data & mask
    state["unknown"].pop(address, None)
    return 0, 0, None


# effects of events that reach the APB side from the resets and the core. update pending follows the update
# last sent, whose tag the resend after a reset takes over, so an acknowledge of an abandoned one clears nothing.

def core_reset_seen(state, tag=None):
    for registers in (state["registers"], state["committed"]):
        registers[CONTROL] = (registers[CONTROL] & ~1) | 2
    state["status"] = UPDATE_PENDING
    state["update"] = tag


# the synchronizers of the core's status bits keep running, so ready stays and a load or clear that the core
# has taken stays pending until the core finishes it
def apb_reset(state):
    fresh = reset_state(state["lanes"])
    fresh["status"] = state["status"] & (READY | LOAD_PENDING | CLEAR_BUSY)
    fresh["issued"] = state["issued"]
    state.clear()
    state.update(fresh)


def apb_release(state, tag=None):
    state["in_reset"] = 0
    state["status"] |= UPDATE_PENDING
    state["update"] = tag


def update_acknowledged(tag):
    def effect(state):
        if state["update"] == tag:
            state["status"] &= ~UPDATE_PENDING
    return effect


def status_set(bits):
    def effect(state):
        state["status"] |= bits
    return effect


def status_clear(bits):
    def effect(state):
        state["status"] &= ~bits
    return effect


class Event:
    def __init__(self, serial, low, high, effect, name):
        self.serial = serial
        self.low = low
        self.high = high
        self.effect = effect
        self.name = name

    def lo(self, phase):
        return self.low[phase] if isinstance(self.low, list) else self.low

    def hi(self, phase):
        return self.high[phase] if isinstance(self.high, list) else self.high

    def __repr__(self):
        return f"{self.name} at {self.lo(0):.1f} to {self.hi(0):.1f}"


class Uncertain(Exception):
    pass


EPSILON = 1e-6


def copy_state(state):
    fresh = dict(state)
    fresh["registers"] = dict(state["registers"])
    fresh["committed"] = dict(state["committed"])
    fresh["unknown"] = dict(state["unknown"])
    return fresh


# events from the resets and the core take effect somewhere in an interval, and the phase of apb_pclk is
# not known, so an access is evaluated for every sampled phase, setup time and order of the events that may
# fall on it. reads mask the bits that differ, and a write whose outcome differs is refused.
class ApbSide:

    def __init__(self, lanes, phases):
        self.state = reset_state(lanes)
        self.phases = phases
        self.events = []
        self.serial = 0

    def add(self, low, high, effect, name):
        self.serial += 1
        self.events.append(Event(self.serial, low, high, effect, name))

    def settle(self, setups):
        due = [event for event in self.events
               if all(event.hi(i) <= min(times) + EPSILON for i, times in enumerate(setups))]
        if not due:
            return
        due.sort(key=lambda event: (event.lo(0), event.serial))
        for event in due:
            event.effect(self.state)
        self.events = [event for event in self.events if event not in due]

    def _cases(self, phase, time, write, address, data, memo):
        done = [event for event in self.events if event.hi(phase) <= time + EPSILON]
        maybe = [event for event in self.events
                 if event not in done and event.lo(phase) <= time + EPSILON]
        later = [event for event in self.events if event not in done and event not in maybe]
        key = (tuple(event.serial for event in done), tuple(event.serial for event in maybe))
        if key in memo:
            return memo[key]
        base = copy_state(self.state)
        for event in sorted(done, key=lambda event: (event.lo(phase), event.serial)):
            event.effect(base)
        cases = []
        for count in range(len(maybe) + 1):
            for chosen in itertools.combinations(maybe, count):
                state = copy_state(base)
                for event in chosen:
                    event.effect(state)
                result = access(state, write, address, data)
                rest = [event for event in maybe if event not in chosen] + later
                for event in sorted(rest, key=lambda event: (event.lo(phase), event.serial)):
                    event.effect(state)
                cases.append((result, state))
        memo[key] = cases
        return cases

    # events that every outcome of a read at this time with the awaited value has seen
    def required(self, phase, time, address, value, mask):
        done = [event for event in self.events if event.hi(phase) <= time + EPSILON]
        maybe = [event for event in self.events
                 if event not in done and event.lo(phase) <= time + EPSILON]
        base = copy_state(self.state)
        for event in sorted(done, key=lambda event: (event.lo(phase), event.serial)):
            event.effect(base)
        needed = None
        for count in range(len(maybe) + 1):
            for chosen in itertools.combinations(maybe, count):
                state = copy_state(base)
                for event in chosen:
                    event.effect(state)
                error, data, _ = access(state, False, address, 0)
                if error or (data ^ value) & mask:
                    continue
                serials = {event.serial for event in chosen}
                needed = serials if needed is None else needed & serials
        return {event.serial for event in done} | (needed or set())

    # a poll that has ended proves the events that its last read needed
    def apply(self, serials):
        chosen = sorted((event for event in self.events if event.serial in serials),
                        key=lambda event: (event.lo(0), event.serial))
        for event in chosen:
            event.effect(self.state)
        self.events = [event for event in self.events if event.serial not in serials]

    def read_at(self, phase, time, address, memo):
        cases = self._cases(phase, time, False, address, 0, memo)
        return self._merge_read(cases, address)

    def _merge_read(self, cases, address):
        error = cases[0][0][0]
        if any(result[0] != error for result, state in cases):
            raise Uncertain(f"read of {address:03x} may or may not fail")
        if error:
            return 1, 0, 0
        value = cases[0][0][1]
        mask = 0xFFFFFFFF
        for result, state in cases:
            mask &= ~(result[1] ^ value) & ~state["unknown"].get(address, 0)
        return 0, value & mask, mask

    # with loose, a write may end with or without PSLVERR (error None) and leave staging bits unknown, as long
    # as every outcome leaves the same state otherwise once the pending events have taken effect
    def perform(self, setups, write, address, data, loose=False):
        self.settle(setups)
        memo = {}
        cases = []
        for phase, times in enumerate(setups):
            for time in times:
                cases.extend(self._cases(phase, time, write, address, data, memo))
        if not write:
            error, value, mask = self._merge_read(cases, address)
            return error, value, mask, None
        first_result, first_state = cases[0]
        if not loose:
            for result, state in cases:
                if result != first_result or state != first_state:
                    pending = [event for event in self.events]
                    raise Uncertain(f"write of {address:03x} depends on the timing of {pending}")
            error, value, command = access(self.state, write, address, data)
            return error, 0, 0, command
        differ = {}
        for result, state in cases:
            rest = {key: value for key, value in state.items() if key not in ("registers", "issued")}
            first_rest = {key: value for key, value in first_state.items() if key not in ("registers", "issued")}
            if rest != first_rest:
                raise Uncertain(f"write of {address:03x} leaves a state that depends on the timing of {self.events}")
            for register, value in state["registers"].items():
                bits = value ^ first_state["registers"][register]
                if bits:
                    differ[register] = differ.get(register, 0) | bits
        errors = {result[0] for result, state in cases}
        error, value, command = access(self.state, write, address, data)
        for register, bits in differ.items():
            self.state["unknown"][register] = self.state["unknown"].get(register, 0) | bits
        return (error if len(errors) == 1 else None), 0, 0, command
