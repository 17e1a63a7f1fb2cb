#!/usr/bin/env python3
"""Reads the cell libraries and writes a pin table and four-state simulation models of the cells."""

import argparse
import gzip
import json
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
STATETABLE = re.compile(r'statetable\s*\(')
KEPT_ATTRIBUTES = {
    "direction", "function", "state_function", "clocked_on", "next_state", "clear", "preset",
    "clear_preset_var1", "clear_preset_var2", "enable", "data_in", "clock_gating_integrated_cell",
    "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin",
    "internal_node",
}


class LibertyError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_comments(line, in_comment):
    kept = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return kept, True
            line, in_comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return kept + line, False
            kept, line, in_comment = kept + line[:start], line[start + 2:], True
    return kept, in_comment


def read_library(path, cells):
    """Adds every cell of one Liberty file to cells: pins, buses, ff, latch and clock gate data."""
    stack = []
    cell = None
    with open_text(path) as handle:
        in_comment = False
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                line, in_comment = strip_comments(line, in_comment)
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            position = 0
            while position < len(line):
                while position < len(line) and line[position].isspace():
                    position += 1
                if position == len(line):
                    break
                group = GROUP.match(line, position)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "buses": {}, "ff": None, "latch": None, "statetable": False,
                                "attributes": {}}
                        cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        target = cell["pins"] if kind == "pin" else cell["buses"]
                        target[name] = {}
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        variables = [word.strip() for word in name.split(",")]
                        cell[kind] = {"variables": variables}
                    elif cell is not None and kind == "statetable":
                        cell["statetable"] = True
                    position = group.end()
                    continue
                if STATETABLE.match(line, position) and "{" in line:
                    stack.append(("statetable", ""))
                    if cell is not None:
                        cell["statetable"] = True
                    position = line.index("{", position) + 1
                    continue
                attribute = ATTRIBUTE.match(line, position)
                if attribute:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    if cell is not None and name in KEPT_ATTRIBUTES:
                        depth = len(stack)
                        kind, group_name = stack[-1]
                        if depth == 2:
                            cell["attributes"][name] = value
                        elif depth == 3 and kind == "pin":
                            cell["pins"][group_name][name] = value
                        elif depth == 3 and kind == "bus":
                            cell["buses"][group_name][name] = value
                        elif depth == 3 and kind in ("ff", "latch"):
                            cell[kind][name] = value
                    position = attribute.end()
                    continue
                if line[position] == "}":
                    if not stack:
                        raise LibertyError(f"{path}:{number}: unbalanced brace")
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    position += 1
                    continue
                if line[position] == "{":
                    raise LibertyError(f"{path}:{number}: unread group: {line.strip()[:80]}")
                # Anything else on the line (tables, complex attributes, continuations) is
                # skipped up to the next brace or the line's end.
                following = [index for index in (line.find("{", position), line.find("}", position)) if index >= 0]
                if not following:
                    break
                brace = min(following)
                if line[brace] == "{":
                    # a group whose opener spans lines we do not read: count it so the depth stays right
                    stack.append(("other", ""))
                    position = brace + 1
                else:
                    position = brace
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(expression, names):
    """Translates a Liberty function to a Verilog expression over the given names."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unread function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function '{expression}' ends early")
        if token == "!":
            take()
            value = f"~{primary()}"
        elif token == "(":
            take()
            value = f"({disjunction()})"
            if take() != ")":
                raise LibertyError(f"unbalanced function '{expression}'")
        elif token in ("0", "1"):
            take()
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in names:
                raise LibertyError(f"function '{expression}' names {token}, which is no pin")
            value = names[token]
        else:
            raise LibertyError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if index != len(tokens):
        raise LibertyError(f"unread rest of function '{expression}'")
    return result


# MODELS
# Registers update through nonblocking assignments, so a flop behind a clock
# gate or a clock buffer samples its data before any flop of the same edge
# changes. A clock edge from or to an unknown level keeps the state only where
# the new value equals it, and makes it unknown elsewhere. Each model looks at
# its inputs once more after time zero, since a change at time zero can come
# before the model waits for it.
def edge_condition(expression, names):
    text = expression.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return names[text], False
    match = re.fullmatch(r"!([A-Za-z_]\w*)|([A-Za-z_]\w*)'", text)
    if match:
        return names[match.group(1) or match.group(2)], True
    raise LibertyError(f"clock '{expression}' is not a pin or its inverse")


def model(name, cell):
    inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
    internal = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "internal")
    names = {pin: pin for pin in inputs}
    body = []
    state_names = {}

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            return fatal_model(name, inputs, outputs, "asynchronous clear or preset")
        state, complement = ff["variables"]
        state_names = {state: "state", complement: "~state"}
        clock, falling = edge_condition(ff["clocked_on"], names)
        clock_level = f"~{clock}" if falling else clock
        body += [
            "  reg state;",
            "  reg last_clock;",
            f"  wire clock = {clock_level};",
            f"  wire next_state = {to_verilog(ff['next_state'], names)};",
            "  always @(clock) begin",
            "    if (last_clock === 1'b0 && clock === 1'b1)",
            "      state <= next_state;",
            "    else if (last_clock !== 1'b1 && clock !== 1'b0 && (last_clock === 1'b0 || clock === 1'b1))",
            "      state <= (state === next_state) ? state : 1'bx;",
            "    last_clock = clock;",
            "  end",
            "  initial #0 last_clock = clock;",
        ]
    elif cell["latch"]:
        latch = cell["latch"]
        if "clear" in latch or "preset" in latch:
            return fatal_model(name, inputs, outputs, "asynchronous clear or preset")
        state, complement = latch["variables"]
        state_names = {state: "state", complement: "~state"}
        body += [
            "  reg state;",
            f"  wire transparent = {to_verilog(latch['enable'], names)};",
            f"  wire data = {to_verilog(latch['data_in'], names)};",
            "  reg settled;",
            "  initial #0 settled = 1'b1;",
            "  always @(transparent or data or settled) begin",
            "    if (transparent === 1'b1)",
            "      state <= data;",
            "    else if (transparent !== 1'b0)",
            "      state <= (state === data) ? state : 1'bx;",
            "  end",
        ]
    elif gating:
        pins = cell["pins"]
        role = {key: [pin for pin, data in pins.items() if data.get(key) == "true"]
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")}
        if any(len(found) != 1 for found in role.values()) or not gating.startswith("latch_posedge"):
            return fatal_model(name, inputs, outputs, f"clock gate kind {gating}")
        clock = role["clock_gate_clock_pin"][0]
        enable = role["clock_gate_enable_pin"][0]
        test = role["clock_gate_test_pin"][0]
        output = role["clock_gate_out_pin"][0]
        if gating == "latch_posedge_precontrol":
            data, gate = f"{enable} | {test}", "state"
        elif gating == "latch_posedge_postcontrol":
            data, gate = enable, f"(state | {test})"
        else:
            return fatal_model(name, inputs, outputs, f"clock gate kind {gating}")
        body += [
            "  reg state;",
            f"  wire data = {data};",
            "  reg settled;",
            "  initial #0 settled = 1'b1;",
            f"  always @({clock} or data or settled) begin",
            f"    if ({clock} === 1'b0)",
            "      state <= data;",
            f"    else if ({clock} !== 1'b1)",
            "      state <= (state === data) ? state : 1'bx;",
            "  end",
            f"  assign {output} = {clock} & {gate};",
        ]
        outputs = [pin for pin in outputs if pin != output]
    elif cell["statetable"]:
        return fatal_model(name, inputs, outputs, "a state table")

    names.update(state_names)
    for pin in internal:
        names.setdefault(pin, "state")
    for pin in outputs:
        function = cell["pins"][pin].get("function") or cell["pins"][pin].get("state_function")
        if function is None:
            return fatal_model(name, inputs, outputs, f"output {pin} without a function")
        body.append(f"  assign {pin} = {to_verilog(function, names)};")

    ports = outputs + inputs
    if gating:
        ports = [role["clock_gate_out_pin"][0]] + ports
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in ports if pin not in inputs]
    lines += [f"  input {pin};" for pin in inputs]
    return "\n".join(lines + body + ["endmodule", ""])


def fatal_model(name, inputs, outputs, reason):
    ports = outputs + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f'  initial $fatal(1, "{name}: no simulation model for {reason}");', "endmodule", ""]
    return "\n".join(lines)


# PIN TABLE
def cell_kind(cell):
    if cell["buses"]:
        return "macro"
    if cell["ff"]:
        return "flop"
    if cell["latch"]:
        return "latch"
    if cell["attributes"].get("clock_gating_integrated_cell"):
        return "clock_gate"
    return "logic"


def pin_table(cells, physical):
    table = {}
    for name, cell in cells.items():
        pins = {pin: data.get("direction", "") for pin, data in cell["pins"].items()}
        pins.update({bus: data.get("direction", "") for bus, data in cell["buses"].items()})
        functions = {pin: data["function"] for pin, data in cell["pins"].items()
                     if data.get("direction") == "output" and "function" in data}
        entry = {"kind": cell_kind(cell), "pins": pins, "functions": functions}
        if cell["ff"]:
            entry["next_state"] = cell["ff"].get("next_state")
            entry["state"] = cell["ff"]["variables"]
            entry["clock"] = cell["ff"].get("clocked_on")
        if entry["kind"] == "clock_gate":
            entry["roles"] = {key: pin for pin, data in cell["pins"].items()
                              for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                          "clock_gate_test_pin", "clock_gate_out_pin") if data.get(key) == "true"}
        table[name] = entry
    for name in physical:
        if name not in table:
            table[name] = {"kind": "physical", "pins": {}, "functions": {}}
    return table


def lef_physical_cells(paths):
    """LEF cells of the CORE classes that have no logic (taps, fill, decaps)."""
    names = []
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    kind = " ".join(words[1:]).rstrip(" ;")
                    if kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST") \
                            or re.match(r"(DECAP|FILLER|TAPCELL)", macro):
                        names.append(macro)
                    macro = None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cells without logic (repeat)")
    parser.add_argument("--table", required=True, help="pin table to write (JSON)")
    parser.add_argument("--models", required=True, help="Verilog models to write")
    arguments = parser.parse_args()

    cells = {}
    try:
        for path in arguments.lib:
            read_library(path, cells)
        physical = lef_physical_cells(arguments.lef)
        models = []
        for name in sorted(cells):
            if cells[name]["buses"]:
                continue
            models.append(model(name, cells[name]))
        for name in sorted(set(physical) - set(cells)):
            models.append(f"module {name};\nendmodule\n")
        table = pin_table(cells, physical)
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cell models: {error}")
        return 1

    with open(arguments.models, "w") as handle:
        handle.write("// Generated by scripts/liberty_cells.py from the cell libraries.\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(models))
    with open(arguments.table, "w") as handle:
        json.dump(table, handle, indent=1, sort_keys=True)
    logic = sum(1 for entry in table.values() if entry["kind"] != "physical")
    print(f"cell models: {logic} cells from {len(arguments.lib)} libraries, {len(physical)} without logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
