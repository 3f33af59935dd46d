#!/usr/bin/env python3
"""Check that a sign-off run's parasitics belong to the views' routed DEF."""

import hashlib
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_parasitics.py FINAL.def PARASITICS CORNER..")
    definition, folder, corners = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    for corner in corners:
        spef = folder / f"{corner}.spef"
        if not spef.is_file():
            sys.exit(f"handoff_parasitics: no {spef}")

    # The run's report records the digest of every file that it judged.
    report = folder.parent / "report.json"
    if not report.is_file():
        sys.exit(f"handoff_parasitics: no sign-off report {report} beside the parasitics")
    inputs = json.loads(report.read_text()).get("inputs", {})
    judged = {digest for name, digest in inputs.items() if name.endswith(".def")}
    digest = hashlib.sha256(definition.read_bytes()).hexdigest()
    if digest not in judged:
        sys.exit(f"handoff_parasitics: the sign-off run of {folder} judged another DEF than {definition}")
    print(f"handoff_parasitics: {folder} belongs to {definition}")


if __name__ == "__main__":
    main()
