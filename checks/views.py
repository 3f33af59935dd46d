#!/usr/bin/env python3
"""Reads each hand-off view back and holds it to the ports of the routed design."""

import argparse
import os
import re
import shlex
from pathlib import Path

from common import CheckError, execute, run, verdict

CHECK = "views"

# sky130 GDS layers: metal numbers, and the datatypes of drawing, pins and labels
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = ["met5"]
PORT_COMMANDS = ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis", "set_max_delay",
                 "set_false_path")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="stem of the view files")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF of the design")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the timing views")
    parser.add_argument("--libraries", nargs="+", required=True,
                        help="cell and macro Liberty files that the SDC is read with")
    parser.add_argument("--pin-order", required=True, help="the hub pin order file as written")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--work", required=True, help="folder for the timer's logs")
    return parser.parse_args()


class Design:
    """Name, die and pins of the routed DEF."""

    def __init__(self, path):
        self.name = self.die = None
        self.ports = {}
        units = None
        inside = False
        if not Path(path).is_file():
            raise CheckError(f"no DEF {path}")
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.name = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "PINS":
                    inside = True
                elif inside and words[:2] == ["END", "PINS"]:
                    break
                elif inside and words[0] == "-":
                    direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
                    use = words[words.index("USE") + 1].lower() if "USE" in words else "signal"
                    self.ports[words[1]] = (direction, use)
        if not self.name or not self.die or not self.ports:
            raise CheckError(f"{path} has no design name, die or pins")
        self.signals = {name: value[0] for name, value in self.ports.items() if value[1] == "signal"}
        self.supplies = {name: value[1] for name, value in self.ports.items() if value[1] in ("power", "ground")}


def netlist_ports(path, top):
    """Bit names and directions that the top module declares."""
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        return None
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_netlists(options, design):
    faults = []
    expected = {"": dict(design.signals),
                "_pg": {**design.signals, **{name: "inout" for name in design.supplies}}}
    for suffix, ports in expected.items():
        path = Path(options.views) / f"{options.design}{suffix}.v"
        if not path.is_file():
            faults.append(f"netlist: no {path.name}")
            continue
        found = netlist_ports(path, design.name)
        if found is None:
            faults.append(f"netlist: {path.name} has no module {design.name}")
            continue
        missing = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        wrong = sorted(name for name in set(ports) & set(found) if ports[name] != found[name])
        for what, names in [("lacks", missing), ("adds", extra), ("turns round", wrong)]:
            if names:
                faults.append(f"netlist: {path.name} {what} {len(names)} ports, such as {names[0]}")
    return faults


def lef_text_pins(text, macro):
    """Each pin's direction and antenna keywords, from the macro's text."""
    block = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\b(.*?)^\s*END\s+" + re.escape(macro) + r"\b",
                      text, re.M | re.S)
    if not block:
        return None, None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1), re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", block.group(1), re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[match.group(1)] = (direction.group(1).lower() if direction else None,
                                set(re.findall(r"\b(ANTENNA\w+)", body)))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def check_lef(options, design):
    # The viewer's module is imported here, so that its absence ends the
    # check as one that could not run.
    import klayout.db as db

    path = Path(options.views) / f"{options.design}.lef"
    if not path.is_file():
        return [f"lef: no {path.name}"]
    faults = []

    # Text: size, directions and antenna values
    size, text_pins = lef_text_pins(path.read_text(errors="replace"), design.name)
    if text_pins is None:
        return [f"lef: no macro {design.name}"]
    die = (design.die[2] - design.die[0], design.die[3] - design.die[1])
    if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"lef: size {size} is not the die {die[0]:.3f} by {die[1]:.3f}")
    for name, direction in design.signals.items():
        if name not in text_pins:
            continue
        written, keywords = text_pins[name]
        if written != direction:
            faults.append(f"lef: pin {name} is {written}, not {direction}")
        need = "ANTENNAGATEAREA" if direction == "input" else "ANTENNADIFFAREA"
        if need not in keywords:
            faults.append(f"lef: pin {name} has no {need}")

    # Shapes, as the layout viewer reads them
    layout = db.Layout()
    layout.read(str(path), db.LoadLayoutOptions())
    cell = layout.cell(design.name)
    if cell is None:
        return faults + [f"lef: the viewer finds no cell {design.name}"]
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if "." in name:
            metal, purpose = name.rsplit(".", 1)
            layers[(metal, purpose)] = index

    def shapes(metal, purpose):
        index = layers.get((metal, purpose))
        return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()

    labels = {}
    for (metal, purpose), index in layers.items():
        if purpose != "LABEL":
            continue
        for shape in cell.each_shape(index):
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))
    pins = {metal: shapes(metal, "PIN") for metal in GDS_METALS}

    for name in design.ports:
        allowed = SUPPLY_LAYERS if name in design.supplies else SIGNAL_LAYERS
        found = [(metal, point) for metal, point in labels.get(name, []) if metal in allowed
                 and not pins[metal].interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty()]
        if not found:
            where = sorted({metal for metal, _ in labels.get(name, [])})
            faults.append(f"lef: no pin shape for {name} on {' or '.join(allowed)}"
                          + (f" (labels only on {', '.join(where)})" if where else ""))
    for metal in SIGNAL_LAYERS:
        if shapes(metal, "OBS").is_empty():
            faults.append(f"lef: no obstruction on {metal}")
    return faults


