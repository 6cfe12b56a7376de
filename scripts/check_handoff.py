#!/usr/bin/env python3
"""Fails unless every hand-off view is present, names its cell and carries exactly the routed netlist's ports.

With --same-lef-as, the LEF view must also equal another release's LEF apart from the cell name.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# the module of the reference netlist, and the cell of the views unless --cell names another
DESIGN = "sdm_slice"
VIEWS = {
    "gds": ".gds",
    "lef": ".lef",
    "netlist": ".v",
    "spef": ".spef",
    "ss_lib": "_ss.lib",
    "ff_lib": "_ff.lib",
    "func_sdc": ".func.sdc",
    "shift_sdc": ".shift.sdc",
}
VERILOG_DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


class Failure(Exception):
    pass


def expand(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def netlist_ports(path, cell):
    text = path.read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{re.escape(cell)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Failure(f"no module {cell}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Failure(f"module {cell} has no endmodule")
    body = text[header.end():end]
    physical = re.search(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", body, re.M)
    if physical:
        raise Failure(f"holds physical-only cells ({physical.group(1)})")
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            declared.add(name)
            for bit in expand(name, high, low):
                ports[bit] = VERILOG_DIRECTIONS[direction]
    if set(listed) != declared:
        raise Failure(f"module header and port declarations differ: {sorted(set(listed) ^ declared)}")
    if not ports:
        raise Failure(f"module {cell} has no ports")
    supplies = sorted(set(ports) & {"VDD", "VSS"})
    if supplies:
        raise Failure(f"has supply ports {supplies}")
    return ports


def compare(ports, found, what, against="netlist"):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(ports) & set(found) if ports[name] != found[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} {against} ports missing from the {what} ({', '.join(missing[:8])})")
    if extra:
        problems.append(f"{len(extra)} {what} pins not in the {against} ({', '.join(extra[:8])})")
    if turned:
        problems.append(f"{len(turned)} pins with another direction than in the {against} ({', '.join(turned[:8])})")
    if problems:
        raise Failure("; ".join(problems))


def check_lef(path, ports, cell):
    lines = [line.split("#")[0].strip() for line in path.read_text(errors="replace").splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if macros != [cell]:
        raise Failure(f"macros {macros}, not {cell} alone")
    try:
        start = lines.index(f"MACRO {cell}")
        end = lines.index(f"END {cell}", start)
    except ValueError:
        raise Failure(f"no END {cell}")
    macro = lines[start + 1:end]
    if not any(re.fullmatch(rf"FOREIGN {re.escape(cell)}( .*)? ;", line) for line in macro):
        raise Failure(f"no FOREIGN {cell}")
    if not any(line.startswith("SIZE ") for line in macro):
        raise Failure("no SIZE")
    if "OBS" not in macro:
        raise Failure("no obstructions")
    found = {}
    uses = {}
    name = None
    shapes = 0
    for line in macro:
        words = line.rstrip(" ;").split()
        if words[:1] == ["PIN"]:
            name, direction, shapes = words[1], None, 0
        elif name is None:
            continue
        elif words[:1] == ["DIRECTION"]:
            direction = LEF_DIRECTIONS.get(" ".join(words[1:]))
            if direction is None:
                raise Failure(f"pin {name}: unknown direction {line}")
        elif words[:1] == ["USE"]:
            uses[name] = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            shapes += 1
        elif words == ["END", name]:
            if not shapes:
                raise Failure(f"pin {name} has no shape")
            if uses.get(name) not in ("POWER", "GROUND"):
                found[name] = direction
            name = None
    supplies = sorted(set(uses.values()) & {"POWER", "GROUND"})
    if supplies != ["GROUND", "POWER"]:
        raise Failure(f"supply pins of use {supplies} only")
    compare(ports, found, "LEF")
    return f"{len(found)} pins, {sum(use in ('POWER', 'GROUND') for use in uses.values())} supply pins"


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\S', re.S)


def liberty_groups(text):
    """The nested groups as (kind, arguments, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = ("", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Failure("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise Failure(f"unparsed Liberty token {token!r} after {' '.join(tokens[max(0, position - 4):position])}")
    if len(stack) != 1:
        raise Failure("unbalanced '{'")
    return root[3]


def check_liberty(path, ports, cell, library_name):
    groups = liberty_groups(path.read_text(errors="replace"))
    if len(groups) != 1 or groups[0][0] != "library":
        raise Failure("no single library group")
    library = groups[0]
    if library[1] != [library_name]:
        raise Failure(f"library is named {library[1]}, not {library_name}")
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if [group[1] for group in cells] != [[cell]]:
        raise Failure(f"cells {[group[1] for group in cells]}, not {cell} alone")
    found = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            found[group[1][0]] = group[2].get("direction")
        elif group[0] == "bus":
            bus = group[1][0]
            members = [member for member in group[3] if member[0] == "pin"]
            if not members:
                kind = types.get(group[2].get("bus_type"))
                if kind is None:
                    raise Failure(f"bus {bus} has no known bus_type")
                members = [("pin", [bit], {}, []) for bit in expand(bus, kind.get("bit_from"), kind.get("bit_to"))]
            for member in members:
                for name in member[1]:
                    if not name.startswith(f"{bus}["):
                        name = f"{bus}[{name}]"
                    found[name] = member[2].get("direction", group[2].get("direction"))
    compare(ports, found, "Liberty")
    return f"{len(found)} pins"


def check_spef(path, ports, cell):
    with path.open(errors="replace") as parasitics:
        head = [next(parasitics, "") for _ in range(40)]
        if not any(line.strip() == f'*DESIGN "{cell}"' for line in head):
            raise Failure(f'no *DESIGN "{cell}"')
        names = {}
        found = {}
        section = None
        for line in [*head, *parasitics]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
                continue
            if words[0] in ("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                break
            if section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                found[names.get(words[0], words[0])] = SPEF_DIRECTIONS.get(words[1])
    if not found:
        raise Failure("no *PORTS section")
    compare(ports, found, "SPEF")
    return f"{len(found)} ports"


def check_sdc(path, ports, cell):
    text = path.read_text(errors="replace")
    designs = re.findall(r"^\s*current_design\s+(\S+)\s*$", text, re.M)
    if designs != [cell]:
        raise Failure(f"current_design {designs}, not {cell} alone" if designs else f"no current_design {cell}")
    if "create_clock" not in text:
        raise Failure("no clock")
    named = set()
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        for name in match.group(1).strip("{}").split():
            named.add(name)
    unknown = sorted(name for name in named if name not in ports
                     and not any(fnmatch.fnmatchcase(port, name.replace("[", "[[]")) for port in ports))
    if unknown:
        raise Failure(f"{len(unknown)} ports named that the netlist lacks ({', '.join(unknown[:8])})")
    return f"{len(named)} ports named"


def check_same_lef(path, base, base_cell, cell):
    name = re.compile(rf"\b{re.escape(base_cell)}\b")
    ours = path.read_text(errors="replace").splitlines()
    theirs = [name.sub(cell, line) for line in base.read_text(errors="replace").splitlines()]
    for number, (line, expected) in enumerate(zip(ours, theirs), 1):
        if line != expected:
            raise Failure(f"line {number} differs from the base: {line.strip()!r}, base {expected.strip()!r}")
    if len(ours) != len(theirs):
        raise Failure(f"{len(ours)} lines, the base {len(theirs)}")
    return f"the same {len(ours)} lines as {base} apart from the cell name"


def check_gds(path, cell):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise Failure(f"top cells {tops}, not {cell} alone")
    return f"{layout.cells()} cells"


def check(arguments):
    cell = arguments.cell
    paths = {key: getattr(arguments, key) or arguments.dir / f"{cell}{suffix}" for key, suffix in VIEWS.items()}
    failures = set()
    for key, path in paths.items():
        if not path.is_file() or path.stat().st_size == 0:
            print(f"handoff check: FAIL {path} is missing or empty")
            failures.add(key)
    try:
        ports = netlist_ports(paths["netlist"], cell) if paths["netlist"].is_file() else None
    except Failure as failure:
        print(f"handoff check: FAIL {paths['netlist']}: {failure}")
        ports = None
    if ports is None:
        print("handoff check: FAIL, no ports to compare the views with")
        return 1
    try:
        compare(netlist_ports(arguments.reference, DESIGN), ports, "routed netlist", "reference")
    except (Failure, OSError) as failure:
        print(f"handoff check: FAIL {paths['netlist']} against {arguments.reference}: {failure}")
        failures.add("netlist")
    print(f"handoff check: {paths['netlist']} has {len(ports)} port bits")
    checks = {
        "gds": lambda path: check_gds(path, cell),
        "lef": lambda path: check_lef(path, ports, cell),
        "spef": lambda path: check_spef(path, ports, cell),
        "ss_lib": lambda path: check_liberty(path, ports, cell, f"{cell}_ss"),
        "ff_lib": lambda path: check_liberty(path, ports, cell, f"{cell}_ff"),
        "func_sdc": lambda path: check_sdc(path, ports, cell),
        "shift_sdc": lambda path: check_sdc(path, ports, cell),
    }
    for key, judge in checks.items():
        path = paths[key]
        if not path.is_file() or path.stat().st_size == 0:
            continue
        try:
            print(f"handoff check: {path}: {judge(path)}")
        except Failure as failure:
            print(f"handoff check: FAIL {path}: {failure}")
            failures.add(key)
    if arguments.same_lef_as:
        try:
            verdict = check_same_lef(paths["lef"], arguments.same_lef_as, arguments.lef_cell, cell)
            print(f"handoff check: {paths['lef']}: {verdict}")
        except (Failure, OSError) as failure:
            print(f"handoff check: FAIL {paths['lef']} against {arguments.same_lef_as}: {failure}")
            failures.add("lef")
    if failures:
        print(f"handoff check: FAIL, {len(failures)} of {len(VIEWS)} views")
        return 1
    print(f"handoff check: PASS, {len(VIEWS)} views")
    return 0


def drop_pin(arguments):
    lines = arguments.lib.read_text().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines)
                  if re.match(rf'\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*{{', line)), None)
    if start is None:
        sys.exit(f"handoff check: no pin {arguments.pin} in {arguments.lib}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    arguments.out.write_text("".join(lines[:start] + lines[end + 1:]))
    return 0


def move_pin(arguments):
    lines = arguments.lef.read_text().splitlines(keepends=True)
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif inside and words[:2] == ["END", arguments.pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            left, bottom, right, top = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {left:g} {bottom + arguments.dy:g} {right:g} {top + arguments.dy:g} ;\n"
            arguments.out.write_text("".join(lines))
            return 0
    sys.exit(f"handoff check: no rectangle of pin {arguments.pin} in {arguments.lef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="judge the views")
    checking.add_argument("--dir", type=Path, required=True, help="folder of the views")
    checking.add_argument("--cell", default=DESIGN, help="the name that every view must carry")
    checking.add_argument("--reference", type=Path, required=True, help="netlist whose ports are the design's")
    for key in VIEWS:
        checking.add_argument(f"--{key.replace('_', '-')}", dest=key, type=Path, help="in place of the folder's own")
    checking.add_argument("--same-lef-as", type=Path, help="a LEF that the view must equal line by line")
    checking.add_argument("--lef-cell", help="the cell name in that LEF, read as the view's own")
    dropping = commands.add_parser("drop-pin", help="write a copy of a Liberty view without one pin")
    dropping.add_argument("--lib", type=Path, required=True)
    dropping.add_argument("--pin", required=True)
    dropping.add_argument("--out", type=Path, required=True)
    moving = commands.add_parser("move-pin", help="write a copy of a LEF view with one pin rectangle moved")
    moving.add_argument("--lef", type=Path, required=True)
    moving.add_argument("--pin", required=True)
    moving.add_argument("--dy", type=float, required=True, help="microns")
    moving.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "check" and bool(arguments.same_lef_as) != bool(arguments.lef_cell):
        parser.error("--same-lef-as and --lef-cell go together")
    return {"check": check, "drop-pin": drop_pin, "move-pin": move_pin}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
