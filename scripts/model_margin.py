#!/usr/bin/env python3
"""Times a block's timing model on the functional hand-off SDC and raises each arc by what the model reads better
than flat timing at its port, so that no path timed on the model reads better than the layout."""

import argparse
import math
import os
import re
import subprocess
import sys

TIMER_LIMIT_S = 600
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
VALUES = re.compile(r'"([^"]*)"')


class ModelError(Exception):
    pass


# WRAPPER AND CONSTRAINTS
def write_wrapper(netlist, top, path):
    """A module TOP_wrapper with the netlist's ports that holds one instance of the model."""
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ModelError(f"{netlist} has no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, width, group in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                              module.group(2), re.M):
        for name in group.split(","):
            declared.setdefault(name.strip(), (direction, width.strip()))
    if set(names) - set(declared):
        raise ModelError(f"{netlist}: ports without a declaration {sorted(set(names) - set(declared))[:3]}")
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {declared[name][0]} {declared[name][1] + ' ' if declared[name][1] else ''}{name};" for name in names]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper_sdc(sdc, top, path):
    """The hand-off SDC without its current_design line, which names the block rather than the wrapper, and with
    no derate on the model, whose arcs hold the sign-off derates already."""
    with open(sdc) as handle:
        lines = [line for line in handle if not line.startswith("current_design ")]
    for side in ("early", "late"):
        lines.append(f"set_timing_derate -cell_delay -cell_check -{side} 1.0 [get_cells u_{top}]\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def run_timer(timer, script, variables, end, log_path):
    """Output lines of a timer script that ran to its end marker without a finding."""
    environment = dict(os.environ, **variables)
    try:
        result = subprocess.run(timer.split() + [script], env=environment, capture_output=True, text=True,
                                timeout=TIMER_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise ModelError(f"the timer ran past {TIMER_LIMIT_S} s, see {log_path}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    output = result.stdout.splitlines()
    if result.returncode != 0 or end not in output:
        raise ModelError(f"the timer stopped (exit {result.returncode}), see {log_path}")
    findings = [line[len("FINDING "):] for line in output if line.startswith("FINDING ")]
    if findings:
        raise ModelError(f"{len(findings)} findings, the first: {findings[0]}, see {log_path}")
    return output


def time_model(timer, script, settings, corner, model, wrapper, sdc, log_path):
    """Port slacks of the model as {port: [setup, hold]}, None where a port has no path."""
    output = run_timer(timer, script, {"FLOW_SETTINGS": settings, "CHECK_CORNER": corner, "CHECK_MODEL": model,
                                       "CHECK_WRAPPER": wrapper, "CHECK_SDC": sdc}, "END SDC", log_path)
    return read_port_lines(output, "PORT")


def read_port_lines(lines, tag):
    slacks = {}
    for line in lines:
        words = line.split()
        if not words or words[0] != tag:
            continue
        if len(words) != 4:
            raise ModelError(f"unparsed line: {line}")
        slacks[words[1]] = [None if word == "none" else float(word) for word in words[2:]]
    if not slacks:
        raise ModelError(f"no {tag} lines")
    return slacks


def read_flat(path):
    with open(path) as handle:
        return read_port_lines(handle.read().splitlines(), "port")


# ARCS
def excess(model, flat):
    """(port, check) -> ps by which the model reads better than flat timing."""
    found = {}
    for port, flat_row in flat.items():
        model_row = model.get(port)
        if model_row is None:
            raise ModelError(f"the model session has no port {port}")
        for index, check in enumerate(("setup", "hold")):
            if (flat_row[index] is None) != (model_row[index] is None):
                raise ModelError(f"{port} {check}: a path in one session only")
            if flat_row[index] is not None and model_row[index] > flat_row[index]:
                found[(port, check)] = model_row[index] - flat_row[index]
    return found


def shift_values(line, amount):
    def shifted(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in numbers) + '"'
    return VALUES.sub(shifted, line)


def raise_arcs(text, margins):
    """Adds each port's margin to its setup or hold tables, or to its late clock-to-output arc for setup and
    takes it off the early one for hold. Returns the new text and the number of tables changed."""
    lines = text.split("\n")
    port = None
    groups = []          # (timing_type, first line, last line) of each timing group of the current pin
    edits = {}
    index = 0
    while index < len(lines):
        found = PIN.match(lines[index])
        if found:
            port = found.group(1)
        if port and lines[index].strip() == "timing() {":
            start = index
            depth = 0
            kind = None
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                kind_match = re.match(r"\s*timing_type : (\w+);", lines[index])
                if kind_match:
                    kind = kind_match.group(1)
                if depth == 0:
                    break
                index += 1
            groups.append((port, kind, start, index))
        index += 1

    by_port = {}
    for port, kind, start, end in groups:
        by_port.setdefault(port, []).append((kind, start, end))
    changed = 0
    for (port, check), amount in margins.items():
        arcs = by_port.get(port, [])
        if check == "setup" and any(kind == "setup_rising" for kind, _, _ in arcs):
            targets = [(start, end, amount) for kind, start, end in arcs if kind == "setup_rising"]
        elif check == "hold" and any(kind == "hold_rising" for kind, _, _ in arcs):
            targets = [(start, end, amount) for kind, start, end in arcs if kind == "hold_rising"]
        else:
            edges = [(first_value(lines, start, end), start, end) for kind, start, end in arcs if kind == "rising_edge"]
            if len(edges) != 2:
                raise ModelError(f"{port} has {len(edges)} clock-to-output arcs, two expected")
            edges.sort()
            late, early = edges[1], edges[0]
            targets = [(late[1], late[2], amount)] if check == "setup" else [(early[1], early[2], -amount)]
        for start, end, shift in targets:
            inside = None
            for number in range(start, end + 1):
                table = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", lines[number])
                if table:
                    inside = table.group(1)
                    changed += 1
                elif inside and lines[number].strip() == "}":
                    inside = None
                elif inside and "values(" in lines[number] or inside and lines[number].startswith(' "'):
                    edits[number] = edits.get(number, 0.0) + shift
    for number, shift in edits.items():
        lines[number] = shift_values(lines[number], shift)
    return "\n".join(lines), changed


def first_value(lines, start, end):
    for number in range(start, end + 1):
        if "values(" in lines[number]:
            return float(VALUES.search(lines[number]).group(1).split(",")[0])
    raise ModelError(f"a clock-to-output arc at line {start + 1} has no table")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tpf")
    parser.add_argument("--model", required=True, help="model as the timer wrote it")
    parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
    parser.add_argument("--sdc", required=True, help="functional hand-off SDC of the model's corner")
    parser.add_argument("--flat", required=True, help="port slacks of flat timing at the corner")
    parser.add_argument("--corner", required=True, help="timer corner, slow or fast")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--timer-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        os.makedirs(args.work, exist_ok=True)
        wrapper = os.path.join(args.work, f"{args.top}_wrapper.v")
        sdc = os.path.join(args.work, f"wrapper_{args.corner}.sdc")
        write_wrapper(args.netlist, args.top, wrapper)
        write_wrapper_sdc(args.sdc, args.top, sdc)
        model = time_model(args.timer, args.timer_script, args.settings, args.corner, args.model, wrapper, sdc,
                           os.path.join(args.work, f"margin_{args.corner}.log"))
        margins = {key: math.ceil(amount * 10 + 0.01) / 10 for key, amount in
                   excess(model, read_flat(args.flat)).items()}
        with open(args.model) as handle:
            text, changed = raise_arcs(handle.read(), margins)
    except (OSError, ValueError, ModelError) as error:
        print(f"FAIL  model margin {args.corner}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    largest = max(margins.values(), default=0.0)
    print(f"model margin {args.corner}: {len(margins)} port checks raised, up to {largest:.1f} ps, {changed} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
