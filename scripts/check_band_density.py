#!/usr/bin/env python3
"""Measures the local cell density of the stream band between the log rows and where the stream registers are placed."""

import argparse
import bisect
import os
import re
import struct
import sys
import zlib

from check_floorplan import CheckError, overlap, read_settings, union_area

SETTINGS = ["pair_halo", "log_master_name", "tap_cell", "fill_cells", "scan_swap"]
STREAM_CELL = re.compile(r"^(g_stream\\?\[\d+\\?\]\.|u_stream_ctrl\.)")
STREAM_REGISTER = re.compile(r"^g_stream\\?\[\d+\\?\]\.u_stream\.")
LOOKAHEAD_REGISTER = re.compile(r"\.u_stream\.entry_")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# A bin cut down by the keep-out's edge or the end of a row to less than
# half of its area is left out, since a few cells there read as a spike.
LEAST_FREE_SHARE = 0.5

# Heat map scale (pixels per um) and colours, from empty through the limit to full.
PIXELS_PER_UM = 3
EMPTY_COLOUR = (30, 50, 150)
HALF_LIMIT_COLOUR = (40, 170, 120)
LIMIT_COLOUR = (245, 220, 50)
FULL_COLOUR = (200, 20, 20)
BLOCKED_COLOUR = (190, 190, 190)
MACRO_COLOUR = (235, 235, 235)
KEEPOUT_COLOUR = (90, 90, 90)


def read_lefs(paths):
    cells, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            macro = site = None
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro, site = words[1], None
                    cells[macro] = {"class": None, "size": None}
                elif len(words) == 2 and words[0] == "SITE":
                    site, macro = words[1], None
                elif words[:1] == ["END"] and words[1:2] in ([macro], [site]):
                    macro = site = None
                elif macro and words[:1] == ["CLASS"] and cells[macro]["class"] is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        cells[macro]["size"] = size
                    elif site:
                        sites[site] = size
    if not cells:
        raise CheckError("no cells in the LEF files")
    return cells, sites


