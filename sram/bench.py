"""One transient of the SRAM macro: a list of cycles on both ports, run in
ngspice, with the read data and the supply charge of each cycle taken from
the waveforms."""
import os, subprocess, time
import numpy as np
from deck import CELL, MODELS, Wave, node, subckt_ports

SPINIT = "/opt/pdk/sky130A/libs.tech/combined/spinit"
SUPPLY_RAMP = 1.0
TSTEP = 0.02     # ns: output step
TMAX = 0.2      # ns: longest time step

class Corner:
    def __init__(self, name, process, vdd, temp):
        self.name, self.process, self.vdd, self.temp = name, process, vdd, temp

CORNERS = {
    "ss_100C_1v60": Corner("ss_100C_1v60", "ss", 1.60, 100),
    "tt_025C_1v80": Corner("tt_025C_1v80", "tt", 1.80, 25),
    "ff_n40C_1v95": Corner("ff_n40C_1v95", "ff", 1.95, -40),
}

def bits(value, width):
    return [(value >> i) & 1 for i in range(width)]

class Cycle:
    """What each port does on one rising clock edge. port 0: 'r', 'w' or None
    (csb0 high); port 1: 'r' or None. Offsets move one input's change for this
    cycle, in ns before the edge (a setup test) or, negative, after the edge
    of the cycle before (a hold test keeps the old value until then)."""
    def __init__(self, op0=None, addr0=0, din0=0, wmask0=0xF, op1=None, addr1=0,
                 offsets=None, slews=None, clock_slew=None):
        self.op0, self.addr0, self.din0, self.wmask0 = op0, addr0, din0, wmask0
        self.op1, self.addr1 = op1, addr1
        self.offsets = offsets or {}
        self.slews = slews or {}
        self.clock_slew = clock_slew

def pin_levels(c):
    """Input levels that a cycle asks for, by pin group."""
    return {
        "csb0": [0 if c.op0 else 1], "web0": [0 if c.op0 == "w" else 1],
        "addr0": bits(c.addr0, 8), "din0": bits(c.din0, 32), "wmask0": bits(c.wmask0, 4),
        "csb1": [0 if c.op1 else 1], "addr1": bits(c.addr1, 8),
    }

GROUPS = {"csb0": 1, "web0": 1, "addr0": 8, "din0": 32, "wmask0": 4, "csb1": 1, "addr1": 8}

def pin_name(group, i):
    return group if GROUPS[group] == 1 else f"{group}[{i}]"

