#!/usr/bin/env python3
"""Bad inputs for the neighbor-link check, and the test that the check saw the one in a timing view."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"link_plant: {message}")


def channel(args):
    """Scale the resistance and capacitance of one net in a copy of a SPEF file."""
    text = Path(args.spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*NAME_MAP", 1)[1].split("*D_NET", 1)[0], re.M))
    keys = [key for key, name in names.items() if name == args.net]
    key = keys[0] if keys else args.net
    start = re.search(rf"^\*D_NET {re.escape(key)} (\S+)$", text, re.M)
    if not start:
        fail(f"{args.spef} has no net {args.net}")
    end = text.index("*END", start.end())
    lines = text[start.start():end].split("\n")
    section = None
    planted = []
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            line = f"*D_NET {key} {float(start.group(1)) * args.factor:g}"
        elif line.startswith("*"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and fields:
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields)
        planted.append(line)
    Path(args.out).write_text(text[:start.start()] + "\n".join(planted) + text[end:])
    print(f"link_plant: {args.net} in {args.out} has {args.factor} times its resistance and capacitance")


def view(args):
    """Lower every setup_rising table of one input pin in a copy of a Liberty view."""
    text = Path(args.lib).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"{args.lib} has no pin {args.pin}")
    following = re.compile(r"^\s*(?:pin|bus)\(", re.M).search(text, start + 1)
    end = following.start() if following else len(text)
    body = text[start:end]
    groups = 0

    def lower_group(match):
        nonlocal groups
        groups += 1

        def lower_values(values):
            numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) - args.by:g}", values.group(2))
            return values.group(1) + numbers + values.group(3)

        return re.sub(r"(values\()(.*?)(\);)", lower_values, match.group(0), flags=re.S)

    body = re.sub(r"timing\(\) \{[^{}]*timing_type : setup_rising;(?:[^{}]*\{[^{}]*\})*[^{}]*\}", lower_group, body)
    if not groups:
        fail(f"{args.lib}: pin {args.pin} has no setup_rising group")
    Path(args.out).write_text(text[:start] + body + text[end:])
    print(f"link_plant: {args.pin} in {args.out} has its setup lowered by {args.by} ps in {groups} groups")


def seen(args):
    """Pass if the check's model minus flat on one bit moved by the planted amount against the baseline."""
    def model_minus_flat(path):
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:5] == ["bit", *args.figure.split(), str(args.bit)] and len(fields) == 9:
                return float(fields[7])
        fail(f"{path} has no line for bit {args.bit} of {args.figure}")

    before, after = model_minus_flat(args.baseline), model_minus_flat(args.planted)
    moved = after - before
    print(f"link_plant: {args.figure} bit {args.bit}, model minus flat {before:+.3f} ps before and {after:+.3f} ps "
          f"after the plant, {moved:+.3f} ps")
    if abs(moved - args.shift) > args.tolerance:
        fail(f"the check saw {moved:+.3f} ps, not {args.shift:+.3f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("channel", help=channel.__doc__)
    command.add_argument("--spef", required=True)
    command.add_argument("--net", required=True)
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("view", help=view.__doc__)
    command.add_argument("--lib", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--by", type=float, required=True, help="ps")
    command.add_argument("--out", required=True)

    command = commands.add_parser("seen", help=seen.__doc__)
    command.add_argument("--baseline", required=True, help="the check's table on the real inputs")
    command.add_argument("--planted", required=True, help="the check's table with the planted view")
    command.add_argument("--figure", required=True, help="corner, check and direction, e.g. 'ss setup west_to_east'")
    command.add_argument("--bit", type=int, required=True)
    command.add_argument("--shift", type=float, required=True, help="ps")
    command.add_argument("--tolerance", type=float, default=1.0, help="ps")

    args = parser.parse_args()
    {"channel": channel, "view": view, "seen": seen}[args.command](args)


if __name__ == "__main__":
    main()