def def_section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not start:
        raise CheckError(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise CheckError(f"{path} has no end to its {name} section")
    statements = [statement.strip() for statement in text[start.end():end].split(";\n") if statement.strip()]
    return int(start.group(1)), statements


def read_def(path, cells, sites):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN\s*\Z", text, re.M):
        raise CheckError(f"{path} ends early, with no END DESIGN")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        rows.append((x, y, x + (int(across) - 1) * int(step_x) / scale + width,
                     y + (int(up) - 1) * int(step_y) / scale + height))
    if not rows:
        raise CheckError(f"{path} has no rows")
    design["rows"] = rows

    declared, statements = def_section(text, "COMPONENTS", path)
    if len(statements) != declared:
        raise CheckError(f"{path} declares {declared} components and holds {len(statements)}")
    components = []
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise CheckError(f"unread component: {statement[:80]}")
        name, master = match.groups()
        if master not in cells or cells[master]["size"] is None:
            raise CheckError(f"cell {master} of {name} is in no LEF")
        place = PLACED.search(statement)
        if not place:
            raise CheckError(f"component {name} is not placed")
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        width, height = cells[master]["size"]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        components.append({"name": name, "master": master, "box": (x, y, x + width, y + height),
                           "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None})
    design["components"] = components

    hard = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for statement in def_section(text, "BLOCKAGES", path)[1]:
            if not statement.startswith("- PLACEMENT") or "+ SOFT" in statement or "+ PARTIAL" in statement:
                continue
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                hard.append(tuple(int(value) / scale for value in rect.groups()))
    design["placement_blockages"] = hard
    return design


def split(low, high, breaks, size):
    """Edges from low to high that keep every break, each span cut into parts of about size."""
    points = [low] + sorted(value for value in set(breaks) if low < value < high) + [high]
    edges = [low]
    for start, end in zip(points, points[1:]):
        parts = max(1, round((end - start) / size))
        edges += [start + (end - start) * part / parts for part in range(1, parts)] + [end]
    return edges


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


class Grid:
    def __init__(self, xs, ys):
        self.xs, self.ys = xs, ys
        self.free = [[0.0] * (len(xs) - 1) for _ in ys[1:]]
        self.area = {}

    def bins(self, box):
        first_x = max(0, bisect.bisect_right(self.xs, box[0]) - 1)
        first_y = max(0, bisect.bisect_right(self.ys, box[1]) - 1)
        for j in range(first_y, len(self.ys) - 1):
            if self.ys[j] >= box[3]:
                break
            for i in range(first_x, len(self.xs) - 1):
                if self.xs[i] >= box[2]:
                    break
                yield i, j, (self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])

    def add_rows(self, rows, blocked):
        for row in rows:
            near = [box for box in blocked if overlap(box, row)]
            for i, j, cell in self.bins(row):
                piece = clip(row, cell)
                if box_area(piece) <= 0:
                    continue
                covered = [clip(box, piece) for box in near if overlap(box, piece)]
                self.free[j][i] += box_area(piece) - (union_area(covered) if covered else 0.0)

    def add_cell(self, kind, box):
        grid = self.area.setdefault(kind, [[0.0] * (len(self.xs) - 1) for _ in self.ys[1:]])
        for i, j, cell in self.bins(box):
            grid[j][i] += box_area(clip(box, cell))

    def density(self, kind, i, j):
        return self.area[kind][j][i] / self.free[j][i]

    def counted(self, i, j):
        cell_area = (self.xs[i + 1] - self.xs[i]) * (self.ys[j + 1] - self.ys[j])
        return self.free[j][i] >= LEAST_FREE_SHARE * cell_area


def find_band(design, settings):
    halo = float(settings["pair_halo"][0])
    logs = [component for component in design["components"] if component["master"] == settings["log_master_name"][0]]
    if not logs:
        raise CheckError(f"no {settings['log_master_name'][0]} macros")
    bottoms = sorted({round(component["box"][1], 3) for component in logs})
    if len(bottoms) != 2:
        raise CheckError(f"the log macros stand in {len(bottoms)} rows, not a north and a south row")
    south = [component for component in logs if round(component["box"][1], 3) == bottoms[0]]
    north = [component for component in logs if round(component["box"][1], 3) == bottoms[1]]
    core_x1 = max(row[2] for row in design["rows"])
    band = (min(component["box"][0] for component in logs) - halo,
            max(component["box"][3] for component in south) + halo,
            core_x1,
            min(component["box"][1] for component in north) - halo)
    if band[3] <= band[1]:
        raise CheckError("the log rows leave no band between them")

    keepouts = design["placement_blockages"]
    if not keepouts:
        raise CheckError("no keep-out: the DEF has no hard placement blockage")
    if len(keepouts) != 1:
        raise CheckError(f"{len(keepouts)} hard placement blockages, where the keep-out is one")
    keepout = keepouts[0]
    if not (band[0] < keepout[0] < keepout[2] < band[2] and keepout[1] < band[3] and keepout[3] > band[1]):
        raise CheckError(f"keep-out {keepout} does not stand in the band {band}")
    return band, keepout, len(south), len(north)


def register_region(box, band, keepout):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if x < keepout[0]:
        return "west of the keep-out"
    if band[1] <= y <= band[3]:
        return "under or over the keep-out" if x <= keepout[2] else "band east of the keep-out"
    return "in the log rows and the south strip"


def colour(density, limit):
    stops = [(0.0, EMPTY_COLOUR), (limit / 2, HALF_LIMIT_COLOUR), (limit, LIMIT_COLOUR), (1.0, FULL_COLOUR)]
    density = min(density, 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if density <= high:
            share = (density - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return FULL_COLOUR


def write_heat_map(path, design, grid, band, keepout, macros, registers, limit):
    die = design["die"]
    width = round((die[2] - die[0]) * PIXELS_PER_UM)
    height = round((die[3] - die[1]) * PIXELS_PER_UM)
    pixels = bytearray(bytes((255, 255, 255)) * (width * height))

    def fill(box, rgb):
        x0, x1 = max(0, round(box[0] * PIXELS_PER_UM)), min(width, round(box[2] * PIXELS_PER_UM))
        y0, y1 = max(0, round(box[1] * PIXELS_PER_UM)), min(height, round(box[3] * PIXELS_PER_UM))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            pixels[3 * (row + x0):3 * (row + x1)] = bytes(rgb) * (x1 - x0)

    def outline(box, rgb):
        line = 1 / PIXELS_PER_UM
        for edge in ((box[0], box[1], box[2], box[1] + line), (box[0], box[3] - line, box[2], box[3]),
                     (box[0], box[1], box[0] + line, box[3]), (box[2] - line, box[1], box[2], box[3])):
            fill(edge, rgb)

    for j in range(len(grid.ys) - 1):
        for i in range(len(grid.xs) - 1):
            box = (grid.xs[i], grid.ys[j], grid.xs[i + 1], grid.ys[j + 1])
            fill(box, colour(grid.density("all", i, j), limit) if grid.counted(i, j) else BLOCKED_COLOUR)
    for box in macros:
        fill(box, MACRO_COLOUR)
        outline(box, (0, 0, 0))
    fill(keepout, KEEPOUT_COLOUR)
    for box in registers:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        fill((centre[0] - 0.3, centre[1] - 0.3, centre[0] + 0.3, centre[1] + 0.3), (0, 0, 0))
    outline(band, (0, 0, 0))

    raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def summary(grid, kind, band_bins, limit):
    values = [grid.density(kind, i, j) for i, j in band_bins]
    over = sum(1 for value in values if value > limit)
    return max(values), sum(values) / len(values), over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs of the flow")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--limit", type=float, required=True, help="highest local density of a band bin, as a fraction")
    parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
    parser.add_argument("--heat-map", help="PNG of the bin densities over the whole core")
    arguments = parser.parse_args()
    label = "stream band density"

    try:
        settings = read_settings(arguments.settings, SETTINGS)
        cells, sites = read_lefs(arguments.lef)
        design = read_def(arguments.layout, cells, sites)
        band, keepout, south_count, north_count = find_band(design, settings)

        # BINS
        # The band's bins are cut at the keep-out's edges and the map's bins
        # carry them on to the core edge, so both share one grid.
        rows = design["rows"]
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        xs = split(core[0], core[2], [band[0], keepout[0], keepout[2]], arguments.bin)
        ys = split(core[1], core[3], [band[1], band[3], keepout[1], keepout[3]], arguments.bin)
        grid = Grid(xs, ys)
        macros = [component["box"] for component in design["components"]
                  if (cells[component["master"]]["class"] or "").startswith("BLOCK")]
        halos = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
                 for box, halo in ((component["box"], component["halo"]) for component in design["components"]) if halo]
        grid.add_rows(rows, design["placement_blockages"] + macros + halos)

        # CELLS
        physical = set(settings["fill_cells"]) | {settings["tap_cell"][0]}
        flops = set(settings["scan_swap"])
        stream_cells = 0
        registers = {}
        for component in design["components"]:
            kind = cells[component["master"]]["class"] or ""
            if not kind.startswith("CORE") or kind in PHYSICAL_CLASSES or component["master"] in physical:
                continue
            grid.add_cell("all", component["box"])
            if STREAM_CELL.match(component["name"]):
                stream_cells += 1
                grid.add_cell("stream", component["box"])
            if STREAM_REGISTER.match(component["name"]) and component["master"] in flops:
                group = "lookahead" if LOOKAHEAD_REGISTER.search(component["name"]) else "other"
                registers.setdefault(group, []).append(component["box"])
        if not stream_cells or not registers:
            raise CheckError(f"no stream cells in {arguments.layout} ({stream_cells} cells, "
                             f"{sum(len(boxes) for boxes in registers.values())} stream registers)")

        band_bins = [(i, j) for j in range(len(ys) - 1) for i in range(len(xs) - 1)
                     if band[0] - 1e-6 <= xs[i] and xs[i + 1] <= band[2] + 1e-6
                     and band[1] - 1e-6 <= ys[j] and ys[j + 1] <= band[3] + 1e-6]
        counted = [(i, j) for i, j in band_bins if grid.counted(i, j)]
        if not counted:
            raise CheckError("no band bin has free rows")
    except (CheckError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL  {label}: {error}")
        return 1

    # REPORT
    widths = sorted({round(xs[i + 1] - xs[i], 2) for i, _ in counted})
    heights = sorted({round(ys[j + 1] - ys[j], 2) for _, j in counted})
    free = sum(grid.free[j][i] for i, j in counted)
    print(f"INFO  band x {band[0]:.2f} to {band[2]:.2f} um, y {band[1]:.2f} to {band[3]:.2f} um between "
          f"{south_count} south and {north_count} north log macros; keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) "
          f"to ({keepout[2]:.2f}, {keepout[3]:.2f}) um")
    print(f"INFO  {len(counted)} of {len(band_bins)} band bins counted ({len(band_bins) - len(counted)} with less than "
          f"{100 * LEAST_FREE_SHARE:.0f}% free rows), {widths[0]:.2f} to {widths[-1]:.2f} um wide and "
          f"{heights[0]:.2f} to {heights[-1]:.2f} um tall, {free:.0f} um2 of free rows")
    for kind, text in (("stream", f"stream cells ({stream_cells} named under g_stream and u_stream_ctrl)"),
                       ("all", "all cells")):
        most, mean, over = summary(grid, kind, counted, arguments.limit)
        whole = sum(grid.area[kind][j][i] for i, j in counted) / free
        print(f"INFO  {text}: bin density max {100 * most:.1f}%, mean {100 * mean:.1f}%, band {100 * whole:.1f}%, "
              f"{over} of {len(counted)} bins ({100 * over / len(counted):.1f}%) over {100 * arguments.limit:.0f}%")
    inside = set(band_bins)
    outside = [(i, j) for j in range(len(ys) - 1) for i in range(len(xs) - 1)
               if (i, j) not in inside and grid.counted(i, j)]
    if outside:
        most, _, over = summary(grid, "all", outside, arguments.limit)
        densest = max(outside, key=lambda bin: grid.density("all", *bin))
        print(f"INFO  outside the band: all-cell bin density max {100 * most:.1f}% at ({xs[densest[0]]:.1f}, "
              f"{ys[densest[1]]:.1f}) um, {over} of {len(outside)} bins over {100 * arguments.limit:.0f}%")
    regions = ["west of the keep-out", "under or over the keep-out", "band east of the keep-out",
               "in the log rows and the south strip"]
    for group in ("lookahead", "other"):
        counts = {region: 0 for region in regions}
        for box in registers.get(group, []):
            counts[register_region(box, band, keepout)] += 1
        total = sum(counts.values())
        print(f"INFO  {total} {'stream lookahead' if group == 'lookahead' else 'other stream'} registers: " + ", ".join(
            f"{count} ({100 * count / total:.0f}%) {region}" for region, count in counts.items()))

    if arguments.heat_map:
        try:
            write_heat_map(arguments.heat_map, design, grid, band, keepout, macros,
                           [box for boxes in registers.values() for box in boxes], arguments.limit)
        except OSError as error:
            print(f"FAIL  {label}: heat map not written: {error}")
            return 1
        print(f"INFO  heat map {arguments.heat_map}: blue 0%, green {50 * arguments.limit:.0f}%, "
              f"yellow {100 * arguments.limit:.0f}%, red 100% and over, grey too little free row, "
              f"black dots stream registers")

    # The verdict counts every cell in a bin. The flat netlist leaves most of
    # the stream logic without its unit's name, and routing sees all cells.
    most, _, over = summary(grid, "all", counted, arguments.limit)
    worst = max(counted, key=lambda bin: grid.density("all", *bin))
    verdict = "PASS" if most <= arguments.limit else "FAIL"
    print(f"{verdict}  {label}: all cells fill at most {100 * most:.1f}% of free rows, in the bin at ({xs[worst[0]]:.1f}, "
          f"{ys[worst[1]]:.1f}) um, {over} of {len(counted)} bins over the limit of {100 * arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
