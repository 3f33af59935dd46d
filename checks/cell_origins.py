#!/usr/bin/env python3
"""Placed cells of a layout by origin, counted as the size check counts them."""

import argparse
import re
from collections import Counter
from pathlib import Path

from common import CheckError, Netlist, plain, run
from sizes import Layout, counted, read_lefs

REPORT = "cell origins"

# Stage results in flow order. The congestion check after placement is a side
# branch and adds nothing to the layout, so it is not listed.
STAGES = ["1_floorplan", "2_pins", "3_scan_swap", "4_power", "5_1_gplace", "5_2_stitch", "5_3_dplace",
          "7_cts", "8_groute", "9_droute", "9_balance", "10_final", "11_eco"]
STAGE_DEF = {"11_eco": "final.def"}

# Origins of the cells that a stage adds, by master or by the name that the
# repair gives a new cell, first match wins
CLOCK_CELLS = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|sdlclkp)_")
KINDS = [
    ("spare cells", re.compile(r"^spare_"), None),
    ("antenna diodes", None, re.compile(r"__diode_")),
    ("tie cells", None, re.compile(r"__conb_")),
    ("hold repair", re.compile(r"^hold\d+$"), None),
    ("clock tree", re.compile(r"^clkgate_enable\d+$"), None),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap)\d+$"), None),
    ("port buffers", re.compile(r"^(input|output)\d+$"), None),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone)\d+$"), None),
    ("antenna repeaters", re.compile(r"^ant(buf|load)\d+$"), None),
    ("scan", re.compile(r"^scan_"), None),
]
NOT_COUNTED = "antenna diodes"
APART = "spare cells"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder with the stage DEFs and synth.v")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--top", default="rmap")
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stages to read, in flow order")
    parser.add_argument("--out", help="file for the table")
    return parser.parse_args()


def clock_instances(path):
    """Instances with a pin on a net of USE CLOCK in the NETS section of a DEF."""
    instances = set()
    inside = False
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "NETS"]:
                break

            # Wiring is skipped, since only the connections and USE matter.
            if words[0] == "NEW":
                text = ""
            else:
                text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", line)[0]
            statement.append(text)
            if line.rstrip().endswith(";"):
                whole = " ".join(statement)
                statement = []
                if re.search(r"\+ USE CLOCK\b", whole):
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", whole):
                        if instance != "PIN":
                            instances.add(plain(instance))
    if not inside:
        raise CheckError(f"{path} has no NETS section")
    return instances


def origin(name, master, clocked):
    for kind, name_pattern, master_pattern in KINDS:
        if name_pattern and name_pattern.search(name):
            return kind
        if master_pattern and master_pattern.search(master):
            return kind
    if CLOCK_CELLS.search(master) and name in clocked:
        return "clock tree"
    return "other (" + re.sub(r"\d+", "N", name) + ")"


def main():
    options = arguments()
    results = Path(options.results)
    sites, macros = read_lefs(options.lef)
    synthesized = set(Netlist(results / "synth.v", options.top).instances)

    # First stage that holds each cell
    first = {}
    final = None
    for stage in options.stages:
        layout = Layout(results / STAGE_DEF.get(stage, stage + ".def"), sites)
        for name, master, placed in layout.components:
            first.setdefault(plain(name), stage)
        final = layout
    clocked = clock_instances(results / STAGE_DEF.get(options.stages[-1], options.stages[-1] + ".def"))

    # Origin of each cell of the last stage
    rows = Counter()
    total = 0
    diodes = Counter()
    spares = Counter()
    for name, master, placed in final.components:
        if master not in macros:
            raise CheckError(f"{master} is in no LEF")
        name = plain(name)
        if name in synthesized:
            if counted(master, placed, macros):
                rows[("synthesis", "synthesized logic")] += 1
                total += 1
            continue
        kind = origin(name, master, clocked)
        if kind == NOT_COUNTED and placed:
            diodes[first[name]] += 1
        elif kind == APART and counted(master, placed, macros):
            spares[first[name]] += 1
        elif counted(master, placed, macros):
            rows[(first[name], kind)] += 1
            total += 1

    # Table
    order = ["synthesis"] + options.stages
    lines = [f"Placed cells of {results} by origin, counted as the size check counts them",
             "(SRAMs, taps, fill, decap and antenna diodes left out)", "",
             f"{'stage':<12}  {'origin':<24}  {'cells':>7}  {'share':>6}",
             f"{'-' * 12}  {'-' * 24}  {'-' * 7}  {'-' * 6}"]
    for stage, kind in sorted(rows, key=lambda row: (order.index(row[0]), row[1])):
        cells = rows[(stage, kind)]
        lines.append(f"{stage:<12}  {kind:<24}  {cells:>7,}  {100 * cells / total:>5.1f}%")
    lines.append(f"{'':<12}  {'placed cells':<24}  {total:>7,}")
    lines.append("")
    kinds = Counter()
    for (stage, kind), cells in rows.items():
        kinds[kind] += cells
    lines.append(f"{'origin':<24}  {'cells':>7}  {'share':>6}")
    lines.append(f"{'-' * 24}  {'-' * 7}  {'-' * 6}")
    for kind, cells in kinds.most_common():
        lines.append(f"{kind:<24}  {cells:>7,}  {100 * cells / total:>5.1f}%")
    lines.append("")
    by_stage = ", ".join(f"{stage} {count:,}" for stage, count in sorted(diodes.items(), key=lambda item:
                                                                            order.index(item[0])))
    lines.append(f"antenna diodes, not counted: {sum(diodes.values()):,}" + (f" ({by_stage})" if diodes else ""))
    lines.append(f"spare cells, counted apart: {sum(spares.values()):,}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(text)
    return 0


if __name__ == "__main__":
    run(REPORT, main)
