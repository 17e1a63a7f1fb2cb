#!/usr/bin/env python3
"""Builds each planted-fault case of a folder, runs its check through make and holds the failure to its reason."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

KEYS = {"check", "input", "source", "fault", "arguments", "reason"}


class CaseError(Exception):
    pass


def read_case(path):
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    unknown = set(case) - KEYS
    missing = {"check", "input", "source", "reason"} - set(case)
    if unknown or missing:
        raise CaseError(f"{path}: unknown keys {sorted(unknown)}, missing keys {sorted(missing)}")
    return case


def case_input(name, case, sources, cells, out_dir):
    if case["source"] not in sources:
        raise CaseError(f"no source {case['source']} given")
    source = sources[case["source"]]
    fault = case.get("fault")
    if fault is None:
        return source
    path = os.path.join(out_dir, name + os.path.splitext(source)[1])
    if os.path.exists(path):
        os.remove(path)
    if fault == "missing":
        return path

    command = [sys.executable, os.path.join(os.path.dirname(__file__), "check_cases.py"),
               "--input", source, "--out", path]
    if cells:
        command += ["--cells", cells]
    command += [fault] + case.get("arguments", [])
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"could not be built: {(result.stdout + result.stderr).strip()}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="folder of case files (*.toml)")
    parser.add_argument("--out", required=True, help="folder for the cases' inputs, runs and logs")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=PATH",
                        help="a file that cases start from")
    parser.add_argument("--cells", help="pin table of the cells, for netlist faults")
    parser.add_argument("--make", default="make", help="make command")
    arguments = parser.parse_args()

    sources = dict(item.split("=", 1) for item in arguments.source)
    paths = sorted(entry.path for entry in os.scandir(arguments.cases) if entry.name.endswith(".toml"))
    if not paths:
        print(f"FAIL  no cases in {arguments.cases}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    wrong = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        log_path = os.path.join(arguments.out, name + ".log")
        try:
            case = read_case(path)
            check = case["check"]
            bad_input = case_input(name, case, sources, arguments.cells, arguments.out)
        except (CaseError, OSError, tomllib.TOMLDecodeError) as error:
            print(f"case {name}: {error}")
            wrong += 1
            continue

        command = shlex.split(arguments.make) + [
            "--no-print-directory", check,
            f"CHECK_RUN_DIR={os.path.join(arguments.out, name)}", f"{case['input']}={bad_input}"]
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        with open(log_path) as log:
            text = log.read()
        found = re.search(r"^FAIL .*" + case["reason"] + ".*$", text, re.M)

        if result.returncode == 0:
            print(f"{check} passed on the bad case {name}")
            wrong += 1
        elif not found:
            print(f"{check} failed on {name} without the reason '{case['reason']}', see {log_path}")
            wrong += 1
        else:
            print(f"{check} failed on {name} as it must: {found.group(0)}")

    print(f"{len(paths) - wrong} of {len(paths)} cases failed as they must")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
