#!/usr/bin/env python3
"""Two slices side by side with their neighbor links joined: the top netlists and the floorplan of the pair."""

import argparse
import re
import sys
from pathlib import Path

# each link: the driving slice and pin, the receiving slice and pin, and the top net's name
LINKS = (
    ("W", "nbe_tx", "E", "nbw_rx", "west_to_east"),
    ("E", "nbw_tx", "W", "nbe_rx", "east_to_west"),
)
CLOCK = "core_clk"
TOP = "slice_pair"


def fail(message):
    sys.exit(f"link_pair: {message}")


def read_macro(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {cell} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"\bUSE (\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", pin_body)
        if not direction:
            fail(f"{path}: pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    return float(size.group(1)), float(size.group(2)), pins


def group_ports(pins):
    """{base: (direction, width or None)} from bit-level pin names."""
    ports = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        known = ports.setdefault(base, [direction, set()])
        if known[0] != direction:
            fail(f"bus {base} mixes directions")
        if index is not None:
            known[1].add(index)
    grouped = {}
    for base, (direction, indices) in sorted(ports.items()):
        if indices and indices != set(range(len(indices))):
            fail(f"bus {base} has gaps in its bits")
        grouped[base] = (direction, len(indices) if indices else None)
    return grouped


def check_links(ports):
    for driver_side, driver_pin, load_side, load_pin, net in LINKS:
        for pin, direction in ((driver_pin, "output"), (load_pin, "input")):
            if pin not in ports or ports[pin][0] != direction:
                fail(f"the slice has no {direction} bus {pin}")
        if ports[driver_pin][1] != ports[load_pin][1]:
            fail(f"{driver_pin} and {load_pin} differ in width")
    if CLOCK not in ports or ports[CLOCK][1] is not None:
        fail(f"the slice has no scalar port {CLOCK}")


def write_top(path, module, ports):
    connections = {side: {} for side in ("W", "E")}
    wires = []
    for driver_side, driver_pin, load_side, load_pin, net in LINKS:
        connections[driver_side][driver_pin] = net
        connections[load_side][load_pin] = net
        wires.append(f"  wire [{ports[driver_pin][1] - 1}:0] {net};")
    connections["W"][CLOCK] = connections["E"][CLOCK] = CLOCK

    declarations = [f"  input {CLOCK};"]
    for side in ("W", "E"):
        for base, (direction, width) in ports.items():
            if base in connections[side]:
                continue
            name = f"{side}_{base}"
            connections[side][base] = name
            bus = f" [{width - 1}:0]" if width else ""
            declarations.append(f"  {direction}{bus} {name};")
    names = [line.split()[-1].rstrip(";") for line in declarations]

    lines = [f"// written by scripts/link_pair.py", f"module {TOP} ("]
    lines.append(",\n".join(f"    {name}" for name in names))
    lines.append(");")
    lines.extend(declarations)
    lines.extend(wires)
    for side in ("W", "E"):
        lines.append(f"  {module} {side} (")
        lines.append(",\n".join(f"    .{base}({connections[side][base]})" for base in ports))
        lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_def(path, cell, width, height, pitch, ports):
    units = 1000
    east_x = round(pitch * units)
    die_x = east_x + round(width * units)
    nets = []
    for driver_side, driver_pin, load_side, load_pin, net in LINKS:
        for bit in range(ports[driver_pin][1]):
            nets.append(f"- {net}[{bit}] ( {driver_side} {driver_pin}[{bit}] ) ( {load_side} {load_pin}[{bit}] ) "
                        f"+ USE SIGNAL ;")
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {TOP} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {die_x} {round(height * units)} ) ;",
        "COMPONENTS 2 ;",
        f"- W {cell} + FIXED ( 0 0 ) N ;",
        f"- E {cell} + FIXED ( {east_x} 0 ) N ;",
        "END COMPONENTS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the slice's hand-off LEF")
    parser.add_argument("--cell", required=True, help="the slice's cell name in the LEF and the timing views")
    parser.add_argument("--module", required=True, help="the slice's module name in the signed-off netlist")
    parser.add_argument("--netlist", required=True, help="the signed-off netlist, whose ports must match the LEF")
    parser.add_argument("--pitch", type=float, default=350.0, help="slice pitch in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.cell)
    if args.pitch <= width:
        fail(f"pitch {args.pitch} um leaves no channel beside a {width} um slice")
    ports = group_ports(pins)
    check_links(ports)

    body = re.search(rf"^module {re.escape(args.module)}\b(.*?)^endmodule", Path(args.netlist).read_text(), re.M | re.S)
    if not body:
        fail(f"{args.netlist} has no module {args.module}")
    declared = {}
    for direction, width_text, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:0\])?\s*(\w+)\s*;",
                                                   body.group(1), re.M):
        declared[name] = (direction, int(width_text[1:].split(":")[0]) + 1 if width_text else None)
    if declared != ports:
        missing = sorted(set(ports) ^ set(declared))
        differ = sorted(name for name in set(ports) & set(declared) if ports[name] != declared[name])
        fail(f"the ports of {args.netlist} and {args.lef} differ: {missing + differ}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_top(out / "pair_flat.v", args.module, ports)
    write_top(out / "pair_model.v", args.cell, ports)
    write_def(out / "pair.def", args.cell, width, height, args.pitch, ports)
    links = sum(ports[driver_pin][1] for _, driver_pin, _, _, _ in LINKS)
    print(f"link_pair: {args.cell}, {width} x {height} um at a pitch of {args.pitch} um "
          f"({args.pitch - width:.3f} um channel), {len(ports)} ports, {links} link nets")


if __name__ == "__main__":
    main()
