#!/usr/bin/env python3
"""Core, SRAM positions and channel blockages of rmap in its footprint, written as Tcl."""

import argparse
import math
import sys

import footprint
import settings

GRID = 0.005


def snap(value, step=GRID):
    return round(round(value / step) * step, 4)


def plan(cell_area, macro_width, macro_height, lanes, row_height, site_width, values, die):
    margin = row_height * round(settings.number(values, "CORE_MARGIN") / row_height)
    macro_area = 2 * lanes * macro_width * macro_height

    # Die and rows
    # The die is the footprint's. Its height must hold whole rows inside the
    # margins, or the rows would not meet the supply pins.
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    rows = round((die_height - 2 * margin) / row_height)
    core_height = rows * row_height
    if abs(core_height + 2 * margin - die_height) > GRID / 2 or die[0] != 0 or die[1] != 0:
        sys.exit(f"floorplan: the footprint's die {die} does not hold whole rows inside the margin")

    # Rows start on whole row heights and sites from the die's corner, so the
    # core's sides go to the nearest site and its margins agree within a site.
    core = (snap(site_width * round(margin / site_width)), margin,
            snap(site_width * round((die_width - margin) / site_width)), snap(die_height - margin))
    core_width = core[2] - core[0]

    # SRAM columns
    # Lane i owns the i-th vertical slice of the core. Both of its SRAMs sit R0 in
    # the middle of the slice on the site grid, the curvature table under the
    # north edge and the eta table SRAM_GAP below it. Each top edge sits
    # SRAM_TOP_OFFSET above a multiple of SRAM_TOP_GRID.
    edge_min = settings.number(values, "SRAM_EDGE_MIN")
    gap = settings.number(values, "SRAM_GAP")
    top_grid = settings.number(values, "SRAM_TOP_GRID")
    top_offset = settings.number(values, "SRAM_TOP_OFFSET")
    curv_top = top_grid * math.floor((core[3] - edge_min - top_offset) / top_grid) + top_offset
    curv_y = snap(curv_top - macro_height)
    eta_top = top_grid * round((curv_y - gap - top_offset) / top_grid) + top_offset
    eta_y = snap(eta_top - macro_height)
    if eta_y - core[1] < edge_min:
        sys.exit(f"floorplan: the eta SRAMs end {eta_y - core[1]:.1f} um from the south edge")
    slice_width = core_width / lanes
    columns = []
    for lane in range(lanes):
        centre = core[0] + (lane + 0.5) * slice_width
        x = snap(core[0] + site_width * round((centre - macro_width / 2 - core[0]) / site_width))
        columns.append(x)
    locations = {}
    for lane, x in enumerate(columns):
        locations[f"eta{lane}"] = (x, eta_y)
        locations[f"curv{lane}"] = (x, curv_y)

    # Narrow channels
    channel_min = settings.number(values, "CHANNEL_MIN")
    curv_top = snap(curv_y + macro_height)
    eta_top = snap(eta_y + macro_height)
    candidates = []
    for x in columns:
        candidates.append((x, curv_top, x + macro_width, core[3]))
        candidates.append((x, eta_top, x + macro_width, curv_y))
        candidates.append((x, core[1], x + macro_width, eta_y))
    edges = [core[0]] + [value for x in columns for value in (x, x + macro_width)] + [core[2]]
    for left, right in zip(edges[0::2], edges[1::2]):
        candidates.append((left, eta_y, right, curv_top))
    blockages = []
    for box in candidates:
        width = box[2] - box[0]
        height = box[3] - box[1]
        if 0 < min(width, height) < channel_min:
            blockages.append(tuple(snap(value) for value in box))

    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "rows": rows,
        "utilization": (cell_area + macro_area) / (core_width * core_height),
        "locations": locations,
        "blockages": blockages,
        "slice_width": slice_width,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, required=True, help="standard-cell area, um2")
    parser.add_argument("--macro-width", type=float, required=True)
    parser.add_argument("--macro-height", type=float, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--footprint", required=True, help="the block's footprint table")
    arguments = parser.parse_args()

    values = settings.load()
    die, pins = footprint.read_table(arguments.footprint)
    result = plan(arguments.cell_area, arguments.macro_width, arguments.macro_height,
                  arguments.lanes, arguments.row_height, arguments.site_width, values, die)

    core = result["core"]
    print(f"# {arguments.cell_area:.1f} um2 of cells and {2 * arguments.lanes} SRAMs "
          f"in the footprint's die: {result['utilization'] * 100:.2f}% on {result['rows']} rows")
    print("set die_area {%g %g %g %g}" % result["die"])
    print("set core_area {%g %g %g %g}" % core)
    print("set sram_location [dict create \\")
    for key, (x, y) in sorted(result["locations"].items()):
        print(f"    {key} {{{x:g} {y:g}}} \\")
    print("]")
    boxes = " ".join("{%g %g %g %g}" % box for box in result["blockages"])
    print(f"set channel_blockages {{{boxes}}}")


if __name__ == "__main__":
    main()
