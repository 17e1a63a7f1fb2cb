#!/usr/bin/env python3
"""Writes the design description of the changed design from that of release 1.2."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return f"{args.sources}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
design["model"] = moved(design["model"])

# ADDED TESTS
# The bench holds at most twelve runs, so each added test follows an existing
# run: a line names the run by its first plusarg and gives what is appended.
with open(args.runs) as handle:
    lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
runs = list(bench["plusargs"])
for words in lines:
    matches = [index for index, run in enumerate(runs) if run.split()[0] == words[0]]
    if len(matches) != 1:
        raise SystemExit(f"{args.runs}: {len(matches)} runs of {args.design} start with {words[0]}")
    runs[matches[0]] = runs[matches[0]] + " " + " ".join(words[1:])
bench["plusargs"] = runs

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
