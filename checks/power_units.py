#!/usr/bin/env python3
"""Power of a routed rmap by group, unit and net, from the sign-off's power run."""

import argparse
import json
import re
from collections import Counter, defaultdict, deque

SUPPLY_V = 1.8

CLOCK_MASTER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|sdlclkp)_")
SEQUENTIAL_MASTER = re.compile(r"__(sdfxtp|sdfrtp|dfxtp|dfrtp|dlxtn|edfxtp|sdfxbp)_")
OTHER_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
REPAIR_NAME = re.compile(r"^(load_slew|hold|rebuffer|split|clone|remap|antbuf|antload)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
LANE_NAME = re.compile(r"^g_lane\[(\d)\]\.u_lane\.(\w+)")
SRAM_PATH = re.compile(r"^(eta_port|curvature_port|eta_data|curvature_data|u_eta_table|u_curvature_table|sram_|read_select|u_sram_gate)")
LAYER_PATH = re.compile(r"^(g_layer|beat_|u_datapath_gate)")

UNITS = ["input stage", "lane {} SRAM address and read path", "lane {} layer units and range converters",
         "lane {} beat accumulator", "union chain", "output stage", "lane stations", "control station",
         "table loader", "ring bridge", "resets", "scan controls", "spare cells", "clock network",
         "SRAMs (view power)", "SRAMs (fixed charge)", "unattributed"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of one design")
    parser.add_argument("--nets", required=True, help="table from power_nets.tcl")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="fixed charge of each SRAM")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--top", type=int, default=15, help="nets listed by switching power")
    parser.add_argument("--out", help="file for the tables")
    return parser.parse_args()


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise SystemExit(f"power_units: no activity in {path}")
    return activity


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_units: unexpected header in {path}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            instances[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return instances


def read_nets(path):
    nets = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_units: unparsed line in {path}: {line[:80]}")
            name, driver, driver_cell, wire, pins, loads = fields
            nets[name] = (driver, driver_cell, float(wire), float(pins), loads.split())
    return nets


def named_unit(name):
    """Unit of an instance that keeps its RTL name, or None."""
    match = LANE_NAME.match(name)
    if match:
        lane, part = match.groups()
        if part == "u_station":
            return "lane stations"
        if part == "u_accumulator":
            return f"lane {lane} beat accumulator"
        if SRAM_PATH.match(part):
            return f"lane {lane} SRAM address and read path"
        if LAYER_PATH.match(part):
            return f"lane {lane} layer units and range converters"
        return None
    prefixes = [("u_input.", "input stage"), ("u_output.", "output stage"), ("u_union.", "union chain"),
                ("u_control.", "control station"), ("u_loader.", "table loader"),
                ("u_table_loader.", "table loader"), ("u_ring_bridge.", "ring bridge"),
                ("u_core_reset.", "resets"), ("spare_", "spare cells")]
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(port):
    if port.startswith(("obj_",)):
        return "input stage"
    if port.startswith("req_"):
        return "output stage"
    if port.startswith("ring_"):
        return "ring bridge"
    if port.startswith(("scan_en", "scan_mode")):
        return "scan controls"
    if port.startswith(("core_rst", "ring_rst")):
        return "resets"
    return None


def main():
    args = arguments()
    base = args.signoff.rstrip("/")
    report = json.load(open(f"{base}/report.json"))
    figures = report.get("figures", {})
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        if key not in figures:
            raise SystemExit(f"power_units: the sign-off report has no {key}")
    instances = read_instances(f"{base}/power/instances.tsv")
    activity = read_activity(f"{base}/activity/activity.tcl")
    nets = read_nets(args.nets)

    # Connectivity
    drives = defaultdict(list)
    driven_by = {}
    for net, (driver, _, _, _, loads) in nets.items():
        source = driver.rsplit("/", 1)[0] if "/" in driver else driver
        for load in loads:
            sink = load.rsplit("/", 1)[0] if "/" in load else load
            drives[source].append(sink)
            driven_by.setdefault(sink, []).append(source)

    # Units: RTL names first, then ports, then buffers by the net they serve
    # and logic by the registers that it feeds.
    unit = {}
    macros = 0
    for name, (cell, *_rest) in instances.items():
        if OTHER_MASTER.search(cell):
            unit[name] = "fill, taps and diodes"
        elif cell.startswith("sky130_sram"):
            unit[name] = "SRAMs (view power)"
            macros += 1
        elif CLOCK_MASTER.search(cell) or name.startswith(("clkbuf", "clock_", "clkgate")):
            unit[name] = "clock network"
        else:
            found = named_unit(name)
            if found:
                unit[name] = found
    for name in list(instances):
        if name in unit:
            continue
        if REPAIR_NAME.match(name) or PORT_BUFFER_NAME.match(name) or "buf" in instances[name][0]:
            # A buffer serves the driver at the root of its net.
            seen = set()
            root = name
            while root in instances and root not in unit and root not in seen:
                seen.add(root)
                sources = driven_by.get(root, [])
                if not sources:
                    break
                root = sources[0]
            found = named_unit(root) or unit.get(root) or port_unit(root)
            if found == "clock network":
                found = None
            if found:
                unit[name] = found
    for name in instances:
        if name in unit:
            continue
        votes = Counter()
        queue = deque([(name, 0)])
        seen = {name}
        while queue and len(votes) < 64:
            current, depth = queue.popleft()
            for sink in drives.get(current, []):
                if sink in seen:
                    continue
                seen.add(sink)
                target = unit.get(sink) or port_unit(sink)
                if target == "SRAMs (view power)":
                    target = named_unit(sink)
                if sink.startswith("u_output.req_data"):
                    target = "union chain"
                if target and target not in ("fill, taps and diodes", "clock network"):
                    votes[target] += 1
                elif depth < 40:
                    queue.append((sink, depth + 1))
        unit[name] = votes.most_common(1)[0][0] if votes else "unattributed"

    # Groups
    lines = []
    total = figures["power_mw"]
    charge = macros * args.macro_mw
    view = figures["macro_power_mw"] - charge
    lines.append(f"power at the sign-off's corner over its window: {total:.2f} mW")
    lines.append("")
    lines.append("group                         mW      share")
    for label, value in [("SRAM fixed charge", charge), ("SRAM view (Liberty) power", view),
                         ("clock network", figures["clock_power_mw"]),
                         ("registers", figures["sequential_power_mw"]),
                         ("combinational logic", figures["combinational_power_mw"])]:
        lines.append(f"{label:28s} {value:7.2f}  {100 * value / total:5.1f}%")
    lines.append("")
    lines.append(f"internal {figures['internal_power_mw']:.2f} mW, switching {figures['switching_power_mw']:.2f} mW, "
                 f"leakage {figures['leakage_power_mw']:.3f} mW, SRAM charge {charge:.2f} mW")

    # Units
    per_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        entry = per_unit[unit[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += power * 1e3
    per_unit["SRAMs (fixed charge)"] = [0, 0.0, 0.0, charge]
    lines.append("")
    lines.append("unit                                        cells  internal  switching   total mW")
    order = []
    for template in UNITS:
        if "{}" in template:
            order.extend(template.format(lane) for lane in range(args.lanes))
        else:
            order.append(template)
    order.append("fill, taps and diodes")
    for label in order:
        if label in per_unit:
            cells, internal, switching, power = per_unit[label]
            lines.append(f"{label:42s} {cells:6d} {internal:9.2f} {switching:10.2f} {power:10.2f}")
    accounted = sum(entry[3] for entry in per_unit.values())
    lines.append(f"{'sum':42s} {'':6s} {'':9s} {'':10s} {accounted:10.2f}")

    # Repair cells
    repair = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if not (REPAIR_NAME.match(name) or PORT_BUFFER_NAME.match(name)):
            continue
        kind = re.match(r"^[a-z_]+", name).group(0)
        rate = activity.get(f"{name}.A", 0.0)
        entry = repair[kind]
        entry[0] += 1
        entry[1] += rate == 0.0
        entry[2] += internal * 1e3
        entry[3] += power * 1e3
    lines.append("")
    lines.append("repair and port buffers      cells  still  internal mW  total mW")
    for kind, (cells, still, internal, power) in sorted(repair.items()):
        lines.append(f"{kind:28s} {cells:6d} {still:6d} {internal:12.2f} {power:9.2f}")
    still_units = Counter(unit[name] for name in instances
                          if REPAIR_NAME.match(name) and activity.get(f"{name}.A", 0.0) == 0.0)
    lines.append("still repair buffers by unit: " + ", ".join(f"{label} {count}" for label, count
                                                          in still_units.most_common(6)))

    # Wire against pin capacitance
    wire_power = pin_power = 0.0
    wire_by_unit = defaultdict(float)
    top = []
    for net, (driver, driver_cell, wire, pins, loads) in nets.items():
        key = driver.replace("/", ".") if "/" in driver else driver
        if "/" in driver:
            key = driver.rsplit("/", 1)[0] + "." + driver.rsplit("/", 1)[1]
        rate = activity.get(key, 0.0)
        scale = 0.5 * SUPPLY_V ** 2 * rate * 1e3
        wire_power += scale * wire
        pin_power += scale * pins
        owner = driver.rsplit("/", 1)[0] if "/" in driver else driver
        wire_by_unit[unit.get(owner) or port_unit(owner) or "unattributed"] += scale * wire
        if not CLOCK_MASTER.search(driver_cell):
            top.append((scale * (wire + pins), net, driver_cell, rate, wire, pins, len(loads)))
    lines.append("")
    lines.append(f"switching from the driven nets, estimated as C V^2 / 2 per transition: wire {wire_power:.2f} mW, "
                 f"pins {pin_power:.2f} mW")
    lines.append("wire switching by the unit of the driver: " + ", ".join(
        f"{label} {value:.2f}" for label, value in sorted(wire_by_unit.items(), key=lambda item: -item[1])[:12]))
    lines.append("")
    lines.append("data nets by switching power")
    lines.append("net                                               mW   transitions/ns  wire fF  pins fF  loads  driver")
    for power, net, driver_cell, rate, wire, pins, count in sorted(top, reverse=True)[:args.top]:
        lines.append(f"{net[:46]:46s} {power:7.3f} {rate * 1e-9:10.3f} {wire * 1e15:9.1f} {pins * 1e15:8.1f} "
                     f"{count:6d}  {driver_cell.replace('sky130_fd_sc_hd__', '')}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
