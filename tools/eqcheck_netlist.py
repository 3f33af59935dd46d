#!/usr/bin/env python3
"""Copy of a netlist for eqcheck."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[],
                    help="output that the reference lacks, made a wire in the copy")
parser.add_argument("--drop-cells", default=r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_\w+",
                    help="cells that carry no logic (taps, fill, decaps, antenna diodes), dropped from the copy")
parser.add_argument("--spare-cells", default=r"spare_\d+_\d+_\w+",
                    help="names of spare cells, dropped while every data input is on a tie net")
parser.add_argument("--spare-tie", default=r"spare_\d+_\d+_tie_lo")
args = parser.parse_args()

text = open(args.netlist).read()

# Header of the top: remove the ports from its list and turn them into wires
head = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
if not head:
    raise SystemExit(f"module {args.top} not found in {args.netlist}")
ports = [word.strip() for word in head.group(2).split(",")]
kept = [word for word in ports if word not in args.remove_port]
missing = set(args.remove_port) - set(ports)
if missing:
    raise SystemExit(f"ports not found in {args.top}: {', '.join(sorted(missing))}")
body_start = head.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]
for port in args.remove_port:
    body, count = re.subn(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body)
    if count != 1:
        raise SystemExit(f"no single output declaration of {port}")

# Cells without logic
body, dropped = re.subn(r"^\s*%s\s+\S+\s*\(.*?\)\s*;\s*$\n?" % args.drop_cells, "", body, flags=re.S | re.M)

# Unused spare cells
# An unused spare flip-flop's output still feeds the next scan input, which
# scan_en at 0 leaves unread, so the net is tied low in its place.
def unused_spare(match):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    outputs = ("Q", "Q_N", "X", "Y", "HI", "LO")
    inputs = {pin: net for pin, net in pins.items() if pin not in ("CLK", "SCD", "SCE") + outputs}
    if inputs and all(re.fullmatch(args.spare_tie, net) for net in inputs.values()):
        return "".join(f" assign {pins[pin]} = 1'b0;\n" for pin in outputs if pins.get(pin))
    return match.group(0)


before = body
body = re.sub(r"^\s*(sky130_\w+)\s+(%s)\s*\((.*?)\)\s*;\s*$\n?" % args.spare_cells, unused_spare, body, flags=re.S | re.M)
spares = before.count("\n") - body.count("\n")

header = text[head.start():head.start(2)] + ", ".join(kept) + text[head.end(2):head.end()]
open(args.output, "w").write(text[:head.start()] + header + body + text[body_end:])
print(f"{args.output}: removed {len(args.remove_port)} ports, dropped {dropped} cells without logic "
      f"and the unused spare cells ({spares} lines)")
