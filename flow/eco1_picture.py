#!/usr/bin/env python3
"""Mark the cells that an ECO added or rewired on a picture of its routed layout.

By default the cells marked are those placed in the final DEF and absent from the start DEF, which for ECO 1 are
the patched cones, the new flops and the cells of the repair after the patch. Fill and decap cells, which the
stage lays anew round every change, are not marked. A metal-only ECO adds no cell, so with --rewired the cells
marked are those of the given names whose pins sit on other nets than in the start DEF (for ECO 2 the spare cells
taken off their tie nets). Each is drawn as a red ring on the picture that the layout tool saved of the final DEF,
which shows the die with an even margin round it.
"""

import argparse
import fnmatch
import re
import subprocess
import sys

FILL_MASTERS = ("DECAP", "FILLER", "TAPCELL")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Return the DEF's distance units, die size in database units, and placed components by name."""
    units = None
    die = None
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"eco1_picture: {path}: DIEAREA is not a rectangle: {line.strip()}")
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not cells:
        sys.exit(f"eco1_picture: {path}: no units, die area or placed components")
    return units, die, cells


def read_connections(path, pattern):
    """Return the net on each pin of the components whose names match the pattern."""
    pins = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is None:
                continue
            # the connections end where the net's properties and wiring begin
            ended = re.search(r"(^|\s)[+;]", line)
            for cell, pin in CONNECTION.findall(line[:ended.start()] if ended else line):
                if fnmatch.fnmatchcase(cell, pattern):
                    pins.setdefault(cell, {})[pin] = net
            if ended:
                net = None
    if not in_nets:
        sys.exit(f"eco1_picture: {path}: no NETS section")
    return pins


def image_size(path):
    out = subprocess.run(["identify", "-format", "%w %h", path], check=True, capture_output=True, text=True)
    width, height = (int(n) for n in out.stdout.split())
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--picture", required=True, help="the layout tool's picture of the final DEF")
    parser.add_argument("--resolution", type=float, required=True, help="microns per pixel of that picture")
    parser.add_argument("--rewired", metavar="PATTERN",
                        help="mark the cells of these names whose nets changed, in place of the added cells")
    parser.add_argument("--label", default="added by ECO 1", help="what the marked cells are, for the comment")
    parser.add_argument("--width", type=int, default=1000, help="width of the output in pixels")
    parser.add_argument("--colors", type=int, help="colours of the output, for a smaller file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, _, start = read_def(args.start_def)
    units, die, final = read_def(args.final_def)
    if args.rewired:
        before = read_connections(args.start_def, args.rewired)
        after = read_connections(args.final_def, args.rewired)
        candidates = [name for name in final if fnmatch.fnmatchcase(name, args.rewired)]
        if not candidates:
            sys.exit(f"eco1_picture: no cell of the final DEF matches {args.rewired}")
        moved = [name for name in candidates if name not in start or start[name] != final[name]]
        if moved:
            sys.exit(f"eco1_picture: {len(moved)} cells matching {args.rewired} were added or moved, first {moved[0]}")
        marked = sorted(name for name in candidates if before.get(name, {}) != after.get(name, {}))
        if not marked:
            sys.exit(f"eco1_picture: no cell matching {args.rewired} has other nets than in the start DEF")
    else:
        marked = sorted(name for name in final if name not in start and not final[name][0].startswith(FILL_MASTERS))
        if not marked:
            sys.exit("eco1_picture: the final DEF adds no cell to the start DEF")

    width, height = image_size(args.picture)
    scale = 1.0 / (args.resolution * units)  # pixels per database unit
    margin_x = (width - die[0] * scale) / 2
    margin_y = (height - die[1] * scale) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        sys.exit(f"eco1_picture: {args.picture} ({width} x {height}) does not frame the die at {args.resolution} um per pixel")

    radius = 4
    draw = []
    for name in marked:
        _, x, y = final[name]
        px = margin_x + x * scale
        py = height - (margin_y + y * scale)
        draw.append(f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}")
    comment = f"generated by flow/eco1_picture.py from {args.final_def}: {len(marked)} cells {args.label} in red"
    colors = ["-colors", str(args.colors)] if args.colors else []
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "2",
                    "-draw", " ".join(draw), "-resize", f"{args.width}x", *colors,
                    "-define", "png:exclude-chunk=date,time", "-set", "comment", comment, args.out], check=True)
    print(f"eco1_picture: {len(marked)} cells {args.label} marked on {args.out}")
    if args.rewired:
        print("\n".join(marked))


if __name__ == "__main__":
    main()
