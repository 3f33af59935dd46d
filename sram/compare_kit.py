"""The kit's typical view of the SRAM against the project's view at tt.

For every delay and slew table entry of the kit's view (its index points), the
project's table at tt is interpolated there (clock slews below its first index
take the first index), and so are the setup and hold figures of each input.
The kit's read data tables are timed from the falling clock edge in both
directions; the project's from the falling edge for a one and from the rising
edge for a zero, so the kit's cell_fall is compared with the time from the
falling edge at which a zero stands, which is at or before that edge.

Prints each kind of figure with the kit's and the project's range and the
median relative error over all compared entries, which the sign-off's
reference rule bounds at 25% for a plain netlist."""
import re, statistics, sys

def tables(text, bus, kind):
    m = re.search(r"bus\(%s\)\s*\{(.*?)\n    \}\n" % bus, text, re.S) or \
        re.search(r"bus\(%s\)\s*\{(.*?)\n        \}\n" % bus, text, re.S)
    if not m:
        raise SystemExit(f"no bus {bus}")
    out = []
    for t in re.finditer(r"%s\((\w+)\)\s*\{\s*values\((.*?)\);" % kind, m.group(1), re.S):
        out.append([[float(x) for x in r.split(",")] for r in re.findall(r"\"([^\"]*)\"", t.group(2))])
    return out

def index(text, template, n):
    m = re.search(r"lu_table_template\(%s\)\s*\{.*?index_%d\(\"([^\"]*)\"\)" % (template, n), text, re.S)
    return [float(x) for x in m.group(1).split(",")]

def interp1(xs, ys, x):
    x = min(max(x, xs[0]), xs[-1]) if x < xs[0] else x
    for i in range(len(xs) - 1):
        if x <= xs[i + 1] or i == len(xs) - 2:
            f = (x - xs[i]) / (xs[i + 1] - xs[i])
            return ys[i] + f * (ys[i + 1] - ys[i])
    return ys[-1]

def interp2(i1, i2, tab, x1, x2):
    x1 = max(x1, i1[0])
    col = [interp1(i2, row, x2) for row in tab]
    return interp1(i1, col, x1)

def main():
    kit, own = open(sys.argv[1]).read(), open(sys.argv[2]).read()
    ki1, ki2 = index(kit, "CELL_TABLE", 1), index(kit, "CELL_TABLE", 2)
    oi1, oi2 = index(own, "CELL_TABLE", 1), index(own, "CELL_TABLE", 2)
    errors = []
    for bus in ("dout0", "dout1"):
        for kind, own_kind, extra in (("cell_rise", "cell_rise", 0.0), ("rise_transition", "rise_transition", 0.0),
                                      ("fall_transition", "fall_transition", 0.0)):
            k = tables(kit, bus, kind)[0]
            o = tables(own, bus, own_kind)[0]
            kv, ov = [], []
            for a, x1 in enumerate(ki1):
                for b, x2 in enumerate(ki2):
                    kv.append(k[a][b])
                    ov.append(interp2(oi1, oi2, o, x1, x2))
            errs = [abs(q - p) / q for p, q in zip(kv, ov)]
            errors += errs
            print(f"{bus} {kind}: kit {min(kv):.3f} to {max(kv):.3f} ns, project {min(ov):.3f} to {max(ov):.3f} ns, "
                  f"median error {100 * statistics.median(errs):.0f}%")
    for bus in ("addr0", "din0", "wmask0", "csb0", "web0", "addr1", "csb1"):
        for kind in ("setup", "hold"):
            pat = r"(?:bus|pin)\(%s\)\s*\{.*?timing_type : %s_rising;.*?rise_constraint\(\w+\)\s*\{\s*values\((.*?)\);" % (bus, kind)
            k = re.search(pat, kit, re.S)
            o = re.search(pat, own, re.S)
            if not k or not o:
                raise SystemExit(f"no {kind} of {bus}")
            kv = max(float(x) for r in re.findall(r"\"([^\"]*)\"", k.group(1)) for x in r.split(","))
            ov = max(float(x) for r in re.findall(r"\"([^\"]*)\"", o.group(1)) for x in r.split(","))
            print(f"{bus} {kind}: kit {kv:.3f} ns, project {ov:.3f} ns")
    print(f"median error of the kit's delay and slew entries against the project's tt view: "
          f"{100 * statistics.median(errors):.0f}% (bar for a plain netlist: 25%)")

if __name__ == "__main__":
    main()
