#!/usr/bin/env python3
"""Adds the slice's on-chip variation at each port to the check and output arcs of a written Liberty view.

Each arc gets what the derates change in its port's timing, less what the writer already put into the arc (the
written view against the one written without derates), and never less than nothing.
"""

import argparse
import re
import sys
from pathlib import Path

# arcs that take the port's variation, by timing type, and the check of the port timing that each follows
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE_EDGES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
}


class Failure(Exception):
    pass


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Arc:
    def __init__(self, pin, start, depth):
        self.pin = pin
        self.start = start
        self.depth = depth
        self.related = None
        self.kind = None
        self.early = False
        self.tables = {}

    def check(self):
        if self.kind in CHECK_TYPES:
            return CHECK_TYPES[self.kind]
        if self.kind == "rising_edge":
            return "early" if self.early else "late"
        return None

    def key(self):
        return (self.pin, self.related, self.kind, self.early)


def arcs(lines):
    """The timing groups of the cell, each with its tables as {name: [(line, [values])]}."""
    found = []
    pins = []
    depth = 0
    arc = None
    table = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        pin = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if pin:
            pins.append((depth, pin.group(1)))
        elif stripped.startswith("timing()") and stripped.endswith("{"):
            if not pins:
                raise Failure(f"line {index + 1}: timing group outside a pin")
            arc = Arc(pins[-1][1], index, depth)
            found.append(arc)
        elif arc is not None:
            related = re.match(r'related_pin\s*:\s*"([^"]+)"\s*;', stripped)
            kind = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            opened = re.match(r"(\w+)\(\w+\)\s*\{", stripped)
            if related:
                arc.related = related.group(1)
            elif kind:
                arc.kind = kind.group(1)
            elif stripped.startswith("sdf_cond"):
                arc.early = True
            elif opened:
                table = opened.group(1)
                arc.tables[table] = []
            elif table is not None and stripped.startswith(("values(", '"')):
                row = re.search(r'"([^"]*)"', stripped)
                if not row:
                    raise Failure(f"line {index + 1}: unparsed table row")
                arc.tables[table].append((index, [float(value) for value in row.group(1).split(",")]))
        depth += line.count("{") - line.count("}")
        if table is not None and "}" in stripped and not stripped.endswith("{"):
            table = None
        if arc is not None and depth <= arc.depth:
            arc = None
        while pins and depth <= pins[-1][0]:
            pins.pop()
    return found


def port_times(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "check", "edge", "derated", "nominal"]:
        raise Failure(f"{path}: not a port timing table")
    times = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}: unparsed line {line!r}")
        port, clock, check, edge, derated, nominal = fields
        change = float(derated) - float(nominal)
        # an earlier early arrival is the variation of an early arc
        times[(port, clock, check, edge)] = -change if check == "early" else change
    return times


def first(arc, table):
    rows = arc.tables.get(table)
    if not rows or not rows[0][1]:
        raise Failure(f"{arc.pin}: {arc.kind} arc of {arc.related} has no {table} values")
    return rows[0][1][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", type=Path, required=True, help="the writer's view, with the derates")
    parser.add_argument("--nominal", type=Path, required=True, help="the writer's view without the derates")
    parser.add_argument("--ports", type=Path, required=True, help="the session's port timing")
    parser.add_argument("--ocv", type=Path, required=True, help="the record of what was added, written here")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        lines = arguments.written.read_text().splitlines()
        written = arcs(lines)
        nominal = {arc.key(): arc for arc in arcs(arguments.nominal.read_text().splitlines())}
        times = port_times(arguments.ports)
        if not written:
            raise Failure(f"{arguments.written}: no timing groups")

        record = []
        kept = []
        changed = 0
        used = set()
        for arc in written:
            check = arc.check()
            if check is None:
                continue
            twin = nominal.get(arc.key())
            if twin is None:
                raise Failure(f"{arc.pin}: {arc.kind} arc of {arc.related} is missing from {arguments.nominal}")
            for table, rows in arc.tables.items():
                edge = TABLE_EDGES.get(table)
                if edge is None:
                    continue
                key = (arc.pin, arc.related, check, edge)
                if key not in times:
                    # no delay of this kind at the port in the functional constraints (scan and reset pins)
                    kept.append(key)
                    continue
                used.add(key)
                # the writer's own share, where both tables start (zero slews, least load)
                carried = first(arc, table) - first(twin, table)
                if check == "early":
                    carried = -carried
                # an arc that already holds more keeps it
                added = max(0.0, times[key] - carried)
                step = -added if check == "early" else added
                for index, values in rows:
                    text = ",".join(number(value + step) for value in values)
                    lines[index] = re.sub(r'"[^"]*"', f'"{text}"', lines[index], count=1)
                record.append((arc.pin, arc.related, check, edge, times[key], carried, added))
                changed += 1
        if not changed:
            raise Failure(f"{arguments.written}: no check or output arc")

        library = next((index for index, line in enumerate(lines) if line.startswith("library")), None)
        if library is None:
            raise Failure(f"{arguments.written}: no library group")
        note = (f"scripts/view_ocv.py added the slice's on-chip variation to {changed} check and output tables, "
                f"as listed in {arguments.ocv.name}")
        lines.insert(library, f"/* {note}. */")
        comment = next((index for index, line in enumerate(lines) if line.strip().startswith("comment :")), None)
        if comment is None:
            raise Failure(f"{arguments.written}: no comment attribute")
        lines[comment] = re.sub(r'comment : ".*";', f'comment : "{note}";', lines[comment])

        unused = sorted(set(times) - used)
        table = [f"# generated by scripts/view_ocv.py from {arguments.ports.name}, {arguments.written.name} and "
                 f"{arguments.nominal.name} (ps): the variation that the derates give each port arc, the part that "
                 "the writer carried, and the part added (none where the writer carried more); a port that its "
                 "constraints give no delay of that kind keeps the arc as written (-)",
                 "pin\tclock\tarc\tedge\tvariation\tcarried\tadded"]
        table += [f"{pin}\t{clock}\t{check}\t{edge}\t{number(variation)}\t{number(carried)}\t{number(added)}"
                  for pin, clock, check, edge, variation, carried, added in record]
        table += [f"{pin}\t{clock}\t{check}\t{edge}\t-\t-\t0" for pin, clock, check, edge in kept]
        table += [f"# timed without an arc in the view: {' '.join(' '.join(key) for key in unused)}"] if unused else []
        arguments.ocv.write_text("\n".join(table) + "\n")
        arguments.out.write_text("\n".join(lines) + "\n")
        print(f"view_ocv: {changed} tables of {arguments.written.name} take the port variation, "
              f"{len(kept)} of ports without such a delay stay as written")
    except (Failure, OSError, ValueError) as error:
        print(f"view_ocv: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
