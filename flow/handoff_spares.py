#!/usr/bin/env python3
"""Spare cells of the routed block, with place, cell and whether one is taken."""

import csv
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_?(\d*)$")
TIE_NET = re.compile(r"spare_\d+_\d+_tie_lo$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "HI", "LO"}
SCAN = {"CLK", "SCD", "SCE"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_spares.py FINAL.def OUT.csv")
    def_path, output = sys.argv[1:]
    units = None
    places = {}
    inputs = {}
    section = None
    net = None
    for line in open(def_path, errors="replace"):
        stripped = line.strip()
        words = stripped.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "nets":
            if stripped.startswith("- "):
                net = words[1]
            head = stripped.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", head):
                if pin not in OUTPUTS | SCAN:
                    inputs.setdefault(instance, []).append(net)
    if units is None or not places:
        sys.exit(f"handoff_spares: {def_path} has no units or no spare cells")

    rows = []
    for name, (cell, x, y, orient) in sorted(places.items()):
        match = SPARE.match(name)
        if not match:
            sys.exit(f"handoff_spares: unread spare name {name}")
        kind = "tie" if name.endswith("_tie") else match.group(3)
        taken = any(not TIE_NET.match(net) for net in inputs.get(name, []))
        rows.append([name, cell, kind, f"{x / units:.2f}", f"{y / units:.2f}", orient, "taken" if taken else "free"])
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "kind", "x_um", "y_um", "orientation", "state"])
        writer.writerows(rows)
    taken = sum(1 for row in rows if row[6] == "taken")
    print(f"handoff_spares: {len(rows)} spare cells, {taken} taken by a change")


if __name__ == "__main__":
    main()
