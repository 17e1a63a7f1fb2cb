#!/usr/bin/env python3
"""Holds every macro's functional inputs to one collar gate, its read data to none and its clock pin to one clock
gate opened by its own chip enable or by a gate select that follows it in BIST, in a gate-level netlist."""

import argparse
import re
import sys

import netlist

INPUT_PINS = ("addr_in", "ce_in", "we_in", "wd_in")
READ_PIN = "rd_out"
CLOCK_PIN = "clk"
ENABLE_PIN = "ce_in"
COLLAR_NAME = "u_collar"
GATE_SELECT_NAME = "u_gate_select"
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


def opened_pairs(design, gate, select, select_inverts):
    """Splits an AO22 or AOI22 select into its data input opened in functional mode and the one opened in BIST.
    Returns ((pin, source), (pin, source)) and None, or None and what is wrong."""
    functional = []
    bist = []
    for pair in COLLAR_PAIRS:
        sources = {pin: design.source(design.net(gate, pin)) for pin in pair}
        selects = [pin for pin, (driver, _, _) in sources.items() if driver and driver[0] == select]
        if len(selects) != 1:
            return None, f"pair {'/'.join(pair)} has {len(selects)} inputs from the BIST-active register"
        select_pin = selects[0]
        data_pin = pair[1] if select_pin == pair[0] else pair[0]
        # The functional pair is the one opened by the BIST-active bit's complement.
        inversions = sources[select_pin][2]
        if (inversions % 2 == 1) != select_inverts:
            functional.append((data_pin, sources[data_pin]))
        else:
            bist.append((data_pin, sources[data_pin]))
    if len(functional) != 1:
        return None, f"has {len(functional)} pairs opened in functional mode"
    return (functional[0], bist[0]), None


def check_collar(design, collar, macro, select, select_inverts, findings, figures):
    """Checks one collar's select and data pins; returns nothing, adds findings."""
    cell = design.cell_of(collar)
    if not COLLAR_CELL.match(cell):
        findings.add("collar cell", f"{collar} is a {cell}")
        return
    if not wrapper_of(collar).startswith(wrapper_of(macro)):
        findings.add("foreign collar", f"{collar} drives {macro}")
    pairs, problem = opened_pairs(design, collar, select, select_inverts)
    if problem:
        findings.add("select", f"{collar} {problem}")
        return
    data_pin, (driver, repeaters, inversions) = pairs[0]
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


def describe(design, driver):
    if driver is None:
        return "nothing"
    if driver[0] == "PORT":
        return f"the port {driver[1]}"
    if driver[0] == "CONST":
        return f"the constant {driver[1]}"
    return f"{driver[0]} ({design.cell_of(driver[0])})"


def gate_pins(design, gate):
    cell = design.cell_of(gate)
    roles = design.cells[cell].get("roles", {})
    names = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")
    missing = [name for name in names if name not in roles]
    if missing:
        raise CheckError(f"the clock gate cell {cell} of {gate} gives no {', '.join(missing)}")
    return [roles[name] for name in names]


def held_low(design, driver, inversions):
    """True for a constant or tie cell that reaches the pin as 0 through the inverters passed."""
    if driver is None or driver[0] == "PORT":
        return False
    if driver[0] == "CONST":
        level = driver[1][-1]
    else:
        cell = design.cells[design.cell_of(driver[0])]
        if any(direction == "input" for direction in cell["pins"].values()):
            return False
        level = cell["functions"].get(driver[1], "").strip()
    if level not in ("0", "1"):
        return False
    return (int(level) + inversions) % 2 == 0


def check_gate_select(design, macro, label, enable, enable_inversions, select, select_inverts, findings, figures):
    """Checks the gate select whose output reaches a clock gate's enable pin (LABEL); adds findings."""
    selector = enable[0]
    cell = design.cell_of(selector)
    if not COLLAR_CELL.match(cell):
        findings.add("gate select", f"{label} comes from {selector}, a {cell}")
        return
    if wrapper_of(selector) != wrapper_of(macro):
        findings.add("gate select", f"{label} comes from {selector}, outside the wrapper of {macro}")
        return
    pairs, problem = opened_pairs(design, selector, select, select_inverts)
    if problem:
        findings.add("gate select", f"{selector} {problem}")
        return
    (functional_pin, (functional, _, _)), (bist_pin, (bist, _, bist_inversions)) = pairs
    if functional is None or functional[0] in ("PORT", "CONST") or functional[0] == select:
        findings.add("gate select", f"{selector}/{functional_pin} comes from {describe(design, functional)}")
        return

    # BIST side against the chip enable collar
    chip_enable, _, chip_inversions = design.source(design.net(macro, ENABLE_PIN))
    if chip_enable is None or chip_enable[0] in ("PORT", "CONST") or COLLAR_NAME not in chip_enable[0] \
            or not COLLAR_CELL.match(design.cell_of(chip_enable[0])):
        findings.add("gate select", f"{selector} has no collar to follow, {macro}/{ENABLE_PIN} comes from "
                                    f"{describe(design, chip_enable)}")
        return
    collar = chip_enable[0]
    collar_pairs, problem = opened_pairs(design, collar, select, select_inverts)
    if problem:
        findings.add("gate select", f"{selector} has no BIST side to follow, as {collar} {problem}")
        return
    _, (collar_pin, (collar_bist, _, collar_inversions)) = collar_pairs
    if bist != collar_bist:
        findings.add("gate select", f"{selector}/{bist_pin} comes from {describe(design, bist)}, "
                                    f"{collar}/{collar_pin} from {describe(design, collar_bist)}")
        return
    # In BIST both outputs follow the same net, so the gate must see it in the macro's polarity.
    gate_parity = bist_inversions + cell.startswith("AOI") + enable_inversions
    chip_parity = collar_inversions + design.cell_of(collar).startswith("AOI") + chip_inversions
    if (gate_parity - chip_parity) % 2:
        findings.add("inverted enable", f"{label} takes the complement of {macro}/{ENABLE_PIN} in BIST "
                                        f"through {selector}")
        return
    figures["gate selects"] += 1


