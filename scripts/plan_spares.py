#!/usr/bin/env python3
"""Plans the places of the spare-cell clusters on the rows of a floorplan, so that every
point of every row lies within the planned reach (Manhattan) of a cluster's centre.

The floorplan DEF is the one after the power stage: rows cut round the macros, their halos
and the keep-out, taps placed. A cluster may stand on neighbouring rows that all run unbroken across its
width, never in a pin channel (between the two macros of a pair).
Points are sampled along every row, pin channels included, and clusters are chosen
greedily, each covering the most points not yet covered. A placed DEF of an earlier
layout, if given, names the units whose registers lie within reach of each cluster.
The result is written as a Tcl list for the flow's spare stage."""

import argparse
import re
import sys

import numpy

# Points every 2 um along every fourth row; candidate corners every 2.16 um along every
# fourth row. A point of a row between samples lies up to about 2.5 um from one, so the
# result is measured again on every row at a fine step.
SAMPLE_STEP_UM = 2.0
SAMPLE_ROW_STEP = 4
FINE_STEP_UM = 0.25
CANDIDATE_STEP_UM = 2.16
CANDIDATE_ROW_STEP = 4
UNITS = [
    ("configuration decoder", r"^u_cfg\."),
    ("record unit", r"^u_record\."),
    ("stream state", r"^g_stream\[\d+\]\."),
    ("stream control", r"^u_stream_ctrl\."),
    ("degree controller", r"^u_degree\."),
    ("issue arbiter", r"^u_issue\."),
    ("filter", r"^u_filter\."),
    ("log bank arbiters", r"^u_log\.g_bank\[\d+\]\.(eligible|grant|round|upper)"),
    ("log bank ports", r"^u_log\."),
    ("MBIST controller", r"^u_mbist\."),
]


class PlanError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise PlanError(f"DEF has no {name} section")
    return match.group(1)


