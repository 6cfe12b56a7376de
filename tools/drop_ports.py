#!/usr/bin/env python3
"""Turns output ports of a flat netlist's top module into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module header in {arguments.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in arguments.port:
        if port not in ports:
            sys.exit(f"drop_ports: {port} is not a port of {arguments.netlist}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {arguments.netlist}")

    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
