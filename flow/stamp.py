#!/usr/bin/env python3
"""Rewrite a stage's stamp only when its inputs have changed."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE.. [-- NAME=VALUE..]")
    arguments = sys.argv[1:]
    stamp = Path(arguments.pop(0))
    files, values = arguments, []
    if "--" in arguments:
        split = arguments.index("--")
        files, values = arguments[:split], arguments[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(Path(name).read_bytes()).digest())
    for value in values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
