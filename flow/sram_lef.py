#!/usr/bin/env python3
"""Run-time copy of an SRAM LEF with a gate area on every input pin."""

# The kit's SRAM LEF states no antenna values, so the antenna check would pass
# nets into the SRAM that break the rule in the GDS. A gate area on each input
# makes the checker and the repair count them.

import re
import sys

GATE_AREA = 0.06


def main():
    source, target = sys.argv[1:3]
    lines = []
    for line in open(source):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
    with open(target, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
