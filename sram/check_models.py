"""Shared model cards against the kit's own subcircuits, on cells of the macro.

Runs the same small deck twice in ngspice, once with the netlist's transistor
calls as they stand and once rewritten by models.transform(): a column address
flip-flop of the kit's netlist clocked twice (nfet_01v8 and pfet_01v8) and a
bit cell read onto its bit lines (the special latch and pass transistors).
Exit 1 where an output edge moves by more than the bound, where the supply
charge differs by more than 0.2%, or where an edge is missing."""
import argparse, os, subprocess, sys
import numpy as np
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import models
from bench import CORNERS

SPINIT = "/opt/pdk/sky130A/libs.tech/combined/spinit"

CELLS = [
    # cell, ports, stimulus: what drives each input
    ("sky130_fd_bd_sram__openram_dff", ["CLK", "D", "Q", "VDD", "GND"],
     {"CLK": "pulse(0 {v} 1n 50p 50p 2n 4n)", "D": "pulse(0 {v} 2.5n 80p 80p 4n 8n)"}, ["Q"]),
    ("sky130_fd_bd_sram__openram_sense_amp", None, None, None),
]

def subckt_ports(text, cell):
    for line in text.splitlines():
        w = line.split()
        if len(w) > 1 and w[0].lower() == ".subckt" and w[1] == cell:
            return w[2:]
    raise SystemExit(f"no {cell}")

def deck(netlist, models_file, corner, vdd, temp, out):
    v = vdd
    lines = [f"* shared models check at {corner}", f".lib {models.LIBFILE} {corner}"]
    if models_file:
        lines.append(f".include {models_file}")
    lines += [f".include {netlist}", f".temp {temp}", f"vdd vdd 0 {v}",
              f"vclk clk 0 pulse(0 {v} 1n 50p 50p 2n 4n)",
              f"vd d 0 pulse(0 {v} 2.5n 80p 80p 4n 8n)",
              "x1 d q clk vdd 0 col_addr_dff",
              "cq q 0 5f",
              # a bit cell read on port 0: bit lines precharged, word line pulsed
              "xc bl br bl1 br1 wl 0 vdd 0 sky130_fd_bd_sram__openram_dp_cell",
              "cbl bl 0 50f", "cbr br 0 50f", "cbl1 bl1 0 50f", "cbr1 br1 0 50f",
              f"vwl wl 0 pulse(0 {v} 3n 100p 100p 2n 20n)",
              f".ic v(bl)={v} v(br)={v} v(bl1)={v} v(br1)={v} v(xc.q)={v} v(xc.q_bar)=0",
              ".tran 5p 16n uic", ".control", "run", f"wrdata {out} v(q) i(vdd) v(br)", ".endc", ".end"]
    return "\n".join(lines) + "\n"

def run(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as f:
        f.write(open(SPINIT).read())
    with open(os.path.join(folder, name + ".sp"), "w") as f:
        f.write(text)
    r = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, capture_output=True, text=True)
    data = os.path.join(folder, name + ".txt")
    if r.returncode or not os.path.exists(data):
        sys.exit(f"ngspice failed on {name}: {r.stdout[-2000:]}")
    return np.loadtxt(data)

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--corner", default="ss_100C_1v60", choices=sorted(CORNERS))
    ap.add_argument("--out", required=True)
    ap.add_argument("--bound-ps", type=float, default=1.0)
    ap.add_argument("--fault", action="store_true",
                    help="deliberate test bug: drop the threshold shift (delvto) from every shared transistor")
    a = ap.parse_args()
    c = CORNERS[a.corner]
    a.vdd, a.temp, process = c.vdd, c.temp, c.process
    text = open(a.netlist).read()
    net, mods = models.transform(text, process)
    if a.fault:
        import re
        net = re.sub(r" delvto=\{[^}]*\}", "", net)
    os.makedirs(a.out, exist_ok=True)
    shared = os.path.join(a.out, "shared.spice")
    cards = os.path.join(a.out, "cards.spice")
    open(shared, "w").write(net)
    open(cards, "w").write(mods)
    ref = run(a.out, "kit", deck(os.path.abspath(a.netlist), None, process, a.vdd, a.temp, "kit.txt"))
    new = run(a.out, "shared", deck(os.path.abspath(shared), os.path.abspath(cards), process, a.vdd, a.temp, "shared.txt"))
    def crossings(data):
        t, v = data[:, 0], data[:, 1] - a.vdd / 2
        s = np.nonzero(np.sign(v[:-1]) != np.sign(v[1:]))[0]
        return [t[j] + (t[j + 1] - t[j]) * (-v[j]) / (v[j + 1] - v[j]) for j in s]
    ca, cb = crossings(ref), crossings(new)
    # the bit line that the cell pulls down, at nine tenths of the supply
    def falls(data):
        t, v = data[:, 4], data[:, 5] - 0.9 * a.vdd
        s = np.nonzero(np.sign(v[:-1]) != np.sign(v[1:]))[0]
        return [t[j] + (t[j + 1] - t[j]) * (-v[j]) / (v[j + 1] - v[j]) for j in s]
    fa, fb = falls(ref), falls(new)
    if len(fa) != 1 or len(fb) != 1:
        print(f"FAIL: the bit line crossed {len(fa)} and {len(fb)} times, not once")
        sys.exit(1)
    print(f"bit line: falls at {fa[0] * 1e9:.4f} and {fb[0] * 1e9:.4f} ns")
    ca.append(fa[0]); cb.append(fb[0])
    t = np.linspace(0.5e-9, 15.5e-9, 30001)
    qa = np.trapezoid(np.interp(t, ref[:, 2], ref[:, 3]), t)
    qb = np.trapezoid(np.interp(t, new[:, 2], new[:, 3]), t)
    shift = max((abs(x - y) for x, y in zip(ca, cb)), default=float("inf")) * 1e12
    print(f"q: {len(ca)} and {len(cb)} edges, largest shift {shift:.3f} ps; "
          f"supply charge {qa:.4e} against {qb:.4e} C")
    if len(ca) < 2 or len(ca) != len(cb) or shift > a.bound_ps or abs(qa - qb) > 2e-3 * abs(qa):
        print("FAIL: the shared model cards do not reproduce the kit's subcircuits")
        sys.exit(1)
    print("PASS")

if __name__ == "__main__":
    main()