def check_gds(options, design):
    import klayout.db as db

    path = Path(options.views) / f"{options.design}.gds"
    if not path.is_file():
        return [f"gds: no {path.name}"]
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(design.name)
    if cell is None or not cell.is_top():
        return [f"gds: {design.name} is not a top cell"]

    faults = []
    labels = {}
    for metal, number in GDS_METALS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in cell.each_shape(index):
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))

    def covered(metal, datatype, point):
        index = layout.find_layer(GDS_METALS[metal], datatype)
        if index is None:
            return False
        probe = db.Box(point, point).enlarged(1)
        shapes = cell.begin_shapes_rec_touching(index, probe)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text() and shape.polygon.transformed(shapes.trans()).inside(point):
                return True
            shapes.next()
        return False

    for name in design.ports:
        places = labels.get(name, [])
        if not places:
            faults.append(f"gds: no label {name}")
            continue
        if not any(covered(metal, PIN, point) and covered(metal, DRAWING, point) for metal, point in places):
            faults.append(f"gds: label {name} lies on no pin shape with drawn metal under it")
    return faults


def timer(options, job, name, environment):
    """Runs the timer part of the check and returns its exit code, marked lines, log lines and log."""
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{name}.log"
    command = shlex.split(options.timer) + [str(Path(__file__).with_suffix(".tcl"))]
    code = execute(command, log, 1800, f"the timer on {name}", {**os.environ, "VIEWS_JOB": job, **environment})
    lines = log.read_text(errors="replace").splitlines()
    marked = [line[len("views-check "):] for line in lines if line.startswith("views-check ")]
    return code, marked, lines, log


def between(lines, begin, end):
    """Log lines between two markers, or None where the end is missing."""
    try:
        first = lines.index(f"views-check {begin}")
        last = lines.index(f"views-check {end}", first)
    except ValueError:
        return None
    return lines[first + 1:last]


def complaints(lines):
    return [line for line in lines if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]


def held_ports(sdc_text, ports):
    """Ports that the SDC holds constant, with case analysis."""
    held = set()
    for line in sdc_text.splitlines():
        if line.strip().startswith("set_case_analysis"):
            held |= referenced_ports(line, ports)
    return held


def referenced_ports(line, ports):
    """Ports that a constraint names through get_ports, where * and ? are the only wildcards."""
    found = set()
    for group in re.findall(r"get_ports\s+(?:\{([^}]*)\}|(\S+?)\])", line):
        for pattern in (group[0] or group[1]).split():
            if pattern in ports:
                found.add(pattern)
                continue
            regex = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                       for char in pattern) + r"\Z")
            found |= {name for name in ports if regex.match(name)}
    return found


