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

# NEW RUNS
with open(args.runs) as handle:
    runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
missing = [run for run in runs if run in bench["plusargs"]]
if missing:
    raise SystemExit(f"{args.runs}: runs already in {args.design}: {missing}")
bench["plusargs"] = bench["plusargs"] + runs

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
