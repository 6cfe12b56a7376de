#!/usr/bin/env python3
"""Hold the table map to the RTL: each table's macro instance and load mask bit, and each entry's row and half."""

import argparse
import re
import sys
from pathlib import Path

TOP = "sdm_slice"
KEYWORDS = {"if", "else", "for", "while", "case", "return", "assign", "begin", "end", "module", "function"}
INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b([A-Za-z_]\w*)\s*\(")
GENERATE = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Failure("unbalanced parentheses")


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def generate_spans(body):
    spans = []
    for match in GENERATE.finditer(body):
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", body[match.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                stop = match.end() + word.start()
                spans.append((match.start(), stop, match.group(1), match.group(2), match.group(3)))
                break
        else:
            raise Failure(f"generate block {match.group(3)} has no end")
    return spans


def instances(body):
    """Instances of a module body by name, each as (master, connections, (loop variable, bound) or None)."""
    found = {}
    spans = generate_spans(body)
    position = 0
    while True:
        match = INSTANCE.search(body, position)
        if not match:
            break
        position = match.end()
        master, name = match.groups()
        if master in KEYWORDS or name in KEYWORDS:
            continue
        end = closing(body, match.end() - 1)
        if not re.match(r"\s*;", body[end + 1:]):
            continue
        connections = {port: net.strip() for port, net in
                       re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body[match.end():end])}
        variable = None
        for start, stop, loop_variable, bound, label in spans:
            if start < match.start() < stop:
                name = f"{label}[*].{name}"
                variable = (loop_variable, bound)
        found[name] = (master, connections, variable)
        position = end
    return found


def parameter(body, name):
    match = re.search(rf"\bparameter\s+(?:int\s+)?{name}\s*=\s*(\d+)", body)
    if not match:
        raise Failure(f"no default for parameter {name}")
    return int(match.group(1))


def resolve(modules, path):
    """Master of a hierarchical instance path below the top, where label[n] names one pass of a generate loop."""
    module = TOP
    loop = None
    for part in path.split("."):
        if module not in modules:
            raise Failure(f"{path}: module {module} is not in the RTL")
        iteration = re.fullmatch(r"(\w+)\[(\d+)\]", part)
        if iteration:
            loop = (iteration.group(1), int(iteration.group(2)))
            continue
        found = instances(modules[module])
        key = f"{loop[0]}[*].{part}" if loop else part
        if key not in found:
            raise Failure(f"{path}: no instance {key} in {module}")
        if loop:
            bound = found[key][2][1]
            if loop[1] >= parameter(modules[module], bound):
                raise Failure(f"{path}: {loop[0]}[{loop[1]}] is beyond {bound}")
        module = found[key][0]
        loop = None
    return module


def read_map(path):
    text = Path(path).read_text()
    tables = []
    for block in re.split(r"^\.\. list-table::.*$", text, flags=re.M)[1:]:
        rows = []
        for line in block.splitlines():
            if re.match(r"^\S", line):
                break
            cell = re.match(r"^\s*(\* )?- ?(.*)$", line)
            if not cell:
                continue
            if cell.group(1):
                rows.append([])
            elif not rows:
                continue
            rows[-1].append(cell.group(2).replace("``", "").strip())
        tables.append(rows)
    prose = " ".join(re.sub(r"\.\. list-table::.*?(?=^\S)", "", text, flags=re.M | re.S).split())
    prose = prose.replace("``", "")
    return tables, prose


def find_table(tables, first_header):
    for rows in tables:
        if rows and rows[0] and rows[0][0] == first_header:
            return rows[0], rows[1:]
    raise Failure(f"no table headed '{first_header}'")


def need(pattern, text, what):
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise Failure(f"cannot read {what}")
    return match


