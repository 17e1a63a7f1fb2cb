#!/usr/bin/env python3
"""Floorplan case: the first used spare gate has one input moved back onto its cluster's low tie."""

import re
import sys

layout, used_list, out = sys.argv[1:4]
with open(used_list) as handle:
    used = re.search(r"\{([^{}]*)\}", handle.read()).group(1).split()
gate = next(name for name in used if not re.search(r"_(ff|lo|hi)\d$", name))
cluster = gate.rsplit("_", 1)[0]
with open(layout) as handle:
    text = handle.read()

# Take the gate's first input pin off its net and put it on the tie net.
pin_entry = re.search(rf"\( {re.escape(gate)} (A1?) \)", text)
if not pin_entry:
    raise SystemExit(f"{gate} has no input A or A1 in {layout}")
text = text.replace(pin_entry.group(0), "", 1)
tie = re.search(rf"^\s*- {re.escape(cluster)}_lo1_net .*$", text, re.M)
if not tie:
    raise SystemExit(f"no tie net {cluster}_lo1_net in {layout}")
text = text[:tie.end()] + f" {pin_entry.group(0)}" + text[tie.end():]
with open(out, "w") as handle:
    handle.write(text)
