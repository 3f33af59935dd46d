"""The main figures of the SRAM views, from the characterizer's figures files,
as the rows of a reStructuredText table (specification, section SRAM views).

Usage: figures.py sram/views/*.json"""
import json, sys

ORDER = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

def main():
    figs = {}
    for path in sys.argv[1:]:
        f = json.load(open(path))
        if "read" in f:
            figs[f["corner"]] = f
    corners = [c for c in ORDER if c in figs]
    if not corners:
        sys.exit("no figures file with read tables")
    rows = []
    def row(name, fn):
        rows.append([name] + [fn(figs[c]) for c in corners])
    mid = lambda t: t[1][1]                       # clock slew 0.2 ns, load 0.01 pF
    for bus, port in (("dout0", "port 0"), ("dout1", "port 1")):
        row(f"read, a one, {port} (ns)", lambda f: f"{mid(f['read'][bus]['delay_rise']):.3f}")
        row(f"read, a zero, {port} (ns)", lambda f: f"{mid(f['read'][bus]['delay_fall']):.3f}")
        row(f"read data slew, {port} (ns)",
            lambda f: f"{mid(f['read'][bus]['slew_rise']):.3f} / {mid(f['read'][bus]['slew_fall']):.3f}")
    row("word stands after next rise (ns)", lambda f: f"{f['read_keep_ns']:.3f}" if f.get("read_keep_ns") is not None else "-")
    for g in ("addr0", "din0", "wmask0", "csb0", "web0", "addr1", "csb1"):
        row(f"{g} setup / hold (ns)", lambda f: f"{f['constraints'][g]['setup']['value']:+.2f} / "
                                                f"{f['constraints'][g]['hold']['value']:+.2f}")
    row("read energy, port 0 / 1 (pJ)", lambda f: f"{f['energy_pj']['read0']:.1f} / {f['energy_pj']['read1']:.1f}")
    row("write energy, port 0 (pJ)", lambda f: f"{f['energy_pj']['write0']:.1f}")
    row("deselected edge pair (pJ)", lambda f: f"{f['energy_pj']['idle0']:.1f}")
    row("leakage (mW)", lambda f: f"{f['leakage_mw']:.4f}")
    row("pin capacitance, addr0 / clk0 (pF)", lambda f: f"{f['pin_cap']['addr0']:.4f} / {f['pin_cap']['clk0']:.4f}")
    widths = [max(len(r[i]) for r in rows + [["figure"] + corners]) for i in range(len(corners) + 1)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(h.ljust(w) for h, w in zip(["figure"] + corners, widths)))
    print(line)
    for r in rows:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)))
    print(line)

if __name__ == "__main__":
    main()
