#!/usr/bin/env python3
"""List the spare cells of a routed DEF with their free and used pins, and the layers of their tie nets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import SPARE_CLOCK, net_tracer, read_def, read_lef, read_spares

# an ECO frees a tied input by cutting the tie net above the pin's own layer
PIN_LAYER = "M1"
ROUTING_WORDS = {"(", ")", ";", "*", "RECT", "MASK", "VIRTUAL", "STYLE", "TAPER"}


def tie_wiring(path, nets):
    # routing statements of the given nets, one a line as the router writes them
    wiring = {net: [] for net in nets}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and len(words) > 1:
                current = words[1] if words[1] in wiring else None
            elif current and words[0] in ("+", "NEW"):
                if words[0] == "+" and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    wiring[current].append(words[2:])
                elif words[0] == "NEW":
                    wiring[current].append(words[1:])
            if current and line.rstrip().endswith(";"):
                current = None
    return wiring


def layers_of(statements):
    wires = set()
    vias = set()
    for words in statements:
        points = len(re.findall(r"\(", " ".join(words)))
        if "RECT" in words or points - ("RECT" in words) >= 2:
            wires.add(words[0])
        for word in words[1:]:
            if word not in ROUTING_WORDS and not re.fullmatch(r"-?\d+", word):
                vias.add(word)
    return wires, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spares", required=True, help="the floorplan's list of spare-cell clusters")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    design = read_def(arguments.def_path)
    masters = read_lef(arguments.lef)
    spares = read_spares(arguments.spares)
    units = design["units"]
    components = design["components"]
    pin_nets, source = net_tracer(design, masters)
    clock = pin_nets.get(("PIN", SPARE_CLOCK))
    faults = []
    if not spares["clusters"]:
        faults.append(f"no clusters in {arguments.spares}")

    # one line a cell
    cells = 0
    used_cells = 0
    used_pins = 0
    print(f"{'cluster':8} {'instance':18} {'kind':22} {'x um':>9} {'y um':>8}  pins")
    for cluster in spares["clusters"]:
        name = cluster["name"]
        low = f"spare_{name}_low"
        for cell in cluster["cells"]:
            component = components.get(cell)
            if component is None:
                faults.append(f"cluster {name}: no cell {cell} in the DEF")
                continue
            master = masters.get(component["master"])
            if master is None:
                faults.append(f"{cell}: no LEF for {component['master']}")
                continue
            cells += 1
            free = []
            used = []
            for pin, direction in sorted(master["directions"].items()):
                net = pin_nets.get((cell, pin))
                if direction == "INPUT" and pin == "CLK" and cell.endswith("_flop"):
                    resting = net is not None and clock is not None and source(net) == (clock, 0)
                elif direction == "INPUT":
                    resting = net == low
                elif direction == "OUTPUT" and cell.endswith("_tielo"):
                    resting = net == low
                elif direction == "OUTPUT":
                    resting = net is None
                else:
                    continue
                if resting:
                    free.append(pin)
                else:
                    used.append(f"{pin}={net or 'open'}")
            used_cells += bool(used)
            used_pins += len(used)
            x, y = component["location"] or (0, 0)
            print(f"{name:8} {cell:18} {component['master']:22} {x / units:9.3f} {y / units:8.3f}  "
                  f"free {' '.join(free) or '-'}  used {' '.join(used) or '-'}")

    # tie nets: the layers of their wires, none of them the pin layer
    print()
    lows = {cluster["name"]: f"spare_{cluster['name']}_low" for cluster in spares["clusters"]}
    wiring = tie_wiring(arguments.def_path, set(lows.values()))
    layer_count = {}
    for name, low in lows.items():
        connections = design["nets"].get(low)
        if connections is None:
            faults.append(f"cluster {name}: no tie net {low}")
            continue
        wires, vias = layers_of(wiring[low])
        if not wiring[low] and len(connections) > 1:
            faults.append(f"{low}: {len(connections)} pins and no routed wiring")
        if PIN_LAYER in wires:
            faults.append(f"{low} has wiring on {PIN_LAYER}, where no cut above the pin can free an input")
        for layer in wires:
            layer_count[layer] = layer_count.get(layer, 0) + 1
        print(f"tie net {low:14} {len(connections):3} pins  wires {' '.join(sorted(wires)) or '-'}  "
              f"vias {' '.join(sorted(vias)) or '-'}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    layers = ", ".join(f"{layer} in {count}" for layer, count in sorted(layer_count.items()))
    print(f"spare-list: {len(spares['clusters'])} clusters, {cells} cells, {used_cells} used ({used_pins} pins); "
          f"tie net wires on {layers or 'no layer'}; {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
