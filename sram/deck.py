"""SPICE deck pieces for the SRAM characterizer: supplies, clock and input
ramps, the macro instance by its port names, and output loads."""
import re

CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
MODELS = "/opt/pdk/sky130A/libs.tech/combined/sky130.lib.spice"

def subckt_ports(netlist, cell=CELL):
    """Port names of the cell's .subckt line, in order."""
    ports, on = [], False
    with open(netlist) as f:
        for line in f:
            low = line.lower()
            if not on and low.startswith(".subckt " + cell.lower() + " "):
                on = True
                ports += line.split()[2:]
                continue
            if on:
                if line.startswith("+"):
                    ports += line[1:].split()
                else:
                    break
    if not ports:
        raise SystemExit(f"no .subckt {cell} in {netlist}")
    return ports

def node(name):
    return re.sub(r"[\[\]]", "_", name)

class Wave:
    """A piecewise-linear input: level changes at given times, with a ramp of
    the given 0-100% duration, centred so that 50% falls on the time."""
    def __init__(self, name, level, ramp):
        self.name, self.ramp, self.points, self.level = name, ramp, [(0.0, level)], level
    def at(self, t, level, ramp=None):
        if level == self.level:
            return
        r = self.ramp if ramp is None else ramp
        t0, t1 = t - r / 2, t + r / 2
        if t0 <= self.points[-1][0]:
            raise ValueError(f"{self.name}: change at {t} overlaps the last one")
        self.points += [(t0, self.level), (t1, level)]
        self.level = level
    def line(self, vdd):
        pts = " ".join(f"{t:.6g}n {v * vdd:.6g}" for t, v in self.points)
        return f"v_{node(self.name)} {node(self.name)} 0 pwl({pts})"

def header(title, corner, vdd, temp, netlist, threads=1):
    return [f"* {title}",
            f".lib {MODELS} {corner}",
            f".include {netlist}",
            f".temp {temp}",
            f".options reltol=1e-3 num_threads={threads}" if False else ".options reltol=1e-3",
            f"vdd vccd1 0 {vdd}", "vss vssd1 0 0"]

def instance(ports):
    return "xsram " + " ".join(ports) + " " + CELL
