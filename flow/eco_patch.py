#!/usr/bin/env python3
"""Functional patch of the routed rmap from a changed RTL's synthesis, as Tcl."""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

from eco_netlist import (CONSTANT_NETS, Leaves, Library, Netlist, Stimulus, cone_keys, enumeration, evaluate,
                         read_locations, simulate, stem, supports, value_of)

sys.setrecursionlimit(20000)

FLOP = re.compile(r"__s?e?df")

# Fewest 1s, and fewest 0s, in a draw for a net to be found by its value
RARE = 64

# A select near the new registers that comes true (or false) in fewer than
# 1 in FOCUS_ODDS plain patterns gets a block of the stimulus of its own, with
# every combination of its leaves that makes it so, when it has at most
# FOCUS_LEAVES leaves. FOCUS_ROWS of those combinations are drawn at most.
FOCUS_ODDS = 128
FOCUS_LEAVES = 18
FOCUS_ROWS = 64

# A gate match takes the inputs of the gate that it replaces, or nets at hand
# up to MATCH_DEPTH gates deeper, MATCH_INPUTS of them at most. It never picks
# clock or delay cells, probes, power-gating cells or tri-state drivers.
MATCH_DEPTH = 3
MATCH_INPUTS = 5
GATE_EXCLUDED = re.compile(r"__(clk|dly|probe|lpflow|einv|ebuf|macro)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--scan-ports", default="scan_out*",
                        help="output ports that the scan chains drive in the layout alone")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--spare-cells", default=None,
                        help="regular expression of the routed netlist's spare cells, which carry no logic")
    return parser.parse_args()


def plain_master(master):
    """The flip-flop that the scan swap made a scan flip-flop from."""
    return re.sub(r"__s(e?df)", r"__\1", master)


def kind_of(master):
    return re.sub(r"_\d+$", "", master)


class Report:
    def __init__(self):
        self.lines = []
        self.errors = []

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def error(self, text):
        self.errors.append(text)
        self.say("error: " + text)


def gating_pins(cell, pin):
    """Inputs of a cell that pass PIN to its output at one of their values only."""
    found = []
    for output, (arguments, function) in cell.evaluate.items():
        if pin not in arguments:
            return []
        for select in arguments:
            if select == pin or select in found:
                continue
            for blocking in (0, 1):
                passes = False
                for bits in range(1 << len(arguments)):
                    values = {name: (bits >> index) & 1 for index, name in enumerate(arguments)}
                    if values[select] != blocking:
                        continue
                    flipped = dict(values, **{pin: 1 - values[pin]})
                    if function(1, *[values[name] for name in arguments]) \
                            != function(1, *[flipped[name] for name in arguments]):
                        passes = True
                        break
                if not passes:
                    found.append(select)
                    break
    return found


def scan_pin_filter(netlist):
    """Pins of the scan flip-flops that their plain twins lack (SCD, SCE)."""
    skipped = set()
    for name, (master, pins) in netlist.instances.items():
        plain = plain_master(master)
        if plain != master and netlist.library.known(plain):
            extra = set(netlist.library.cell(master).directions) - set(netlist.library.cell(plain).directions)
            skipped |= {(stem(name), pin) for pin in extra}
    return skipped


def endpoint_values(netlist, values, stimulus, skipped=frozenset(), scan_ports=""):
    points = {}
    for key, net in netlist.endpoints().items():
        if key in skipped:
            continue
        if key[0] == "<port>" and scan_ports and re.fullmatch(scan_ports.replace("*", ".*"), key[1]):
            continue
        points[key] = value_of(values, netlist, stimulus, net)
    return points


def focus_groups(new, values, stimulus, added, report):
    """Leaves and values under which the rare selects near the new registers come true.

    Those are the selects of the gates that read a new register, such as the
    address decode of a read-back multiplexer, and the rare nets in the cones
    of the new registers' inputs, such as their write decodes. Each one is
    enumerated over its own leaves."""
    nets = set()
    outputs = set()
    for name in added:
        instance = new.leaf_stems[name]
        cell = new.cell(instance)
        for pin, net in new.instances[instance][1].items():
            if cell.direction(pin) == "output":
                outputs.add(net)
            elif pin not in cell.clock_pins:
                nets |= logic_cone(new, net)
    for net in outputs:
        for load, pin in new.loads.get(net, []):
            if load == "<port>" or new.kind(load) != "logic":
                continue
            pins = new.instances[load][1]
            nets |= {pins[select] for select in gating_pins(new.cell(load), pin) if select in pins}

    groups = {}
    skipped = 0
    for net in sorted(nets):
        value = values.get(net)
        if value is None:
            continue
        ones = value.bit_count()
        if min(ones, stimulus.width - ones) * FOCUS_ODDS >= stimulus.width:
            continue
        keys = cone_keys(new, net, FOCUS_LEAVES)
        if not keys:
            skipped += keys is None
            continue
        keys = sorted(keys)
        leaf_values, mask = enumeration(keys)
        result = evaluate(new, net, leaf_values.__getitem__, mask, {})
        if 2 * ones > stimulus.width:
            result = ~result & mask
        patterns = [pattern for pattern in range(mask.bit_length()) if (result >> pattern) & 1]
        if not patterns:
            continue
        if len(patterns) > FOCUS_ROWS:
            patterns = random.Random(net).sample(patterns, FOCUS_ROWS)
        rows = tuple(sorted(tuple((pattern >> index) & 1 for index in range(len(keys))) for pattern in patterns))
        groups.setdefault((tuple(keys), rows), net)
    report.say(f"{len(groups)} rare selects near the new registers get patterns of their own"
               + (f", {skipped} more have too many leaves" if skipped else ""))
    return [(keys, list(rows)) for keys, rows in groups]


def logic_cone(netlist, net):
    """The nets that logic drives in the cone of NET, NET included."""
    nets, work = set(), [net]
    while work:
        net = work.pop()
        driver = netlist.drivers.get(net)
        if net in nets or driver is None or driver[0] == "<port>" or netlist.kind(driver[0]) != "logic":
            continue
        nets.add(net)
        cell = netlist.cell(driver[0])
        work += [other for pin, other in netlist.instances[driver[0]][1].items() if cell.direction(pin) == "input"]
    return nets


