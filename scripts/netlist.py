"""Flat gate-level netlist with its cells' pin directions, for the structural checks."""

import json
import re

import liberty_cells

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cell_table_path, top=None):
        with open(cell_table_path) as handle:
            self.cells = json.load(handle)
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.ports = {}          # name -> (direction, [bit names])
        self.instances = {}      # name -> (cell, {pin: [nets, most significant first]})
        self.widths = {}         # declared vectors: name -> (msb, lsb)
        self.assigns = []        # (target net, source net)
        self._parse(COMMENT.sub(" ", text), top)
        self._connect()

    # PARSING
    def _parse(self, text, top):
        tokens = TOKEN.findall(text)
        self._tokens = tokens
        self._index = 0
        modules = 0
        while self._index < len(tokens):
            word = self._take()
            if word != "module":
                raise NetlistError(f"expected a module, found '{word}'")
            name = plain_name(self._take())
            modules += 1
            if modules > 1:
                raise NetlistError(f"second module {name}: the netlist must be flat")
            if top and name != top:
                raise NetlistError(f"module {name} is not the top {top}")
            self.top = name
            self._skip_to(";")
            self._body()
        if modules == 0:
            raise NetlistError("no module")
        del self._tokens

    def _peek(self):
        return self._tokens[self._index] if self._index < len(self._tokens) else None

    def _take(self, expected=None):
        if self._index >= len(self._tokens):
            raise NetlistError("the netlist ends early")
        token = self._tokens[self._index]
        self._index += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self._index})")
        return token

    def _skip_to(self, token):
        while self._take() != token:
            pass

    def _range(self):
        self._take("[")
        msb = int(self._take())
        self._take(":")
        lsb = int(self._take())
        self._take("]")
        return msb, lsb

    def _body(self):
        while True:
            word = self._take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self._range() if self._peek() == "[" else None
                while True:
                    name = plain_name(self._take())
                    if bits:
                        self.widths[name] = bits
                    if word != "wire":
                        self.ports[name] = (word, self._bits(name))
                    separator = self._take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"unread declaration near {name}")
            elif word == "assign":
                target = self._expression()
                self._take("=")
                source = self._expression()
                self._take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of unequal widths to {target[0]}")
                self.assigns.extend(zip(target, source))
            else:
                cell = plain_name(word)
                if self._peek() == "#":
                    raise NetlistError(f"parameters on an instance of {cell}")
                name = plain_name(self._take())
                self._take("(")
                pins = {}
                while self._peek() != ")":
                    self._take(".")
                    pin = self._take()
                    self._take("(")
                    pins[pin] = self._expression() if self._peek() != ")" else []
                    self._take(")")
                    if self._peek() == ",":
                        self._take()
                self._take(")")
                self._take(";")
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice")
                self.instances[name] = (cell, pins)

    def _bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _expression(self):
        token = self._take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                separator = self._take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unread concatenation near '{separator}'")
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB":
                digits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = plain_name(token)
        if self._peek() == "[" and not token.startswith("\\"):
            self._take("[")
            first = int(self._take())
            if self._peek() == ":":
                self._take(":")
                last = int(self._take())
                self._take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self._take("]")
            return [f"{name}[{first}]"]
        return self._bits(name)

    # CONNECTIVITY
    def _connect(self):
        self.drivers = {}
        self.loads = {}
        for port, (direction, bits) in self.ports.items():
            for bit in bits:
                if direction == "input":
                    self._drive(bit, ("PORT", bit))
                else:
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for name, (cell, pins) in self.instances.items():
            entry = self.cells.get(cell)
            if entry is None:
                raise NetlistError(f"cell {cell} of {name} is in no library")
            for pin, nets in pins.items():
                direction = entry["pins"].get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({cell}) has no pin {pin}")
                for offset, net in enumerate(nets):
                    position = len(nets) - 1 - offset
                    if direction == "output":
                        self._drive(net, (name, pin, position))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, position))
                    else:
                        raise NetlistError(f"{name}/{pin} is {direction}")
        for target, source in self.assigns:
            self._drive(target, ("ASSIGN", source))
            self.loads.setdefault(source, []).append(("ASSIGN", target))

    def _drive(self, net, driver):
        if net.startswith("1'b"):
            raise NetlistError(f"{driver} drives a constant")
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    # QUERIES
    def cell_of(self, instance):
        return self.instances[instance][0]

    def kind(self, instance):
        return self.cells[self.cell_of(instance)]["kind"]

    def net(self, instance, pin, position=0):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return nets[len(nets) - 1 - position]

    def driver(self, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("CONST", net)
        return self.drivers.get(net)

    def repeater(self, instance):
        """'buffer' or 'inverter' for a one-input, one-output cell that passes or inverts, else None."""
        cell = self.cells[self.cell_of(instance)]
        if cell["kind"] != "logic":
            return None
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def single_pins(self, instance):
        cell = self.cells[self.cell_of(instance)]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        return inputs[0], outputs[0]

    def source(self, net):
        """Follows a net back through buffers and inverters (and assigns) to its first other driver.
        Returns (driver, repeaters passed, inversions)."""
        repeaters = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"repeater loop at {net}")
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, repeaters, inversions
            if driver[0] == "ASSIGN":
                net = driver[1]
                continue
            if driver[0] in ("PORT", "CONST"):
                return driver, repeaters, inversions
            kind = self.repeater(driver[0])
            if kind is None:
                return driver, repeaters, inversions
            repeaters += 1
            inversions += kind == "inverter"
            net = self.net(driver[0], self.single_pins(driver[0])[0])

    def sinks(self, net):
        """Loads of a net seen through buffers and inverters: [(load, repeaters, inversions)]."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            current, repeaters, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "ASSIGN":
                    frontier.append((load[1], repeaters, inversions))
                elif load[0] != "PORT" and self.repeater(load[0]):
                    output = self.net(load[0], self.single_pins(load[0])[1])
                    frontier.append((output, repeaters + 1,
                                     inversions + (self.repeater(load[0]) == "inverter")))
                else:
                    found.append((load, repeaters, inversions))
        return found

    def flop_output(self, instance, inputs):
        """The flop's output after a clock edge with the given input values (others 0)."""
        cell = self.cells[self.cell_of(instance)]
        if cell["kind"] != "flop" or len(cell["functions"]) != 1:
            raise NetlistError(f"{instance} ({self.cell_of(instance)}) is no single-output flop")
        values = {pin: 0 for pin, direction in cell["pins"].items() if direction == "input"}
        for pin in inputs:
            if pin not in values:
                raise NetlistError(f"{instance} ({self.cell_of(instance)}) has no input {pin}")
        values.update(inputs)
        stored = evaluate(cell["next_state"], values)
        (pin, function), = cell["functions"].items()
        state, complement = cell["state"]
        output = re.sub(r"[\s()]", "", function)
        if output not in (state, complement):
            raise NetlistError(f"{instance}: output function {function} is not the state")
        return pin, stored if output == state else 1 - stored


def evaluate(function, values):
    """Value of a Liberty function for 0/1 pin values."""
    expression = liberty_cells.to_verilog(function, {name: name for name in values})
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1
