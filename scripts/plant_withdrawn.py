#!/usr/bin/env python3
"""Writes a copy of a layout with one instance of the withdrawn SRAM macro planted in it, as a bad input for
check_withdrawn.py."""

import argparse
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_256x32"
INSTANCE = "u_planted_withdrawn"


def plant_def(source, target):
    lines = source.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        header = re.match(r"^(\s*COMPONENTS\s+)(\d+)(\s*;.*)$", line, flags=re.S)
        if header:
            lines[index] = f"{header.group(1)}{int(header.group(2)) + 1}{header.group(3)}"
            lines.insert(index + 1, f"- {INSTANCE} {WITHDRAWN} + PLACED ( 0 0 ) N ;\n")
            target.write_text("".join(lines))
            return
    raise ValueError(f"{source}: no COMPONENTS section")


def plant_gds(source, target, top):
    import klayout.db as db

    layout = db.Layout()
    if source is not None:
        layout.read(str(source))
        top_cell = layout.top_cell()
    else:
        layout.dbu = 0.00025
        top_cell = layout.create_cell(top)
    macro = layout.create_cell(WITHDRAWN)
    macro.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 4000, 4000))
    top_cell.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF to copy")
    parser.add_argument("--gds", type=Path, help="GDS to copy; without it a layout of one top cell is written")
    parser.add_argument("--top", default="sdm_slice")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.out.suffix == ".def":
        if arguments.def_file is None:
            parser.error("a DEF target needs --def")
        plant_def(arguments.def_file, arguments.out)
    elif arguments.out.suffix == ".gds":
        plant_gds(arguments.gds, arguments.out, arguments.top)
    else:
        parser.error("--out must end in .def or .gds")
    print(f"plant_withdrawn: {arguments.out}: instance {INSTANCE} of {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