def check_clock(design, macro, clock, select, select_inverts, findings, figures):
    """Checks the clock gate in front of one macro's clock pin; adds findings."""
    label = f"{macro}/{CLOCK_PIN}"
    driver, repeaters, _ = design.source(design.net(macro, CLOCK_PIN))
    if driver is None or driver[0] in ("PORT", "CONST") or design.kind(driver[0]) != "clock_gate":
        findings.add("ungated clock", f"{label} is driven by {describe(design, driver)} through {repeaters} repeater(s)")
        return
    gate = driver[0]
    figures["gate repeaters"] = max(figures["gate repeaters"], repeaters)
    clock_pin, enable_pin, test_pin = gate_pins(design, gate)

    # Clock input
    driver, repeaters, _ = design.source(design.net(gate, clock_pin))
    if driver and driver[0] not in ("PORT", "CONST") and design.kind(driver[0]) == "clock_gate":
        findings.add("clock gates in series", f"{gate}/{clock_pin} comes from the clock gate {driver[0]}")
    elif driver != ("PORT", clock):
        findings.add("gate clock input", f"{gate}/{clock_pin} is driven by {describe(design, driver)}")
    else:
        figures["tree repeaters"] = max(figures["tree repeaters"], repeaters)

    # Enable
    # A gate may open on the chip enable's own collar or on a gate select in the wrapper.
    enable, _, enable_inversions = design.source(design.net(gate, enable_pin))
    chip_enable, _, chip_inversions = design.source(design.net(macro, ENABLE_PIN))
    if enable is not None and GATE_SELECT_NAME in enable[0]:
        check_gate_select(design, macro, f"{gate}/{enable_pin}", enable, enable_inversions, select, select_inverts,
                          findings, figures)
    elif enable is None or chip_enable is None or enable[0] != chip_enable[0] or COLLAR_NAME not in enable[0]:
        findings.add("foreign enable", f"{gate}/{enable_pin} comes from {describe(design, enable)}, "
                                       f"{macro}/{ENABLE_PIN} from {describe(design, chip_enable)}")
    elif (enable_inversions - chip_inversions) % 2:
        findings.add("inverted enable", f"{gate}/{enable_pin} takes the complement of {macro}/{ENABLE_PIN} "
                                        f"from {enable[0]}")
    else:
        figures["chip enable gates"] += 1

    # Test enable
    driver, _, inversions = design.source(design.net(gate, test_pin))
    if not held_low(design, driver, inversions):
        findings.add("test enable", f"{gate}/{test_pin} is driven by {describe(design, driver)} "
                                    f"through {inversions} inverter(s), not held low")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--select", required=True, help="the BIST-active register, as the RTL names it")
    parser.add_argument("--macros", type=int, required=True, help="number of macros")
    parser.add_argument("--clock", default="clk", help="the clock port")
    arguments = parser.parse_args()

    findings = Findings()
    figures = {"inputs": 0, "read bits": 0, "repeated inputs": 0, "buffered outputs": 0, "read repeaters": 0,
               "clock pins": 0, "gate repeaters": 0, "tree repeaters": 0, "chip enable gates": 0, "gate selects": 0}
    try:
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        select, select_inverts = select_register(design, arguments.select)
        macros = sorted(name for name in design.instances if design.kind(name) == "macro")
        if len(macros) != arguments.macros:
            raise CheckError(f"{len(macros)} macros, expected {arguments.macros}")
        if design.ports.get(arguments.clock, ("",))[0] != "input":
            raise CheckError(f"no clock port {arguments.clock}")

        # INPUT PINS
        for macro in macros:
            pins = design.instances[macro][1]
            for pin in INPUT_PINS + (READ_PIN, CLOCK_PIN):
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

        # CLOCK PINS
        for macro in macros:
            figures["clock pins"] += 1
            check_clock(design, macro, arguments.clock, select, select_inverts, findings, figures)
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
    print(f"INFO  macro clock gates take the clock through at most {figures['tree repeaters']} repeaters and reach "
          f"their macro through at most {figures['gate repeaters']}")
    if figures["gate selects"]:
        # A netlist cannot show that a functional side opens whenever the chip enable does.
        print(f"INFO  the functional side of {figures['gate selects']} gate selects is not proved here to cover the "
              f"chip enable, which the assertion in their wrapper checks in simulation")
    summary = (f"{figures['inputs']} inputs and {figures['read bits']} read bits of {len(macros)} macros")
    if findings.count():
        counts = ", ".join(f"{len(texts)} {kind}" for kind, texts in sorted(findings.items.items()))
        print(f"FAIL  collars: {summary}: {counts}")
        return 1
    print(f"PASS  collars: {summary}: one collar gate on every functional input, none on read data, and "
          f"{figures['clock pins']} clock pins each behind one clock gate, {figures['chip enable gates']} on their "
          f"own chip enable and {figures['gate selects']} on a gate select that follows it in BIST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
