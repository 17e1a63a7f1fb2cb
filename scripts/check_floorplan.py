#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

SETTINGS = [
    "die_size", "utilization_target", "utilization_limit", "keepout_area_share", "keepout_centre", "keepout_layers", "pair_channel",
    "pair_halo", "log_master_name", "index_master_name", "scan_chain_count", "signal_layers",
    "clock_layers", "west_pin_layer", "south_pin_layer", "tech_lef", "cell_lefs", "macro_lefs",
    "scan_swap", "tap_cell", "tie_low_cell", "spare_prefix", "spare_rows", "spare_places", "spare_clock_pin",
    "spare_tie_fanout", "spare_reach", "spare_channel_reach",
]
KEEPOUT_SHARE_TOLERANCE = 0.002
KEEPOUT_CENTRE_TOLERANCE_UM = 0.5
KEEPOUT_SQUARE_TOLERANCE_UM = 0.3
CHAIN_SPREAD = 0.10
PAIR_CHANNEL_TOLERANCE_UM = 0.11
TOP_SIGNAL_LAYER = 7
CLOCK_PORT = "clk"
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")


class CheckError(Exception):
    pass


# Nested lists (the spare rows and places) come out flattened by one level.
def read_settings(path, names=SETTINGS):
    script = f"source {{{path}}}\n" + "".join(
        f"puts [list {name} {{*}}[concat {{*}}[set {name}]]]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        words = line.split()
        settings[words[0]] = words[1:]
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)}")
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": None, "pins": {}}
                elif macro and words[:1] == ["CLASS"]:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:1] == ["SIZE"]:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = None
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif pin and words[:1] == ["DIRECTION"]:
                    cells[macro]["pins"][pin] = words[1]
                elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                    del cells[macro]["pins"][pin]
                    pin = None
    if not cells:
        raise CheckError("no cells in the LEF files")
    return cells


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [statement.strip() for statement in match.group(1).split(";\n") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "scale": scale}

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unread component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "status": place.group(1) if place else "UNPLACED",
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unread pin: {statement[:80]}")
        body = match.group(3)
        use = re.search(r"\+ USE (\S+)", body)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body)
        box = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            if place.group(4) != "N":
                raise CheckError(f"pin {match.group(1)} has orientation {place.group(4)}")
            box = tuple(value / scale for value in (x + int(layer.group(2)), y + int(layer.group(3)),
                                                     x + int(layer.group(4)), y + int(layer.group(5))))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "layer": layer.group(1) if layer else None, "box": box}
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            raise CheckError(f"unread blockage: {statement[:80]}")
        kind = match.group(2) if match.group(2) else "PLACEMENT"
        if "+ SOFT" in match.group(3) or "+ PARTIAL" in match.group(3):
            kind += " SOFT"
        blockages.append((kind, tuple(int(value) / scale for value in match.groups()[3:])))
    design["blockages"] = blockages

    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section):
            layer = None
            for token in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)?|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement):
                if token.group(1):
                    layer = token.group(1)
                    width = int(token.group(2)) / scale if token.group(2) else 0.0
                    points = []
                elif token.group(3) and layer:
                    x = points[-1][0] if token.group(3) == "*" else int(token.group(3)) / scale
                    y = points[-1][1] if token.group(4) == "*" else int(token.group(4)) / scale
                    points.append((x, y))
                    if len(points) >= 2:
                        (x0, y0), (x1, y1) = points[-2], points[-1]
                        half = width / 2
                        shapes.append((section, layer, (min(x0, x1) - half, min(y0, y1) - half,
                                                        max(x0, x1) + half, max(y0, y1) + half)))
    design["shapes"] = shapes

    nets = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unread net: {statement[:80]}")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    design["nets"] = nets
    return design


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(box[0] <= xa and xb <= box[2] and box[1] <= ya and yb <= box[3] for box in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def cell_box(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def bank_index(name):
    match = re.search(r".*\[(\d+)\\?\]", name)
    if not match:
        raise CheckError(f"macro {name} has no bank index")
    return int(match.group(1))


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def check_macros(design, cells, settings, report):
    die = design["die"]
    core = None
    macros = {"log": [], "index": []}
    for name, component in design["components"].items():
        for kind in ("log", "index"):
            if component["master"] == settings[f"{kind}_master_name"][0]:
                if not component["place"]:
                    raise CheckError(f"macro {name} is not placed")
                macros[kind].append((bank_index(name), name, component))
    report.check(len(macros["log"]) == 16 and len(macros["index"]) == 4,
                 f"macros: {len(macros['log'])} log and {len(macros['index'])} index banks (16 and 4)")

    boxes = []
    for kind in ("log", "index"):
        for _, name, component in macros[kind]:
            orient = component["place"][2]
            report.check(orient in ("N", "FN"), f"macro {name} orientation {orient} is R0 or MY")
            box = cell_box(component, cells)
            report.check(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                         f"macro {name} lies inside the die")
            boxes.append((name, box))
    for i, (name_a, box_a) in enumerate(boxes):
        for name_b, box_b in boxes[i + 1:]:
            if overlap(box_a, box_b):
                report.check(False, f"macros {name_a} and {name_b} overlap")

    channel = float(settings["pair_channel"][0])
    halo = float(settings["pair_halo"][0])
    footprints = []
    channels = []
    for kind in ("log", "index"):
        banks = {bank: (name, component) for bank, name, component in macros[kind]}
        for pair in range(len(banks) // 2):
            if 2 * pair not in banks or 2 * pair + 1 not in banks:
                report.check(False, f"{kind} pair {pair} lacks a bank")
                continue
            west_name, west = banks[2 * pair]
            east_name, east = banks[2 * pair + 1]
            west_box, east_box = cell_box(west, cells), cell_box(east, cells)
            facing = (west["place"][2] == "FN" and east["place"][2] == "N"
                      and abs(west_box[1] - east_box[1]) < 1e-6
                      and abs(east_box[0] - west_box[2] - channel) <= PAIR_CHANNEL_TOLERANCE_UM)
            report.check(facing, f"{kind} pair {pair}: banks {2 * pair} (MY) and {2 * pair + 1} (R0) face a "
                                 f"{east_box[0] - west_box[2]:.3f} um channel")
            footprints.append((f"{kind} pair {pair}", (west_box[0], west_box[1], east_box[2], east_box[3])))
            channels.append((f"pin channel of {kind} pair {pair}",
                             (west_box[2], min(west_box[1], east_box[1]) - halo,
                              east_box[0], max(west_box[3], east_box[3]) + halo)))
    return footprints, channels


def core_box(design, cells):
    rows = [cell_box(component, cells) for component in design["components"].values()
            if component["place"] and cells.get(component["master"], {}).get("class") == "CORE WELLTAP"]
    if not rows:
        raise CheckError("no tap cells, so the core edge is unknown")
    return (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))


def check_keepout(design, cells, settings, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    hard = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    report.check(len(hard) == 1, f"one hard placement blockage ({len(hard)})")
    if not hard:
        return None
    keepout = hard[0]
    side_x, side_y = keepout[2] - keepout[0], keepout[3] - keepout[1]
    share = side_x * side_y / (width * height)
    target_share = float(settings["keepout_area_share"][0])
    report.check(abs(share - target_share) <= KEEPOUT_SHARE_TOLERANCE,
                 f"keep-out {side_x:.3f} x {side_y:.3f} um is {100 * share:.2f}% of the outline ({100 * target_share:.0f}%)")
    report.check(abs(side_x - side_y) <= KEEPOUT_SQUARE_TOLERANCE_UM, "keep-out is square")
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    target = (die[0] + float(settings["keepout_centre"][0]) * width, die[1] + float(settings["keepout_centre"][1]) * height)
    report.check(abs(centre[0] - target[0]) <= KEEPOUT_CENTRE_TOLERANCE_UM and abs(centre[1] - target[1]) <= KEEPOUT_CENTRE_TOLERANCE_UM,
                 f"keep-out centre ({centre[0]:.2f}, {centre[1]:.2f}) um at ({target[0]:.2f}, {target[1]:.2f})")
    for layer in settings["keepout_layers"]:
        covered = any(kind == layer and box[0] <= keepout[0] and box[1] <= keepout[1]
                      and box[2] >= keepout[2] and box[3] >= keepout[3] for kind, box in design["blockages"])
        report.check(covered, f"routing blockage on {layer} covers the keep-out")

    inside = [name for name, component in design["components"].items()
              if component["place"] and overlap(cell_box(component, cells), keepout)]
    report.check(not inside, f"no cell inside the keep-out ({len(inside)}{': ' + inside[0] if inside else ''})")
    lower_layers = set(settings["keepout_layers"])
    wires = [(layer, box) for _, layer, box in design["shapes"] if layer in lower_layers and overlap(box, keepout)]
    report.check(not wires, f"no wire of {', '.join(settings['keepout_layers'])} inside the keep-out ({len(wires)}"
                            f"{': ' + wires[0][0] + ' ' + str(wires[0][1]) if wires else ''})")
    return keepout


def pair_halos(footprints, core, halo):
    halos = []
    for name, box in footprints:
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        # no halo where a pair meets the core edge
        grown = (core[0] if box[0] - core[0] < halo else grown[0], core[1] if box[1] - core[1] < halo else grown[1],
                 core[2] if core[2] - box[2] < halo else grown[2], core[3] if core[3] - box[3] < halo else grown[3])
        halos.append((f"halo of {name}", (max(grown[0], core[0]), max(grown[1], core[1]),
                                          min(grown[2], core[2]), min(grown[3], core[3]))))
    return halos


def read_open_keys(path):
    keys = set()
    with open(path) as handle:
        for row in handle:
            words = row.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def check_utilization(design, scan_design, cells, settings, footprints, keepout, open_keys, report):
    core = core_box(design, cells)
    blocked = [box for _, box in pair_halos(footprints, core, float(settings["pair_halo"][0]))]
    if keepout:
        blocked.append(keepout)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)

    def cell_area(source):
        total = 0.0
        for component in source["components"].values():
            cell = cells.get(component["master"])
            if cell is None:
                raise CheckError(f"cell {component['master']} is in no LEF")
            if cell["class"].startswith("CORE") and cell["class"] != "CORE WELLTAP" and component["master"] != settings["tap_cell"][0]:
                total += cell["size"][0] * cell["size"][1]
        return total

    die = design["die"]
    width, height = (float(value) for value in settings["die_size"])
    report.check(abs(die[2] - die[0] - width) < 1e-6 and abs(die[3] - die[1] - height) < 1e-6,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is the held outline {width:.3f} x {height:.3f}")
    start = cell_area(scan_design) / free
    target = float(settings["utilization_target"][0])
    limit = float(settings["utilization_limit"][0])
    text = f"starting utilization {100 * start:.1f}% of {free:.0f} um2 free area"
    if start > target and "starting_utilization" in open_keys:
        print(f"OPEN  {text}, over the required {100 * target:.0f}%, listed as starting_utilization on the open items")
    else:
        report.check(start <= target, f"{text} (required at most {100 * target:.0f}%)")
    report.check(start <= limit, f"{text} (the floorplan stage stops over {100 * limit:.0f}%)")
    print(f"INFO  placed utilization {100 * cell_area(design) / free:.1f}% of the free area")


def check_pins(design, settings, report):
    die = design["die"]
    west_layer, south_layer = settings["west_pin_layer"][0], settings["south_pin_layer"][0]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box is None:
            report.check(False, f"pin {name} is placed")
            continue
        port = name.split("[")[0]
        if port.startswith(("trig_", "rpt_")):
            ok = abs(box[0] - die[0]) < 1e-6 and pin["layer"] == west_layer
            if not ok:
                report.check(False, f"pin {name} on the west edge on {west_layer} (at {box}, {pin['layer']})")
        else:
            ok = abs(box[1] - die[1]) < 1e-6 and pin["layer"] == south_layer
            if not ok:
                report.check(False, f"pin {name} on the south edge on {south_layer} (at {box}, {pin['layer']})")
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    report.check(len(signal_pins) > 0 and not any("pin " in failure for failure in report.failures),
                 f"{len(signal_pins)} signal pins on their edges and layers")


def check_chains(design, settings, prefix, report):
    scan_masters = set(settings["scan_swap"][1::2])
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
                drivers.setdefault(instance, {})[pin] = net
    pin_nets = {pin: net for net, connections in design["nets"].items()
                for instance, pin in connections if instance == "PIN"}
    flops = {name for name, component in components.items() if component["master"] in scan_masters}
    spares = {name for name in flops if name.startswith(prefix)}

    def is_repeater(instance):
        return REPEATER.match(components[instance]["master"]) is not None

    def reachable(net):
        """The scan inputs and scan output ports that a net reaches through repeaters."""
        inputs, ports, seen, frontier = [], [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif instance in flops and pin == "SI":
                    inputs.append(instance)
                elif is_repeater(instance) and pin == "A":
                    frontier.append(drivers[instance].get("Y"))
        return inputs, ports

    chained = set()
    chained_spares = []
    lengths = []
    for chain in range(int(settings["scan_chain_count"][0])):
        net = pin_nets.get(f"scan_in[{chain}]")
        length = 0
        reached = False
        while net is not None and length <= len(flops):
            inputs, ports = reachable(net)
            if f"scan_out[{chain}]" in ports:
                reached = not inputs
                break
            if len(inputs) != 1 or inputs[0] in chained:
                break
            chained.add(inputs[0])
            if inputs[0] in spares:
                chained_spares.append(f"{inputs[0]} in chain {chain}")
            length += 1
            net = drivers[inputs[0]].get("QN")
        report.check(reached, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] over {length} flops")
        lengths.append(length)
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within {100 * CHAIN_SPREAD:.0f}% ({100 * spread:.1f}%)")
    counted = flops - spares
    missing = counted - chained
    report.check(not missing, f"every scan flop is in a chain ({len(counted) - len(missing)} of {len(counted)})")

    enable = pin_nets.get("scan_en")
    reached = set()
    frontier = [enable] if enable else []
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            if pin == "SE":
                reached.add(instance)
            elif is_repeater(instance) and pin == "A":
                frontier.append(drivers[instance].get("Y"))
    unreached = counted - reached
    report.check(not unreached, f"SE of every scan flop hangs on scan_en ({len(counted) - len(unreached)} of {len(counted)})")
    report.check(not chained_spares, f"no spare on a scan chain ({len(chained_spares)}"
                                     f"{': ' + chained_spares[0] if chained_spares else ''})")


def check_layers(design, settings, report):
    for name in ("signal_layers", "clock_layers"):
        value = settings[name][0]
        match = re.fullmatch(r"M(\d+)-M(\d+)", value)
        report.check(bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) <= TOP_SIGNAL_LAYER,
                     f"{name.replace('_', ' ')} {value} within M1-M{TOP_SIGNAL_LAYER}")
    high = [layer for section, layer, _ in design["shapes"]
            if section == "NETS" and re.fullmatch(r"M\d+", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, f"no signal wire above M{TOP_SIGNAL_LAYER} ({len(high)})")


def spare_plan(settings):
    """Planned spares by instance name, as (cluster, slot, cell)."""
    prefix = settings["spare_prefix"][0] if settings["spare_prefix"] else ""
    rows, places = settings["spare_rows"], settings["spare_places"]
    if not prefix:
        raise CheckError("the spare prefix is empty")
    if not rows or len(rows) % 2 or not places or len(places) % 3:
        raise CheckError("spare rows or places are not slot and cell pairs and cluster triples")
    for value in places[1::3] + places[2::3]:
        float(value)
    planned = {}
    for cluster in places[0::3]:
        for slot, master in zip(rows[0::2], rows[1::2]):
            planned[f"{prefix}{cluster}_{slot}"] = (cluster, slot, master)
    return prefix, planned


def plain(name):
    return name.replace("\\", "")


def check_spare_cells(design, prefix, planned, report):
    components = design["components"]
    carried = {name: component for name, component in components.items() if name.startswith(prefix)}
    wanted, found = {}, {}
    for _, _, master in planned.values():
        wanted[master] = wanted.get(master, 0) + 1
    for component in carried.values():
        found[component["master"]] = found.get(component["master"], 0) + 1
    counts = ", ".join(f"{master} {found.get(master, 0)} of {count}" for master, count in wanted.items())
    extra = sorted(set(found) - set(wanted))
    report.check(found == wanted, f"spare cells per type: {counts}"
                                  f"{''.join(f', {master} {found[master]} unplanned' for master in extra)}")

    wrong = []
    for name, (_, _, master) in planned.items():
        component = components.get(name)
        if component is None:
            wrong.append(f"{name} is missing")
        elif component["master"] != master:
            wrong.append(f"{name} is {component['master']}, planned {master}")
        elif component["status"] != "FIXED":
            wrong.append(f"{name} is {component['status']}, not FIXED")
    report.check(not wrong, f"every planned spare stands FIXED with its planned cell "
                            f"({len(planned) - len(wrong)} of {len(planned)}{': ' + wrong[0] if wrong else ''})")

    unplanned = sorted(set(carried) - set(planned))
    report.check(not unplanned, f"no unplanned instance carries the prefix {prefix} "
                                f"({len(unplanned)}{': ' + plain(unplanned[0]) if unplanned else ''})")


def spare_boxes(design, cells, planned):
    boxes = {}
    for name, (_, _, master) in planned.items():
        component = design["components"].get(name)
        if component and component["place"] and component["master"] == master and cells.get(master, {}).get("size"):
            boxes[name] = cell_box(component, cells)
    return boxes


def check_spare_areas(boxes, areas, report):
    offenders = []
    for name, box in sorted(boxes.items()):
        area = next((label for label, area_box in areas if overlap(box, area_box)), None)
        if area:
            offenders.append(f"{name} in the {area}")
    report.check(not offenders, f"no spare in the keep-out, a macro halo or a pin channel ({len(offenders)} of "
                                f"{len(boxes)}{': ' + offenders[0] if offenders else ''})")


def check_spare_reach(design, cells, settings, planned, boxes, channels, report):
    clusters = {}
    for name, box in boxes.items():
        cluster = planned[name][0]
        if cluster in clusters:
            known = clusters[cluster]
            box = (min(known[0], box[0]), min(known[1], box[1]), max(known[2], box[2]), max(known[3], box[3]))
        clusters[cluster] = box
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in clusters.values()]
    if not centres:
        raise CheckError("no spare cluster is placed, so the reach cannot be measured")

    tap = settings["tap_cell"][0]
    farthest = {False: (-1.0, None), True: (-1.0, None)}
    beyond = {False: 0, True: 0}
    limits = {False: float(settings["spare_reach"][0]), True: float(settings["spare_channel_reach"][0])}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if (not cell["class"].startswith("CORE") or cell["class"] in ("CORE SPACER", "CORE WELLTAP")
                or component["master"] == tap or name in planned):
            continue
        if not component["place"]:
            raise CheckError(f"logic cell {plain(name)} is not placed")
        box = cell_box(component, cells)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        in_channel = any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for _, area in channels)
        distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
        if distance > farthest[in_channel][0]:
            farthest[in_channel] = (distance, name)
        if distance > limits[in_channel]:
            beyond[in_channel] += 1

    for in_channel, where in ((False, "outside the pin channels"), (True, "in a pin channel")):
        distance, name = farthest[in_channel]
        if name is None:
            report.check(False, f"spare reach {where}: no logic cell found there")
            continue
        report.check(distance <= limits[in_channel],
                     f"spare reach {where}: farthest logic cell {plain(name)} lies {distance:.1f} um from a cluster "
                     f"centre (at most {limits[in_channel]:g} um, {beyond[in_channel]} cells beyond)")


# A used spare flop stays off the chains, so its scan pins keep their ties.
SPARE_SCAN_PINS = ("SE", "SI")


def read_used(path):
    """Spares that a metal-only change uses, from the list its layout stage writes."""
    with open(path) as handle:
        match = re.fullmatch(r"\s*set spare_used \{([^{}]*)\}\s*", handle.read())
    if not match:
        raise CheckError(f"{path} is not a spare_used list")
    return set(match.group(1).split())


def check_spare_ties(design, cells, settings, planned, report, used=frozenset()):
    components = design["components"]
    tie_low = settings["tie_low_cell"][0]
    clock_pin = settings["spare_clock_pin"][0]
    fanout = int(settings["spare_tie_fanout"][0])
    connected = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            connected[(instance, pin)] = net

    # nets that the clock port reaches through repeaters
    clock_nets, frontier = set(), [connected.get(("PIN", CLOCK_PORT))]
    while frontier:
        net = frontier.pop()
        if net is None or net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance != "PIN" and pin == "A" and REPEATER.match(components[instance]["master"]):
                frontier.append(connected.get((instance, "Y")))

    tie_nets = {}
    for name, (cluster, _, master) in planned.items():
        if master == tie_low:
            tie_nets[f"{name}_net"] = cluster

    def driven(net):
        return any(instance == "PIN" or cells[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"
                   for instance, pin in design["nets"].get(net, []))

    unknown = sorted(used - set(planned))
    if unknown:
        raise CheckError(f"the used spare {unknown[0]} is not in the plan")
    inputs = clocks = 0
    input_faults, clock_faults, output_faults, used_faults = [], [], [], []
    for name, (cluster, _, master) in sorted(planned.items()):
        if name not in components or components[name]["master"] != master:
            continue
        for pin, direction in cells[master]["pins"].items():
            net = connected.get((name, pin))
            if name in used and pin != clock_pin:
                if direction == "INPUT" and pin in SPARE_SCAN_PINS:
                    if tie_nets.get(net) != cluster:
                        used_faults.append(f"{name}/{pin} is on {plain(net) if net else 'no net'}, not its tie")
                elif direction == "INPUT" and (net is None or net in tie_nets or not driven(net)):
                    used_faults.append(f"{name}/{pin} is on {plain(net) if net else 'no net'}, which no logic drives")
                elif direction == "OUTPUT" and (net is None or len(design["nets"][net]) < 2):
                    used_faults.append(f"{name}/{pin} drives nothing")
                continue
            if direction == "INPUT" and pin == clock_pin:
                clocks += 1
                if net not in clock_nets or net in tie_nets:
                    clock_faults.append(f"{name}/{pin} is on {plain(net) if net else 'no net'}")
            elif direction == "INPUT":
                inputs += 1
                if tie_nets.get(net) != cluster:
                    input_faults.append(f"{name}/{pin} is on {plain(net) if net else 'no net'}")
            elif direction != "OUTPUT":
                raise CheckError(f"pin {pin} of {master} has direction {direction}")
            elif master == tie_low:
                if net != f"{name}_net":
                    output_faults.append(f"{name}/{pin} drives {plain(net) if net else 'no net'}")
            elif net is not None and len(design["nets"][net]) > 1:
                output_faults.append(f"{name}/{pin} drives {plain(net)}")
    report.check(not input_faults, f"spare inputs but {clock_pin} on their own cluster's tie nets "
                                   f"({inputs - len(input_faults)} of {inputs}{': ' + input_faults[0] if input_faults else ''})")

    most, most_net = 0, None
    load_faults = []
    for net, cluster in sorted(tie_nets.items()):
        if net not in design["nets"]:
            load_faults.append(f"{net} is missing")
            continue
        tie = net[:-len("_net")]
        loads = [(instance, pin) for instance, pin in design["nets"][net] if instance != tie]
        if len(loads) > most:
            most, most_net = len(loads), net
        if len(loads) > fanout:
            load_faults.append(f"{net} has {len(loads)} loads")
        strangers = [f"{plain(instance)}/{pin}" for instance, pin in loads
                     if planned.get(instance, ("",))[0] != cluster]
        if strangers:
            load_faults.append(f"{net} reaches {strangers[0]}")
    report.check(not load_faults, f"spare tie nets load only their own cluster's spares, at most {fanout} each "
                                  f"({most} on {most_net}{'; ' + load_faults[0] if load_faults else ''})")

    report.check(not clock_faults, f"spare flop clocks on the clock ({clocks - len(clock_faults)} of {clocks}"
                                   f"{': ' + clock_faults[0] if clock_faults else ''})")
    report.check(not output_faults, f"spare outputs drive nothing but the low ties' own nets ({len(output_faults)}"
                                    f"{': ' + output_faults[0] if output_faults else ''})")
    if used:
        report.check(not used_faults, f"used spares have every input driven by logic and every output loaded ({len(used)} used"
                                      f"{': ' + used_faults[0] if used_faults else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF right after the scan flops were swapped in")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--open-items", required=True, help="the list of open items, a row per key")
    parser.add_argument("--used", help="the spares that a metal-only change uses, as its layout stage lists them")
    arguments = parser.parse_args()

    report = Report()
    try:
        for path in (arguments.placed, arguments.scan_def, arguments.settings, arguments.open_items):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        settings = read_settings(arguments.settings)
        cells = read_lef_cells([settings["tech_lef"][0]] + settings["cell_lefs"] + settings["macro_lefs"])
        design = read_def(arguments.placed)
        scan_design = read_def(arguments.scan_def)
        prefix, planned = spare_plan(settings)
        footprints, channels = check_macros(design, cells, settings, report)
        keepout = check_keepout(design, cells, settings, report)
        check_utilization(design, scan_design, cells, settings, footprints, keepout, read_open_keys(arguments.open_items),
                          report)
        check_pins(design, settings, report)
        check_chains(design, settings, prefix, report)
        check_layers(design, settings, report)

        check_spare_cells(design, prefix, planned, report)
        boxes = spare_boxes(design, cells, planned)
        halos = pair_halos(footprints, core_box(design, cells), float(settings["pair_halo"][0]))
        areas = ([("keep-out", keepout)] if keepout else []) + channels + halos
        check_spare_areas(boxes, areas, report)
        check_spare_reach(design, cells, settings, planned, boxes, channels, report)
        used = read_used(arguments.used) if arguments.used else frozenset()
        check_spare_ties(design, cells, settings, planned, report, used)
    except (CheckError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL  {error}")
        return 1
    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(report.failures)} of the checks above")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