def entry_rule(modules):
    """Row slice, half bit and the bits of each half, as the table's RTL reads them."""
    body = modules["sdm_table"]
    ram = [item for item in instances(body).values() if item[0].startswith("sdm_ram_")]
    if len(ram) != 1:
        raise Failure("sdm_table: expected one RAM wrapper")
    address = need(r"^(\w+)\[(\d+):(\d+)\]$", ram[0][1].get("address", ""), "the macro address of sdm_table")
    register, row_high, row_low = address.group(1), int(address.group(2)), int(address.group(3))
    read_data = ram[0][1].get("read_data", "")
    select = need(rf"if\s*\(\s*(\w+)\s*\)\s*\w+\s*<=\s*{read_data}\[(\d+):(\d+)\]\s*;\s*else\s*\w+\s*<=\s*"
                  rf"{read_data}\[(\d+):(\d+)\]\s*;", body, "the half select of sdm_table")
    half_bit = need(rf"\b{select.group(1)}\s*<=\s*{register}\[(\d+)\]", body, "the half bit of sdm_table")
    zero = need(r"^\{\s*(\d+)'b0+\s*,", ram[0][1].get("write_data", ""), "the unused row bits of sdm_table")
    width = int(need(r"\[(\d+):0\]\s+write_data", modules[ram[0][0]], f"the row width of {ram[0][0]}").group(1)) + 1
    return {
        "row": (row_high, row_low),
        "half": int(half_bit.group(1)),
        "odd": (int(select.group(2)), int(select.group(3))),
        "even": (int(select.group(4)), int(select.group(5))),
        "zero": (width - 1, width - int(zero.group(1))),
    }


def check_rules(rule, prose, failures):
    stated = need(r"is in row a\[(\d+):(\d+)\] of its macro", prose, "the row rule of the map")
    if (int(stated.group(1)), int(stated.group(2))) != rule["row"]:
        failures.append(f"row rule a[{stated.group(1)}:{stated.group(2)}], "
                        f"the RTL gives a[{rule['row'][0]}:{rule['row'][1]}]")
    stated = need(r"Even entries \(a\[(\d+)\] = 0\) take bits (\d+):(\d+) of the row and odd entries bits (\d+):(\d+)",
                  prose, "the half rule of the map")
    values = [int(value) for value in stated.groups()]
    if values[0] != rule["half"] or tuple(values[1:3]) != rule["even"] or tuple(values[3:5]) != rule["odd"]:
        failures.append(f"half rule a[{values[0]}], even {values[1]}:{values[2]}, odd {values[3]}:{values[4]}, "
                        f"the RTL gives a[{rule['half']}], even %d:%d, odd %d:%d" % (rule["even"] + rule["odd"]))
    stated = need(r"Bits (\d+):(\d+) are written as zero", prose, "the unused bits of the map")
    if (int(stated.group(1)), int(stated.group(2))) != rule["zero"]:
        failures.append(f"zero bits {stated.group(1)}:{stated.group(2)}, the RTL gives %d:%d" % rule["zero"])


def check_examples(rule, tables, failures):
    header, rows = find_table(tables, "Entry")
    if header != ["Entry", "Macro row", "Half", "Bits"] or not rows:
        raise Failure("the example table has other columns or no rows")
    high, low = rule["row"]
    for cells in rows:
        label = cells[0]
        number = re.fullmatch(r"(0x[0-9A-Fa-f]+) \((\d+)\)|(\d+)", label)
        if not number or len(cells) != 4:
            raise Failure(f"unparsed example row: {' | '.join(cells)}")
        entry = int(number.group(1), 16) if number.group(1) else int(number.group(3))
        if number.group(2) and int(number.group(2)) != entry:
            failures.append(f"entry {label}: hexadecimal and decimal differ")
        row = (entry >> low) & ((1 << (high - low + 1)) - 1)
        half = "odd" if (entry >> rule["half"]) & 1 else "even"
        bits = "%d:%d" % rule[half]
        if cells[1:] != [str(row), half, bits]:
            failures.append(f"entry {label}: row {cells[1]}, {cells[2]}, bits {cells[3]}; "
                            f"the RTL gives row {row}, {half}, bits {bits}")


