#!/usr/bin/env python3
"""Compares the nets of two DEFs of one block: which nets are new, which changed their pins, and
which kept their pins but not their wires."""

import argparse
import re
import sys


def nets(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section or not special:
        raise SystemExit(f"{path} has no NETS or SPECIALNETS section")
    found = {}
    for statement in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if match:
            body = match.group(2)
            cut = body.find("+")
            pins = frozenset(re.findall(r"\( (\S+ \S+) \)", body if cut < 0 else body[:cut]))
            found[match.group(1)] = (pins, body if cut < 0 else body[cut:])
    return found, special.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before, special_before = nets(arguments.start)
    after, special_after = nets(arguments.result)
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    pins = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    wires = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1] != after[name][1])
    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.start} against {arguments.result}\n")
        handle.write(f"nets new\t{len(added)}\t{' '.join(added)}\n")
        handle.write(f"nets removed\t{len(removed)}\t{' '.join(removed)}\n")
        handle.write(f"nets with changed pins\t{len(pins)}\t{' '.join(pins)}\n")
        handle.write(f"nets with their pins but new wires\t{len(wires)}\t{' '.join(wires)}\n")
        handle.write(f"special nets unchanged\t{'yes' if special_before == special_after else 'no'}\n")
        handle.write(f"nets rerouted\t{len(added) + len(pins) + len(wires)}\n")
    print(f"nets rerouted {len(added) + len(pins) + len(wires)}: {len(added)} new, {len(pins)} with changed pins, "
          f"{len(wires)} with new wires alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
