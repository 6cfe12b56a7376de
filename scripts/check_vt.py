#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of the standard cells in a netlist or DEF."""

import argparse
import gzip
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 32.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
# taps, fill and decaps carry no logic and would only dilute the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Failure(Exception):
    pass


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return path.open(errors="replace")


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open_text(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise Failure(f"{path}:{number}: unparsed component: {line.strip()}")
                masters.append((words[1], words[2]))
            elif words and not words[0].startswith("+") and words[0] != ";":
                raise Failure(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def verilog_masters(path):
    masters = []
    modules = 0
    with open_text(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*module\s", line):
                modules += 1
                continue
            instance = VERILOG_INSTANCE.match(line)
            if instance and instance.group(1) not in VERILOG_KEYWORDS:
                masters.append((instance.group(2), instance.group(1)))
    # a hierarchical netlist would count each module once, not once per instance
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist is needed")
    return masters


# the unit of an instance: its path down to the first module below a generate block, as synthesis counts them;
# cells that the layout's repair and clock tree add at the top count as (top)
def unit_of(name):
    parts = name.lstrip("\\").replace("\\", "").split(".")
    if len(parts) == 1:
        return "(top)"
    if re.match(r"^g_\w+\[", parts[0]) and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", parts[0]) + "." + parts[1]
    return parts[0]


def count(path):
    masters = def_masters(path) if ".def" in path.suffixes else verilog_masters(path)
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    units = {}
    physical = 0
    others = 0
    for name, master in masters:
        flavor = KIT_CELL.search(master)
        if not flavor:
            others += 1
        elif flavor.group(1) not in FLAVORS:
            raise Failure(f"{path}: {master} has no known threshold voltage")
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[FLAVORS[flavor.group(1)]] += 1
            unit = units.setdefault(unit_of(name), {flavor: 0 for flavor in FLAVORS.values()})
            unit[FLAVORS[flavor.group(1)]] += 1
    if sum(counts.values()) == 0:
        raise Failure(f"{path}: no standard cell found")
    return counts, physical, others, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    parser.add_argument("--units", action="store_true", help="also list the SLVT cells of each unit")
    parser.add_argument("designs", nargs="+", type=Path, help="flat Verilog netlists or DEF files")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.designs:
        try:
            counts, physical, others, units = count(path)
        except (Failure, OSError, ValueError) as error:
            print(f"check_vt: FAIL {error}")
            failed = True
            continue

        total = sum(counts.values())
        print(f"{path}: {total} standard cells, {physical} taps, fill and decaps left out, {others} other instances")
        for flavor, number in counts.items():
            print(f"  {flavor:<5} {number:>7} {100.0 * number / total:6.1f}%")
        if arguments.units:
            print(f"  {'unit':<28} {'cells':>7} {'SLVT':>7} {'of unit':>8} {'of SLVT':>8}")
            for unit, flavors in sorted(units.items(), key=lambda item: -item[1]["SLVT"]):
                cells = sum(flavors.values())
                slvt = flavors["SLVT"]
                print(f"  {unit:<28} {cells:>7} {slvt:>7} {100.0 * slvt / cells:7.1f}% "
                      f"{100.0 * slvt / max(counts['SLVT'], 1):7.1f}%")
        share = 100.0 * counts["SLVT"] / total
        if share > arguments.limit:
            print(f"check_vt: FAIL {path}: SLVT {share:.1f}% of standard cells, above {arguments.limit:g}%")
            failed = True
        else:
            print(f"check_vt: PASS {path}: SLVT {share:.1f}% of standard cells, at most {arguments.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
