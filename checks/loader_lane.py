#!/usr/bin/env python3
"""Proof that a variant of the table loader's lane field changes nothing that the design shows."""

import argparse
import re
import shutil
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from common import CheckError, execute, run, verdict

CHECK = "loader lane"
HERE = Path(__file__).resolve().parent
LOADER = "rmap_table_loader"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, the loader among them")
    parser.add_argument("--variant", required=True, help="patch that makes the variant loader")
    parser.add_argument("--design-patch", help="patch applied to the design of the lemma, for a bad case")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    return parser.parse_args()


def patched(sources, patch, folder):
    """Copies of the sources with a patch applied, under folder."""
    if folder.exists():
        shutil.rmtree(folder)
    # Every source goes to rtl/ under the folder, as the patches name them, so
    # that a revision's patched copy of the RTL takes the same patch.
    copies = []
    for source in sources:
        copy = folder / "rtl" / Path(source).name
        if copy.exists():
            raise CheckError(f"two sources named {copy.name}")
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(copy.resolve())
    if patch:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies


def job(folder, top, files, extra):
    """A prove job for the formal tool, whose script flattens the design."""
    lines = ["[options]", "mode prove", "multiclock on", "", "[engines]", "abc pdr", "", "[script]",
             f"read_slang --top {top} {' '.join(str(name) for name in files)}", f"hierarchy -top {top}",
             "proc", "memory_map"] + extra + ["flatten", "opt_clean", ""]
    path = folder / f"{top}.sby"
    path.write_text("\n".join(lines))
    return path


def prove(path, timeout):
    """Runs one job and returns (status, step of the failed assertion, seconds, log)."""
    folder = path.with_suffix("")
    log = path.with_suffix(".log")
    start = time.time()
    execute(["sby", "-f", "-d", str(folder), str(path)], log, timeout, f"the proof {path.name}")
    seconds = time.time() - start
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    step = None
    match = re.search(r"failed assertion .* step (\d+)", log.read_text(errors="replace"))
    if match:
        step = int(match.group(1))
    return status, step, seconds, log


def main():
    options = arguments()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = HERE / "formal_cells.sv"
    for path in options.rtl + [cells, options.variant] + ([options.design_patch] if options.design_patch else []):
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    loaders = [source for source in options.rtl if Path(source).stem == LOADER]
    if len(loaders) != 1:
        raise CheckError(f"no {LOADER}.sv among the RTL sources")

    # Lemma on the whole design, with the ring bridge's levels and held fields
    # cut free, so that the ring clock drops out
    design = patched(options.rtl, options.design_patch, work / "design")
    cut = ["cutpoint w:dut.ring_request_* w:dut.ring_confirm_level w:dut.ring_framing_level "
           "w:dut.ring_refused_level", "cutpoint -blackbox"]
    lemma = job(work, "rmap_loader_lane_lemma", [cells] + design + [HERE / "loader_lane_lemma.sv"], cut)

    # Equivalence of the loader and control station pair, against the same pair
    # with the variant loader, both from a start of zeros
    variant_copy = patched(loaders, options.variant, work / "variant")[0]
    variant_text = variant_copy.read_text()
    renamed, count = re.subn(rf"^module {LOADER}\b", f"module {LOADER}_variant", variant_text, flags=re.M)
    if count != 1:
        raise CheckError(f"no module {LOADER} in {variant_copy}")
    variant_file = work / f"{LOADER}_variant.sv"
    variant_file.write_text(renamed)
    pair = [Path(source).resolve() for source in options.rtl
            if Path(source).stem in ("rmap_pkg", "rmap_clock_gate", "rmap_sync", "rmap_reset_sync",
                                     "rmap_core_reset", "rmap_control_station", LOADER)]
    miter = job(work, "rmap_loader_lane_miter", [cells] + pair + [variant_file.resolve(),
                                                                  HERE / "loader_lane_miter.sv"],
                ["setundef -zero -init"])

    with ThreadPoolExecutor(max_workers=2) as pool:
        lemma_run = pool.submit(prove, lemma, options.timeout)
        miter_run = pool.submit(prove, miter, options.timeout)
        lemma_result = lemma_run.result()
        miter_result = miter_run.result()

    # A proof that neither passed nor found a failing trace decides nothing
    for (status, step, _, log), name in ((lemma_result, "lemma"), (miter_result, "equivalence")):
        if status not in ("PASS", "FAIL") or (status == "FAIL" and step is None):
            raise CheckError(f"the {name} proof ended {status} without a trace, see {log}")

    parts = []
    status, step, seconds, log = lemma_result
    if status == "PASS":
        parts.append(f"lemma proved in {seconds:.0f} s (the lane field on the loader's input holds while it reads)")
    else:
        parts.append(f"lemma fails at step {step}, see {log}")
    status, step, seconds, log = miter_result
    if status == "PASS":
        parts.append(f"variant {Path(options.variant).name} proved equal at every output of the loader and "
                     f"control station in {seconds:.0f} s")
    else:
        parts.append(f"variant {Path(options.variant).name} differs at step {step}, see {log}")
    passed = lemma_result[0] == "PASS" and miter_result[0] == "PASS"
    return verdict(CHECK, passed, "; ".join(parts))


if __name__ == "__main__":
    run(CHECK, main)
