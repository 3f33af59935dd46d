#!/usr/bin/env python3
"""Metal-only form of an ECO patch on the base's spare cells."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
KIND = re.compile(r"__([a-z0-9]+?)(?:_\d+)?$")


def words(text):
    """Words of a Tcl command line: braced, or bare."""
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError(f"unbalanced braces: {text}")
            result.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[index:end])
            index = end
    return result


def braced(name):
    return name if re.fullmatch(r"[\w.]+", name) else "{" + name + "}"


class Patch:
    def __init__(self, path):
        self.flops = {}          # name: (master, clock)
        self.cells = {}          # name: (master, {pin: net})
        self.new_nets = []
        self.connects = []       # (instance, pin, net) in order
        self.removed = []        # base cells that the patch no longer uses
        for number, line in enumerate(open(path), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            command, *rest = words(line)
            if command == "eco_add_flop":
                self.flops[rest[0]] = (rest[1], rest[2])
            elif command == "eco_add_net":
                self.new_nets.append(rest[0])
            elif command == "eco_add_cell":
                pins = words(rest[2])
                self.cells[rest[0]] = (rest[1], dict(zip(pins[0::2], pins[1::2])))
            elif command == "eco_connect":
                self.connects.append(tuple(rest))
            elif command == "eco_remove_cell":
                self.removed.append(rest[0])
            else:
                sys.exit(f"eco_spares: {path}:{number}: no metal-only form for {command}")


def read_liberty_functions(paths):
    """Output pins of each cell of the Liberty files, with their functions."""
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        direction = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                direction = match.group(1)
                if direction == "output":
                    functions[cell].setdefault(pin, None)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and direction == "output":
                functions[cell][pin] = match.group(1)
    return functions


def verilog_expression(function, pins, name_of):
    """A Liberty function as a Verilog expression of the nets on its pins."""
    def replace(match):
        return name_of(pins[match.group(0)])
    text = re.sub(r"\b[A-Za-z_]\w*\b", replace, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def logic(args):
    patch = Patch(args.patch)
    functions = read_liberty_functions(args.liberty)
    driven = {}
    read = defaultdict(list)
    for name, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if pin in functions[master]:
                driven[net] = name
            else:
                read[net].append(name)
    used_outside = {net for instance, pin, net in patch.connects}
    inputs = sorted(net for net in read if net not in driven)
    ports = [("input", f"in_{index}", net) for index, net in enumerate(inputs)]
    ports += [("output", f"out_{index}", net)
              for index, net in enumerate(sorted(net for net in driven if net in used_outside))]
    port_of = {net: port for direction, port, net in ports}
    wires = {net: f"w_{index}" for index, net in enumerate(sorted(set(driven) - set(port_of)))}

    with open(args.ports, "w") as handle:
        handle.write("direction\tport\tnet\n")
        for direction, port, net in ports:
            handle.write(f"{direction}\t{port}\t{net}\n")
    with open(args.out, "w") as handle:
        handle.write("// Gates of the patch, written by flow/eco_spares.py\n")
        handle.write(f"module patch_logic ({', '.join(port for _, port, _ in ports)});\n")
        for direction, port, net in ports:
            handle.write(f"  {direction} {port};\n")
        for net, wire in wires.items():
            handle.write(f"  wire {wire};\n")
        def name_of(net):
            return port_of.get(net) or wires[net]
        for name, (master, pins) in sorted(patch.cells.items()):
            for pin, function in sorted(functions[master].items()):
                if function is None:
                    sys.exit(f"eco_spares: {master} has no function on {pin}")
                if pin in pins:
                    handle.write(f"  assign {name_of(pins[pin])} = {verilog_expression(function, pins, name_of)};"
                                 f"  // {name} {master}\n")
        handle.write("endmodule\n")
    print(f"eco_spares: {len(patch.cells)} gates, {len(inputs)} inputs, "
          f"{len(ports) - len(inputs)} outputs, {len(patch.flops)} flip-flops")


class Layout:
    """Places, masters and net pins of the base's DEF."""

    def __init__(self, def_path, lef_paths):
        self.widths = {}
        for path in lef_paths:
            macro = None
            for line in open(path):
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    self.widths[macro] = (float(match.group(1)), float(match.group(2)))
        self.places = {}
        self.masters = {}
        self.pins = defaultdict(list)
        self.net_of = {}
        section = None
        net = None
        collecting = False
        for line in open(def_path):
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    name, master = match.group(1), match.group(2)
                    width, height = self.widths.get(master, (0.0, 0.0))
                    self.masters[name] = master
                    self.places[name] = (int(match.group(3)) / 1000 + width / 2,
                                         int(match.group(4)) / 1000 + height / 2)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    collecting = True
                    stripped = stripped[2 + len(net):]
                if collecting and net:
                    head = stripped.split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.pins[net].append((instance, pin))
                        self.net_of[(instance, pin)] = net
                    if "+" in stripped or stripped.endswith(";"):
                        collecting = False

    def point(self, net, skip=()):
        places = [self.places[instance] for instance, pin in self.pins.get(net, ())
                  if instance in self.places and instance not in skip
                  and not self.masters[instance].startswith("sky130_sram")]
        if not places:
            return None
        return (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))


