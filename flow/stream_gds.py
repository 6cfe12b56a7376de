#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts and the platform's layer map."""

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech", required=True, type=Path, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout, as patterns")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
        if not path.is_file():
            sys.exit(f"stream_gds: FAIL {path} is missing")

    # cell layouts, taken in place of the LEF abstracts
    cells = db.Layout()
    for path in arguments.gds:
        cells.read(str(path))

    technology = db.Technology()
    technology.load(str(arguments.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # paths are given whole, because the technology's own count from the DEF's folder
    lefdef.lef_files = [str(path.resolve()) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = [cells]

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(str(arguments.def_file), options)

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: FAIL {len(top)} top cells in {arguments.def_file}")
    top = top[0]

    # every placed master has a layout, or is a named black box
    empty = []
    black_boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        name = cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box):
            black_boxes.append(name)
        else:
            empty.append(name)
    if empty:
        sys.exit(f"stream_gds: FAIL no layout for {', '.join(sorted(empty))}")
    if top.bbox().empty():
        sys.exit("stream_gds: FAIL the top cell is empty")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(str(arguments.out), save)
    print(f"stream_gds: {arguments.out}, top {top.name}, {len(list(top.each_inst()))} instances, "
          f"black boxes: {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
