#!/usr/bin/env python3
"""Holds the hand-off views to the final layout, the netlist and the functional port budgets."""

import argparse
import fnmatch
import os
import re
import sys

import model_margin

SIGNAL_LAYERS = {"west": "M4", "south": "M5"}
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class ViewError(Exception):
    pass


def report(verdict, label, message):
    print(f"{verdict}  {label}: {message}")
    return verdict == "PASS"


# LEF
def read_lef(path):
    """Size, pins {name: (direction, use, [(layer, rect)])} and obstructions {layer: [rect]} of the one macro."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    macros = []
    pins = {}
    obstructions = {}
    size = None
    state = ["top"]
    pin = layer = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.replace(";", " ;").split()
        where = state[-1]
        if where == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                continue
            if words[0] == "UNITS":
                state.append("units")
            elif words[0] == "MACRO":
                macros.append(words[1])
                state.append("macro")
            elif words[:2] == ["END", "LIBRARY"]:
                state.append("done")
            else:
                raise ViewError(f"{path}:{number}: unread line '{line}'")
        elif where == "units":
            if words[0] == "END":
                state.pop()
            elif words[0] != "DATABASE":
                raise ViewError(f"{path}:{number}: unread line '{line}'")
        elif where == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ViewError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = [None, None, []]
                state.append("pin")
            elif words[0] == "OBS":
                state.append("obs")
            elif words[0] == "END" and words[1] == macros[-1]:
                state.pop()
            else:
                raise ViewError(f"{path}:{number}: unread line '{line}'")
        elif where == "pin":
            if words[0] == "DIRECTION":
                pins[pin][0] = words[1].lower()
            elif words[0] == "USE":
                pins[pin][1] = words[1].lower()
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                continue
            elif words[0] == "PORT":
                state.append("port")
            elif words[0] == "END" and words[1] == pin:
                state.pop()
            else:
                raise ViewError(f"{path}:{number}: unread line '{line}'")
        elif where in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if layer is None:
                    raise ViewError(f"{path}:{number}: a rectangle before any layer")
                if where == "port":
                    pins[pin][2].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif words[0] == "END":
                state.pop()
                layer = None
            else:
                raise ViewError(f"{path}:{number}: unread line '{line}'")
        else:
            raise ViewError(f"{path}:{number}: text after END LIBRARY")
    if state != ["top", "done"]:
        raise ViewError(f"{path} ends early")
    if len(macros) != 1 or size is None:
        raise ViewError(f"{path} holds {len(macros)} macros, one with a size expected")
    return macros[0], size, pins, obstructions


# DEF
def read_def(path):
    """Die, pins {name: (direction, use, [(layer, rect)])} and routing blockages {layer: [rect]}, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_section) or not re.search(r"^END DESIGN", text, re.M):
        raise ViewError(f"{path} has no units, die area, pin section or end")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", pins_section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            raise ViewError(f"{path}: unread pin entry '{entry[:60]}'")
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) != "N":
                raise ViewError(f"{path}: pin {head.group(1)} is not placed in orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                shapes.append((layer, ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)))
        if not shapes:
            raise ViewError(f"{path}: pin {head.group(1)} has no shape")
        pins[head.group(1)] = (head.group(2).lower(), head.group(3).lower(), shapes)
    if len(pins) != int(pins_section.group(1)):
        raise ViewError(f"{path}: {len(pins)} pins read, {pins_section.group(1)} declared")
    blockages = {}
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for layer, *corners in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          section.group(1)):
            blockages.setdefault(layer, []).append(tuple(int(value) / scale for value in corners))
    return die, pins, blockages


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    sides = [name for name, touches in (("west", x0 <= 0), ("south", y0 <= 0), ("east", x1 >= width),
                                        ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_lef(lef_path, def_path, top):
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins, blockages = read_def(def_path)
    if macro != top:
        raise ViewError(f"the macro is {macro}, not {top}")
    if die[:2] != (0.0, 0.0) or abs(size[0] - die[2]) > 1e-6 or abs(size[1] - die[3]) > 1e-6:
        raise ViewError(f"size {size[0]} x {size[1]} against the die {die}")
    if set(lef_pins) != set(def_pins):
        extra = sorted(set(lef_pins) - set(def_pins))[:3]
        missing = sorted(set(def_pins) - set(lef_pins))[:3]
        raise ViewError(f"pins differ: not in the DEF {extra}, not in the LEF {missing}")
    counts = {}
    for name, (direction, use, shapes) in sorted(def_pins.items()):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if (lef_direction, lef_use) != (direction, use):
            raise ViewError(f"pin {name} is {lef_direction} {lef_use} in the LEF, {direction} {use} in the DEF")
        rounded = lambda items: sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in items)
        if rounded(lef_shapes) != rounded(shapes):
            raise ViewError(f"pin {name} has other shapes in the LEF than in the DEF")
        if use == "signal":
            (layer, rect), = shapes
            edge = edge_of(rect, size)
            if edge not in SIGNAL_LAYERS or SIGNAL_LAYERS[edge] != layer:
                raise ViewError(f"pin {name} lies on the {edge} edge on {layer}")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        elif {layer for layer, _ in shapes} != {"M9"}:
            raise ViewError(f"supply pin {name} is not on M9 alone")
    whole = (0.0, 0.0) + size
    for layer in CLOSED_LAYERS:
        if not any(covers(rect, whole) for rect in obstructions.get(layer, [])):
            raise ViewError(f"{layer} is not closed over the block")
        for blockage in blockages.get(layer, []):
            if blockage not in obstructions[layer]:
                raise ViewError(f"the keep-out {blockage} on {layer} is not listed")
    if not any(blockages.get(layer) for layer in CLOSED_LAYERS):
        raise ViewError("the DEF has no keep-out blockage")
    supplies = {name: len(shapes) for name, (_, use, shapes) in def_pins.items() if use != "signal"}
    return (f"{size[0]} x {size[1]} um, " + ", ".join(f"{count} pins {edge} {layer}"
                                                      for (edge, layer), count in sorted(counts.items()))
            + ", " + ", ".join(f"{name} {count} M9 straps" for name, count in sorted(supplies.items()))
            + ", M1 to M7 closed with the keep-out")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!&|^*\'$/]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    leftover = LIBERTY_TOKEN.sub(" ", text).split()
    if leftover:
        raise ViewError(f"{path}: unread text '{leftover[0]}'")
    position = 0

    def peek():
        if position >= len(tokens):
            raise ViewError(f"{path} ends early")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        position += 1
        if expected is not None and token != expected:
            raise ViewError(f"{path}: '{expected}' expected, '{token}' found (token {position})")
        return token

    def statement(into):
        name = take()
        separator = take()
        if separator == ":":
            values = []
            while peek() != ";":
                values.append(take().strip('"'))
            take(";")
            into.attributes[name] = " ".join(values)
            return
        if separator != "(":
            raise ViewError(f"{path}: '{separator}' after {name} (token {position})")
        arguments = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(token.strip('"'))
        following = take()
        if following == ";":
            into.attributes[name] = arguments
        elif following == "{":
            group = Group(name, arguments)
            while peek() != "}":
                statement(group)
            take("}")
            into.groups.append(group)
        else:
            raise ViewError(f"{path}: '{following}' after {name}(...) (token {position})")

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ViewError(f"{path} holds no single library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, templates, point):
    """Linear interpolation of a one- or two-dimensional table at {variable: value}."""
    template = templates.get(table.arguments[0]) if table.arguments else None
    if table.arguments and table.arguments[0] == "scalar":
        return numbers(table.attributes["values"][0])[0]
    if template is None:
        raise ViewError(f"table template {table.arguments} is missing")
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        values = table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
        if variable not in point:
            raise ViewError(f"no value for the table variable {variable}")
        axes.append((numbers(values[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        for lower in range(len(axis) - 1):
            if value <= axis[lower + 1] or lower == len(axis) - 2:
                share = (value - axis[lower]) / (axis[lower + 1] - axis[lower])
                return [(lower, 1 - share), (lower + 1, share)]

    if len(axes) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * flat[index] for index, weight in weights(*axes[0]))
    return sum(first_weight * second_weight * rows[first][second]
               for first, first_weight in weights(*axes[0]) for second, second_weight in weights(*axes[1]))


def liberty_pins(library, top):
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ViewError(f"no cell {top}")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        for name in group.arguments:
            if name in pins:
                raise ViewError(f"pin {name} twice")
            pins[name] = group
    return pins


def timing_groups(pin, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == timing_type]


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise ViewError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 header.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path} declares no ports")
    return ports


def read_boundary(path, ports):
    """-max port delays of a hand-off SDC that sets a driver on every input and a load on every output."""
    with open(path) as handle:
        text = handle.read()
    driven = set(re.findall(r"^set_driving_cell .*\[get_ports \{([^}]+)\}\]$", text, re.M))
    loaded = set(re.findall(r"^set_load -pin_load [0-9.]+ \[get_ports \{([^}]+)\}\]$", text, re.M))
    delays = {port: float(value) for value, port in re.findall(
        r"^set_(?:input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\] -max -add_delay "
        r"\[get_ports \{([^}]+)\}\]$", text, re.M)}
    for name, direction in sorted(ports.items()):
        if direction == "input" and name not in driven:
            raise ViewError(f"{path} sets no driving cell on {name}")
        if direction == "output" and name not in loaded:
            raise ViewError(f"{path} sets no load on {name}")
        if name != "clk" and name not in delays:
            raise ViewError(f"{path} gives {direction} {name} no -max delay")
    return delays


def check_liberty(path, ports, top, slew):
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    pins = liberty_pins(library, top)
    if set(pins) != set(ports):
        extra = sorted(set(pins) - set(ports))[:3]
        missing = sorted(set(ports) - set(pins))[:3]
        raise ViewError(f"pins differ from the netlist's ports: extra {extra}, missing {missing}")
    clock = pins.get("clk")
    if clock.attributes.get("clock") != "true":
        raise ViewError("clk is not a clock pin")
    insertion = {}
    for side in ("min", "max"):
        tree = timing_groups(clock, f"{side}_clock_tree_path")
        if len(tree) != 1:
            raise ViewError(f"clk has no {side} clock tree path")
        insertion[side] = max(table_value(table, templates, {"input_net_transition": slew})
                              for table in tree[0].groups if table.kind in ("cell_rise", "cell_fall"))
    for name, direction in sorted(ports.items()):
        pin = pins[name]
        if pin.attributes.get("direction") != direction:
            raise ViewError(f"{name} is {pin.attributes.get('direction')} in the model, {direction} in the netlist")
        if name == "clk":
            continue
        if direction == "input":
            for kind in ("setup_rising", "hold_rising"):
                arcs = [arc for arc in timing_groups(pin, kind) if arc.attributes.get("related_pin") == "clk"]
                if not arcs:
                    raise ViewError(f"input {name} has no {kind.replace('_', ' ')} arc to clk")
        elif not [arc for arc in timing_groups(pin, "rising_edge") if arc.attributes.get("related_pin") == "clk"]:
            raise ViewError(f"output {name} has no clock-to-output arc from clk")
    return (f"{len(ports)} ports with their arcs, clock insertion {insertion['min']:.1f} to "
            f"{insertion['max']:.1f} ps at a {slew:g} ps clock slew")


# SDC
STANDALONE = [(re.compile(r"^\s*source\b"), "sources a file"),
              (re.compile(r"(^|[\s{\"])/[A-Za-z]"), "names an absolute path"),
              (re.compile(r"\$"), "reads a variable"),
              (re.compile(r"\[\s*expr\b"), "computes a value"),
              (re.compile(r"-reference_pin"), "times a budget from a pin")]


def check_sdc_text(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    commands = 0
    for number, line in enumerate(lines, 1):
        code = line.split("#")[0] if line.lstrip().startswith("#") else line
        if not code.strip():
            continue
        # Tcl substitutes nothing inside braces, where a name may hold a dollar sign.
        unbraced = re.sub(r"\{[^{}]*\}", "{}", code)
        for pattern, fault in STANDALONE:
            if pattern.search(code if fault == "names an absolute path" else unbraced):
                raise ViewError(f"{path}:{number} {fault}: {line.strip()[:80]}")
        commands += 1
    if not commands:
        raise ViewError(f"{path} holds no command")


def run_timer(args, script, variables, end, log_path):
    """Output lines of a timer script that ran to its end marker without a finding."""
    try:
        return model_margin.run_timer(args.timer, script, dict(variables, FLOW_SETTINGS=args.settings), end,
                                      log_path)
    except model_margin.ModelError as error:
        raise ViewError(str(error))


def check_read(args, log_path):
    output = run_timer(args, args.read_script, {"CHECK_LEF": args.lef, "CHECK_LIB_SS": args.lib_ss,
                                                "CHECK_LIB_FF": args.lib_ff}, "END VIEWS", log_path)
    master = [line for line in output if line.startswith("MASTER ")]
    if len(master) != 1:
        raise ViewError("the abstract's macro was not read")
    return f"the abstract and both models read with no message, {master[0].split()[1]} pins in the abstract"


CORNERS = {"SS": "slow", "FF": "fast"}
TOLERANCE_PS = 1.0
NOISE_PS = 0.001


def time_flat(sdc, corner, args, log_path):
    """Worst slacks and port slacks of the final netlist and SPEF at a corner under one SDC."""
    variables = {"CHECK_NETLIST": args.netlist, "CHECK_SDC": sdc, "CHECK_CORNER": CORNERS[corner],
                 "CHECK_SPEF": args.spef_ss if corner == "SS" else args.spef_ff}
    output = run_timer(args, args.timer_script, variables, "END SDC", log_path)
    slack = [line.split() for line in output if line.startswith("SLACK ")]
    if len(slack) != 1 or len(slack[0]) != 5:
        raise ViewError(f"no slack read on {sdc}, see {log_path}")
    try:
        ports = model_margin.read_port_lines(output, "PORT")
    except model_margin.ModelError as error:
        raise ViewError(f"{error}, see {log_path}")
    return (float(slack[0][2]), float(slack[0][4])), ports


def compare_sdc(handoff, committed, corner):
    """The hand-off SDC must time the layout as the committed one does, at every port too."""
    (setup, hold), ports = handoff
    (flat_setup, flat_hold), flat_ports = committed
    gaps = [(abs(setup - flat_setup), "worst setup"), (abs(hold - flat_hold), "worst hold")]
    if set(ports) != set(flat_ports):
        raise ViewError(f"ports timed differ from flat timing: {sorted(set(ports) ^ set(flat_ports))[:3]}")
    for port, row in ports.items():
        for check, value, flat in zip(("setup", "hold"), row, flat_ports[port]):
            if (value is None) != (flat is None):
                raise ViewError(f"{port} {check}: a path in one timing only")
            if value is not None:
                gaps.append((abs(value - flat), f"{port} {check}"))
    gap, where = max(gaps)
    if gap > TOLERANCE_PS:
        raise ViewError(f"{where} differs from flat timing of the committed SDC by {gap:.2f} ps "
                        f"(limit {TOLERANCE_PS:g})")
    return (f"worst setup {setup:.1f} ps, hold {hold:.1f} ps at {corner}, as flat timing of the committed SDC "
            f"within {gap:.3f} ps at {len(ports)} ports")


def time_model(corner, lib, sdc, args, work):
    """Port slacks of a model in its wrapper under one hand-off SDC."""
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"{args.top}_wrapper.v")
    wrapper_sdc = os.path.join(work, "wrapper.sdc")
    try:
        model_margin.write_wrapper(args.netlist, args.top, wrapper)
        model_margin.write_wrapper_sdc(sdc, args.top, wrapper_sdc)
        return model_margin.time_model(args.timer, args.timer_script, args.settings, CORNERS[corner], lib, wrapper,
                                       wrapper_sdc, os.path.join(work, "timer.log"))
    except model_margin.ModelError as error:
        raise ViewError(str(error))


def check_model(model, flat):
    """No port check may read better on the model than in flat timing of the functional mode."""
    try:
        better = model_margin.excess(model, flat)
    except model_margin.ModelError as error:
        raise ViewError(str(error))
    better = {key: value for key, value in better.items() if value > NOISE_PS}
    if better:
        (port, check), amount = max(better.items(), key=lambda item: item[1])
        raise ViewError(f"the model reads better than flat timing at {len(better)} port checks, "
                        f"the most at {port} {check} by {amount:.3f} ps")
    pessimism = max((flat[port][index] - model[port][index], port, check) for port in flat
                    for index, check in enumerate(("setup", "hold")) if flat[port][index] is not None)
    return (f"no port reads better than flat timing in the functional mode, {len(flat)} ports; "
            f"the most pessimistic is {pessimism[1]} {pessimism[2]} by {pessimism[0]:.1f} ps")


def check_budgets(ports, delays, model, flat, table_path):
    """A port's margin on its functional budget is its setup slack on the model under the hand-off SDC."""
    rows = []
    for name in sorted(delays):
        if name not in model or name not in flat:
            raise ViewError(f"{name} is missing from the model's or the flat timing session")
        rows.append((name, ports[name], delays[name], model[name][0], flat[name][0]))
    with open(table_path, "w") as handle:
        handle.write("port\tdirection\tmax_delay_ps\tmargin_ps\tflat_slack_ps\n")
        for row in rows:
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")

    # The model may be more pessimistic than the layout, never less.
    try:
        better = model_margin.excess({name: model[name] for name in delays}, {name: flat[name] for name in delays})
    except model_margin.ModelError as error:
        raise ViewError(str(error))
    kinder = [(amount, port) for (port, check), amount in better.items() if check == "setup" and amount > NOISE_PS]
    if kinder:
        amount, name = max(kinder)
        raise ViewError(f"{len(kinder)} budget margins read better than flat timing, {name} by {amount:.3f} ps")

    timed = [row for row in rows if row[3] is not None]
    unpathed = [row[0] for row in rows if row[3] is None]
    misses = sorted((margin, direction, name) for name, direction, _, margin, _ in timed if margin < 0)
    if len(misses) == 1:
        margin, direction, name = misses[0]
        raise ViewError(f"{direction} {name} misses its budget by {-margin:.1f} ps, see {table_path}")
    if misses:
        margin, direction, name = misses[0]
        raise ViewError(f"{len(misses)} ports miss their budgets, the most {direction} {name} by {-margin:.1f} ps, "
                        f"see {table_path}")

    least = {}
    for name, direction, _, margin, _ in timed:
        if direction not in least or margin < least[direction][0]:
            least[direction] = (margin, name)
    return (f"{len(timed)} ports timed on the model with the SDC's drivers and loads, least margin "
            + ", ".join(f"{least[side][0]:+.1f} ps on the {side}s ({least[side][1]})" for side in sorted(least))
            + f", none better than flat timing; no functional path at {', '.join(unpathed) or 'no port'}; "
            f"every port in {table_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tpf")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--lib-ss", required=True)
    parser.add_argument("--lib-ff", required=True)
    parser.add_argument("--budget-sdc", required=True, help="hand-off SDC of the functional mode at SS")
    parser.add_argument("--sdc", action="append", default=[],
                        help="CORNER:MODE=PATH, a hand-off SDC to time at SS or FF against the mode's committed SDC")
    parser.add_argument("--model-sdc", action="append", default=[],
                        help="CORNER=PATH, the functional hand-off SDC that times the model of that corner")
    parser.add_argument("--constraints", required=True, help="folder of the committed mode SDCs")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew of the insertion figures (ps)")
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that name the libraries")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--timer-script", required=True, help="timer script that times the ports under one SDC")
    parser.add_argument("--read-script", required=True, help="timer script that reads the LEF and the models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    passed = True

    try:
        passed &= report("PASS", "LEF abstract", check_lef(args.lef, args.def_path, args.top))
    except (OSError, ValueError, ViewError) as error:
        passed &= report("FAIL", "LEF abstract", error)

    try:
        ports = read_ports(args.netlist, args.top)
    except (OSError, ViewError) as error:
        ports = None
        passed &= report("FAIL", "netlist ports", error)
    for corner, path in (("SS", args.lib_ss), ("FF", args.lib_ff)):
        label = f"timing model {corner}"
        try:
            if ports is None:
                raise ViewError("no ports to compare with")
            passed &= report("PASS", label, check_liberty(path, ports, args.top, args.slew))
        except (OSError, ValueError, KeyError, IndexError, ViewError) as error:
            passed &= report("FAIL", label, error)

    try:
        passed &= report("PASS", "views read", check_read(args, os.path.join(args.out, "views_read.log")))
    except (OSError, ViewError) as error:
        passed &= report("FAIL", "views read", error)

    flat = {}

    def flat_timing(corner, mode):
        if (corner, mode) not in flat:
            committed = os.path.join(args.constraints, f"{args.top}_{mode}.sdc")
            flat[(corner, mode)] = time_flat(committed, corner, args,
                                             os.path.join(args.out, f"flat_{mode}_{corner.lower()}.log"))
        return flat[(corner, mode)]

    if not args.sdc:
        passed &= report("FAIL", "hand-off SDC", "none given")
    for entry in args.sdc:
        key, _, path = entry.partition("=")
        corner, _, mode = key.partition(":")
        label = f"hand-off SDC {os.path.basename(path)}"
        try:
            if corner not in CORNERS or not mode or not path:
                raise ViewError(f"'{entry}' names no corner SS or FF and mode")
            check_sdc_text(path)
            handoff = time_flat(path, corner, args, os.path.join(args.out, os.path.basename(path) + ".log"))
            passed &= report("PASS", label, "standalone, read with nothing unmatched, "
                             + compare_sdc(handoff, flat_timing(corner, mode), corner))
        except (OSError, ViewError) as error:
            passed &= report("FAIL", label, error)

    models = {}

    def model_timing(corner, sdc):
        lib = args.lib_ss if corner == "SS" else args.lib_ff
        key = (corner, os.path.realpath(lib), os.path.realpath(sdc))
        if key not in models:
            name = os.path.splitext(os.path.basename(sdc))[0]
            models[key] = time_model(corner, lib, sdc, args, os.path.join(args.out, f"model_{corner.lower()}_{name}"))
        return models[key]

    for entry in args.model_sdc:
        corner, _, path = entry.partition("=")
        label = f"timing model {corner} against flat timing"
        try:
            if corner not in CORNERS or not path:
                raise ViewError(f"'{entry}' names no corner SS or FF")
            passed &= report("PASS", label, check_model(model_timing(corner, path), flat_timing(corner, "func")[1]))
        except (OSError, ViewError) as error:
            passed &= report("FAIL", label, error)
    if not args.model_sdc:
        passed &= report("FAIL", "timing models against flat timing", "no functional SDC given")

    # The model session of the budget SDC is the one above when the two files are the same.
    label = "functional budgets SS"
    try:
        if ports is None:
            raise ViewError("no ports to compare with")
        delays = read_boundary(args.budget_sdc, ports)
        passed &= report("PASS", label, check_budgets(ports, delays, model_timing("SS", args.budget_sdc),
                                                      flat_timing("SS", "func")[1],
                                                      os.path.join(args.out, "budgets_ss.tsv")))
    except (OSError, ViewError) as error:
        passed &= report("FAIL", label, error)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
