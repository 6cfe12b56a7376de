#!/usr/bin/env python3
"""Source list and verdict of the four-state reset simulation, on the RTL or on a patched copy of it."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = ["tb/xcheck/ICGx1_ASAP7_75t_L.sv", "tb/xcheck/sdm_reset_xcheck_tb.sv"]


class Failure(Exception):
    pass


def design_sources(design):
    sources = json.loads(Path(design).read_text())["files"]
    if not sources:
        raise Failure(f"{design} lists no sources")
    return sources


def macro_models():
    models = sorted(str(path) for path in Path("tb/macros").glob("*.sv"))
    if not models:
        raise Failure("no macro models in tb/macros")
    return models


def write_list(arguments):
    sources = design_sources(arguments.design)
    if arguments.patch:
        work = Path(arguments.work)
        if work.exists():
            shutil.rmtree(work)
        for source in sources:
            (work / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, work / source)
        applied = subprocess.run(["patch", "-p1", "-s", "-d", str(work), "-i", str(Path(arguments.patch).resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            raise Failure(f"{arguments.patch} does not apply: {applied.stdout}{applied.stderr}")
        sources = [str(work / source) for source in sources]
    for path in BENCH:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    Path(arguments.out).write_text("\n".join(macro_models() + sources + BENCH) + "\n")
    return 0


def log_tail(path, lines=12):
    for line in Path(path).read_text(errors="replace").splitlines()[-lines:]:
        print(f"  | {line}")


def judge(arguments):
    text = Path(arguments.log).read_text(errors="replace")
    summary = re.search(r"^xcheck: (\d+) core cycles after reset, (\d+) core and (\d+) APB outputs", text, re.M)
    passed = re.search(r"^XCHECK PASS$", text, re.M)
    if not summary:
        log_tail(arguments.log)
        print(f"reset xcheck: FAIL, simulator exit {arguments.status}, the run did not finish, see {arguments.log}")
        return 1
    cycles, core, apb = (int(group) for group in summary.groups())
    if core or apb or not passed or arguments.status != 0:
        log_tail(arguments.log)
        print(f"reset xcheck: FAIL, simulator exit {arguments.status}, {core} core and {apb} APB output faults "
              f"in {cycles} cycles, see {arguments.log}")
        return 1
    print(f"reset xcheck: PASS, no output unknown in {cycles} core cycles after both resets")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("files", help="source list of the simulation")
    sources.add_argument("--design", default="design.json")
    sources.add_argument("--patch", help="a deliberate fault, applied to a copy of the sources")
    sources.add_argument("--work", help="folder of the patched copy")
    sources.add_argument("--out", required=True)
    sources.set_defaults(run=write_list)

    verdict = commands.add_parser("judge", help="the bench's verdict in the simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.set_defaults(run=judge)

    arguments = parser.parse_args()
    if getattr(arguments, "patch", None) and not arguments.work:
        parser.error("--patch needs --work")
    try:
        return arguments.run(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"reset xcheck: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