class Bench:
    def __init__(self, corner, netlist, cards, period, clock_slew=0.1, input_slew=0.1,
                 load_pf=0.01, loads=None, start=3.0, change=None, threads=1):
        self.corner, self.netlist, self.period = corner, netlist, period
        self.cards = cards
        self.clock_slew, self.input_slew, self.load_pf = clock_slew, input_slew, load_pf
        self.loads = loads or {}
        self.start, self.threads = start, threads
        self.tail = 0.5       # ns after the last cycle
        # default input change: this far before the rising edge
        self.change = period / 2 if change is None else change
        self.cycles = []

    def edge(self, k):
        return self.start + k * self.period

    def deck(self, out):
        cn = self.corner
        vdd = cn.vdd
        ports = subckt_ports(self.netlist)
        lines = [f"* {CELL} at {cn.name}", f".lib {MODELS} {cn.process}",
                 *([f".include {self.cards}"] if self.cards else []),
                 f".include {self.netlist}", f".temp {cn.temp}",
                 # KLU: the default sparse solver is far slower on 150,000 nodes
                 ".options klu",
                 # no operating point: the supply ramps up from zero, which a
                 # DC solution of the whole array takes far longer to reach
                 f"vdd vccd1 0 pwl(0 0 {SUPPLY_RAMP}n {vdd})", "vss vssd1 0 0"]
        # clocks: both ports on one waveform, ramps of the clock slew (10-90%
        # taken as 80% of the full ramp)
        for clk in ("clk0", "clk1"):
            w = Wave(clk, 0, self.clock_slew / 0.8)
            for k, c in enumerate(self.cycles):
                ramp = (c.clock_slew or self.clock_slew) / 0.8
                w.at(self.edge(k), 1, ramp)
                w.at(self.edge(k) + self.period / 2, 0, ramp)
            lines.append(w.line(vdd))
        # inputs: cycle k's levels arrive before edge k
        first = pin_levels(self.cycles[0])
        for g, n in GROUPS.items():
            for i in range(n):
                name = pin_name(g, i)
                w = Wave(name, 0, self.input_slew / 0.8)
                w.at(SUPPLY_RAMP + 0.5, first[g][i])
                for k, c in enumerate(self.cycles):
                    if k == 0:
                        continue
                    lv = pin_levels(c)[g][i]
                    off = c.offsets.get(name, c.offsets.get(g, self.change))
                    sl = c.slews.get(g, self.input_slew) / 0.8
                    w.at(self.edge(k) - off, lv, sl)
                lines.append(w.line(vdd))
        # nodes are named without brackets, which ngspice's vectors can't take
        lines.append("xsram " + " ".join(node(p) for p in ports) + " " + CELL)
        for p in (0, 1):
            for i in range(32):
                pin = f"dout{p}[{i}]"
                lines.append(f"c_{node(pin)} {node(pin)} 0 {self.loads.get(pin, self.load_pf)}p")
        stop = self.edge(len(self.cycles)) + self.tail
        vecs = ["v(clk0)"] + [f"v({node(f'dout{p}[{i}]')})" for p in (0, 1) for i in range(32)] + ["i(vdd)"]
        # the output keeps ngspice's own time points; the longest step is bounded
        # so that quiet stretches stay resolved
        lines += [f".tran {TSTEP}n {stop}n 0 {TMAX}n uic", ".control",
                  "set wr_singlescale", "set wr_vecnames", "option numdgt=7"]
        lines.append("run")
        lines += [f"wrdata {out} " + " ".join(vecs), "rusage totcputime", ".endc", ".end"]
        return "\n".join(lines) + "\n"

    def run(self, folder, tag):
        """Run the deck in ngspice, or take the waveforms of an earlier run of
        the very same deck in the same folder."""
        os.makedirs(folder, exist_ok=True)
        sp, data, log = (os.path.join(folder, tag + s) for s in (".sp", ".txt", ".log"))
        text = self.deck(os.path.basename(data))
        done = os.path.join(folder, tag + ".done")
        if os.path.exists(done) and os.path.exists(sp) and open(sp).read() == text:
            return Result(self, np.loadtxt(data, skiprows=1), float(open(done).read()))
        if os.path.exists(done):
            os.remove(done)
        with open(sp, "w") as f:
            f.write(text)
        # the kit's ngspice settings, and the thread count
        with open(SPINIT) as f:
            init = f.read()
        with open(os.path.join(folder, ".spiceinit"), "w") as f:
            f.write(init + f"\nset num_threads={self.threads}\n")
        t0 = time.time()
        r = subprocess.run(["stdbuf", "-oL", "ngspice", "-b", os.path.basename(sp)], cwd=folder,
                           stdout=open(log, "w"), stderr=subprocess.STDOUT)
        dt = time.time() - t0
        if r.returncode != 0 or not os.path.exists(data):
            raise RuntimeError(f"ngspice failed on {sp} (exit {r.returncode}), see {log}")
        with open(done, "w") as f:
            f.write(f"{dt:.0f}\n")
        return Result(self, np.loadtxt(data, skiprows=1), dt)

class Result:
    def __init__(self, bench, table, seconds):
        self.bench, self.seconds = bench, seconds
        self.t = table[:, 0] * 1e9
        self.clk = table[:, 1]
        self.clk = table[:, 1]
        self.dout = {(p, i): table[:, 2 + 32 * p + i] for p in (0, 1) for i in range(32)}
        self.idd = table[:, -1]
        self.vdd = bench.corner.vdd

    def level(self, p, i, t):
        v = np.interp(t, self.t, self.dout[(p, i)])
        return 1 if v > 0.9 * self.vdd else 0 if v < 0.1 * self.vdd else None

    def word(self, p, t):
        """Read data of port p at time t, or None where a bit is between rails."""
        w = 0
        for i in range(32):
            b = self.level(p, i, t)
            if b is None:
                return None
            w |= b << i
        return w

    def crossing(self, p, i, frac, t0, t1):
        """First time in [t0, t1] at which dout crosses frac of the supply."""
        m = (self.t >= t0) & (self.t <= t1)
        t, v = self.t[m], self.dout[(p, i)][m] - frac * self.vdd
        s = np.nonzero(np.sign(v[:-1]) != np.sign(v[1:]))[0]
        if len(s) == 0:
            return None
        j = s[0]
        return t[j] + (t[j + 1] - t[j]) * (-v[j]) / (v[j + 1] - v[j])

    def clock_cross(self, frac, t0, t1):
        m = (self.t >= t0) & (self.t <= t1)
        t, v = self.t[m], self.clk[m] - frac * self.vdd
        s = np.nonzero(np.sign(v[:-1]) != np.sign(v[1:]))[0]
        if len(s) == 0:
            return None
        j = s[0]
        return t[j] + (t[j + 1] - t[j]) * (-v[j]) / (v[j + 1] - v[j])

    def charge(self, t0, t1):
        """Charge drawn from the supply between t0 and t1 (pC; ngspice's i(vdd) is
        negative into the circuit)."""
        m = (self.t >= t0) & (self.t <= t1)
        return -np.trapezoid(self.idd[m], self.t[m] * 1e-9) * 1e12
