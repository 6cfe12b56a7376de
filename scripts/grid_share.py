#!/usr/bin/env python3
"""Reports the share of each routing layer that the supply straps take in a DEF, over the core, over the macros
with their halos, and over the rest of the core, where the cells are. A report for the physical plan; it
judges nothing.

Straps are the SHAPE STRIPE wires of SPECIALNETS. Their areas are summed, so the few overlaps where straps of
two grids meet count twice.
"""
import argparse
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
MACRO = re.compile(r"\n\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def clipped_area(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return width * height if width > 0 and height > 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="a placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="core in um")
    parser.add_argument("--halo", type=float, default=1.08, help="halo around each macro in um")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"])
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(arguments.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = [round(value * dbu) for value in arguments.core]
    halo = round(arguments.halo * dbu)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orientation in MACRO.findall(components):
        if master not in sizes:
            continue
        width, height = (round(size * dbu) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if not macros:
        sys.exit("grid_share: no macro of the LEF files in the DEF")

    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    areas = {layer: [0, 0] for layer in arguments.layers}
    for layer, width, x0, y0, x1, y1 in WIRE.findall(special):
        if layer not in areas:
            continue
        width, x0, y0 = int(width), int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
               max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
        areas[layer][0] += clipped_area(box, core)
        areas[layer][1] += sum(clipped_area(box, macro) for macro in macros)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(clipped_area(macro, core) for macro in macros)
    print(f"{arguments.def_path}: core {core_area / dbu / dbu:.1f} um2, macros with halos {macro_area / dbu / dbu:.1f} um2")
    print(f"{'layer':<6} {'core':>7} {'macros':>7} {'cells':>7}")
    for layer, (total, over_macros) in areas.items():
        print(f"{layer:<6} {100.0 * total / core_area:6.1f}% {100.0 * over_macros / macro_area:6.1f}% "
              f"{100.0 * (total - over_macros) / (core_area - macro_area):6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
