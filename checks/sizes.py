#!/usr/bin/env python3
"""Utilization, placed cell count and die ratio of the floorplan and the final DEF."""

import argparse
import re
from pathlib import Path

from common import CheckError, read_text, run, verdict

CHECK = "sizes"
FILLERS = re.compile(r"__(fill|decap)_")
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
SPARE = re.compile(r"spare_\d+_\d+_")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF at the end of the layout")
    parser.add_argument("--plan", required=True, help="specification with the planned size and its tolerance")
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    return parser.parse_args()


def read_lefs(paths):
    sites, macros = {}, {}
    for path in paths:
        site = macro = None
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "CORE", "size": None}
            elif words[0] == "CLASS" and macro is not None and macros[macro]["size"] is None:
                macros[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macros[macro]["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = None if words[1] == macro else macro
                site = None if words[1] == site else site
    return sites, macros


class Layout:
    """Die, rows and components of a DEF, read up to the end of its components."""

    def __init__(self, path, sites):
        if not Path(path).is_file():
            raise CheckError(f"no DEF {path}")
        units = die = None
        rows = []
        components = []
        statement = ""
        inside = False
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    site = words[2]
                    if site not in sites:
                        raise CheckError(f"{path} uses site {site}, which no LEF defines")
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x, y, x + count * step, sites[site][1]))
                elif words[0] == "COMPONENTS":
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif inside:
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        tokens = statement.split()
                        if tokens[0] != "-" or len(tokens) < 3:
                            raise CheckError(f"unreadable component in {path}: {statement.strip()}")
                        components.append((tokens[1], tokens[2], "UNPLACED" not in tokens))
                        statement = ""
        if units is None or die is None or not rows or not components:
            raise CheckError(f"{path} lacks units, die area, rows or components")
        self.die = [value / units for value in die]
        self.core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
                     max(row[2] for row in rows) / units, max(row[1] for row in rows) / units
                     + rows[0][3])
        self.components = components


def read_plan(path):
    """Planned placed cells and their tolerance in percent, from the specification's two fields."""
    text = read_text(path, "specification")
    sizes = re.findall(r"^:Planned size: +([\d,]+) placed cells\b", text, re.M)
    tolerances = re.findall(r"^:Size tolerance: +([\d.]+)%", text, re.M)
    if len(sizes) != 1 or len(tolerances) != 1:
        raise CheckError(f"{path} must give exactly one ':Planned size:' and one ':Size tolerance:' field")
    return int(sizes[0].replace(",", "")), float(tolerances[0])


def counted(master, placed, macros):
    """Whether a component counts as a placed cell: no SRAM and no physical-only cell."""
    return placed and not macros[master]["class"].startswith("BLOCK") and not PHYSICAL_ONLY.search(master)


def utilization(layout, macros):
    area = 0.0
    for name, master, _ in layout.components:
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{master} is in no LEF")
        if FILLERS.search(master):
            continue
        width, height = macros[master]["size"]
        area += width * height
    core = layout.core
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def main():
    options = arguments()
    planned, tolerance = read_plan(options.plan)
    sites, macros = read_lefs(options.lef)
    floorplan = Layout(options.floorplan, sites)
    final = Layout(options.final, sites)

    start = utilization(floorplan, macros)
    end = utilization(final, macros)
    # Spare cells serve later changes and are counted apart from the logic
    spares = sum(1 for name, master, placed in final.components
                 if counted(master, placed, macros) and SPARE.match(name))
    cells = sum(1 for name, master, placed in final.components
                if counted(master, placed, macros) and not SPARE.match(name))
    ratio = cells / planned
    width, height = final.die[2] - final.die[0], final.die[3] - final.die[1]
    aspect = width / height

    problems = []
    if abs(ratio - 1) > tolerance / 100:
        problems.append(f"{cells} placed cells miss the planned {planned} by more than {tolerance:g}%, "
                        f"so the planned size must be corrected in the documents")
    if abs(aspect - options.aspect) > 0.001 * options.aspect:
        problems.append(f"the die ratio is {aspect:.4f}, not {options.aspect:g}")
    summary = (f"cells, taps and SRAMs fill {start:.1f}% of the core at the floorplan and {end:.1f}% at the end; "
               f"{cells} placed cells, {ratio:.3f} of the planned {planned}, and {spares} spare cells apart; "
               f"die {width:.1f} um by {height:.1f} um, ratio {aspect:.3f}")
    if problems:
        return verdict(CHECK, False, summary + "; " + "; ".join(problems))
    return verdict(CHECK, True, summary)


if __name__ == "__main__":
    run(CHECK, main)
