#!/usr/bin/env python3
"""Metal-only ECO 2: the difference between the routed base and the resynthesized netlist, mapped onto spare cells."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco1_cones import WIDTH, Failure, Netlist, functions, net_name, read_libraries  # noqa: E402

MASK = (1 << WIDTH) - 1
SEEDS = 3
# ports held in functional mode
HELD = {"scan_en": 0, "test_mode": 0}
SPARE_KINDS = {
    "INVx2": "inv", "NAND2xp5": "nand", "NOR2xp33": "nor", "AND2x2": "and", "OR2x2": "or", "AO22x1": "ao22",
    "AOI22xp5": "aoi22", "OAI22xp5": "oai22", "BUFx4f": "buf", "SDFHx1": "flop",
}


# layout

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    masters = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        name = name.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    return places, masters


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", line)
        if match:
            chains.append({"header": match.groups(), "flops": []})
        elif line.startswith("  "):
            chains[-1]["flops"].append(line.strip())
        elif line and not line.startswith("#"):
            raise Failure(f"unparsed chain line: {line}")
    return chains


# simulation with registers keyed by name, so that a spare flop can stand for the new netlist's register

def simulate(netlist, compiled, order, seed, alias=None):
    alias = alias or {}
    values = {}
    for net in netlist.driver:
        origin = netlist.source(net)
        if origin is None:
            continue
        if origin == "const 0":
            values[net] = 0
        elif origin == "const 1":
            values[net] = MASK
        elif origin.startswith("port ") and origin[5:] in HELD:
            values[net] = MASK if HELD[origin[5:]] else 0
        elif origin.startswith("port apb_paddr"):
            # sparse address bits, so that low register words such as the ID are read often
            stream = random.Random(f"{seed} {origin}")
            values[net] = stream.getrandbits(WIDTH) & stream.getrandbits(WIDTH) & stream.getrandbits(WIDTH)
        else:
            kind, name, pin = (origin.split(" ") + [""])[:3]
            if kind == "pin" and netlist.kind(name) == "flop":
                # a flop's state, whichever output the netlist reads
                state = random.Random(f"{seed} state {alias.get(name, name)}").getrandbits(WIDTH)
                values[net] = (~state & MASK) if pin == "QN" else state
            else:
                values[net] = random.Random(f"{seed} {origin}").getrandbits(WIDTH)
    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = [values[pins[pin]] if pin in pins else 0 for pin in cell.inputs]
        for pin, function in compiled[master].items():
            if pin in pins:
                values[pins[pin]] = function(inputs, MASK)
    return values


def state_of(netlist, values, name):
    pins = netlist.instances[name][1]
    if "QN" in pins and pins["QN"] in values:
        return ~values[pins["QN"]] & MASK
    if "Q" in pins and pins["Q"] in values:
        return values[pins["Q"]]
    return None


def clock_gate(netlist, name):
    # the clock gate behind a flop's clock pin, past the tree's buffers and inverters, or None
    net = netlist.instances[name][1].get("CLK")
    while net is not None and net in netlist.driver:
        driver, pin = netlist.driver[net]
        if driver == "port":
            return None
        kind = netlist.kind(driver)
        if kind == "gate":
            return driver
        master, pins = netlist.instances[driver]
        if kind == "comb" and re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins.get("A")
            continue
        return None
    return None


def next_state(netlist, values, name, state=None):
    # D where the flop's clock gate is open, the held state where it is shut (scan enable held at 0)
    data = values[netlist.instances[name][1]["D"]]
    gate = clock_gate(netlist, name)
    if gate is None:
        return data
    enable = values[netlist.instances[gate][1]["ENA"]]
    held = state if state is not None else state_of(netlist, values, name)
    return (enable & data) | (~enable & held & MASK)


class AnyNetlist(Netlist):
    # a flat netlist as synthesis or the layout tool writes it, one instance a statement
    def read(self):
        text = Path(self.path).read_text()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise Failure(f"{self.path}: a flat netlist of one module is needed")
        body = text[text.index(";") + 1:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            bits = [""]
            if width:
                high, low = (int(part) for part in width[1:-1].split(":"))
                bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for name in names.split(","):
                for bit in bits:
                    (self.inputs if direction == "input" else self.outputs).append(name.strip() + bit)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for match in statement.finditer(body):
            master, name, pins_text = match.groups()
            if master in ("module", "wire", "input", "output", "assign", "endmodule"):
                continue
            pins = {}
            for pin, nets in connection.findall(pins_text):
                nets = nets.strip()
                if nets.startswith("{"):
                    bits = [net_name(part) for part in nets[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif nets:
                    pins[pin] = net_name(nets)
            self.instances[net_name(name)] = (master, pins)
        if not self.instances:
            raise Failure(f"{self.path}: no instance found")


class Side:
    def __init__(self, path, libs, cells=None):
        self.netlist = AnyNetlist(path)
        physical = [name for name, (master, _) in self.netlist.instances.items()
                    if re.match(r"(TAPCELL|FILLER|DECAP)", master)]
        for name in physical:
            del self.netlist.instances[name]
        self.libs = libs

    def bind(self, cells):
        self.netlist.bind(cells)
        self.functions = functions(self.netlist)
        self.order = self.netlist.order()
        self.flops = sorted(name for name in self.netlist.instances if self.netlist.kind(name) == "flop")

    def run(self, seed, alias=None):
        return simulate(self.netlist, self.functions, self.order, seed, alias)


def compared_outputs(netlist):
    # the scan outputs are added at layout and compared in functional mode only, where they are unused
    return [port for port in netlist.outputs if not port.startswith("scan_out")]


def signatures(values):
    found = defaultdict(list)
    for net, value in values.items():
        found[value].append((net, False))
        found[~value & MASK].append((net, True))
    return found


# the patch

class Patch:
    def __init__(self, base, places, masters):
        self.base = base
        self.places = places
        self.free = defaultdict(list)
        for name, master in masters.items():
            match = re.match(r"spare_(c\d+)_\w+$", name)
            kind = master.split("_ASAP7")[0]
            if match and kind in SPARE_KINDS:
                self.free[kind].append(name)
        self.used = {}
        self.operations = []
        self.new_nets = []
        self.gates = []

    def position(self, name):
        if name not in self.places:
            raise Failure(f"{name} has no place in the base layout")
        return self.places[name]

    def take(self, kind, near, purpose):
        # the free spare of the kind nearest to the point, by Manhattan distance
        candidates = self.free[kind]
        if not candidates:
            raise Failure(f"no free spare {kind} left for {purpose}")
        best = min(candidates, key=lambda name: (abs(self.places[name][0] - near[0]) +
                                                  abs(self.places[name][1] - near[1]), name))
        candidates.remove(best)
        distance = abs(self.places[best][0] - near[0]) + abs(self.places[best][1] - near[1])
        self.used[best] = (kind, purpose, distance)
        return best

    def net(self, name):
        self.new_nets.append(name)
        self.operations.append(f"net {name}")
        return name

    def connect(self, inst, pin, net):
        self.operations.append(f"connect {inst} {pin} {net}")

    def gate(self, kind, near, purpose, inputs, output):
        inst = self.take(kind, near, purpose)
        for pin, net in inputs.items():
            self.connect(inst, pin, net)
        if output is not None:
            self.connect(inst, "Y", output)
        self.gates.append(inst)
        return inst


def mean(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def apply_patch(netlist, operations):
    # the patched base as a netlist, for the check by simulation
    for operation in operations:
        words = operation.split(" ")
        if words[0] == "net":
            continue
        if words[0] == "connect":
            inst, pin, net = words[1:]
            netlist.instances[inst][1][pin] = net
        elif words[0] == "disconnect":
            inst, pin = words[1:]
            netlist.instances[inst][1].pop(pin, None)
        else:
            raise Failure(f"unknown operation {operation}")


def plan(arguments):
    base = Side(arguments.base, arguments.lib)
    new = Side(arguments.new, arguments.lib)
    masters = {master for side in (base, new) for master, _ in side.netlist.instances.values()}
    cells = read_libraries(arguments.lib, masters | {f"{kind}_ASAP7_75t_L" for kind in SPARE_KINDS})
    base.bind(cells)
    new.bind(cells)
    places, def_masters = read_def(arguments.base_def)
    report = []

    # the difference, register by register, from the same random states
    base_flops = [name for name in base.flops if not name.startswith("spare_")]
    common = sorted(set(base_flops) & set(new.flops))
    added = sorted(set(new.flops) - set(base.flops))
    dropped = sorted(set(base_flops) - set(new.flops))
    if dropped:
        raise Failure("registers of the base are missing from the new netlist: " + ", ".join(dropped[:10]))
    changed = set()
    runs = []
    for seed in range(SEEDS):
        values = (base.run(seed), new.run(seed))
        runs.append(values)
        for name in common:
            if next_state(base.netlist, values[0], name) != next_state(new.netlist, values[1], name):
                changed.add(name)
        for port in compared_outputs(new.netlist):
            if values[0].get(port) != values[1].get(port):
                raise Failure(f"output {port} differs, and the plan patches registers only")
    changed = sorted(changed)
    rows = [name for name in changed if name.startswith("u_refresh.g_row")]
    others = [name for name in changed if name not in rows]
    report += [f"registers compared: {len(common)}", f"registers added: {len(added)} ({', '.join(added)})",
               f"registers changed: {len(changed)}, {len(rows)} row register bits of the refresh engine, "
               f"others: {', '.join(others) or 'none'}"]
    flag_a = [name for name in added if ".a_sparse" in name]
    flag_b = [name for name in added if ".b_sparse" in name]
    if len(added) != 2 or len(flag_a) != 1 or len(flag_b) != 1:
        raise Failure(f"expected the two sparse flags as the only new registers, found {added}")
    flag_a, flag_b = flag_a[0], flag_b[0]
    if len(rows) != 240:
        raise Failure(f"expected the 240 row register bits to change, found {len(rows)}")

    values_base, values_new = runs[0]
    found = signatures(values_base)
    base_net = base.netlist
    new_net = new.netlist

    def equivalent(value, purpose):
        hits = found.get(value)
        if not hits:
            raise Failure(f"no net of the base carries {purpose}")
        positive = [hit for hit in hits if not hit[1]]
        return (positive or hits)[0]

    # flag of stage a: the new register's D reads the selected entry's visit count, leaves found in the base
    def cone_leaves(net, seen):
        value = values_new[net]
        if found.get(value) or found.get(~value & MASK):
            return [net]
        if net in seen:
            return []
        seen.add(net)
        driver, _ = new_net.driver[net]
        if driver == "port" or new_net.kind(driver) != "comb":
            raise Failure(f"the stage a flag reads {net}, which the base lacks")
        master, pins = new_net.instances[driver]
        leaves = []
        for pin in new_net.cells[master].inputs:
            leaves += cone_leaves(pins[pin], seen)
        return leaves

    sparse_in = values_new[new_net.instances[flag_a][1]["D"]]
    leaves = sorted(set(cone_leaves(new_net.instances[flag_a][1]["D"], set())))
    leaf_values = [values_new[leaf] for leaf in leaves]
    any_one = 0
    all_one = MASK
    for value in leaf_values:
        any_one |= value
        all_one &= value
    if (~any_one & MASK) == sparse_in:
        wanted = leaf_values
    elif all_one == sparse_in:
        wanted = [~value & MASK for value in leaf_values]
    else:
        raise Failure(f"the stage a flag is neither a NOR nor an AND of {leaves}")
    entry_bits = []
    for leaf, value in zip(leaves, wanted):
        hits = [hit for hit in found.get(value, []) if not hit[1]]
        if not hits:
            raise Failure(f"no net of the base carries the entry bit of {leaf}")
        entry_bits.append((sorted(hits)[0][0], value))
    if len(entry_bits) != 8:
        raise Failure(f"the stage a flag reads {len(entry_bits)} entry bits, not 8: {leaves}")
    report.append("stage a flag: NOR of " + ", ".join(net for net, _ in entry_bits))

    gate_a = clock_gate(new_net, flag_a)
    enable_a, inverted = equivalent(values_new[new_net.instances[gate_a][1]["ENA"]], "stage a's clock gate enable")
    if inverted:
        raise Failure("stage a's enable is found only inverted")
    report.append(f"stage a enable: {enable_a}")
    if clock_gate(new_net, flag_b) is not None:
        raise Failure("the stage b flag is expected on the ungated clock")

    # the row registers' data: the reset branch that their data gates read, moved onto the forced net
    flag_b_state = random.Random(f"0 state {flag_b}").getrandbits(WIDTH)
    data_gates = defaultdict(set)
    def through_buffers(net):
        # the logic gate behind a net, past repair's buffers, and every register that it reaches
        while True:
            driver, _ = base_net.driver[net]
            master, pins = base_net.instances[driver]
            if re.match(r"(BUF|HB)", master):
                net = pins["A"]
                continue
            return driver

    def reached(net, found_registers):
        for load, pin in base_net.loads[net]:
            master, pins = base_net.instances[load]
            if re.match(r"(BUF|HB)", master):
                reached(pins["Y"], found_registers)
            else:
                found_registers.add(load if pin == "D" else f"{load}/{pin}")
        return found_registers

    for name in rows:
        data_gates[through_buffers(base_net.instances[name][1]["D"])].add(name)
    branches = defaultdict(list)
    reset_low = state_of(base_net, values_base, arguments.reset_register)
    if reset_low is None:
        raise Failure(f"no register {arguments.reset_register} in the base")
    reset_high = ~reset_low & MASK
    def cone_pins(gate, depth, stop=lambda net: False):
        # input pins of the gate and of the logic behind it, a few levels deep
        found_pins = []
        stack = [(gate, 0)]
        seen = set()
        while stack:
            name, level = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = base_net.instances[name]
            for pin in base_net.cells[master].inputs:
                net = pins[pin]
                found_pins.append((name, pin, net))
                driver, _ = base_net.driver.get(net, ("port", None))
                if level + 1 < depth and driver != "port" and base_net.kind(driver) == "comb" and not stop(net):
                    stack.append((driver, level + 1))
        return found_pins

    def fanout_nets(gate):
        # every net that the gate reaches through logic
        reached_nets = set()
        stack = [base_net.instances[gate][1]["Y"]]
        while stack:
            net = stack.pop()
            if net in reached_nets:
                continue
            reached_nets.add(net)
            for load, _ in base_net.loads.get(net, []):
                if load != "port" and base_net.kind(load) == "comb":
                    stack += [other for pin, other in base_net.instances[load][1].items()
                              if pin in base_net.cells[base_net.instances[load][0]].outputs]
        return reached_nets

    def evaluate_with(values, gate, overrides, gates, memo=None):
        memo = {} if memo is None else memo
        if gate in memo:
            return memo[gate]
        master, pins = base_net.instances[gate]
        inputs = []
        for pin in base_net.cells[master].inputs:
            net = pins[pin]
            driver, _ = base_net.driver.get(net, ("port", None))
            if (gate, pin) in overrides:
                inputs.append(overrides[(gate, pin)])
            elif driver != "port" and driver in gates:
                inputs.append(evaluate_with(values, driver, overrides, gates, memo))
            else:
                inputs.append(values[net])
        memo[gate] = base.functions[master]["Y"](inputs, MASK)
        return memo[gate]

    def evaluate(gate, overrides, memo):
        # the gate's output with some input pins given other values
        if gate in memo:
            return memo[gate]
        master, pins = base_net.instances[gate]
        inputs = []
        for pin in base_net.cells[master].inputs:
            net = pins[pin]
            if (gate, pin) in overrides:
                inputs.append(overrides[(gate, pin)])
                continue
            driver, _ = base_net.driver.get(net, ("port", None))
            if driver != "port" and driver in involved:
                inputs.append(evaluate(driver, overrides, memo))
            else:
                inputs.append(values_base[net])
        memo[gate] = base.functions[master]["Y"](inputs, MASK)
        return memo[gate]

    for gate in sorted(data_gates):
        output = base_net.instances[gate][1]["Y"]
        loads = reached(output, set())
        if loads != data_gates[gate]:
            raise Failure(f"{gate} drives more than row registers: {sorted(loads - data_gates[gate])[:4]}")
        wanted = {name: next_state(new_net, values_new, name) for name in data_gates[gate]}
        cone = cone_pins(gate, 4, lambda net: values_base[net] in (reset_low, reset_high))
        involved = {name for name, _, _ in cone}
        overrides = {}
        for name, pin, net in cone:
            if values_base[net] == reset_low:
                overrides[(name, pin)] = (values_base[net] & ~flag_b_state & MASK, net, "low")
            elif values_base[net] == reset_high:
                overrides[(name, pin)] = (values_base[net] | flag_b_state, net, "high")
        if not overrides:
            raise Failure(f"no reset net lies behind {gate}")
        result = evaluate(gate, {key: value[0] for key, value in overrides.items()}, {})
        for name in data_gates[gate]:
            gate_of = clock_gate(base_net, name)
            enable = values_base[base_net.instances[gate_of][1]["ENA"]] if gate_of else MASK
            if (result ^ wanted[name]) & enable:
                raise Failure(f"the force on the reset nets behind {gate} does not give {name}'s new data")
        for key, (_, net, polarity) in overrides.items():
            if key not in branches[(net, polarity)]:
                branches[(net, polarity)].append(key)
    for (branch, polarity), pins in sorted(branches.items()):
        moving = set(pins)
        staying = sorted(f"{load}/{pin}" for load, pin in base_net.loads[branch] if (load, pin) not in moving)
        report.append(f"reset branch {branch} (active {polarity}): {len(base_net.loads[branch])} loads, "
                      f"{len(pins)} data pins of row data gates move to its forced net, {len(staying)} stay")
        report += [f"  stays: {item}" for item in staying]

    # the version bit and any other changed register: one input pin of its data logic ORed with a net of the base
    extra = []
    for name in others:
        d_net = base_net.instances[name][1]["D"]
        top = through_buffers(d_net)
        cone = cone_pins(top, 2)
        involved = {gate for gate, _, _ in cone}
        gate_of = clock_gate(base_net, name)
        choice = None
        for gate, pin, net in cone:
            downstream = fanout_nets(gate)
            for candidate in sorted(base_net.driver):
                if candidate in downstream or candidate == net or candidate.startswith("spare_"):
                    continue
                fits = True
                useful = False
                for values in runs:
                    patched_value = values[0][net] | values[0][candidate]
                    saved = values_base
                    result = evaluate_with(values[0], top, {(gate, pin): patched_value}, involved)
                    enable = values[0][base_net.instances[gate_of][1]["ENA"]] if gate_of else MASK
                    held = state_of(base_net, values[0], name)
                    if ((enable & result) | (~enable & held & MASK)) != next_state(new_net, values[1], name):
                        fits = False
                        break
                    useful = useful or bool(values[0][candidate] & ~values[0][net] & MASK)
                if fits and useful:
                    choice = (gate, pin, net, candidate)
                    break
            if choice:
                break
        if choice is None:
            raise Failure(f"{name} needs more than one gate")
        extra.append((name,) + choice)
        report.append(f"{name}: pin {choice[0]}/{choice[1]} takes {choice[2]} OR {choice[3]}")

    # spare cells by kind and distance
    patch = Patch(base, places, def_masters)
    stage_a = mean(places[name] for name in base_net.instances if name.startswith("u_refresh.a_index"))
    flop_a = patch.take("SDFHx1", stage_a, "stage a flag")
    flop_b = patch.take("SDFHx1", mean([places[flop_a]] + [places[gate] for gate in data_gates]), "stage b flag")

    def driver_place(net):
        driver, _ = base_net.driver[net]
        return places[driver] if driver != "port" else places[flop_a]

    # NOR of the eight entry bits: four NOR2, two NAND2, one NOR2
    pairs = [entry_bits[index:index + 2] for index in range(0, 8, 2)]
    firsts = []
    for index, pair in enumerate(pairs):
        out = patch.net(f"eco2_entry_zero_{index}")
        near = mean([driver_place(net) for net, _ in pair] + [places[flop_a]])
        patch.gate("NOR2xp33", near, "entry bits zero", {"A": pair[0][0], "B": pair[1][0]}, out)
        firsts.append(out)
    seconds = []
    for index in range(2):
        out = patch.net(f"eco2_entry_any_{index}")
        patch.gate("NAND2xp5", places[flop_a], "entry bits zero", {"A": firsts[2 * index], "B": firsts[2 * index + 1]},
                   out)
        seconds.append(out)
    sparse = patch.net("eco2_sparse")
    patch.gate("NOR2xp33", places[flop_a], "visit count below 4", {"A": seconds[0], "B": seconds[1]}, sparse)

    # stage a flag held with stage a: D = enable ? sparse : flag
    enable_low = patch.net("eco2_stage_a_hold")
    patch.gate("INVx2", places[flop_a], "stage a hold", {"A": enable_a}, enable_low)
    flag_a_low = patch.net("eco2_flag_a_n")
    flag_a_high = patch.net("eco2_flag_a")
    flag_a_next = patch.net("eco2_flag_a_next")
    patch.connect(flop_a, "QN", flag_a_low)
    patch.gate("INVx2", places[flop_a], "stage a flag", {"A": flag_a_low}, flag_a_high)
    patch.gate("AO22x1", places[flop_a], "stage a flag hold", {"A1": enable_a, "A2": sparse, "B1": enable_low,
                                                               "B2": flag_a_high}, flag_a_next)
    patch.connect(flop_a, "D", flag_a_next)

    # stage b flag follows in every cycle; the force is the branch ANDed with its inverse
    flag_b_low = patch.net("eco2_flag_b_n")
    patch.connect(flop_b, "D", flag_a_high)
    patch.connect(flop_b, "QN", flag_b_low)
    # one forced net for each polarity of the reset: reset_n AND NOT flag, and its inverse
    moving = defaultdict(list)
    for (branch, polarity), pins in sorted(branches.items()):
        moving[polarity] += pins
    source = min((net for net, polarity in branches if polarity == "low"),
                 key=lambda net: (-len(branches[(net, "low")]), net))
    for polarity, kind in (("low", "AND2x2"), ("high", "NAND2xp5")):
        if not moving[polarity]:
            continue
        forced = patch.net(f"eco2_row_data_reset_{polarity}")
        patch.gate(kind, mean(places[gate] for gate, _ in moving[polarity]), f"row data force, reset active {polarity}",
                   {"A": source, "B": flag_b_low}, forced)
        for gate, pin in moving[polarity]:
            patch.operations.append(f"connect {gate} {pin} {forced}")

    for name, gate, pin, net, candidate in extra:
        out = patch.net(f"eco2_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}")
        patch.gate("OR2x2", places[gate], f"{name} data", {"A": net, "B": candidate}, out)
        patch.operations.append(f"connect {gate} {pin} {out}")

    # each used spare flop joins the nearest chain of its clock ahead of the nearest member, scan enable from it
    chains = read_chains(arguments.chains)
    for flop in (flop_a, flop_b):
        here = places[flop]
        best = None
        for chain in chains:
            if chain["header"][1] != "core_clk":
                continue
            for position, member in enumerate(chain["flops"]):
                member = member.replace("\\", "")
                gap = abs(places[member][0] - here[0]) + abs(places[member][1] - here[1])
                if best is None or gap < best[0]:
                    best = (gap, chain, position, member)
        gap, chain, position, member = best
        member_pins = base_net.instances[member][1]
        scan_out = flag_a_low if flop == flop_a else flag_b_low
        patch.connect(flop, "SE", member_pins["SE"])

        # the spare flop's clock comes from another branch of the tree than its neighbours' on the chain, so each
        # of its two scan hops goes through a spare buffer for hold, as the flow's repair keeps 10 ps
        hop_in = patch.net(f"eco2_scan_in_{flop}")
        patch.gate("BUFx4f", places[flop], f"scan hold before {flop}", {"A": member_pins["SI"]}, hop_in)
        patch.connect(flop, "SI", hop_in)
        hop_out = patch.net(f"eco2_scan_out_{flop}")
        patch.gate("BUFx4f", mean([places[flop], places[member]]), f"scan hold after {flop}", {"A": scan_out}, hop_out)
        patch.connect(member, "SI", hop_out)
        chain["flops"].insert(position, flop)
        report.append(f"{flop} stitched into chain {chain['header'][0]} ahead of {member} ({gap:.1f} um)")

    # the patched base against the new netlist, register by register
    Path(arguments.operations).write_text("# generated by flow/eco2_plan.py\n" + "\n".join(patch.operations) + "\n")
    touched = set()
    for operation in patch.operations:
        words = operation.split(" ")
        if words[0] == "connect":
            touched.add(words[3])
            old = base_net.instances[words[1]][1].get(words[2])
            if old:
                touched.add(old)
    apply_patch(base_net, patch.operations)
    base_net.bind(cells)
    base.functions = functions(base_net)
    base.order = base_net.order()
    alias = {flop_a: flag_a, flop_b: flag_b}
    mismatches = []
    for seed in range(SEEDS):
        patched = base.run(seed, alias)
        reference = new.run(seed)
        for name in common + [flop_a, flop_b]:
            target = alias.get(name, name)
            if next_state(base_net, patched, name) != next_state(new_net, reference, target):
                mismatches.append(name)
        for port in compared_outputs(new_net):
            if patched.get(port) != reference.get(port):
                mismatches.append(port)
    if mismatches:
        raise Failure(f"the patched base differs from the new netlist at {sorted(set(mismatches))[:10]}")
    report.append(f"check: the patched base equals the new netlist at every register and output over {SEEDS} runs of "
                  f"{WIDTH} random states")

    report.append(f"spares used: {len(patch.used)}")
    for name, (kind, purpose, distance) in sorted(patch.used.items()):
        report.append(f"  {name} {kind} for {purpose}, {distance:.1f} um from its place")
    report.append(f"operations: {len(patch.operations)}, nets whose pins change: {len(touched)}")

    Path(arguments.operations).write_text("# generated by flow/eco2_plan.py\n" + "\n".join(patch.operations) + "\n")
    with open(arguments.chains_out, "w") as stream:
        stream.write("# generated by flow/eco2_plan.py: chains in shift order, each flop drives the next from QN\n")
        for chain in chains:
            index, clock, scan_in, scan_out, _ = chain["header"]
            stream.write(f"chain {index} clock {clock} in {scan_in} out {scan_out} length {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                stream.write(f"  {flop}\n")
    Path(arguments.report).write_text("# generated by flow/eco2_plan.py\n" + "\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--reset-register", required=True, help="the core reset synchronizer's output register")
    parser.add_argument("--operations", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        plan(arguments)
    except Failure as failure:
        print(f"eco2 plan: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
