#!/usr/bin/env python3
"""Summarize, compare and draw clock trees from the tables that flow/clock_census.tcl writes.

A leaf is a tree buffer that drives registers or macro clock pins. The trunk is the part of the tree ahead of the
clock gates (the root domain), the branches lie behind the gates, and the macro taps are the leaf and drive
buffers that flow/cts.tcl hangs at the macro clock pins.
"""
import argparse
import collections
import statistics
import sys

COLUMNS = ["kind", "name", "master", "level", "domain", "parent", "x", "y", "flops", "macros", "gates", "buffers",
           "units", "wire_um"]


class CensusError(Exception):
    pass


def read(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    cells, sinks, macros, die = [], [], [], None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CensusError(f"{path}: header {header} is not the census's")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CensusError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            try:
                if row["kind"] in ("buffer", "gate"):
                    for key in ("level", "flops", "macros", "gates", "buffers"):
                        row[key] = int(row[key])
                    for key in ("x", "y", "wire_um"):
                        row[key] = float(row[key])
                    cells.append(row)
                elif row["kind"] == "sink":
                    sinks.append((row["parent"], float(row["x"]), float(row["y"]), row["name"]))
                elif row["kind"] == "macro":
                    macros.append((row["name"], float(row["x"]), float(row["y"]), float(row["flops"]),
                                   float(row["macros"])))
                elif row["kind"] == "die":
                    die = (float(row["flops"]), float(row["macros"]))
                else:
                    raise CensusError(f"{path}:{number}: unknown kind {row['kind']}")
            except ValueError:
                raise CensusError(f"{path}:{number}: a number does not parse")
    if not cells:
        raise CensusError(f"{path}: no tree cells")
    if die is None:
        raise CensusError(f"{path}: no die row")
    return cells, sinks, macros, die


def role(cell):
    if cell["name"].startswith(("macro_clkbuf", "macro_clkdrive")):
        return "macro tap"
    if cell["kind"] == "gate":
        return "gate"
    if cell["flops"] or cell["macros"]:
        return "leaf"
    return "trunk" if cell["domain"] == "root" else "branch"


def main_unit(units):
    if units == "-":
        return "-"
    counts = collections.Counter()
    for item in units.split(","):
        unit, count = item.rsplit(":", 1)
        counts["lane" if unit.startswith("lane") else unit] += int(count)
    return counts.most_common(1)[0][0]


def summary(cells):
    """Figures of one tree, as an ordered dict of name to value."""
    buffers = [cell for cell in cells if cell["kind"] == "buffer"]
    leaves = [cell for cell in buffers if role(cell) == "leaf"]
    figures = collections.OrderedDict()
    figures["buffers"] = len(buffers)
    figures["builder's buffers (without macro taps)"] = sum(1 for cell in buffers if role(cell) != "macro tap")
    figures["macro tap buffers"] = sum(1 for cell in buffers if role(cell) == "macro tap")
    figures["gates"] = sum(1 for cell in cells if cell["kind"] == "gate")
    figures["leaves"] = len(leaves)
    figures["registers on leaves"] = sum(cell["flops"] for cell in leaves)
    figures["registers on gates directly"] = sum(cell["flops"] for cell in cells if cell["kind"] == "gate")
    figures["registers per leaf, median"] = statistics.median(cell["flops"] for cell in leaves) if leaves else 0
    figures["deepest level"] = max(cell["level"] for cell in cells)
    for name in ("trunk", "branch", "leaf", "macro tap", "gate"):
        figures[f"wire of {name} nets, um"] = round(sum(cell["wire_um"] for cell in cells if role(cell) == name))
    return figures


def histogram(cells, width=5):
    counts = collections.Counter()
    for cell in cells:
        if cell["kind"] == "buffer" and cell["flops"]:
            counts[cell["flops"] // width * width] += 1
    return counts


def by_unit(cells):
    result = collections.defaultdict(lambda: [0, 0])
    for cell in cells:
        if cell["kind"] == "buffer" and role(cell) == "leaf":
            unit = main_unit(cell["units"])
            result[unit][0] += 1
            result[unit][1] += cell["flops"]
    return result


def by_domain(cells):
    """Each gate (and the root): its place, its fanout, and the buffers, leaves and registers behind it."""
    result = collections.OrderedDict()
    gates = {cell["name"]: cell for cell in cells if cell["kind"] == "gate"}
    for name, gate in gates.items():
        result[name] = {"x": gate["x"], "y": gate["y"], "fanout": gate["flops"] + gate["buffers"] + gate["gates"],
                        "buffers": 0, "leaves": 0, "registers": gate["flops"], "wire": gate["wire_um"]}
    result["root"] = {"x": None, "y": None, "fanout": None, "buffers": 0, "leaves": 0, "registers": 0, "wire": 0.0}
    for cell in cells:
        if cell["kind"] != "buffer" or role(cell) == "macro tap":
            continue
        entry = result[cell["domain"]]
        entry["buffers"] += 1
        entry["wire"] += cell["wire_um"]
        if role(cell) == "leaf":
            entry["leaves"] += 1
            entry["registers"] += cell["flops"]
    return result


def wire_by_level(cells):
    result = collections.defaultdict(lambda: [0, 0.0])
    for cell in cells:
        result[cell["level"]][0] += 1
        result[cell["level"]][1] += cell["wire_um"]
    return result


def macro_taps(cells):
    by_name = {cell["name"]: cell for cell in cells}
    rows = []
    for cell in cells:
        if role(cell) != "macro tap":
            continue
        parent = by_name.get(cell["parent"])
        reach = abs(cell["x"] - parent["x"]) + abs(cell["y"] - parent["y"]) if parent else float("nan")
        rows.append((cell["name"], cell["master"], cell["macros"], reach, cell["wire_um"]))
    return sorted(rows)


def report(paths, labels):
    trees = [read(path)[0] for path in paths]
    out = []
    out.append("CLOCK TREE CENSUS, written by flow/clock_census.py")
    for label, path in zip(labels, paths):
        out.append(f"  {label}: {path}")
    out.append("")
    sums = [summary(cells) for cells in trees]
    out.append(f"{'figure':44s}" + "".join(f"{label:>12s}" for label in labels))
    for key in sums[0]:
        out.append(f"{key:44s}" + "".join(f"{figures[key]:>12}" for figures in sums))
    out.append("")
    out.append("Registers per leaf (leaves in each band of five)")
    hists = [histogram(cells) for cells in trees]
    bands = sorted(set().union(*hists))
    out.append(f"{'registers':44s}" + "".join(f"{label:>12s}" for label in labels))
    for band in bands:
        out.append(f"{f'{band} to {band + 4}':44s}" + "".join(f"{hist[band]:>12}" for hist in hists))
    out.append("")
    out.append("Leaves by unit: leaves / registers")
    units = [by_unit(cells) for cells in trees]
    names = sorted(set().union(*units), key=lambda name: -max(table[name][0] for table in units))
    for name in names:
        out.append(f"{name:44s}" + "".join(f"{f'{table[name][0]} / {table[name][1]}':>12s}" for table in units))
    out.append("")
    out.append("Wire by level (cells at the level and the length of the nets they drive, um)")
    levels = [wire_by_level(cells) for cells in trees]
    for level in sorted(set().union(*levels)):
        out.append(f"{f'level {level}':44s}" + "".join(f"{f'{table[level][0]} / {table[level][1]:.0f}':>12s}"
                                                     for table in levels))
    out.append("")
    for label, cells in zip(labels, trees):
        out.append(f"Clock gates of {label}: place (um), fanout, buffers, leaves, registers, wire (um)")
        for name, entry in by_domain(cells).items():
            place = "-" if entry["x"] is None else f"({entry['x']:.0f}, {entry['y']:.0f})"
            fanout = "-" if entry["fanout"] is None else entry["fanout"]
            out.append(f"  {name[:50]:50s} {place:>12s} {fanout:>4} {entry['buffers']:>4} {entry['leaves']:>4} "
                       f"{entry['registers']:>5} {entry['wire']:>7.0f}")
        out.append("")
        out.append(f"Macro taps of {label}: cell, macro pins, distance from its driver (um), wire (um)")
        for name, master, pins, reach, wire in macro_taps(cells):
            out.append(f"  {name:24s} {master:22s} {pins:>2} {reach:>7.1f} {wire:>7.1f}")
        out.append("")
    return "\n".join(out) + "\n"


def draw(path, vector_path, title):
    """Draw the tree over the floorplan in ImageMagick's vector format (MVG), which the Makefile renders."""
    cells, sinks, macros, die = read(path)
    width_um, height_um = die
    scale = 900.0 / height_um
    margin = 10
    head = 48
    size_x = width_um * scale + 2 * margin
    size_y = height_um * scale + 2 * margin + head

    def at(x, y):
        return margin + x * scale, margin + head + (height_um - y) * scale

    def quoted(text):
        return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"

    by_name = {cell["name"]: cell for cell in cells}
    parts = [f"viewbox 0 0 {size_x:.0f} {size_y:.0f}", "stroke none fill white",
             f"rectangle 0,0 {size_x:.0f},{size_y:.0f}"]
    x0, y0 = at(0, height_um)
    x1, y1 = at(width_um, 0)
    parts += ["fill none stroke black stroke-width 1", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    parts.append("fill '#e8e8e8' stroke '#999999' stroke-width 0.5")
    for name, left, bottom, right, top in macros:
        xa, ya = at(left, top)
        xb, yb = at(right, bottom)
        parts.append(f"rectangle {xa:.1f},{ya:.1f} {xb:.1f},{yb:.1f}")
    parts.append("fill none")

    def line(a, b, colour, width):
        xa, ya = at(*a)
        xb, yb = at(*b)
        return f"stroke '{colour}' stroke-width {width} line {xa:.1f},{ya:.1f} {xb:.1f},{yb:.1f}"

    # Leaves to their registers, light; then branches, gates, trunk and macro taps over them
    for parent, x, y, name in sinks:
        driver = by_name.get(parent)
        if driver is None or role(driver) == "macro tap":
            continue
        parts.append(line((driver["x"], driver["y"]), (x, y), "#d0d0d0", 0.4))
    styles = {"branch": ("#e08a00", 1.0), "leaf": ("#e08a00", 0.7), "gate": ("#2a8a2a", 1.2),
              "trunk": ("#1f3fbf", 2.2)}
    for order in ("branch", "leaf", "gate", "trunk"):
        colour, width = styles[order]
        for cell in cells:
            parent = by_name.get(cell["parent"])
            if parent is None or role(cell) != order:
                continue
            if order in ("branch", "leaf") and cell["domain"] == "root":
                colour_here, width_here = styles["trunk"][0], 1.2
            else:
                colour_here, width_here = colour, width
            parts.append(line((parent["x"], parent["y"]), (cell["x"], cell["y"]), colour_here, width_here))
    for cell in cells:
        if role(cell) != "macro tap":
            continue
        parent = by_name.get(cell["parent"])
        if parent is not None:
            parts.append(line((parent["x"], parent["y"]), (cell["x"], cell["y"]), "#d00000", 1.6))
        for _, x, y, name in [sink for sink in sinks if sink[0] == cell["name"]]:
            parts.append(line((cell["x"], cell["y"]), (x, y), "#d00000", 1.6))
    for cell in cells:
        x, y = at(cell["x"], cell["y"])
        if cell["kind"] == "gate":
            parts.append(f"stroke none fill '#2a8a2a' rectangle {x - 2.5:.1f},{y - 2.5:.1f} {x + 2.5:.1f},{y + 2.5:.1f}")
        elif role(cell) == "macro tap":
            parts.append(f"fill none stroke '#d00000' stroke-width 1.6 rectangle {x - 4:.1f},{y - 4:.1f} "
                         f"{x + 4:.1f},{y + 4:.1f}")
        elif role(cell) == "trunk":
            parts.append(f"stroke none fill '#1f3fbf' circle {x:.1f},{y:.1f} {x + 2.5:.1f},{y:.1f}")
    legend = [("#1f3fbf", "trunk: ahead of the clock gates"), ("#2a8a2a", "clock gates"),
              ("#e08a00", "branches behind the gates"), ("#b0b0b0", "leaves to their registers"),
              ("#d00000", "macro taps: drive and leaf buffers (squares) to macro pins")]
    parts.append(f"stroke none fill black font 'DejaVu-Sans' font-size 13 text {margin},16 {quoted(title)}")
    for index, (colour, text) in enumerate(legend):
        x = margin + (index % 3) * (size_x - 2 * margin) / 3
        y = 22 + (index // 3) * 13
        parts.append(f"stroke none fill '{colour}' rectangle {x:.0f},{y} {x + 9:.0f},{y + 9}")
        parts.append(f"fill black font-size 9 text {x + 12:.0f},{y + 8} {quoted(text)}")
    with open(vector_path, "w") as handle:
        handle.write("\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="census tables; two or more are compared side by side")
    parser.add_argument("--labels", nargs="+", help="one label for each table")
    parser.add_argument("--mvg", help="draw the first table's tree into this file, in ImageMagick's vector format")
    parser.add_argument("--title", default="clock tree by level")
    arguments = parser.parse_args()
    labels = arguments.labels or [f"tree {index + 1}" for index in range(len(arguments.tables))]
    if len(labels) != len(arguments.tables):
        print("ERROR clock census: one label is needed for each table")
        sys.exit(1)
    try:
        sys.stdout.write(report(arguments.tables, labels))
        if arguments.mvg:
            draw(arguments.tables[0], arguments.mvg, arguments.title)
    except CensusError as error:
        print(f"ERROR clock census: {error}")
        sys.exit(1)
    print("PASS clock census")


if __name__ == "__main__":
    main()
