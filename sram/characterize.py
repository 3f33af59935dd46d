"""Characterize the SRAM macro at one corner in ngspice and write its Liberty
view.

Every figure comes from transients of the whole macro (the kit's layout,
extracted with capacitance, see sram/extract.tcl) with the kit's device models
at the corner. Each job is one transient of many clock cycles on both ports:

  read        reads on both ports at each clock slew of the table, with the
              read data bits split between the loads of the table; then an
              idle cycle, a read on each port alone and a write, for the
              energy of each kind of clock edge, and a quiet tail for leakage
  addr_*      address setup or hold on both ports at once, one offset a cycle
  data_*      data (bytes 0 and 1) and write mask (bytes 2 and 3) setup or
              hold, one write and one read back for each offset
  control_*   web0 and csb1 setup or hold, one write or read and one check
              for each offset
  select_*    csb0 setup or hold, the same

A setup (hold) offset passes when the cycle reads or writes what it should and
the read data is valid before the next rising edge; the constraint is the
smallest offset that passes with every larger one passing too, plus the
resolution of the sweep. Setup is taken at the largest data slew of the table
and the smallest clock slew, hold at the smallest data slew and the largest
clock slew, and each figure fills its whole table, so the tables hold at every
entry (this is the specification's basis, see the models configuration).

Usage: characterize.py --corner ss_100C_1v60 --netlist NET --cards CARDS
       --out DIR --lib OUT.lib [--jobs N] [--threads T]"""
import argparse, json, os, sys, time
from concurrent.futures import ThreadPoolExecutor
import numpy as np
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench import Bench, Cycle, CORNERS
import liberty

PERIOD = 12.475        # ns: the block's core clock
A, B = 0x55, 0xAA      # two words that differ in every address bit
PA, PB = 0xA5A5A5A5, 0x5A5A5A5A
WORD = {A: PA, B: PB}
C, PC = 0x0F, 0xA5A5A5A5    # a third word for port 1 beside port 0's writes
CLOCK_SLEWS = [0.04, 0.2, 0.5]          # ns, index_1 of the read tables
LOADS = [0.002, 0.01, 0.03]             # pF, index_2
DATA_SLEWS = [0.05, 0.75]               # ns, constrained pin slews; the largest is the pins' limit
SETUP = [0.45, 0.25, 0.1, -0.05]     # ns before the edge, largest first
HOLD = [1.0, 0.8, 0.6, 0.45]         # ns after the edge, largest first
STEP = 0.15            # resolution added to each constraint
LEAK_TAIL = 4.0        # ns of quiet after the last cycle

def other(a):
    return B if a == A else A

def load_of(bit):
    return LOADS[bit % len(LOADS)]

# ---------------------------------------------------------------- jobs
def job_read(corner, net, cards, threads):
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0], input_slew=DATA_SLEWS[0],
              loads={f"dout{p}[{i}]": load_of(i) for p in (0, 1) for i in range(32)}, threads=threads)
    b.tail = LEAK_TAIL
    c = [Cycle("w", A, PA), Cycle("w", B, PB)]
    reads = []
    for s in CLOCK_SLEWS:
        for j, a in enumerate((A, B, A)):
            c.append(Cycle("r", a, op1="r", addr1=other(a), clock_slew=s))
            if j:
                reads.append((len(c) - 1, s))
    # the same word twice on each port: whether a one returns to zero between
    c.append(Cycle("r", B, op1="r", addr1=B))
    c.append(Cycle("r", B, op1="r", addr1=B))
    energy = {}
    c.append(Cycle(None, A)); energy["idle"] = len(c) - 1
    c.append(Cycle("r", A)); energy["read0"] = len(c) - 1
    c.append(Cycle(None, A, op1="r", addr1=B)); energy["read1"] = len(c) - 1
    c.append(Cycle("w", A, PA)); energy["write0"] = len(c) - 1
    c.append(Cycle(None, A))
    b.cycles = c
    return b, {"reads": reads, "energy": energy}

