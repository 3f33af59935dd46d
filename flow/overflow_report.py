#!/usr/bin/env python3
"""Global-route overflow by 100 um bin, and the spare cells and nets inside."""

import re
import sys
from collections import Counter

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: overflow_report.py CONGESTION_REPORT DEF [TOUCHED_NETS]")
    report, def_path = sys.argv[1:3]
    touched = set(line.strip() for line in open(sys.argv[3])) if len(sys.argv) > 3 else set()
    boxes = []
    usage = []
    for line in open(report):
        match = BOX.search(line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
    if not boxes:
        sys.exit("overflow_report: no overflow box in the report")
    bins = Counter((int(x0 // 100), int(y0 // 100)) for x0, y0, x1, y1 in boxes)
    print(f"{len(boxes)} gcells overflow; by 100 um bin (x from, y from, gcells):")
    for (column, row), count in bins.most_common(12):
        print(f"  x {column * 100:5d} um  y {row * 100:5d} um  {count:4d}")

    def inside(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

    spares = 0
    spares_inside = []
    section = None
    net = None
    crossing = set()
    for line in open(def_path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"- (spare_\S+) \S+ .*\( (-?\d+) (-?\d+) \)", stripped)
            if match:
                spares += 1
                if inside(int(match.group(2)) / 1000, int(match.group(3)) / 1000):
                    spares_inside.append(match.group(1))
        elif section == "nets" and touched:
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if net in touched:
                for x, y in re.findall(r"\( (-?\d+) (-?\d+)", stripped):
                    if inside(int(x) / 1000, int(y) / 1000):
                        crossing.add(net)
    print(f"spare cells whose corner lies in an overflowing gcell: {len(spares_inside)} of {spares}")
    for name in spares_inside[:10]:
        print(f"  {name}")
    if touched:
        print(f"routed nets of the revision with a wire point in an overflowing gcell: {len(crossing)} of {len(touched)}")


if __name__ == "__main__":
    main()
