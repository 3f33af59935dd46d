#!/usr/bin/env python3
"""Floorplan and scan targets of rmap, held against its placed DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import footprint  # noqa: E402
import settings  # noqa: E402

BUFFER = re.compile(r"__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SYNCHRONIZERS = re.compile(r"\b(?:rmap_sync|rmap_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[(\[]")
SRAM_NAME = re.compile(r"g_lane\W*(\d+)\W*[./_]u_lane[./_]u_(eta|curv)(?:ature)?_table[./_]u_macro$")
METALS = ["met1", "met2", "met3", "met4", "met5"]


def plain(name):
    return name.replace("\\", "")


# LEF: sites, macro sizes and classes, pin directions
class Lef:
    def __init__(self, paths):
        self.sites = {}
        self.macros = {}
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        site = macro = pin = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "CORE", "pins": {}, "shapes": {}}
                self.macros[words[1]] = macro
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in macro["shapes"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro["shapes"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    self.sites[site] = size
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in self.macros and self.macros[words[1]] is macro:
                    macro = None
                elif words[1] == site:
                    site = None


# DEF: die, rows, components, pins, blockages and nets
class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count, _, step, _ = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            tokens = statement.split()
            name, master = tokens[1], tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (token, int(tokens[index + 2]) / self.units, int(tokens[index + 3]) / self.units, tokens[index + 5])
            self.components[name] = {"master": master, "place": place}
        self.pins = {}
        for statement in self.section(text, "PINS"):
            tokens = statement.split()
            pin = {"net": None, "use": "SIGNAL", "ports": []}
            port = None
            for index, token in enumerate(tokens):
                if token == "NET":
                    pin["net"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "LAYER":
                    port = {"layer": tokens[index + 1],
                            "rect": [int(tokens[index + k]) / self.units for k in (3, 4, 7, 8)]}
                    pin["ports"].append(port)
                elif token in ("PLACED", "FIXED", "COVER") and port is not None:
                    x, y = int(tokens[index + 2]) / self.units, int(tokens[index + 3]) / self.units
                    rect = port["rect"]
                    port["box"] = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            self.pins[tokens[1]] = pin
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.blockages.append(tuple(int(value) / self.units for value in rect.groups()))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            head = statement.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def core(self, site_height):
        lows_x = [row[1] for row in self.rows]
        lows_y = [row[2] for row in self.rows]
        highs_x = [row[1] + row[3] for row in self.rows]
        return (min(lows_x), min(lows_y), max(highs_x), max(lows_y) + site_height)


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def box_of(component, lef):
    kind, x, y, orient = component["place"]
    width, height = lef.macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covered(box, boxes):
    return any(other[0] <= box[0] + 0.01 and other[1] <= box[1] + 0.01
               and other[2] >= box[2] - 0.01 and other[3] >= box[3] - 0.01 for other in boxes)


def check_floorplan(checks, lef, floorplan, placed, values, site):
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = settings.number(values, "DIE_ASPECT")
    checks.report("die", width > height and abs(width / height - aspect) <= 0.001 * aspect,
                  f"{width:.2f} x {height:.2f} um, ratio {width / height:.4f} against {aspect}, long edges north and south")

    core = placed.core(site[1])
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    checks.report("margins", max(margins) - min(margins) <= site[0] + 0.001,
                  "west, south, east, north " + ", ".join(f"{margin:.2f}" for margin in margins) + " um")

    fp_core = floorplan.core(site[1])
    core_area = (fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1])
    cells = macros = 0.0
    for component in floorplan.components.values():
        master = lef.macros.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cells += area
    utilization = 100 * (cells + macros) / core_area
    target = settings.number(values, "CORE_UTILIZATION")
    checks.report("utilization", abs(utilization - target) <= 0.5,
                  f"{cells:.0f} um2 of cells and {macros:.0f} um2 of SRAM in {core_area:.0f} um2 of core: "
                  f"{utilization:.2f}% against {target:g}%")
    return core


def check_macros(checks, lef, placed, values, core):
    srams = {}
    for name, component in placed.components.items():
        if lef.macros.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            match = SRAM_NAME.search(plain(name))
            if not match:
                checks.report("macros", False, f"{plain(name)} is no lane table")
                continue
            srams[(int(match.group(1)), match.group(2))] = (name, component)
    lanes = len(srams) // 2
    if lanes == 0 or len(srams) != 2 * lanes:
        checks.report("macros", False, f"{len(srams)} SRAMs, not two a lane")
        return [], lanes

    orientation = [plain(name) for name, component in srams.values()
                   if component["place"] is None or component["place"][3] != "N" or component["place"][0] != "FIXED"]
    checks.report("macro orientation", not orientation,
                  f"{len(srams) - len(orientation)} of {len(srams)} SRAMs fixed at R0" +
                  (f"; not so: {', '.join(orientation[:4])}" if orientation else ""))
    unplaced = [plain(name) for name, component in srams.values() if component["place"] is None]
    if unplaced:
        checks.report("macro columns", False, f"{', '.join(unplaced[:4])} not placed")
        return [], lanes

    slice_width = (core[2] - core[0]) / lanes
    edge_min = settings.number(values, "SRAM_EDGE_MIN")
    gap_target = settings.number(values, "SRAM_GAP")
    misses = []
    boxes = []
    gaps = []
    for lane in range(lanes):
        if (lane, "eta") not in srams or (lane, "curv") not in srams:
            misses.append(f"lane {lane} lacks a table")
            continue
        eta = box_of(srams[(lane, "eta")][1], lef)
        curv = box_of(srams[(lane, "curv")][1], lef)
        boxes += [eta, curv]
        centre = core[0] + (lane + 0.5) * slice_width
        for table, box in (("eta", eta), ("curv", curv)):
            if abs((box[0] + box[2]) / 2 - centre) > 1.0:
                misses.append(f"lane {lane} {table} table is {(box[0] + box[2]) / 2 - centre:+.1f} um off its slice's centre")
            distance = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
            if distance < edge_min:
                misses.append(f"lane {lane} {table} table lies {distance:.1f} um from the core edge")
        gap = curv[1] - eta[3]
        gaps.append(gap)
        if not abs(gap - gap_target) <= 10:
            misses.append(f"lane {lane} has {gap:.1f} um between its tables")
    for index, box in enumerate(boxes):
        if any(overlap(box, other) for other in boxes[index + 1:]):
            misses.append("two SRAMs overlap")
    gap_text = f"{min(gaps):.1f} to {max(gaps):.1f}" if gaps else "no"
    checks.report("macro columns", not misses,
                  f"{lanes} lanes, curvature over eta in each slice, {gap_text} um between tables" +
                  (f"; {'; '.join(misses[:4])}" if misses else ""))
    return boxes, lanes


def check_keepouts(checks, lef, placed, values, core, boxes):
    halo = settings.number(values, "MACRO_HALO")
    channel_min = settings.number(values, "CHANNEL_MIN")
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    intruders = []
    for name, component in placed.components.items():
        master = lef.macros.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        box = box_of(component, lef)
        if any(overlap(box, keepout) for keepout in grown):
            intruders.append(plain(name))
    checks.report("halos", not intruders,
                  f"{len(intruders)} cells within {halo:g} um of an SRAM" +
                  (f", such as {', '.join(intruders[:3])}" if intruders else ""))

    # Channels between SRAMs, and between SRAMs and the core's edges
    channels = []
    for box in boxes:
        above = [other[1] for other in boxes if other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]]
        channels.append((box[0], box[3], box[2], min(above + [core[3]])))
        below = [other[3] for other in boxes if other[3] <= box[1] and other[0] < box[2] and other[2] > box[0]]
        if not below:
            channels.append((box[0], core[1], box[2], box[1]))
        right = [other[0] for other in boxes if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
        channels.append((box[2], box[1], min(right + [core[2]]), box[3]))
        left = [other[2] for other in boxes if other[2] <= box[0] and other[1] < box[3] and other[3] > box[1]]
        if not left:
            channels.append((core[0], box[1], box[0], box[3]))
    narrow = [channel for channel in channels
              if 0 < min(channel[2] - channel[0], channel[3] - channel[1]) < channel_min]
    open_channels = [channel for channel in narrow if not covered(channel, placed.blockages)]
    checks.report("channel blockages", not open_channels,
                  f"{len(narrow)} channels under {channel_min:g} um, {len(narrow) - len(open_channels)} blocked" +
                  "".join(f"; open at ({c[0]:.1f}, {c[1]:.1f}) to ({c[2]:.1f}, {c[3]:.1f})" for c in open_channels[:3]))


def check_sram_registers(checks, lef, placed, values):
    netlist = Netlist(placed, lef)
    limit = settings.number(values, "SRAM_REGISTER_DISTANCE")
    distances = []
    far = []
    for name, component in placed.components.items():
        master = lef.macros.get(component["master"], {})
        if not master.get("class", "").startswith("BLOCK") or component["place"] is None:
            continue
        kind, x, y, orient = component["place"]
        for pin, (px, py) in master["shapes"].items():
            net = netlist.pin_net.get((name, pin))
            if net is None or pin.startswith("clk"):
                continue
            # The register may sit behind buffers that repair added.
            if master["pins"].get(pin) == "OUTPUT":
                registers, ports = netlist.sinks(net, "D")
            else:
                driver = netlist.driver(net)
                while driver and driver[0] != "PIN" and BUFFER.search(netlist.master(driver[0])):
                    driver = netlist.driver(netlist.pin_net.get((driver[0], "A")))
                registers = [driver[0]] if driver and driver[0] != "PIN" and driver[1] == "Q" else []
            for inst in registers:
                if "SCD" not in lef.macros.get(netlist.master(inst), {}).get("pins", {}):
                    continue
                box = box_of(placed.components[inst], lef)
                distance = abs((box[0] + box[2]) / 2 - (x + px)) + abs((box[1] + box[3]) / 2 - (y + py))
                distances.append(distance)
                if distance > limit:
                    far.append(f"{plain(inst)} {distance:.0f} um from {plain(name)}/{pin}")
    checks.report("SRAM registers", bool(distances) and not far,
                  f"{len(distances)} registers on SRAM pins, the farthest {max(distances, default=0):.0f} um "
                  f"from its pin against {limit:g} um" + (f"; {'; '.join(far[:3])}" if far else ""))


def port_bits(placed):
    bits = defaultdict(list)
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append((int(match.group(2)), name))
        else:
            bits[name].append((0, name))
    return {port: [name for index, name in sorted(names)] for port, names in bits.items()}


def check_pins(checks, placed, values, order_path, chain_spans):
    die = placed.die
    ports = port_bits(placed)
    south = []
    problems = []
    with open(order_path, newline="") as handle:
        for row in csv.DictReader(handle):
            port = row["port"].strip()
            if port not in ports:
                problems.append(f"{port} has no pin")
                continue
            if row["bits"].strip() == "all":
                south += ports[port]
            else:
                first, last = (int(value) for value in row["bits"].split("-"))
                south += [f"{port}[{bit}]" for bit in range(first, last + 1)]

    def centre(name):
        box = placed.pins[name]["ports"][0].get("box")
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None

    edge_layer = values["PIN_LAYER_HORIZONTAL_EDGES"]
    allowed = METALS[:4]
    xs = []
    for name in south:
        pin = placed.pins.get(name)
        if pin is None or not pin["ports"] or centre(name) is None:
            problems.append(f"{name} is not placed")
            continue
        box = pin["ports"][0]["box"]
        if abs(box[1] - die[1]) > 0.01:
            problems.append(f"{name} is not on the south edge")
        if pin["ports"][0]["layer"] != edge_layer:
            problems.append(f"{name} is on {pin['ports'][0]['layer']}")
        xs.append((centre(name)[0], name))
    out_of_order = [b[1] for a, b in zip(xs, xs[1:]) if b[0] <= a[0]]
    if out_of_order:
        problems.append(f"{len(out_of_order)} pins out of the hub's order, first {out_of_order[0]}")
    checks.report("south pins", not problems,
                  f"{len(south)} pins west to east in the hub's order" +
                  (f"; {'; '.join(problems[:4])}" if problems else ""))

    problems = []
    signal = [name for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    south_set = set(south)
    north = [name for name in signal if name not in south_set]
    for name in north:
        pin = placed.pins[name]
        if not pin["ports"] or centre(name) is None:
            problems.append(f"{name} is not placed")
            continue
        box = pin["ports"][0]["box"]
        if abs(box[3] - die[3]) > 0.01:
            problems.append(f"{name} is not on the north edge")
        if pin["ports"][0]["layer"] != edge_layer:
            problems.append(f"{name} is on {pin['ports'][0]['layer']}")
    middle = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    if "core_clk" in placed.pins and centre("core_clk"):
        offset = centre("core_clk")[0] - middle
        if abs(offset) > 10:
            problems.append(f"core_clk lies {offset:+.1f} um from the centre")
    else:
        problems.append("core_clk has no pin")
    for name in north:
        if re.match(r"^(ring_|core_rst_n|scan_en|scan_mode)", name) and centre(name):
            if abs(centre(name)[0] - middle) > 0.1 * width:
                problems.append(f"{name} lies {centre(name)[0] - middle:+.0f} um from the centre")
    for chain, (left, right) in chain_spans.items():
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if name in placed.pins and centre(name) and not left - 150 <= centre(name)[0] <= right + 150:
                problems.append(f"{name} lies at x {centre(name)[0]:.0f}, away from its chain ({left:.0f} to {right:.0f})")
    checks.report("north pins", not problems,
                  f"{len(north)} pins, core_clk at the centre, ring ports and resets beside it, scan ports over their chains" +
                  (f"; {'; '.join(problems[:4])}" if problems else ""))

    layers = sorted({port["layer"] for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND")
                     for port in pin["ports"]})
    supplies = [port for pin in placed.pins.values() if pin["use"] in ("POWER", "GROUND") for port in pin["ports"]]
    feeds = all(port["layer"] == "met5" and "box" in port
                and (abs(port["box"][0] - die[0]) < 0.01 or abs(port["box"][2] - die[2]) < 0.01) for port in supplies)
    checks.report("pin layers", set(layers) <= set(allowed) and bool(supplies) and feeds,
                  f"signal pins on {', '.join(layers)}; {len(supplies)} supply pins" +
                  (" at met5 strap ends on the west and east edges" if feeds else ", not all at met5 strap ends"))


class Netlist:
    def __init__(self, placed, lef):
        self.placed = placed
        self.lef = lef
        self.pin_net = {}
        self.port_net = {}
        for net, connections in placed.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.placed.components[inst]["master"]

    def direction(self, inst, pin):
        return self.lef.macros.get(self.master(inst), {}).get("pins", {}).get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.placed.nets.get(net, []):
            if inst == "PIN":
                if self.placed.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, net):
        for hop in range(32):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if CLOCK_GATE.search(master):
                net = self.pin_net.get((inst, "CLK"))
            elif BUFFER.search(master):
                net = self.pin_net.get((inst, "A"))
            else:
                return f"{plain(inst)} ({master})"
        return None

    def sinks(self, net, pin_name):
        """Pins named pin_name and scan outputs behind net, through buffers and inverters."""
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in self.placed.nets.get(net, []):
                if inst == "PIN":
                    if self.placed.pins.get(pin, {}).get("direction") == "OUTPUT" and pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == pin_name:
                    found.append(inst)
                elif self.direction(inst, pin) != "OUTPUT" and BUFFER.search(self.master(inst)):
                    for output in ("X", "Y"):
                        todo.append(self.pin_net.get((inst, output)))
        return found, ports


def check_scan(checks, lef, placed, values, rtl_files):
    netlist = Netlist(placed, lef)
    sync_names = set()
    for path in rtl_files:
        sync_names.update(SYNCHRONIZERS.findall(Path(path).read_text()))

    def in_synchronizer(name):
        return any(re.sub(r"\[.*$", "", part) in sync_names for part in re.split(r"[./]", plain(name)))

    flops = [name for name, component in placed.components.items()
             if "SCD" in lef.macros.get(component["master"], {}).get("pins", {})]
    chains = len([name for name in placed.pins if re.match(r"^scan_in\[\d+\]$", name)])
    limit = int(settings.number(values, "SCAN_MAX_FLOPS"))
    problems = []
    members = {}
    spans = {}
    lengths = []
    for chain in range(chains):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        order = []
        while True:
            found, ports = netlist.sinks(net, "SCD")
            if len(found) == 1 and not ports:
                order.append(found[0])
                net = netlist.pin_net.get((found[0], "Q"))
                if len(order) > len(flops):
                    problems.append(f"chain {chain} loops")
                    break
                continue
            if not found and ports == [f"scan_out[{chain}]"]:
                break
            problems.append(f"chain {chain} breaks after {len(order)} stages "
                            f"({len(found)} scan inputs and ports {ports[:2]} follow)")
            break
        lengths.append(len(order))
        clock = "ring_clk" if chain == chains - 1 else "core_clk"
        roots = {netlist.clock_root(netlist.pin_net.get((flop, "CLK")) or netlist.pin_net.get((flop, "CLK_N")))
                 for flop in order}
        if roots and roots != {clock}:
            problems.append(f"chain {chain} is clocked from {', '.join(sorted(str(root) for root in roots))}, not {clock} alone")
        if len(order) > limit:
            problems.append(f"chain {chain} holds {len(order)} flip-flops")
        if order and in_synchronizer(order[-1]):
            problems.append(f"chain {chain} ends on synchronizer stage {plain(order[-1])}")
        for flop in order:
            members[flop] = members.get(flop, 0) + 1
        xs = [placed.components[flop]["place"][1] for flop in order if placed.components[flop]["place"]]
        if xs:
            spans[chain] = (min(xs), max(xs))
    missing = [flop for flop in flops if members.get(flop, 0) != 1]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops in no chain or in two, such as {plain(missing[0])}")
    enabled, ports = netlist.sinks(netlist.port_net.get("scan_en"), "SCE")
    flop_set = set(flops)
    enabled = [inst for inst in enabled if inst in flop_set]
    if len(set(enabled)) != len(flops):
        problems.append(f"scan_en reaches {len(set(enabled))} of {len(flops)} scan enables")
    if chains == 0:
        problems.append("no scan ports")
    summary = (f"{chains} chains, {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flip-flops, "
               f"{len(flops)} scan flip-flops, limit {limit}")
    checks.report("scan chains", not problems, summary + (f"; {'; '.join(problems[:4])}" if problems else ""))
    return spans


def check_footprint(checks, placed, path):
    die, pins = footprint.read_table(path)
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(placed.die, die)):
        problems.append("die " + " ".join(f"{value:.3f}" for value in placed.die) + " against "
                        + " ".join(f"{value:.3f}" for value in die))
    wanted = defaultdict(list)
    for pin in pins:
        wanted[pin["name"]].append((pin["layer"], pin["box"]))
    for name, pin in sorted(placed.pins.items()):
        have = sorted((port["layer"], port.get("box")) for port in pin["ports"])
        want = sorted(wanted.pop(name, []))
        if len(have) != len(want):
            problems.append(f"{name} has {len(have)} shapes against {len(want)}")
            continue
        for (layer, box), (want_layer, want_box) in zip(have, want):
            if layer != want_layer or box is None or any(abs(a - b) > 0.0005 for a, b in zip(box, want_box)):
                shown = "none" if box is None else " ".join(f"{value:.3f}" for value in box)
                problems.append(f"{name} on {layer} at {shown} against {want_layer} at "
                                + " ".join(f"{value:.3f}" for value in want_box))
                break
    problems += [f"{name} has no pin" for name in sorted(wanted)]
    checks.report("footprint", not problems,
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um and {len(pins)} pin shapes as the footprint gives" +
                  (f"; {len(problems)} differences: {'; '.join(problems[:4])}" if problems else ""))


def check_routing(checks, values, scripts, guides):
    problems = []
    allowed = METALS[:4]
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = values[name].split("-")
        if low not in allowed or high not in allowed:
            problems.append(f"{name} is {values[name]}")
    if values["SIGNAL_LAYERS"] != "met1-met4":
        problems.append(f"signals on {values['SIGNAL_LAYERS']}")
    for script in scripts:
        if "set_routing_layers -signal $::env(SIGNAL_LAYERS)" not in Path(script).read_text():
            problems.append(f"{script} does not set the signal layers")
    if guides:
        # li1 carries only the cells' own pins, so guides may reach it for pin access.
        used = set(re.findall(r"^\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s+(\S+)", Path(guides).read_text(), re.M))
        above = sorted(used - set(allowed) - {"li1"})
        if above:
            problems.append(f"global routes on {', '.join(above)}")
    checks.report("routing layers", not problems,
                  f"signals on {values['SIGNAL_LAYERS']}, clocks on {values['CLOCK_LAYERS']}" +
                  (f"; {'; '.join(problems)}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--pin-order", required=True, help="the hub's pin order (CSV)")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources, for the synchronizers")
    parser.add_argument("--settings", default=str(settings.SETTINGS_FILE))
    parser.add_argument("--flow-scripts", nargs="*", default=[], help="stage scripts that must keep the layers")
    parser.add_argument("--guides", help="global route guides")
    parser.add_argument("--footprint", required=True, help="the block's footprint table")
    arguments = parser.parse_args()

    values = settings.load(arguments.settings)
    lef = Lef(arguments.lef)
    floorplan = Def(arguments.floorplan)
    placed = floorplan if arguments.placed == arguments.floorplan else Def(arguments.placed)
    site_name = placed.rows[0][0] if placed.rows else values["PLACE_SITE"]
    if site_name not in lef.sites:
        sys.exit(f"check_floorplan: no SITE {site_name} in the LEFs")
    site = lef.sites[site_name]
    unknown = sorted({component["master"] for component in placed.components.values()} - set(lef.macros))
    if unknown:
        sys.exit(f"check_floorplan: masters missing from the LEFs: {', '.join(unknown[:4])}")

    checks = Checks()
    core = check_floorplan(checks, lef, floorplan, placed, values, site)
    boxes, lanes = check_macros(checks, lef, placed, values, core)
    check_keepouts(checks, lef, placed, values, core, boxes)
    check_sram_registers(checks, lef, placed, values)
    spans = check_scan(checks, lef, placed, values, arguments.rtl)
    check_pins(checks, placed, values, arguments.pin_order, spans)
    check_footprint(checks, placed, arguments.footprint)
    check_routing(checks, values, arguments.flow_scripts, arguments.guides)
    print(f"{checks.failed} of the floorplan and scan targets missed" if checks.failed else
          "all floorplan and scan targets met")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