def main():
    options = arguments()
    report = Report()
    library = Library(options.liberty)
    base = Netlist(options.base_synth, library)
    new = Netlist(options.new_synth, library)
    routed = Netlist(options.routed, library, skip=options.spare_cells)
    locations = read_locations(options.def_file) if options.def_file else {}
    report.say(f"base synthesis {options.base_synth}: {len(base.instances)} cells")
    report.say(f"new synthesis {options.new_synth}: {len(new.instances)} cells")
    report.say(f"routed netlist {options.routed}: {len(routed.instances)} cells")

    # Every netlist is simulated from the same random values of the registers,
    # SRAM outputs and ports, which keep their names in all three, and is judged
    # at the inputs of registers, clock gates, SRAMs and output ports. A first
    # draw finds the rare selects near the new registers, which then get
    # patterns of their own.
    added = sorted(name for name in new.leaf_stems if name not in routed.leaf_stems)
    plain = Stimulus(1)
    focus = focus_groups(new, simulate(new, plain), plain, added, report)
    stimulus = Stimulus(1, focus)
    base_values = simulate(base, stimulus)
    new_values = simulate(new, stimulus)
    routed_values = simulate(routed, stimulus)
    skipped = scan_pin_filter(routed)
    base_points = endpoint_values(base, base_values, stimulus, scan_ports=options.scan_ports)
    new_points = endpoint_values(new, new_values, stimulus, scan_ports=options.scan_ports)
    routed_points = endpoint_values(routed, routed_values, stimulus, skipped, options.scan_ports)

    # Registers that the layout added: a clone matches its original on every input.
    by_inputs = {}
    for name in base.leaf_stems:
        inputs = tuple(sorted((pin, value) for (owner, pin), value in base_points.items() if owner == name))
        by_inputs.setdefault(inputs, name)
    originals = {}
    for name in routed.leaf_stems:
        if name in base.leaf_stems:
            continue
        inputs = tuple(sorted((pin, value) for (owner, pin), value in routed_points.items() if owner == name))
        if inputs not in by_inputs:
            report.error(f"{name} of the routed netlist has no counterpart in the base synthesis")
            continue
        originals[name] = by_inputs[inputs]
    clones = defaultdict(list)
    for clone, original in originals.items():
        clones[original].append(clone)
        report.say(f"layout copy {clone} of {original}")

    # Base against the routed netlist, which must agree before anything is patched
    differing = [key for key, value in base_points.items() if routed_points.get(key) != value]
    for key in differing[:20]:
        report.error(f"the routed netlist differs from the base synthesis at {key[0]}/{key[1]}")
    if differing:
        report.error(f"{len(differing)} endpoints of the base synthesis differ in the routed netlist")
    if report.errors:
        return finish(report, options)
    report.say(f"base and routed netlist agree on {len(base_points)} endpoints")

    # Registers added, removed or of another kind
    removed = sorted(name for name in base.leaf_stems if name not in new.leaf_stems)
    replaced = []
    for name in new.leaf_stems:
        if name in routed.leaf_stems:
            new_master = new.instances[new.leaf_stems[name]][0]
            routed_master = routed.instances[routed.leaf_stems[name]][0]
            if kind_of(plain_master(routed_master)) != kind_of(new_master):
                if not (FLOP.search(routed_master) and FLOP.search(new_master)):
                    report.error(f"{name} changes from {routed_master} to {new_master}")
                replaced.append(name)
    for name in added:
        if not FLOP.search(new.instances[new.leaf_stems[name]][0]):
            report.error(f"new cell {new.leaf_stems[name]} is no flip-flop")

    # Clocks: every kept register stays on its clock, and a new one names its source.
    def routed_root(name):
        master, pins = routed.instances[routed.leaf_stems[name]]
        for pin in routed.cell(routed.leaf_stems[name]).clock_pins:
            if pin in pins:
                source, source_pin = routed.clock_root(pins[pin])
                return (originals.get(source, source), source_pin)
        return None

    def new_root(name):
        master, pins = new.instances[new.leaf_stems[name]]
        for pin in new.cell(new.leaf_stems[name]).clock_pins:
            if pin in pins:
                return new.clock_root(pins[pin])
        return None

    for name in new.leaf_stems:
        if name in routed.leaf_stems and new_root(name) != routed_root(name):
            report.error(f"{name} moves from the clock of {routed_root(name)} to {new_root(name)}")
    roots = {}
    for name in added:
        source, pin = new_root(name)
        if source == "<port>":
            roots[name] = [pin]
        elif source in routed.leaf_stems:
            roots[name] = [routed.leaf_stems[source]] + sorted(routed.leaf_stems[clone] for clone in clones[source])
        else:
            report.error(f"the clock of {name} comes from {source}, which the routed netlist lacks")
    if report.errors:
        return finish(report, options)

    # Endpoints whose function changes
    changed = []
    for key, value in sorted(new_points.items()):
        owner, pin = key
        if owner in added or owner in replaced:
            changed.append((owner, key))
            continue
        for target in [owner] + clones.get(owner, []):
            if routed_points.get((target, pin)) != value:
                changed.append((target, key))
    report.say(f"{len(new_points)} endpoints compared: {len(changed)} change, "
               f"{len(added)} registers added, {len(removed)} removed, {len(replaced)} of another kind")

    # Values with the new registers at 0, under which a net that only puts a
    # select in front of an existing one equals it
    quiet = Stimulus(1, focus)
    for name in added:
        master, pins = new.instances[new.leaf_stems[name]]
        for pin in new.cell(new.leaf_stems[name]).outputs():
            quiet.cache[f"leaf:{name}:{pin}"] = 0
    quiet_values = simulate(new, quiet)

    expected = dict(new_points)
    for owner, pin in list(new_points):
        for clone in clones.get(owner, []):
            expected[(clone, pin)] = new_points[(owner, pin)]

    # A net is found by its value only among nets of the same leaves.
    leaves = Leaves()
    new_supports = supports(new, leaves)
    new_leaves = 0
    for name in added:
        for pin in new.cell(new.leaf_stems[name]).outputs():
            new_leaves |= leaves.bit(f"leaf:{name}:{pin}")

    patch = Patch(options.prefix, new, routed, new_values, stimulus, locations, options.inverter, skipped)
    patch.leaves = leaves
    patch.new_registers = {net for name in added for pin, net in new.instances[new.leaf_stems[name]][1].items()
                           if new.cell(new.leaf_stems[name]).direction(pin) == "output"}
    patch.new_supports = new_supports
    patch.new_leaves = new_leaves
    patch.register_keys = {f"leaf:{name}:{pin}": net for name in added
                           for pin, net in new.instances[new.leaf_stems[name]][1].items()
                           if new.cell(new.leaf_stems[name]).direction(pin) == "output"}
    for name in added:
        patch.add_flop(new.leaf_stems[name], new.instances[new.leaf_stems[name]][0], roots[name])
    for name in replaced:
        patch.replace_flop(routed.leaf_stems[name], new.instances[new.leaf_stems[name]][0])

    # The inputs of the new registers take the new synthesis's cones, with
    # existing nets reused by value, so that their decodes are there for the
    # selects below.
    patch.refresh()
    for target, (owner, pin) in changed:
        if owner in added:
            name = new.leaf_stems[owner]
            patch.drive(name, pin, new.instances[name][1][pin], patch.anchor_of(name))
    report.say(f"inputs of the new registers: {len(patch.cells_added)} cells added so far")

    # The other inputs are mended in three ways, the cheapest first: existing
    # nets hand their loads to new nets that only add a select, an input keeps
    # its net behind a select, or it takes the new synthesis's cone.
    patch.refresh()
    patch.select_sources(changed, expected, quiet_values, report)
    wrong = patch.wrong(expected, options.scan_ports)
    report.say(f"{len(wrong)} inputs still change")
    groups = defaultdict(int)
    for owner, pin in wrong:
        groups[re.sub(r"\\\[\d+\\\]", "[*]", owner) + "/" + re.sub(r"\[\d+\]", "[*]", pin)] += 1
    for group, count in sorted(groups.items()):
        report.say(f"  {count:5d} {group}")
    copied = 0
    for target, (owner, pin) in changed:
        if (target, pin) not in wrong:
            continue
        if owner == "<port>":
            patch.drive_port(pin)
            continue
        name = routed.leaf_stems.get(target) or new.leaf_stems[target]
        net = new.instances[new.leaf_stems[owner]][1][pin]
        if name in routed.instances and (patch.select_input(name, pin, net) or patch.rectify(name, pin, net)):
            continue
        patch.drive(name, pin, net, patch.anchor_of(name))
        copied += 1
    report.say(f"{patch.rectified} inputs keep their old net behind a select, {copied} take the new "
               f"synthesis's cone, {len(patch.cells_added)} cells added so far")
    for name in removed:
        patch.remove_flop(routed.leaf_stems[name])
    patch.sweep()

    # The patched netlist must now agree with the new synthesis everywhere, on
    # fresh values. An input that a rare value shows wrong takes the new cone,
    # then an exact copy of it down to the registers, and the values are drawn
    # again. The equivalence check proves the routed result afterwards.
    for seed in (2, 3, 4, 5, 6):
        check = Stimulus(seed, focus)
        patched = patch.result()
        patched_points = endpoint_values(patched, simulate(patched, check), check, scan_pin_filter(patched),
                                         options.scan_ports)
        expected = endpoint_values(new, simulate(new, check), check, scan_ports=options.scan_ports)
        for owner, pin in list(expected):
            for clone in clones.get(owner, []):
                expected[(clone, pin)] = expected[(owner, pin)]
        wrong = [key for key in expected if patched_points.get(key) != expected[key]]
        wrong += [key for key in patched_points if key not in expected]
        report.say(f"draw {seed}: patched netlist and new synthesis differ at {len(wrong)} of "
                   f"{len(expected)} endpoints, {len(patch.cells_added)} cells added so far")
        for key in sorted(wrong)[:40]:
            report.say(f"  {key[0]}/{key[1]}")
        if not wrong or seed == 6:
            break
        patch.refresh()
        for target, pin in sorted(wrong):
            if target == "<port>" or (target, pin) not in expected:
                report.error(f"{target}/{pin} cannot be mended")
                continue
            owner = originals.get(target, target)
            name = routed.leaf_stems.get(target) or new.leaf_stems[target]
            source = new.instances[new.leaf_stems[owner]][1][pin]
            if seed < 4:
                patch.forget(source)
                patch.drive(name, pin, source, patch.anchor_of(name))
            else:
                patch.drive_exact(name, pin, source)
        patch.sweep()
    for key in wrong[:20]:
        report.error(f"the patched netlist differs from the new synthesis at {key[0]}/{key[1]}")
    if wrong:
        report.error(f"{len(wrong)} endpoints of the patched netlist are wrong")

    patch.summary(report)
    if not report.errors:
        patch.write(options.patch, options)
    return finish(report, options)


