#!/usr/bin/env python3
"""Structural targets of a gate-level netlist: gated unit state, and a decision made in one cycle."""

import argparse
import re
import sys

import netlist


class CheckError(Exception):
    pass


def register_name(instance):
    """The RTL name of a register instance, without the suffix that synthesis adds."""
    return instance.split("$", 1)[0]


def glob(text):
    return "".join(".*" if char == "*" else re.escape(char) for char in text)


def pattern(text):
    return re.compile(glob(text) + r"(\[\d+\])?$")


def clock_source(design, instance):
    pins = design.cells[design.cell_of(instance)]["pins"]
    clock = design.cells[design.cell_of(instance)].get("clock")
    if not clock or clock not in pins:
        raise CheckError(f"{instance} has no plain clock pin")
    driver, _, _ = design.source(design.net(instance, clock))
    return driver


def check_gating(design, arguments):
    units = re.compile(glob(arguments.units) + r"(?=\.)")
    free = pattern(arguments.free)
    per_unit = {}
    for instance in design.instances:
        if design.kind(instance) != "flop":
            continue
        name = register_name(instance)
        match = units.match(name)
        if not match:
            continue
        unit = match.group(0)
        if free.match(name[len(unit) + 1:]):
            continue
        driver = clock_source(design, instance)
        gated = driver is not None and driver[0] not in ("PORT", "CONST", "ASSIGN") \
            and design.kind(driver[0]) == "clock_gate" and driver[0].startswith(unit + ".")
        counts = per_unit.setdefault(unit, [0, 0, None])
        counts[0 if gated else 1] += 1
        if not gated and counts[2] is None:
            counts[2] = instance
    if not per_unit:
        raise CheckError(f"no register in a unit matching {arguments.units}")
    if arguments.count and len(per_unit) != arguments.count:
        raise CheckError(f"{len(per_unit)} units match {arguments.units}, expected {arguments.count}")
    ungated = {unit: counts for unit, counts in per_unit.items() if counts[1]}
    gated = sum(counts[0] for counts in per_unit.values())
    if ungated:
        unit, counts = sorted(ungated.items())[0]
        return False, (f"{len(ungated)} of {len(per_unit)} units have registers outside their own clock gate, "
                       f"such as {counts[2]} ({sum(c[1] for c in ungated.values())} registers)")
    return True, f"all {gated} state registers of {len(per_unit)} units sit behind their unit's clock gate"


def check_one_cycle(design, arguments):
    decision = pattern(arguments.decision)
    targets = [instance for instance in design.instances
               if design.kind(instance) == "flop" and decision.match(register_name(instance))]
    if len(targets) != 1:
        raise CheckError(f"{len(targets)} registers match {arguments.decision}")
    target = targets[0]
    cell = design.cells[design.cell_of(target)]
    data_pins = [pin for pin, direction in cell["pins"].items() if direction == "input" and pin != cell.get("clock")]

    # Walks back from the data pins through logic alone, up to registers,
    # ports and macros.
    reached = set()
    seen = set()
    frontier = [design.net(target, pin) for pin in data_pins]
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = design.driver(net)
        if driver is None or driver[0] in ("PORT", "CONST"):
            continue
        if driver[0] == "ASSIGN":
            frontier.append(driver[1])
            continue
        kind = design.kind(driver[0])
        if kind in ("flop", "latch", "macro", "clock_gate"):
            reached.add(register_name(driver[0]))
            continue
        for pin, direction in design.cells[design.cell_of(driver[0])]["pins"].items():
            if direction == "input":
                frontier.append(design.net(driver[0], pin))

    figures = []
    missing = []
    for group in arguments.sources:
        name, expected = group.rsplit("=", 1)
        found = [register for register in reached if pattern(name).match(register)]
        figures.append(f"{len(found)} of {expected} {name}")
        if len(found) != int(expected):
            missing.append(f"{name} ({len(found)} of {expected})")
    if missing:
        return False, f"{register_name(target)} does not read {', '.join(missing)} through logic alone"
    return True, f"{register_name(target)} reads {', '.join(figures)} through logic alone"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--label", required=True, help="name of the target in the verdict line")
    commands = parser.add_subparsers(dest="command", required=True)
    gating = commands.add_parser("gating", help="every register of the matching units behind the unit's clock gate")
    gating.add_argument("--units", required=True, help="unit instance pattern, * matches anything")
    gating.add_argument("--free", required=True, help="register name pattern that may run ungated")
    gating.add_argument("--count", type=int, default=0, help="number of units expected")
    one_cycle = commands.add_parser("one-cycle", help="a register's next state reads the given registers through logic")
    one_cycle.add_argument("--decision", required=True, help="the deciding register")
    one_cycle.add_argument("sources", nargs="+", help="PATTERN=COUNT: registers read in the same cycle")
    arguments = parser.parse_args()

    try:
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        if arguments.command == "gating":
            passed, text = check_gating(design, arguments)
        else:
            passed, text = check_one_cycle(design, arguments)
    except (CheckError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL  {arguments.label}: {error}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'}  {arguments.label}: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
