#!/usr/bin/env python3
"""Break a per-instance power table of the routed block down by cell class, unit and threshold voltage."""
import argparse
import collections
import csv
import math
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_SUFFIX = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL)$")

COMBINATIONAL = re.compile(r"^(A2O1A1O1I|A2O1A1I|O2A1O1I|AOI|OAI|AO|OA|NAND|AND|NOR|OR|XNOR|XOR|MAJI|MAJ|FA|HA)\d*x")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
HOLD = re.compile(r"^HB\dx")
BUFFER = re.compile(r"^BUFx")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

CLASSES = (
    ("flops", "flops"),
    ("combinational", "combinational logic"),
    ("clock_tree_buffers", "clock tree buffers and inverters"),
    ("other_inverters", "other inverters"),
    ("other_buffers", "other buffers (repair)"),
    ("hold_cells", "hold delay cells"),
    ("clock_gates", "clock gates"),
    ("tie_physical", "tie and physical cells"),
    ("spares", "spare cells, ties included"),
    ("macros", "macros"),
)

UNIT_PREFIXES = ("u_seq", "u_sched", "u_rf", "u_ib", "u_issue", "u_cfg", "u_state", "u_cst", "u_out", "u_reset")
UNIT_LABELS = {"u_reset": "reset", "clock_tree": "clock tree", "spares": "spares", "unassigned": "no unit",
               "physical": "physical"}
LANE = re.compile(r"^g_lane\[(\d+)\]\.")

# Power values of a row carry single-precision sums.
ROW_TOLERANCE = 1e-6
SUM_TOLERANCE = 1e-9


class BreakdownError(Exception):
    pass


