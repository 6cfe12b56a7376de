#!/usr/bin/env python3
"""Registers that a functional ECO changes, their fan-in cones in the new netlist, and the gates freed in the old one."""

import argparse
import gzip
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 8192
ROUNDS = 4


class Failure(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = {}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def group_body(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise Failure("unbalanced braces in a liberty file")


def top_level(body):
    # the group's own attributes, with nested groups cut out
    inner = body[body.index("{") + 1:-1]
    flat = []
    depth = 0
    for char in inner:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    return "".join(flat)


def read_libraries(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        macro = "fakeram" in Path(path).name
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            own = top_level(body)
            if macro:
                kind = "macro"
            elif name.startswith("TIE"):
                kind = "tie"
            elif "clock_gating_integrated_cell" in own:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) or "statetable" in body:
                kind = "flop"
            else:
                kind = "comb"
            cell = Cell(name, kind)
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                attributes = top_level(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                if not direction or direction.group(1) == "internal":
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                else:
                    cell.inputs.append(pin.group(2))
            if name.startswith("TIEHI"):
                cell.outputs = {pin: "1" for pin in cell.outputs}
            elif name.startswith("TIELO"):
                cell.outputs = {pin: "0" for pin in cell.outputs}
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure(f"no liberty view of {', '.join(missing)}")
    return cells


# a liberty function becomes a Python expression on integers used as bit vectors
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + "|".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + "^".join(terms) + ")" if len(terms) > 1 else terms[0]

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "(" + "&".join(terms) + ")" if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()}&M)"
        term = primary()
        while peek() == "'":
            take()
            term = f"(~{term}&M)"
        return term

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"unparsed function: {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in pins:
            raise Failure(f"function {text} names {token}, not an input")
        return f"v[{pins.index(token)}]"

    source = either()
    if position != len(tokens):
        raise Failure(f"unparsed function: {text}")
    return eval(f"lambda v, M: {source}")


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read()

    def read(self):
        text = Path(self.path).read_text()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise Failure(f"{self.path}: a flat netlist of one module is needed")
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            bits = [""]
            if width:
                high, low = (int(part) for part in width[1:-1].split(":"))
                bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for name in names.split(","):
                for bit in bits:
                    (self.inputs if direction == "input" else self.outputs).append(name.strip() + bit)
        statement = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($\n(.*?)^  \);$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "wire", "input", "output"):
                continue
            pins = {}
            for pin, nets in connection.findall(body):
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

    def bind(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        raise Failure(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise Failure(f"{self.path}: {name} ({master}) has no pin {pin}")

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    # the net's origin at the edge of the combinational logic, or None inside it
    def source(self, net):
        if net not in self.driver:
            raise Failure(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if name == "port":
            return f"port {pin}"
        kind = self.kind(name)
        if kind in ("flop", "gate", "macro"):
            return f"pin {name} {pin}"
        if kind == "tie":
            return "const " + self.cells[self.instances[name][0]].outputs[pin.split("[")[0]]
        return None

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) in ("flop", "gate", "macro"):
                for pin, net in pins.items():
                    if pin.split("[")[0] in self.cells[master].inputs:
                        points[f"pin {name} {pin}"] = net
        for port in self.outputs:
            points[f"port {port}"] = port
        return points

    # combinational gates in an order in which every input is known before it is read
    def order(self):
        gates = [name for name in self.instances if self.kind(name) == "comb"]
        pending = {}
        readers = defaultdict(list)
        for name in gates:
            master, pins = self.instances[name]
            inner = {net for pin, net in pins.items() if pin in self.cells[master].inputs and self.source(net) is None}
            pending[name] = len(inner)
            for net in inner:
                readers[net].append(name)
        ready = [name for name in gates if pending[name] == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            master, pins = self.instances[name]
            for pin in self.cells[master].outputs:
                for reader in readers.get(pins.get(pin), []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if len(ordered) != len(gates):
            raise Failure(f"{self.path}: {len(gates) - len(ordered)} gates lie on combinational loops")
        return ordered

    def cone(self, net):
        gates = set()
        sources = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            origin = self.source(net)
            if origin is not None:
                sources.add(origin)
                if origin.startswith("const"):
                    gates.add(self.driver[net][0])
                continue
            name = self.driver[net][0]
            gates.add(name)
            master, pins = self.instances[name]
            for pin in self.cells[master].inputs:
                if pin in pins:
                    stack.append(pins[pin])
        return gates, sources


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def functions(netlist):
    compiled = {}
    for master, _ in netlist.instances.values():
        cell = netlist.cells[master]
        if cell.kind == "comb" and master not in compiled:
            if None in cell.outputs.values():
                raise Failure(f"{master} has an output without a function")
            compiled[master] = {pin: compile_function(function, cell.inputs) for pin, function in cell.outputs.items()}
    return compiled


def simulate(netlist, compiled, order, seed):
    mask = (1 << WIDTH) - 1
    values = {}
    for net in netlist.driver:
        origin = netlist.source(net)
        if origin is None:
            continue
        if origin == "const 0":
            values[net] = 0
        elif origin == "const 1":
            values[net] = mask
        else:
            values[net] = random.Random(f"{seed} {origin}").getrandbits(WIDTH)
    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = [values[pins[pin]] if pin in pins else 0 for pin in cell.inputs]
        for pin, function in compiled[master].items():
            if pin in pins:
                values[pins[pin]] = function(inputs, mask)
    return values


# proof of the endpoints that simulation did not tell apart

def prove_by_command(arguments, common, differing):
    command = shlex.split(arguments.proof) + ["--old", arguments.old, "--new", arguments.new, "--work", arguments.work,
                                              "--lib", *arguments.lib]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"the proof ended without a verdict: {result.stderr.strip()}")
    found = set(result.stdout.splitlines())
    if found - set(common) or differing - found:
        raise Failure("the proof and the simulation disagree on " +
                      ", ".join(sorted((found - set(common)) | (differing - found))[:10]))
    return sorted(found - differing)


# the patch

def register_of(point):
    kind, name, pin = point.split(" ")
    return name


def sweep(netlist, registers):
    loads = {net: len(readers) for net, readers in netlist.loads.items()}
    queue = []
    for register in registers:
        net = netlist.instances[register][1]["D"]
        loads[net] -= 1
        queue.append(net)
    freed = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name == "port" or name in freed or netlist.kind(name) not in ("comb", "tie"):
            continue
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if any(loads.get(pins[pin], 0) > 0 for pin in cell.outputs if pin in pins):
            continue
        freed.add(name)
        for pin in cell.inputs:
            if pin in pins:
                loads[pins[pin]] -= 1
                queue.append(pins[pin])
    return freed


def quote(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\\"{};]", text) else text


def plan(arguments):
    old = {"netlist": Netlist(arguments.old)}
    new = {"netlist": Netlist(arguments.new)}
    masters = {master for side in (old, new) for master, _ in side["netlist"].instances.values()}
    cells = read_libraries(arguments.lib, masters)
    for side in (old, new):
        netlist = side["netlist"]
        netlist.bind(cells)
        side["functions"] = functions(netlist)
        side["order"] = netlist.order()
        side["points"] = netlist.endpoints()

    # endpoints by name; a register's pins stand for the register
    added = sorted(set(new["points"]) - set(old["points"]))
    dropped = sorted(set(old["points"]) - set(new["points"]))
    common = sorted(set(old["points"]) & set(new["points"]))
    if dropped:
        raise Failure("endpoints of the frozen netlist are missing from the new one: " + ", ".join(dropped[:10]))

    # what differs under random stimulus, then a proof of the rest
    differing = set()
    for round_number in range(ROUNDS):
        values = [simulate(side["netlist"], side["functions"], side["order"], round_number) for side in (old, new)]
        for point in common:
            if values[0][old["points"][point]] != values[1][new["points"][point]]:
                differing.add(point)
    proved_different = prove_by_command(arguments, common, differing)
    differing |= set(proved_different)

    # a cone that reads a signal of the new netlist alone changes in structure. One that reads other signals of
    # both netlists but was proved equal is left as it stands, because synthesis also moves redundant inputs.
    old_sources = {origin for net in old["netlist"].driver for origin in [old["netlist"].source(net)] if origin}
    structural = set()
    reshaped = set()
    for point in common:
        if point in differing:
            continue
        before = old["netlist"].cone(old["points"][point])[1]
        after = new["netlist"].cone(new["points"][point])[1]
        if after - old_sources:
            structural.add(point)
        elif before != after:
            reshaped.add(point)

    new_netlist = new["netlist"]
    old_netlist = old["netlist"]
    changed = {}
    for point in added:
        name = register_of(point)
        if point.startswith("pin ") and new_netlist.kind(name) == "flop":
            changed[name] = "added"
        else:
            raise Failure(f"new endpoint {point} is not a register's pin")
    for point in sorted(differing | structural):
        name = register_of(point) if point.startswith("pin ") else None
        if name is None or new_netlist.kind(name) != "flop" or not point.endswith(" D"):
            raise Failure(f"{point} changed, and only a register's data input can be patched")
        changed.setdefault(name, "changed")

    # the new cones, copied once where they overlap
    cones = {name: new_netlist.cone(new_netlist.instances[name][1]["D"]) for name in sorted(changed)}
    copied = set().union(*(gates for gates, _ in cones.values())) if cones else set()
    freed = sweep(old_netlist, [name for name, status in changed.items() if status == "changed"])

    lines = [f"changed registers: {len(changed)}",
             f"{'register':56} {'status':8} {'reason':19} {'cone':>5} {'shared':>6}"]
    for name in sorted(changed):
        gates = cones[name][0]
        shared = sum(1 for gate in gates if any(gate in cones[other][0] for other in cones if other != name))
        reason = "new register"
        if f"pin {name} D" in structural:
            reason = "reads new signals"
        elif f"pin {name} D" in differing:
            reason = "next state differs"
        lines.append(f"{name:56} {changed[name]:8} {reason:19} {len(gates):5d} {shared:6d}")
    flops = sum(1 for status in changed.values() if status == "added")
    lines.append(f"cells added: {len(copied) + flops} ({len(copied)} cone gates, {flops} scan flops)")
    lines.append(f"gates freed in the old cones: {len(freed)} (before the buffers and hold cells of the layout)")
    lines.append(f"endpoints compared: {len(common)}, {len(differing)} differ in function "
                 f"({len(proved_different)} found only by the proof), {len(structural)} read new signals, "
                 f"{len(reshaped)} read other signals but were proved equal and stay")
    Path(arguments.plan).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.plan).write_text("# generated by flow/eco1_cones.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    if not arguments.patch:
        return 0

    # cells and connections for the layout script; new nets take the prefix and lose their brackets
    net_names = {}

    def new_net(net):
        if net not in net_names:
            name = arguments.prefix + re.sub(r"[\[\]]", "_", net)
            while name in net_names.values():
                name += "_"
            net_names[net] = name
        return quote(net_names[net])

    records = [f"# generated by flow/eco1_cones.py from {arguments.old} and {arguments.new}"]
    for name in sorted(changed):
        master, pins = new_netlist.instances[name]
        if new_netlist.source(pins["D"]) is not None:
            raise Failure(f"{name}: D is driven straight from {new_netlist.source(pins['D'])}, which the patch "
                          "does not handle")
        if changed[name] == "added":
            clock = pins["CLK"]
            neighbours = sorted(reader for reader, pin in new_netlist.loads[clock]
                                if pin == "CLK" and reader in old_netlist.instances and reader not in changed)
            if not neighbours:
                raise Failure(f"{name}: no register of the frozen netlist shares its clock net {clock}")
            records.append(" ".join(["register", quote(name), "added", master, new_net(pins["D"])] +
                                    [quote(reader) for reader in neighbours]))
        else:
            if old_netlist.source(old_netlist.instances[name][1]["CLK"]) != new_netlist.source(pins["CLK"]):
                raise Failure(f"{name}: its clock changed, which the patch does not handle")
            records.append(" ".join(["register", quote(name), "changed", master, new_net(pins["D"])]))
    origins = set().union(*(origin for _, origin in cones.values())) if cones else set()
    for net in sorted(new_netlist.driver):
        origin = new_netlist.source(net)
        if origin in origins and not origin.startswith("const"):
            records.append(" ".join(["source", new_net(net)] + [quote(word) for word in origin.split(" ")]))
    for gate in sorted(copied):
        master, pins = new_netlist.instances[gate]
        connections = " ".join(f"{pin} {new_net(net)}" for pin, net in sorted(pins.items()))
        records.append(" ".join(["cell", quote(arguments.prefix + gate), master, "{" + connections + "}"]))
    Path(arguments.patch).write_text("\n".join(records) + "\n")
    return 0


# the report of the layout stages

def def_components(path):
    components = {}
    with open_text(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component: {entry.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[1]] = (words[2], place.groups()[1:] if place else None)
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")
    return components


def timing_table(before, after):
    rows = {}
    for column, path in enumerate((before, after)):
        if not path or not Path(path).exists():
            continue
        for line in Path(path).read_text().splitlines():
            scene = re.match(r"^\S+ (\w+): setup ([-\d.]+) ps, hold ([-\d.]+) ps$", line)
            if scene:
                rows.setdefault(scene.group(1), [["-", "-"], ["-", "-"]])[column] = [scene.group(2), scene.group(3)]
    return rows


def report(arguments):
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    start = def_components(arguments.start_def)
    final = def_components(arguments.final_def)
    logic_start = {name: value for name, value in start.items() if not physical.match(value[0])}
    logic_final = {name: value for name, value in final.items() if not physical.match(value[0])}
    added = sorted(set(logic_final) - set(logic_start))
    removed = sorted(set(logic_start) - set(logic_final))
    kept = set(logic_start) & set(logic_final)
    resized = sorted(name for name in kept if logic_start[name][0] != logic_final[name][0])
    moved = sorted(name for name in kept if logic_start[name][1] != logic_final[name][1])

    layout = Path(arguments.layout).read_text().splitlines()
    patch_added = [line.split()[1] for line in layout if line.startswith("added ")]
    chains = [line.split()[1:] for line in layout if line.startswith("chain ")]
    figures = dict(line.split()[:2] for line in layout if re.match(r"^(rerouted|markers|moved) ", line))
    repair = Path(arguments.repair).read_text().splitlines()
    repair_rerouted = next((re.search(r"(\d+) nets rerouted", line).group(1) for line in repair
                            if "nets rerouted" in line), "0")

    plan_lines = [line for line in Path(arguments.plan).read_text().splitlines() if not line.startswith("#")]
    lines = ["# generated by flow/eco1_cones.py", "", "ECO 1 on the routed database of release 1.0", ""]
    lines += plan_lines + [""]
    lines.append(f"{'stage':10} {'added':>6} {'removed':>8} {'resized':>8} {'moved':>6} {'rerouted':>9}")
    lines.append(f"{'patch':10} {len(patch_added):6d} {sum(1 for line in layout if line.startswith('removed ')):8d} "
                 f"{0:8d} {int(figures.get('moved', 0)):6d} {int(figures.get('rerouted', 0)):9d}")
    lines.append(f"{'repair':10} {'':>6} {'':>8} {'':>8} {'':>6} {int(repair_rerouted):9d}")
    lines.append(f"{'total':10} {len(added):6d} {len(removed):8d} {len(resized):8d} {len(moved):6d}")
    lines.append(f"router markers after the patch: {figures.get('markers', '-')}")
    lines.append("")
    lines.append(f"{'chain':6} {'clock':9} {'before':>7} {'after':>6}")
    for index, clock, before, after in chains:
        lines.append(f"{index:6} {clock:9} {before:>7} {after:>6}")
    lines.append("")
    lines.append(f"{'scene':11} {'setup before':>13} {'hold before':>12} {'setup after':>12} {'hold after':>11}  (ps)")
    # where the repair found nothing to fix, its database is the patch's, and an older after-report is stale
    timing_after = arguments.timing_before if "changed 0" in repair else arguments.timing_after
    for scene, ((setup_before, hold_before), (setup_after, hold_after)) in \
            timing_table(arguments.timing_before, timing_after).items():
        lines.append(f"{scene:11} {setup_before:>13} {hold_before:>12} {setup_after:>12} {hold_after:>11}")
    lines += [line for line in repair if line.startswith("eco:")]
    lines.append("")
    lines += [f"added {name} {final[name][0]}" for name in added]
    lines += [f"removed {name} {start[name][0]}" for name in removed]
    lines += [f"resized {name} {start[name][0]} {final[name][0]}" for name in resized]
    lines += [f"moved {name}" for name in moved]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not re.match(r"^(added|removed|resized|moved) ", line)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("plan", help="changed registers, cone sizes and, with --patch, the patch records")
    compare.add_argument("--old", required=True, help="netlist of the routed database")
    compare.add_argument("--new", required=True, help="netlist of the changed RTL")
    compare.add_argument("--lib", nargs="+", required=True)
    compare.add_argument("--prefix", default="eco1_")
    compare.add_argument("--work", required=True, help="folder of the proof's files")
    compare.add_argument("--plan", required=True)
    compare.add_argument("--patch")
    compare.add_argument("--proof", required=True, help="command that lists the register data inputs that differ")
    compare.set_defaults(run=plan)

    summary = commands.add_parser("report", help="what the patch and the repair changed in the layout")
    summary.add_argument("--plan", required=True)
    summary.add_argument("--layout", required=True, help="record of the patch stage")
    summary.add_argument("--repair", required=True, help="verdict of the repair stage")
    summary.add_argument("--start-def", required=True)
    summary.add_argument("--final-def", required=True)
    summary.add_argument("--timing-before", required=True)
    summary.add_argument("--timing-after")
    summary.add_argument("--out", required=True)
    summary.set_defaults(run=report)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"eco1 cones: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
