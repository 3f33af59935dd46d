#!/usr/bin/env python3
"""Copy a netlist for eqcheck: outputs that the reference lacks become wires,
and cells that carry no logic (taps, fill, decaps, antenna diodes) are dropped."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cells", default=r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_\w+")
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

header = text[head.start():head.start(2)] + ", ".join(kept) + text[head.end(2):head.end()]
open(args.output, "w").write(text[:head.start()] + header + body + text[body_end:])
print(f"{args.output}: removed {len(args.remove_port)} ports, dropped {dropped} cells without logic")
