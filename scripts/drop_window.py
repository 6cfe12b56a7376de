#!/usr/bin/env python3
"""Static drop of a routed level at the power of the bench's measured window, by the project's own grid
analysis, set against the sign-off's drop at the power of the whole workload."""
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
ACTIVITIES = ("whole", "window")
DROP_TEXT = re.compile(r"^([\d.]+) % .*?, ([\d.]+) mV at (.+)$")
COLUMNS = ["phase", "activity", "rail", "mv", "instance", "x", "y"]


class Failure(Exception):
    pass


def phase_folder(phase):
    return phase.replace(":", "_")


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")


def feed_points(path):
    points = read_toml(path).get("power", {}).get("sources", {})
    empty = [rail for rail in RAILS if not points.get(rail)]
    if empty:
        raise Failure(f"{path} has no feed points on {', '.join(empty)}")
    return {rail: [(layer, round(x, 3), round(y, 3)) for layer, x, y in points[rail]] for rail in RAILS}


# the layout's own feed points at the phase, checked against those that the sign-off ran with
def feed(arguments):
    points = feed_points(arguments.sources)
    for other in arguments.same_as:
        theirs = feed_points(other)
        for rail in RAILS:
            if sorted(points[rail]) != sorted(theirs[rail]):
                raise Failure(f"{arguments.sources} and {other} differ on {rail} "
                              f"({len(points[rail])} and {len(theirs[rail])} points)")
    # a source of the solver sits on the net's top layer, so every feed point must be on it
    layers = {layer for rail in RAILS for layer, _, _ in points[rail]}
    if layers != {arguments.layer}:
        raise Failure(f"{arguments.sources}: feed points on {', '.join(sorted(layers))}, not on {arguments.layer}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for rail, volts in zip(RAILS, (arguments.supply, 0.0)):
        lines = [f"{x:.3f},{y:.3f},{arguments.size:g},{volts:g}" for _, x, y in points[rail]]
        (arguments.out / f"{rail}.vsrc").write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


def macro_estimates(limits, macros):
    table = read_toml(limits).get("power", {}).get("macro_mw", {})
    masters = {}
    for line in macros.read_text().splitlines():
        if line.strip():
            name, master = line.split()
            masters[name] = master
    if not masters:
        raise Failure(f"{macros} lists no macro")
    missing = sorted(set(masters.values()) - set(table))
    if missing:
        raise Failure(f"{limits} has no estimate for {', '.join(missing)}")
    return {name: 1e-3 * table[master] for name, master in masters.items()}


def report_total(path):
    try:
        return json.loads(path.read_text())["Total"]["total"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: {error}")


# each instance's power for the grid: its Liberty power from the dump, with the limits' estimate on top of each
# macro's, as the sign-off's drop takes it
def power(arguments):
    folder = arguments.power_dir
    extra = macro_estimates(arguments.limits, folder / "macro_instances.txt")
    summary, names = [], None
    for activity, report, group in (("whole", "instances.json", "power.json"),
                                    ("window", "window_instances.json", "window.json")):
        try:
            rows = json.loads((folder / report).read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"{folder / report}: {error}")
        watts = {}
        for row in rows:
            if not isinstance(row.get("total"), (int, float)) or row["total"] < 0:
                raise Failure(f"{folder / report}: no power for {row.get('name')}")
            watts[row["name"]] = row["total"]
        missing = sorted(set(extra) - set(watts))
        if missing:
            raise Failure(f"{folder / report} has no macro {missing[0]}")
        for name, estimate in extra.items():
            watts[name] += estimate
        total = sum(watts.values())
        expected = report_total(folder / group) + sum(extra.values())
        if abs(total - expected) > 1e-4 * expected:
            raise Failure(f"{folder / report}: instances sum to {1e3 * total:.3f} mW, "
                          f"the groups to {1e3 * expected:.3f}")
        if names is not None and set(watts) != names:
            raise Failure(f"{folder / report} names other instances than the whole run")
        names = set(watts)
        lines = [f"{name} {value:.6e}" for name, value in watts.items()]
        (arguments.out / f"power_{activity}.txt").write_text("\n".join(lines) + "\n")
        summary.append(f"{activity} {1e3 * total:.2f}")
    (arguments.out / "power.txt").write_text("\n".join(summary) + "\n")
    print(f"{arguments.out}: " + ", ".join(f"{line.split()[0]} {line.split()[1]} mW" for line in summary)
          + f" with {1e3 * sum(extra.values()):.2f} mW of macro estimates, {len(watts)} instances")


# the kit's wire resistances per square and its cuts', from the platform's figures per length at each layer's
# default width. The kit gives M8 and M9 none, so they take M7's figure per square, as the sign-off does.
def resistance(arguments):
    per_length, per_cut = {}, {}
    for line in arguments.rc.read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if found:
            kind, name, value = found.groups()
            (per_length if kind == "layer" else per_cut)[name] = float(value)
    widths, layer = {}, None
    for line in arguments.lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    ohms = {}
    for name in arguments.layers:
        if name in per_cut:
            ohms[name] = 1e3 * per_cut[name]
        elif name in per_length:
            ohms[name] = 1e3 * per_length[name] * widths[name]
    for name, source in arguments.same_as:
        if source not in ohms:
            raise Failure(f"no resistance of {source} for {name}")
        ohms[name] = ohms[source]
    missing = [name for name in arguments.layers if not ohms.get(name)]
    if missing:
        raise Failure(f"no resistance for {', '.join(missing)} in {arguments.rc}")
    print(" ".join(f"{name} {ohms[name]:.8g}" for name in arguments.layers))


# the sign-off's figure: the lowest voltage at an instance's supply pin
def worst(arguments):
    rows = []
    for phase in arguments.phases:
        for activity in ACTIVITIES:
            for rail in RAILS:
                path = arguments.grid / phase_folder(phase) / f"{activity}.{rail}.csv"
                drop, place, count = None, None, 0
                try:
                    with open(path, newline="") as stream:
                        for record in csv.DictReader(stream):
                            volts = float(record["Voltage"])
                            value = arguments.supply - volts if rail == "VDD" else volts
                            count += 1
                            if drop is None or value > drop:
                                drop, place = value, record
                except (OSError, KeyError, ValueError) as error:
                    raise Failure(f"{path}: {error}")
                if count == 0:
                    raise Failure(f"{path} holds no pin")
                rows.append({"phase": phase, "activity": activity, "rail": rail, "mv": f"{1e3 * drop:.3f}",
                             "instance": place["Instance"].replace("\\", ""), "x": place["X location"],
                             "y": place["Y location"]})
    writer = csv.DictWriter(sys.stdout, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_drops(phase, path, layout, supply):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"no sign-off report at {phase}: {error}")
    recorded = report.get("inputs", {}).get(str(layout))
    if recorded is None:
        raise Failure(f"{path} names no digest of {layout}")
    if recorded != sha256(layout):
        raise Failure(f"{path} is of another {layout} than the one in place")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"{path}: no power figure")
    ir = report.get("checks", {}).get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: ir check {ir.get('status') or 'missing'}")
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}
    drops = {}
    for rail in RAILS:
        found = DROP_TEXT.match(items.get(f"drop/{rail}", ""))
        if not found:
            raise Failure(f"{path}: no {rail} drop figure")
        drops[rail] = 10.0 * float(found.group(1)) * supply
    return drops, power


