#!/usr/bin/env python3
"""Holds the design description of each speed grade to the reference grade's: they may differ in the clock period
alone, and each period must be the one that the constraints give the grade."""

import argparse
import json
import re
import sys

GRADE_PERIOD = re.compile(r"^\s*(\d+) \{ set clock_period (\d+) \}$", re.M)
CLOCK_TIMES = ("period_ns", "target_ns")


class GradeError(Exception):
    pass


def grade_periods(path):
    """{grade: period in ns} from the constraints' grade table."""
    with open(path) as handle:
        found = GRADE_PERIOD.findall(handle.read())
    if not found:
        raise GradeError(f"{path} holds no grade table")
    return {grade: int(period) / 1000 for grade, period in found}


def read_description(entry):
    grade, _, path = entry.partition("=")
    if not grade or not path:
        raise GradeError(f"'{entry}' is not GRADE=PATH")
    with open(path) as handle:
        try:
            return grade, path, json.load(handle)
        except json.JSONDecodeError as error:
            raise GradeError(f"{path} is no JSON: {error}")


def clock_period(grade, path, description, periods):
    clocks = description.get("clocks")
    if not isinstance(clocks, list) or len(clocks) != 1:
        raise GradeError(f"{path} has no single clock")
    if grade not in periods:
        raise GradeError(f"the constraints have no grade {grade}")
    for key in CLOCK_TIMES:
        if clocks[0].get(key) != periods[grade]:
            raise GradeError(f"{path}: {key} is {clocks[0].get(key)}, but grade {grade} runs at {periods[grade]} ns")
    return periods[grade]


def compare(reference, other):
    """Names of the first key where two descriptions differ, the clock times aside."""
    left = dict(reference[2], clocks=[{key: value for key, value in clock.items() if key not in CLOCK_TIMES}
                                      for clock in reference[2]["clocks"]])
    right = dict(other[2], clocks=[{key: value for key, value in clock.items() if key not in CLOCK_TIMES}
                                   for clock in other[2]["clocks"]])
    for key in sorted(set(left) | set(right)):
        if left.get(key) != right.get(key):
            raise GradeError(f"{other[1]} differs from {reference[1]} outside the clock period, in '{key}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="the SDC file that sets the period of each grade")
    parser.add_argument("--reference", required=True, metavar="GRADE=PATH")
    parser.add_argument("--grade", action="append", default=[], metavar="GRADE=PATH")
    args = parser.parse_args()
    label = "design descriptions of the grades"
    try:
        if not args.grade:
            raise GradeError("no grade to compare")
        periods = grade_periods(args.constraints)
        reference = read_description(args.reference)
        summary = [f"{reference[1]} at {clock_period(*reference, periods)} ns"]
        for entry in args.grade:
            other = read_description(entry)
            period = clock_period(*other, periods)
            compare(reference, other)
            summary.append(f"{other[1]} at {period} ns")
    except (OSError, GradeError) as error:
        print(f"FAIL  {label}: {error}")
        return 1
    print(f"PASS  {label}: {', '.join(summary)}, equal but for the clock period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
