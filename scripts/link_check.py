#!/usr/bin/env python3
"""Rules on the neighbor links of two slices side by side, from the channel's route and the pair's timing."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

DIRECTIONS = ("west_to_east", "east_to_west")
DERATES = ("ocv", "nominal")
# the six link figures: corner, check
FIGURES = (("ss", "setup"), ("ss", "hold"), ("ff", "hold"))
CHECKS = {"ss": ("setup", "hold"), "ff": ("hold",)}


class Unreadable(Exception):
    pass


def read_figures(path, view, corner, period, links, channel=False):
    """{(derates, check, direction): (slack, start, end)}, {(..., bit): slack}, {(direction, bit): delay}, macro derate"""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures, bits, delays = {}, {}, {}
    session, macro = None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:1] == ["session"] and len(fields) == 5 and fields[3] == "period":
                session = (fields[1], fields[2], float(fields[4]))
            elif fields[:2] == ["macro", "derate"] and len(fields) == 3:
                macro = float(fields[2])
            elif fields[:1] == ["figure"] and len(fields) == 7:
                figures[tuple(fields[1:4])] = (float(fields[4]), fields[5], fields[6])
            elif fields[:1] == ["bit"] and len(fields) == 6:
                bits[(*fields[1:4], int(fields[4]))] = float(fields[5])
            elif fields[:1] == ["channel"] and len(fields) == 4:
                delays[(fields[1], int(fields[2]))] = float(fields[3])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
    if session != (view, corner, period):
        raise Unreadable(f"{path}: session {session}, expected {(view, corner, period)}")
    for derates in DERATES:
        for check in CHECKS[corner]:
            for direction in DIRECTIONS:
                if (derates, check, direction) not in figures:
                    raise Unreadable(f"{path}: no figure for {derates} {check} {direction}")
                for bit in range(links):
                    if (derates, check, direction, bit) not in bits:
                        raise Unreadable(f"{path}: no figure for {derates} {check} {direction} bit {bit}")
    if channel:
        for direction in DIRECTIONS:
            for bit in range(links):
                if (direction, bit) not in delays:
                    raise Unreadable(f"{path}: no channel delay for {direction} bit {bit}")
    return figures, bits, delays, macro


def read_route(path, links):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    markers = faults = None
    lengths, unrouted = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"router markers: (\d+)", line):
            markers = int(match.group(1))
        elif match := re.fullmatch(r"wiring faults: (\d+)", line):
            faults = int(match.group(1))
        elif match := re.fullmatch(r"net (\S+) length ([\d.]+)", line):
            lengths[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"net (\S+) unrouted", line):
            unrouted.append(match.group(1))
        else:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
    if markers is None or faults is None:
        raise Unreadable(f"{path}: no count of router markers or wiring faults")
    expected = {f"{direction}[{bit}]" for direction in DIRECTIONS for bit in range(links)}
    if set(lengths) | set(unrouted) != expected:
        raise Unreadable(f"{path}: nets {sorted((set(lengths) | set(unrouted)) ^ expected)} are not the link nets")
    return markers, faults, lengths, unrouted


def read_spef(path, links):
    """{net: (kOhm, fF)} from the channel's SPEF"""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    units = {}
    for kind in ("C", "R"):
        match = re.search(rf"^\*{kind}_UNIT (\S+) (\w+)$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no *{kind}_UNIT")
        units[kind] = float(match.group(1)) * {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}[match.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    nets = {}
    for block in re.findall(r"^\*D_NET (.*?)^\*END$", text, re.M | re.S):
        head, *lines = block.splitlines()
        key, total = head.split()
        name = names.get(key, key)
        section, resistance = None, 0.0
        for line in lines:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and line.strip():
                resistance += float(line.split()[-1])
        nets[name] = (resistance * units["R"], float(total) * units["C"])
    expected = {f"{direction}[{bit}]" for direction in DIRECTIONS for bit in range(links)}
    if set(nets) != expected:
        raise Unreadable(f"{path}: nets {sorted(set(nets) ^ expected)} are not the link nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--macro-derate", type=float, required=True, help="percent, as the release's constraints set it")
    parser.add_argument("--views", required=True, help="which views the model read: written or final")
    parser.add_argument("--view-files", nargs="+", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--channel-spef", required=True)
    parser.add_argument("--flat-ss", required=True)
    parser.add_argument("--flat-ff", required=True)
    parser.add_argument("--model-ss", required=True)
    parser.add_argument("--model-ff", required=True)
    parser.add_argument("--links", type=int, default=32, help="link nets each way")
    parser.add_argument("--max-length", type=float, default=60.0, help="um")
    parser.add_argument("--allowance", type=float, default=28.0,
                        help="ps that the port budgets leave to the channel and the skew between neighbors")
    parser.add_argument("--model-limit", type=float, default=1.0, help="ps by which a view may read above flat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [f"Neighbor links of {args.cell} ({args.release}) at {args.period:g} ps", ""]
    failures = []

    def rule(passed, text):
        out.append(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    try:
        markers, faults, lengths, unrouted = read_route(args.route, args.links)
        nets = read_spef(args.channel_spef, args.links)
        flat = {corner: read_figures(getattr(args, f"flat_{corner}"), "flat", corner, args.period, args.links)
                for corner in ("ss", "ff")}
        model = {corner: read_figures(getattr(args, f"model_{corner}"), "model", corner, args.period, args.links,
                                      channel=corner == "ss")
                 for corner in ("ss", "ff")}
    except Unreadable as error:
        print(f"link check: FAIL, {error}")
        Path(args.out).write_text("\n".join(out + [f"FAIL {error}", "link check: FAIL"]) + "\n")
        return 1

    # channel
    out.append("## Channel")
    out.append("")
    resistances = [kohm for kohm, _ in nets.values()]
    capacitances = [ff for _, ff in nets.values()]
    out.append(f"{len(lengths)} of {2 * args.links} link nets routed, {markers} router markers, {faults} wiring faults, "
               f"{min(lengths.values(), default=0):.3f} to {max(lengths.values(), default=0):.3f} um long.")
    out.append(f"Extracted {min(resistances):.3f} to {max(resistances):.3f} kOhm and {min(capacitances):.3f} to "
               f"{max(capacitances):.3f} fF a net. The rules have one corner, so SS and FF read the same extraction.")
    delays = model["ss"][2]
    channel = {}
    for direction in DIRECTIONS:
        bit = max(range(args.links), key=lambda bit: delays[(direction, bit)])
        channel[direction] = delays[(direction, bit)]
        out.append(f"Nominal channel delay {direction}: {channel[direction]:.3f} ps (bit {bit}).")
    out.append("The nominal channel delay is the largest wire delay of the direction's link nets from the driving "
               "slice's pin to the receiving slice's pin, rise or fall, in the model session at SS with every derate "
               "off, on the routed channel as extracted.")
    out.append("")
    rule(markers == 0 and faults == 0, f"route: {markers} router markers and {faults} wiring faults")
    rule(not unrouted, f"route: {len(unrouted)} link nets unrouted{': ' + ' '.join(unrouted) if unrouted else ''}")
    longest = max(lengths, key=lengths.get, default=None)
    if longest:
        rule(lengths[longest] <= args.max_length,
             f"route: longest link net {longest} {lengths[longest]:.3f} um, limit {args.max_length:g} um")
    macro = flat["ss"][3], flat["ff"][3]
    rule(macro == (args.macro_derate, args.macro_derate),
         f"flat timing: macro derate {macro[0]:g}% at SS and {macro[1]:g}% at FF, the release's is {args.macro_derate:g}%")
    out.append("")

    # figures
    out.append("## Link figures")
    out.append("")
    out.append(f"The model read the {args.views} views:")
    out.append("")
    for view in args.view_files:
        digest = hashlib.sha256(Path(view).read_bytes()).hexdigest() if Path(view).is_file() else "missing"
        out.append(f"- {view} (sha256 {digest[:16]})")
    out.append("")
    out.append("| figure | flat (ps) | worst flat path | model (ps) | model - flat | flat, no OCV | model, no OCV "
               "| model - flat, no OCV |")
    out.append("| --- | ---: | --- | ---: | ---: | ---: | ---: | ---: |")
    rows = []
    for corner, check in FIGURES:
        for direction in DIRECTIONS:
            key = (check, direction)
            flat_ocv = flat[corner][0][("ocv", *key)]
            model_ocv = model[corner][0][("ocv", *key)]
            flat_nominal = flat[corner][0][("nominal", *key)][0]
            model_nominal = model[corner][0][("nominal", *key)][0]
            label = f"{corner} {check} {direction}"
            rows.append((label, corner, key, flat_ocv, model_ocv[0], flat_nominal, model_nominal))
            out.append(f"| {label} | {flat_ocv[0]:.3f} | {flat_ocv[1]} to {flat_ocv[2]} | {model_ocv[0]:.3f} | "
                       f"{model_ocv[0] - flat_ocv[0]:+.3f} | {flat_nominal:.3f} | {model_nominal:.3f} | "
                       f"{model_nominal - flat_nominal:+.3f} |")
    out.append("")

    def worst_bit(corner, key):
        return min(range(args.links), key=lambda bit: flat[corner][1][("ocv", *key, bit)])

    for label, corner, key, flat_ocv, model_ocv, _, _ in rows:
        rule(flat_ocv[0] >= 0, f"flat {label}: {flat_ocv[0]:.3f} ps, at least 0 "
                               f"(bit {worst_bit(corner, key)}, {flat_ocv[1]} to {flat_ocv[2]})")
    for label, corner, key, flat_ocv, _, _, _ in rows:
        if key[0] == "setup":
            floor = args.allowance - channel[key[1]]
            rule(flat_ocv[0] >= floor, f"flat {label}: {flat_ocv[0]:.3f} ps, at least {args.allowance:g} ps less the "
                                       f"nominal channel delay {channel[key[1]]:.3f} ps = {floor:.3f} ps")
    for label, corner, key, flat_ocv, model_ocv, _, _ in rows:
        rule(model_ocv - flat_ocv[0] <= args.model_limit,
             f"model minus flat, {label}: {model_ocv - flat_ocv[0]:+.3f} ps, at most {args.model_limit:+g} ps")
    # bit by bit, since a view that errs on a link that is not the worst leaves the figures as they are
    for label, corner, key, _, _, _, _ in rows:
        over = []
        for bit in range(args.links):
            difference = model[corner][1][("ocv", *key, bit)] - flat[corner][1][("ocv", *key, bit)]
            if difference > args.model_limit:
                over.append((difference, bit))
        text = f"model minus flat bit by bit, {label}: {len(over)} of {args.links} bits above {args.model_limit:+g} ps"
        if over:
            text += ", worst " + ", ".join(f"bit {bit} {difference:+.3f} ps" for difference, bit in sorted(over)[::-1][:3])
        rule(not over, text)
    out.append("")
    smallest = min(rows, key=lambda row: row[3][0])
    out.append(f"Skew allowance between neighbors: {smallest[3][0]:.3f} ps, the smallest flat figure ({smallest[0]}).")
    out.append("")

    # every bit, for the record and the plants
    out.append("## Bits")
    out.append("")
    out.append("Each line: bit, corner, check, direction, bit number, then flat, model and model minus flat with OCV, "
               "and model minus flat without derates (ps).")
    out.append("")
    for corner, check in FIGURES:
        for direction in DIRECTIONS:
            for bit in range(args.links):
                ocv = ("ocv", check, direction, bit)
                nominal = ("nominal", check, direction, bit)
                flat_slack, model_slack = flat[corner][1][ocv], model[corner][1][ocv]
                nominal_difference = model[corner][1][nominal] - flat[corner][1][nominal]
                out.append(f"bit {corner} {check} {direction} {bit} {flat_slack:.3f} {model_slack:.3f} "
                           f"{model_slack - flat_slack:+.3f} {nominal_difference:+.3f}")
    out.append("")
    out.append(f"link check: {'PASS' if not failures else f'FAIL, {len(failures)} rules'}")
    Path(args.out).write_text("\n".join(out) + "\n")

    for line in out:
        if line.startswith(("PASS ", "FAIL ", "link check:", "Skew allowance", "Nominal channel")):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