def read_own(path):
    own = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                own[row["phase"], row["activity"], row["rail"]] = float(row["mv"])
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    return own


def standing(millivolts, plan, limit):
    if millivolts >= limit:
        return f"MISS, at or over {limit:.1f} mV"
    if millivolts >= plan:
        return f"over the plan; {limit - millivolts:.2f} mV of the sign-off's {limit:.1f} left to the chip's grid"
    return f"{plan - millivolts:.2f} mV of the plan's {plan:.1f} left to the chip's grid"


def judge(arguments):
    own = read_own(arguments.own)
    limit = 10.0 * arguments.limit_pct * arguments.supply
    reports = dict(arguments.signoff)
    missing = [phase for phase in arguments.phases if phase not in reports]
    if missing:
        raise Failure(f"no sign-off report named for {', '.join(missing)}")
    header = ["rail", "phase", "activity", "own mV", "sign-off mV", "ratio", "corrected mV",
              f"to {arguments.plan:.1f}", f"to {limit:.1f}", "standing"]
    lines, misses, agreements, powers = [header], [], [], {}
    for phase in arguments.phases:
        signoff, powers[phase] = signoff_drops(phase, reports[phase], arguments.layout, arguments.supply)
        first = powers[arguments.phases[0]]
        if abs(powers[phase] - first) > 1e-3 * first:
            raise Failure(f"the sign-off ran {powers[phase]:.2f} mW at {phase} and {first:.2f} mW at "
                          f"{arguments.phases[0]}")
        for rail in RAILS:
            keys = [(phase, activity, rail) for activity in ACTIVITIES]
            absent = [key for key in keys if key not in own]
            if absent:
                raise Failure(f"{arguments.own} has no {' '.join(absent[0][1:])} figure at {phase}")
            whole, window = own[keys[0]], own[keys[1]]
            if whole <= 0:
                raise Failure(f"{arguments.own}: no drop on {rail} at {phase}")
            ratio = signoff[rail] / whole
            difference = 100.0 * (whole - signoff[rail]) / signoff[rail]
            agreements.append((abs(difference), difference, rail, phase))
            if abs(difference) > arguments.tolerance:
                misses.append(f"{rail} at {phase} {difference:+.1f}% from the sign-off")
            corrected = window * ratio
            if corrected >= limit:
                misses.append(f"{rail} at {phase} {corrected:.2f} mV at the window's power")
            for activity, value, reference, fixed in (("whole", whole, f"{signoff[rail]:.3f}", signoff[rail]),
                                                      ("window", window, "-", corrected)):
                note = f"{difference:+.1f}% from the sign-off" if activity == "whole" else \
                    standing(fixed, arguments.plan, limit)
                lines.append([rail, phase, activity, f"{value:.3f}", reference, f"{ratio:.4f}", f"{fixed:.3f}",
                              f"{arguments.plan - fixed:+.2f}", f"{limit - fixed:+.2f}", note])

    widths = [max(len(line[column]) for line in lines) for column in range(len(header) - 1)]
    text = [f"# generated by scripts/drop_window.py from {arguments.own} and the sign-off's reports",
            f"{arguments.name}: static drop at TT, own grid analysis against the sign-off's (limit {limit:.1f} mV, "
            f"{arguments.limit_pct:g}% of {arguments.supply:.2f} V; power plan {arguments.plan:.1f} mV)"]
    if arguments.power:
        figures = dict(line.split() for line in arguments.power.read_text().splitlines() if line.strip())
        text.append(f"power: whole run {figures.get('whole', '?')} mW, measured window {figures.get('window', '?')} mW")
    text.append("sign-off: " + ", ".join(f"{phase} {reports[phase]} ({powers[phase]:.2f} mW)"
                                         for phase in arguments.phases))
    text += ["  ".join([cell.ljust(width) for cell, width in zip(line, widths)] + [line[-1]]) for line in lines]
    worst_agreement = max(agreements)
    text.append(f"agreement at the whole run: worst {worst_agreement[1]:+.1f}% ({worst_agreement[2]} at "
                f"{worst_agreement[3]}), at most {arguments.tolerance:g}%")
    if misses:
        text.append(f"{arguments.name}: FAIL " + "; ".join(misses))
    else:
        text.append(f"{arguments.name}: PASS every rail within {arguments.tolerance:g}% of the sign-off at the whole "
                    f"run, and under {limit:.1f} mV at the window's power")
    output = "\n".join(text) + "\n"
    if arguments.out:
        arguments.out.write_text(output)
    print(output, end="")
    return 1 if misses else 0


