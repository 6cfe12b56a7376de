#!/usr/bin/env python3
"""Settings and verdict of the scan shift simulation, and a netlist with a broken chain."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Failure(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            header = re.match(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", line)
            if not header:
                raise Failure(f"{path}:{number}: unparsed chain header: {line}")
            index, clock, scan_in, scan_out, length = header.groups()
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                           "length": int(length), "flops": []})
        elif line.startswith("  ") and chains:
            # the chain file keeps the layout's escapes of brackets
            chains[-1]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise Failure(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise Failure(f"{path}: chain {index} runs from {chain['in']} to {chain['out']}")
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {index} lists {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


def read_masters(path):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Failure(f"{path}: expected one flat module")
    masters = {}
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        masters[name.lstrip("\\")] = master
    if not masters:
        raise Failure(f"{path}: no instance found")
    return masters


def prepare(arguments):
    chains = read_chains(arguments.chains)
    masters = read_masters(arguments.netlist)
    lines = [f"+seed={arguments.seed}"]
    for chain in chains:
        index = chain["index"]
        # every scan cell of the kit has only QN, so each element inverts
        inverting = 0
        for flop in chain["flops"]:
            master = masters.get(flop)
            if master is None:
                raise Failure(f"chain {index}: {flop} is not in {arguments.netlist}")
            if not SCAN_CELL.match(master):
                raise Failure(f"chain {index}: {flop} is a {master}, not a scan flop")
            inverting += 1
        lines += [f"+length{index}={chain['length']}", f"+invert{index}={inverting % 2}",
                  f"+clock{index}={chain['clock']}"]
        print(f"chain {index}: {chain['clock']}, {chain['length']} flops, {inverting} from QN")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def log_tail(path, lines=12):
    for line in Path(path).read_text(errors="replace").splitlines()[-lines:]:
        print(f"  | {line}")


def judge(arguments):
    chains = read_chains(arguments.chains)
    passed = {}
    failed = set()
    summary = False
    for line in Path(arguments.log).read_text(errors="replace").splitlines():
        result = re.match(r"^SCAN (PASS|FAIL) chain (\d+)(.*)$", line)
        if result:
            verdict, index, rest = result.groups()
            if verdict == "PASS":
                passed[int(index)] = rest.strip()
            else:
                failed.add(int(index))
        elif re.match(rf"^scan: {CHAINS} chains shifted$", line):
            summary = True

    faults = []
    for chain in chains:
        index = chain["index"]
        if index in failed or index not in passed:
            faults.append(index)
            print(f"chain {index}: FAIL")
        else:
            print(f"chain {index}: {passed[index]}")
    if faults or not summary or arguments.status != 0:
        log_tail(arguments.log)
        print(f"scan shift: FAIL, simulator exit {arguments.status}, failing chains {faults}, see {arguments.log}")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains")
    return 0


def swap(arguments):
    """Exchanges the scan inputs of two chain elements, which cuts one chain short and closes a loop."""
    chains = read_chains(arguments.chains)
    names = []
    for position in (arguments.first, arguments.second):
        chain, element = (int(part) for part in position.split(":"))
        names.append(chains[chain]["flops"][element])

    text = Path(arguments.netlist).read_text()
    connections = []
    for name in names:
        statement = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not statement:
            raise Failure(f"{name} is not in {arguments.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", statement.group(1))
        if not pin:
            raise Failure(f"{name} has no SI connection")
        connections.append((statement.start(1) + pin.start(1), statement.start(1) + pin.end(1), pin.group(1)))

    # the later one first, so that the earlier offsets hold
    first, second = connections
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    Path(arguments.out).write_text(text)
    print(f"swapped SI of {names[0]} and {names[1]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    settings = commands.add_parser("prepare", help="plusargs of the testbench from the chain file and the netlist")
    settings.add_argument("--chains", required=True)
    settings.add_argument("--netlist", required=True)
    settings.add_argument("--seed", type=int, default=1)
    settings.add_argument("--out", required=True)
    settings.set_defaults(run=prepare)

    verdict = commands.add_parser("judge", help="every chain's result in the simulation log")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.set_defaults(run=judge)

    broken = commands.add_parser("swap", help="copy of the netlist with two chain elements swapped")
    broken.add_argument("--chains", required=True)
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--first", default="0:100", help="chain:element")
    broken.add_argument("--second", default="0:300", help="chain:element")
    broken.add_argument("--out", required=True)
    broken.set_defaults(run=swap)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
