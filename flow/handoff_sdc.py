#!/usr/bin/env python3
"""Standalone integration SDC from the timer's written constraints."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: handoff_sdc.py EVALUATED SOURCE INTEGRATION LIBERTY_SDC")
    evaluated, source, integration, liberty = sys.argv[1:5]
    lines = Path(evaluated).read_text().splitlines()

    kept = []
    for line in lines:
        # The writer's own banners and stamps
        if line.startswith("#"):
            continue
        # Library cells by any library of the corner, not by the name of the
        # file that the session happened to read
        line = re.sub(r"get_lib_cells \{[^/{}]+/([^{}]+)\}", r"get_lib_cells {*/\1}", line)
        kept.append(line)

    text = "\n".join(kept) + "\n"
    for pattern, what in [(r"^\s*source\b", "a source command"), (r"(^|[\s{\"])/[A-Za-z]", "a machine path")]:
        found = re.search(pattern, text, re.M)
        if found:
            sys.exit(f"handoff_sdc: the evaluated constraints still hold {what}: "
                     f"{text[found.start():].splitlines()[0]}")
    if "create_clock" not in text:
        sys.exit("handoff_sdc: the evaluated constraints define no clock")

    title = f"# Functional constraints of the routed block, evaluated from {source}\n"
    Path(integration).write_text(title + text)

    # The timing views are written without the port drivers, since the model
    # would otherwise count the driver of the clock port into every arc.
    drivers = [line for line in kept if line.startswith("set_driving_cell")]
    if not drivers:
        sys.exit("handoff_sdc: no set_driving_cell line to leave out of the timing views' constraints")
    without = [line for line in kept if not line.startswith("set_driving_cell")]
    Path(liberty).write_text(title.replace("Functional", "Timing view") + "\n".join(without) + "\n")
    print(f"handoff_sdc: {integration}, and {liberty} without {len(drivers)} set_driving_cell lines")


if __name__ == "__main__":
    main()