# LIBRARY CELLS
def read_lef(paths):
    """Class of each cell and the direction of each of its pins."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise BreakdownError(f"cannot read LEF {path}: {error}")
        with handle:
            macro = None
            pin = None
            definitions = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "pins": {}}
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "END" and len(words) > 1:
                    pin = None
    if not cells:
        raise BreakdownError("no cells in the LEF files")
    return cells


def split_master(master):
    found = KIT_SUFFIX.match(master)
    if found:
        return found["base"], FLAVOURS[found["flavour"]]
    return master, None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],.;:=]|\S")


def tokens_of(text):
    # Comments become blanks of the same length, so that positions still give line numbers.
    def blank(found):
        return re.sub(r"[^\n]", " ", found.group(0))

    text = re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)
    for found in TOKEN.finditer(text):
        yield found.group(0), found.start()


class Netlist:
    """One flat module: instances with their pins' nets, and port directions."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise BreakdownError(f"cannot read netlist {path}: {error}")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, position, message):
        raise BreakdownError(f"{self.path}:{self.line_of(position)}: {message}")

    def parse(self):
        stream = list(tokens_of(self.text))
        index = 0
        modules = 0

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                self.fail(len(self.text), "unexpected end of file")
            token, position = stream[index]
            if expected is not None and token != expected:
                self.fail(position, f"'{expected}' expected, found '{token}'")
            index += 1
            return token, position

        def peek():
            return stream[index][0] if index < len(stream) else None

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            token, position = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    separator, _ = take()
                    if separator == "}":
                        return bits
                    if separator != ",":
                        self.fail(position, f"',' or '}}' expected in a concatenation, found '{separator}'")
            if re.match(r"^\d+'", token):
                width = int(token.split("'")[0])
                return [None] * width
            if not re.match(r"^(\\\S+|[A-Za-z_])", token):
                self.fail(position, f"net expected, found '{token}'")
            name = name_of(token)
            if peek() == "[":
                take("[")
                high, _ = take()
                low = high
                if peek() == ":":
                    take(":")
                    low, _ = take()
                take("]")
                return [f"{name}[{bit}]" for bit in bit_range(int(high), int(low))]
            if name in self.ranges:
                high, low = self.ranges[name]
                return [f"{name}[{bit}]" for bit in bit_range(high, low)]
            return [name]

        while index < len(stream):
            token, position = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    self.fail(position, "more than one module in a flat netlist")
                take()
                while take()[0] != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take()[0])
                    take(":")
                    low = int(take()[0])
                    take("]")
                    span = (high, low)
                while True:
                    name = name_of(take()[0])
                    if span:
                        self.ranges[name] = span
                    if token != "wire":
                        bits = [f"{name}[{bit}]" for bit in bit_range(*span)] if span else [name]
                        for bit in bits:
                            self.ports[bit] = token
                    separator, where = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(where, f"',' or ';' expected in a declaration, found '{separator}'")
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    self.fail(position, "assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif re.match(r"^[A-Za-z_]", token):
                master = token
                name_token, where = take()
                name = name_of(name_token)
                if name in self.instances:
                    self.fail(where, f"instance {name} appears twice")
                pins = {}
                take("(")
                if peek() != ")":
                    while True:
                        take(".")
                        pin, _ = take()
                        take("(")
                        bits = [] if peek() == ")" else expression()
                        take(")")
                        pins[pin] = bits
                        separator, where = take()
                        if separator == ")":
                            break
                        if separator != ",":
                            self.fail(where, f"',' or ')' expected between pins, found '{separator}'")
                else:
                    take(")")
                take(";")
                self.instances[name] = (master, pins)
            else:
                self.fail(position, f"statement expected, found '{token}'")
        if modules != 1:
            raise BreakdownError(f"{self.path}: no module")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# CONNECTIVITY
def connect(netlist, lef):
    """Drivers and loads of every net: instance names, or ports as ('port', name)."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        net = netlist.resolve(port)
        if direction == "input":
            drivers[net].append(("port", port))
        elif direction == "output":
            loads[net].append(("port", port))
    for name, (master, pins) in netlist.instances.items():
        cell = lef.get(master)
        if cell is None:
            raise BreakdownError(f"instance {name}: cell {master} is in no LEF file")
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise BreakdownError(f"instance {name}: cell {master} has no pin {pin} in its LEF")
            for bit in bits:
                if bit is None:
                    continue
                net = netlist.resolve(bit)
                if direction == "OUTPUT":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def clock_tree(netlist, drivers, loads, clock_port):
    """Buffers and inverters reached from the clock port through buffers, inverters and clock gates."""
    start = netlist.resolve(clock_port)
    if not any(driver == ("port", clock_port) for driver in drivers.get(start, [])):
        raise BreakdownError(f"clock port {clock_port} drives no net in the netlist")
    outputs = collections.defaultdict(list)
    for net, ends in drivers.items():
        for name, pin in ends:
            if name != "port":
                outputs[name].append(net)
    tree_cells = set()
    gates = set()
    nets = {start}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            if name == "port":
                continue
            base, _ = split_master(netlist.instances[name][0])
            if BUFFER.match(base) or INVERTER.match(base):
                tree_cells.add(name)
            elif CLOCK_GATE.match(base) and pin == "CLK":
                gates.add(name)
            else:
                continue
            for following in outputs[name]:
                if following not in nets:
                    nets.add(following)
                    frontier.append(following)
    return tree_cells, gates, nets


def unit_of(name):
    for prefix in UNIT_PREFIXES:
        if name.startswith(prefix + "."):
            return prefix
    lane = LANE.match(name)
    if lane:
        return f"lane{lane[1]}"
    return None


def assign_units(netlist, drivers, loads, clock_cells, clock_nets, physical, spare_prefix):
    """Named cells keep their unit. Every other cell takes the unit of the first named cell that its outputs
    reach, or else of the cell that drives it, as in the unit picture. Unlike the picture, the clock tree passes
    its unit to no other cell, so a clock gate's enable logic stays with the unit that drives it."""
    label = {}
    for name in netlist.instances:
        if name in physical:
            continue
        if name in clock_cells:
            label[name] = "clock_tree"
            continue
        if name.startswith(spare_prefix):
            label[name] = "spares"
            continue
        unit = unit_of(name)
        if unit:
            label[name] = unit
    sinks_of = {}
    drivers_of = {}
    for net, ends in drivers.items():
        if net in clock_nets:
            continue
        cells = [name for name, _ in ends if name != "port"]
        if not cells:
            continue
        driver = cells[0]
        sinks = [name for name, _ in loads.get(net, []) if name != "port"]
        sinks_of.setdefault(driver, []).extend(sinks)
        for sink in sinks:
            drivers_of.setdefault(sink, []).append(driver)
    for links in (sinks_of, drivers_of):
        changed = True
        while changed:
            changed = False
            for name, neighbours in links.items():
                if name in label or name in physical:
                    continue
                for neighbour in neighbours:
                    if neighbour in label and label[neighbour] not in ("clock_tree", "spares"):
                        label[name] = label[neighbour]
                        changed = True
                        break
    return label


# POWER TABLE
def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"cannot read power table {path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise BreakdownError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        names = set()
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power value is not a number")
            # Internal power can be slightly negative, as some Liberty tables are.
            if not all(math.isfinite(value) for value in values):
                raise BreakdownError(f"{path}:{number}: a power value is not finite")
            internal, switching, leakage, total = values
            parts = internal + switching + leakage
            if abs(parts - total) > ROW_TOLERANCE * max(abs(total), abs(parts)) + 1e-18:
                raise BreakdownError(f"{path}:{number}: total {total:.6e} W is not the sum of its parts, {parts:.6e} W")
            name = fields[where["instance"]]
            if name in names:
                raise BreakdownError(f"{path}:{number}: instance {name} appears twice")
            names.add(name)
            rows.append((name, fields[where["cell"]], values))
    if not rows:
        raise BreakdownError(f"{path}: no instance rows")
    return rows


def classify(name, master, lef, clock_cells, clock_gates, spare_prefix):
    cell = lef.get(master)
    if cell is None:
        raise BreakdownError(f"instance {name}: cell {master} is in no LEF file, so it cannot be classified")
    if name.startswith(spare_prefix):
        return "spares"
    kind = cell["class"] or ""
    base, _ = split_master(master)
    if kind.startswith("BLOCK"):
        return "macros"
    if kind in ("CORE SPACER", "CORE WELLTAP", "CORE TIEHIGH", "CORE TIELOW", "ENDCAP PRE", "ENDCAP POST"):
        return "tie_physical"
    if FLOP.match(base):
        return "flops"
    if CLOCK_GATE.match(base):
        return "clock_gates"
    if HOLD.match(base):
        return "hold_cells"
    if BUFFER.match(base) or INVERTER.match(base):
        if name in clock_cells:
            return "clock_tree_buffers"
        return "other_inverters" if INVERTER.match(base) else "other_buffers"
    if COMBINATIONAL.match(base):
        return "combinational"
    raise BreakdownError(f"instance {name}: cell {master} fits no class")


def macro_estimates(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read limits {path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise BreakdownError(f"{path}: no [power] macro_mw")
    return estimates


# SUMS
def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def check_sum(name, rows, expected):
    for index, part in enumerate(PARTS):
        got = math.fsum(row[index] for row in rows)
        if abs(got - expected[index]) > SUM_TOLERANCE * max(abs(expected[index]), 1e-12):
            raise BreakdownError(f"the {name} rows sum to {got * 1e3:.6f} mW of {part} power, "
                                 f"the table holds {expected[index] * 1e3:.6f} mW")


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                              for column, (cell, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def breakdown(arguments):
    rows = read_table(arguments.table)
    estimates = macro_estimates(arguments.limits)
    lef = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist)

    drivers, loads = connect(netlist, lef)
    tree_cells, gates, clock_nets = clock_tree(netlist, drivers, loads, arguments.clock)
    physical = {name for name, (master, _) in netlist.instances.items()
                if (lef[master]["class"] or "") in ("CORE SPACER", "CORE WELLTAP")}
    label = assign_units(netlist, drivers, loads, tree_cells | gates, clock_nets, physical, arguments.spare_prefix)

    # Every instance of the netlist is in the table, and every row not in the netlist is a filler.
    in_table = {name for name, _, _ in rows}
    missing = [name for name in netlist.instances if name not in in_table]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the netlist have no row, such as {missing[0]}")

    grand = [0.0] * 4
    by_class = {key: [0.0] * 4 for key, _ in CLASSES}
    class_count = collections.Counter()
    by_unit = collections.defaultdict(lambda: {"flops": 0, "flop": [0.0] * 4, "cells": 0, "std": [0.0] * 4,
                                               "macro": [0.0] * 4})
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    macro_count = collections.Counter()
    for name, master, values in rows:
        kind = classify(name, master, lef, tree_cells, gates, arguments.spare_prefix)
        if name in netlist.instances:
            if netlist.instances[name][0] != master:
                raise BreakdownError(f"instance {name} is {master} in the table but "
                                     f"{netlist.instances[name][0]} in the netlist")
        elif lef[master]["class"] != "CORE SPACER":
            raise BreakdownError(f"instance {name} ({master}) of the table is not in the netlist")
        add(grand, values)
        add(by_class[kind], values)
        class_count[kind] += 1
        if kind == "tie_physical" and name not in label:
            unit = "physical"
        else:
            unit = label.get(name, "unassigned")
        entry = by_unit[unit]
        if kind == "macros":
            add(entry["macro"], values)
            macro_count[master] += 1
            continue
        entry["cells"] += 1
        add(entry["std"], values)
        if kind == "flops":
            entry["flops"] += 1
            add(entry["flop"], values)
        if kind == "tie_physical":
            continue
        _, flavour = split_master(master)
        if flavour is None:
            raise BreakdownError(f"instance {name}: cell {master} has no threshold voltage flavour")
        by_flavour[flavour][0] += 1
        by_flavour[flavour][1] += values[2]

    unknown = sorted(set(macro_count) - set(estimates))
    if unknown:
        raise BreakdownError(f"no macro estimate in {arguments.limits} for {', '.join(unknown)}")

    # Each table must add up to the whole table.
    check_sum("class", list(by_class.values()), grand)
    check_sum("unit", [entry["std"] for entry in by_unit.values()] + [entry["macro"] for entry in by_unit.values()],
              grand)
    leakage_rows = [entry[1] for entry in by_flavour.values()] + [by_class["macros"][2], by_class["tie_physical"][2]]
    check_sum("threshold voltage", [[0.0, 0.0, value, value] for value in leakage_rows], [0.0, 0.0, grand[2], grand[2]])

    standard = [grand[index] - by_class["macros"][index] for index in range(4)]
    macro = by_class["macros"]
    estimate_mw = sum(estimates[master] * count for master, count in macro_count.items())
    figures = []

    def figure(name, value):
        figures.append(f"FIGURE {name} {value}")

    out = []
    out.append(f"POWER table {arguments.table}\nPOWER netlist {arguments.netlist}\n")

    # TOTALS
    # Spares count among the standard cells, and are also given apart, with the standard cells without them.
    spare = by_class["spares"]
    without_spares = [standard[index] - spare[index] for index in range(4)]
    rows_out = []
    for key, title, values in (("std", "standard cells", standard), ("spares", "spare cells", spare),
                               ("std_without_spares", "standard cells without spares", without_spares),
                               ("macro", "macros (Liberty)", macro)):
        rows_out.append([title] + [milliwatts(value) for value in values])
        for part, value in zip(PARTS, values):
            figure(f"{key}_{part}_mw", milliwatts(value))
    rows_out.append(["table total"] + [milliwatts(value) for value in grand])
    out.append(table("TOTALS (mW)", ["", "internal", "switching", "leakage", "total"], rows_out))
    out.append(f"The {class_count['spares']} spare cells leak {spare[2] * 1e6:.3f} uW and draw {spare[3] * 1e6:.3f} uW in all.\n")
    figure("spares_leakage_uw", f"{spare[2] * 1e6:.3f}")
    figure("spares_total_uw", f"{spare[3] * 1e6:.3f}")
    estimate_rows = [[master, count, f"{estimates[master]:.3f}", f"{estimates[master] * count:.4f}"]
                     for master, count in sorted(macro_count.items())]
    estimate_rows.append(["sum", sum(macro_count.values()), "", f"{estimate_mw:.4f}"])
    out.append(table("MACRO ESTIMATES OF THE SPECIFICATION (mW)", ["macro", "count", "each", "sum"], estimate_rows))
    power_mw = grand[3] * 1e3 + estimate_mw
    out.append(f"Table total {grand[3] * 1e3:.4f} mW and macro estimates {estimate_mw:.4f} mW give {power_mw:.4f} mW, "
               "summed as sign-off sums power_mw.\n")
    figure("macro_count", sum(macro_count.values()))
    figure("macro_estimate_mw", f"{estimate_mw:.4f}")
    figure("table_total_mw", milliwatts(grand[3]))
    figure("power_mw", f"{power_mw:.4f}")

    # CLASSES
    rows_out = []
    for key, title in CLASSES:
        values = by_class[key]
        rows_out.append([title, class_count[key]] + [milliwatts(value) for value in values])
        figure(f"class_{key}_cells", class_count[key])
        figure(f"class_{key}_mw", milliwatts(values[3]))
        figure(f"class_{key}_internal_mw", milliwatts(values[0]))
    rows_out.append(["total", sum(class_count.values())] + [milliwatts(value) for value in grand])
    out.append(table("CLASSES (mW)", ["class", "cells", "internal", "switching", "leakage", "total"], rows_out))
    out.append("The table gives each flop's internal power as one figure, so the clock pin's share of it cannot be "
               "separated here.\n")
    named_tree = sum(1 for name in tree_cells if re.match(r"^(clkbuf|clkload|macro_clkbuf)", name))
    figure("clock_tree_cells", len(tree_cells))
    figure("clock_tree_cells_named_clkbuf", named_tree)
    figure("clock_gates_reached", len(gates))

    # UNITS
    order = list(UNIT_PREFIXES[:-1]) + [f"lane{lane}" for lane in range(8)] + ["u_reset", "clock_tree", "spares",
                                                                                 "unassigned", "physical"]
    extra = sorted(set(by_unit) - set(order))
    if extra:
        raise BreakdownError(f"units outside the list: {', '.join(extra)}")
    rows_out = []
    total_flops = 0
    for unit in order:
        entry = by_unit.get(unit)
        if entry is None:
            continue
        flops = entry["flops"]
        total_flops += flops
        per_flop = f"{entry['flop'][3] / flops * 1e6:.3f}" if flops else "-"
        title = UNIT_LABELS.get(unit, unit.replace("lane", "lane ") if unit.startswith("lane") else unit)
        rows_out.append([title, flops, milliwatts(entry["flop"][3]), per_flop, entry["cells"],
                         milliwatts(entry["std"][3]), milliwatts(entry["macro"][3])])
        figure(f"unit_{unit}_flops", flops)
        figure(f"unit_{unit}_flop_mw", milliwatts(entry["flop"][3]))
        if flops:
            figure(f"unit_{unit}_flop_uw_per_flop", per_flop)
        figure(f"unit_{unit}_std_mw", milliwatts(entry["std"][3]))
        figure(f"unit_{unit}_macro_mw", milliwatts(entry["macro"][3]))
    rows_out.append(["total", total_flops, milliwatts(by_class["flops"][3]), "", sum(e["cells"] for e in by_unit.values()),
                     milliwatts(standard[3]), milliwatts(macro[3])])
    out.append(table("UNITS (mW; flop power per flop in uW)",
                     ["unit", "flops", "flop", "per flop", "cells", "std cells", "macros"], rows_out))

    # THRESHOLD VOLTAGE
    rows_out = []
    std_leakage = standard[2]
    for flavour in ("SLVT", "LVT", "RVT"):
        count, leakage = by_flavour.get(flavour, (0, 0.0))
        share = f"{100 * leakage / std_leakage:.1f}" if std_leakage else "-"
        rows_out.append([flavour, count, milliwatts(leakage), share])
        figure(f"vt_{flavour.lower()}_cells", count)
        figure(f"vt_{flavour.lower()}_leakage_mw", milliwatts(leakage))
    tie_leakage = by_class["tie_physical"][2]
    share = f"{100 * tie_leakage / std_leakage:.1f}" if std_leakage else "-"
    rows_out.append(["tie and physical", class_count["tie_physical"], milliwatts(tie_leakage), share])
    rows_out.append(["standard cells", sum(entry[0] for entry in by_flavour.values()) + class_count["tie_physical"],
                     milliwatts(std_leakage), "100.0"])
    out.append(table("STANDARD-CELL LEAKAGE BY THRESHOLD VOLTAGE (mW, % of the standard cells)",
                     ["flavour", "cells", "leakage", "share"], rows_out))

    return "\n".join(out) + "\n" + "\n".join(figures) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="tab-separated power table: instance, cell, internal_w, switching_w, "
                                      "leakage_w, total_w")
    parser.add_argument("--netlist", required=True, help="the routed netlist (final.v)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of the spare cells")
    arguments = parser.parse_args()
    try:
        report = breakdown(arguments)
    except BreakdownError as error:
        print(f"ERROR power breakdown: {error}")
        sys.exit(1)
    sys.stdout.write(report)
    print("PASS power breakdown")


if __name__ == "__main__":
    main()
