#!/usr/bin/env python3
"""Lists the spare cells of a final DEF for a later metal-only change: instance, cell, place and what
holds each input."""

import argparse
import re
import sys


class ListError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of every spare instance")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark-used", action="store_true",
                        help="add a column that marks each spare whose output drives logic")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise ListError(f"{arguments.layout} lacks its units, components or nets")
    scale = float(units.group(1))

    spares = []
    for statement in components.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match or not match.group(1).startswith(arguments.prefix):
            continue
        place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise ListError(f"spare {match.group(1)} is not placed")
        spares.append((match.group(1), match.group(2), int(place.group(2)) / scale, int(place.group(3)) / scale,
                       place.group(4), place.group(1)))
    if not spares:
        raise ListError(f"no instance named {arguments.prefix}* in {arguments.layout}")

    connections = {}
    used = set()
    for statement in nets.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        for instance, pin in pins:
            if instance.startswith(arguments.prefix):
                connections.setdefault(instance, []).append(f"{pin}={match.group(1)}")
        if not match.group(1).startswith(arguments.prefix):
            used.update(instance for instance, pin in pins
                        if instance.startswith(arguments.prefix) and pin in ("Y", "QN"))

    with open(arguments.out, "w") as handle:
        handle.write(f"# Spare cells of tpf at {arguments.grade} MHz, written by make handoff from the final layout.\n")
        handle.write("# x and y are the cell's lower-left corner in um; every spare is fixed in place.\n")
        handle.write("# Flop clock pins are on the clock tree; open pins are left out of the last column.\n")
        if arguments.mark_used:
            handle.write("# A spare marked used drives logic of a metal-only change.\n")
        handle.write("instance\tcell\tx_um\ty_um\torient\tconnections" + ("\tuse" if arguments.mark_used else "") + "\n")
        for name, cell, x, y, orient, status in sorted(spares, key=lambda spare: spare[0]):
            if status not in ("FIXED", "FIRM"):
                raise ListError(f"spare {name} is {status}, not fixed")
            pins = " ".join(sorted(connections.get(name, []))) or "-"
            use = ("\tused" if name in used else "\tfree") if arguments.mark_used else ""
            handle.write(f"{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{orient}\t{pins}{use}\n")
    print(f"{len(spares)} spare cells listed in {arguments.out}, {len(used)} used")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ListError, OSError) as error:
        print(f"spare list: {error}")
        sys.exit(1)
