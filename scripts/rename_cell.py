#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# the lines that name the cell in each text view, each found exactly once
TEXT_RULES = {
    ".lef": {"MACRO": rb"^(\s*MACRO\s+){old}(\s*)$", "FOREIGN": rb"^(\s*FOREIGN\s+){old}(\s)",
             "END": rb"^(\s*END\s+){old}(\s*)$"},
    ".v": {"module": rb"^(\s*module\s+){old}(\s*[(;]|\s*$)"},
    ".spef": {"*DESIGN": rb'^(\*DESIGN\s+"){old}(")'},
    ".sdc": {"current_design": rb"^(\s*current_design\s+){old}(\s*)$"},
}


def rename_text(source, target, old, new, rules):
    patterns = [re.compile(rule.replace(b"{old}", re.escape(old.encode()))) for rule in rules.values()]
    counts = [0] * len(patterns)
    with source.open("rb") as reading, target.open("wb") as writing:
        for line in reading:
            for number, pattern in enumerate(patterns):
                line, hits = pattern.subn(lambda match: match.group(1) + new.encode() + match.group(2), line)
                counts[number] += hits
            writing.write(line)
    for keyword, count in zip(rules, counts):
        if count != 1:
            target.unlink()
            sys.exit(f"rename_cell: FAIL {count} {keyword} lines name {old} in {source}, not one")
    return sum(counts)


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"rename_cell: FAIL top cells {tops} in {source}, not {old} alone")
    if layout.has_cell(new):
        sys.exit(f"rename_cell: FAIL {source} already holds a cell {new}")
    layout.top_cell().name = new
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(str(target), options)
    return 1


def main():
    parser = argparse.ArgumentParser(description="write a copy of a hand-off view with its top cell renamed")
    parser.add_argument("--from", dest="old", required=True, help="the cell name in the layout")
    parser.add_argument("--to", dest="new", required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path, help="its suffix gives the format")
    arguments = parser.parse_args()

    suffix = arguments.target.suffix
    if suffix == ".gds":
        count = rename_gds(arguments.source, arguments.target, arguments.old, arguments.new)
    elif suffix in TEXT_RULES:
        count = rename_text(arguments.source, arguments.target, arguments.old, arguments.new, TEXT_RULES[suffix])
    else:
        sys.exit(f"rename_cell: FAIL no rule for {suffix} views")
    print(f"rename_cell: {arguments.target}, {count} names {arguments.old} -> {arguments.new}")


if __name__ == "__main__":
    main()