def read_floorplan(path, cluster_width, cluster_rows):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = int(match.group(1)), int(match.group(2)), int(match.group(4)), int(match.group(5))
        rows.append((y / scale, x / scale, (x + count * step) / scale))
    if not rows:
        raise PlanError("the floorplan has no rows")
    row_height = min(b - a for a, b in zip(sorted({r[0] for r in rows}), sorted({r[0] for r in rows})[1:]))
    macros = []
    taps = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS")):
        place = (match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
        if match.group(2).startswith("fakeram"):
            macros.append(place)
        elif match.group(2).startswith("TAPCELL"):
            taps.append(place)
    return rows, row_height, macros, taps


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def pin_channels(macros, sizes, halo):
    """Boxes between the two facing macros of each pair (same row, nearest neighbours),
    reaching out by the halo at both ends, with the master of the pair's macros."""
    boxes = [(x, y, x + sizes[master][0], y + sizes[master][1], master) for _, master, x, y in macros]
    channels = []
    for a in boxes:
        east = [b for b in boxes if abs(b[1] - a[1]) < 1e-6 and b[0] > a[2] - 1e-6]
        if east:
            b = min(east, key=lambda box: box[0])
            if b[0] - a[2] < 12.0:
                channels.append(((a[2], a[1] - halo, b[0], a[3] + halo), a[4]))
    return channels


def inside(box, x, y):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' and the tap's sizes")
    parser.add_argument("--reach", type=float, required=True, help="planned reach in um (Manhattan)")
    parser.add_argument("--far-reach", type=float, required=True,
                        help="reach in um for the points that no place reaches within --reach")
    parser.add_argument("--halo", type=float, required=True, help="halo round a macro pair in um")
    parser.add_argument("--cluster-width", type=float, required=True, help="width of a cluster in um")
    parser.add_argument("--cluster-rows", type=int, required=True, help="rows of a cluster")
    parser.add_argument("--placed", help="placed DEF of an earlier layout, for the units near each cluster")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    rows, row_height, macros, taps = read_floorplan(arguments.floorplan, arguments.cluster_width, arguments.cluster_rows)
    sizes = macro_sizes(arguments.lef)
    channels = [box for box, _ in pin_channels(macros, sizes, arguments.halo)]
    # Taps by row; a cluster's cells do not straddle a tap, so a tap may stand only at
    # the west end of a cluster's row, where the stage steps past it.
    taps_by_row = {}
    for _, master, x, y in taps:
        if master not in sizes:
            raise PlanError(f"tap cell {master} is in no LEF given")
        taps_by_row.setdefault(round(y, 3), []).append((x, x + sizes[master][0]))
    by_y = {}
    for y, x0, x1 in rows:
        by_y.setdefault(round(y, 3), []).append((x0, x1))

    # sample points along every row
    row_index = {y: number for number, y in enumerate(sorted(by_y))}
    points = []
    for y, x0, x1 in rows:
        if row_index[round(y, 3)] % SAMPLE_ROW_STEP:
            continue
        x = x0 + SAMPLE_STEP_UM / 2
        while x < x1:
            points.append((x, y + row_height / 2))
            x += SAMPLE_STEP_UM
    points = numpy.array(points)

    # candidate cluster places: lower-left corners where every row of the cluster runs
    # unbroken across its width, outside the pin channels
    candidates = []
    for y, x0, x1 in rows:
        if row_index[round(y, 3)] % CANDIDATE_ROW_STEP:
            continue
        x = x0
        while x + arguments.cluster_width <= x1 + 1e-6:
            ok = True
            for k in range(arguments.cluster_rows):
                spans = by_y.get(round(y + k * row_height, 3), [])
                if not any(a - 1e-6 <= x and x + arguments.cluster_width <= b + 1e-6 for a, b in spans):
                    ok = False
                    break
                for t0, t1 in taps_by_row.get(round(y + k * row_height, 3), []):
                    if t0 < x + arguments.cluster_width - 1e-6 and t1 > x + 1e-6 and abs(t0 - x) > 1e-6:
                        ok = False
            box = (x, y, x + arguments.cluster_width, y + arguments.cluster_rows * row_height)
            if ok and not any(box[0] < c[2] and c[0] < box[2] and box[1] < c[3] and c[1] < box[3] for c in channels):
                candidates.append(box)
            x += CANDIDATE_STEP_UM
    if not candidates:
        raise PlanError("no place on the rows takes a cluster")
    centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in candidates])

    # greedy cover over the matrix of which candidate reaches which point
    covers = (numpy.abs(centres[:, None, 0] - points[None, :, 0])
              + numpy.abs(centres[:, None, 1] - points[None, :, 1])) <= arguments.reach
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    # Points in the pin channels, where no cluster may stand, and those that no place
    # reaches within the reach are covered within the far reach, after the others.
    distances = (numpy.abs(centres[:, None, 0] - points[None, :, 0])
                 + numpy.abs(centres[:, None, 1] - points[None, :, 1]))
    in_channel = numpy.array([any(inside(box, x, y) for box in channels) for x, y in points])
    far = in_channel | ~covers.any(axis=0)
    far_covers = distances <= arguments.far_reach
    if (~far_covers.any(axis=0) & far).any():
        raise PlanError(f"{int((~far_covers.any(axis=0) & far).sum())} row points lie beyond the far reach of every place")
    uncovered = ~far
    boxes = numpy.array(candidates)

    def take(best):
        """Keeps the pick and takes every candidate that overlaps it out of the race."""
        chosen.append(best)
        overlaps = ((boxes[:, 0] < boxes[best, 2] - 1e-6) & (boxes[best, 0] < boxes[:, 2] - 1e-6)
                    & (boxes[:, 1] < boxes[best, 3] - 1e-6) & (boxes[best, 1] < boxes[:, 3] - 1e-6))
        overlaps[best] = False
        covers[overlaps] = False
        far_covers[overlaps] = False

    while uncovered.any():
        counts = covers.astype(numpy.int32) @ uncovered.astype(numpy.int32)
        best = int(numpy.argmax(counts))
        if counts[best] == 0:
            raise PlanError(f"{int(uncovered.sum())} row points lie beyond the reach of every free place")
        uncovered &= ~covers[best]
        take(best)
    uncovered = far.copy()
    for index in chosen:
        uncovered &= ~far_covers[index]
    while uncovered.any():
        counts = far_covers.astype(numpy.int32) @ uncovered.astype(numpy.int32)
        best = int(numpy.argmax(counts))
        if counts[best] == 0:
            raise PlanError(f"{int(uncovered.sum())} row points lie beyond the far reach of every free place")
        uncovered &= ~far_covers[best]
        take(best)

    clusters = sorted((candidates[i] for i in chosen), key=lambda b: (round(b[1], 3), b[0]))
    cluster_centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in clusters])

    # reach on every row at the fine step, outside and inside the pin channels
    fine = []
    for y, x0, x1 in rows:
        for x in numpy.arange(x0 + FINE_STEP_UM / 2, x1, FINE_STEP_UM):
            fine.append((x, y + row_height / 2))
    fine = numpy.array(fine)
    fine_in_channel = numpy.zeros(len(fine), dtype=bool)
    for box in channels:
        fine_in_channel |= ((fine[:, 0] >= box[0]) & (fine[:, 0] <= box[2])
                            & (fine[:, 1] >= box[1]) & (fine[:, 1] <= box[3]))
    fine_reach = numpy.full(len(fine), numpy.inf)
    for cx, cy in cluster_centres:
        fine_reach = numpy.minimum(fine_reach, numpy.abs(fine[:, 0] - cx) + numpy.abs(fine[:, 1] - cy))
    reach_outside = fine_reach[~fine_in_channel].max()
    reach_inside = fine_reach[fine_in_channel].max() if fine_in_channel.any() else 0.0

    served = [dict() for _ in clusters]
    if arguments.placed:
        text = open(arguments.placed).read()
        for match in re.finditer(r"- (\S+) (SDFH\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 section(text, "COMPONENTS")):
            name = match.group(1).replace("\\", "")
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            unit = next((label for label, pattern in UNITS if re.match(pattern, name)), None)
            if unit is None:
                continue
            distances = numpy.abs(cluster_centres[:, 0] - x) + numpy.abs(cluster_centres[:, 1] - y)
            nearest = int(numpy.argmin(distances))
            served[nearest][unit] = served[nearest].get(unit, 0) + 1

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/plan_spares.py (make spare-plan); do not edit by hand.\n")
        handle.write(f"# {len(clusters)} clusters of {arguments.cluster_rows} rows x {arguments.cluster_width:g} um, chosen "
                     f"to cover sampled row points within {arguments.reach:g} um\n")
        handle.write(f"# and the points in pin channels within {arguments.far_reach:g} um. On every row at a "
                     f"{FINE_STEP_UM:g} um step, the farthest point from a\n")
        handle.write(f"# cluster centre is {reach_outside:.2f} um outside the pin channels and {reach_inside:.2f} um inside them.\n")
        handle.write("# Each place is the cluster's lower-left corner (um); the comment lines name the\n")
        handle.write("# registers of the earlier layout for which the cluster is the nearest.\n")
        for number, box in enumerate(clusters):
            units = ", ".join(f"{unit} {count}" for unit, count in sorted(served[number].items(), key=lambda i: -i[1]))
            handle.write(f"#   c{number:02d} ({box[0]:.3f}, {box[1]:.3f}): {units or 'no registers'}\n")
        handle.write("set spare_places {\n")
        for number, box in enumerate(clusters):
            handle.write(f"  {{c{number:02d} {box[0]:.3f} {box[1]:.3f}}}\n")
        handle.write("}\n")
    print(f"{len(clusters)} clusters; farthest row point {reach_outside:.2f} um outside the pin channels, "
          f"{reach_inside:.2f} um inside them")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, OSError, ValueError) as error:
        print(f"plan_spares: {error}")
        sys.exit(1)
