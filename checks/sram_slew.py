#!/usr/bin/env python3
"""Slew at the SRAM address and mask pins of a placed or routed DEF at the slow corner."""

import argparse
import os
import shlex
from pathlib import Path

from common import CheckError, execute, run, verdict

CHECK = "SRAM pin slew"
SCRIPT = Path(__file__).with_name("clock_skew.tcl")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, required=True, metavar=("NAME", "LIBERTY", "RULES"),
                        help="corner name, its Liberty files (separated by spaces) and its extraction rules")
    parser.add_argument("--estimate", required=True, help="wire RC for a DEF without wires")
    parser.add_argument("--pins", nargs="+", required=True, help="pin patterns to judge")
    parser.add_argument("--limit", type=float, required=True, help="largest slew in ns")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of the timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    corner, liberty, rules = options.corner
    for path in [options.def_file, options.sdc, options.estimate, rules] + options.lef + liberty.split():
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    environment = dict(os.environ, LEFS=" ".join(options.lef), LIBERTY=liberty, DEF=options.def_file,
                       SDC=options.sdc, CORNER=corner, RC_RULES=rules, RC_ESTIMATE=options.estimate,
                       WORK=str(work), SLEW_PINS=" ".join(options.pins))
    log_path = work / f"sram_slew_{corner}.log"
    command = shlex.split(options.timer) + [str(SCRIPT)]
    code = execute(command, log_path, options.timeout, f"the timer at the {corner} corner", environment)
    lines = log_path.read_text(errors="replace").splitlines()
    if code != 0 or "CLOCK SKEW DONE" not in lines:
        raise CheckError(f"the {corner} corner ended with code {code} before its last line, see {log_path}")

    slews = {}
    for line in lines:
        if line.startswith("PIN SLEW "):
            fields = line.split()
            if len(fields) != 4:
                raise CheckError(f"unparsed line in {log_path}: {line}")
            slews[fields[2]] = float(fields[3])
    if not slews:
        raise CheckError(f"no pin matches {' '.join(options.pins)}")
    worst = max(slews, key=slews.get)
    over = sorted(pin for pin, slew in slews.items() if slew > options.limit)
    summary = (f"{corner}: {len(slews)} pins, worst {slews[worst]:.3f} ns at {worst}, "
               f"{len(over)} over {options.limit:g} ns" + (f" (first {over[0]})" if over else ""))
    return verdict(CHECK, not over, summary)


if __name__ == "__main__":
    run(CHECK, main)
