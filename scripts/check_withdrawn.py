#!/usr/bin/env python3
"""Fails on any instance of the withdrawn SRAM macro in a netlist, DEF or GDS."""

import argparse
import gzip
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_256x32"

VERILOG_INSTANCE = re.compile(
    r"^\s*" + WITHDRAWN + r"\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\("
)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+" + WITHDRAWN + r"(\s|;|$)")

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206
GDS_ENDLIB = 0x0400


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return path.open(errors="replace")


def check_verilog(path):
    found = []
    modules = 0
    module = "?"
    with open_text(path) as netlist:
        for number, line in enumerate(netlist, 1):
            declaration = re.match(r"^\s*module\s+(\S+?)\s*[(#;]", line)
            if declaration:
                modules += 1
                module = declaration.group(1)
            if WITHDRAWN not in line:
                continue
            instance = VERILOG_INSTANCE.match(line)
            if instance:
                found.append(f"{path}:{number}: instance {instance.group(1).strip()} of {WITHDRAWN} in module {module}")
            else:
                found.append(f"{path}:{number}: unparsed mention of {WITHDRAWN}: {line.strip()[:120]}")
    if modules == 0:
        raise ValueError("no module found")
    return found


def check_def(path):
    found = []
    components = False
    with open_text(path) as layout:
        for number, line in enumerate(layout, 1):
            if re.match(r"^\s*COMPONENTS\s+\d+", line):
                components = True
            if WITHDRAWN not in line:
                continue
            component = DEF_COMPONENT.match(line)
            if component:
                found.append(f"{path}:{number}: instance {component.group(1)} of {WITHDRAWN}")
            else:
                found.append(f"{path}:{number}: unparsed mention of {WITHDRAWN}: {line.strip()[:120]}")
    if not components:
        raise ValueError("no COMPONENTS section")
    return found


def check_gds(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    found = []
    structure = "?"
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"bad record at byte {offset}")
        payload = data[offset + 4:offset + length]
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = payload.rstrip(b"\0").decode(errors="replace")
            if kind == GDS_STRNAME:
                structure = name
            if name == WITHDRAWN:
                what = "cell" if kind == GDS_STRNAME else f"reference in cell {structure}"
                found.append(f"{path}: {what} {WITHDRAWN}")
        if kind == GDS_ENDLIB:
            ended = True
            break
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return found


def check(path):
    suffixes = [suffix for suffix in path.suffixes if suffix != ".gz"]
    kind = suffixes[-1] if suffixes else ""
    if kind in (".v", ".sv", ".vg"):
        return check_verilog(path)
    if kind == ".def":
        return check_def(path)
    if kind == ".gds":
        return check_gds(path)
    raise ValueError("not a Verilog netlist, DEF or GDS file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_withdrawn: FAIL {path}: missing or empty")
            failed = True
            continue
        try:
            found = check(path)
        except (ValueError, OSError, EOFError) as error:
            print(f"check_withdrawn: FAIL {path}: cannot be read ({error})")
            failed = True
            continue
        for item in found:
            print(f"check_withdrawn: FAIL withdrawn macro: {item}")
        if found:
            failed = True
        else:
            print(f"check_withdrawn: pass {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
