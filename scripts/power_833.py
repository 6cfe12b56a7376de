#!/usr/bin/env python3
"""The project's own power of a routed level, set against the sign-off's figures by group."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("macros", "internal", "switching", "leakage", "total")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Failure(Exception):
    pass


def plusargs(text):
    values = {}
    for word in text.split():
        name, _, value = word.lstrip("+").partition("=")
        values[name] = value
    for name in ("test", "cases", "period_ns"):
        if not values.get(name):
            raise Failure(f"the workload '{text}' sets no +{name}")
    return values


def dump_unit(vcd):
    header = []
    with open(vcd) as stream:
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header))
    if not match or match.group(2) not in TIME_UNITS:
        raise Failure(f"{vcd}: no time scale in the header")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def configuration(path, seen=()):
    if path in seen:
        raise Failure(f"{path} includes itself")
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")
    included = table.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in configuration(name, seen + (path,)).items():
            table.setdefault(key, value)
            if isinstance(value, dict) and isinstance(table[key], dict):
                for inner, setting in value.items():
                    table[key].setdefault(inner, setting)
    return table


# as the sign-off picks it: [power] workload, else the bench's run named after the workload, else its first run,
# with the first clock's period added where the run sets none
def workload(arguments):
    table = configuration(arguments.config)
    text = table.get("power", {}).get("workload")
    try:
        design = json.loads(Path(table["design"]).read_text())
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"{arguments.config}: no bench runs or clocks in its design description ({error})")
    if text is None:
        text = next((run for run in runs if "workload" in run), runs[0] if runs else None)
    if not text or not text.lstrip().startswith("+"):
        raise Failure(f"{arguments.config}: the workload '{text}' is no list of plusargs")
    if "period_ns" not in plusargs_names(text):
        text = f"{text} +period_ns={period:g}"
    plusargs(text)
    print(text)


def plusargs_names(text):
    return {word.lstrip("+").partition("=")[0] for word in text.split()}


# the bench counts cycle N from the core clock's rising edge at (N + 0.5) periods
def window(arguments):
    workload = plusargs(arguments.workload)
    period = float(workload["period_ns"]) * 1e-9
    core = Path(workload["cases"]) / f"{workload['test']}.core"
    marks = {}
    for line in core.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "M":
            marks[words[2]] = int(words[1])
    if "measure_start" not in marks or "measure_end" not in marks:
        raise Failure(f"{core} marks no measured window")
    unit = dump_unit(arguments.vcd)
    edges = [round((marks[name] + 0.5) * period / unit) for name in ("measure_start", "measure_end")]
    print(f"{edges[0]} {edges[1]}")
    print(f"measured window: cycles {marks['measure_start']} to {marks['measure_end']}", file=sys.stderr)


def milliwatts(path):
    try:
        report = json.loads(path.read_text())
        total = report["Total"]
        return {
            "macros": 1e3 * report["Macro"]["total"],
            "internal": 1e3 * total["internal"],
            "switching": 1e3 * total["switching"],
            "leakage": 1e3 * total["leakage"],
            "total": 1e3 * total["total"],
        }
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{path}: {error}")


# the limits' estimate of each macro instance comes on top of its Liberty power, as the sign-off adds it
def estimates(macros, limits):
    table = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    counts = {}
    for line in macros.read_text().splitlines():
        if line.strip():
            name, count = line.split()
            counts[name] = int(count)
    if not counts:
        raise Failure(f"{macros} lists no macro")
    missing = sorted(set(counts) - set(table))
    if missing:
        raise Failure(f"{limits} has no estimate for {', '.join(missing)}")
    return counts, {name: count * table[name] for name, count in counts.items()}


def annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "vcd" not in counts:
        raise Failure(f"{path} counts no pin from the dump")
    return counts["vcd"], sum(counts.values())


def compare(arguments):
    folder = arguments.dir
    counts, added = estimates(folder / "macros.txt", arguments.limits)
    extra = sum(added.values())
    runs = {}
    for name in ("power", "unloaded", "window"):
        figures = milliwatts(folder / f"{name}.json")
        figures["macros"] += extra
        figures["total"] += extra
        runs[name] = figures
    reference = {}
    for word in arguments.signoff:
        name, _, value = word.partition("=")
        if name not in GROUPS or not value:
            raise Failure(f"sign-off figure '{word}' is not GROUP=MW")
        reference[name] = float(value)
    if set(reference) != set(GROUPS):
        raise Failure(f"the sign-off's figures need every group: {', '.join(GROUPS)}")
    annotated, pins = annotation(folder / "annotation.txt")

    print(f"{arguments.name}: power at TT (mW)")
    print(f"{'group':<10} {'sign-off':>9} {arguments.name:>9} {'difference':>11} {'unloaded':>9} {'window':>9}")
    misses = []
    for group in GROUPS:
        ours = runs["power"][group]
        difference = 100.0 * (ours - reference[group]) / reference[group]
        if abs(difference) > arguments.tolerance:
            misses.append(group)
        print(f"{group:<10} {reference[group]:9.2f} {ours:9.2f} {difference:+10.1f}% "
              f"{runs['unloaded'][group]:9.2f} {runs['window'][group]:9.2f}")
    print("macro estimates: " + ", ".join(f"{counts[name]} {name} at {added[name] / counts[name]:.2f}"
                                          for name in sorted(counts)) + f", {extra:.2f} mW in all")
    share = 100.0 * annotated / pins if pins else 0.0
    print(f"activity from the dump: {annotated} of {pins} pins ({share:.1f}%)")
    if share < arguments.min_annotated:
        misses.append(f"activity on {share:.1f}% of pins")
    if misses:
        print(f"{arguments.name}: FAIL beyond {arguments.tolerance:g}% of the sign-off: {', '.join(misses)}")
        return 1
    print(f"{arguments.name}: PASS every group within {arguments.tolerance:g}% of the sign-off")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    resolve = commands.add_parser("workload", help="the plusargs of the run that gives the sign-off's power")
    resolve.add_argument("--config", required=True, help="the level's sign-off configuration")
    first = commands.add_parser("window", help="the bench's measured window in the dump's time steps")
    first.add_argument("--workload", required=True, help="the bench's plusargs")
    first.add_argument("--vcd", required=True, type=Path)
    second = commands.add_parser("compare", help="figures by group against the sign-off's")
    second.add_argument("--dir", required=True, type=Path)
    second.add_argument("--limits", required=True, type=Path)
    second.add_argument("--signoff", required=True, nargs="+", help="GROUP=MW for each group")
    second.add_argument("--tolerance", type=float, default=5.0, help="percent")
    second.add_argument("--min-annotated", type=float, default=99.0, help="percent of pins")
    second.add_argument("--name", default="power")
    arguments = parser.parse_args()
    try:
        if arguments.command == "workload":
            workload(arguments)
            return 0
        if arguments.command == "window":
            window(arguments)
            return 0
        return compare(arguments)
    except (Failure, OSError) as error:
        print(f"power_833: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
