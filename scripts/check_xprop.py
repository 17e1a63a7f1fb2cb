#!/usr/bin/env python3
"""Resets a gate-level netlist from an unknown state and watches its control outputs for unknown values."""

import argparse
import os
import re
import sys

import netlist
import simulation

TIME_LIMIT_S = 600


class CheckError(Exception):
    pass


def write_bench(path, design, resets, outputs, reset_cycles, known_from, cycles):
    connections = []
    for port, (direction, bits) in sorted(design.ports.items()):
        if port == "clk":
            connections.append(".clk(clk)")
        elif port in resets:
            connections.append(f".{port}(reset_n)")
        elif port in outputs:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    watch = "\n".join(f"  wire {port};" for port in outputs)
    checks = "\n".join(
        f"""      if ($isunknown({port})) begin
        unknown[{index}]++;
        if (unknown[{index}] == 1)
          $display("{port} is unknown in cycle %0d", cycle);
      end""" for index, port in enumerate(outputs))
    summary = "\n".join(
        f'    $display("{port}: unknown in %0d of %0d cycles", unknown[{index}], CYCLES);'
        for index, port in enumerate(outputs))
    text = f"""`timescale 1ns/1ps
module check_bench;
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int KNOWN_FROM = {known_from};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic reset_n = 1'b0;
{watch}
  int unknown [{len(outputs)}];

  {design.top} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  // RESET
  // The resets are low for RESET_CYCLES rising edges. Cycle n is the time
  // after rising edge n.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
  end

  // WATCH
  // The outputs are looked at in the middle of every cycle from KNOWN_FROM on.
  initial begin
    int ready_cycle;
    int errors;
    ready_cycle = -1;
    repeat (KNOWN_FROM) @(posedge clk);
    for (int cycle = KNOWN_FROM; cycle < KNOWN_FROM + CYCLES; cycle++) begin
      @(negedge clk);
{checks}
      if (ready_cycle < 0 && trig_ready === 1'b1)
        ready_cycle = cycle;
    end
{summary}
    $display("trig_ready first high in cycle %0d", ready_cycle);
    errors = 0;
    foreach (unknown[i])
      if (unknown[i] != 0)
        errors++;
    if (errors != 0)
      $error("XPROP FAIL: %0d outputs unknown", errors);
    else
      $display("XPROP PASS");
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
    parser.add_argument("--resets", required=True, help="reset inputs, comma separated, all active low")
    parser.add_argument("--outputs", required=True, help="control outputs, comma separated")
    parser.add_argument("--reset-cycles", type=int, required=True, help="rising edges with the resets low")
    parser.add_argument("--known-from", type=int, required=True, help="first cycle in which the outputs are known")
    parser.add_argument("--cycles", type=int, required=True, help="cycles watched after the reset")
    parser.add_argument("--simulator", required=True, help="command that takes a file list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    resets = arguments.resets.split(",")
    outputs = arguments.outputs.split(",")
    try:
        os.makedirs(arguments.out, exist_ok=True)
        design = netlist.Netlist(arguments.netlist, arguments.cells)
        for port in resets + outputs:
            wanted = "input" if port in resets else "output"
            if design.ports.get(port, ("", []))[0] != wanted or len(design.ports[port][1]) != 1:
                raise CheckError(f"the netlist has no one-bit {wanted} {port}")
        if "trig_ready" not in outputs:
            raise CheckError("trig_ready must be among the watched outputs")
        bench = os.path.join(arguments.out, "xprop_bench.sv")
        if not 0 < arguments.known_from <= arguments.reset_cycles:
            raise CheckError("the outputs must be known before the reset ends")
        write_bench(bench, design, resets, outputs, arguments.reset_cycles, arguments.known_from, arguments.cycles)
        file_list = os.path.join(arguments.out, "files.f")
        simulation.write_file_list(file_list, arguments.macro_model + [arguments.models, arguments.netlist, bench])
        code, log, seconds = simulation.run(arguments.simulator, file_list, os.path.join(arguments.out, "sim.log"),
                                            TIME_LIMIT_S)
        for line in re.findall(r"^\S+ is unknown in cycle \d+$", log, re.M):
            print(f"INFO  {line}")
        summaries = dict(re.findall(r"^(\S+): unknown in (\d+) of \d+ cycles$", log, re.M))
        ready = re.search(r"^trig_ready first high in cycle (-?\d+)$", log, re.M)
        if sorted(summaries) != sorted(outputs) or not ready:
            raise CheckError(f"the simulation ended with code {code} and no summary (see {arguments.out}/sim.log)")
        unknown = [port for port in outputs if int(summaries[port])]
        if unknown:
            raise CheckError(", ".join(f"{port} unknown in {summaries[port]} cycles" for port in unknown)
                             + f" of {arguments.cycles} from cycle {arguments.known_from} on")
        if code != 0 or "XPROP PASS" not in log:
            raise CheckError(f"the simulation ended with code {code} and no verdict (see {arguments.out}/sim.log)")
    except (CheckError, netlist.NetlistError, simulation.SimulationError, OSError, ValueError) as error:
        print(f"FAIL  unknown outputs after reset: {error}")
        return 1

    print(f"INFO  trig_ready first high in cycle {ready.group(1)}")
    print(f"PASS  unknown outputs after reset: {', '.join(outputs)} known in all {arguments.cycles} cycles "
          f"from cycle {arguments.known_from} on ({arguments.reset_cycles}-cycle reset from an unknown state, "
          f"{seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
