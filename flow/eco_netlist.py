"""Gate netlists, Liberty functions and simulation for the ECO scripts."""

import random
import re
from collections import defaultdict

# Net names follow the layout database: brackets inside an escaped Verilog name
# carry a backslash, while a bit of a declared bus does not.
CONSTANT_NETS = {"0": "<constant 0>", "1": "<constant 1>"}


def database_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


def stem(name):
    """A register's name without the suffix that synthesis gives its cell kind."""
    return name.split("$", 1)[0]


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = set()
        self.kind = "leaf"

    def direction(self, pin):
        base = pin.split("[", 1)[0]
        return self.directions.get(pin, self.directions.get(base))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


class Library:
    """Pins, directions and output functions of every cell in the Liberty files.

    A cell is combinational when each output has a function of its inputs
    alone, passive when it has no output (taps, fill, diodes), and a leaf
    otherwise (flip-flops, clock gates, SRAMs)."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)
        for cell in self.cells.values():
            self._classify(cell)

    def _read(self, path):
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin_names = []
        group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
        attribute = re.compile(r'^\s*(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;')
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = self.cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif cell is not None and pin_depth is None:
                        pin_names = [name]
                        pin_depth = depth
                        if kind == "bus":
                            cell.buses.add(name)
                    elif cell is not None and kind == "pin":
                        pin_names.append(name)
                elif cell is not None and pin_depth is not None and depth == pin_depth + 1:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        for name in pin_names[:1]:
                            if key == "direction":
                                cell.directions[name] = value.strip()
                            elif key == "function":
                                cell.functions[name] = value.strip()
                            elif key == "clock" and value.strip() == "true":
                                cell.clock_pins.add(name)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin_depth = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    @staticmethod
    def _classify(cell):
        outputs = cell.outputs()
        if not outputs:
            cell.kind = "passive"
            return
        inputs = set(cell.inputs())
        compiled = {}
        for pin in outputs:
            text = cell.functions.get(pin)
            if text is None:
                return
            arguments = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            if not set(arguments) <= inputs:
                return
            if text.strip() in ("0", "1"):
                body = "mask" if text.strip() == "1" else "0"
            else:
                body = "(%s) & mask" % text.replace("!", "~").replace("+", "|").replace("*", "&")
            source = "lambda %s: %s" % (", ".join(["mask"] + arguments), body)
            compiled[pin] = (arguments, eval(source))
        cell.evaluate = compiled
        cell.kind = "logic"

    def cell(self, name):
        if name not in self.cells:
            raise SystemExit(f"no Liberty cell {name}")
        return self.cells[name]

    def known(self, name):
        return name in self.cells


# Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=#])")


class Netlist:
    """One flat module: instances with their pin nets, and the top's ports.

    Every pin is taken bit by bit, so a bus pin connected to {a, b} gives
    pins name[1] and name[0]."""

    def __init__(self, path, library, top=None, skip=None):
        self.path = path
        self.library = library
        self.skip = re.compile(skip) if skip else None
        self.skipped_nets = set()
        self.instances = {}
        self.ports = {}
        self._read(path, top)
        self._index()

    # reading

    def _read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, word, sized, number, mark in TOKEN.findall(text):
            if escaped:
                tokens.append(("id", database_name(escaped)))
            elif word:
                tokens.append(("id", word))
            elif sized:
                tokens.append(("const", sized))
            elif number:
                tokens.append(("num", int(number)))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.position = 0
        self.widths = {}
        module = None
        while self.position < len(tokens):
            kind, value = self._next()
            if kind == "id" and value == "module":
                name = self._next()[1]
                if module is not None or (top and name != top):
                    self._skip_module()
                    continue
                module = name
                self._skip_to(";")
            elif kind == "id" and value == "endmodule":
                if module is not None:
                    break
            elif kind == "id" and value in ("input", "output", "inout", "wire"):
                self._declaration(value)
            elif kind == "id" and value == "assign":
                raise SystemExit(f"{path}: assign statements are not taken")
            elif kind == "id":
                self._instance(value)
        if module is None:
            raise SystemExit(f"{path}: no module {top or ''}")
        self.name = module
        del self.tokens

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position]

    def _expect(self, mark):
        token = self._next()
        if token != ("mark", mark):
            raise SystemExit(f"{self.path}: expected '{mark}', found {token[1]!r}")

    def _skip_to(self, mark):
        while self._next() != ("mark", mark):
            pass

    def _skip_module(self):
        while self._next() != ("id", "endmodule"):
            pass

    def _range(self):
        if self._peek() != ("mark", "["):
            return None
        self._next()
        high = self._next()[1]
        self._expect(":")
        low = self._next()[1]
        self._expect("]")
        return high, low

    def _declaration(self, kind):
        bits = self._range()
        while True:
            name = self._next()[1]
            self.widths[name] = bits
            if kind != "wire":
                for bit in self._bits_of(name, None):
                    self.ports[bit] = kind
            if self._next() == ("mark", ";"):
                break

    def _bits_of(self, name, select):
        declared = self.widths.get(name)
        if select is None:
            if declared is None:
                return [name]
            high, low = declared
        else:
            high, low = select
            if declared is None and high == low:
                return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        kind, value = self._peek()
        if (kind, value) == ("mark", ")"):
            return []
        if (kind, value) == ("mark", "{"):
            self._next()
            bits = []
            while True:
                bits += self._expression()
                if self._next() == ("mark", "}"):
                    return bits
        self._next()
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [CONSTANT_NETS[str((number >> index) & 1)] for index in reversed(range(int(width)))]
        if kind != "id":
            raise SystemExit(f"{self.path}: unexpected {value!r} in a connection")
        select = None
        if self._peek() == ("mark", "["):
            self._next()
            high = self._next()[1]
            low = high
            if self._peek() == ("mark", ":"):
                self._next()
                low = self._next()[1]
            self._expect("]")
            select = (high, low)
        return self._bits_of(value, select)

    def _instance(self, master):
        name = self._next()[1]
        if self._peek() == ("mark", "#"):
            raise SystemExit(f"{self.path}: parameters on {name} are not taken")
        self._expect("(")
        pins = {}
        if self._peek() == ("mark", ")") and not self.library.known(master):
            self._next()
            self._expect(";")
            return
        while self._peek() != ("mark", ")"):
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            bits = self._expression()
            self._expect(")")
            if pin in self.library.cell(master).buses:
                for index, bit in zip(reversed(range(len(bits))), bits):
                    pins[f"{pin}[{index}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                raise SystemExit(f"{self.path}: {len(bits)} bits on the pin {pin} of {name}")
            if self._peek() == ("mark", ","):
                self._next()
        self._expect(")")
        self._expect(";")
        if pins and not (self.skip and self.skip.fullmatch(name)):
            self.instances[name] = (master, pins)
        elif pins:
            # A skipped cell carries no logic, but a net that reaches it (a
            # spare flip-flop's scan input, say) is still in use.
            self.skipped_nets.update(pins.values())

    # connectivity

    def _index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f"{self.path}: {master} has no pin {pin}")
        self.leaf_stems = {}
        for name, (master, _) in self.instances.items():
            if self.library.cell(master).kind == "leaf":
                key = stem(name)
                if key in self.leaf_stems:
                    raise SystemExit(f"{self.path}: {name} and {self.leaf_stems[key]} share the name {key}")
                self.leaf_stems[key] = name

    def cell(self, name):
        return self.library.cell(self.instances[name][0])

    def kind(self, name):
        return self.cell(name).kind

    # endpoints: the data inputs of leaf cells, and the output ports

    def endpoints(self, skip_pins=()):
        """Maps (register stem, pin) and ('<port>', name) to the net each reads."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            if cell.kind != "leaf":
                continue
            for pin, net in pins.items():
                if cell.direction(pin) != "input" or pin.split("[")[0] in cell.clock_pins or pin in skip_pins:
                    continue
                points[(stem(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("<port>", port)] = port
        return points

    def clock_root(self, net):
        """The clock gate or port that a clock net comes from, through buffers and inverters."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return ("<undriven>", net)
            name, pin = driver
            if name == "<port>":
                return ("<port>", pin)
            cell = self.cell(name)
            if cell.kind == "leaf":
                return (stem(name), pin)
            inputs = [other for other in self.instances[name][1] if cell.direction(other) == "input"]
            if not inputs:
                return ("<constant>", pin)
            if len(inputs) != 1:
                return ("<logic>", name)
            net = self.instances[name][1][inputs[0]]
        raise SystemExit(f"{self.path}: clock net {net} is too deep")

    def clock_nets(self):
        """Every net on the way from a clock source to a clock pin."""
        nets = set()
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell.clock_pins:
                    continue
                for _ in range(64):
                    if net in nets:
                        break
                    nets.add(net)
                    driver = self.drivers.get(net)
                    if driver is None or driver[0] == "<port>" or self.kind(driver[0]) != "logic":
                        break
                    inputs = [other for other in self.instances[driver[0]][1]
                              if self.cell(driver[0]).direction(other) == "input"]
                    if len(inputs) != 1:
                        break
                    net = self.instances[driver[0]][1][inputs[0]]
        return nets

    def order(self):
        """Logic cells, each after the cells that drive its inputs."""
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            if cell.kind != "logic":
                continue
            count = 0
            for pin, net in pins.items():
                if cell.direction(pin) == "input":
                    driver = self.drivers.get(net)
                    if driver and driver[0] != "<port>" and self.kind(driver[0]) == "logic":
                        users[driver[0]].append(name)
                        count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(waiting):
            raise SystemExit(f"{self.path}: combinational loop through "
                             f"{sorted(name for name, count in waiting.items() if count)[:5]}")
        return result


# Simulation

class Stimulus:
    """Random values of every leaf, the same for the same leaf in any netlist.

    A vector holds one block of patterns for each of the odds in ODDS, the
    chance that a bit is 1, so that wide AND and OR terms come true too. A
    decode of an 8-bit address, a 3-bit lane and two controls still comes true
    only about 40 times in those 131,072 patterns, so each entry of FOCUS adds
    a block of its own: a group of leaves (an address field, a lane and the
    enables, say) takes one of the group's rows in half of the block's
    patterns and a row with one bit flipped in the other half, while every
    other leaf is drawn as in the plain blocks."""

    BLOCK = 16384
    ODDS = (2, 2, 4, -4, 8, -8, 16, -16)
    FOCUS_BLOCK = 1024

    def __init__(self, seed, focus=()):
        self.seed = seed
        self.focus = [(tuple(keys), [tuple(row) for row in rows]) for keys, rows in focus]
        self.width = self.BLOCK * len(self.ODDS) + self.FOCUS_BLOCK * len(self.focus)
        self.mask = (1 << self.width) - 1
        self.cache = {}
        self.focus_bits = [self._focus_bits(index, keys, rows) for index, (keys, rows) in enumerate(self.focus)]

    def _focus_bits(self, index, keys, rows):
        draw = random.Random(f"{self.seed}:focus:{index}")
        bits = dict.fromkeys(keys, 0)
        for pattern in range(self.FOCUS_BLOCK):
            row = list(draw.choice(rows))
            if pattern % 2:
                flip = draw.randrange(len(keys))
                row[flip] ^= 1
            for key, bit in zip(keys, row):
                if bit:
                    bits[key] |= 1 << pattern
        return bits

    def leaf(self, key):
        if key not in self.cache:
            draw = random.Random(f"{self.seed}:{key}").getrandbits
            value = 0
            for odds in self.ODDS:
                block = draw(self.BLOCK)
                # A 1 in 2**n: the AND of n draws, and its mirror for a 0 in 2**n.
                for _ in range(abs(odds).bit_length() - 2):
                    block = block & draw(self.BLOCK) if odds > 0 else block | draw(self.BLOCK)
                value = (value << self.BLOCK) | block
            for bits in self.focus_bits:
                block = bits[key] if key in bits else draw(self.FOCUS_BLOCK)
                value = (value << self.FOCUS_BLOCK) | block
            self.cache[key] = value
        return self.cache[key]


def simulate(netlist, stimulus, preset=None):
    """Value of every driven net, with leaf outputs, input ports and undriven nets drawn at random.

    Nets in PRESET keep the values given there."""
    mask = stimulus.mask
    values = {CONSTANT_NETS["0"]: 0, CONSTANT_NETS["1"]: mask}
    values.update(preset or {})

    def value(net):
        if net in values:
            return values[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            result = stimulus.leaf(f"undriven:{net}")
        elif driver[0] == "<port>":
            result = stimulus.leaf(f"port:{driver[1]}")
        else:
            result = stimulus.leaf(f"leaf:{stem(driver[0])}:{driver[1]}")
        values[net] = result
        return result

    for port, direction in netlist.ports.items():
        if direction == "input":
            value(port)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.cell(master)
        if cell.kind == "leaf":
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    value(net)
    for name in netlist.order():
        master, pins = netlist.instances[name]
        cell = netlist.library.cell(master)
        for pin, (arguments, function) in cell.evaluate.items():
            if pin in pins:
                values[pins[pin]] = function(mask, *[value(pins.get(argument, CONSTANT_NETS["0"]))
                                                     for argument in arguments])
    return values


class Leaves:
    """A bit for each leaf output, input port and undriven net, shared by netlists."""

    def __init__(self):
        self.bits = {}

    def bit(self, key):
        if key not in self.bits:
            self.bits[key] = 1 << len(self.bits)
        return self.bits[key]


def supports(netlist, leaves):
    """The leaves that each net depends on, as a mask of their bits."""
    masks = {CONSTANT_NETS["0"]: 0, CONSTANT_NETS["1"]: 0}

    def mask(net):
        if net in masks:
            return masks[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            result = leaves.bit(f"undriven:{net}")
        elif driver[0] == "<port>":
            result = leaves.bit(f"port:{driver[1]}")
        else:
            result = leaves.bit(f"leaf:{stem(driver[0])}:{driver[1]}")
        masks[net] = result
        return result

    for name in netlist.order():
        master, pins = netlist.instances[name]
        cell = netlist.library.cell(master)
        inputs = 0
        for pin, net in pins.items():
            if cell.direction(pin) == "input":
                inputs |= mask(net)
        for pin, (arguments, function) in cell.evaluate.items():
            if pin in pins:
                masks[pins[pin]] = 0 if not arguments else inputs
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.cell(master)
        for pin, net in pins.items():
            if cell.kind == "leaf" and cell.direction(pin) == "output":
                mask(net)
    return masks


def leaf_key(netlist, net):
    """The stimulus key of a net that a leaf, a port or nothing drives, or None behind logic."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"undriven:{net}"
    if driver[0] == "<port>":
        return f"port:{driver[1]}"
    if netlist.kind(driver[0]) == "logic":
        return None
    return f"leaf:{stem(driver[0])}:{driver[1]}"


def cone_keys(netlist, net, limit):
    """The stimulus keys of the leaves under NET, or None past LIMIT of them."""
    keys, seen, work = set(), set(), [net]
    while work:
        net = work.pop()
        if net in seen or net in CONSTANT_NETS.values():
            continue
        seen.add(net)
        key = leaf_key(netlist, net)
        if key is not None:
            keys.add(key)
            if len(keys) > limit:
                return None
            continue
        name = netlist.drivers[net][0]
        cell = netlist.cell(name)
        work += [other for pin, other in netlist.instances[name][1].items() if cell.direction(pin) == "input"]
    return keys


def evaluate(netlist, net, leaf_value, mask, memo):
    """Value of NET through its own cone, with LEAF_VALUE(key) for each leaf under it.

    Nets in MEMO keep the values given there. Without LEAF_VALUE the cone must
    stop at those nets, and the result is None where it reaches a leaf."""
    if net in memo:
        return memo[net]
    if net == CONSTANT_NETS["0"]:
        return 0
    if net == CONSTANT_NETS["1"]:
        return mask
    key = leaf_key(netlist, net)
    if key is not None:
        memo[net] = leaf_value(key) if leaf_value else None
        return memo[net]
    name, output = netlist.drivers[net]
    pins = netlist.instances[name][1]
    arguments, function = netlist.cell(name).evaluate[output]
    values = [evaluate(netlist, pins.get(argument, CONSTANT_NETS["0"]), leaf_value, mask, memo)
              for argument in arguments]
    memo[net] = None if None in values else function(mask, *values)
    return memo[net]


def enumeration(keys):
    """Values that take every leaf in KEYS through all its combinations, one pattern each."""
    count = 1 << len(keys)
    values = {}
    for index, key in enumerate(keys):
        run = 1 << index
        value = ((1 << run) - 1) << run
        width = 2 * run
        while width < count:
            value |= value << width
            width *= 2
        values[key] = value
    return values, (1 << count) - 1


def value_of(values, netlist, stimulus, net):
    if net in values:
        return values[net]
    if net in netlist.ports:
        return stimulus.leaf(f"port:{net}")
    return stimulus.leaf(f"undriven:{net}")


# DEF placement

def read_locations(path):
    """Lower-left corner of every placed component in a DEF, in database units."""
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations
