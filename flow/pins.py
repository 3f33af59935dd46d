#!/usr/bin/env python3
"""Pin plan of rmap, written as place_pin commands."""

import argparse
import csv
import re
import sys

import settings


def read_ports(netlist, top="rmap"):
    """Port name to (direction, list of bit names) for the top module."""
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"pins: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for match in declaration.finditer(text, start.end(), end):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high is None:
                ports[name] = (direction, [name])
            else:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                ports[name] = (direction, [f"{name}[{bit}]" for bit in bits])
    return ports


def read_order(path, ports):
    """The south edge's bits, west to east."""
    bits = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            port = row["port"].strip()
            if port not in ports:
                sys.exit(f"pins: {path} names {port}, which the netlist lacks")
            names = ports[port][1]
            if row["bits"].strip() == "all":
                bits.extend(names)
                continue
            first, last = (int(value) for value in row["bits"].split("-"))
            for bit in range(first, last + 1):
                name = f"{port}[{bit}]"
                if name not in names:
                    sys.exit(f"pins: {path} names {name}, which the netlist lacks")
                bits.append(name)
    return bits


def snap(value, pitch, offset):
    return round(offset + pitch * round((value - offset) / pitch), 3)


def plan(ports, south, die, core, values, pitch, offset):
    """List of (bit, edge, x)."""
    corner = settings.number(values, "PIN_CORNER_MARGIN")
    north_pitch = settings.number(values, "NORTH_PIN_PITCH")
    placed = []

    # South edge, in the hub's order, spread evenly from west to east
    left = die[0] + corner
    right = die[2] - corner
    step = (right - left) / (len(south) - 1)
    for index, bit in enumerate(south):
        placed.append((bit, "south", snap(left + index * step, pitch, offset)))

    # North edge, centre group
    # core_clk takes the centre with a free slot on either side. The ring's
    # inputs and the resets lie west of it, its outputs and the scan controls east.
    centre = (die[0] + die[2]) / 2
    chains = len(ports["scan_in"][1])
    ring_chain = chains - 1
    west = (ports["ring_id"][1] + ports["ring_in_data"][1]
            + ["ring_in_valid", "ring_rst_n", "ring_clk", "core_rst_n"])
    east = (["scan_en", "scan_mode", "ring_out_valid"] + ports["ring_out_data"][1]
            + [f"scan_in[{ring_chain}]", f"scan_out[{ring_chain}]"])
    placed.append(("core_clk", "north", snap(centre, pitch, offset)))
    for index, bit in enumerate(reversed(west)):
        placed.append((bit, "north", snap(centre - (index + 2) * north_pitch, pitch, offset)))
    for index, bit in enumerate(east):
        placed.append((bit, "north", snap(centre + (index + 2) * north_pitch, pitch, offset)))

    # North edge, scan ports
    # These are first places only, over an equal strip of the core for each
    # core_clk chain. The ports move above their chain's ends once the chains
    # are stitched.
    strip = (core[2] - core[0]) / ring_chain
    for chain in range(ring_chain):
        middle = core[0] + (chain + 0.5) * strip
        placed.append((f"scan_in[{chain}]", "north", snap(middle - north_pitch, pitch, offset)))
        placed.append((f"scan_out[{chain}]", "north", snap(middle + north_pitch, pitch, offset)))

    # Every bit exactly once, none too close
    expected = sorted(bit for direction, bits in ports.values() for bit in bits)
    names = sorted(bit for bit, edge, x in placed)
    if names != expected:
        missing = sorted(set(expected) - set(names))
        extra = sorted(set(names) - set(expected))
        doubled = sorted({name for name in names if names.count(name) > 1})
        sys.exit(f"pins: missing {missing[:8]}, unknown {extra[:8]}, placed twice {doubled[:8]}")
    for edge in ("south", "north"):
        xs = sorted(x for bit, side, x in placed if side == edge)
        if any(b - a < 2 * pitch for a, b in zip(xs, xs[1:])):
            sys.exit(f"pins: pins on the {edge} edge are closer than two tracks")
        if xs[0] < die[0] + corner - pitch or xs[-1] > die[2] - corner + pitch:
            sys.exit(f"pins: pins on the {edge} edge reach into the corners")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--die", required=True, type=float, nargs=4)
    parser.add_argument("--core", required=True, type=float, nargs=4)
    parser.add_argument("--pitch", required=True, type=float, help="track pitch of the pin layer, um")
    parser.add_argument("--offset", required=True, type=float, help="first track of the pin layer, um")
    arguments = parser.parse_args()

    values = settings.load()
    ports = read_ports(arguments.netlist)
    south = read_order(arguments.order, ports)
    placed = plan(ports, south, arguments.die, arguments.core, values, arguments.pitch, arguments.offset)

    layer = values["PIN_LAYER_HORIZONTAL_EDGES"]
    for bit, edge, x in placed:
        y = arguments.die[1] if edge == "south" else arguments.die[3]
        print(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:g} {y:g}}} -force_to_die_boundary")


if __name__ == "__main__":
    main()
