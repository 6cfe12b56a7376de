#!/usr/bin/env python3
"""Hold the table map to the RTL: each table's macro instance and load mask bit, each entry's row and half, and
the delay line's macros, with the split derivative's banks where the RTL has them."""

import argparse
import re
import sys
from pathlib import Path

TOP = "sdm_slice"
KEYWORDS = {"if", "else", "for", "while", "case", "return", "assign", "begin", "end", "module", "function"}
INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b([A-Za-z_]\w*)\s*\(")
GENERATE = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
NUMBERS = {"two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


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
    """Instances of a module body by name, each as (master, connections, loops), where loops lists the enclosing
    generate loops from the outside in as (label, loop variable, bound)."""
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
        loops = [(label, loop_variable, bound) for start, stop, loop_variable, bound, label in spans
                 if start < match.start() < stop]
        name = ".".join([f"{label}[*]" for label, _, _ in loops] + [name])
        found[name] = (master, connections, loops)
        position = end
    return found


def parameter(body, name):
    match = re.search(rf"\b(?:parameter|localparam)\s+(?:int\s+)?{name}\s*=\s*(\d+)", body)
    if not match:
        raise Failure(f"no default for parameter {name}")
    return int(match.group(1))


def resolve(modules, path):
    """Master of a hierarchical instance path below the top, where label[n] names one pass of a generate loop."""
    module = TOP
    loops = []
    for part in path.split("."):
        if module not in modules:
            raise Failure(f"{path}: module {module} is not in the RTL")
        iteration = re.fullmatch(r"(\w+)\[(\d+)\]", part)
        if iteration:
            loops.append((iteration.group(1), int(iteration.group(2))))
            continue
        found = instances(modules[module])
        key = ".".join([f"{label}[*]" for label, _ in loops] + [part])
        if key not in found:
            raise Failure(f"{path}: no instance {key} in {module}")
        for (label, index), (_, _, bound) in zip(loops, found[key][2]):
            if index >= parameter(modules[module], bound):
                raise Failure(f"{path}: {label}[{index}] is beyond {bound}")
        module = found[key][0]
        loops = []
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
        loop_variable = top[key][2][-1][1]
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


def check_other_macros(modules, prose, failures, banked=None):
    """The count store and delay line instances, leaving out the single delay line macro where the RTL has banks."""
    named = re.findall(r"(u_\w+(?:\.\w+)+) \((\w+)\)", prose)
    if len(named) != 2:
        raise Failure("cannot read the count store and delay line instances of the map")
    for path, master in named:
        if banked and path.startswith(banked + "."):
            continue
        paths = [path.replace("P_S", f"{p}_{s}") for p in "xy" for s in "iq"] if "P_S" in path else [path]
        for instance in paths:
            try:
                found = resolve(modules, instance)
            except Failure as error:
                failures.append(str(error))
                continue
            if found != master:
                failures.append(f"{instance}: {master} in the map, the RTL gives {found}")


def number(word, what):
    if word not in NUMBERS:
        raise Failure(f"cannot read {what} '{word}' of the map")
    return NUMBERS[word]


def stated_banks(prose):
    """The split derivative's delay line as the map states it, with its own rule checked for consistency."""
    text = prose.replace("*", "")
    built = need(r"memory is built from (\d+) (\w+) macros in (\w+) banks of (\w+)\.", text,
                 "the split delay line macros of the map")
    rule = need(r"Delay line row r \(0 to (\d+)\) lies in bank r\[(\d+):(\d+)\] \(r mod (\d+)\), at row "
                r"r\[(\d+):(\d+)\] \(r div (\d+)\) of the bank's (\w+) macros "
                r"(u_\w+(?:\.u_\w+)*)\.(\w+)\[b\]\.(\w+)\[0\.\.(\d+)\]\.(\w+)\.", text,
                "the split delay line row rule of the map")
    data = need(r"Macro m holds bits (\d+)m\+(\d+) : (\d+)m of the (\d+)-bit word \{(\d+)'b0, (\w+)\}, "
                r"whose bit (\d+) is unused", text, "the split delay line data bits of the map")
    gate = need(r"The (\w+) macros of a bank share one clock gate", text, "the split delay line clock gate of the map")
    stated = {
        "master": built.group(2),
        "banks": number(built.group(3), "the bank count"),
        "macros": number(built.group(4), "the macros per bank"),
        "rows": int(rule.group(1)) + 1,
        "bank": (int(rule.group(2)), int(rule.group(3))),
        "row": (int(rule.group(5)), int(rule.group(6))),
        "byte": (int(data.group(1)), int(data.group(2)) + 1),
        "word": int(data.group(4)),
        "pad": int(data.group(5)),
        "data": data.group(6),
        "prefix": rule.group(9),
        "labels": (rule.group(10), rule.group(11)),
        "leaf": rule.group(13),
    }
    modulus, divisor = int(rule.group(4)), int(rule.group(7))
    bank_high, bank_low = stated["bank"]
    row_high, row_low = stated["row"]
    wrong = []
    if int(built.group(1)) != stated["banks"] * stated["macros"]:
        wrong.append(f"{built.group(1)} macros in {stated['banks']} banks of {stated['macros']}")
    if {number(rule.group(8), "the macros per bank"), int(rule.group(12)) + 1,
            number(gate.group(1), "the macros per clock gate")} != {stated["macros"]}:
        wrong.append(f"banks of {stated['macros']} against macros 0..{rule.group(12)}")
    if bank_low != 0 or modulus != stated["banks"] or 1 << (bank_high + 1) != modulus:
        wrong.append(f"bank r[{bank_high}:{bank_low}] as r mod {modulus} in {stated['banks']} banks")
    if 1 << row_low != divisor or 1 << (row_high + 1) != stated["rows"]:
        wrong.append(f"row r[{row_high}:{row_low}] as r div {divisor} of rows 0 to {stated['rows'] - 1}")
    if int(data.group(3)) != stated["byte"][0] or int(data.group(7)) != stated["word"] - stated["pad"] \
            or stated["macros"] * stated["byte"][1] != stated["word"]:
        wrong.append(f"bits {data.group(1)}m+{data.group(2)} : {data.group(3)}m with bit {data.group(7)} unused")
    return stated, wrong


def banked_wrapper(modules, stated):
    """The delay line RAM wrapper where its memory is in banks, else None."""
    wrapper = resolve(modules, stated["prefix"])
    key = f"{stated['labels'][0]}[*].{stated['labels'][1]}[*].{stated['leaf']}"
    return wrapper if key in instances(modules[wrapper]) else None


def rtl_banks(modules, wrapper, stated):
    """The split derivative's delay line as the banked wrapper builds it."""
    body = modules[wrapper]
    found = instances(body)
    key = f"{stated['labels'][0]}[*].{stated['labels'][1]}[*].{stated['leaf']}"
    master, connections, loops = found[key]
    (_, bank_variable, bank_bound), (_, macro_variable, macro_bound) = loops

    def source(expression):
        while re.fullmatch(r"\w+", expression):
            assigned = re.search(rf"\bassign\s+{expression}\s*=\s*([^;]+);", body)
            if not assigned:
                break
            expression = assigned.group(1).strip()
        return expression

    def width(net):
        return int(need(rf"\[(\d+):0\]\s+{net}\b", body, f"the width of {net} in {wrapper}").group(1)) + 1

    select = need(rf"\(\s*(\w+(?:\[\d+:\d+\])?)\s*==\s*{bank_variable}\s*\)", source(connections.get("ce_in", "")),
                  f"the bank select of {wrapper}")
    bank = need(r"^address\[(\d+):(\d+)\]$", source(select.group(1)), f"the bank bits of {wrapper}")
    row = need(r"^address\[(\d+):(\d+)\]$", source(connections.get("addr_in", "")), f"the macro row bits of {wrapper}")
    byte = need(rf"^(\w+)\[\s*(\d+)\s*\*\s*{macro_variable}\s*\+:\s*(\d+)\s*\]$", connections.get("wd_in", ""),
                f"the macro data bits of {wrapper}")
    word = need(r"^\{\s*(\d+)'b0+\s*,\s*(\w+)\s*\}$", source(byte.group(1)), f"the word of {wrapper}")
    gates = [name for name, (gate_master, gate_connections, gate_loops) in found.items()
             if gate_master == "sdm_clock_gate" and len(gate_loops) == 1 and gate_loops[0][0] == stated["labels"][0]
             and gate_connections.get("gated_clk") == connections.get("clk")]
    return {
        "master": master,
        "banks": parameter(body, bank_bound),
        "macros": parameter(body, macro_bound),
        "rows": 1 << width("address"),
        "bank": (int(bank.group(1)), int(bank.group(2))),
        "row": (int(row.group(1)), int(row.group(2))),
        "byte": (int(byte.group(2)), int(byte.group(3))),
        "word": width(byte.group(1)),
        "pad": int(word.group(1)),
        "data": word.group(2),
        "gated": len(gates) == 1,
    }


def check_banks(modules, tables, stated, wrong, wrapper, failures):
    failures.extend(f"split delay line: {item} in the map" for item in wrong)
    rule = stated
    if wrapper:
        rule = rtl_banks(modules, wrapper, stated)
        shown = {
            "bank": lambda value: "r[%d:%d]" % value,
            "row": lambda value: "r[%d:%d]" % value,
            "byte": lambda value: "bits %dm+%d : %dm" % (value[0], value[1] - 1, value[0]),
        }
        for field in ("master", "banks", "macros", "rows", "bank", "row", "byte", "word", "pad", "data"):
            if stated[field] != rule[field]:
                form = shown.get(field, str)
                failures.append(f"split delay line {field}: {form(stated[field])} in the map, "
                                f"the RTL gives {form(rule[field])}")
        if not rule["gated"]:
            failures.append(f"split delay line: the macros of a bank are not on one clock gate in {wrapper}")
        bank_label, macro_label = stated["labels"]
        others = []
        for bank in range(rule["banks"]):
            for macro in range(rule["macros"]):
                path = f"{stated['prefix']}.{bank_label}[{bank}].{macro_label}[{macro}].{stated['leaf']}"
                found = resolve(modules, path)
                if found != stated["master"]:
                    others.append(f"{path} is a {found}")
        if others:
            failures.append(f"{len(others)} split delay line macros are not {stated['master']}, first {others[0]}")

    header, rows = find_table(tables, "Delay line row")
    if header != ["Delay line row", "Bank", "Macro row", "Macro instances"] or not rows:
        raise Failure("the split delay line example table has other columns or no rows")
    (bank_high, bank_low), (row_high, row_low) = rule["bank"], rule["row"]
    for cells in rows:
        if len(cells) != 4 or not cells[0].isdigit():
            raise Failure(f"unparsed split delay line example row: {' | '.join(cells)}")
        line = int(cells[0])
        bank = (line >> bank_low) & ((1 << (bank_high - bank_low + 1)) - 1)
        row = (line >> row_low) & ((1 << (row_high - row_low + 1)) - 1)
        macros = (f"{stated['prefix']}.{stated['labels'][0]}[{bank}].{stated['labels'][1]}[0..{rule['macros'] - 1}]."
                  f"{stated['leaf']}")
        if line >= rule["rows"]:
            failures.append(f"delay line row {line}: beyond row {rule['rows'] - 1}")
        elif cells[1:] != [str(bank), str(row), macros]:
            failures.append(f"delay line row {line}: bank {cells[1]}, macro row {cells[2]}, {cells[3]}; "
                            f"the {'RTL' if wrapper else 'rule'} gives bank {bank}, macro row {row}, {macros}")
    return rule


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
        stated, wrong = stated_banks(prose)
        wrapper = banked_wrapper(modules, stated)
        check_other_macros(modules, prose, failures, stated["prefix"] if wrapper else None)
        banks = check_banks(modules, tables, stated, wrong, wrapper, failures)
    except (Failure, OSError, KeyError, ValueError, SyntaxError, NameError) as error:
        print(f"table map: FAIL {arguments.map}: {error}")
        return 1

    for failure in failures:
        print(f"table map: FAIL {failure}")
    if failures:
        print(f"table map: FAIL, {len(failures)} wrong in {arguments.map}")
        return 1
    summary = f"table map: PASS, {count} tables, row a[{rule['row'][0]}:{rule['row'][1]}], half a[{rule['half']}]"
    if wrapper:
        summary += (f", delay line in {banks['banks']} banks r[%d:%d] of {banks['macros']} {banks['master']}, "
                    f"macro row r[%d:%d]" % (banks["bank"] + banks["row"]))
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