def job_read_slew(corner, net, cards, threads, slew):
    """Reads on both ports at one clock slew of the table: two writes, then
    three reads, of which the last two are timed."""
    b = Bench(corner, net, cards, PERIOD, clock_slew=slew, input_slew=DATA_SLEWS[0],
              loads={f"dout{p}[{i}]": load_of(i) for p in (0, 1) for i in range(32)}, threads=threads)
    c = [Cycle("w", A, PA), Cycle("w", B, PB)]
    reads = []
    for j, a in enumerate((A, B, A)):
        c.append(Cycle("r", a, op1="r", addr1=other(a), clock_slew=slew))
        if j:
            reads.append((len(c) - 1, slew))
    c.append(Cycle(None, A))
    b.cycles = c
    return b, {"reads": reads, "energy": {}}

def job_energy(corner, net, cards, threads):
    """An idle cycle, a read on each port alone and a write, for the energy of
    each kind of clock edge, and a quiet tail for leakage."""
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0], input_slew=DATA_SLEWS[0],
              load_pf=LOADS[0], threads=threads)
    b.tail = LEAK_TAIL
    c = [Cycle("w", A, PA), Cycle("w", B, PB), Cycle("r", A, op1="r", addr1=B)]
    energy = {}
    c.append(Cycle(None, A)); energy["idle"] = len(c) - 1
    c.append(Cycle("r", A)); energy["read0"] = len(c) - 1
    c.append(Cycle(None, A, op1="r", addr1=B)); energy["read1"] = len(c) - 1
    c.append(Cycle("w", A, PA)); energy["write0"] = len(c) - 1
    c.append(Cycle(None, A))
    b.cycles = c
    return b, {"reads": [], "energy": energy}

def job_addr(corner, net, cards, threads, kind):
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0 if kind == "setup" else -1],
              input_slew=DATA_SLEWS[-1 if kind == "setup" else 0], load_pf=LOADS[1], threads=threads)
    c = [Cycle("w", A, PA), Cycle("w", B, PB), Cycle("r", A, op1="r", addr1=B)]
    tests = []
    target = B
    for o in (SETUP if kind == "setup" else HOLD):
        cyc = Cycle("r", target, op1="r", addr1=other(target))
        if kind == "setup":
            cyc.offsets = {"addr0": o, "addr1": o}
        c.append(cyc)
        tests.append((len(c) - 1, o, {0: WORD[target], 1: WORD[other(target)]}))
        target = other(target)
    c.append(Cycle("r", target, op1="r", addr1=other(target)))
    if kind == "hold":
        for k, o, _ in tests:
            c[k + 1].offsets = {"addr0": PERIOD - o, "addr1": PERIOD - o}
    b.cycles = c
    return b, {"tests": [(k, o, {"addr0": (0, exp[0], 0xFFFFFFFF), "addr1": (1, exp[1], 0xFFFFFFFF)})
                         for k, o, exp in tests]}

def job_data(corner, net, cards, threads, kind):
    """din0 on bytes 0 and 1, wmask0 on bytes 2 and 3: a write under test and
    a read back, which also sets the inputs up for the next write."""
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0 if kind == "setup" else -1],
              input_slew=DATA_SLEWS[-1 if kind == "setup" else 0], load_pf=LOADS[1], threads=threads)
    lo, hi = 0x0000FFFF, 0xFFFF0000
    offs = SETUP if kind == "setup" else HOLD
    news = [PB if j % 2 == 0 else PA for j in range(len(offs))]
    c = [Cycle("w", A, PA), Cycle("w", B, PB)]
    tests = []
    if kind == "setup":
        # before each write: din bytes 0-1 hold the last word, mask bytes 2-3 off
        c.append(Cycle("r", A, din0=(PA & lo) | (news[0] & hi), wmask0=0b0011))
    for j, o in enumerate(offs):
        new = news[j]
        nxt = news[j + 1] if j + 1 < len(offs) else new ^ 0xFFFFFFFF
        if kind == "setup":
            c.append(Cycle("w", A, din0=new, wmask0=0b1111, offsets={"din0": o, "wmask0": o}))
            c.append(Cycle("r", A, din0=(new & lo) | (nxt & hi), wmask0=0b0011))
        else:
            c.append(Cycle("w", A, din0=new, wmask0=0b1111))
            # o after the write's edge: din bytes 0-1 turn over, mask bytes 2-3 off
            c.append(Cycle("r", A, din0=(~new & lo) | (new & hi), wmask0=0b0011,
                           offsets={"din0": PERIOD - o, "wmask0": PERIOD - o}))
        tests.append((len(c) - 1, o, {"din0": (0, new, lo), "wmask0": (0, new, hi)}))
    c.append(Cycle("r", B))
    b.cycles = c
    return b, {"tests": tests}

