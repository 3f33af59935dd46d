#!/usr/bin/env python3
"""Test pins and enables of every clock gate in the elaborated RTL."""

import argparse
import json
from pathlib import Path

from common import CheckError, execute, run, verdict

CHECK = "clock gates"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the kit cells and macros")
    parser.add_argument("--top", default="rmap")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__sdlclkp_1", help="clock gate cell")
    parser.add_argument("--test-pin", default="SCE")
    parser.add_argument("--enable-pin", default="GATE")
    parser.add_argument("--test-port", default="scan_mode")
    parser.add_argument("--edit", help="Yosys commands applied to the flat design first, for a bad case")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in options.rtl + options.liberty + ([options.edit] if options.edit else []):
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")

    # Elaborate and flatten
    design_json = work / "design.json"
    design_json.unlink(missing_ok=True)
    lines = [f"read_liberty -lib {path}" for path in options.liberty]
    lines += [f"read_slang --top {options.top} --ignore-assertions {' '.join(options.rtl)}",
              f"hierarchy -top {options.top}", "proc", "flatten", "opt_clean"]
    if options.edit:
        lines.append(f"script {Path(options.edit).resolve()}")
    lines += ["opt_clean", f"write_json {design_json}"]
    script = work / "clock_gates.ys"
    script.write_text("\n".join(lines) + "\n")
    log = work / "clock_gates.log"
    code = execute(["yosys", "-q", "-l", str(log), "-s", str(script)], work / "yosys.out", 600, "Yosys")
    if code != 0 or not design_json.is_file():
        raise CheckError(f"Yosys ended with code {code}, see {log}")

    module = json.loads(design_json.read_text())["modules"].get(options.top)
    if module is None:
        raise CheckError(f"no module {options.top} in {design_json}")
    port = module["ports"].get(options.test_port)
    if port is None or port["direction"] != "input":
        raise CheckError(f"{options.top} has no input {options.test_port}")
    test_bits = port["bits"]

    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] == options.cell}
    if not gates:
        raise CheckError(f"no {options.cell} in {options.top}")

    # The test pin must be the test port itself, so that every gate is open in
    # scan and follows its enable alone in functional mode.
    problems = []
    for name, cell in sorted(gates.items()):
        connections = cell["connections"]
        test = connections.get(options.test_pin)
        enable = connections.get(options.enable_pin)
        if test is None or enable is None:
            raise CheckError(f"{name} has no pin {options.test_pin} or {options.enable_pin}")
        if test != test_bits:
            source = f"constant {test[0]}" if isinstance(test[0], str) else "other logic"
            problems.append(f"{name}: {options.test_pin} is {source}, not {options.test_port}")
        if all(isinstance(bit, str) for bit in enable):
            problems.append(f"{name}: {options.enable_pin} is constant {enable[0]}")

    summary = f"{len(gates)} clock gates in {options.top}"
    if problems:
        return verdict(CHECK, False, f"{summary}, of which {len(problems)} wrong: {'; '.join(problems[:4])}")
    return verdict(CHECK, True, f"{summary}, each with {options.test_pin} on {options.test_port} "
                                f"and an enable that is not constant")


if __name__ == "__main__":
    run(CHECK, main)
