#!/usr/bin/env python3
"""Counts the SLVT share of the standard cells in a gate-level netlist."""

import argparse
import re
import sys

import netlist

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, as a fraction")
    arguments = parser.parse_args()

    counts = {}
    try:
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        for name, (cell, _) in design.instances.items():
            kind = design.cells[cell]["kind"]
            if kind in ("macro", "physical"):
                continue
            match = VT_SUFFIX.search(cell)
            if not match:
                raise netlist.NetlistError(f"{name}: cell {cell} has no threshold flavour in its name")
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        total = sum(counts.values())
        if total == 0:
            raise netlist.NetlistError("no standard cells")
    except (netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL  SLVT share: {error}")
        return 1

    share = counts.get("SL", 0) / total
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT share: {100 * share:.1f}% of {total} standard cells ({flavours}; "
          f"limit {100 * arguments.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
