#!/usr/bin/env python3
"""Size of a revision's local edit of the base netlist, from both syntheses."""

import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?)\s*\)")
KIT = "sky130_fd_sc_hd__"
LEAF_PINS = ("Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1")

# Random patterns per net. A decode of an 8-bit address and a 3-bit lane with
# two more controls comes true about 8 times in 65536 patterns.
WIDTH = 65536
MASK = (1 << WIDTH) - 1


def clean(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def function_of(cell_type):
    if cell_type.startswith(KIT):
        return re.sub(r"_\d+$", "", cell_type[len(KIT):])
    return cell_type


def kind_of(cell_type):
    if not cell_type.startswith(KIT):
        return "macros"
    function = function_of(cell_type)
    if function.startswith("df"):
        return "flip-flops"
    if function.startswith("sdlclkp"):
        return "clock gates"
    if function == "conb":
        return "ties"
    if function.startswith(("inv", "clkinv")):
        return "inverters"
    if function.startswith(("buf", "clkbuf")):
        return "buffers"
    return "logic gates"


def group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def random_value(name, round_number):
    seed = hashlib.sha256(f"{round_number} {name}".encode()).digest()
    blocks = [hashlib.sha256(seed + index.to_bytes(4, "big")).digest() for index in range(WIDTH // 256)]
    return int.from_bytes(b"".join(blocks), "big")


def read_liberty(path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and "IQ" not in match.group(1):
            expression = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.functions = functions
        self.cells = []
        self.driver = {}
        for match in CELL.finditer(body):
            cell_type, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
            if cell_type in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
            if cell_type in functions:
                outputs = [pin for pin in connections if pin in functions[cell_type]]
            else:
                outputs = [pin for pin in connections if pin in LEAF_PINS]
            cell = (cell_type, instance, connections, outputs)
            self.cells.append(cell)
            for pin in outputs:
                if connections[pin]:
                    self.driver[connections[pin]] = (cell, pin)

    def is_gate(self, cell):
        return cell[0] in self.functions

    def gate_driver(self, net):
        driver = self.driver.get(net)
        return driver[0] if driver and self.is_gate(driver[0]) else None

    def inputs(self, cell):
        return [net for pin, net in cell[2].items() if pin not in cell[3]]

    def flops(self):
        return {register_name(cell[1]): cell for cell in self.cells if kind_of(cell[0]) == "flip-flops"}

    def leaves(self):
        """Register outputs, by net."""
        return {cell[2][pin]: register_name(cell[1]) for cell in self.cells
                if kind_of(cell[0]) == "flip-flops" for pin in cell[3] if pin == "Q" and cell[2][pin]}

    def endpoints(self):
        """Register inputs, clock gate enables, macro inputs and output ports."""
        points = {}
        for cell in self.cells:
            if self.is_gate(cell) or kind_of(cell[0]) == "ties":
                continue
            name = register_name(cell[1]) if kind_of(cell[0]) == "flip-flops" else cell[1]
            for pin, net in cell[2].items():
                if pin not in cell[3]:
                    points[name + "/" + pin] = net
        return points

    def evaluate(self, round_number, zero=(), overrides=None):
        """Every net's value in one round; registers named in zero hold 0, and
        nets in overrides take the given value."""
        values = dict(overrides or {})
        zero = set(zero)

        def leaf(cell, pin):
            if kind_of(cell[0]) == "ties":
                return MASK if pin == "HI" else 0
            name = register_name(cell[1]) if kind_of(cell[0]) == "flip-flops" else cell[1]
            if name in zero:
                return 0
            value = random_value(name, round_number)
            return value ^ MASK if pin == "Q_N" else value

        for cell in self.cells:
            for start in cell[2].values():
                stack = [start]
                while stack:
                    net = stack[-1]
                    if net in values:
                        stack.pop()
                        continue
                    if not net or net.startswith(("1'b", "1'h")):
                        values[net] = MASK if net.endswith("1") else 0
                    elif net not in self.driver:
                        values[net] = random_value("input " + net, round_number)
                    elif not self.is_gate(self.driver[net][0]):
                        values[net] = leaf(*self.driver[net])
                    else:
                        driver = self.driver[net][0]
                        pending = [n for n in self.inputs(driver) if n not in values]
                        if pending:
                            stack.extend(pending)
                            continue
                        scope = {p: values[n] for p, n in driver[2].items() if p not in driver[3]}
                        for output in driver[3]:
                            values[driver[2][output]] = eval(self.functions[driver[0]][output], {}, scope) & MASK
                    stack.pop()
        return values


def counts(netlist):
    by_kind = collections.Counter()
    by_function = collections.Counter()
    for cell in netlist.cells:
        by_kind[kind_of(cell[0])] += 1
        by_function[function_of(cell[0])] += 1
    return by_kind, by_function


def grouped(names):
    groups = collections.Counter(group(name) for name in names)
    return [f"  {count:5d}  {name}" for name, count in sorted(groups.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--limit", type=int, default=250, help="added and moved instances allowed")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of random patterns")
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    if not functions:
        sys.exit(f"{arguments.liberty}: no cell function read")
    base = Netlist(arguments.base, functions)
    revision = Netlist(arguments.revision, functions)
    if not base.cells or not revision.cells:
        sys.exit("no cells read")
    unknown = {cell[0] for cell in base.cells + revision.cells
               if kind_of(cell[0]) in ("logic gates", "inverters", "buffers") and cell[0] not in functions}
    if unknown:
        sys.exit("gates without a function in the Liberty: " + " ".join(sorted(unknown)))

    lines = [f"base      {arguments.base}", f"revision  {arguments.revision}", ""]

    # Cells by kind in the two syntheses
    base_kinds, _ = counts(base)
    revision_kinds, _ = counts(revision)
    lines.append("whole synthesis")
    lines.append(f"  {'kind':<14}{'base':>8}{'revision':>10}{'change':>8}")
    for kind in ("flip-flops", "clock gates", "logic gates", "inverters", "buffers", "ties", "macros"):
        change = revision_kinds[kind] - base_kinds[kind]
        lines.append(f"  {kind:<14}{base_kinds[kind]:>8}{revision_kinds[kind]:>10}{change:>+8}")
    total_base = sum(base_kinds.values())
    total_revision = sum(revision_kinds.values())
    lines.append(f"  {'all':<14}{total_base:>8}{total_revision:>10}{total_revision - total_base:>+8}")
    lines.append("")

    # Registers
    base_flops = base.flops()
    revision_flops = revision.flops()
    added = sorted(set(revision_flops) - set(base_flops))
    removed = sorted(set(base_flops) - set(revision_flops))
    lines.append(f"new registers: {len(added)}")
    lines += grouped(added)
    lines.append(f"removed registers: {len(removed)}")
    lines += grouped(removed)

    # New registers' clocks, by the clock gate or port that drives them
    clocks = collections.Counter()
    for name in added:
        net = revision_flops[name][2].get("CLK", "")
        source = revision.driver.get(net)
        clocks[(group(name), source[0][1] if source else net)] += 1
    lines.append("clocks of the new registers")
    for (name, clock), count in sorted(clocks.items()):
        lines.append(f"  {count:5d}  {name}  on  {clock}")

    # Net values, as hashes, over several rounds of random patterns
    # Both netlists get the same values on registers, ports and macro pins,
    # which keep their names, so a register whose input differs has a changed
    # cone, and a gate is new where no net of the base has its value in either
    # polarity.
    base_points = base.endpoints()
    revision_points = revision.endpoints()
    base_leaves = base.leaves()
    base_hashes, base_known, revision_hashes, rewired_hashes = [], [], [], []
    rewires = {}
    for round_number in range(arguments.rounds):
        base_values = base.evaluate(round_number)
        revision_values = revision.evaluate(round_number)
        base_hashes.append({net: hash(value) for net, value in base_values.items()})
        known = {hash(value) for value in base_values.values()}
        known |= {hash(value ^ MASK) for value in base_values.values()}
        base_known.append(known)
        revision_hashes.append({net: hash(value) for net, value in revision_values.items()})

        # Rewiring candidates, from the first round: new nets that equal a base
        # register while every new register is 0, the last of each chain
        if round_number == 0:
            quiet = revision.evaluate(round_number, zero=added)
            constants = {hash(0), hash(MASK)}
            register_of = {hash(base_values[net]): (net, False) for net in base_leaves}
            register_of.update({hash(base_values[net] ^ MASK): (net, True) for net in base_leaves})
            candidates = {}
            for net, value in quiet.items():
                signature = hash(value)
                if (signature in register_of and signature not in constants
                        and revision_hashes[0].get(net) not in known and revision.gate_driver(net)):
                    candidates[net] = register_of[signature]
            for net in list(candidates):
                if net not in candidates:
                    continue
                stack = list(revision.inputs(revision.gate_driver(net)))
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen or revision_hashes[0].get(current) in known:
                        continue
                    seen.add(current)
                    if candidates.get(current, (None,))[0] == candidates[net][0]:
                        del candidates[current]
                    driver = revision.gate_driver(current)
                    if driver:
                        stack.extend(revision.inputs(driver))
            rewires = {register: (net, inverted) for net, (register, inverted) in candidates.items()}
            del quiet

        overrides = {register: revision_values[net] ^ (MASK if inverted else 0)
                     for register, (net, inverted) in rewires.items()}
        rewired = base.evaluate(round_number, overrides=overrides)
        rewired_hashes.append({net: hash(value) for net, value in rewired.items()})
        del base_values, revision_values, rewired

    rounds = range(arguments.rounds)

    def equal(revision_net, base_net, reference=base_hashes):
        return all(revision_hashes[index].get(revision_net) == reference[index].get(base_net) for index in rounds)

    def known(revision_net):
        return all(revision_hashes[index].get(revision_net) in base_known[index] for index in rounds)

    # Endpoints whose value changed
    changed = [point for point in sorted(set(base_points) & set(revision_points))
               if not equal(revision_points[point], base_points[point])]
    lines.append(f"inputs with a changed cone: {len(changed)}")
    lines += grouped(changed)
    lost = sorted(set(base_points) - set(revision_points))
    if lost:
        lines.append(f"inputs of the base that the revision lacks: {len(lost)}")
        lines += grouped(lost)

    # Gates to add
    copies = {}

    def copied(net):
        if net in copies:
            return copies[net]
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or known(current):
                continue
            seen.add(current)
            driver = revision.gate_driver(current)
            if driver:
                gates.add(driver[1])
                stack.extend(revision.inputs(driver))
        copies[net] = gates
        return gates

    def base_cone_leaves(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in rewires:
                found.add(current)
            driver = base.gate_driver(current)
            if driver:
                stack.extend(base.inputs(driver))
        return found

    # Changed cones
    # A cone is rewired where the base, with the loads of a register moved to
    # the new net that takes its place (a select behind it, say), gives the
    # revision's value. Other words get a gate in front of each register under
    # a condition built from the new gates that all their bits share, or a copy
    # of their new gates, whichever is smaller.
    parts = collections.defaultdict(set)
    ways = collections.Counter()
    used = set()
    words = collections.defaultdict(list)
    for point in changed:
        revision_net, base_net = revision_points[point], base_points[point]
        if rewires and equal(revision_net, base_net, rewired_hashes):
            ways["rewiring"] += 1
            for register in base_cone_leaves(base_net):
                used.add(register)
                parts["selects taking over registers' loads"] |= copied(rewires[register][0])
        else:
            words[re.sub(r"\[\d+\](/\w+)$", r"\1", point)].append(revision_net)
    for word, nets in sorted(words.items()):
        cones = [copied(net) for net in nets]
        selecting = set.intersection(*cones) | {f"select {net}" for net in nets}
        copying = set.union(*cones)
        if len(selecting) < len(copying):
            ways["selecting"] += len(nets)
            parts["selects in front of changed registers"] |= selecting
        else:
            ways["copying"] += len(nets)
            parts["copies of changed cones"] |= copying
    for point, net in revision_points.items():
        if point not in base_points and point.rsplit("/", 1)[0] in added:
            parts["cones of the new registers"] |= copied(net)

    lines.append("changed cones taken by " + ", ".join(f"{way} {count}" for way, count in sorted(ways.items())))
    lines.append(f"registers whose loads a new net takes over: {len(used)}")
    lines += grouped(sorted(base_leaves[register] for register in used))

    # Each gate counts once, in the first part that needs it
    needed = set()
    lines.append("")
    lines.append("gates to add, by part")
    for part in ("cones of the new registers", "selects taking over registers' loads",
                 "selects in front of changed registers", "copies of changed cones"):
        gates = parts[part] - needed
        needed |= gates
        lines.append(f"  {len(gates):5d}  {part}")
    new_gates = collections.Counter(function_of(cell[0]) for cell in revision.cells if cell[1] in needed)
    selects = sum(1 for name in needed if name.startswith("select "))
    if selects:
        new_gates["select gate (not in the netlist)"] = selects
    lines.append("")
    lines.append(f"gates to add, by cell: {sum(new_gates.values())}")
    for function, count in sorted(new_gates.items()):
        lines.append(f"  {count:5d}  {function}")

    total = sum(new_gates.values()) + len(added)
    lines.append("")
    lines.append(f"instances to add, registers and gates: {total} of at most {arguments.limit} added or moved")

    print("\n".join(lines))
    if total > arguments.limit:
        sys.exit(f"the change adds {total} instances, more than {arguments.limit}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
