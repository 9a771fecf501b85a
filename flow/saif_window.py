#!/usr/bin/env python3
"""Cut a window out of two SAIF files of one run and give every cell pin the activity of its net."""
import argparse
import re
import sys

from power_breakdown import BreakdownError, Netlist

FIELDS = ("T0", "T1", "TX", "TC")
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
PLAIN = re.compile(r"[A-Za-z0-9_]")


class WindowError(Exception):
    pass


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(char if PLAIN.match(char) else "\\" + char for char in name)


# READING
def read_saif(path):
    """The duration, the time scale and the tree of scopes, each with its nets' four counts."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise WindowError(f"cannot read SAIF {path}: {error}")
    stream = TOKEN.findall(text)
    if not stream:
        raise WindowError(f"{path}: empty")
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise WindowError(f"{path}: ends inside a list")
        index += 1
        return stream[index - 1]

    def skip_list():
        depth = 1
        while depth:
            token = take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def read_net(scope):
        name = unescape(take())
        counts = {}
        while True:
            token = take()
            if token == ")":
                break
            if token != "(":
                raise WindowError(f"{path}: net {name}: '(' expected, found '{token}'")
            key = take()
            value = take()
            if take() != ")":
                raise WindowError(f"{path}: net {name}: {key} holds more than one value")
            if key in FIELDS:
                try:
                    counts[key] = int(value)
                except ValueError:
                    raise WindowError(f"{path}: net {name}: {key} {value} is not a whole number")
        missing = [key for key in FIELDS if key not in counts]
        if missing:
            raise WindowError(f"{path}: net {name} has no {', '.join(missing)}")
        if name in scope.nets:
            raise WindowError(f"{path}: net {name} appears twice")
        scope.nets[name] = [counts[key] for key in FIELDS]

    def read_instance(scope):
        name = unescape(take())
        if name in scope.children:
            raise WindowError(f"{path}: instance {name} appears twice")
        child = scope.children[name] = Scope()
        while True:
            token = take()
            if token == ")":
                return
            if token != "(":
                raise WindowError(f"{path}: instance {name}: '(' expected, found '{token}'")
            keyword = take()
            if keyword == "INSTANCE":
                read_instance(child)
            elif keyword in ("NET", "PORT"):
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != "(":
                        raise WindowError(f"{path}: instance {name}: '(' expected, found '{token}'")
                    read_net(child)
            else:
                raise WindowError(f"{path}: instance {name}: unknown entry {keyword}")

    if take() != "(" or take() != "SAIFILE":
        raise WindowError(f"{path}: not a SAIF file")
    header = {}
    root = Scope()
    while True:
        token = take()
        if token == ")":
            break
        if token != "(":
            raise WindowError(f"{path}: '(' expected, found '{token}'")
        keyword = take()
        if keyword == "INSTANCE":
            read_instance(root)
        elif keyword in ("DURATION", "TIMESCALE"):
            words = []
            while (token := take()) != ")":
                words.append(token)
            header[keyword] = words
        else:
            skip_list()
    if index != len(stream):
        raise WindowError(f"{path}: text after the end of the file")
    for keyword in ("DURATION", "TIMESCALE"):
        if keyword not in header:
            raise WindowError(f"{path}: no {keyword}")
    try:
        duration = int(header["DURATION"][0])
    except (IndexError, ValueError):
        raise WindowError(f"{path}: DURATION {' '.join(header['DURATION'])} is not a whole number")
    return duration, " ".join(header["TIMESCALE"]), root


def find_scope(root, path, file):
    scope = root
    for name in path.split("/"):
        if name not in scope.children:
            raise WindowError(f"{file}: no scope {path}")
        scope = scope.children[name]
    return scope


# WINDOW
def subtract(start, end, where):
    """The counts from the window's start to the run's end less those from the window's end on."""
    window = Scope()
    if set(start.nets) != set(end.nets):
        odd = sorted(set(start.nets) ^ set(end.nets))
        raise WindowError(f"{where or 'top'}: {len(odd)} nets are in one file only, such as {odd[0]}")
    if set(start.children) != set(end.children):
        odd = sorted(set(start.children) ^ set(end.children))
        raise WindowError(f"{where or 'top'}: instance {odd[0]} is in one file only")
    for name, counts in start.nets.items():
        difference = [early - late for early, late in zip(counts, end.nets[name])]
        if min(difference) < 0:
            raise WindowError(f"{where}/{name}: the later window holds more than the earlier one")
        window.nets[name] = difference
    for name, child in start.children.items():
        window.children[name] = subtract(child, end.children[name], f"{where}/{name}")
    return window


