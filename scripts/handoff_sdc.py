#!/usr/bin/env python3
"""Turns the timer's copy of one mode's constraints into the standalone hand-off SDC."""

import argparse
import fnmatch
import os
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{[^}]*\}\](.*)$")
OBJECT = re.compile(r"\[get_(?:ports|pins|lib_cells|cells) \{?([^}\]]+?)\}?\]")
EXPLAINED = ("set_case_analysis", "set_timing_derate")
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] ([\w.]+\.sdc)\]$")


class SdcError(Exception):
    pass


def read_arrival(path):
    with open(path) as handle:
        fields = handle.read().split()
    if len(fields) != 2 or fields[0] != "mean_clock_arrival_ps":
        raise SdcError(f"{path} holds no mean clock arrival")
    return float(fields[1])


def source_reasons(path):
    """(command, object pattern, comment lines) for each explained command of the committed SDC and of
    the files that it sources from its own folder."""
    reasons = []
    comment = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                label = line.lstrip("# ")
                comment = [] if label.isupper() else comment + [line]
                continue
            words = line.split()
            shared = SOURCED.match(line)
            if shared:
                reasons.extend(source_reasons(os.path.join(os.path.dirname(path), shared.group(1))))
            if words and words[0] in EXPLAINED:
                found = OBJECT.search(line)
                if found and comment:
                    reasons.append((words[0], found.group(1), comment))
            if line.strip():
                comment = []
    return reasons


def expand(raw_path, source_path, arrival, mode, corner):
    reasons = source_reasons(source_path)
    explained = set()
    budget_noted = False
    out = [f"# Constraints of the {mode} mode at {corner} for the routed block, written by make handoff from",
           f"# {source_path} as the timer reads it on the final layout."]
    with open(raw_path) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("current_design ") for line in lines):
        raise SdcError(f"{raw_path} names no design")
    # The writer's leading comments may name its version and the libraries of one corner, so they give way to the
    # two lines above.
    while lines and (lines[0].startswith("#") or not lines[0].strip()):
        lines.pop(0)
    for line in lines:
        if line.startswith("source ") or "/opt/" in line:
            raise SdcError(f"the timer's copy still reads a file: {line}")

        words = line.split()
        if words and words[0] in EXPLAINED:
            found = OBJECT.search(line)
            for index, (command, pattern, comment) in enumerate(reasons):
                if command == words[0] and found and fnmatch.fnmatchcase(found.group(1), pattern):
                    if index not in explained:
                        out.extend(comment)
                        explained.add(index)
                    break

        match = DELAY.match(line)
        if match:
            command, value, options, objects = match.groups()
            sign = 1 if command == "set_input_delay" else -1
            if not budget_noted:
                out.append(f"# Port budgets count from the registers' mean clock arrival, {arrival:.1f} ps at {corner}, which")
                out.append("# these delays take in. The figure differs between corners, hence one file for each.")
                budget_noted = True
            line = f"{command} {float(value) + sign * arrival:.1f} {options}{objects}"
        if "-reference_pin" in line:
            raise SdcError(f"an unread reference pin: {line}")
        out.append(line)
    if not budget_noted:
        raise SdcError(f"{raw_path} has no port budget on the mean clock arrival")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="write_sdc output of the mode")
    parser.add_argument("--source", required=True, help="the committed SDC of the mode")
    parser.add_argument("--arrival", required=True, help="mean clock arrival at the corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="name of the corner, such as SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = expand(args.raw, args.source, read_arrival(args.arrival), args.mode, args.corner)
    except (OSError, SdcError) as error:
        print(f"FAIL  hand-off SDC {args.mode} {args.corner}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