def phase_text(text):
    try:
        x, y = text.split(":")
        float(x), float(y)
    except ValueError:
        raise argparse.ArgumentTypeError(f"a phase is x:y in um, not {text}")
    return text


def phase_report(text):
    phase, _, path = text.partition("=")
    return phase_text(phase), path


def layer_pair(text):
    name, _, source = text.partition("=")
    if not name or not source:
        raise argparse.ArgumentTypeError(f"give LAYER=FROM, not {text}")
    return name, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("feed", help="voltage sources of the grid analysis at one phase")
    first.add_argument("--sources", required=True, type=Path, help="feed points, [power] sources")
    first.add_argument("--same-as", nargs="*", default=[], type=Path, help="feed points that must be the same")
    first.add_argument("--layer", default="M9")
    first.add_argument("--size", type=float, required=True, help="side of each source in um")
    first.add_argument("--supply", type=float, required=True, help="volts")
    first.add_argument("--out", required=True, type=Path)

    second = commands.add_parser("power", help="each instance's power for the grid, whole run and window")
    second.add_argument("--power-dir", required=True, type=Path)
    second.add_argument("--limits", required=True, type=Path)
    second.add_argument("--out", required=True, type=Path)

    third = commands.add_parser("resistance", help="the kit's resistances in ohm per square and per cut")
    third.add_argument("--rc", required=True, type=Path, help="the platform's set_layer_rc script")
    third.add_argument("--lef", required=True, type=Path, help="the technology LEF")
    third.add_argument("--layers", required=True, nargs="+")
    third.add_argument("--same-as", nargs="*", default=[], type=layer_pair, help="LAYER=FROM")

    fourth = commands.add_parser("worst", help="the worst pin of each solution")
    fourth.add_argument("--grid", required=True, type=Path)
    fourth.add_argument("--phases", required=True, nargs="+", type=phase_text)
    fourth.add_argument("--supply", type=float, required=True)

    fifth = commands.add_parser("judge", help="own drops against the sign-off's, and at the window's power")
    fifth.add_argument("--own", required=True, type=Path)
    fifth.add_argument("--phases", required=True, nargs="+", type=phase_text)
    fifth.add_argument("--signoff", required=True, nargs="+", type=phase_report, help="PHASE=REPORT")
    fifth.add_argument("--layout", required=True, type=Path, help="the DEF that the sign-off's reports must name")
    fifth.add_argument("--supply", type=float, required=True)
    fifth.add_argument("--limit-pct", type=float, required=True)
    fifth.add_argument("--plan", type=float, required=True, help="the power plan's bound in mV")
    fifth.add_argument("--tolerance", type=float, default=5.0, help="percent")
    fifth.add_argument("--power", type=Path)
    fifth.add_argument("--name", default="drop")
    fifth.add_argument("--out", type=Path)

    arguments = parser.parse_args()
    try:
        if arguments.command == "judge":
            return judge(arguments)
        {"feed": feed, "power": power, "resistance": resistance, "worst": worst}[arguments.command](arguments)
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f"drop_window: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