# PINS
def expand(scope, netlist):
    """A scope for each cell that the simulation did not dump, holding each pin under the net's counts."""
    missing = []
    added = 0
    for name, (master, pins) in netlist.instances.items():
        if name in scope.children:
            continue
        cell = Scope()
        for pin, bits in pins.items():
            if not bits:
                continue
            if len(bits) != 1:
                raise WindowError(f"instance {name} ({master}): pin {pin} has {len(bits)} bits and no scope of its own")
            if bits[0] is None:
                continue
            net = netlist.resolve(bits[0])
            if net not in scope.nets:
                missing.append(f"{name}/{pin} on {net}")
                continue
            cell.nets[pin] = scope.nets[net]
        if cell.nets:
            scope.children[name] = cell
            added += 1
    return added, missing


# WRITING
def write_scope(handle, name, scope):
    handle.write(f"(INSTANCE {escape(name)}\n")
    if scope.nets:
        handle.write("(NET\n")
        for net, counts in scope.nets.items():
            values = " ".join(f"({key} {value})" for key, value in zip(FIELDS, counts))
            handle.write(f"({escape(net)} {values})\n")
        handle.write(")\n")
    for child, inner in scope.children.items():
        write_scope(handle, child, inner)
    handle.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="SAIF from the window's start to the end of the run")
    parser.add_argument("--end", help="SAIF of the same run from the window's end to the end of the run")
    parser.add_argument("--netlist", required=True, help="the simulated netlist, with its original cell names")
    parser.add_argument("--scope", required=True, help="scope of the netlist's top in the SAIF, such as tb/dut")
    parser.add_argument("--duration", type=int, help="the window's length that the two files must give")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        duration, timescale, root = read_saif(arguments.start)
        if arguments.end:
            late_duration, late_timescale, late_root = read_saif(arguments.end)
            if late_timescale != timescale:
                raise WindowError(f"time scales differ: {timescale} and {late_timescale}")
            if late_duration >= duration:
                raise WindowError(f"the end file covers {late_duration}, not less than the start file's {duration}")
            root = subtract(root, late_root, "")
            duration -= late_duration
        if arguments.duration is not None and duration != arguments.duration:
            raise WindowError(f"the files give a window of {duration}, not {arguments.duration}")
        scope = find_scope(root, arguments.scope, arguments.start)
        netlist = Netlist(arguments.netlist)
        added, missing = expand(scope, netlist)
    except (WindowError, BreakdownError) as error:
        print(f"ERROR saif window: {error}")
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     f'(PROGRAM_NAME "saif_window.py")\n(DIVIDER / )\n(TIMESCALE {timescale})\n'
                     f"(DURATION {duration})\n")
        for name, child in root.children.items():
            write_scope(handle, name, child)
        handle.write(")\n")
    print(f"FIGURE window_duration {duration} x {timescale}")
    print(f"FIGURE cells_expanded {added}")
    print(f"FIGURE pins_without_net {len(missing)}")
    for entry in missing[:10]:
        print(f"MISSING {entry}")
    if missing:
        print(f"FAIL saif window: {len(missing)} cell pins are on nets that the SAIF does not hold")
        sys.exit(1)
    print(f"PASS saif window: {arguments.out}")


if __name__ == "__main__":
    main()
