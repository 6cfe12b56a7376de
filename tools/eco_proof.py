#!/usr/bin/env python3
"""Register data inputs of a changed netlist that differ from an old one, proved by eqcheck register by register."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROUNDS = 8


class Failure(Exception):
    pass


def instance(name):
    return re.compile(r"^  (\S+) \\?" + re.escape(name) + r" +\(\n(.*?)^  \);\n", re.M | re.S)


def tie(text, name, pins):
    match = instance(name).search(text)
    if not match:
        raise Failure(f"no instance {name}")
    body = re.sub(r"\.(\w+)\(([^()]*)\)", lambda pin: f".{pin.group(1)}(1'b0)" if pin.group(1) in pins
                  else pin.group(0), match.group(2))
    return text[:match.start(2)] + body + text[match.end(2):]


# a register of the new netlist alone goes into the old one too, with every pin open but a clock and data input
# held low in both, so that the two pair by name and its output is compared as one free value
def pad(text, candidate, name):
    match = instance(name).search(candidate)
    if not match:
        raise Failure(f"no instance {name} in the new netlist")
    body = re.sub(r"\.(\w+)\(([^()]*)\)", lambda pin: f".{pin.group(1)}(1'b0)" if pin.group(1) in ("D", "CLK")
                  else f".{pin.group(1)}()", match.group(2))
    block = match.group(0).replace(match.group(2), body)
    return re.sub(r"^endmodule\b", lambda end: block + end.group(0), text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="seconds for each run")
    arguments = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its working folder
    work = Path(arguments.work).resolve()
    (work / "in").mkdir(parents=True, exist_ok=True)
    (work / "run.log").unlink(missing_ok=True)
    old_text = Path(arguments.old).read_text()
    new_text = Path(arguments.new).read_text()
    top = re.search(r"^module\s+(\w+)", new_text, re.M).group(1)
    libraries = ", ".join(f"'{Path(path).resolve()}'" for path in arguments.lib)
    (work / "job.yaml").write_text("\n".join([
        "input_paths: [in/old.v, in/new.v]",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: [{libraries}]",
        "registers: paired",
        f"clock: [{', '.join(arguments.clock)}]",
        "control_rule: off",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "max_reported_differences: 1000",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]) + "\n")

    padded = []
    differing = set()
    for _ in range(ROUNDS):
        old_copy, new_copy = old_text, new_text
        for name in padded:
            old_copy = pad(old_copy, new_text, name)
            new_copy = tie(new_copy, name, ("D", "CLK"))
        for name in differing:
            old_copy = tie(old_copy, name, ("D",))
            new_copy = tie(new_copy, name, ("D",))
        (work / "in/old.v").write_text(old_copy)
        (work / "in/new.v").write_text(new_copy)
        (work / "report.json").unlink(missing_ok=True)
        with open(work / "run.log", "a") as log:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.budget + 300).returncode
        if not (work / "report.json").exists():
            raise Failure(f"eqcheck exit {status} without a report, see {work}/run.log")
        report = json.loads((work / "report.json").read_text())
        if status == 0 and report["verdict"] == "EQUIVALENT":
            print("\n".join(f"pin {name} D" for name in sorted(differing)))
            return 0

        unmatched = report["diagnosis"]["unmatched"]
        lost = [entry["register"] for entry in unmatched if entry["design"] != "candidate"]
        if lost:
            raise Failure("registers of the old netlist without partner: " + ", ".join(lost))
        fresh = [entry["register"] for entry in unmatched if entry["register"] not in padded]
        if fresh:
            padded += fresh
            continue
        if status != 1:
            raise Failure(f"eqcheck exit {status}: {report['why']}")

        points = {entry["candidate"] for entry in report["comparison"]["differences"]}
        others = sorted(point for point in points if not point.endswith(":data"))
        if others:
            raise Failure(f"{', '.join(others)} differ, and only a register's data input is set aside")
        found = {point[:-len(":data")] for point in points} - differing
        if not found:
            raise Failure(f"eqcheck names no new difference: {report['why']}")
        differing |= found
    raise Failure(f"no verdict after {ROUNDS} runs, see {work}/run.log")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"eco proof: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
