"""The slow view's worst read arc and its address setup, simulated again.

The smallest own check of the SRAM views: one transient of the whole macro at
ss_100C_1v60, on the netlist that the characterizer simulates, with

  * reads on both ports at the clock slew and load of the largest entry of the
    read delay tables (one to zero after the rising edge, zero to one after
    the falling edge), every data bit at that load; the largest delay of each
    port and direction must lie within 5% (or 2 ps) of the view's entry;
  * reads whose address changes the view's address setup before the edge, at
    the slews the setup was taken at (the smallest clock slew and the largest
    data slew), on both ports; every such read must give its word.

The simulation is kept in the output folder, so that a second view (such as
the deliberately wrong one of make sram-check-bad) is judged on the same runs.
Exit 1 on any miss, and on a view or run that can't be read."""
import argparse, json, os, re, sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench import Bench, Cycle, CORNERS
from characterize import A, B, WORD, PERIOD, other

TOL_PCT, TOL_PS = 5.0, 2.0

def parse_view(path):
    """The read tables, their indices and the address setup of a view."""
    text = open(path).read()
    def idx(template, n):
        m = re.search(r"lu_table_template\(%s\)\s*\{.*?index_%d\(\"([^\"]*)\"\)" % (template, n), text, re.S)
        if not m:
            raise SystemExit(f"{path}: no index_{n} in {template}")
        return [float(x) for x in m.group(1).split(",")]
    slews, loads = idx("CELL_TABLE", 1), idx("CELL_TABLE", 2)
    ks, ds = idx("CONSTRAINT_TABLE", 1), idx("CONSTRAINT_TABLE", 2)
    tables = {}
    for bus in ("dout0", "dout1"):
        m = re.search(r"bus\(%s\)\s*\{(.*?)\n        \}\n" % bus, text, re.S)
        if not m:
            raise SystemExit(f"{path}: no bus {bus}")
        body = m.group(1)
        for edge, d in (("falling_edge", "rise"), ("rising_edge", "fall")):
            t = re.search(r"timing_type : %s;.*?cell_%s\(CELL_TABLE\)\s*\{\s*values\((.*?)\);" % (edge, d), body, re.S)
            if not t:
                raise SystemExit(f"{path}: {bus} has no cell_{d} on its {edge} arc")
            rows = re.findall(r"\"([^\"]*)\"", t.group(1))
            tables[(bus, d)] = [[float(x) for x in r.split(",")] for r in rows]
    setup = {}
    for bus in ("addr0", "addr1"):
        m = re.search(r"bus\(%s\)\s*\{.*?timing_type : setup_rising;.*?rise_constraint\(CONSTRAINT_TABLE\)\s*\{\s*values\((.*?)\);" % bus,
                      text, re.S)
        if not m:
            raise SystemExit(f"{path}: {bus} has no setup")
        vals = [float(x) for r in re.findall(r"\"([^\"]*)\"", m.group(1)) for x in r.split(",")]
        setup[bus] = max(vals)
    return {"slews": slews, "loads": loads, "constraint_clock_slews": ks, "constraint_data_slews": ds,
            "tables": tables, "setup": setup}

def worst_entry(view):
    best = None
    for (bus, d), rows in view["tables"].items():
        for i, row in enumerate(rows):
            for j, v in enumerate(row):
                if best is None or v > best[0]:
                    best = (v, i, j)
    return best[1], best[2]

