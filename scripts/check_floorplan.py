#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the slice."""

import argparse
import fnmatch
import re
import shutil
import sys
import tempfile
from collections import Counter
from pathlib import Path

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = {"strip": (3.5, 4.5), "tall": (0.7, 0.9)}
ASPECT_NAME = {"strip": "4:1", "tall": "136:173"}
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 7
SYNC_FIRST_STAGE = "*.stage1*"
SHOWN_FAULTS = 40
# a halo, a pin channel and the die margin: the depth within which a macro blocks a pin's way in
MACRO_REACH_UM = 8.0
STRIP_MACROS = 13
# the split delay line: 20 upright bank macros in place of the turned delay line, pins across channels no
# narrower than the flow's own pin channel
BANKED_MACROS = {"fakeram7_128x64": 8, "fakeram_256x64": 4, "fakeram_512x8": 20, "fakeram7_2048x39": 0}
BANK_MASTER = "fakeram_512x8"
BANK_NAME = re.compile(r"u_delay\.u_ram\.g_bank\\?\[(\d+)\\?\]\.g_macro\\?\[(\d+)\\?\]\.u_macro")
BANKS = 4
BANK_SLOTS = 5
FLOW_CHANNEL_UM = 4.0
# spare-cell clusters: the master of each cell by its name's suffix
SPARE_KINDS = {
    "and": "AND2x2", "or": "OR2x2", "ao22": "AO22x1", "aoi22": "AOI22xp5", "oai22": "OAI22xp5",
    "inv0": "INVx2", "inv1": "INVx2", "nand0": "NAND2xp5", "nand1": "NAND2xp5", "nor0": "NOR2xp33",
    "nor1": "NOR2xp33", "buf": "BUFx4f", "flop": "SDFHx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
SPARE_LIBRARY = "_ASAP7_75t_L"
SPARE_ROWS = 3
SPARE_CLOCK = "core_clk"
SPARE_CENTRE_TOLERANCE_UM = 0.001
# the floorplan's macro halo in rows, for a DEF that does not carry it
HALO_ROWS = 4

EDGES = [
    ("north", ["cr_*", "core_clk", "core_rst_n"]),
    ("south", ["llr_*", "dec_bits*"]),
    ("west", ["nbw_*", "apb_*", "scan_*", "test_mode"]),
    ("east", ["nbe_*"]),
]
LANE_BITS = {"cr_data": 32, "llr_data": 72}

# outward normal of each pin side, and the DEF orientations as (mirror in x, quarter turns counterclockwise)
NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
ORIENTATIONS = {
    "N": (False, False, 0), "W": (False, False, 1), "S": (False, False, 2), "E": (False, False, 3),
    "FN": (True, False, 0), "FS": (False, True, 0), "FW": (False, True, 1), "FE": (True, False, 1),
}


class Failures(list):
    def add(self, text):
        self.append(text)


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}, "directions": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["directions"][pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and use in ("SIGNAL", "CLOCK"):
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set(), "units": 1000,
              "rows": [], "tracks": {}, "row_sites": set(), "row_orientations": {}}
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"check_floorplan: no DIEAREA in {path}")
    design["die"] = tuple(int(value) for value in match.groups())
    for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        design["rows"].append(tuple(int(value) for value in row))
    for site, y, orientation in re.findall(r"^ROW \S+ (\S+) -?\d+ (-?\d+) (\S+) DO", text, re.M):
        design["row_sites"].add(site)
        design["row_orientations"][int(y)] = orientation
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].setdefault((axis, layer), (int(start), int(step)))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise SystemExit(f"check_floorplan: no {name} section in {path}")
        return [entry.strip() for entry in found.group(1).split(";\n") if entry.strip()]

    for entry in section("COMPONENTS"):
        words = entry.split()
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orientation": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry)
        if placed:
            component["status"] = placed.group(1)
            if placed.group(2):
                component["location"] = (int(placed.group(2)), int(placed.group(3)))
                component["orientation"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][words[1]] = component

    for entry in section("PINS"):
        words = entry.split()
        if words[0] != "-":
            continue
        pin = {"layers": re.findall(r"\+ LAYER (\S+)", entry), "location": None, "use": "SIGNAL"}
        use = re.search(r"\+ USE (\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            pin["location"] = (int(placed.group(1)), int(placed.group(2)))
        design["pins"][words[1]] = pin

    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for entry in found.group(1).split(";\n"):
            if "- PLACEMENT" in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append(tuple(int(value) for value in box))

    for entry in section("NETS"):
        words = entry.split()
        if words[0] != "-":
            continue
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            design["routed_layers"].add(layer)
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def nearest_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_side(master):
    # the side that the master's signal pins lie on, unrotated
    width, height = master["size"]
    sides = set()
    for shapes in master["pins"].values():
        for _, (x1, y1, x2, y2) in shapes:
            distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            sides.add(min(distances, key=distances.get))
    return sides


def turned_side(side, orientation):
    mirror_x, mirror_y, turns = ORIENTATIONS[orientation]
    x, y = NORMALS[side]
    if mirror_x:
        x = -x
    if mirror_y:
        y = -y
    for _ in range(turns):
        x, y = -y, x
    return next(name for name, normal in NORMALS.items() if normal == (x, y))


def footprint(component, master, units):
    x, y = component["location"]
    width, height = master["size"]
    if ORIENTATIONS[component["orientation"]][2] % 2:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def read_outline(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def outline_kind(outline):
    return outline.get("outline", ["strip"])[0]


def banked(outline):
    return outline.get("delay_line", [""])[0] == "banks"


def check_outline(design, outline, failures, utilization_max=None):
    for key in ("utilization_pct", "die_width_um", "die_height_um", "core_width_um", "core_height_um"):
        if key not in outline:
            failures.add(f"outline: no {key}")
            return
    utilization = float(outline["utilization_pct"][0])
    if utilization_max is None:
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            failures.add(f"outline: utilization {utilization:.2f}% at the floorplan, not {UTILIZATION_PCT:.0f}%")
    elif not UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT <= utilization <= utilization_max:
        failures.add(f"outline: utilization {utilization:.2f}% at the floorplan, not "
                     f"{UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:.0f}% to {utilization_max:.1f}%")
    kind = outline_kind(outline)
    if kind not in ASPECT:
        failures.add(f"outline: {kind} is neither strip nor tall")
        return
    aspect = float(outline["core_width_um"][0]) / float(outline["core_height_um"][0])
    if not ASPECT[kind][0] <= aspect <= ASPECT[kind][1]:
        failures.add(f"outline: aspect {aspect:.2f}, not about {ASPECT_NAME[kind]}")
    die = design["die"]
    units = design["units"]
    for key, size in (("die_width_um", die[2] - die[0]), ("die_height_um", die[3] - die[1])):
        if abs(float(outline[key][0]) * units - size) > 1:
            failures.add(f"outline: {key} {outline[key][0]} does not match the DEF's die")


def check_pins(design, failures):
    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            failures.add(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                failures.add(f"pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        wanted = next((edge for edge, patterns in EDGES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if wanted is None:
            failures.add(f"pin {name} belongs to no edge group")
            continue
        edge = nearest_edge(pin["location"], die)
        if edge != wanted:
            failures.add(f"pin {name} is on the {edge} edge, not the {wanted}")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        x = pin["location"][0]
        if bus and bus.group(1) in LANE_BITS:
            lane = int(bus.group(2)) // LANE_BITS[bus.group(1)]
            if (lane == 0) != (x < centre_x):
                failures.add(f"pin {name} of lane {lane} is in the wrong half")
        if name in ("core_clk", "core_rst_n") and abs(x - centre_x) > 0.05 * width:
            failures.add(f"pin {name} is not at the north centre")
        if name.startswith("dec_bits") and abs(x - centre_x) > 0.15 * width:
            failures.add(f"pin {name} is not at the south centre")


def check_pins_clear(design, masters, outline, failures):
    # in the tall outline no pin may face a macro that stands within a halo and a channel of its edge, since
    # the macro's obstruction then lies across the pin's way in. The strip's side pins face its end tables by
    # design and reach the cells over them on M6.
    if outline_kind(outline) != "tall":
        return
    die = design["die"]
    units = design["units"]
    reach = round(MACRO_REACH_UM * units)
    edges = ("west", "east", "south", "north")
    boxes = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["location"]:
            boxes.append((name, footprint(component, master, units)))
    for pin_name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        edge = nearest_edge(pin["location"], die)
        if edge not in edges:
            continue
        x, y = pin["location"]
        for name, (x1, y1, x2, y2) in boxes:
            if edge in ("west", "east"):
                depth = x1 - die[0] if edge == "west" else die[2] - x2
                facing = y1 <= y <= y2
            else:
                depth = y1 - die[1] if edge == "south" else die[3] - y2
                facing = x1 <= x <= x2
            if facing and depth <= reach:
                failures.add(f"pin {pin_name} on the {edge} edge stands in front of macro {name}")
                break


def check_macros(design, masters, outline, failures):
    die = design["die"]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    units = design["units"]
    turned_stores = outline.get("count_stores_turned", ["0"])[0] == "1" and not banked(outline)
    count = 0
    counts = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.add(f"component {name}: no LEF for {component['master']}")
            continue
        if not master["class"].startswith("BLOCK"):
            continue
        count += 1
        counts[component["master"]] = counts.get(component["master"], 0) + 1
        if component["location"] is None or component["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.add(f"macro {name} is not fixed in place")
            continue
        halo = component["halo"]
        if halo is None or min(halo) <= 0:
            failures.add(f"macro {name} has no halo")
        sides = pin_side(master)
        if len(sides) != 1:
            failures.add(f"macro {name}: pins on several sides {sorted(sides)}")
            continue
        side = turned_side(sides.pop(), component["orientation"])
        box = footprint(component, master, units)
        if component["master"] == "fakeram7_2048x39" and outline_kind(outline) == "strip":
            if side != "south" or ORIENTATIONS[component["orientation"]][2] % 2 == 0:
                failures.add(f"delay line {name} is not turned with its pins south ({component['orientation']})")
        else:
            turned = ORIENTATIONS[component["orientation"]][2] % 2 == 1
            if turned and not (turned_stores and component["master"] == "fakeram_256x64" and outline_kind(outline) == "strip"):
                failures.add(f"macro {name} is turned ({component['orientation']})")
            # bank macros face one another across their own channels rather than the centre
            if not (banked(outline) and component["master"] == BANK_MASTER):
                macro_centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                normal = NORMALS[side]
                towards = (centre[0] - macro_centre[0]) * normal[0] + (centre[1] - macro_centre[1]) * normal[1]
                if towards <= 0:
                    failures.add(f"macro {name}: pins face {side}, away from the centre")
        if side in ("east", "west"):
            edge = box[2] if side == "east" else box[0]
            channel = [b for b in design["blockages"] if (b[0] == edge or b[2] == edge) and b[1] < box[3] and b[3] > box[1]]
        else:
            edge = box[3] if side == "north" else box[1]
            channel = [b for b in design["blockages"] if (b[1] == edge or b[3] == edge) and b[0] < box[2] and b[2] > box[0]]
        if not channel:
            failures.add(f"macro {name}: no keep-out channel on its {side} pin side")
    if banked(outline):
        total = sum(BANKED_MACROS.values())
        if count != total:
            failures.add(f"{count} macros in the DEF, not {total}")
        for master, wanted in BANKED_MACROS.items():
            if counts.get(master, 0) != wanted:
                failures.add(f"{counts.get(master, 0)} {master} macros, not {wanted}")
    elif count != STRIP_MACROS:
        failures.add(f"{count} macros in the DEF, not {STRIP_MACROS}")


def m4_rows(component, master, units):
    # die y of the master's M4 pin centres, for an upright macro
    _, y = component["location"]
    _, mirror_y, turns = ORIENTATIONS[component["orientation"]]
    flipped = mirror_y != (turns == 2)
    height = master["size"][1]
    rows = set()
    for shapes in master["pins"].values():
        for layer, (_, y1, _, y2) in shapes:
            if layer == "M4":
                centre = (y1 + y2) / 2
                rows.add(y + round((height - centre if flipped else centre) * units))
    return rows


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def manufacturing_grid(paths):
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MANUFACTURINGGRID":
                return float(words[1])
    return None


def check_banks(design, masters, outline, failures, grid_um):
    # the split delay line's bank row, and the grid and spacing rules that hold for every macro beside it
    if "bank_channel_um" not in outline:
        failures.add("outline: no bank_channel_um for the delay line banks")
        return
    if "core_width_um" not in outline or "core_height_um" not in outline:
        return
    units = design["units"]
    die = design["die"]
    core_width = round(float(outline["core_width_um"][0]) * units)
    core_height = round(float(outline["core_height_um"][0]) * units)
    core = ((die[0] + die[2] - core_width) // 2, (die[1] + die[3] - core_height) // 2)
    core = core + (core[0] + core_width, core[1] + core_height)

    # grids. At the DEF's 1000 units per um the kit's 1 nm manufacturing grid is every unit.
    grid = round(grid_um * units) if grid_um else None
    if not grid:
        failures.add("no manufacturing grid in the LEFs")
    sites = {step for _, _, _, step in design["rows"]}
    site = sites.pop() if len(sites) == 1 else None
    if site is None:
        failures.add(f"rows: {len(sites)} site widths in the DEF, not one")
    track = design["tracks"].get(("Y", "M4"))
    if track is None:
        failures.add("no horizontal M4 tracks in the DEF")
    flow_channel = round(FLOW_CHANNEL_UM * units / site) * site if site else round(FLOW_CHANNEL_UM * units)
    bank_channel = round(float(outline["bank_channel_um"][0]) * units)
    if bank_channel < flow_channel:
        failures.add(f"outline: bank_channel_um {outline['bank_channel_um'][0]} is under the flow's channel of "
                     f"{flow_channel / units:.3f} um")
    least = max(flow_channel, bank_channel)

    macros = []
    fixed_cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None or component["location"] is None:
            continue
        box = footprint(component, master, units)
        if not master["class"].startswith("BLOCK"):
            if component["status"] in ("FIXED", "FIRM", "COVER"):
                fixed_cells.append((name, box))
            continue
        upright = ORIENTATIONS[component["orientation"]][2] % 2 == 0
        sides = pin_side(master)
        macros.append({"name": name, "master": component["master"], "box": box, "upright": upright,
                       "halo": component["halo"] or (0, 0, 0, 0),
                       "side": turned_side(next(iter(sides)), component["orientation"]) if len(sides) == 1 else None})
        x, y = component["location"]
        if grid is None or x % grid or y % grid:
            failures.add(f"macro {name}: origin {x / units:.3f} {y / units:.3f} um is off the manufacturing grid")
        if track and upright and any((row - track[0]) % track[1] for row in m4_rows(component, master, units)):
            failures.add(f"macro {name}: origin y {y / units:.3f} um puts its M4 pins off the M4 tracks")

    # macros in the south and north halves that overlap in x must leave a halo each and a pin channel between
    # them, which two of 42 um never do in this core
    middle = (core[1] + core[3]) / 2
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            lower, upper = sorted((first, second), key=lambda macro: macro["box"][1] + macro["box"][3])
            if not (lower["box"][1] + lower["box"][3]) / 2 < middle <= (upper["box"][1] + upper["box"][3]) / 2:
                continue
            west = max(first["box"][0] - first["halo"][0], second["box"][0] - second["halo"][0])
            east = min(first["box"][2] + first["halo"][2], second["box"][2] + second["halo"][2])
            room = (core_height - (lower["box"][3] - lower["box"][1]) - (upper["box"][3] - upper["box"][1])
                    - lower["halo"][3] - upper["halo"][1])
            if west < east and room < flow_channel:
                failures.add(f"macros {first['name']} and {second['name']} face each other across the strip")

    # banks and slots
    banks = {}
    for macro in macros:
        if macro["master"] != BANK_MASTER:
            continue
        match = BANK_NAME.fullmatch(macro["name"])
        if not match or int(match.group(1)) >= BANKS or int(match.group(2)) >= BANK_SLOTS:
            failures.add(f"bank macro {macro['name']} is not one of {BANKS} banks of {BANK_SLOTS}")
            continue
        banks.setdefault(int(match.group(1)), {})[int(match.group(2))] = macro
    for bank in range(BANKS):
        for slot in range(BANK_SLOTS):
            if slot not in banks.get(bank, {}):
                failures.add(f"bank {bank} has no macro {slot}")

    # one row at the north edge, each bank's macros side by side in slot order
    members = [macro for slots in banks.values() for macro in slots.values() if macro["upright"]]
    if not members:
        return
    spans = [(macro["box"][1], macro["box"][3]) for macro in members]
    row = max(set(spans), key=spans.count)
    for macro, span in zip(members, spans):
        if span != row:
            failures.add(f"bank macro {macro['name']} is out of the bank row "
                         f"(y {span[0] / units:.3f} um, not {row[0] / units:.3f} um)")
    pitch = track[1] if track else 1
    if not 0 <= core[3] - row[1] < pitch:
        failures.add(f"bank row ends at y {row[1] / units:.3f} um, not at the core's north edge ({core[3] / units:.3f} um)")
    in_row = sorted((macro for macro, span in zip(members, spans) if span == row), key=lambda macro: macro["box"][0])
    position = {macro["name"]: index for index, macro in enumerate(in_row)}
    for bank, slots in sorted(banks.items()):
        places = [position.get(slots[slot]["name"]) for slot in sorted(slots)]
        if None in places or places != list(range(places[0], places[0] + len(places))):
            order = sorted((place, slot) for slot, place in zip(sorted(slots), places) if place is not None)
            failures.add(f"bank {bank}'s macros are not side by side in slot order "
                         f"(west to east: {' '.join(str(slot) for _, slot in order)})")

    # every pin edge faces another bank macro's across a clear channel
    opposite = {"east": "west", "west": "east"}
    for macro in members:
        side = macro["side"]
        if side not in opposite:
            continue
        name = macro["name"]
        box = macro["box"]
        if any(overlaps(blockage, box) for blockage in design["blockages"]):
            failures.add(f"bank macro {name} stands in another macro's pin channel")
        edge = box[2] if side == "east" else box[0]
        nearest = None
        distance = None
        for other in macros:
            other_box = other["box"]
            if other is macro or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if side == "east" and other_box[2] > edge and other_box[0] > box[0]:
                gap = other_box[0] - edge
            elif side == "west" and other_box[0] < edge and other_box[2] < box[2]:
                gap = edge - other_box[2]
            else:
                continue
            if nearest is None or gap < distance:
                nearest, distance = other, gap
        if nearest is None or nearest["box"][1] > box[1] or nearest["box"][3] < box[3]:
            failures.add(f"bank macro {name}: pins face {side} into the open core")
            continue
        other = nearest["name"]
        channel = (edge, box[1], edge + distance, box[3]) if side == "east" else (edge - distance, box[1], edge, box[3])
        if nearest["side"] != opposite[side]:
            failures.add(f"bank macro {name}: pins face the back of macro {other}")
        elif nearest["master"] != BANK_MASTER:
            failures.add(f"bank macro {name}: pins face macro {other}, not another bank macro")
        elif distance < least:
            failures.add(f"bank macro {name}: channel of {distance / units:.3f} um to {other}, under {least / units:.3f} um")
        else:
            # placed cells are checked through the rows that legalization can put them on, since global placement
            # leaves some of them between rows
            through = next((piece for piece in design["rows"] if piece[0] < channel[2]
                            and piece[0] + piece[2] * piece[3] > channel[0] and channel[1] <= piece[1] < channel[3]), None)
            cell = next((cell for cell, cell_box in fixed_cells if overlaps(cell_box, channel)), None)
            if through:
                failures.add(f"bank macro {name}: a row at y {through[1] / units:.3f} um runs through the pin channel to {other}")
            if cell:
                failures.add(f"bank macro {name}: cell {cell} in the pin channel to {other}")


def check_layers(design, flow_settings, failures):
    for layer in design["routed_layers"]:
        number = layer_number(layer)
        if number is not None and number > TOP_SIGNAL_LAYER:
            failures.add(f"signal wires on {layer}")
    for key in ("FLOW_ROUTING_LAYERS", "FLOW_CLOCK_LAYERS"):
        value = flow_settings.get(key)
        if value is None:
            failures.add(f"flow settings: no {key}")
            continue
        top = layer_number(value.split("-")[-1])
        if top is None or top > TOP_SIGNAL_LAYER:
            failures.add(f"flow settings: {key} = {value} reaches above M{TOP_SIGNAL_LAYER}")


def read_flow_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w+)\s*\??=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            words = line.split()
            chains.append({"index": int(words[1]), "clock": words[3], "in": words[5], "out": words[7],
                           "length": int(words[9]), "flops": []})
        elif chains and line.startswith("  "):
            chains[-1]["flops"].append(line.strip())
        else:
            raise SystemExit(f"check_floorplan: unread line in {path}: {line}")
    return chains


def net_tracer(design, masters):
    # net to its driver, and back through buffers and inverter pairs to the net that feeds them
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"))
            if master and master["directions"].get(pin) == "OUTPUT":
                drivers[net] = instance

    def source(net):
        inversions = 0
        while net in drivers:
            instance = drivers[net]
            master = design["components"][instance]["master"]
            if re.match(r"(BUF|HB)", master):
                net = pin_nets.get((instance, "A"))
            elif re.match(r"(CK)?INV", master):
                net = pin_nets.get((instance, "A"))
                inversions += 1
            else:
                break
        return net, inversions % 2

    return pin_nets, source


def check_chains(design, masters, chains, failures, exempt=()):
    clocks = [chain["clock"] for chain in chains]
    if len(chains) != CORE_CHAINS + 1 or clocks.count("core_clk") != CORE_CHAINS or clocks.count("apb_pclk") != 1:
        failures.add(f"chains: {clocks.count('core_clk')} on core_clk and {clocks.count('apb_pclk')} on apb_pclk, not 7 and 1")
    pin_nets, source = net_tracer(design, masters)
    scan_enable = pin_nets.get(("PIN", "scan_en"))
    seen = set()
    core_lengths = []
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            failures.add(f"chain {index} runs from {chain['in']} to {chain['out']}")
        if len(flops) != chain["length"] or not flops:
            failures.add(f"chain {index}: {len(flops)} flops listed, header says {chain['length']}")
            continue
        if chain["clock"] == "core_clk":
            core_lengths.append(len(flops))
        if fnmatch.fnmatchcase(flops[-1], SYNC_FIRST_STAGE):
            failures.add(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        previous = pin_nets.get(("PIN", chain["in"]))
        for flop in flops:
            if flop in seen:
                failures.add(f"{flop} is on two chains")
            seen.add(flop)
            if previous is None or source(pin_nets.get((flop, "SI"))) != (previous, 0):
                failures.add(f"chain {index}: {flop}/SI is not joined to the element before it")
            if scan_enable is None or source(pin_nets.get((flop, "SE"))) != (scan_enable, 0):
                failures.add(f"{flop}/SE is not on scan_en")
            previous = pin_nets.get((flop, "QN"))
        if previous is None or source(pin_nets.get(("PIN", chain["out"])))[0] != previous:
            failures.add(f"chain {index}: {chain['out']} is not driven from its last flop")
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.add(f"core_clk chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    for name, component in design["components"].items():
        master = component["master"]
        if re.match(r"(SDF|DFF)", master) and name not in seen and name not in exempt:
            failures.add(f"flop {name} ({master}) is on no chain")
        if master.startswith("DFF"):
            failures.add(f"flop {name} is not a scan flop ({master})")



def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE" and name is None and not line.startswith(" "):
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sites


def read_spares(path):
    spares = {"pitch": None, "reach": None, "count": None, "clusters": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pitch" and len(words) == 6:
            spares["pitch"], spares["reach"], spares["count"] = float(words[1]), float(words[3]), int(words[5])
        elif words[0] == "cluster" and len(words) > 4:
            spares["clusters"].append({"name": words[1], "centre": (float(words[2]), float(words[3])),
                                       "cells": words[4:]})
        else:
            raise SystemExit(f"check_floorplan: unread line in {path}: {line}")
    if spares["reach"] is None:
        raise SystemExit(f"check_floorplan: no pitch and reach line in {path}")
    return spares


def spare_flops(spares):
    return {cell for cluster in spares["clusters"] for cell in cluster["cells"] if cell.endswith("_flop")}


def check_spares(design, masters, sites, spares, chains, failures):
    units = design["units"]
    components = design["components"]
    site_names = design["row_sites"]
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        failures.add(f"spares: rows on sites {' '.join(sorted(site_names)) or 'none'}, not one site of the LEFs")
        return
    row_height = round(sites[next(iter(site_names))][1] * units)
    if spares["count"] != len(spares["clusters"]):
        failures.add(f"spares: list header gives {spares['count']} clusters, {len(spares['clusters'])} listed")
    for name, count in Counter(cluster["name"] for cluster in spares["clusters"]).items():
        if count > 1:
            failures.add(f"spares: cluster {name} is listed {count} times")

    # members, masters and placement of each cluster
    listed = {}
    boxes = {}
    for cluster in spares["clusters"]:
        name = cluster["name"]
        prefix = f"spare_{name}_"
        suffixes = Counter(cell[len(prefix):] if cell.startswith(prefix) else cell for cell in cluster["cells"])
        wanted = Counter(SPARE_KINDS.keys())
        if suffixes != wanted:
            extra = " ".join(sorted((suffixes - wanted).elements())) or "nothing"
            missing = " ".join(sorted((wanted - suffixes).elements())) or "nothing"
            failures.add(f"cluster {name} lists {extra} in place of {missing}")
        cells = []
        for cell in cluster["cells"]:
            listed[cell] = name
            component = components.get(cell)
            if component is None:
                failures.add(f"cluster {name}: no cell {cell} in the DEF")
                continue
            kind = SPARE_KINDS.get(cell[len(prefix):])
            if kind and component["master"] != kind + SPARE_LIBRARY:
                failures.add(f"cluster {name}: {cell} is a {component['master']}, not {kind}{SPARE_LIBRARY}")
            if component["status"] != "FIXED":
                failures.add(f"cluster {name}: {cell} is {component['status'] or 'unplaced'}, not FIXED")
            master = masters.get(component["master"])
            if master and master["size"] and component["location"]:
                boxes[cell] = footprint(component, master, units)
                cells.append(cell)
        if not cells:
            continue

        # three abutting rows, each one unbroken run of cells from the same west edge
        rows = {}
        for cell in cells:
            y = boxes[cell][1]
            orientation = design["row_orientations"].get(y)
            if orientation is None:
                failures.add(f"cluster {name}: {cell} at y {y / units:.3f} um is on no row")
            elif components[cell]["orientation"] != orientation:
                failures.add(f"cluster {name}: {cell} is {components[cell]['orientation']} on a row of {orientation}")
            rows.setdefault(y, []).append(cell)
        bottom = min(rows)
        if sorted(rows) != [bottom + index * row_height for index in range(SPARE_ROWS)]:
            failures.add(f"cluster {name} stands on rows at y {' '.join(f'{y / units:.3f}' for y in sorted(rows))} um, "
                         f"not on {SPARE_ROWS} abutting rows")
        wests = set()
        for y, members in sorted(rows.items()):
            members.sort(key=lambda cell: boxes[cell][0])
            wests.add(boxes[members[0]][0])
            for west, east in zip(members, members[1:]):
                gap = boxes[east][0] - boxes[west][2]
                if gap:
                    failures.add(f"cluster {name}: {east} does not abut {west} (gap {gap / units:.3f} um)")
        if len(wests) > 1:
            failures.add(f"cluster {name}: rows start at x {' '.join(f'{x / units:.3f}' for x in sorted(wests))} um")
        x1 = min(boxes[cell][0] for cell in cells)
        y1 = min(boxes[cell][1] for cell in cells)
        x2 = max(boxes[cell][2] for cell in cells)
        y2 = max(boxes[cell][3] for cell in cells)
        listed_x, listed_y = (round(value * units) for value in cluster["centre"])
        tolerance = 2 * SPARE_CENTRE_TOLERANCE_UM * units
        if abs(x1 + x2 - 2 * listed_x) > tolerance or abs(y1 + y2 - 2 * listed_y) > tolerance:
            failures.add(f"cluster {name}: centre ({(x1 + x2) / 2 / units:.3f}, {(y1 + y2) / 2 / units:.3f}) um, "
                         f"listed at ({listed_x / units:.3f}, {listed_y / units:.3f}) um")
    for name in components:
        if name.startswith("spare_") and name not in listed:
            failures.add(f"{name} is a spare cell of no listed cluster")

    # tie-offs: inputs on the cluster's own TIELO net, outputs open, the flop on the ungated register tree
    pin_nets, source = net_tracer(design, masters)
    clock = pin_nets.get(("PIN", SPARE_CLOCK))
    for cluster in spares["clusters"]:
        name = cluster["name"]
        low = f"spare_{name}_low"
        tielo = f"spare_{name}_tielo"
        members = set(cluster["cells"])
        for cell in cluster["cells"]:
            master = masters.get(components.get(cell, {}).get("master"))
            if master is None:
                continue
            for pin, direction in sorted(master["directions"].items()):
                net = pin_nets.get((cell, pin))
                if direction == "INPUT" and cell.endswith("_flop") and pin == "CLK":
                    if net is None:
                        failures.add(f"{cell}/CLK is open")
                    elif clock is None or source(net) != (clock, 0):
                        failures.add(f"{cell}/CLK is on {net}, not on the ungated register tree of {SPARE_CLOCK}")
                elif direction == "INPUT" and net != low:
                    failures.add(f"{cell}/{pin} is on {net or 'no net'}, not on {low}")
                elif direction == "OUTPUT" and cell == tielo and pin == "L":
                    if net != low:
                        failures.add(f"{cell}/L drives {net or 'no net'}, not {low}")
                elif direction == "OUTPUT" and net is not None:
                    failures.add(f"{cell}/{pin} drives {net}, but a spare output stays open")
        connections = design["nets"].get(low)
        if connections is None:
            failures.add(f"cluster {name}: no tie net {low}")
            continue
        for instance, pin in connections:
            if (instance, pin) == (tielo, "L"):
                continue
            master = masters.get(components.get(instance, {}).get("master"), {"directions": {}})
            if (instance not in members or master["directions"].get(pin) != "INPUT"
                    or (instance.endswith("_flop") and pin == "CLK")):
                failures.add(f"{low} reaches {instance}/{pin}, which is no spare input of cluster {name}")

    # every row site within reach of a cluster centre, by Manhattan distance
    reach = round(spares["reach"] * units)
    centres = [tuple(round(value * units) for value in cluster["centre"]) for cluster in spares["clusters"]]
    for x, y, count, step in design["rows"]:
        middle = y + row_height // 2
        spans = sorted((cx - (reach - abs(cy - middle)), cx + (reach - abs(cy - middle)))
                       for cx, cy in centres if abs(cy - middle) <= reach)
        first = x + step // 2
        uncovered = 0
        west = None
        index = 0
        for low_x, high_x in spans + [(None, None)]:
            # sites from index up to the next span's west end are out of reach
            last = count - 1 if low_x is None else min(count - 1, -((first - low_x) // step) - 1)
            if last >= index:
                uncovered += last - index + 1
                west = first + index * step if west is None else west
            if low_x is not None:
                index = max(index, (high_x - first) // step + 1)
        if uncovered:
            failures.add(f"row at y {y / units:.3f} um: {uncovered} sites beyond {reach / units:.1f} um of every "
                         f"cluster centre, from x {west / units:.3f} um")

    # halos and placement blockages
    halo_default = HALO_ROWS * row_height
    keepouts = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["location"]:
            x1, y1, x2, y2 = footprint(component, master, units)
            left, bottom, right, top = component["halo"] or (halo_default,) * 4
            keepouts.append((f"the halo of macro {name}", (x1 - left, y1 - bottom, x2 + right, y2 + top)))
    for box in design["blockages"]:
        keepouts.append((f"the placement blockage ({box[0] / units:.3f} {box[1] / units:.3f}) "
                         f"({box[2] / units:.3f} {box[3] / units:.3f}) um", box))
    for cluster in spares["clusters"]:
        for label, keepout in keepouts:
            inside = [cell for cell in cluster["cells"] if cell in boxes and overlaps(boxes[cell], keepout)]
            if inside:
                failures.add(f"cluster {cluster['name']}: {len(inside)} cells in {label}, first {inside[0]}")

    # spare flops stay off the scan chains
    flops = spare_flops(spares)
    for chain in chains:
        for flop in chain["flops"]:
            if flop in flops:
                failures.add(f"spare flop {flop} is on scan chain {chain['index']}")


def check(def_path, outline_path, chains_path, flow_path, lef_paths, spares_path=None, utilization_max=None):
    failures = Failures()
    design = read_def(def_path)
    masters = read_lef(lef_paths)
    outline = read_outline(outline_path)
    chains = read_chains(chains_path)
    spares = read_spares(spares_path) if spares_path else None
    check_outline(design, outline, failures, utilization_max)
    check_pins(design, failures)
    check_pins_clear(design, masters, outline, failures)
    check_macros(design, masters, outline, failures)
    if banked(outline):
        check_banks(design, masters, outline, failures, manufacturing_grid(lef_paths))
    check_layers(design, read_flow_settings(flow_path), failures)
    check_chains(design, masters, chains, failures, spare_flops(spares) if spares else ())
    if spares:
        check_spares(design, masters, read_sites(lef_paths), spares, chains, failures)
    return design, failures


def apply_case(case_path, inputs, work):
    # a case names one change to the real inputs and a text that the failure must contain
    changes = []
    expect = None
    for line in Path(case_path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=1)
        if words[0] == "expect":
            expect = words[1]
        else:
            changes.append(words)
    if expect is None or not changes:
        raise SystemExit(f"check_floorplan: {case_path} needs a change and an expect line")
    paths = {key: Path(path) for key, path in inputs.items() if path}
    texts = {key: path.read_text() for key, path in paths.items()}
    for kind, argument in changes:
        if kind != "change":
            raise SystemExit(f"check_floorplan: {case_path}: unknown step {kind}")
        target, pattern, replacement = argument.split(" ||| ")
        if target not in texts:
            raise SystemExit(f"check_floorplan: {case_path}: unknown input {target}")
        texts[target], count = re.subn(pattern, replacement, texts[target], count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"check_floorplan: {case_path}: '{pattern}' matches nothing in the {target}")
    work.mkdir(parents=True, exist_ok=True)
    for key, text in texts.items():
        paths[key] = work / (Path(case_path).stem + "." + key)
        paths[key].write_text(text)
    return paths, expect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True, help="make fragment with the flow's layer settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", help="folders of bad inputs, each of which must be caught")
    parser.add_argument("--spares", help="the floorplan's list of spare-cell clusters")
    parser.add_argument("--utilization-max", type=float,
                        help="upper bound in percent for a level whose outline is another level's frozen slot")
    arguments = parser.parse_args()

    design, failures = check(arguments.def_path, arguments.outline, arguments.chains, arguments.flow, arguments.lef,
                             arguments.spares, arguments.utilization_max)
    for failure in failures[:SHOWN_FAULTS]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN_FAULTS:
        print(f"FAIL ... and {len(failures) - SHOWN_FAULTS} more")
    print(f"floorplan: {len(design['pins'])} pins, {len(design['components'])} components, {len(failures)} faults")

    missed = 0
    if arguments.cases:
        # a scratch folder of this call's own, so that two make calls that check one floorplan at once do not
        # write each other's bad copies
        work = Path(tempfile.mkdtemp(prefix="floorplan_cases.", dir=Path(arguments.def_path).parent))
        inputs = {"def": arguments.def_path, "outline": arguments.outline, "chains": arguments.chains,
                  "spares": arguments.spares}
        cases = []
        for folder in arguments.cases:
            found = sorted(Path(folder).glob("*.case"))
            if not found:
                raise SystemExit(f"check_floorplan: no cases in {folder}")
            cases += found
        for case in cases:
            paths, expect = apply_case(case, inputs, work)
            _, case_failures = check(paths["def"], paths["outline"], paths["chains"], arguments.flow, arguments.lef,
                                     paths.get("spares"), arguments.utilization_max)
            caught = [failure for failure in case_failures if expect in failure]
            if caught:
                print(f"case {case.stem}: caught ({caught[0]})")
            else:
                print(f"case {case.stem}: MISSED, expected a fault with '{expect}'")
                missed += 1
        shutil.rmtree(work)
    return 1 if failures or missed else 0


if __name__ == "__main__":
    sys.exit(main())