def corner_conditions(corner):
    """Temperature and voltage from a corner name such as ff_n40C_1v95."""
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise CheckError(f"corner {corner} is not of the form ss_100C_1v60")
    temperature = -int(match.group(2)) if match.group(1) else int(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def check_liberty(options, design, corner, held):
    path = Path(options.views) / f"{options.design}_{corner}.lib"
    if not path.is_file():
        return [f"liberty {corner}: no {path.name}"]
    faults = []
    text = path.read_text(errors="replace")
    temperature, voltage = corner_conditions(corner)
    nominal_t = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    nominal_v = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not nominal_t or abs(float(nominal_t.group(1)) - temperature) > 0.5 \
            or not nominal_v or abs(float(nominal_v.group(1)) - voltage) > 0.005:
        faults.append(f"liberty {corner}: nominal conditions "
                      f"{nominal_t.group(1) if nominal_t else '?'} C, {nominal_v.group(1) if nominal_v else '?'} V "
                      f"are not the corner's")

    code, marked, lines, log = timer(options, "liberty", f"liberty_{corner}", {"VIEWS_LIBERTY": str(path.resolve())})
    read = between(lines, "read begin", "read end")
    if read is None:
        return faults + [f"liberty {corner}: the timer could not read it, see {log}"]
    for line in complaints(read)[:5]:
        faults.append(f"liberty {corner}: the timer reports {line.strip()}")
    if "done" not in marked or code != 0:
        raise CheckError(f"the timer stopped in the pin listing of {path.name}, see {log}")

    cells = [line.split()[1] for line in marked if line.startswith("cell ")]
    if cells != [design.name]:
        return faults + [f"liberty {corner}: cells {cells}, not {design.name} alone"]
    pins = {}
    arcs = set()
    supplies = {}
    for line in marked:
        words = line.split()
        if words[0] == "pin":
            pins[words[1]] = words[2]
        elif words[0] == "arc":
            arcs.update(words[1:3])
    for name, direction in design.signals.items():
        if name not in pins:
            faults.append(f"liberty {corner}: no pin {name}")
        elif pins[name] != direction:
            faults.append(f"liberty {corner}: pin {name} is {pins[name]}, not {direction}")
        elif name not in arcs and name not in held:
            faults.append(f"liberty {corner}: pin {name} has no timing arc")
    # The timer lists no supply pins, so they are taken from the text it read.
    for name, kind in re.findall(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?pg_type\s*:\s*primary_(\w+)", text):
        supplies[name] = kind
    for name, kind in design.supplies.items():
        if supplies.get(name) != kind:
            faults.append(f"liberty {corner}: no {kind} pin {name}")
    return faults


def blocks(text, keyword):
    """Name and body of each group such as pin (name) { ... } in Liberty text."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise CheckError(f"unbalanced braces after {match.group(0)}")
        yield match.group(1), text[match.end():position - 1]


def clock_to_output(path):
    """Largest clock-to-output time of each output pin, from the first entry of each table."""
    delays = {}
    for name, body in blocks(path.read_text(errors="replace"), "pin"):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, arc in blocks(body, "timing"):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", arc):
                continue
            for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", arc):
                first = float(table.group(2).split(",")[0])
                delays[name] = max(delays.get(name, first), first)
    return delays


def check_corner_order(options):
    """A faster corner's view must give every output an earlier clock-to-output time.

    A session that loads several corners writes the fast view with the slow
    corner's clock-to-output times, which would hide hold misses at the top.
    """
    faults = []
    ordered = sorted(options.corners, key=lambda corner: {"ss": 0, "tt": 1, "ff": 2}.get(corner[:2], 3))
    views = {corner: Path(options.views) / f"{options.design}_{corner}.lib" for corner in ordered}
    present = [corner for corner in ordered if views[corner].is_file()]
    for slower, faster in zip(present, present[1:]):
        slow = clock_to_output(views[slower])
        fast = clock_to_output(views[faster])
        common = sorted(set(slow) & set(fast))
        if not common:
            faults.append(f"liberty {faster}: no clock-to-output arc to compare with {slower}")
            continue
        late = [name for name in common if fast[name] >= slow[name]]
        if late:
            faults.append(f"liberty {faster}: {len(late)} of {len(common)} outputs not faster than at {slower}, "
                          f"such as {late[0]} ({fast[late[0]]:.3f} ns against {slow[late[0]]:.3f} ns)")
    return faults


def check_sdc(options, design):
    path = Path(options.views) / f"{options.design}.sdc"
    if not path.is_file():
        return [f"sdc: no {path.name}"], set()
    faults = []
    text = path.read_text(errors="replace")
    for pattern, what in [(r"^\s*source\b", "sources another file"),
                          (r"(^|[\s{\"])/(opt|usr|home|tmp|var|work|root)\b", "names a machine path")]:
        found = re.search(pattern, text, re.M)
        if found:
            faults.append(f"sdc: {what}: {text[found.start():].splitlines()[0].strip()}")

    held = held_ports(text, design.signals)
    constrained = set()
    statement = ""
    for line in text.splitlines():
        statement += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        if statement.split()[:1] and statement.split()[0] in PORT_COMMANDS:
            constrained |= referenced_ports(statement, design.signals)
        statement = ""
    unconstrained = sorted(set(design.signals) - constrained)
    if unconstrained:
        faults.append(f"sdc: {len(unconstrained)} ports have no clock, delay, case or exception, "
                      f"such as {unconstrained[0]}")

    netlist = Path(options.views) / f"{options.design}.v"
    spefs = {corner: Path(options.views) / f"{options.design}_{corner}.spef" for corner in ("max", "min")}
    for corner, spef in spefs.items():
        if not spef.is_file():
            faults.append(f"spef: no {spef.name}")
    if not netlist.is_file() or not all(spef.is_file() for spef in spefs.values()):
        return faults + ["sdc: not read, since the netlist or a SPEF view is missing"], held

    code, marked, lines, log = timer(options, "sdc", "sdc", {
        "VIEWS_LIBRARIES": " ".join(str(Path(name).resolve()) for name in options.libraries),
        "VIEWS_NETLIST": str(netlist.resolve()), "VIEWS_DESIGN": design.name, "VIEWS_SDC": str(path.resolve()),
        "VIEWS_SPEF_MAX": str(spefs["max"].resolve()), "VIEWS_SPEF_MIN": str(spefs["min"].resolve())})
    read = between(lines, "read begin", "read end")
    if read is None:
        if "views-check read begin" not in lines:
            raise CheckError(f"the timer did not link the netlist view, see {log}")
        return faults + [f"sdc: the timer could not read it, see {log}"], held
    for line in complaints(read)[:5]:
        faults.append(f"sdc: the timer reports {line.strip()}")
    parasitics = between(lines, "spef begin", "spef end")
    if parasitics is None:
        return faults + [f"spef: the timer could not read the SPEF views, see {log}"], held
    for line in complaints(parasitics)[:5]:
        faults.append(f"spef: the timer reports {line.strip()}")
    setup = between(lines, "setup begin", "setup end")
    if setup is None or "done" not in marked or code != 0:
        raise CheckError(f"the timer stopped after reading the constraints, see {log}")
    for line in [line for line in setup if line.strip()][:5]:
        faults.append(f"sdc: check_setup reports {line.strip()}")

    clocks = [line.split()[1:] for line in marked if line.startswith("clock ")]
    if not clocks:
        faults.append("sdc: defines no clock")
    for name, period, propagated in clocks:
        if propagated not in ("1", "true"):
            faults.append(f"sdc: clock {name} is not propagated, though the block is routed")
    return faults, held


def check_pin_order(options):
    path = Path(options.views) / Path(options.pin_order).name
    if not path.is_file():
        return [f"pin order: no {path.name}"]
    if not Path(options.pin_order).is_file():
        raise CheckError(f"no pin order file {options.pin_order}")
    if path.read_bytes() != Path(options.pin_order).read_bytes():
        return [f"pin order: {path.name} differs from {options.pin_order}"]
    return []


def main():
    options = arguments()
    design = Design(options.definition)

    faults = check_netlists(options, design)
    sdc_faults, held = check_sdc(options, design)
    faults += sdc_faults
    faults += check_lef(options, design)
    faults += check_gds(options, design)
    for corner in options.corners:
        faults += check_liberty(options, design, corner, held)
    faults += check_corner_order(options)
    faults += check_pin_order(options)

    for fault in faults:
        print(f"{CHECK}: {fault}")
    views = 8 + len(options.corners)
    if held:
        print(f"{CHECK}: held at a constant by the SDC, so without timing arcs: {', '.join(sorted(held))}")
    summary = (f"{len(faults)} faults in the views of {options.design}" if faults
               else f"{views} views of {options.design} read back, {len(design.signals)} signal and "
                    f"{len(design.supplies)} supply ports in each")
    return verdict(CHECK, not faults, summary)


if __name__ == "__main__":
    run(CHECK, main)
