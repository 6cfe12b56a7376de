#!/usr/bin/env python3
"""Writes bench vectors from the reference model with the core clock at another period.

The model's scenario places every APB transfer against core cycles for a core clock of 0.941 ns beside
apb_pclk at 10 ns. A grade with a faster core clock runs more core cycles to each APB cycle, so its workload
needs vectors placed for its own period. This loads the model's scenario module with only its CORE_NS line
changed, so that every figure the model derives from the period follows, then runs the model's own
generator with the remaining arguments.
"""
import argparse
import sys
import types
from pathlib import Path

PERIOD_LINE = "CORE_NS = 0.941\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="the model's folder")
    parser.add_argument("--core-ns", type=float, required=True, help="core clock period in ns")
    parser.add_argument("rest", nargs=argparse.REMAINDER, help="arguments of the model's gen_cases.py")
    arguments = parser.parse_args()
    model = Path(arguments.model)
    path = model / "scenario.py"
    source = path.read_text()
    if source.count(PERIOD_LINE) != 1:
        print(f"cases_at_period: {path} has no single line '{PERIOD_LINE.strip()}'", file=sys.stderr)
        return 1
    sys.path.insert(0, str(model))
    scenario = types.ModuleType("scenario")
    scenario.__file__ = str(path)
    sys.modules["scenario"] = scenario
    exec(compile(source.replace(PERIOD_LINE, f"CORE_NS = {arguments.core_ns!r}\n"), str(path), "exec"), scenario.__dict__)
    import gen_cases
    sys.argv = [str(model / "gen_cases.py")] + [arg for arg in arguments.rest if arg != "--"]
    print(f"cases_at_period: core clock {scenario.CORE_NS} ns, {scenario.P:.4f} core cycles to each APB cycle")
    return gen_cases.main()


if __name__ == "__main__":
    sys.exit(main())
