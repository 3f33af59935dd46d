#!/usr/bin/env python3
"""Clock insertion delay and skew of a placed or routed DEF at the slow and fast corners."""

import argparse
import os
import re
import shlex
from pathlib import Path

from common import CheckError, execute, run, verdict

CHECK = "clock skew"
SCRIPT = Path(__file__).with_name("clock_skew.tcl")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "RULES"),
                        help="corner name, its Liberty files (separated by spaces) and its extraction rules")
    parser.add_argument("--estimate", required=True, help="wire RC for a DEF without wires")
    parser.add_argument("--limit", nargs=3, action="append", required=True, metavar=("CLOCK", "SKEW", "INSERTION"),
                        help="largest skew and insertion delay of a clock, in ns")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of the timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    return parser.parse_args()


def read_report(lines):
    """Per clock: rising-edge latency and its spread, worst setup and hold skew."""
    figures = {}
    clock = edge = None
    for line in lines:
        match = re.match(r"^Clock (\S+)$", line.strip())
        if match:
            clock = match.group(1)
            edge = None
            figures.setdefault(clock, {})
            continue
        if line.strip() in ("rise -> rise", "fall -> fall"):
            edge = line.split()[0]
            continue
        if clock is None:
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$", line)
        if match and edge == "rise":
            figures[clock]["insertion"] = float(match.group(2))
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+skew$", line)
        if match and edge == "rise":
            figures[clock]["spread"] = float(match.group(1))
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(setup|hold) skew$", line)
        if match:
            figures[clock][match.group(2)] = float(match.group(1))
    return figures


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [options.def_file, options.sdc, options.estimate] + options.lef:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    limits = {}
    for clock, skew, insertion in options.limit:
        limits[clock] = (float(skew), float(insertion))

    results = {}
    parasitics = set()
    for corner, liberty, rules in options.corner:
        for path in liberty.split() + [rules]:
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        environment = dict(os.environ, LEFS=" ".join(options.lef), LIBERTY=liberty, DEF=options.def_file,
                           SDC=options.sdc, CORNER=corner, RC_RULES=rules, RC_ESTIMATE=options.estimate,
                           WORK=str(work))
        log_path = work / f"clock_skew_{corner}.log"
        command = shlex.split(options.timer) + [str(SCRIPT)]
        code = execute(command, log_path, options.timeout, f"the timer at the {corner} corner", environment)
        lines = log_path.read_text(errors="replace").splitlines()
        if code != 0 or "CLOCK SKEW DONE" not in lines:
            raise CheckError(f"the {corner} corner ended with code {code} before its last line, see {log_path}")
        parasitics.update(line.split()[1] for line in lines if line.startswith("PARASITICS "))
        figures = read_report(lines)
        for clock in limits:
            missing = {"insertion", "spread", "setup", "hold"} - set(figures.get(clock, {}))
            if missing:
                raise CheckError(f"no {', '.join(sorted(missing))} of {clock} in {log_path}")
        results[corner] = figures

    # Skew is the spread of the rising-edge arrival over the registers and SRAM
    # clock pins. The clock gates sit above their registers on purpose, so the
    # worst launch-to-capture skew, which counts them, is printed but not held.
    parts = []
    failures = 0
    for corner, figures in results.items():
        texts = []
        for clock, (skew_limit, insertion_limit) in limits.items():
            clock_figures = figures[clock]
            skew = clock_figures["spread"]
            insertion = clock_figures["insertion"]
            path = max(abs(clock_figures["setup"]), abs(clock_figures["hold"]))
            over = []
            if skew > skew_limit:
                over.append(f"skew over {skew_limit:g}")
            if insertion > insertion_limit:
                over.append(f"insertion over {insertion_limit:g}")
            failures += len(over)
            texts.append(f"{clock} insertion {insertion:.3f} ns, skew {skew:.3f} ns, worst path {path:.3f} ns"
                         + (f" ({' and '.join(over)})" if over else ""))
        parts.append(f"{corner}: " + ", ".join(texts))
    sources = {"extracted": "extracted from the wires", "estimated": "estimated from placement"}
    if not parasitics or not parasitics <= set(sources):
        raise CheckError("the timer did not say how it found the parasitics")
    summary = "; ".join(parts) + "; parasitics " + " and ".join(sources[name] for name in sorted(parasitics))
    return verdict(CHECK, failures == 0, summary)


if __name__ == "__main__":
    run(CHECK, main)
