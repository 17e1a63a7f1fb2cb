#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist or a DEF with one planted fault, as a case that a project check must fail."""

import argparse
import re
import sys

import netlist


class CaseError(Exception):
    pass


def token(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def statement_span(text, instance):
    match = re.search(r"^[ \t]*\S+[ \t]+" + re.escape(token(instance)) + r"\s+\(", text, re.M)
    if not match:
        raise CaseError(f"no instance {instance} in the netlist text")
    return match.start(), text.index(");", match.end()) + 2


def connection_span(statement, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(", statement)
    if not match:
        raise CaseError(f"no pin {pin} in {statement[:60]}")
    start = match.end()
    end = statement.index("}", start) + 1 if statement[start] == "{" else statement.index(")", start)
    return start, end


def elements(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression]


def join(items):
    items = [item + " " if item.startswith("\\") else item for item in items]
    return items[0] if len(items) == 1 else "{" + ", ".join(items) + "}"


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    first, last = connection_span(statement, pin)
    return elements(statement[first:last])


def set_pin(text, instance, pin, items):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    first, last = connection_span(statement, pin)
    statement = statement[:first] + join(items) + statement[last:]
    return text[:start] + statement + text[end:]


def find_register(design, name):
    found = [instance for instance in design.instances
             if design.kind(instance) == "flop" and instance.split("$", 1)[0] == name]
    if len(found) != 1:
        raise CaseError(f"{len(found)} registers named {name}")
    return found[0]


def macro_clock_gate(design, macro):
    if macro not in design.instances or design.kind(macro) != "macro":
        raise CaseError(f"{macro} is no macro")
    driver, _, _ = design.source(design.net(macro, "clk"))
    if driver is None or driver[0] in ("PORT", "CONST") or design.kind(driver[0]) != "clock_gate":
        raise CaseError(f"{macro}/clk has no clock gate")
    return driver[0]


def net_of(text, design, source):
    """The net of INSTANCE/PIN, or a port's or net's own name."""
    if "/" not in source:
        if source not in design.ports and source not in design.drivers:
            raise CaseError(f"no port or net {source}")
        return source
    instance, pin = source.rsplit("/", 1)
    if instance not in design.instances:
        raise CaseError(f"no instance {instance}")
    items = pin_text(text, instance, pin)
    if len(items) != 1:
        raise CaseError(f"{source} is {len(items)} bits wide")
    return items[0]


def add_inverter(text, design, cell, name, source):
    """Inserts an inverter of the source net ahead of the module's end; returns the text and its output net."""
    pins = design.cells.get(cell, {}).get("pins", {})
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or \
            re.sub(r"[\s()]", "", design.cells[cell]["functions"].get(outputs[0], "")) != "!" + inputs[0]:
        raise CaseError(f"{cell} is no inverter")
    input_pin, output_pin = inputs[0], outputs[0]
    output = name.replace(".", "_").replace("[", "_").replace("]", "_") + "_out"
    statement = (f"  wire {output};\n  {cell} {token(name)} (\n    .{input_pin}({join([source])}),\n"
                 f"    .{output_pin}({output})\n  );\n")
    end = text.rindex("endmodule")
    return text[:end] + statement + text[end:], output


def move_pin(text, pin, x_um):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not units or not die or not pins:
        raise CaseError("the DEF has no units, die area or pins")
    entry = re.search(r"^    - " + re.escape(pin) + r" .*?^\s*\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", pins.group(1), re.M | re.S)
    if not entry:
        raise CaseError(f"no placed pin {pin} in the DEF")
    x = round(x_um * int(units.group(1)))
    end = pins.start(1) + entry.end()
    start = text.rindex("(", 0, end)
    return text[:start] + f"( {x} {die.group(1)} )" + text[end:]


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise CaseError(f"the DEF has no {name} section")
    return match, match.group(1).split(";\n")[:-1]


def with_section(text, match, name, statements):
    body = f"{name} {len(statements)} ;\n" + "".join(statement + ";\n" for statement in statements)
    return text[:match.start()] + body + text[match.start(1) + len(match.group(1)):]


def remove_cells(text, prefix):
    match, statements = def_section(text, "COMPONENTS")
    kept = [statement for statement in statements if not re.match(r"\s*- " + re.escape(prefix), statement)]
    removed = len(statements) - len(kept)
    if not removed:
        raise CaseError(f"no component starts with {prefix}")
    text = with_section(text, match, "COMPONENTS", kept)

    # connections go, and a net left with none goes too
    match, statements = def_section(text, "NETS")
    connection = re.compile(r" \( " + re.escape(prefix) + r"\S* \S+ \)")
    kept = []
    for statement in statements:
        stripped = connection.sub("", statement)
        if stripped != statement and not re.search(r"\( \S+ \S+ \)", stripped.split(" + ")[0]):
            continue
        kept.append(stripped)
    return with_section(text, match, "NETS", kept), removed, len(statements) - len(kept)


def move_cells(text, prefix, anchor, dx_um, dy_um):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CaseError("the DEF has no units")
    scale = int(units.group(1))
    match, statements = def_section(text, "COMPONENTS")
    place = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    anchor_place = next((place.search(statement) for statement in statements
                         if re.match(r"\s*- " + re.escape(anchor) + " ", statement)), None)
    if not anchor_place:
        raise CaseError(f"no placed component {anchor}")
    moved = [index for index, statement in enumerate(statements)
             if re.match(r"\s*- " + re.escape(prefix), statement) and place.search(statement)]
    if not moved:
        raise CaseError(f"no placed component starts with {prefix}")
    x0 = min(int(place.search(statements[index]).group(2)) for index in moved)
    y0 = min(int(place.search(statements[index]).group(3)) for index in moved)
    dx = int(anchor_place.group(2)) + round(dx_um * scale) - x0
    dy = int(anchor_place.group(3)) + round(dy_um * scale) - y0
    for index in moved:
        statements[index] = place.sub(lambda found: f"+ {found.group(1)} ( {int(found.group(2)) + dx} "
                                                    f"{int(found.group(3)) + dy} )", statements[index], count=1)
    return with_section(text, match, "COMPONENTS", statements), len(moved), dx / scale, dy / scale


def stitch_flop(text, flop):
    """The flop goes into a scan chain ahead of a flop that another flop's QN feeds."""
    match, statements = def_section(text, "NETS")
    own = f"( {flop} SI )"
    if not any(own in statement for statement in statements):
        raise CaseError(f"{flop}/SI is on no net")
    if any(f"( {flop} QN )" in statement for statement in statements):
        raise CaseError(f"{flop}/QN is already connected")
    hop = None
    for index, statement in enumerate(statements):
        loads = [name for name in re.findall(r"\( (\S+) SI \)", statement) if name != flop]
        if loads and re.search(r"\( \S+ QN \)", statement) and own not in statement:
            hop = index, loads[0]
            break
    if hop is None:
        raise CaseError("no net runs from one flop's QN to another's SI")
    index, follower = hop
    statements = [statement.replace(" " + own, "") for statement in statements]
    statements[index] = statements[index].replace(f"( {follower} SI )", own)
    statements.append(f"    - {flop}_scan ( {flop} QN ) ( {follower} SI ) + USE SIGNAL ")
    return with_section(text, match, "NETS", statements), follower


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="netlist, or DEF for the DEF faults")
    parser.add_argument("--cells", help="pin table of the cells, for the netlist faults")
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="case", required=True)
    hold = commands.add_parser("hold-register", help="the register takes its own output, so it never resets")
    hold.add_argument("--register", required=True)
    test = commands.add_parser("cut-test-enable", help="a clock gate's test enable is tied low")
    test.add_argument("--gate", required=True)
    ungate = commands.add_parser("ungate-register", help="a register takes the clock port instead of its gate")
    ungate.add_argument("--register", required=True)
    ungate.add_argument("--clock", default="clk")
    rename = commands.add_parser("rename-cells", help="logic cells take another threshold flavour")
    rename.add_argument("--share", type=float, required=True, help="share of all cells to rename")
    rename.add_argument("--source", required=True, help="name suffix of the renamed cells")
    rename.add_argument("--target", required=True, help="their new suffix")
    bypass = commands.add_parser("bypass-collar", help="a macro pin takes its collar's functional input directly")
    bypass.add_argument("--macro", required=True)
    bypass.add_argument("--pin", required=True)
    bypass.add_argument("--bit", type=int, required=True)
    bypass.add_argument("--data-pin", default="A1", help="the collar's functional data input")
    read = commands.add_parser("collar-on-read", help="a collar's BIST data input takes a read data bit")
    read.add_argument("--macro", required=True)
    read.add_argument("--bit", type=int, required=True)
    read.add_argument("--data-pin", default="B1", help="the collar's BIST data input")
    macro_clock = commands.add_parser("ungate-macro", help="a macro's clock pin takes the clock port instead of its gate")
    macro_clock.add_argument("--macro", required=True)
    macro_clock.add_argument("--clock", default="clk")
    rewire = commands.add_parser("rewire-clock-gate",
                                 help="a pin of a macro's clock gate takes another net, or its complement")
    rewire.add_argument("--macro", required=True)
    rewire.add_argument("--role", required=True, choices=("clock", "enable", "test"), help="the gate pin's role")
    rewire.add_argument("--net-of", required=True, help="INSTANCE/PIN whose net the pin takes, or a port")
    rewire.add_argument("--invert", action="store_true", help="through a new inverter")
    rewire.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    selector = commands.add_parser("rewire-gate-select",
                                   help="a data pin of the gate select ahead of a macro's clock gate takes another net")
    selector.add_argument("--macro", required=True)
    selector.add_argument("--pin", required=True)
    selector.add_argument("--net-of", required=True, help="INSTANCE/PIN whose net the pin takes, or a port")
    drop = commands.add_parser("drop-rows", help="the rows of a list that start with a key go")
    drop.add_argument("--key", required=True)
    short = commands.add_parser("cut-short", help="the file ends after its first bytes")
    short.add_argument("--bytes", type=int, required=True)
    move = commands.add_parser("move-pin", help="a DEF pin moves to the north edge")
    move.add_argument("--pin", required=True)
    move.add_argument("--x", type=float, required=True, help="its new place along the edge (um)")
    remove = commands.add_parser("remove-cells", help="DEF components of a name prefix go, with their connections")
    remove.add_argument("--prefix", required=True)
    shift = commands.add_parser("move-cells", help="DEF components of a name prefix move as a group beside another")
    shift.add_argument("--prefix", required=True)
    shift.add_argument("--anchor", required=True, help="component whose origin the offsets start from")
    shift.add_argument("--dx", type=float, required=True, help="the group's new lower-left corner from it (um)")
    shift.add_argument("--dy", type=float, required=True)
    stitch = commands.add_parser("stitch-flop", help="a DEF flop goes into a scan chain")
    stitch.add_argument("--flop", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.input) as handle:
            text = handle.read()
        design = None
        if arguments.case not in ("cut-short", "drop-rows", "move-pin", "remove-cells", "move-cells", "stitch-flop"):
            if not arguments.cells:
                raise CaseError("the netlist faults need the cell table")
            design = netlist.Netlist(arguments.input, arguments.cells)

        if arguments.case == "cut-short":
            text = text[:arguments.bytes]
            note = f"{arguments.input} cut after {len(text)} characters"

        elif arguments.case == "drop-rows":
            rows = text.splitlines(keepends=True)
            kept = [row for row in rows if row.split()[:1] != [arguments.key]]
            if len(kept) == len(rows):
                raise CaseError(f"{arguments.input} has no row {arguments.key}")
            text = "".join(kept)
            note = f"{len(rows) - len(kept)} rows {arguments.key} removed"

        elif arguments.case == "move-pin":
            text = move_pin(text, arguments.pin, arguments.x)
            note = f"pin {arguments.pin} moved to the north edge at x = {arguments.x} um"

        elif arguments.case == "remove-cells":
            text, cells, nets = remove_cells(text, arguments.prefix)
            note = f"{cells} components of {arguments.prefix}* removed with their connections, {nets} nets left empty"

        elif arguments.case == "move-cells":
            text, cells, dx, dy = move_cells(text, arguments.prefix, arguments.anchor, arguments.dx, arguments.dy)
            note = f"{cells} components of {arguments.prefix}* moved by ({dx:.3f}, {dy:.3f}) um"

        elif arguments.case == "stitch-flop":
            text, follower = stitch_flop(text, arguments.flop)
            note = f"{arguments.flop} stitched into a scan chain ahead of {follower}"

        elif arguments.case == "hold-register":
            register = find_register(design, arguments.register)
            output = [pin for pin, direction in design.cells[design.cell_of(register)]["pins"].items()
                      if direction == "output"][0]
            text = set_pin(text, register, "D", pin_text(text, register, output))
            note = f"{register}/D takes its own {output}"

        elif arguments.case == "cut-test-enable":
            gate = arguments.gate
            if gate not in design.instances or design.kind(gate) != "clock_gate":
                raise CaseError(f"{gate} is no clock gate")
            test_pin = design.cells[design.cell_of(gate)]["roles"]["clock_gate_test_pin"]
            text = set_pin(text, gate, test_pin, ["1'b0"])
            note = f"{gate}/{test_pin} is tied low"

        elif arguments.case == "ungate-register":
            register = find_register(design, arguments.register)
            clock = design.cells[design.cell_of(register)]["clock"]
            text = set_pin(text, register, clock, [arguments.clock])
            note = f"{register}/{clock} takes {arguments.clock}"

        elif arguments.case == "rename-cells":
            total = sum(1 for name in design.instances if design.kind(name) not in ("macro", "physical"))
            wanted = int(arguments.share * total) + 1
            renamed = 0
            lines = text.split("\n")
            for index, line in enumerate(lines):
                match = re.match(r"^(\s+)(\S+)" + re.escape(arguments.source) + r"(\s)", line)
                if not match or renamed >= wanted:
                    continue
                twin = match.group(2) + arguments.target
                if design.cells.get(twin, {}).get("kind") != "logic":
                    continue
                lines[index] = match.group(1) + twin + line[match.end(2) + len(arguments.source):]
                renamed += 1
            text = "\n".join(lines)
            note = f"{renamed} of {total} cells renamed from {arguments.source} to {arguments.target}"

        elif arguments.case == "bypass-collar":
            driver, _, _ = design.source(design.net(arguments.macro, arguments.pin, arguments.bit))
            if driver is None or "u_collar" not in driver[0]:
                raise CaseError(f"{arguments.macro}/{arguments.pin}[{arguments.bit}] has no collar")
            items = pin_text(text, arguments.macro, arguments.pin)
            items[len(items) - 1 - arguments.bit] = pin_text(text, driver[0], arguments.data_pin)[0]
            text = set_pin(text, arguments.macro, arguments.pin, items)
            note = f"{arguments.macro}/{arguments.pin}[{arguments.bit}] takes {driver[0]}/{arguments.data_pin}'s net"

        elif arguments.case == "ungate-macro":
            gate = macro_clock_gate(design, arguments.macro)
            if arguments.clock not in design.ports:
                raise CaseError(f"no port {arguments.clock}")
            text = set_pin(text, arguments.macro, "clk", [arguments.clock])
            note = f"{arguments.macro}/clk takes {arguments.clock} instead of {gate}"

        elif arguments.case == "rewire-clock-gate":
            gate = macro_clock_gate(design, arguments.macro)
            pin = design.cells[design.cell_of(gate)]["roles"][f"clock_gate_{arguments.role}_pin"]
            source = net_of(text, design, arguments.net_of)
            if arguments.invert:
                text, source = add_inverter(text, design, arguments.inverter, gate + "_case_inverter", source)
            text = set_pin(text, gate, pin, [source])
            note = (f"{gate}/{pin} takes {'the complement of ' if arguments.invert else ''}"
                    f"the net of {arguments.net_of}")

        elif arguments.case == "rewire-gate-select":
            gate = macro_clock_gate(design, arguments.macro)
            enable_pin = design.cells[design.cell_of(gate)]["roles"]["clock_gate_enable_pin"]
            driver, _, _ = design.source(design.net(gate, enable_pin))
            if driver is None or "u_gate_select" not in driver[0]:
                raise CaseError(f"{gate}/{enable_pin} comes from no gate select")
            text = set_pin(text, driver[0], arguments.pin, [net_of(text, design, arguments.net_of)])
            note = f"{driver[0]}/{arguments.pin} takes the net of {arguments.net_of}"

        else:
            driver, _, _ = design.source(design.net(arguments.macro, "addr_in", 0))
            if driver is None or "u_collar" not in driver[0]:
                raise CaseError(f"{arguments.macro}/addr_in[0] has no collar")
            items = pin_text(text, arguments.macro, "rd_out")
            text = set_pin(text, driver[0], arguments.data_pin, [items[len(items) - 1 - arguments.bit]])
            note = f"{driver[0]}/{arguments.data_pin} takes {arguments.macro}/rd_out[{arguments.bit}]"
    except (CaseError, netlist.NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"case {arguments.case} could not be built: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"case {arguments.case}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
