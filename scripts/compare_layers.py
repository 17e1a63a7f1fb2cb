#!/usr/bin/env python3
"""Compares two GDS layouts of one block mask by mask. A layer changes where a shape drawn in the
top cell or a via placed there is added or removed; every other cell placed in the top cell must
stay the same cell in the same place."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)\s+drawing\s*</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def contents(layout, top, via_prefix):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        drawn = Counter(str(shape) for shape in top.shapes(index).each())
        if drawn:
            shapes[(info.layer, info.datatype)] = drawn
    vias = Counter()
    cells = Counter()
    via_layers = {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        placed = f"{cell.name} {inst.trans}"
        if cell.name.startswith(via_prefix):
            vias[placed] += 1
            via_layers[cell.name] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                                     for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        else:
            cells[placed] += 1
    return shapes, vias, cells, via_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--layer-properties", required=True, help="KLayout layer properties with the layer names")
    parser.add_argument("--via-prefix", default="VIA_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layer_properties)
    start_shapes, start_vias, start_cells, via_layers = contents(*read(arguments.start), arguments.via_prefix)
    result_shapes, result_vias, result_cells, result_via_layers = contents(*read(arguments.result), arguments.via_prefix)
    via_layers.update(result_via_layers)

    removed = Counter()
    added = Counter()
    for key in set(start_shapes) | set(result_shapes):
        old = start_shapes.get(key, Counter())
        new = result_shapes.get(key, Counter())
        removed[key] += sum((old - new).values())
        added[key] += sum((new - old).values())
    for placed, count in (start_vias - result_vias).items():
        for key in via_layers[placed.split()[0]]:
            removed[key] += count
    for placed, count in (result_vias - start_vias).items():
        for key in via_layers[placed.split()[0]]:
            added[key] += count

    cells_moved = sum((start_cells - result_cells).values()) + sum((result_cells - start_cells).values())
    changed = sorted(key for key in set(removed) | set(added) if removed[key] or added[key])
    with open(arguments.out, "w") as handle:
        handle.write(f"# {arguments.start} against {arguments.result}, by mask: shapes and via placements\n")
        handle.write("layer\tgds\tremoved\tadded\n")
        for key in changed:
            handle.write(f"{names.get(key, '-')}\t{key[0]}/{key[1]}\t{removed[key]}\t{added[key]}\n")
        handle.write(f"cells other than vias added, removed or moved: {cells_moved}\n")
        handle.write("masks changed: " + (" ".join(names.get(key, f"{key[0]}/{key[1]}") for key in changed)
                                          or "none") + "\n")
    print(open(arguments.out).read().splitlines()[-1])
    return 0 if cells_moved == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
