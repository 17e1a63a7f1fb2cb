#!/usr/bin/env python3
"""Metal case: one horizontal M2 segment of the first routed signal net moved up by one track."""

import re
import sys

layout, out = sys.argv[1:3]
TRACK = 36  # M2 pitch in database units at 1000 a micron

with open(layout) as handle:
    text = handle.read()
if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
    raise SystemExit(f"{layout} is not at 1000 units a micron")

start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
segment = re.compile(r"^\s*- (\S+)[^;]*?\n\s*NEW M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", re.M)
for match in segment.finditer(text, start):
    net = match.group(1)
    if not net.startswith(("clknet", "spare_")):
        break
else:
    raise SystemExit(f"no routed net with a horizontal M2 segment in {layout}")

moved = f"( {match.group(2)} {int(match.group(3)) + TRACK} ) ( {match.group(4)} * )"
text = text[:match.start(2) - 2] + moved + text[match.end():]
with open(out, "w") as handle:
    handle.write(text)
print(net)
