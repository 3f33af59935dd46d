"""One write and reads on both ports of the whole macro at one corner, before
any characterization: what a read takes on each port, how long its data stands
into the next read, what one transient costs in time and memory.

Cycles at the block's 12.475 ns: write word 0x55, write word 0xAA, then three
reads on both ports (port 0 reads 0x55, 0xAA, 0x55 while port 1 reads the
other word), every data bit at 0.01 pF, clock and input slews 0.1 ns.

Usage: measure.py --corner ss_100C_1v60 --netlist NET --out DIR [--threads N]"""
import argparse, os, resource, sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench import Bench, Cycle, CORNERS

A, B = 0x55, 0xAA
PA, PB = 0xA5A5A5A5, 0x5A5A5A5A

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--corner", default="ss_100C_1v60", choices=sorted(CORNERS))
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    a = ap.parse_args()
    b = Bench(CORNERS[a.corner], os.path.abspath(a.netlist), None, 12.475, threads=a.threads)
    b.cycles = [Cycle("w", A, PA), Cycle("w", B, PB), Cycle("r", A, op1="r", addr1=B),
                Cycle("r", B, op1="r", addr1=A), Cycle("r", A, op1="r", addr1=B)]
    r = b.run(a.out, "measure")
    P = b.period
    mem = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    print(f"{a.corner}: {len(b.cycles)} cycles ({b.edge(len(b.cycles)) + b.tail:.1f} ns) in "
          f"{r.seconds:.0f} s with {a.threads} threads, {mem:.2f} GB at most")
    words = {2: (PA, PB), 3: (PB, PA), 4: (PA, PB)}
    ok = True
    for k in (2, 3, 4):
        rise = r.clock_cross(0.5, b.edge(k) - 1, b.edge(k) + 1)
        fall = r.clock_cross(0.5, b.edge(k) + P / 2 - 1, b.edge(k) + P / 2 + 1)
        rise_next = r.clock_cross(0.5, b.edge(k + 1) - 1, b.edge(k + 1) + 1)
        for p in (0, 1):
            got = r.word(p, b.edge(k + 1) - 0.05)
            want = words[k][p]
            ok &= got == want
            ones, zeros, keep = [], [], []
            if k > 2:
                for i in range(32):
                    bit = (want >> i) & 1
                    ref = fall if bit else rise
                    t50 = r.crossing(p, i, 0.5, ref, ref + P)
                    if t50 is not None:
                        (ones if bit else zeros).append(t50 - ref)
                    if rise_next is not None:
                        tl = r.crossing(p, i, 0.9 if bit else 0.1, rise_next, rise_next + P)
                        if tl is not None:
                            keep.append(tl - rise_next)
            line = f"  read in cycle {k}, port {p}: word {got:#010x}" if got is not None else \
                f"  read in cycle {k}, port {p}: a bit between the rails"
            line += f" ({'as written' if got == want else 'WRONG'})"
            if ones:
                line += f"; ones {min(ones):.3f} to {max(ones):.3f} ns after the falling edge"
            if zeros:
                line += f"; zeros {min(zeros):.3f} to {max(zeros):.3f} ns after the rising edge"
            if keep:
                line += f"; stands until {min(keep):.3f} ns after the next rising edge"
            print(line)
        q = r.charge(b.edge(k), b.edge(k + 1))
        print(f"  cycle {k}: {q * b.corner.vdd:.1f} pJ from the supply")
    for k in (0, 1):
        q = r.charge(b.edge(k), b.edge(k + 1))
        print(f"  write in cycle {k}: {q * b.corner.vdd:.1f} pJ from the supply")
    sys.exit(0 if ok else 1)

if __name__ == "__main__":
    main()