def simulate(view, netlist, out, threads):
    i, j = worst_entry(view)
    slew, load = view["slews"][i], view["loads"][j]
    s_clk, s_data = min(view["constraint_clock_slews"]), max(view["constraint_data_slews"])
    setup = max(view["setup"].values())
    corner = CORNERS["ss_100C_1v60"]
    b = Bench(corner, netlist, None, PERIOD, clock_slew=slew, input_slew=min(view["constraint_data_slews"]),
              load_pf=load, threads=threads)
    c = [Cycle("w", A, WORD[A]), Cycle("w", B, WORD[B])]
    reads = []
    for a in (A, B, A):
        c.append(Cycle("r", a, op1="r", addr1=other(a), clock_slew=slew))
        reads.append(len(c) - 1)
    reads = reads[1:]
    tests = []
    target = B
    for _ in range(4):
        c.append(Cycle("r", target, op1="r", addr1=other(target), clock_slew=s_clk,
                       offsets={"addr0": setup, "addr1": setup}, slews={"addr0": s_data, "addr1": s_data}))
        tests.append((len(c) - 1, target))
        target = other(target)
    c.append(Cycle("r", target, op1="r", addr1=other(target)))
    b.cycles = c
    r = b.run(out, "check")
    P = b.period
    worst = {}
    for k in reads:
        rise = r.clock_cross(0.5, b.edge(k) - 1.0, b.edge(k) + 1.0)
        fall = r.clock_cross(0.5, b.edge(k) + P / 2 - 1.0, b.edge(k) + P / 2 + 1.0)
        for p in (0, 1):
            for bit in range(32):
                after = r.level(p, bit, b.edge(k + 1) - 0.05)
                d, ref = ("rise", fall) if after else ("fall", rise)
                t50 = r.crossing(p, bit, 0.5, ref, ref + P)
                if t50 is None:
                    raise SystemExit(f"read in cycle {k}: dout{p}[{bit}] has no edge")
                key = f"dout{p}/{d}"
                worst[key] = max(worst.get(key, 0.0), t50 - ref)
    setups = []
    for k, target in tests:
        got0, got1 = r.word(0, b.edge(k + 1) - 0.05), r.word(1, b.edge(k + 1) - 0.05)
        setups.append({"cycle": k, "port0": got0 == WORD[target], "port1": got1 == WORD[other(target)]})
    res = {"slew": slew, "load": load, "entry": [i, j], "setup": setup, "delays": worst, "setup_reads": setups,
           "seconds": round(r.seconds)}
    json.dump(res, open(os.path.join(out, "check.json"), "w"), indent=1)
    return res

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--view", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--reuse", action="store_true", help="judge on the runs already in --out")
    ap.add_argument("--fault", action="store_true",
                    help="deliberate test bug: judge a view whose read delays are 20% short")
    a = ap.parse_args()
    view = parse_view(a.view)
    if a.fault:
        view["tables"] = {k: [[0.8 * v for v in row] for row in rows] for k, rows in view["tables"].items()}
    cache = os.path.join(a.out, "check.json")
    if a.reuse:
        if not os.path.exists(cache):
            sys.exit(f"FAIL: no simulation in {a.out} to judge on")
        res = json.load(open(cache))
    else:
        os.makedirs(a.out, exist_ok=True)
        res = simulate(view, os.path.abspath(a.netlist), a.out, a.threads)
    i, j = res["entry"]
    misses = 0
    for key, sim in sorted(res["delays"].items()):
        bus, d = key.split("/")
        table = view["tables"][(bus, d)][i][j]
        err = abs(sim - table)
        ok = err <= max(TOL_PCT / 100 * table, TOL_PS / 1000)
        misses += not ok
        print(f"{'pass' if ok else 'FAIL'} {bus} {d}: simulated {sim:.3f} ns, view {table:.3f} ns "
              f"at {res['slew']} ns and {res['load']} pF ({100 * (sim - table) / table:+.1f}%)")
    if abs(res["setup"] - max(view["setup"].values())) > 1e-9:
        sys.exit(f"FAIL: the runs took an address setup of {res['setup']} ns, the view gives "
                 f"{max(view['setup'].values())} ns; run again without --reuse")
    for s in res["setup_reads"]:
        for port in ("port0", "port1"):
            ok = s[port]
            misses += not ok
            print(f"{'pass' if ok else 'FAIL'} address setup {res['setup']} ns, {port}, cycle {s['cycle']}")
    print(f"{misses} misses")
    sys.exit(1 if misses else 0)

if __name__ == "__main__":
    main()
