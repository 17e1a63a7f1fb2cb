#!/usr/bin/env python3
"""Turns the timer's copy of one mode's constraints into the standalone hand-off SDC."""

import argparse
import fnmatch
import os
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay ")
FIGURES = re.compile(r"^reference (\S+) early (-?[0-9.]+) late (-?[0-9.]+) credit ([0-9.]+)$")
OBJECT = re.compile(r"\[get_(?:ports|pins|lib_cells|cells) \{?([^}\]]+?)\}?\]")
EXPLAINED = ("set_case_analysis", "set_timing_derate")
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] ([\w.]+\.sdc)\]$")


class SdcError(Exception):
    pass


def read_figures(path):
    """Reference pin, its early and late clock arrival, and the largest reconvergence credit."""
    with open(path) as handle:
        found = FIGURES.match(handle.readline().strip())
    if not found:
        raise SdcError(f"{path} holds no reference arrival")
    return found.group(1), float(found.group(2)), float(found.group(3)), float(found.group(4))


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


def expand(raw_path, source_path, figures, mode, corner, grade):
    reasons = source_reasons(source_path)
    explained = set()
    budget_noted = False
    out = [f"# Constraints of the {mode} mode at {corner} for the routed block of the {grade} MHz grade, written by",
           f"# make handoff from {source_path} as the timer reads it on the final layout."]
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

        if DELAY.match(line) and not budget_noted:
            reference, early, late, credit = figures
            out.append("# Port budgets count from the clock pin of the register nearest the mean clock arrival,")
            out.append(f"# {reference}, reached {early:.1f} ps early and {late:.1f} ps late at {corner}.")
            out.append("# An input's late delay is its budget plus the late arrival and its early delay the early")
            out.append("# arrival. An output's late delay is its budget less the early arrival and its early delay")
            out.append("# less the late one. Each output also takes in the clock reconvergence credit that its")
            out.append(f"# worst path gets in flat timing (up to {credit:.1f} ps), so every port times as there.")
            budget_noted = True
        if "-reference_pin" in line:
            raise SdcError(f"an unread reference pin: {line}")
        out.append(line)
    if not budget_noted:
        raise SdcError(f"{raw_path} has no port delay")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="write_sdc output of the mode")
    parser.add_argument("--source", required=True, help="the committed SDC of the mode")
    parser.add_argument("--figures", required=True, help="reference arrival and credits of the timer session")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="name of the corner, such as SS")
    parser.add_argument("--grade", required=True, help="speed grade in MHz")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = expand(args.raw, args.source, read_figures(args.figures), args.mode, args.corner, args.grade)
    except (OSError, SdcError) as error:
        print(f"FAIL  hand-off SDC {args.mode} {args.corner}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