def job_control(corner, net, cards, threads, kind):
    """web0 on port 0 and csb1 on port 1, side by side, two cycles a test.
    Port 0 writes and reads word A only; port 1 reads words B and C, which
    port 0 never writes during the tests, so that no read meets a write of
    its own word."""
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0 if kind == "setup" else -1],
              input_slew=DATA_SLEWS[-1 if kind == "setup" else 0], load_pf=LOADS[1], threads=threads)
    offs = SETUP if kind == "setup" else HOLD
    port1 = {B: PB, C: PC}
    c = [Cycle("w", A, PA), Cycle("w", B, PB), Cycle("w", C, PC, op1="r", addr1=B)]
    tests = []
    new, x1 = PB, C
    if kind == "setup":
        c.append(Cycle("r", A, din0=new, op1=None, addr1=x1))
    for o in offs:
        if kind == "setup":
            # port 0: the write whose web falls o before the edge, then a read back
            # port 1: the read of x1 whose csb1 falls o before, then deselected
            c.append(Cycle("w", A, din0=new, op1="r", addr1=x1, offsets={"web0": o, "csb1": o}))
            nxt = B if x1 == C else C
            c.append(Cycle("r", A, din0=new ^ 0xFFFFFFFF, op1=None, addr1=nxt))
            tests.append((len(c) - 1, o, {"web0": (0, new, 0xFFFFFFFF)}))
            tests.append((len(c) - 2, o, {"csb1": (1, port1[x1], 0xFFFFFFFF)}))
        else:
            # port 0: the write, then a read whose web rises o after the write's edge
            # port 1: the read of x1, then deselected, csb1 rising o after the edge
            c.append(Cycle("w", A, din0=new, op1="r", addr1=x1))
            c.append(Cycle("r", A, din0=new ^ 0xFFFFFFFF, op1=None, addr1=x1,
                           offsets={"web0": PERIOD - o, "csb1": PERIOD - o}))
            tests.append((len(c) - 1, o, {"web0": (0, new, 0xFFFFFFFF)}))
            tests.append((len(c) - 2, o, {"csb1": (1, port1[x1], 0xFFFFFFFF)}))
        new ^= 0xFFFFFFFF
        x1 = B if x1 == C else C
    c.append(Cycle("r", B, op1="r", addr1=A))
    b.cycles = c
    return b, {"tests": tests}

def job_select(corner, net, cards, threads, kind):
    """csb0, two cycles a test: deselected, then the read under test whose csb0
    falls o before its edge (setup); or the read under test, then deselected
    with csb0 rising o after the read's edge (hold). The read before each test
    gives the other word."""
    b = Bench(corner, net, cards, PERIOD, clock_slew=CLOCK_SLEWS[0 if kind == "setup" else -1],
              input_slew=DATA_SLEWS[-1 if kind == "setup" else 0], load_pf=LOADS[1], threads=threads)
    c = [Cycle("w", A, PA), Cycle("w", B, PB), Cycle("r", A)]
    tests = []
    x = B
    for o in (SETUP if kind == "setup" else HOLD):
        if kind == "setup":
            c.append(Cycle(None, x))
            c.append(Cycle("r", x, offsets={"csb0": o}))
            tests.append((len(c) - 1, o, {"csb0": (0, WORD[x], 0xFFFFFFFF)}))
        else:
            c.append(Cycle("r", x))
            c.append(Cycle(None, other(x), offsets={"csb0": PERIOD - o}))
            tests.append((len(c) - 2, o, {"csb0": (0, WORD[x], 0xFFFFFFFF)}))
        x = other(x)
    c.append(Cycle("r", B))
    b.cycles = c
    return b, {"tests": tests}

JOBS = {
    "read": job_read,
    "read_s0": lambda *a: job_read_slew(*a, CLOCK_SLEWS[0]),
    "read_s1": lambda *a: job_read_slew(*a, CLOCK_SLEWS[1]),
    "read_s2": lambda *a: job_read_slew(*a, CLOCK_SLEWS[2]),
    "energy": job_energy,
    "addr_setup": lambda *a: job_addr(*a, "setup"), "addr_hold": lambda *a: job_addr(*a, "hold"),
    "data_setup": lambda *a: job_data(*a, "setup"), "data_hold": lambda *a: job_data(*a, "hold"),
    "control_setup": lambda *a: job_control(*a, "setup"), "control_hold": lambda *a: job_control(*a, "hold"),
    "select_setup": lambda *a: job_select(*a, "setup"), "select_hold": lambda *a: job_select(*a, "hold"),
}