def finish(report, options):
    with open(options.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.errors else 0


class Patch:
    """Edits of the routed netlist, kept both as a list of commands and as a changed copy."""

    def __init__(self, prefix, new, routed, new_values, stimulus, locations, inverter, skipped):
        self.prefix = prefix
        self.new = new
        self.routed = routed
        self.new_values = new_values
        self.stimulus = stimulus
        self.locations = locations
        self.inverter = inverter
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
        self.commands = []
        self.made = {}
        self.cells_added = []
        self.cells_removed = []
        self.nets_added = []
        self.reused = 0
        self.inverted = 0
        self.old_nets = set()
        self.counter = 0
        self.skipped = skipped
        self.rewired = 0
        self.tainted = set()
        self.exact_memo = {}
        self.rectified = 0
        self.selects = 0
        self.register_keys = {}
        self.library = routed.library
        self.gates = None
        self.fresh = defaultdict(list)
        self.fresh_supports = {}
        self.matched = 0
        self.new_by_value = defaultdict(list)
        for net, value in new_values.items():
            if net in new.drivers:
                self.new_by_value[value].append(net)
        self.excluded = routed.clock_nets() | {port for port, kind in routed.ports.items() if kind == "output"}

    def refresh(self):
        """Values of the patched netlist, and its nets that a new load may use, by value.

        Clock nets and nets on output ports are left out."""
        self.current = self.result()
        self.values = simulate(self.current, self.stimulus)
        self.supports = supports(self.current, self.leaves)
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            if net not in self.excluded and net in self.current.drivers:
                self.by_value[value].append(net)

    def wrong(self, expected, scan_ports):
        points = endpoint_values(self.current, self.values, self.stimulus, self.skipped, scan_ports)
        return {key for key, value in expected.items() if points.get(key) != value}

    # substitution

    def matchable(self, source, value):
        """Whether a net may be found by its value: a tie, or a net that is 0 and 1 often
        enough in the draw. A decode that seldom comes true is copied instead, since its
        few patterns can match another rare net, or a constant, by chance."""
        ones = value.bit_count()
        if min(ones, self.stimulus.width - ones) >= RARE:
            return True
        gate = self.new.drivers.get(source)
        return bool(gate and gate[0] != "<port>" and self.new.kind(gate[0]) == "logic"
                    and not self.new.cell(gate[0]).inputs())

    def cost(self, net, memo):
        """Gates that a net of the new synthesis would take, counted along every path."""
        if net in memo:
            return memo[net]
        memo[net] = 0
        value = self.new_values.get(net)
        if net in self.made or value is None or (self.matchable(net, value) and (
                value in self.by_value or (~value & self.stimulus.mask) in self.by_value)):
            result = 0 if net in self.made or value is None or value in self.by_value else 1
        else:
            gate = self.new.drivers.get(net)
            if gate is None or gate[0] == "<port>" or self.new.kind(gate[0]) != "logic":
                result = 0
            else:
                master, pins = self.new.instances[gate[0]]
                cell = self.new.cell(gate[0])
                result = 1 + sum(self.cost(other, memo) for pin, other in pins.items()
                                 if cell.direction(pin) == "input")
        memo[net] = result
        return result

    def reach(self, name, pin, memo, limit=20000):
        """The inputs of registers, SRAMs and ports that a load pin leads to, or None
        where it leads to a clock or scan pin."""
        if name == "<port>":
            return {("<port>", pin)}
        kind = self.current.kind(name)
        if kind == "passive":
            return set()
        if kind == "leaf":
            cell = self.current.cell(name)
            if pin.split("[")[0] in cell.clock_pins or (stem(name), pin) in self.skipped:
                return None
            return {(stem(name), pin)}
        if name in memo:
            return memo[name]
        memo[name] = None
        found = set()
        master, pins = self.current.instances[name]
        cell = self.current.cell(name)
        for output, net in pins.items():
            if cell.direction(output) != "output":
                continue
            if net in self.excluded:
                return None
            for load, load_pin in self.current.loads.get(net, []):
                further = self.reach(load, load_pin, memo, limit)
                if further is None or len(found) > limit:
                    return None
                found |= further
        memo[name] = found
        return found

    def fanout(self, names):
        """Nets driven by the cells NAMES and by the logic that they feed."""
        nets, work, seen = set(), list(names), set()
        while work:
            name = work.pop()
            if name in seen or name == "<port>" or self.current.kind(name) != "logic":
                continue
            seen.add(name)
            master, pins = self.current.instances[name]
            for pin, net in pins.items():
                if self.current.cell(name).direction(pin) == "output":
                    nets.add(net)
                    work += [load for load, _ in self.current.loads.get(net, [])]
        return nets

    def levels(self):
        """Gates between each net of the patched netlist and the leaves."""
        levels = {}
        netlist = self.current
        for name in netlist.order():
            master, pins = netlist.instances[name]
            cell = netlist.cell(name)
            level = 1 + max([levels.get(net, 0) for pin, net in pins.items() if cell.direction(pin) == "input"],
                            default=0)
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    levels[net] = level
        return levels

    def select_sources(self, changed, expected, quiet_values, report):
        """Hands the loads of existing nets to new nets that equal them while the new
        registers are 0. A new net is a select in front of the existing one where it
        is one, else a copy of the new synthesis's gates, up to a cost that grows in
        rounds. Existing nets of one value and leaves (a net and its buffered copies)
        are taken together, and those nearest the registers go first, so a change is
        mended where it enters the logic and the gates behind it stay. Nets of the
        complement value are offered too, and their loads take the new net through an
        inverter, since synthesis often shares an inverted copy of a register among
        loads that change and loads that do not. A load is kept only where every input
        that it reaches comes out right."""
        sources = set()
        for target, (owner, pin) in changed:
            sources |= logic_cone(self.new, self.new.instances[self.new.leaf_stems[owner]][1][pin]
                                  if owner != "<port>" else pin)
        tried = set()
        for limit in (1, 4, 16, 64):
            while True:
                wrong = self.wrong(expected, "")
                if not wrong:
                    return
                memo = {}
                offers = {}
                for source in sorted(sources):
                    value = self.new_values.get(source)
                    quiet = quiet_values.get(source)
                    if value is None or quiet is None or value == quiet or quiet not in self.by_value \
                            or not self.matchable(source, quiet):
                        continue
                    support = self.new_supports.get(source, 0) & ~self.new_leaves
                    members = [net for net in self.by_value[quiet] if self.supports.get(net) == support]
                    key = (quiet, support, False)
                    complement = ~quiet & self.stimulus.mask
                    inverted = [net for net in self.by_value.get(complement, [])
                                if self.supports.get(net) == support]
                    inverted_key = (quiet, support, True)
                    upright_open = members and (key, source) not in tried
                    inverted_open = inverted and (inverted_key, source) not in tried
                    if not upright_open and not inverted_open:
                        continue
                    plan = self.select_plan(source, quiet, memo)
                    cost = plan[0] if plan else self.cost(source, memo)
                    if upright_open and cost <= limit and (key not in offers or cost < offers[key][0]):
                        offers[key] = (cost, source, plan, members)
                    if inverted_open and cost <= limit \
                            and (inverted_key not in offers or cost < offers[inverted_key][0]):
                        offers[inverted_key] = (cost, source, plan, inverted)
                if not offers:
                    break

                # Loads that reach only changed inputs, at the lowest level offered
                levels = self.levels()
                reach_memo = {}
                trial = {}
                lowest = None
                for key, (cost, source, plan, members) in offers.items():
                    # An inverted copy counts at the level of the net that it copies, so
                    # that it is handed over together with that net's own loads.
                    level = min(levels.get(net, 0) for net in members) - (1 if key[2] else 0)
                    loads = [(load, pin) for net in members for load, pin in self.current.loads.get(net, [])
                             if load != "<port>" and self.reach(load, pin, reach_memo)
                             and self.reach(load, pin, reach_memo) <= wrong]
                    if not loads or (lowest is not None and level > lowest):
                        continue
                    if lowest is None or level < lowest:
                        lowest = level
                        trial = {}
                    for load in loads:
                        trial[load] = key
                if not trial:
                    tried |= {(key, offer[1]) for key, offer in offers.items()}
                    continue
                offered = {trial[load] for load in trial}
                trial, right = self.keep_right(trial, offers, wrong, expected, reach_memo)
                if not trial:
                    tried |= {(key, offers[key][1]) for key in offered}
                    continue

                # A buffer that is handed over keeps its own loads.
                moved = {load for load, _ in trial}
                for (load, pin) in list(trial):
                    net = self.current.instances[load][1][pin]
                    while net in offers[trial[(load, pin)]][3]:
                        driver = self.current.drivers.get(net, ("<port>",))[0]
                        if driver in moved:
                            del trial[(load, pin)]
                            break
                        if driver == "<port>" or self.current.kind(driver) != "logic":
                            break
                        inputs = [other for other_pin, other in self.current.instances[driver][1].items()
                                  if self.current.cell(driver).direction(other_pin) == "input"]
                        if len(inputs) != 1:
                            break
                        net = inputs[0]

                # The new nets are built first, from nets that the handed loads do not feed.
                self.tainted = self.fanout({load for load, _ in trial})
                built = {}
                for load, key in sorted(trial.items()):
                    if key not in built:
                        cost, source, plan, members = offers[key]
                        anchor = self.location(load[0]) if load[0] in self.routed.instances else None
                        quiet, support, inverted = key
                        if inverted:
                            # The select is built on a net of the present value, or, where
                            # none is at hand, on the inverse of a complement net.
                            upright = (quiet, support, False)
                            if upright not in built:
                                present = [net for net in self.by_value.get(quiet, [])
                                           if self.supports.get(net) == support and net not in self.tainted]
                                if plan and not present:
                                    present = [self.invert(min(members, key=lambda net: (levels.get(net, 0), net)),
                                                           quiet, support)]
                                root = min(present, key=lambda net: (levels.get(net, 0), net)) if present else None
                                built[upright] = self.build_select(root, plan, anchor) if plan \
                                    else self.realize(source, anchor)
                            built[key] = self.invert(built[upright], ~self.new_values[source] & self.stimulus.mask,
                                                     self.new_supports.get(source))
                            continue
                        root = min(members, key=lambda net: (levels.get(net, 0), net))
                        built[key] = self.build_select(root, plan, anchor) if plan else self.realize(source, anchor)
                self.tainted = set()
                for (load, pin), key in sorted(trial.items()):
                    self.command("eco_connect", load, pin, built[key])
                    self.connect(load, pin, built[key])
                    self.rewired += 1
                selects = sum(1 for key in built if key in offers and offers[key][2] and not key[2])
                report.say(f"sources at level {lowest}, up to {limit} gates: {len(built)} nets ({selects} by a "
                           f"select) take {len(trial)} loads, {len(right)} of {len(wrong)} changed inputs mended, "
                           f"{len(self.cells_added)} cells added so far")
                self.refresh()

    def keep_right(self, trial, offers, wrong, expected, reach_memo):
        """The loads of TRIAL that may take their new nets, found by simulating the hand-over
        and dropping each load that reaches an input that is still wrong, until none does."""
        while trial:
            scratch = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
            preset = {}
            for (load, pin), key in trial.items():
                source = offers[key][1]
                if key[2]:
                    scratch[load][1][pin] = f"<new ~{source}>"
                    preset[f"<new ~{source}>"] = ~self.new_values[source] & self.stimulus.mask
                else:
                    scratch[load][1][pin] = f"<new {source}>"
                    preset[f"<new {source}>"] = self.new_values[source]
            netlist = self.result(scratch)
            values = simulate(netlist, self.stimulus, preset)
            points = endpoint_values(netlist, values, self.stimulus, self.skipped)
            right = {key for key in wrong if points.get(key) == expected[key]}
            kept = {load: key for load, key in trial.items() if self.reach(*load, reach_memo) <= right}
            if len(kept) == len(trial):
                return trial, right
            trial = kept
        return {}, set()

    # selects

    def select_plan(self, source, present, memo):
        """A select that gives the new synthesis's net SOURCE from a net of value PRESENT:
        SOURCE is a new register's value where some net of the new synthesis (the
        select) is 1 and PRESENT elsewhere. The select is the condition under which
        SOURCE depends on the register, found by simulating the cone of SOURCE with
        the register at 0 and at 1. Returns the cost, the select, the register's net
        and whether the select is inverted, or None."""
        target = self.new_values.get(source)
        if target is None:
            return None
        mask = self.stimulus.mask
        support = self.new_supports.get(source, 0)
        best = None
        for key, register in sorted(self.register_keys.items()):
            if not support & self.leaves.bit(key):
                continue
            differences = []
            for forced in (0, mask):
                differences.append(evaluate(self.new, source, lambda leaf: forced if leaf == key
                                            else self.stimulus.leaf(leaf), mask, {}))
            select = differences[0] ^ differences[1]
            value = self.new_values[register]
            if not select or (select & value) | (~select & present) != target:
                continue
            for inverted, wanted in ((False, select), (True, ~select & mask)):
                for net in self.new_by_value.get(wanted, []):
                    if net == register or self.new_supports.get(net, 0) & ~support \
                            or not self.matchable(net, wanted):
                        continue
                    cost = 1 + self.cost(net, memo) + self.cost(register, memo)
                    if best is None or cost < best[0]:
                        best = (cost, net, register, inverted)
        return best

    def build_select(self, present, plan, anchor):
        """A multiplexer between the net PRESENT and a new register, as planned by select_plan."""
        cost, select, register, inverted = plan
        condition = self.realize(select, anchor)
        value = self.realize(register, anchor)
        output = self.next_name("net")
        cell = self.next_name("cell")
        master = "sky130_fd_sc_hd__mux2_1"
        pins = {"A0": value, "A1": present, "S": condition, "X": output} if inverted \
            else {"A0": present, "A1": value, "S": condition, "X": output}
        self.nets_added.append(output)
        self.command("eco_add_net", output)
        self.add_cell(cell, master)
        self.command("eco_add_cell", cell, master, pins)
        for cell_pin, net in pins.items():
            self.connect(cell, cell_pin, net)
        self.selects += 1
        return output

    def select_input(self, name, pin, source):
        """Puts a select ahead of a register input whose new function takes a new register
        under a select and keeps its present value elsewhere, if that costs less than the
        new synthesis's cone."""
        old = self.instances[name][1].get(pin)
        present = self.values.get(old)
        if present is None or old in self.excluded:
            return False
        memo = {}
        plan = self.select_plan(source, present, memo)
        if plan is None or plan[0] > self.cost(source, memo):
            return False
        output = self.build_select(old, plan, self.location(name))
        self.command("eco_connect", name, pin, output)
        self.connect(name, pin, output)
        self.rectified += 1
        return True

    # names

    def next_name(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def net_name(self, source):
        if not source.startswith("_") and source not in self.routed.drivers and source not in self.routed.loads \
                and source not in self.made.values() and not source.startswith("<"):
            return source
        return self.next_name("net")

    # places

    def location(self, name):
        return self.locations.get(name)

    def anchor_of(self, name):
        if name in self.routed.instances:
            return self.location(name)
        # A new register sits among the registers that it reads and feeds.
        points = []
        master, pins = self.new.instances[name]
        for pin, net in pins.items():
            for leaf in self.cone_leaves(net) if self.new.cell(name).direction(pin) == "input" else []:
                points.append(self.location(leaf))
            if self.new.cell(name).direction(pin) == "output":
                for load, _ in self.new.loads.get(net, []):
                    for leaf in self.fanout_leaves(load):
                        points.append(self.location(leaf))
        points = [point for point in points if point]
        if not points:
            return None
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def cone_leaves(self, net, limit=2000):
        leaves, seen, work = [], set(), [net]
        while work and len(seen) < limit:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.new.drivers.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            if self.new.kind(driver[0]) == "leaf":
                leaves.append(self.routed.leaf_stems.get(stem(driver[0]), driver[0]))
                continue
            master, pins = self.new.instances[driver[0]]
            work += [other for pin, other in pins.items() if self.new.cell(driver[0]).direction(pin) == "input"]
        return leaves

    def fanout_leaves(self, name, limit=2000):
        leaves, seen, work = [], set(), [name]
        while work and len(seen) < limit:
            name = work.pop()
            if name in seen or name == "<port>":
                continue
            seen.add(name)
            if self.new.kind(name) == "leaf":
                leaves.append(self.routed.leaf_stems.get(stem(name), name))
                continue
            master, pins = self.new.instances[name]
            for pin, net in pins.items():
                if self.new.cell(name).direction(pin) == "output":
                    work += [load for load, _ in self.new.loads.get(net, [])]
        return leaves

    def distance(self, net, anchor):
        driver = self.routed.drivers.get(net)
        place = self.location(driver[0]) if driver else None
        if anchor is None or place is None:
            return float("inf")
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def nearest(self, nets, anchor):
        return min(nets, key=lambda net: (self.distance(net, anchor), net))

    # edits

    def command(self, *words):
        self.commands.append(words)

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        old = pins.get(pin)
        if old is not None and old != net:
            self.old_nets.add(old)
        pins[pin] = net

    def add_cell(self, name, master):
        self.instances[name] = (master, {})
        self.cells_added.append((name, master))

    def add_flop(self, name, master, roots):
        self.add_cell(name, master)
        self.command("eco_add_flop", name, master, roots)
        output = [pin for pin in self.new.cell(name).outputs() if pin in self.new.instances[name][1]]
        for pin in output:
            source = self.new.instances[name][1][pin]
            net = self.net_name(source)
            self.made[source] = net
            self.nets_added.append(net)
            self.command("eco_add_net", net)
            self.command("eco_connect", name, pin, net)
            self.connect(name, pin, net)

    def replace_flop(self, name, master):
        self.command("eco_replace_flop", name, master)
        self.instances[name] = (master, dict(self.instances[name][1]))

    def remove_flop(self, name):
        master, pins = self.instances.pop(name)
        self.old_nets |= {net for pin, net in pins.items() if self.routed.cell(name).direction(pin) == "input"}
        self.cells_removed.append((name, master))
        self.command("eco_remove_flop", name)

    def drive(self, name, pin, source, anchor):
        net = self.realize(source, anchor)
        if self.instances[name][1].get(pin) != net:
            self.command("eco_connect", name, pin, net)
            self.connect(name, pin, net)

    def forget(self, source):
        """Drops what realize has found for the cone of SOURCE, so that it is built again."""
        work = [source]
        while work:
            net = work.pop()
            if net not in self.made or self.new.drivers.get(net, ("<port>",))[0] == "<port>" \
                    or self.new.kind(self.new.drivers[net][0]) != "logic":
                continue
            del self.made[net]
            master, pins = self.new.instances[self.new.drivers[net][0]]
            work += [other for pin, other in pins.items()
                     if self.new.cell(self.new.drivers[net][0]).direction(pin) == "input"]

    def cone_nets(self, source, limit=3000):
        nets, work = [], [source]
        seen = set()
        while work and len(seen) < limit:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            gate = self.new.drivers.get(net)
            if gate and gate[0] != "<port>" and self.new.kind(gate[0]) == "logic":
                master, pins = self.new.instances[gate[0]]
                work += [other for pin, other in pins.items() if self.new.cell(gate[0]).direction(pin) == "input"]
        return nets

    def rectify(self, name, pin, source):
        """Keeps an input's present net where the new function differs from it only under
        a select of the new synthesis: the input then takes the present net, the select
        and the new value through one gate, if that costs less than the whole cone.

        The select may be a rare decode, which is then copied gate by gate rather than
        found by its value."""
        old = self.instances[name][1].get(pin)
        mask = self.stimulus.mask
        target = self.new_values.get(source)
        present = self.values.get(old)
        if target is None or present is None or old in self.excluded:
            return False
        differ = target ^ present
        nets = self.cone_nets(source)
        values = {net: self.new_values[net] for net in nets if net in self.new_values}
        memo = {}
        best = (self.cost(source, memo), None)

        # A gate that reads a new register through a select, as in a read
        # multiplexer, pairs the two, and that select may be a rare address decode.
        paired = {}
        for net in nets:
            gate = self.new.drivers.get(net)
            if not gate or gate[0] == "<port>" or self.new.kind(gate[0]) != "logic":
                continue
            master, gate_pins = self.new.instances[gate[0]]
            for register_pin, register in gate_pins.items():
                if register not in self.new_registers:
                    continue
                for select_pin in gating_pins(self.new.cell(gate[0]), register_pin):
                    if gate_pins.get(select_pin) in values:
                        paired.setdefault(gate_pins[select_pin], set()).add(register)

        for select, value in values.items():
            for inverted, condition in ((False, value), (True, ~value & mask)):
                if differ & ~condition or (select not in paired and not self.matchable(select, value)):
                    continue
                wanted = target & condition
                for form, chosen in (("clear", None), ("set", None)):
                    if (form == "clear" and wanted == 0) or (form == "set" and wanted == condition):
                        cost = 1 + self.cost(select, memo)
                        best = min(best, (cost, (form, select, inverted, None)), key=lambda item: item[0])
                for other, other_value in values.items():
                    if select in paired and other not in paired[select]:
                        continue
                    if other_value & condition == wanted and other != source and self.matchable(other, other_value):
                        cost = 1 + self.cost(select, memo) + self.cost(other, memo)
                        best = min(best, (cost, ("select", select, inverted, other)), key=lambda item: item[0])
        if best[1] is None:
            return False
        form, select, inverted, other = best[1]
        anchor = self.location(name)
        condition = self.realize(select, anchor)
        output = self.next_name("net")
        cell = self.next_name("cell")
        self.nets_added.append(output)
        self.command("eco_add_net", output)
        if form == "select":
            value = self.realize(other, anchor)
            master = "sky130_fd_sc_hd__mux2_1"
            pins = {"A0": value, "A1": old, "S": condition, "X": output} if inverted \
                else {"A0": old, "A1": value, "S": condition, "X": output}
        elif form == "clear":
            master = "sky130_fd_sc_hd__and2_1" if inverted else "sky130_fd_sc_hd__and2b_1"
            pins = {"A": old, "B": condition, "X": output} if inverted else {"A_N": condition, "B": old, "X": output}
        else:
            master = "sky130_fd_sc_hd__or2b_1" if inverted else "sky130_fd_sc_hd__or2_1"
            pins = {"A": old, "B_N": condition, "X": output} if inverted else {"A": old, "B": condition, "X": output}
        self.add_cell(cell, master)
        self.command("eco_add_cell", cell, master, pins)
        for cell_pin, net in pins.items():
            self.connect(cell, cell_pin, net)
        self.command("eco_connect", name, pin, output)
        self.connect(name, pin, output)
        self.rectified += 1
        return True

    def drive_exact(self, name, pin, source):
        net = self.copy_exact(source, self.exact_memo)
        if self.instances[name][1].get(pin) != net:
            self.command("eco_connect", name, pin, net)
            self.connect(name, pin, net)

    def copy_exact(self, source, memo):
        """A copy of the new synthesis's whole cone of SOURCE, down to registers, SRAMs and ports."""
        if source in memo:
            return memo[source]
        driver = self.new.drivers.get(source)
        if driver is None:
            raise SystemExit(f"net {source} of the new synthesis has no driver")
        if driver[0] == "<port>":
            net = driver[1]
        elif self.new.kind(driver[0]) == "leaf":
            owner = stem(driver[0])
            if owner in self.routed.leaf_stems:
                net = self.instances[self.routed.leaf_stems[owner]][1][driver[1]]
            else:
                net = self.made[source]
        else:
            master, pins = self.new.instances[driver[0]]
            cell = self.new.cell(driver[0])
            inputs = {pin: self.copy_exact(other, memo) for pin, other in sorted(pins.items())
                      if cell.direction(pin) == "input"}
            name = self.next_name("cell")
            outputs = {}
            for pin, other in sorted(pins.items()):
                if cell.direction(pin) == "output":
                    outputs[pin] = self.next_name("net")
                    memo[other] = outputs[pin]
                    self.nets_added.append(outputs[pin])
                    self.command("eco_add_net", outputs[pin])
            self.add_cell(name, master)
            self.command("eco_add_cell", name, master, {**inputs, **outputs})
            for pin, other in {**inputs, **outputs}.items():
                self.connect(name, pin, other)
            net = memo[source]
        memo[source] = net
        return net

    def drive_port(self, port):
        raise SystemExit(f"output port {port} changes; the patch does not drive ports")

    def realize(self, source, anchor):
        """A net of the patched netlist with the function of the new synthesis's net SOURCE."""
        if source in self.made:
            return self.made[source]
        if source in CONSTANT_NETS.values():
            raise SystemExit(f"constant {source} in the new synthesis")
        value = self.new_values.get(source)
        if value is None:
            value = value_of(self.new_values, self.new, self.stimulus, source)
        same = opposite = []
        support = self.new_supports.get(source)
        if self.matchable(source, value):
            same = self.found(value, support)
            opposite = self.found(~value & self.stimulus.mask, support)
        if same:
            net = self.nearest(same, anchor)
            self.reused += 1
        elif opposite:
            net = self.invert(self.nearest(opposite, anchor), value, support)
        elif self.cost(source, {}) > 1 and self.match_gate(source, value, support, anchor):
            net = self.fresh[value][-1]
        else:
            gate = self.new.drivers.get(source)
            if gate is None or gate[0] == "<port>" or self.new.kind(gate[0]) != "logic":
                raise SystemExit(f"net {source} of the new synthesis has no counterpart and no gate to copy")
            master, pins = self.new.instances[gate[0]]
            cell = self.new.cell(gate[0])
            inputs = {pin: self.realize(other, anchor) for pin, other in sorted(pins.items())
                      if cell.direction(pin) == "input"}
            if source in self.made:
                return self.made[source]
            name = self.next_name("cell")
            outputs = {}
            for pin, other in sorted(pins.items()):
                if cell.direction(pin) == "output":
                    outputs[pin] = self.net_name(other)
                    self.made[other] = outputs[pin]
                    self.nets_added.append(outputs[pin])
                    self.command("eco_add_net", outputs[pin])
                    if other in self.new_values:
                        self.keep_fresh(outputs[pin], self.new_values[other], self.new_supports.get(other))
            self.add_cell(name, master)
            self.command("eco_add_cell", name, master, {**inputs, **outputs})
            for pin, other in {**inputs, **outputs}.items():
                self.connect(name, pin, other)
            return self.made[source]
        self.made[source] = net
        return net

    def keep_fresh(self, net, value, support):
        self.fresh[value].append(net)
        self.fresh_supports[net] = support

    def found(self, value, support):
        """Nets of the patched netlist, made by the patch or there before, with VALUE and SUPPORT
        that a new load may use."""
        nets = [net for net in self.fresh.get(value, []) if self.fresh_supports.get(net) == support]
        return nets or [net for net in self.by_value.get(value, [])
                        if net not in self.tainted and self.supports.get(net) == support]

    def invert(self, complement, value, support):
        name = self.next_name("cell")
        net = self.next_name("net")
        self.add_cell(name, self.inverter)
        self.nets_added.append(net)
        self.command("eco_add_net", net)
        self.command("eco_add_cell", name, self.inverter, {"A": complement, "Y": net})
        self.connect(name, "A", complement)
        self.connect(name, "Y", net)
        self.keep_fresh(net, value, support)
        self.inverted += 1
        return net

    def match_gate(self, source, value, support, anchor):
        """Gives SOURCE by one library cell, with inverters on its inputs at most, where
        copying its gates would take more. The cell's inputs are either the inputs of
        the new synthesis's gate, with its inverters peeled off, or the nearest nets
        at hand in the cone of SOURCE (made by the patch, or found by their value),
        each also taken inverted. SOURCE must be a function of them alone, and the
        cell must give its exact truth table. Inverting a net that the patch made
        is preferred, since such a net (an enable, say) usually serves several bits."""
        mask = self.stimulus.mask
        memo = {}
        gate = self.new.drivers[source][0]
        cell = self.new.cell(gate)
        inputs = [self.peeled(other) for pin, other in sorted(self.new.instances[gate][1].items())
                  if cell.direction(pin) == "input" and other not in CONSTANT_NETS.values()]
        best = None
        for cut in (list(dict.fromkeys(inputs)), self.cut_at_hand(source, memo)):
            if not cut or len(cut) > MATCH_INPUTS:
                continue
            found = self.match_cut(source, cut, memo)
            if found and (best is None or found[0] < best[0]):
                best = found
        if best is None or best[0][0] >= self.cost(source, {}):
            return False
        score, master, arguments, chosen, pool = best
        inputs = {}
        for argument, index in zip(arguments, chosen):
            table, cost, preference, base, inverted = pool[index]
            if not inverted:
                inputs[argument] = self.realize(base, anchor)
                continue
            complement = ~self.new_values[base] & mask
            nets = self.found(complement, self.new_supports.get(base)) if self.matchable(base, complement) else []
            inputs[argument] = self.nearest(nets, anchor) if nets \
                else self.invert(self.realize(base, anchor), complement, self.new_supports.get(base))
        output = self.library.cell(master).outputs()[0]
        name = self.next_name("cell")
        net = self.next_name("net")
        self.nets_added.append(net)
        self.command("eco_add_net", net)
        self.add_cell(name, master)
        self.command("eco_add_cell", name, master, {**inputs, output: net})
        for pin, other in {**inputs, output: net}.items():
            self.connect(name, pin, other)
        self.keep_fresh(net, value, support)
        self.matched += 1
        return True

    def cut_at_hand(self, source, memo):
        """The nearest nets at hand that the cone of SOURCE stops at, through inverters, or
        None where it reaches a leaf first or takes more than MATCH_DEPTH gates."""
        cut, frontier = [], [source]
        for depth in range(MATCH_DEPTH):
            further = []
            for net in frontier:
                gate = self.new.drivers.get(net)
                if gate is None or gate[0] == "<port>" or self.new.kind(gate[0]) != "logic":
                    return None
                cell = self.new.cell(gate[0])
                for pin, other in sorted(self.new.instances[gate[0]][1].items()):
                    if cell.direction(pin) != "input" or other in CONSTANT_NETS.values():
                        continue
                    other = self.peeled(other)
                    if other in cut or other in further:
                        continue
                    if other in self.new_values and self.cost(other, memo) == 0:
                        cut.append(other)
                    else:
                        further.append(other)
            if not further:
                return cut
            frontier = further
        return None

    def match_cut(self, source, cut, memo):
        """The cheapest library cell that gives SOURCE from the nets CUT and their
        complements, with its score, master, pins, choice and pool, or None."""
        combinations = 1 << len(cut)
        full = (1 << combinations) - 1
        tables = enumeration(cut)[0]
        on = evaluate(self.new, source, None, full, {net: tables[net] for net in cut})
        if on is None:
            return None
        mask = self.stimulus.mask
        pool = []
        for base in cut:
            base_cost = self.cost(base, memo)
            base_value = self.new_values[base]
            pool.append((tables[base], base_cost, 0, base, False))
            complement = self.found(~base_value & mask, self.new_supports.get(base)) \
                if self.matchable(base, base_value) else []
            preference = 0 if base in self.made or base_cost else 1
            pool.append((~tables[base] & full, 0 if complement else base_cost + 1, preference, base, True))

        # Every net that SOURCE depends on takes a pin, and a net may take two pins of
        # one polarity (as the select of a multiplexer built from AND-OR terms does).
        essential = {base for index, base in enumerate(cut)
                     if any(((on >> combination) ^ (on >> (combination | 1 << index))) & 1
                            for combination in range(combinations) if not (combination >> index) & 1)}
        best = None
        for master, arguments, function in self.library_gates():
            if len(arguments) < len(essential):
                continue
            for chosen in itertools.product(range(len(pool)), repeat=len(arguments)):
                used = {pool[index][3] for index in chosen}
                if not essential <= used or len({(pool[index][3], pool[index][4]) for index in chosen}) > len(used):
                    continue
                if function(full, *[pool[index][0] for index in chosen]) != on:
                    continue
                entries = set(chosen)
                score = (1 + sum(pool[index][1] for index in entries), sum(pool[index][2] for index in entries),
                         len(arguments), master)
                if best is None or score < best[0]:
                    best = (score, master, arguments, chosen, pool)
        return best

    def peeled(self, net):
        """The input of the inverter that drives NET in the new synthesis, or NET."""
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] == "<port>" or self.new.kind(driver[0]) != "logic":
            return net
        cell = self.new.cell(driver[0])
        inputs = [other for pin, other in self.new.instances[driver[0]][1].items() if cell.direction(pin) == "input"]
        if len(inputs) == 1 and self.new_values.get(inputs[0]) is not None \
                and self.new_values.get(net) == ~self.new_values[inputs[0]] & self.stimulus.mask:
            return inputs[0]
        return net

    def library_gates(self):
        """The smallest cell of each single-output logic function of two to four inputs."""
        if self.gates is None:
            smallest = {}
            for name, cell in sorted(self.library.cells.items()):
                if cell.kind != "logic" or len(cell.outputs()) != 1 or GATE_EXCLUDED.search(name):
                    continue
                arguments, function = cell.evaluate[cell.outputs()[0]]
                if not 2 <= len(arguments) <= 4:
                    continue
                family = kind_of(name)
                size = int(re.search(r"_(\d+)$", name).group(1)) if re.search(r"_(\d+)$", name) else 0
                if family not in smallest or size < smallest[family][0]:
                    smallest[family] = (size, name, arguments, function)
            self.gates = sorted(((name, arguments, function) for size, name, arguments, function in smallest.values()),
                                key=lambda gate: (len(gate[1]), gate[0]))
        return self.gates

    def sweep(self):
        """Removes the gates whose outputs are left without a load, back through their cones."""
        netlist = self.result()
        clock = self.routed.clock_nets()
        work = list(self.old_nets)
        while work:
            net = work.pop()
            loads = [(name, pin) for name, pin in netlist.loads.get(net, [])
                     if name == "<port>" or (name in self.instances and netlist.kind(name) != "passive")]
            driver = netlist.drivers.get(net)
            if loads or driver is None or driver[0] == "<port>" or net in clock or net in self.routed.skipped_nets:
                continue
            name = driver[0]
            if name not in self.instances or netlist.kind(name) != "logic":
                continue
            master, pins = self.instances[name]
            cell = netlist.library.cell(master)
            outputs = [other for pin, other in pins.items() if cell.direction(pin) == "output"]
            if any(other in clock or other in self.routed.skipped_nets or [load for load in netlist.loads.get(other, []) if load[0] == "<port>"
                                      or (load[0] in self.instances and netlist.kind(load[0]) != "passive")]
                   for other in outputs):
                continue
            del self.instances[name]
            self.cells_removed.append((name, master))
            self.command("eco_remove_cell", name)
            for passive, _ in [load for other in outputs for load in netlist.loads.get(other, [])]:
                if passive in self.instances:
                    self.cells_removed.append((passive, self.instances.pop(passive)[0]))
                    self.command("eco_remove_cell", passive)
            for pin, other in pins.items():
                if cell.direction(pin) == "input":
                    netlist.loads[other] = [load for load in netlist.loads[other] if load[0] != name]
                    work.append(other)

    def result(self, instances=None):
        patched = Netlist.__new__(Netlist)
        patched.path = "patched netlist"
        patched.library = self.routed.library
        patched.instances = self.instances if instances is None else instances
        patched.ports = self.routed.ports
        patched._index()
        return patched

    # output

    def summary(self, report):
        kinds = defaultdict(int)
        for _, master in self.cells_added:
            kinds[master] += 1
        report.say(f"cells added {len(self.cells_added)}, removed {len(self.cells_removed)}, "
                   f"nets reused {self.reused}, inverters {self.inverted}, gates matched {self.matched}, "
                   f"selects {self.selects}, nets added {len(self.nets_added)}, loads handed to new nets {self.rewired}")
        for master, count in sorted(kinds.items()):
            report.say(f"  added {count:4d} {master}")
        for name, master in self.cells_removed:
            report.say(f"  removed {name} ({master})")

    def write(self, path, options):
        def word(value):
            if isinstance(value, dict):
                return "{" + " ".join(f"{pin} {word(net)}" for pin, net in value.items()) + "}"
            if isinstance(value, list):
                return "{" + " ".join(word(item) for item in value) + "}"
            return "{" + value + "}" if re.search(r"[\s\[\]\\$;\"{}]", value) else value

        with open(path, "w") as handle:
            handle.write(f"# Patch of {options.routed} to {options.new_synth}, written by flow/eco_patch.py\n")
            for words in self.commands:
                handle.write(" ".join(word(item) for item in words) + "\n")


if __name__ == "__main__":
    sys.exit(main())
