#!/usr/bin/env python3
"""Writes the model's three reset runs with every reset at the specification's minimum length for a core period.

The Resets section of the specification holds each reset pin low for at least 16 core_clk periods and 4
apb_pclk periods, which is the model's MINIMUM_RESET of 43 core cycles at 0.941 ns. The bench drives the reset
pins at falling edges of core_clk, so at another period the minimum is the smallest whole number of core
cycles that meets both.

The model is loaded as scripts/cases_at_period.py loads it, with its CORE_NS line changed, and with
MINIMUM_RESET and the single resets that open reset_core (64 cycles) and reset_apb (48) set to the minimum.
Only the power-on reset of bring-up and the APB reset of reset_both that outlasts a core reset stay longer.
Each run keeps its random seed and is written as NAME_min. The check command fails a core file on any reset
shorter than the minimum.
"""
import argparse
import math
import sys
import types
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PERIOD_LINE = "CORE_NS = 0.941\n"
MINIMUM_LINE = "MINIMUM_RESET = 43\n"
CORE_PERIODS = 16
APB_PERIODS = 4
APB_NS = 10.0
SUFFIX = "_min"
# the line of each run that sets the length of its single resets, if it has one of its own
OWN_LENGTH = {"reset_core": "    length = 64\n", "reset_apb": "    length = 48\n", "reset_both": None}
PINS = ("core reset", "APB reset")


class Failure(Exception):
    pass


def minimum_cycles(core_ns):
    return max(CORE_PERIODS, math.ceil(APB_PERIODS * APB_NS / core_ns - 1e-9))


def function_text(source, name):
    start = source.find(f"\ndef {name}(lanes):\n")
    if start < 0:
        raise Failure(f"gen_cases.py has no run {name}")
    end = source.find("\ndef ", start + 1)
    return start, end if end > 0 else len(source)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise Failure(f"{where} has no single line '{old.strip()}'")
    return text.replace(old, new)


def load_model(folder, core_ns, minimum):
    folder = Path(folder)
    sys.path.insert(0, str(folder))
    modules = {}
    for name in ("scenario", "gen_cases"):
        path = folder / f"{name}.py"
        source = path.read_text()
        if name == "scenario":
            source = replace_once(source, PERIOD_LINE, f"CORE_NS = {core_ns!r}\n", path)
        else:
            source = replace_once(source, MINIMUM_LINE, f"MINIMUM_RESET = {minimum}\n", path)
            for run, line in OWN_LENGTH.items():
                if line is None:
                    continue
                start, end = function_text(source, run)
                body = replace_once(source[start:end], line, f"    length = {minimum}\n", f"{path} run {run}")
                source = source[:start] + body + source[end:]
        module = types.ModuleType(name)
        module.__file__ = str(path)
        sys.modules[name] = module
        exec(compile(source, str(path), "exec"), module.__dict__)
        modules[name] = module
    if abs(modules["scenario"].APB_NS - APB_NS) > 1e-9:
        raise Failure(f"the model's apb_pclk period is {modules['scenario'].APB_NS} ns, not {APB_NS} ns")
    resolve_before_points(modules["gen_cases"])
    return modules["gen_cases"]


# A sweep point whose load the reset drops leaves the row as the last uncertain write left it, and a second
# uncertain write on it would have three outcomes, which the model cannot express. A certain load of the row
# goes ahead of such a point, as after each of the sweep's points aimed at the load's table write.
def resolve_before_points(gen_cases):
    from core import Either
    point = gen_cases.core_point

    def resolved_point(run, offset, both, configs, row, delay, load_wait, write_at=None):
        entries = [table[entry] for table in run.core.tables.values() for entry in (2 * row, 2 * row + 1)]
        if offset is not None and any(isinstance(entry, Either) for entry in entries):
            loads = run.count("load")
            gen_cases.load_row(run, row, 0xF, gen_cases.random_row(run.rng))
            run.advance_until(lambda: run.count("load") > loads)
            run.poll(gen_cases.STATUS, gen_cases.READY, gen_cases.ALL_STATUS)
            gen_cases.prepare(run, "update", offset, configs, row)
            gen_cases.prepare(run, "load", offset, configs, row)
            run.resolved = getattr(run, "resolved", 0) + 1
        return point(run, offset, both, configs, row, delay, load_wait, write_at)

    gen_cases.core_point = resolved_point


# reset pulses of a core file: pin, bench cycle of the fall, cycles low. The bench drives an R line at the
# falling edge of core_clk that ends its cycle and holds both pins low from time 0, so the power-on pulse is one
# cycle longer than its R lines show.
def reset_pulses(text):
    level = [0, 0]
    fall = [0, 0]
    pulses = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0] != "R":
            continue
        if len(words) != 4 or not words[1].isdigit() or any(word not in ("0", "1") for word in words[2:]):
            raise Failure(f"line {number}: cannot read '{line}'")
        cycle = int(words[1])
        for pin in (0, 1):
            new = int(words[2 + pin])
            if new == level[pin]:
                continue
            if new == 0:
                fall[pin] = cycle
            else:
                pulses.append((pin, fall[pin], cycle - fall[pin] + int(fall[pin] == 0)))
            level[pin] = new
    for pin in (0, 1):
        if level[pin] == 0:
            raise Failure(f"the {PINS[pin]} is still low at the end")
    if not any(fall == 0 for _, fall, _ in pulses):
        raise Failure("no power-on reset")
    return pulses