# ---------------------------------------------------------------- analysis
def read_valid(r, b, k, port, expect, mask):
    """The word that port gives for cycle k, just before the next rising edge."""
    t = b.edge(k + 1) - 0.05
    w = r.word(port, t)
    return w is not None and (w & mask) == (expect & mask), w

def analyse_read(r, b, info):
    """Read data 0 to 1 comes after the falling clock edge; 1 to 0 comes after
    the rising edge of the next read, when the outputs that held a one return
    to zero (the macro's data outputs return to zero early in each read, see
    the specification). Each is timed from its own edge."""
    P = b.period
    vdd = r.vdd
    out = {"delay": {}, "slew": {}, "keep": []}
    for k, s in info["reads"]:
        rise = r.clock_cross(0.5, b.edge(k) - 1.0, b.edge(k) + 1.0)
        fall = r.clock_cross(0.5, b.edge(k) + P / 2 - 1.0, b.edge(k) + P / 2 + 1.0)
        rise_next = r.clock_cross(0.5, b.edge(k + 1) - 1.0, b.edge(k + 1) + 1.0)
        for p in (0, 1):
            for i in range(32):
                before = r.level(p, i, b.edge(k) + 0.05)
                after = r.level(p, i, b.edge(k + 1) - 0.05)
                if before is None or after is None or before == after:
                    raise RuntimeError(f"cycle {k} port {p} bit {i}: read data did not toggle "
                                       f"({before} to {after})")
                d, ref = ("rise", fall) if after else ("fall", rise)
                t50 = r.crossing(p, i, 0.5, ref, ref + P)
                t10 = r.crossing(p, i, 0.1, ref, ref + P)
                t90 = r.crossing(p, i, 0.9, ref, ref + P)
                if None in (t50, t10, t90):
                    raise RuntimeError(f"cycle {k} port {p} bit {i}: no complete edge")
                key = (p, s, load_of(i), d)
                out["delay"].setdefault(key, []).append(t50 - ref)
                out["slew"].setdefault(key, []).append(abs(t90 - t10))
                # how long the value stands after the next rising edge
                frac = 0.9 if after else 0.1
                tl = r.crossing(p, i, frac, rise_next, rise_next + P)
                if tl is not None:
                    out["keep"].append(tl - rise_next)
    if not info["energy"]:
        return out
    # energy of each kind of cycle, less leakage, in pJ
    quiet0 = b.edge(len(b.cycles)) + LEAK_TAIL - 2.0
    quiet1 = b.edge(len(b.cycles)) + LEAK_TAIL - 0.1
    leak_ma = r.charge(quiet0, quiet1) / ((quiet1 - quiet0) * 1e-9) * 1e-9   # pC/ns = mA
    out["leakage_mw"] = leak_ma * vdd
    out["energy"] = {}
    for name, k in info["energy"].items():
        q = r.charge(b.edge(k), b.edge(k + 1))             # pC
        out["energy"][name] = q * vdd - leak_ma * vdd * P    # pJ
    return out

def analyse_tests(r, b, info):
    """pass or fail of each (pin group, offset)."""
    res = {}
    for k, o, checks in info["tests"]:
        for group, (port, expect, mask) in checks.items():
            ok, got = read_valid(r, b, k, port, expect, mask)
            res.setdefault(group, []).append((o, ok, got))
    return res

