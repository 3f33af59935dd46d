#!/usr/bin/env python3
"""Proof that every layer's reach follows its lane station out of reset and after each access."""

import argparse
import re
import time
from pathlib import Path

from common import CheckError, execute, run, verdict
from loader_lane import patched

CHECK = "config gate"
HERE = Path(__file__).resolve().parent
TOP = "rmap_config_gate_harness"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, the lane among them")
    parser.add_argument("--variant", help="patch applied to a copy of the RTL first, for a bad case")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the proof")
    parser.add_argument("--depth", type=int, default=12, help="steps of the base case and the induction")
    return parser.parse_args()


def job(folder, files, depth):
    """A prove job for the formal tool."""
    # The proof is k-induction with an SMT solver. PDR, as in the loader lane
    # proof, does not find the adder relation between reach and station
    # within ten minutes.
    lines = ["[options]", "mode prove", "multiclock on", f"depth {depth}", "", "[engines]", "smtbmc yices", "",
             "[script]", f"read_slang --top {TOP} {' '.join(str(name) for name in files)}", f"hierarchy -top {TOP}",
             "proc", "memory_map", "cutpoint -blackbox", "flatten", "opt_clean", ""]
    path = folder / f"{TOP}.sby"
    path.write_text("\n".join(lines))
    return path


def main():
    options = arguments()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = HERE / "formal_cells.sv"
    harness = HERE / "config_gate_harness.sv"
    for path in options.rtl + [cells, harness] + ([options.variant] if options.variant else []):
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    if not any(Path(source).stem == "rmap_lane" for source in options.rtl):
        raise CheckError("no rmap_lane.sv among the RTL sources")

    design = patched(options.rtl, options.variant, work / "design")
    path = job(work, [cells] + design + [harness], options.depth)

    # Proof
    folder = path.with_suffix("")
    log = path.with_suffix(".log")
    start = time.time()
    execute(["sby", "-f", "-d", str(folder), str(path)], log, options.timeout, "the proof")
    seconds = time.time() - start
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    text = log.read_text(errors="replace")
    failures = re.findall(r"failed assertion (\S+) at .* step (\d+)", text)

    # An induction that fails without a failing base case decides nothing.
    if status not in ("PASS", "FAIL") or (status == "FAIL" and not failures):
        raise CheckError(f"the proof ended {status} without a trace, see {log}")

    design_name = f"variant {Path(options.variant).name}" if options.variant else "design"
    if status == "PASS":
        return verdict(CHECK, True, f"{design_name}: the reach of all 8 layers equals beam_half plus the layer's "
                                    f"bin_width from the second edge after a reset and once a station access has passed, "
                                    f"and the gate is closed while no access passes, proved in {seconds:.0f} s")
    names = set()
    for name, _ in failures:
        match = re.search(r"g_layer\[(\d)\]\.reach_current", name)
        names.add(f"reach_current of layer {match.group(1)}" if match else name.split(".")[-1])
    step = min(int(step) for _, step in failures)
    return verdict(CHECK, False, f"{design_name}: {', '.join(sorted(names))} fails at step {step}, "
                                 f"see {folder / 'engine_0'}")


if __name__ == "__main__":
    run(CHECK, main)