def check_tables(modules, tables, prose, failures):
    table_master = need(r"lives on one (\w+) macro", prose, "the table macro of the map").group(1)
    header, rows = find_table(tables, "Table (p, l, s)")
    if header[:3] != ["Table (p, l, s)", "Macro instance", "Load mask bit"]:
        raise Failure("the table list has other columns")
    top = instances(modules[TOP])
    lanes = parameter(modules[TOP], "LANES")
    mask = need(r"(\w+)\[(\w+)\]\[(\w+)\]\s*=\s*\(\s*\w+\s*&\s*\w+\[([0-9a-z*+ ]+)\]\s*\)", modules["sdm_table_write"],
                "the load mask index of sdm_table_write")
    enable, first, second, index = mask.groups()
    seen = set()
    for cells in rows:
        name = re.fullmatch(r"([XY]), (\d+), ([iq])", cells[0])
        if not name or len(cells) != len(header):
            raise Failure(f"unparsed table row: {' | '.join(cells)}")
        polarization, lane, segment = name.group(1), int(name.group(2)), name.group(3)
        label = f"table ({polarization}, {lane}, {segment})"
        if (polarization, lane, segment) in seen:
            failures.append(f"{label}: listed twice")
        seen.add((polarization, lane, segment))
        key = f"g_lane[*].u_table_{polarization.lower()}_{segment}"
        if key not in top or top[key][0] != "sdm_table":
            failures.append(f"{label}: no sdm_table {key} in {TOP}")
            continue
        connections = top[key][1]
        loop_variable = top[key][2][0]
        write = re.fullmatch(rf"{enable}\[(\d)\]\[(\d)\]", connections.get("write_enable", ""))
        read = re.fullmatch(rf"\w+\[(\d)\]\[{loop_variable}\]\[(\d)\]", connections.get("read_address", ""))
        if not write or not read or write.groups() != read.groups():
            failures.append(f"{label}: the write enable and read address of {key} name different tables")
            continue
        expected = f"g_lane[{lane}].u_table_{polarization.lower()}_{segment}.u_ram.u_macro"
        if cells[1] != expected:
            failures.append(f"{label}: instance {cells[1]}, the RTL gives {expected}")
        else:
            try:
                master = resolve(modules, cells[1])
                if master != table_master:
                    failures.append(f"{label}: {cells[1]} is a {master}, not a {table_master}")
            except Failure as error:
                failures.append(f"{label}: {error}")
        bit = eval(index, {"__builtins__": {}}, {first: int(write.group(1)), second: int(write.group(2))})
        if cells[2] != str(bit):
            failures.append(f"{label}: load mask bit {cells[2]}, the RTL gives {bit}")
    wanted = {(p, l, s) for p in "XY" for l in range(lanes) for s in "iq"}
    for missing in sorted(wanted - seen):
        failures.append(f"table ({missing[0]}, {missing[1]}, {missing[2]}): not in the map")
    return len(rows)


def check_other_macros(modules, prose, failures):
    named = re.findall(r"(u_\w+(?:\.\w+)+) \((\w+)\)", prose)
    if len(named) != 2:
        raise Failure("cannot read the count store and delay line instances of the map")
    for path, master in named:
        paths = [path.replace("P_S", f"{p}_{s}") for p in "xy" for s in "iq"] if "P_S" in path else [path]
        for instance in paths:
            try:
                found = resolve(modules, instance)
            except Failure as error:
                failures.append(str(error))
                continue
            if found != master:
                failures.append(f"{instance}: {master} in the map, the RTL gives {found}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", type=Path, required=True, help="the table map document")
    parser.add_argument("rtl", nargs="+", type=Path, help="the design's RTL files")
    arguments = parser.parse_args()

    failures = []
    try:
        modules = read_modules(arguments.rtl)
        for name in (TOP, "sdm_table", "sdm_table_write"):
            if name not in modules:
                raise Failure(f"module {name} is not in the RTL")
        tables, prose = read_map(arguments.map)
        rule = entry_rule(modules)
        check_rules(rule, prose, failures)
        check_examples(rule, tables, failures)
        count = check_tables(modules, tables, prose, failures)
        check_other_macros(modules, prose, failures)
    except (Failure, OSError, KeyError, ValueError, SyntaxError, NameError) as error:
        print(f"table map: FAIL {arguments.map}: {error}")
        return 1

    for failure in failures:
        print(f"table map: FAIL {failure}")
    if failures:
        print(f"table map: FAIL, {len(failures)} wrong in {arguments.map}")
        return 1
    print(f"table map: PASS, {count} tables, row a[{rule['row'][0]}:{rule['row'][1]}], half a[{rule['half']}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