def constraint(results, offsets):
    """Smallest offset passing with every larger one passing, plus the step."""
    passing = None
    for o, ok, _ in sorted(results, key=lambda x: -x[0]):
        if not ok:
            break
        passing = o
    if passing is None:
        raise RuntimeError(f"no offset passed: {results}")
    if passing == min(offsets):
        return passing          # passed at the smallest offset tried: no margin needed
    return passing + STEP

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--corner", required=True, choices=sorted(CORNERS))
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--cards", default=None, help="model cards, where the netlist does not hold them")
    ap.add_argument("--out", required=True)
    ap.add_argument("--lib", required=True)
    ap.add_argument("--figures", required=True)
    ap.add_argument("--jobs", type=int, default=9)
    ap.add_argument("--threads", type=int, default=1)
    ap.add_argument("--only", nargs="*", default=None)
    ap.add_argument("--no-caps", action="store_true", help="leave the pin capacitance run to another process")
    a = ap.parse_args()
    corner = CORNERS[a.corner]
    net = os.path.abspath(a.netlist)
    cards = os.path.abspath(a.cards) if a.cards else None
    names = a.only or list(JOBS)
    def run(name):
        b, info = JOBS[name](corner, net, cards, a.threads)
        t0 = time.time()
        r = b.run(os.path.join(a.out, name), name)
        print(f"{a.corner} {name}: {len(b.cycles)} cycles, {r.seconds:.0f} s", flush=True)
        return name, b, info, r
    done = {}
    with ThreadPoolExecutor(max_workers=a.jobs) as pool:
        caps = pool.submit(pin_caps, a, corner, net, cards) \
            if ("read" in names or "energy" in names) and not a.no_caps else None
        for name, b, info, r in pool.map(run, names):
            done[name] = (b, info, r)
        caps = caps.result() if caps else None
    fig = {"corner": a.corner, "netlist": os.path.basename(a.netlist), "runs": {}}
    for name, (b, info, r) in done.items():
        fig["runs"][name] = {"cycles": len(b.cycles), "seconds": round(r.seconds)}
    # the read tables and energy come from the one read job, or from the read
    # job of each clock slew and the energy job
    if "read" in done:
        parts = [done["read"]]
    elif all(n in done for n in ("read_s0", "read_s1", "read_s2", "energy")):
        parts = [done[n] for n in ("read_s0", "read_s1", "read_s2", "energy")]
    else:
        json.dump(fig, open(a.figures, "w"), indent=1)
        return
    rd = {"delay": {}, "slew": {}, "keep": []}
    for b, info, r in parts:
        got = analyse_read(r, b, info)
        for key in ("delay", "slew"):
            for k, v in got[key].items():
                rd[key].setdefault(k, []).extend(v)
        rd["keep"] += got["keep"]
        if "energy" in got:
            rd["energy"], rd["leakage_mw"] = got["energy"], got["leakage_mw"]
    fig["clock_slews"], fig["loads"] = CLOCK_SLEWS, LOADS
    fig["constraint_clock_slews"], fig["constraint_data_slews"] = [CLOCK_SLEWS[0], CLOCK_SLEWS[-1]], DATA_SLEWS
    fig["read"] = {}
    for p, bus in ((0, "dout0"), (1, "dout1")):
        t = {}
        for key, name in (("delay", "delay"), ("slew", "slew")):
            for d in ("rise", "fall"):
                t[f"{name}_{d}"] = [[max(rd[key][(p, s, l, d)]) for l in LOADS] for s in CLOCK_SLEWS]
                t[f"{name}_{d}_spread"] = max(max(rd[key][(p, s, l, d)]) - min(rd[key][(p, s, l, d)])
                                               for s in CLOCK_SLEWS for l in LOADS)
        fig["read"][bus] = t
    fig["read_keep_ns"] = min(rd["keep"]) if rd["keep"] else None
    fig["leakage_mw"] = rd["leakage_mw"]
    e = rd["energy"]
    idle = e["idle"] / 2
    fig["energy_pj"] = {"idle0": idle, "idle1": idle, "read0": e["read0"] - idle,
                        "read1": e["read1"] - idle, "write0": e["write0"] - idle}
    fig["constraints"] = {}
    for kind in ("setup", "hold"):
        groups = {}
        for job in ("addr", "data", "control", "select"):
            name = f"{job}_{kind}"
            if name not in done:
                raise SystemExit(f"job {name} missing: no view is written without every constraint")
            b2, info2, r2 = done[name]
            groups.update(analyse_tests(r2, b2, info2))
        offs = SETUP if kind == "setup" else HOLD
        for g, res in groups.items():
            v = constraint(res, offs)
            fig.setdefault("sweeps", {})[f"{g}_{kind}"] = [(o, ok) for o, ok, _ in res]
            tab = [[v, v], [v, v]]
            fig["constraints"].setdefault(g, {})[kind] = {"rise": tab, "fall": tab, "value": v}
    # pulse widths and period: the widths that every job ran at
    fig["clock"] = {clk: {"pulse_high": PERIOD / 2, "pulse_low": PERIOD / 2, "period": PERIOD}
                    for clk in ("clk0", "clk1")}
    fig["pin_cap"] = caps
    json.dump(fig, open(a.figures, "w"), indent=1, sort_keys=True)
    liberty.write(a.lib, {"name": a.corner, "process": corner.process, "vdd": corner.vdd, "temp": corner.temp},
                  fig, "sram/characterize.py")

