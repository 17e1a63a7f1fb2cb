#!/usr/bin/env python3
"""Holds every macro's functional inputs to one collar gate and its read data to none, in a gate-level netlist."""

import argparse
import re
import sys

import netlist

INPUT_PINS = ("addr_in", "ce_in", "we_in", "wd_in")
READ_PIN = "rd_out"
COLLAR_NAME = "u_collar"
COLLAR_CELL = re.compile(r"AOI?22")
COLLAR_PAIRS = (("A1", "A2"), ("B1", "B2"))
SHOWN = 3


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.items = {}

    def add(self, kind, text):
        self.items.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())


def select_register(design, name):
    pattern = re.compile(re.escape(name) + r"(\$.*)?$")
    found = [instance for instance in design.instances if pattern.match(instance)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} registers match the BIST-active register {name}")
    register = found[0]
    pin, value = design.flop_output(register, {"D": 1})
    return register, value == 0


def wrapper_of(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else ""


def check_collar(design, collar, macro, select, select_inverts, findings, figures):
    """Checks one collar's select and data pins; returns nothing, adds findings."""
    cell = design.cell_of(collar)
    if not COLLAR_CELL.match(cell):
        findings.add("collar cell", f"{collar} is a {cell}")
        return
    if not wrapper_of(collar).startswith(wrapper_of(macro)):
        findings.add("foreign collar", f"{collar} drives {macro}")
    functional = []
    for pair in COLLAR_PAIRS:
        sources = {pin: design.source(design.net(collar, pin)) for pin in pair}
        selects = [pin for pin, (driver, _, _) in sources.items() if driver and driver[0] == select]
        if len(selects) != 1:
            findings.add("select", f"{collar} pair {'/'.join(pair)} has {len(selects)} inputs from the BIST-active register")
            return
        select_pin = selects[0]
        data_pin = pair[1] if select_pin == pair[0] else pair[0]
        # The functional pair is the one opened by the BIST-active bit's complement.
        inversions = sources[select_pin][2]
        if (inversions % 2 == 1) != select_inverts:
            functional.append((data_pin, sources[data_pin]))
    if len(functional) != 1:
        findings.add("select", f"{collar} has {len(functional)} pairs opened in functional mode")
        return
    data_pin, (driver, repeaters, inversions) = functional[0]
    if driver is None:
        findings.add("functional input", f"{collar}/{data_pin} is not driven")
    elif driver[0] in ("PORT", "CONST"):
        findings.add("functional input", f"{collar}/{data_pin} comes from {driver[0].lower()} {driver[1]}")
    elif COLLAR_NAME in driver[0]:
        findings.add("second collar", f"{collar}/{data_pin} comes from the collar {driver[0]}")
    elif driver[0] == select:
        findings.add("functional input", f"{collar}/{data_pin} comes from the BIST-active register")
    elif inversions % 2 and cell.startswith("AOI"):
        # An odd number of inverters in front of an inverting collar means one serves
        # the collar's inverted data input, a second gate on the functional path. In
        # front of a non-inverting collar such an inverter is the functional logic's own.
        findings.add("inverter before collar", f"{collar}/{data_pin} is fed by {driver[0]} "
                                               f"({design.cell_of(driver[0])}) through {inversions} inverter(s)")
    elif repeaters:
        figures["repeated inputs"] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--select", required=True, help="the BIST-active register, as the RTL names it")
    parser.add_argument("--macros", type=int, required=True, help="number of macros")
    arguments = parser.parse_args()

    findings = Findings()
    figures = {"inputs": 0, "read bits": 0, "repeated inputs": 0, "buffered outputs": 0, "read repeaters": 0}
    try:
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        select, select_inverts = select_register(design, arguments.select)
        macros = sorted(name for name in design.instances if design.kind(name) == "macro")
        if len(macros) != arguments.macros:
            raise CheckError(f"{len(macros)} macros, expected {arguments.macros}")

        # INPUT PINS
        for macro in macros:
            pins = design.instances[macro][1]
            for pin in INPUT_PINS + (READ_PIN,):
                if not pins.get(pin):
                    raise CheckError(f"{macro}/{pin} is not connected")
            for pin in INPUT_PINS:
                for position in range(len(pins[pin])):
                    figures["inputs"] += 1
                    label = f"{macro}/{pin}[{position}]"
                    driver, repeaters, inversions = design.source(design.net(macro, pin, position))
                    if driver is None or driver[0] in ("PORT", "CONST") or COLLAR_NAME not in driver[0]:
                        findings.add("no collar", f"{label} is driven by {driver[0] if driver else 'nothing'}")
                        continue
                    if inversions % 2:
                        findings.add("inverter after collar", f"{label} takes {driver[0]} through {inversions} inverter(s)")
                    elif repeaters:
                        figures["buffered outputs"] += 1
                    check_collar(design, driver[0], macro, select, select_inverts, findings, figures)

        # READ DATA
        for macro in macros:
            for position in range(len(design.instances[macro][1][READ_PIN])):
                figures["read bits"] += 1
                label = f"{macro}/{READ_PIN}[{position}]"
                for (load, *rest), repeaters, _ in design.sinks(design.net(macro, READ_PIN, position)):
                    figures["read repeaters"] = max(figures["read repeaters"], repeaters)
                    if load == "PORT":
                        continue
                    if COLLAR_NAME in load:
                        findings.add("collar on read data", f"{label} reaches the collar {load}")
                        continue
                    cell = design.cells[design.cell_of(load)]
                    for pin, direction in cell["pins"].items():
                        if direction != "input" or pin == rest[0]:
                            continue
                        driver, _, _ = design.source(design.net(load, pin))
                        if driver and driver[0] == select:
                            findings.add("select on read data", f"{label} reaches {load}, which the BIST-active "
                                                                f"register selects on {pin}")
    except (CheckError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  collars: {error}")
        return 1

    for kind, texts in sorted(findings.items.items()):
        for text in texts[:SHOWN]:
            print(f"INFO  {kind}: {text}")
        if len(texts) > SHOWN:
            print(f"INFO  {kind}: {len(texts) - SHOWN} more")
    print(f"INFO  {figures['buffered outputs']} collar outputs and {figures['repeated inputs']} functional collar "
          f"inputs pass repair buffers or inverter pairs; read data passes at most {figures['read repeaters']} "
          f"repeaters to a load")
    summary = (f"{figures['inputs']} inputs and {figures['read bits']} read bits of {len(macros)} macros")
    if findings.count():
        counts = ", ".join(f"{len(texts)} {kind}" for kind, texts in sorted(findings.items.items()))
        print(f"FAIL  collars: {summary}: {counts}")
        return 1
    print(f"PASS  collars: {summary}: one collar gate on every functional input, none on read data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
