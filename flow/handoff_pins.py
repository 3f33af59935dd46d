#!/usr/bin/env python3
"""Pins of the routed block by edge, as runs of one port's bits."""

import csv
import re
import sys


def read_pins(path):
    """Die box and each pin's (name, use, layer, x, y) from the PINS section, in microns."""
    units = die = None
    pins = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1]
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                pins.append([name, use, None, []])
            elif inside and "LAYER" in words:
                pins[-1][2] = words[words.index("LAYER") + 1]
            elif inside and ("FIXED" in words or "PLACED" in words):
                x, y = (float(value) / units for value in re.findall(r"-?\d+", line)[:2])
                pins[-1][3].append((x, y))
    if units is None or die is None or not pins:
        sys.exit(f"handoff_pins: {path} has no units, die or pins")
    return die, pins


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_pins.py FINAL.def OUT.csv")
    definition, out = sys.argv[1:3]
    die, pins = read_pins(definition)

    bits = []
    for name, use, layer, places in pins:
        for x, y in places:
            bits.append((edge_of(x, y, die), name, use, layer, x, y))

    # West to east along the long edges, south to north along the short ones
    edges = ["south", "north", "west", "east"]
    bits.sort(key=lambda bit: (edges.index(bit[0]), bit[4] if bit[0] in ("south", "north") else bit[5]))

    # Runs of one port whose bits follow on from each other
    runs = []
    supplies = {}
    for edge, name, use, layer, x, y in bits:
        position = x if edge in ("south", "north") else y

        # Supply pins alternate along an edge, so each net gets one row an edge.
        if use in ("POWER", "GROUND"):
            if (edge, name) not in supplies:
                supplies[(edge, name)] = {"edge": edge, "port": name, "first_bit": None, "last_bit": None,
                                          "layer": layer, "use": use.lower(), "pins": 0,
                                          "from_um": position, "to_um": position}
            supply = supplies[(edge, name)]
            supply["pins"] += 1
            supply["from_um"] = min(supply["from_um"], position)
            supply["to_um"] = max(supply["to_um"], position)
            continue

        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port, index = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if (last and last["edge"] == edge and last["port"] == port and index is not None
                and last["last_bit"] is not None and abs(index - last["last_bit"]) == 1
                and (last["step"] in (0, index - last["last_bit"]))):
            last["step"] = index - last["last_bit"]
            last["last_bit"] = index
            last["to_um"] = position
            last["pins"] += 1
            continue
        runs.append({"edge": edge, "port": port, "first_bit": index, "last_bit": index, "step": 0,
                     "layer": layer, "use": use.lower(), "pins": 1, "from_um": position, "to_um": position})

    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "port", "bits", "pins", "layer", "use", "from_um", "to_um"])
        order = {}
        for run in runs + list(supplies.values()):
            order[run["edge"]] = order.get(run["edge"], 0) + 1
            if run["first_bit"] is None:
                span = ""
            elif run["first_bit"] == run["last_bit"]:
                span = str(run["first_bit"])
            else:
                span = f"{run['first_bit']}-{run['last_bit']}"
            writer.writerow([run["edge"], order[run["edge"]], run["port"], span, run["pins"], run["layer"],
                             run["use"], f"{run['from_um']:.2f}", f"{run['to_um']:.2f}"])
    print(f"handoff_pins: {out}, {len(bits)} pin shapes, {len(runs)} signal runs")


if __name__ == "__main__":
    main()
