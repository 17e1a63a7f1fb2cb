#!/usr/bin/env python3
"""Splits the power of one sign-off run by cell kind, by unit and by macro, and reconciles it with the run's figures."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
STANDARD_CELL = re.compile(r"^([A-Z][A-Za-z0-9_]*?)(x[0-9p]+[A-Za-z0-9]*)?_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
MACRO_PINS = ("clk", "ce_in")

KINDS = (
    ("tree", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("flop", "Flip-flops"),
    ("latch", "Latches"),
    ("logic", "Combinational logic"),
    ("physical", "Fill, decap and tap cells"),
    ("macro", "Macros, Liberty"),
    ("fixed", "Macros, fixed figure"),
)

# Instance names that the layout gives to the cells it adds, in the order they are tried
LAYOUT_NAMES = (
    ("clock tree (``clkbuf_*``)", re.compile(r"^clkbuf_")),
    ("port buffers (``input*``, ``output*``)", re.compile(r"^(input|output)\d+$")),
    ("repair buffers (``rebuffer*``, ``fanout*``, ``load_slew*``)",
     re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length)\d+$")),
    ("hold buffers (``hold*``, ``eco_hold*``)", re.compile(r"^(eco_)?hold\d+$")),
    ("logic remapped by timing repair (``remap*``)", re.compile(r"^(remap|clone)\d+$")),
    ("synthesis logic without a unit name (``_N_``)", re.compile(r"^_\d+_$")),
)
SPARE_ROW = "spare cells (``spare_*``)"
PHYSICAL_ROW = "fill, decap and tap cells"
TOP_ROW = "registers of the top level"
OTHER_ROW = "other cells without a unit name"


class BreakdownError(Exception):
    pass


# INPUTS
def read_figures(folder):
    path = folder / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise BreakdownError(f"{path} is missing: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    return report.get("name", folder.name), figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise BreakdownError(f"{path} has no figure {name}")
    return float(value)


def read_macro_figures(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise BreakdownError(f"{path} is missing: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path} does not parse: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise BreakdownError(f"{path} has no [power] macro_mw figures")
    if not all(isinstance(value, (int, float)) and value >= 0 for value in table.values()):
        raise BreakdownError(f"{path} has a macro_mw figure that is not a number")
    return {cell: float(value) for cell, value in table.items()}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
            if next(reader, None) != header:
                raise BreakdownError(f"{path} does not begin with the header {' '.join(header)}")
            for fields in reader:
                line = reader.line_num
                if len(fields) != len(header):
                    raise BreakdownError(f"{path} line {line} has {len(fields)} fields, not {len(header)}")
                name, cell = fields[0], fields[1]
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise BreakdownError(f"{path} line {line} has a value that is not a number")
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise BreakdownError(f"{path} line {line} has a negative or infinite power")

                # The timer keeps single precision, so a line's parts add up to its total to about 1e-7.
                if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-18:
                    raise BreakdownError(f"{path} line {line}: the parts of {name} do not add up to its total")
                if name in instances:
                    raise BreakdownError(f"{path} line {line}: {name} is listed twice")
                instances[name] = (cell, [value * 1e3 for value in values])
    except OSError as error:
        raise BreakdownError(f"{path} is missing: {error.strerror}")
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


def read_activity(folder, macros):
    path = folder / "activity" / "activity.tcl"
    wanted = {f"{name}.{pin}": (name, pin) for name in macros for pin in MACRO_PINS}
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    raise BreakdownError(f"{path} has an unread activity line: {line.strip()[:80]}")
                pin = match.group(1).replace("\\", "")
                if pin not in wanted:
                    continue
                try:
                    found[wanted[pin]] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise BreakdownError(f"{path} has an activity that is not a number for {pin}")
    except OSError as error:
        raise BreakdownError(f"{path} is missing: {error.strerror}")
    missing = [f"{name}.{pin}" for name, pin in wanted.values() if (name, pin) not in found]
    if missing:
        raise BreakdownError(f"{path} has no activity for {len(missing)} macro pins, {missing[0]} first")
    return found


# CLASSIFICATION
def cell_kind(name, cell, macro_figures):
    if cell in macro_figures:
        return "macro"
    match = STANDARD_CELL.match(cell)
    if not match:
        raise BreakdownError(f"{name}: cell {cell} is neither an ASAP7 standard cell nor a macro of the limits")
    base = match.group(1)
    if name.startswith("clkbuf_"):
        if not TREE_CELL.match(base):
            raise BreakdownError(f"{name}: a clock tree instance of cell {cell}, which is no buffer or inverter")
        return "tree"
    if CLOCK_GATE.match(base):
        return "gate"
    if SEQUENTIAL.match(base):
        return "flop"
    if LATCH.match(base):
        return "latch"
    if PHYSICAL.match(base):
        return "physical"
    return "logic"


def unit_of(name, kind, spare_prefix):
    if kind == "physical":
        return PHYSICAL_ROW
    if "." in name:
        parts = name.split(".")
        unit = re.sub(r"\[\d+\]$", "[*]", parts[0])
        if unit != parts[0] and len(parts) > 2:
            unit += "." + parts[1]
        return f"``{unit}``"
    if name.startswith(spare_prefix):
        return SPARE_ROW
    for row, pattern in LAYOUT_NAMES:
        if pattern.match(name):
            return row
    if "$" in name:
        return TOP_ROW
    return OTHER_ROW


class Run:
    def __init__(self, folder, macro_figures, spare_prefix):
        self.folder = folder
        self.name, self.figures = read_figures(folder)
        self.workload_ns = figure(self.figures, "workload_ns", folder / "report.json")
        self.instances = read_instances(folder)
        self.macro_figures = macro_figures

        self.kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind, _ in KINDS}
        self.units = {}
        self.macros = {}
        unknown = []
        for name, (cell, values) in self.instances.items():
            try:
                kind = cell_kind(name, cell, macro_figures)
            except BreakdownError as error:
                unknown.append(str(error))
                continue
            self._add(self.kinds[kind], values)
            if kind == "macro":
                self.macros[name] = (cell, values)
                self._add(self.kinds["fixed"], [0.0, 0.0, 0.0, macro_figures[cell]])
                continue
            self._add(self.units.setdefault(unit_of(name, kind, spare_prefix), [0, 0.0, 0.0, 0.0, 0.0]), values)
        if unknown:
            raise BreakdownError(f"{unknown[0]} ({len(unknown)} instances not classified)")
        if not self.macros:
            raise BreakdownError(f"{folder} has no macro of the limits")
        self.activity = read_activity(folder, self.macros)

    @staticmethod
    def _add(row, values):
        row[0] += 1
        for index, value in enumerate(values, 1):
            row[index] += value

    def total(self):
        return sum(row[4] for row in self.kinds.values())

    # TABLES
    def kind_table(self):
        total = self.total()
        rows = [(label, *self.kinds[kind]) for kind, label in KINDS]
        rows.append(("Total", len(self.instances), *[sum(row[index] for row in self.kinds.values()) for index in range(1, 5)]))
        return [(label, count, *values, 100 * values[3] / total) for label, count, *values in rows]

    def unit_table(self):
        total = self.total()
        named = sorted((row for row in self.units if row.startswith("``")), key=lambda row: -self.units[row][4])
        layout = [row for row, _ in LAYOUT_NAMES] + [SPARE_ROW, TOP_ROW, OTHER_ROW, PHYSICAL_ROW]
        rows = [(row, *self.units[row]) for row in named + [row for row in layout if row in self.units]]
        for cell, users, count, values in self.macro_kinds():
            fixed = count * self.macro_figures[cell]
            rows.append((f"``{cell}`` in {users}, fixed figure included",
                         count, values[0], values[1], values[2], values[3] + fixed))
        rows.append(("Total", sum(row[1] for row in rows), *[sum(row[index] for row in rows) for index in range(2, 6)]))
        return [(label, count, *values, 100 * values[3] / total) for label, count, *values in rows]

    def macro_kinds(self):
        kinds = {}
        for name, (cell, values) in sorted(self.macros.items()):
            entry = kinds.setdefault(cell, [set(), 0, [0.0] * 4])
            entry[0].add(name.split(".")[0])
            entry[1] += 1
            entry[2] = [sum(pair) for pair in zip(entry[2], values)]
        return [(cell, ", ".join(f"``{user}``" for user in sorted(users)), count, values)
                for cell, (users, count, values) in sorted(kinds.items())]

    def macro_table(self):
        rows = []
        totals = [0.0] * 6
        for cell, users, count, values in self.macro_kinds():
            fixed = self.macro_figures[cell]
            every = [*values, fixed * count, values[3] + fixed * count]
            rows.append((f"``{cell}`` ({users}), per macro", "", *[value / count for value in every]))
            rows.append((f"``{cell}`` ({users}), all {count}", count, *every))
            totals = [total + value for total, value in zip(totals, every)]
        rows.append(("All macros", len(self.macros), *totals))
        return rows

    def access_table(self):
        rows = []
        for name, (cell, _) in sorted(self.macros.items(), key=lambda item: macro_order(item[0])):
            clock_density, _ = self.activity[(name, "clk")]
            enable_density, enable_duty = self.activity[(name, "ce_in")]
            clock_toggles = clock_density * self.workload_ns * 1e-9
            enable_toggles = enable_density * self.workload_ns * 1e-9
            rows.append((f"``{name}``", cell, round(clock_toggles), round(enable_toggles),
                         enable_duty * self.workload_ns, enable_duty * clock_toggles / 2, 100 * enable_duty))
        return rows

    # RECONCILIATION
    def reconcile(self):
        path = self.folder / "report.json"
        kinds = self.kinds
        sums = {
            "power_mw": self.total(),
            "internal_power_mw": sum(row[1] for row in kinds.values()),
            "switching_power_mw": sum(row[2] for row in kinds.values()),
            "leakage_power_mw": sum(row[3] for row in kinds.values()),
            "clock_power_mw": kinds["tree"][4] + kinds["gate"][4],
            "sequential_power_mw": kinds["flop"][4] + kinds["latch"][4],
            "combinational_power_mw": kinds["logic"][4] + kinds["physical"][4],
            "macro_power_mw": kinds["macro"][4] + kinds["fixed"][4],
            "pad_power_mw": 0.0,
        }
        rows = []
        for name, value in sums.items():
            reported = figure(self.figures, name, path)
            difference = value - reported

            # 0.05 mW or 0.5% of the report's figure, whichever is tighter
            failed = abs(difference) > 0.05 or abs(difference) > 0.005 * abs(reported)
            rows.append((name, reported, value, difference, "FAIL" if failed else "pass"))

        # Every instance of a standard cell that is neither fill, decap nor tap is a placed cell.
        placed = figure(self.figures, "placed_cells", path)
        counted = sum(kinds[kind][0] for kind in ("tree", "gate", "flop", "latch", "logic"))
        rows.append(("placed_cells", placed, counted, counted - placed, "pass" if counted == placed else "FAIL"))
        return rows


def macro_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# OUTPUT
def rst_table(title, headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        texts = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(texts).rstrip()

    body = [title, "-" * len(title), "", rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]
    print("\n".join(body))


def milliwatts(value):
    return f"{value:.3f}"


def signed(value, digits=3):
    if round(value, digits) == 0:
        value = 0.0
    return f"{value:+.{digits}f}"


def percent(value):
    return f"{value:.1f}"


POWER_HEADERS = ["Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]


def print_run(run):
    print(f"Run ``{run.name}``: ``{run.folder}``, workload {run.workload_ns:.2f} ns\n")
    rst_table("Power by kind", ["Kind", "Cells", *POWER_HEADERS, "Share (%)"],
              [(label, count, *map(milliwatts, values), percent(share)) for label, count, *values, share in run.kind_table()])
    rst_table("Power by unit", ["Unit", "Cells", *POWER_HEADERS, "Share (%)"],
              [(label, count, *map(milliwatts, values), percent(share)) for label, count, *values, share in run.unit_table()])
    rst_table("Power by macro kind", ["Macro", "Count", *[f"Liberty {header[0].lower()}{header[1:]}" for header in POWER_HEADERS],
                                      "Fixed (mW)", "Total (mW)"],
              [(label, count, *map(milliwatts, values)) for label, count, *values in run.macro_table()])
    rst_table("Macro access over the workload", ["Macro", "Cell", "``clk`` toggles", "``ce_in`` toggles",
                                                 "``ce_in`` high (ns)", "``ce_in`` high (cycles)", "Share (%)"],
              [(label, cell, clock, enable, f"{high:.2f}", f"{cycles:.1f}", f"{share:.2f}")
               for label, cell, clock, enable, high, cycles, share in run.access_table()])


def print_comparison(first, second):
    print(f"A is ``{first.name}`` (``{first.folder}``), B is ``{second.name}`` (``{second.folder}``)\n")

    def power_rows(first_rows, second_rows):
        first_rows = {row[0]: row for row in first_rows}
        second_rows = {row[0]: row for row in second_rows}
        zero = (None, 0, 0.0, 0.0, 0.0, 0.0, 0.0)
        labels = list(first_rows) + [label for label in second_rows if label not in first_rows]
        rows = []
        for label in labels:
            one, two = first_rows.get(label, zero), second_rows.get(label, zero)
            change = 100 * (two[5] - one[5]) / one[5] if one[5] else math.nan
            rows.append((label, one[1], two[1], milliwatts(one[5]), milliwatts(two[5]),
                         *[signed(two[index] - one[index]) for index in range(2, 6)],
                         "" if math.isnan(change) else signed(change, 1)))
        return rows

    headers = ["Cells A", "Cells B", "Total A (mW)", "Total B (mW)", "Internal B-A", "Switching B-A",
               "Leakage B-A", "Total B-A", "Total B-A (%)"]
    rst_table("Power by kind", ["Kind", *headers], power_rows(first.kind_table(), second.kind_table()))
    rst_table("Power by unit", ["Unit", *headers], power_rows(first.unit_table(), second.unit_table()))

    macro_rows = []
    second_macros = {row[0]: row for row in second.macro_table()}
    for row in first.macro_table():
        other = second_macros.get(row[0])
        if other is None:
            macro_rows.append((row[0], row[1], "", milliwatts(row[7]), "", ""))
            continue
        macro_rows.append((row[0], row[1], other[1], milliwatts(row[7]), milliwatts(other[7]), signed(other[7] - row[7])))
    rst_table("Power by macro kind", ["Macro", "Count A", "Count B", "Total A (mW)", "Total B (mW)", "Total B-A"], macro_rows)

    access_rows = []
    second_access = {row[0]: row for row in second.access_table()}
    for row in first.access_table():
        other = second_access.get(row[0])
        if other is None:
            access_rows.append((row[0], f"{row[6]:.2f}", "", ""))
            continue
        access_rows.append((row[0], f"{row[6]:.2f}", f"{other[6]:.2f}", signed(other[6] - row[6], 2)))
    rst_table("Share of the workload with ``ce_in`` high (%)", ["Macro", "A", "B", "B-A"], access_rows)


def print_reconciliation(run):
    rows = run.reconcile()
    rst_table(f"Reconciliation of ``{run.name}``", ["Figure", "Report", "Breakdown", "Difference", "Result"],
              [(name, figure_text(name, reported), figure_text(name, value),
                signed(difference, 0 if name == "placed_cells" else 4), result)
               for name, reported, value, difference, result in rows])
    return [f"{run.name}: {name} is {figure_text(name, value)} in the breakdown and {figure_text(name, reported)} in the report"
            for name, reported, value, difference, result in rows if result == "FAIL"]


def figure_text(name, value):
    return f"{value:.0f}" if name == "placed_cells" else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--compare", type=Path, help="output folder of a second run, printed beside the first")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "tpf.limits.toml",
                        help="limits file with the fixed power of each macro")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()

    try:
        macro_figures = read_macro_figures(arguments.limits)
        runs = [Run(arguments.run, macro_figures, arguments.spare_prefix)]
        if arguments.compare:
            runs.append(Run(arguments.compare, macro_figures, arguments.spare_prefix))
        if len(runs) == 1:
            print_run(runs[0])
        else:
            print_comparison(*runs)
        failures = [failure for run in runs for failure in print_reconciliation(run)]
    except BreakdownError as error:
        print(f"FAIL  power breakdown: {error}")
        return 1

    for failure in failures:
        print(f"FAIL  power breakdown: {failure}")
    if failures:
        return 1
    print("PASS  power breakdown: " + ", ".join(f"{run.name} {run.total():.2f} mW reconciled" for run in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
