#!/usr/bin/env python3
"""New wiring of the touched nets, put into the patched DEF alone."""

import re
import sys


def net_entries(path):
    """Lines before the NETS section, its entries by net, and the lines after."""
    head, entries, order, tail = [], {}, [], []
    part = head
    current = None
    for line in open(path):
        stripped = line.strip()
        if part is head and re.match(r"NETS \d+ ;", stripped):
            part = entries
            continue
        if part is entries:
            if stripped == "END NETS":
                part = tail
                tail.append(line)
                continue
            if current is None:
                match = re.match(r"- (\S+)", stripped)
                if not match:
                    sys.exit(f"eco_splice: {path}: unread line in NETS: {stripped}")
                current = match.group(1)
                entries[current] = []
                order.append(current)
            entries[current].append(line)
            if stripped.endswith(";"):
                current = None
            continue
        part.append(line)
    if part is not tail:
        sys.exit(f"eco_splice: {path}: no whole NETS section")
    return head, entries, order, tail


def pins(lines):
    text = " ".join(lines).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_splice.py PATCHED.def ROUTED.def TOUCHED.txt OUTPUT.def")
    patched, routed, touched_path, output = sys.argv[1:]
    touched = [line.strip() for line in open(touched_path) if line.strip()]
    head, entries, order, tail = net_entries(patched)
    _, routed_entries, _, _ = net_entries(routed)

    faults = []
    for name in touched:
        if name not in entries:
            faults.append(f"{name} is not in the patched DEF")
        elif name not in routed_entries:
            faults.append(f"{name} was not routed")
        elif pins(routed_entries[name]) != pins(entries[name]):
            faults.append(f"{name} has other pins after routing")
        elif len(pins(entries[name])) > 1 and not any("ROUTED" in line for line in routed_entries[name]):
            faults.append(f"{name} has no wires")
        else:
            entries[name] = routed_entries[name]
    if faults:
        for fault in faults:
            print(f"eco_splice: {fault}")
        sys.exit(1)

    with open(output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"eco_splice: {len(touched)} nets take new wires, {len(order) - len(touched)} keep the base's")


if __name__ == "__main__":
    main()
