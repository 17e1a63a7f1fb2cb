#!/usr/bin/env python3
"""Writes the scan chains of a gate-level netlist, traced from each scan input to its scan output."""

import argparse
import sys

import netlist

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"


class ChainError(Exception):
    pass


def trace(design, chain):
    """Flops of one chain in shift order, each with whether its stored bit is the scan input inverted,
    and whether scan_out gives the scan input inverted."""
    port = f"scan_in[{chain}]"
    if port not in design.drivers:
        raise ChainError(f"no input port {port}")
    net = port
    inversions = 0
    flops = []
    seen = set()
    while True:
        sinks = design.sinks(net)
        stages = [(load[0], invs) for load, _, invs in sinks
                  if load[0] != "PORT" and design.kind(load[0]) == "flop" and load[1] == SCAN_IN_PIN]
        ends = [(load[1], invs) for load, _, invs in sinks if load[0] == "PORT" and load[1].startswith("scan_out")]
        if len(stages) + len(ends) != 1:
            where = flops[-1][0] if flops else port
            raise ChainError(f"chain {chain} forks or stops after {where} "
                             f"({len(stages)} scan inputs, {len(ends)} scan outputs)")
        if ends:
            output, invs = ends[0]
            return flops, output, (inversions + invs) % 2
        instance, invs = stages[0]
        if instance in seen:
            raise ChainError(f"chain {chain} passes {instance} twice")
        seen.add(instance)
        inversions += invs
        flops.append((instance, inversions % 2))
        pin, low = design.flop_output(instance, {SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: 0})
        _, high = design.flop_output(instance, {SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: 1})
        if low == high:
            raise ChainError(f"{instance}: the scan input does not reach {pin}")
        inversions += high == 0
        net = design.net(instance, pin)
        if net is None:
            raise ChainError(f"{instance}/{pin} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, which are on no chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not args.spare_prefix:
            raise ChainError("the spare prefix is empty")
        design = netlist.Netlist(args.netlist, args.cells)
        chains = [trace(design, chain) for chain in range(args.chains)]
        spares = [name for flops, _, _ in chains for name, _ in flops if name.startswith(args.spare_prefix)]
        if spares:
            raise ChainError(f"a chain holds the spare flop {spares[0]}")
        flops = sum(1 for name in design.instances
                    if design.kind(name) == "flop" and not name.startswith(args.spare_prefix))
        chained = sum(len(flops) for flops, _, _ in chains)
        if chained != flops:
            raise ChainError(f"the chains hold {chained} of the {flops} flops that are not spares")
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"FAIL  scan chains: {error}")
        return 1

    lines = [f"# Scan chains of {design.top}, traced in the final netlist by make handoff. A flop's polarity is 1",
             "# where it stores the complement of the bit shifted in at scan_in, and a chain's where scan_out",
             "# gives that complement. Shift is on the rising edge of clk with scan_en at 1.",
             "",
             "chain\tscan_in\tscan_out\tlength\tpolarity"]
    for chain, (flops, output, inverted) in enumerate(chains):
        lines.append(f"{chain}\tscan_in[{chain}]\t{output}\t{len(flops)}\t{inverted}")
    for chain, (flops, output, inverted) in enumerate(chains):
        lines.extend(["", f"chain {chain}", "position\tpolarity\tflop\tcell"])
        for position, (instance, polarity) in enumerate(flops):
            lines.append(f"{position}\t{polarity}\t{instance}\t{design.cell_of(instance)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = [len(flops) for flops, _, _ in chains]
    print(f"PASS  scan chains: {len(chains)} traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