CAP_PINS = ["addr0[0]", "addr0[7]", "din0[0]", "din0[31]", "wmask0[0]", "csb0", "web0",
            "addr1[0]", "addr1[7]", "csb1", "clk0", "clk1"]

def pin_caps(a, corner, net, cards):
    """Input capacitance: with the clocks still, each input above ramps up and
    down once in a window of its own, and its charge from the source over the
    swing, up and down averaged, is its capacitance in pF. The clocks ramp last,
    with every other input low."""
    from deck import Wave, node, subckt_ports
    from bench import MODELS, SPINIT, SUPPLY_RAMP, TSTEP, TMAX
    import subprocess
    folder = os.path.join(a.out, "caps")
    os.makedirs(folder, exist_ok=True)
    vdd = corner.vdd
    ports = subckt_ports(net)
    inputs = [p for p in ports if not p.startswith("dout") and p not in ("vccd1", "vssd1")]
    lines = [f"* pin capacitance at {corner.name}", f".lib {MODELS} {corner.process}",
             *([f".include {cards}"] if cards else []),
             f".include {net}", f".temp {corner.temp}", ".options klu",
             f"vdd vccd1 0 pwl(0 0 {SUPPLY_RAMP}n {vdd})", "vss vssd1 0 0"]
    windows = {}
    t = 3.0
    for p in inputs:
        w = Wave(p, 0, DATA_SLEWS[0] / 0.8)
        if p in CAP_PINS:
            w.at(t + 0.5, 1)
            w.at(t + 2.0, 0)
            windows[p] = (t, t + 3.5)
            t += 3.5
        lines.append(w.line(vdd))
    lines.append("xsram " + " ".join(node(p) for p in ports) + " sky130_sram_1kbyte_1rw1r_32x256_8")
    for p in ports:
        if p.startswith("dout"):
            lines.append(f"c_{node(p)} {node(p)} 0 {LOADS[0]}p")
    vecs = " ".join(f"i(v_{node(p)})" for p in CAP_PINS)
    lines += [f".tran {TSTEP}n {t + 0.5}n 0 {TMAX}n uic", ".control", "set wr_singlescale",
              "set wr_vecnames", "option numdgt=7", "run", f"wrdata caps.txt {vecs}", ".endc", ".end"]
    text = "\n".join(lines) + "\n"
    data = os.path.join(folder, "caps.txt")
    sp, done = os.path.join(folder, "caps.sp"), os.path.join(folder, "caps.done")
    # an earlier run of the very same deck stands
    if not (os.path.exists(done) and os.path.exists(sp) and open(sp).read() == text):
        open(sp, "w").write(text)
        open(os.path.join(folder, ".spiceinit"), "w").write(open(SPINIT).read() + f"\nset num_threads={a.threads}\n")
        r = subprocess.run(["stdbuf", "-oL", "ngspice", "-b", "caps.sp"], cwd=folder,
                           stdout=open(os.path.join(folder, "caps.log"), "w"), stderr=subprocess.STDOUT)
        if r.returncode or not os.path.exists(data):
            raise SystemExit(f"ngspice failed on {folder}/caps.sp")
        open(done, "w").write("done\n")
    d = np.loadtxt(data, skiprows=1)
    tt = d[:, 0] * 1e9
    caps = {}
    for j, p in enumerate(CAP_PINS):
        t0, t1 = windows[p]
        i = d[:, 1 + j]
        up = (tt >= t0) & (tt <= t0 + 1.5)
        dn = (tt >= t0 + 1.5) & (tt <= t1)
        q_up = -np.trapezoid(i[up], tt[up] * 1e-9)
        q_dn = np.trapezoid(i[dn], tt[dn] * 1e-9)
        caps[p] = (abs(q_up) + abs(q_dn)) / 2 / vdd * 1e12
    group = lambda g: max(v for k, v in caps.items() if k == g or k.startswith(g + "["))
    return {g: group(g) for g in ("addr0", "din0", "wmask0", "csb0", "web0", "addr1", "csb1", "clk0", "clk1")}

if __name__ == "__main__":
    main()
