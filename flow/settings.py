"""Layout settings from flow/settings.mk, with the environment taking precedence."""

import os
import re
from pathlib import Path

SETTINGS_FILE = Path(__file__).with_name("settings.mk")


def load(path=SETTINGS_FILE, environment=True):
    values = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    if environment:
        for name in values:
            if name in os.environ:
                values[name] = os.environ[name]
    return values


def number(values, name):
    return float(values[name])
