#!/usr/bin/env python3
"""Asynchronous set and clear pins, held to the reset synchronizers' first stages."""

import argparse
import re
from pathlib import Path

from common import CheckError, Netlist, read_text, run, verdict

CHECK = "reset structure"
SYNCHRONIZER = re.compile(r"\brmap_reset_sync\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[(\[]")
FIRST_STAGE = "stage1"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, for the reset synchronizers")
    parser.add_argument("--resets", nargs="+", required=True, help="asynchronous reset ports")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells, which are not looked into")
    parser.add_argument("--top", default="rmap")
    return parser.parse_args()


class Liberty:
    """Pins, functions and storage of every cell, read line by line."""

    def __init__(self, path):
        self.cells = {}
        cell = pin = None
        storage = False
        for line in read_text(path, "Liberty").splitlines():
            match = re.match(r'\s*(cell|pin|pg_pin|ff|latch)\s*\(\s*"?([^")]*)"?', line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = {"pins": {}, "storage": None, "asynchronous": set()}
                    self.cells[name.strip()] = cell
                    pin = None
                    storage = False
                elif kind == "pin" and cell is not None:
                    pin = cell["pins"].setdefault(name.strip(), {"direction": None, "function": None})
                    storage = False
                elif kind == "pg_pin":
                    pin = None
                elif cell is not None:
                    cell["storage"] = kind
                    storage = True
                    pin = None
                continue
            match = re.match(r'\s*(direction|function|clear|preset)\s*:\s*"?([^";]*)"?\s*;', line)
            if not match or cell is None:
                continue
            key, value = match.groups()
            if key in ("clear", "preset") and storage:
                cell["asynchronous"].update(re.findall(r"[A-Za-z_]\w*", value))
            elif key in ("direction", "function") and pin is not None:
                pin[key] = value.strip()
        if not self.cells:
            raise CheckError(f"no cell in {path}")

    def passes(self, name):
        """Input pin of a buffer or inverter and whether it inverts, or None."""
        cell = self.cells.get(name)
        if cell is None or cell["storage"]:
            return None
        inputs = [pin for pin, value in cell["pins"].items() if value["direction"] == "input"]
        outputs = [pin for pin, value in cell["pins"].items() if value["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], True
        return None


def base(part):
    return re.sub(r"[\[$].*$", "", part)


def main():
    options = arguments()
    liberty = Liberty(options.liberty)
    netlist = Netlist(options.netlist, options.top)
    synchronizers = set()
    for path in options.rtl:
        synchronizers.update(SYNCHRONIZER.findall(read_text(path, "RTL source")))
    if not synchronizers:
        raise CheckError("no rmap_reset_sync instance in the RTL")
    for port in options.resets:
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no reset port {port}")

    # Drivers of every net
    drivers = {}
    for name, (cell, connections) in netlist.instances.items():
        pins = liberty.cells.get(cell, {}).get("pins", {})
        for pin, net in connections.items():
            if pins.get(pin, {}).get("direction") == "output":
                drivers[net] = (name, cell)

    def source(net):
        """The port behind a net, through buffers and inverters, and the number of inversions."""
        inversions = 0
        for _ in range(64):
            if net in netlist.ports:
                return net, inversions
            if net not in drivers:
                return f"undriven net {net}", inversions
            name, cell = drivers[net]
            passing = liberty.passes(cell)
            if passing is None:
                return f"{name} ({cell})", inversions
            net = netlist.instances[name][1].get(passing[0], "")
            inversions += passing[1]
        return f"a chain of 64 buffers at {net}", inversions

    # Every storage cell with an asynchronous pin
    first_stages = set()
    asynchronous = []
    misplaced = []
    foreign = []
    unknown_cells = set()
    for name, (cell, connections) in netlist.instances.items():
        parts = name.split(".")
        is_first_stage = len(parts) >= 2 and base(parts[-2]) in synchronizers and base(parts[-1]) == FIRST_STAGE
        if cell not in liberty.cells:
            if cell not in options.macros:
                unknown_cells.add(cell)
            continue
        if not liberty.cells[cell]["storage"]:
            continue
        if is_first_stage:
            first_stages.add(name)
        pins = liberty.cells[cell]["asynchronous"]
        if not pins:
            continue
        asynchronous.append(name)
        if not is_first_stage:
            misplaced.append(f"{name} ({cell})")
            continue
        for pin in sorted(pins):
            # Every asynchronous pin of the kit is active low, like the reset ports.
            origin, inversions = source(connections.get(pin, ""))
            if origin not in options.resets:
                foreign.append(f"{name}/{pin} from {origin}")
            elif inversions % 2:
                foreign.append(f"{name}/{pin} from {origin} inverted")
    if unknown_cells:
        raise CheckError(f"cells missing from the Liberty: {', '.join(sorted(unknown_cells)[:4])}")

    synchronous_first = sorted(first_stages - set(asynchronous))
    problems = []
    if misplaced:
        problems.append(f"{len(misplaced)} of them outside a reset synchronizer's first stage, "
                        f"such as {', '.join(misplaced[:3])}")
    if foreign:
        problems.append(f"asynchronous pins not driven by a reset port: {', '.join(foreign[:3])}")
    if synchronous_first:
        problems.append(f"first stages without an asynchronous clear: {', '.join(synchronous_first[:3])}")
    if not first_stages:
        problems.append("no reset synchronizer in the netlist")
    summary = (f"{Path(options.netlist).name}: {len(asynchronous)} asynchronous flip-flops and latches, "
               f"{len(first_stages)} reset synchronizer first stages")
    if problems:
        return verdict(CHECK, False, summary + "; " + "; ".join(problems))
    return verdict(CHECK, True, summary + f", each cleared from {' or '.join(options.resets)} alone")


if __name__ == "__main__":
    run(CHECK, main)