# every pulse at least the minimum, and each pin's shortest pulse after power-on exactly at it
def check_pulses(text, core_ns, minimum):
    pulses = reset_pulses(text)
    lines = []
    problems = []
    for pin in (0, 1):
        lengths = [length for each, fall, length in pulses if each == pin and fall > 0]
        short = [(fall, length) for each, fall, length in pulses if each == pin and length < minimum]
        for fall, length in short[:3]:
            problems.append(f"{PINS[pin]} at cycle {fall} lasts {length} cycles ({length * core_ns:.3f} ns), "
                            f"under the minimum of {minimum} ({minimum * core_ns:.3f} ns)")
        if len(short) > 3:
            problems.append(f"{len(short) - 3} more {PINS[pin]} pulses under the minimum")
        if not lengths:
            lines.append(f"{PINS[pin]}: power-on only")
            continue
        at_minimum = lengths.count(minimum)
        lines.append(f"{PINS[pin]}: {len(lengths)} after power-on, {min(lengths)} to {max(lengths)} cycles "
                     f"({min(lengths) * core_ns:.3f} to {max(lengths) * core_ns:.3f} ns), {at_minimum} at the minimum")
        if not short and min(lengths) != minimum:
            problems.append(f"the shortest {PINS[pin]} lasts {min(lengths)} cycles, not the minimum of {minimum}")
    return lines, problems


def generate(name, lanes):
    import gen_cases
    from apb import Uncertain
    try:
        run = gen_cases.RUNS[name](lanes)
        minimum = gen_cases.MINIMUM_RESET
        core_ns = sys.modules["scenario"].CORE_NS
        run.name = name + SUFFIX
        longer = " and the APB reset made to outlast a core reset" if name == "reset_both" else ""
        run.note(f"written by model/reset_min/gen_reset_min.py: every reset at the specification's minimum of "
                 f"{minimum} core cycles ({minimum * core_ns:.3f} ns) at a core period of {core_ns} ns, apart from "
                 f"the power-on reset{longer}")
        if getattr(run, "resolved", 0):
            run.note(f"a certain load of the swept row goes ahead of {run.resolved} sweep points, each after an "
                     f"uncertain write that a dropped load left in the row")
        core_text, apb_text = run.finish()
    except (gen_cases.ModelError, Uncertain) as error:
        return name + SUFFIX, None, None, str(error)
    return name + SUFFIX, core_text, apb_text, run.now


def write_runs(arguments):
    minimum = minimum_cycles(arguments.core_ns)
    load_model(arguments.model, arguments.core_ns, minimum)
    print(f"gen_reset_min: core clock {arguments.core_ns} ns, minimum reset {minimum} core cycles "
          f"({minimum * arguments.core_ns:.3f} ns)", flush=True)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    unplaced = []
    failed = False
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        lanes = [arguments.lanes] * len(arguments.runs)
        for name, core_text, apb_text, result in pool.map(generate, arguments.runs, lanes):
            if core_text is None:
                print(f"not placed: {name}: {result}", file=sys.stderr, flush=True)
                unplaced.append(f"{name}: {result}")
                continue
            lines, problems = check_pulses(core_text, arguments.core_ns, minimum)
            if problems:
                failed = True
                for problem in problems:
                    print(f"{name}: {problem}", file=sys.stderr)
                continue
            (out / f"{name}.core").write_text(core_text)
            (out / f"{name}.apb").write_text(apb_text)
            print(f"{name}: {result} cycles; " + "; ".join(lines), flush=True)
    header = (f"# generated by model/reset_min/gen_reset_min.py: runs the model cannot place with resets of "
              f"{minimum} core cycles at {arguments.core_ns} ns")
    Path(arguments.unplaced).write_text("\n".join([header] + unplaced) + "\n")
    return 1 if failed else 0


def check_files(arguments):
    minimum = minimum_cycles(arguments.core_ns)
    failed = False
    for path in arguments.files:
        try:
            lines, problems = check_pulses(Path(path).read_text(), arguments.core_ns, minimum)
        except (Failure, OSError) as error:
            lines, problems = [], [str(error)]
        for line in lines:
            print(f"{path}: {line}")
        for problem in problems:
            print(f"{path}: FAIL {problem}")
        failed = failed or bool(problems)
    verdict = "FAIL" if failed else "PASS"
    print(f"reset lengths at {arguments.core_ns} ns: {verdict}, minimum {minimum} core cycles "
          f"({minimum * arguments.core_ns:.3f} ns)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the runs")
    write.add_argument("--model", required=True, help="the model's folder")
    write.add_argument("--core-ns", type=float, required=True, help="core clock period in ns")
    write.add_argument("--out", required=True)
    write.add_argument("--unplaced", required=True, help="the runs that the model cannot place, one a line")
    write.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    write.add_argument("--jobs", type=int, default=3)
    write.add_argument("runs", nargs="*", default=list(OWN_LENGTH))
    check = commands.add_parser("check", help="check the reset lengths of core files")
    check.add_argument("--core-ns", type=float, required=True, help="core clock period in ns")
    check.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            unknown = sorted(set(arguments.runs) - set(OWN_LENGTH))
            if unknown:
                raise Failure(f"no such run: {', '.join(unknown)}")
            return write_runs(arguments)
        return check_files(arguments)
    except (Failure, OSError) as error:
        print(f"gen_reset_min: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
