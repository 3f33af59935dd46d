#!/usr/bin/env python3
"""Write the design.json of a revision, whose sources and bench are the patched copies."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/ and tb/")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.base).read_text())
    copy = Path(arguments.copy)

    def copied(name):
        if name.startswith(("rtl/", "tb/")):
            return str(copy / name)
        return name

    # Bench settings of the revision replace the base's key by key
    bench = design["bench"]
    overrides = Path("eco") / arguments.revision / "bench.json"
    if overrides.exists():
        bench.update(json.loads(overrides.read_text()))

    design["files"] = [copied(name) for name in design["files"]]
    design["inc"] = [copied(name) for name in design.get("inc") or []]
    bench["files"] = [copied(name) for name in bench["files"]]
    bench["inc"] = [copied(name) for name in bench.get("inc") or []]

    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        sys.exit("missing sources: " + " ".join(missing))

    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