def clock_root(layout, flop):
    """Port at the root of a flip-flop's clock, or "gated" behind a clock gate."""
    net = layout.net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for instance, pin in layout.pins[net] if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [(instance, pin) for instance, pin in layout.pins[net]
                   if pin in ("X", "Y", "GCLK") and instance in layout.masters]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if pin == "GCLK":
            return "gated"
        net = layout.net_of.get((instance, "A"))
    return None


def read_mapped(path):
    """Cells and assigns of the mapped netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = []
    assigns = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"assign (\S+) = (\S+)$", statement)
        if match:
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(sky130_\w+) (\S+) \((.*)\)$", statement)
        if match:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", match.group(3)))
            cells.append((match.group(2), match.group(1), pins))
    return cells, assigns


def assign(args):
    patch = Patch(args.patch)
    layout = Layout(args.def_file, args.lef)
    ports = {}
    for line in open(args.ports).readlines()[1:]:
        direction, port, net = line.rstrip("\n").split("\t")
        ports[port] = net
    cells, assigns = read_mapped(args.mapped)
    functions = read_liberty_functions(args.liberty)

    # Nets of the mapped logic, by the patch's names
    def patch_net(name):
        name = name.lstrip("\\")
        if name in ports:
            return ports[name]
        return f"{args.prefix}_net_{name.strip('_')}"

    alias = {}
    for left, right in assigns:
        if re.fullmatch(r"1'b[01]", right):
            sys.exit(f"eco_spares: the mapped logic ties {left} to {right}, which no spare serves here")
        alias[patch_net(left)] = patch_net(right)

    # Free spares by kind
    # A spare with a pin that the router cannot enter past the base's wiring
    # is left out (--shut-in).
    shut_in = {}
    if args.shut_in:
        for line in open(args.shut_in).readlines()[1:]:
            instance, pin, master = line.rstrip("\n").split("\t")
            shut_in.setdefault(instance, []).append(pin)
    free = defaultdict(list)
    for name, master in layout.masters.items():
        match = SPARE.match(name)
        if match and match.group(3) != "tie" and name not in shut_in:
            free[match.group(3)].append(name)
    # A new register takes a spare flip-flop on an ungated core_clk leaf only,
    # never one at the ring bridge on ring_clk.
    free["sdfxtp"] = [name for name in free.get("sdfxtp", []) if clock_root(layout, name) == "core_clk"]
    spare_q = {}
    for name in free.get("sdfxtp", []):
        spare_q[name] = layout.net_of.get((name, "Q"))

    # Nodes: the new flip-flops, then the mapped gates
    nodes = []
    for name, (master, clock) in sorted(patch.flops.items()):
        pins = {}
        for instance, pin, net in patch.connects:
            if instance == name:
                pins[pin] = net
        if clock.strip("{}") != "core_clk":
            sys.exit(f"eco_spares: {name} is clocked from {clock}, for which the plan holds no spare here")
        nodes.append({"name": name, "kind": "sdfxtp", "pins": pins, "flop": True})
    for name, master, pins in cells:
        match = KIND.search(master)
        nodes.append({"name": name, "kind": match.group(1), "master": master,
                      "pins": {pin: alias.get(patch_net(net), patch_net(net)) for pin, net in pins.items()},
                      "outputs": set(functions[master]), "flop": False})

    # Places: each node goes to the nearest free spare of its kind, measured
    # from the mean of the points of its nets. A net's point is the mean of
    # its pins on base cells and on spares already taken.
    taken = {}
    positions = {}
    net_points = defaultdict(list)
    for node in nodes:
        for net in node["pins"].values():
            point = layout.point(net)
            if point:
                net_points[net].append(point)
    for instance, pin, net in patch.connects:
        if instance in layout.places:
            net_points[net].append(layout.places[instance])

    def target(node):
        points = []
        for net in node["pins"].values():
            if net_points[net]:
                xs, ys = zip(*net_points[net])
                points.append((sum(xs) / len(xs), sum(ys) / len(ys)))
        if not points:
            return None, 0
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)), len(points)

    report = []
    failures = []
    waiting = list(nodes)
    while waiting:
        ranked = []
        for node in waiting:
            point, known = target(node)
            ranked.append((known == 0, not node["flop"], -known, node["name"], point, node))
        ranked.sort(key=lambda item: item[:4])
        point, node = ranked[0][4:]
        if point is None:
            failures.append(f"{node['name']}: no pin of it has a place")
            waiting.remove(node)
            continue
        choices = [(abs(layout.places[spare][0] - point[0]) + abs(layout.places[spare][1] - point[1]), spare)
                   for spare in free[node["kind"]]]
        if not choices:
            failures.append(f"{node['name']}: no free spare {node['kind']}")
            waiting.remove(node)
            continue
        distance, spare = min(choices)
        free[node["kind"]].remove(spare)
        taken[node["name"]] = spare
        positions[node["name"]] = layout.places[spare]
        for net in node["pins"].values():
            net_points[net].append(layout.places[spare])
        report.append((node["name"], node["kind"], spare, distance, point))
        waiting.remove(node)

    # Refinement
    # The first places follow each gate's own pins, so a chain of new gates can
    # wander between tiles. Each gate then moves to a free spare of its kind, or
    # swaps with a gate of its kind, wherever that shortens the wires: for a
    # net of the base the distance to its nearest pin, since the router joins
    # the new pin to the nearest wire, and for a new net its half perimeter.
    base_points = {}
    new_nets = defaultdict(list)
    for node in nodes:
        for pin, net in node["pins"].items():
            if net in layout.pins:
                # Points on a 10 um grid are enough here, and they keep nets of
                # thousands of pins (the resets) cheap to measure.
                base_points.setdefault(net, sorted({(round(layout.places[instance][0], -1),
                                                     round(layout.places[instance][1], -1))
                                                    for instance, _ in layout.pins[net]
                                                    if instance in layout.places and not SPARE.match(instance)}))
            else:
                new_nets[net].append(node["name"])
    fixed_points = defaultdict(list)
    for instance, pin, net in patch.connects:
        if instance in layout.places and net in new_nets:
            fixed_points[net].append(layout.places[instance])
    by_name = {node["name"]: node for node in nodes}

    # Criticality
    # Arrivals on the base (--arrivals) pass through the mapped gates at a
    # nominal delay each. A net within CRITICAL_WINDOW of the latest arrival
    # weighs up to CRITICAL_WEIGHT times more, so the late paths come out
    # shortest.
    arrival = defaultdict(float)
    if args.arrivals:
        port_arrivals = {}
        for line in open(args.arrivals).readlines()[1:]:
            port, net, time = line.rstrip("\n").split("\t")
            port_arrivals[net] = float(time)
        for net, time in port_arrivals.items():
            if time <= args.period + args.latency:
                arrival[net] = time
        for sweep in range(len(nodes)):
            changed = False
            for node in nodes:
                if node["flop"]:
                    continue
                start = max([arrival[net] for pin, net in node["pins"].items() if pin not in node["outputs"]] or [0.0])
                for pin, net in node["pins"].items():
                    if pin in node["outputs"] and arrival[net] < start + args.gate_delay:
                        arrival[net] = start + args.gate_delay
                        changed = True
            if not changed:
                break
    latest = max(arrival.values() or [0.0])

    def weight(net):
        lateness = arrival.get(net, 0.0) - (latest - args.critical_window)
        return 1.0 + (args.critical_weight - 1.0) * max(0.0, min(1.0, lateness / args.critical_window))

    def net_cost(net):
        points = [positions[name] for name in new_nets[net] if name in positions] + fixed_points[net]
        if len(points) < 2:
            return 0.0
        xs, ys = zip(*points)
        return weight(net) * (max(xs) - min(xs) + max(ys) - min(ys))

    def node_cost(name):
        x, y = positions[name]
        cost = 0.0
        for net in by_name[name]["pins"].values():
            if net in base_points and base_points[net]:
                cost += args.base_weight * weight(net) * min(abs(x - px) + abs(y - py) for px, py in base_points[net])
        return cost

    def cost_of(names):
        nets = {net for name in names for net in by_name[name]["pins"].values() if net in new_nets}
        return sum(node_cost(name) for name in names) + sum(net_cost(net) for net in nets)

    moves = 0
    for sweep in range(args.sweeps):
        improved = False
        for name in sorted(taken):
            kind = by_name[name]["kind"]
            current = taken[name]
            holders = {taken[other]: other for other in taken if by_name[other]["kind"] == kind and other != name}
            best = (1e-6, None)
            here = layout.places[current]

            def near(spare):
                place = layout.places[spare]
                return abs(place[0] - here[0]) + abs(place[1] - here[1]) <= args.refine_radius
            for spare in [spare for spare in free[kind] + list(holders) if near(spare)]:
                other = holders.get(spare)
                group = [name] + ([other] if other else [])
                before = cost_of(group)
                positions[name] = layout.places[spare]
                if other:
                    positions[other] = layout.places[current]
                after = cost_of(group)
                positions[name] = layout.places[current]
                if other:
                    positions[other] = layout.places[spare]
                if before - after > best[0]:
                    best = (before - after, spare)
            if best[1] is not None:
                spare = best[1]
                other = holders.get(spare)
                if other:
                    taken[other] = current
                    positions[other] = layout.places[current]
                else:
                    free[kind].remove(spare)
                    free[kind].append(current)
                taken[name] = spare
                positions[name] = layout.places[spare]
                moves += 1
                improved = True
        if not improved:
            break

    # Reach: each spare against the box of the points that it joins
    report = []
    failures = [failure for failure in failures if "spare" not in failure or "no free" in failure]
    for name in taken:
        node = by_name[name]
        points = []
        for net in node["pins"].values():
            if net in base_points and base_points[net]:
                x, y = positions[name]
                points.append(min(base_points[net], key=lambda point: abs(x - point[0]) + abs(y - point[1])))
            elif net in new_nets:
                others = [positions[other] for other in new_nets[net] if other != name and other in positions]
                others += fixed_points[net]
                if others:
                    points.append((sum(x for x, y in others) / len(others), sum(y for x, y in others) / len(others)))
        x, y = positions[name]
        points = points or [(x, y)]
        xs, ys = zip(*points)
        distance = max(min(xs) - x, 0, x - max(xs)) + max(min(ys) - y, 0, y - max(ys))
        report.append((name, node["kind"], taken[name], distance, (x, y)))
        if distance > args.reach:
            failures.append(f"{name}: its spare {taken[name]} lies {distance:.0f} um outside the box of the pins "
                            f"that it joins")
    report.sort(key=lambda item: (item[1], item[2]))

    # Repeaters
    # Loads that lie more than BUFFER_LENGTH from their net's driver move to a
    # new net behind a spare buffer. The first buffer is the free one nearest
    # to a gate that drives, so the drive-2 gate drives only a short wire; a
    # buffer that drives is followed by one up to twice that length further
    # on, towards the farthest load, until every load is near its driver. A
    # buffer's far loads are split by the side of the buffer that they lie on
    # (west, east, north or south, whichever the larger offset gives), and each
    # side gets a chain of its own, so that a net across the die is buffered
    # on every branch and not only towards its farthest load.
    connects = list(patch.connects)
    repeaters = 0
    notes = []
    work = sorted(new_nets)
    branch_buffers = defaultdict(set)
    while work:
        net = work.pop(0)
        members = [name for name in new_nets[net] if name in positions]
        drivers = [name for name in members
                   if any(other == net and pin in by_name[name].get("outputs", {"Q"})
                          for pin, other in by_name[name]["pins"].items())]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        x, y = positions[driver]

        def far(point):
            return abs(point[0] - x) + abs(point[1] - y) > args.buffer_length
        far_nodes = [name for name in members if name != driver and far(positions[name])
                     and name not in branch_buffers[net]]
        far_fixed = [(instance, pin) for instance, pin, other in connects
                     if other == net and instance not in patch.flops and instance in layout.places
                     and far(layout.places[instance])]
        points = [positions[name] for name in far_nodes] + [layout.places[instance] for instance, pin in far_fixed]
        if not points:
            continue
        if by_name[driver]["kind"] == "buf":
            def side(point):
                dx, dy = point[0] - x, point[1] - y
                return ("east" if dx > 0 else "west") if abs(dx) >= abs(dy) else ("north" if dy > 0 else "south")
            farthest = max(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
            branch = side(farthest)
            far_nodes = [name for name in far_nodes if side(positions[name]) == branch]
            far_fixed = [(instance, pin) for instance, pin in far_fixed if side(layout.places[instance]) == branch]
            more = len(far_nodes) + len(far_fixed) < len(points)
            span = abs(farthest[0] - x) + abs(farthest[1] - y)
            share = min(1.0, 2 * args.buffer_length / span)
            aim = (x + share * (farthest[0] - x), y + share * (farthest[1] - y))
        else:
            aim = (x, y)
            more = False
        choices = sorted((abs(layout.places[spare][0] - aim[0]) + abs(layout.places[spare][1] - aim[1]), spare)
                         for spare in free["buf"])
        if not choices or choices[0][0] > args.reach:
            notes.append(f"{net}: no free spare buffer within reach of {aim[0]:.0f} {aim[1]:.0f}, left unbuffered")
            continue
        spare = choices[0][1]
        free["buf"].remove(spare)
        repeaters += 1
        name = f"repeater_{repeaters}"
        driven = f"{net}_r" if f"{net}_r" not in new_nets else f"{net}_r{repeaters}"
        by_name[name] = {"name": name, "kind": "buf", "pins": {"A": net, "X": driven}, "outputs": {"X"},
                         "flop": False}
        nodes.append(by_name[name])
        for load in far_nodes:
            by_name[load]["pins"] = {pin: (driven if other == net else other)
                                     for pin, other in by_name[load]["pins"].items()}
        connects = [(instance, pin, driven if other == net and (instance, pin) in far_fixed else other)
                    for instance, pin, other in connects]
        taken[name] = spare
        positions[name] = layout.places[spare]
        new_nets[net] = [member for member in members if member not in far_nodes] + [name]
        new_nets[driven] = far_nodes + [name]
        fixed_points[driven] = [layout.places[instance] for instance, pin in far_fixed]
        fixed_points[net] = [point for point in fixed_points[net] if point not in fixed_points[driven]]
        report.append((name, "buf", spare, 0.0, positions[name]))
        work.append(driven)
        if more:
            branch_buffers[net].add(name)
            work.append(net)
    patch.connects = connects

    # The new flip-flops' outputs are the spares' own outputs, which already
    # drive the next scan input
    renamed = {}
    for node in nodes:
        if node["flop"] and node["name"] in taken and "Q" in node["pins"]:
            renamed[node["pins"]["Q"]] = spare_q[taken[node["name"]]]

    def final(net):
        net = alias.get(net, net)
        return renamed.get(net, net)

    new_nets = set()
    for node in nodes:
        if not node["flop"]:
            for pin, net in node["pins"].items():
                if net not in layout.pins and net not in renamed:
                    new_nets.add(final(net))
    for instance, pin, net in patch.connects:
        if final(net) not in layout.pins:
            new_nets.add(final(net))

    with open(args.out, "w") as handle:
        handle.write(f"# Metal-only patch from {args.patch} on the spare cells, written by flow/eco_spares.py\n")
        for net in sorted(new_nets):
            handle.write(f"eco_add_net {braced(net)}\n")
        for node in nodes:
            if node["name"] not in taken:
                continue
            pins = {pin: final(net) for pin, net in node["pins"].items() if not (node["flop"] and pin == "Q")}
            listed = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"eco_use_spare {braced(taken[node['name']])} {{{listed}}} {braced(node['name'])}\n")
        for instance, pin, net in patch.connects:
            if instance in patch.flops:
                continue
            handle.write(f"eco_connect {braced(instance)} {pin} {braced(final(net))}\n")
        # A cell that the patch removes stays in place in metal alone, with its
        # outputs taken off their nets.
        for name in patch.removed:
            handle.write(f"eco_release_cell {braced(name)}\n")

    with open(args.report, "w") as handle:
        by_kind = defaultdict(int)
        for name, kind, spare, distance, point in report:
            by_kind[kind] += 1
        handle.write(f"patch gates {len(patch.cells)}, flip-flops {len(patch.flops)}; "
                     f"mapped gates {len(cells)}, assigns {len(assigns)}\n")
        handle.write("spares taken by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items()))
                     + f"; total {len(report)}\n")
        if report:
            distances = sorted(item[3] for item in report)
            handle.write(f"distance outside the box of the pins joined: median {distances[len(distances) // 2]:.0f} um, "
                         f"largest {distances[-1]:.0f} um, reach {args.reach:.0f} um\n")
        handle.write(f"spares left out with a pin shut in by the base's wiring: {len(shut_in)}\n")
        handle.write(f"refinement: {moves} moves; repeaters: {repeaters}\n")
        handle.write(f"base cells released from their outputs: {len(patch.removed)}\n")
        handle.write(f"new nets {len(new_nets)}, base pins moved {len(patch.connects) - sum(1 for c in patch.connects if c[0] in patch.flops)}\n")
        for name, kind, spare, distance, point in report:
            handle.write(f"  {kind:8s} {spare:26s} {distance:6.1f} um  for {name}\n")
        for note in notes:
            handle.write(f"note: {note}\n")
        for failure in failures:
            handle.write(f"error: {failure}\n")
    print(open(args.report).read().split("  ")[0].rstrip())
    if failures:
        for failure in failures:
            print(f"eco_spares: {failure}")
        sys.exit(1)


def constraints(args):
    """Constraints for the mapping: each input at its arrival on the base, and
    the outputs due early enough to leave time for the wires to the tiles."""
    lines = [f"# Written by flow/eco_spares.py from {args.arrivals}",
             f"create_clock -name core_clk -period {args.period}"]
    ports = [line.rstrip("\n").split("\t") for line in open(args.ports).readlines()[1:]]
    arrivals = {}
    for line in open(args.arrivals).readlines()[1:]:
        port, net, arrival = line.rstrip("\n").split("\t")
        arrivals[port] = float(arrival) - args.latency
    for direction, port, net in ports:
        if direction == "input":
            delay = arrivals.get(port, 0.0)
            # Arrivals past the period come from the shift mode's 40 ns clock
            if not 0.0 <= delay <= args.period:
                delay = 0.0
            lines.append(f"set_input_delay {delay:.3f} -clock core_clk [get_ports {port}]")
        else:
            lines.append(f"set_output_delay {args.wire_margin:.3f} -clock core_clk [get_ports {port}]")
    open(args.out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("sdc", help="constraints for the mapping, from the patch's arrivals on the base")
    timing.add_argument("--ports", required=True)
    timing.add_argument("--arrivals", required=True)
    timing.add_argument("--period", type=float, required=True)
    timing.add_argument("--latency", type=float, required=True)
    timing.add_argument("--wire-margin", type=float, required=True)
    timing.add_argument("--out", required=True)
    first = commands.add_parser("logic", help="the patch's new gates as one module of assignments, for synthesis "
                                "to map onto the spare kinds")
    first.add_argument("--patch", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--ports", required=True)
    second = commands.add_parser("assign", help="each mapped cell and new flip-flop on the nearest free spare "
                                 "of its kind, written as Tcl")
    second.add_argument("--patch", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--ports", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--reach", type=float, required=True,
                        help="um that a spare may lie outside the box of the pins that it joins")
    second.add_argument("--prefix", default="metal")
    second.add_argument("--base-weight", type=float, default=2.0,
                        help="weight of the distance from a spare to the nearest pin of a base net that it reads or drives")
    second.add_argument("--sweeps", type=int, default=20)
    second.add_argument("--arrivals", help="arrivals of the nets that the patch reads, from eco_arrivals.tcl")
    second.add_argument("--period", type=float, default=12.475)
    second.add_argument("--latency", type=float, default=4.4)
    second.add_argument("--gate-delay", type=float, default=0.4)
    second.add_argument("--critical-window", type=float, default=2.0)
    second.add_argument("--critical-weight", type=float, default=5.0)
    second.add_argument("--refine-radius", type=float, default=400.0,
                        help="farthest move of one refinement step, um")
    second.add_argument("--buffer-length", type=float, default=250.0,
                        help="distance from a new net's driver to its farthest load above which a spare buffer drives it")
    second.add_argument("--shut-in", help="spare pins that the router cannot enter with the base's wiring held, "
                        "from eco_spare_access.tcl")
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    {"logic": logic, "assign": assign, "sdc": constraints}[args.command](args)


if __name__ == "__main__":
    main()
