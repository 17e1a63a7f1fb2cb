#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist in simulation."""

import argparse
import os
import re
import sys

import liberty_cells
import netlist
import simulation

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
COMPARED_BITS = 256      # bits compared at each scan output after its chain has filled
TIME_LIMIT_S = 600


class CheckError(Exception):
    pass


def flop_inverts(design, instance):
    """The scan flop's output pin and whether it gives the scan input inverted."""
    pin, low = design.flop_output(instance, {SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: 0})
    _, high = design.flop_output(instance, {SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: 1})
    if low == high:
        raise CheckError(f"{instance}: the scan input does not reach the output")
    return pin, high == 0


def trace_chains(design, count, spare_prefix):
    chains = []
    chained = set()
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if design.ports.get("scan_in", ("", []))[0] != "input" or port not in design.drivers:
            raise CheckError(f"no input port {port}")
        net = port
        inversions = 0
        flops = []
        while True:
            sinks = design.sinks(net)
            stages = [(load, invs) for load, _, invs in sinks
                      if load[0] != "PORT" and design.kind(load[0]) == "flop" and load[1] == SCAN_IN_PIN]
            ends = [(load, invs) for load, _, invs in sinks if load[0] == "PORT" and load[1] == f"scan_out[{chain}]"]
            others = [load for load, _, _ in sinks if load[0] == "PORT" and load[1].startswith("scan_out")
                      and load[1] != f"scan_out[{chain}]"]
            if others:
                raise CheckError(f"chain {chain} reaches {others[0][1]}")
            if len(stages) + len(ends) != 1:
                where = flops[-1] if flops else port
                raise CheckError(f"chain {chain} forks or stops after {where} "
                                 f"({len(stages)} scan inputs, {len(ends)} scan outputs)")
            if ends:
                inversions += ends[0][1]
                break
            (instance, _, _), invs = stages[0]
            if instance in chained:
                raise CheckError(f"{instance} is in two chains or twice in chain {chain}")
            if instance.startswith(spare_prefix):
                raise CheckError(f"chain {chain} holds the spare flop {instance}")
            chained.add(instance)
            flops.append(instance)
            output, inverts = flop_inverts(design, instance)
            inversions += invs + inverts
            net = design.net(instance, output)
            if net is None:
                raise CheckError(f"{instance}/{output} is not connected")
        chains.append({"length": len(flops), "inverted": inversions % 2, "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None})
    flops = [name for name in design.instances if design.kind(name) == "flop" and not name.startswith(spare_prefix)]
    missing = [name for name in flops if name not in chained]
    return chains, len(flops), missing


def read_chain_report(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["chain", "length"]:
        raise CheckError(f"{path} has no chain table")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"unread line in {path}: {line}")
        rows[int(words[0])] = (int(words[1]), words[2].replace("\\", ""), words[3].replace("\\", ""))
    return rows


def write_bench(path, design, chains):
    length = max(chain["length"] for chain in chains)
    cycles = length + COMPARED_BITS
    connections = []
    for port, (direction, bits) in sorted(design.ports.items()):
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    text = f"""`timescale 1ns/1ps
module check_bench;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  {design.top} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  // PATTERN
  // A 32-bit xorshift per chain gives each chain its own bit stream.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
      for (int k = 0; k < CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][k] = state[0];
      end
      scan_in[c] = pattern[c][0];
    end
  end

  // SHIFT AND COMPARE
  // The bit driven before edge e leaves the chain's last flop after edge e + length - 1.
  initial begin
    int errors;
    for (int e = 0; e < CYCLES - 1; e++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        bit_index = e - LENGTH[c] + 1;
        if (bit_index >= 0) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][bit_index] ^ INVERTED[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", c, e, scan_out[c],
                       pattern[c][bit_index] ^ INVERTED[c]);
          end
        end
        scan_in[c] = pattern[c][e + 1];
      end
    end
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", c, LENGTH[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] == 0)
        errors++;
    end
    if (errors != 0)
      $error("SCAN SHIFT FAIL: %0d chains", errors);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="pin table of the cells")
    parser.add_argument("--models", required=True, help="simulation models of the cells")
    parser.add_argument("--macro-model", action="append", default=[], help="macro model source (repeat)")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--chain-report", help="the layout's chain table, compared with the trace")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, whose flops join no chain")
    parser.add_argument("--simulator", required=True, help="command that takes a file list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.spare_prefix:
            raise CheckError("the spare prefix is empty")
        os.makedirs(arguments.out, exist_ok=True)
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        chains, flop_count, missing = trace_chains(design, arguments.chains, arguments.spare_prefix)
        if missing:
            raise CheckError(f"{len(missing)} of {flop_count} flops are in no chain, such as {missing[0]}")
        if arguments.chain_report:
            described = read_chain_report(arguments.chain_report)
            if sorted(described) != list(range(arguments.chains)):
                raise CheckError(f"{arguments.chain_report} lists chains {sorted(described)}")
            for index, chain in enumerate(chains):
                expected = described[index]
                if (chain["length"], chain["first"], chain["last"]) != expected:
                    raise CheckError(f"chain {index} traces as {chain['length']} flops from {chain['first']} "
                                     f"to {chain['last']}, the layout lists {expected[0]} from {expected[1]} "
                                     f"to {expected[2]}")
        with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
            handle.write("chain\tlength\tinverted\tfirst\tlast\n")
            for index, chain in enumerate(chains):
                handle.write(f"{index}\t{chain['length']}\t{chain['inverted']}\t{chain['first']}\t{chain['last']}\n")

        bench = os.path.join(arguments.out, "scan_bench.sv")
        write_bench(bench, design, chains)
        file_list = os.path.join(arguments.out, "files.f")
        simulation.write_file_list(file_list, arguments.macro_model + [arguments.models, arguments.netlist, bench])
        code, log, seconds = simulation.run(arguments.simulator, file_list, os.path.join(arguments.out, "sim.log"),
                                            TIME_LIMIT_S)
        summaries = re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches$", log, re.M)
        for line in re.findall(r"^chain \d+: after edge .*$", log, re.M)[:12]:
            print(f"INFO  {line}")
        failed = [int(chain) for chain, _, compared, wrong in summaries if int(wrong) or not int(compared)]
        if code != 0 or "SCAN SHIFT PASS" not in log or len(summaries) != arguments.chains or failed:
            reason = f"chains {failed} do not return the pattern" if failed else \
                f"the simulation ended with code {code} and no verdict (see {arguments.out}/sim.log)"
            raise CheckError(reason)
    except (CheckError, netlist.NetlistError, simulation.SimulationError, liberty_cells.LibertyError,
            OSError, ValueError) as error:
        print(f"FAIL  scan shift: {error}")
        return 1

    lengths = [chain["length"] for chain in chains]
    compared = sum(int(row[2]) for row in summaries)
    inverted = sum(chain["inverted"] for chain in chains)
    print(f"PASS  scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops return the pattern "
          f"after exactly their length ({inverted} inverted, {compared} bits compared, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
