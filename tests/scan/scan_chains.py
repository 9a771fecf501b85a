#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
KEYWORDS = {"input", "output", "inout", "logic", "reg", "wire", "signed"}


def model_outputs(paths):
    outputs = {}
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        modules[path] = set()
        for name, body in MODULE.findall(text):
            modules[path].add(name)
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*)", body):
                for piece in declaration.split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", piece).replace(")", " ").split()
                    if words and words[0] in ("input", "inout"):
                        break
                    words = [word for word in words if word not in KEYWORDS]
                    if words:
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs, modules


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression] if expression else []


def read_netlist(path):
    text = Path(path).read_text()
    _, _, body = text.partition(");")
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, _, high, low, name = match.groups()
            ports[name] = (direction, int(high) if high else None, int(low) if low else None)
            continue
        if words[0] == "assign":
            raise SystemExit(f"ERROR: assign statements are not traced: {statement[:80]}")
        if words[0] == "wire":
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"ERROR: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: split_bits(net) for pin, net in CONNECTION.findall(connections)}
        instances[name.strip()] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, the state cells' file first")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains")
    parser.add_argument("--include", required=True, help="SystemVerilog parameters for the shift testbench")
    parser.add_argument("--list", required=True, help="chain, position and flop, one a line")
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of the spare cells")
    args = parser.parse_args()

    outputs, modules = model_outputs(args.models)
    state_masters = {name for name in modules[args.models[0]] if not CLOCK_GATE.match(name)}
    ports, instances = read_netlist(args.netlist)

    # DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        model = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if model not in outputs:
            raise SystemExit(f"ERROR: {name} is a {master}, which no model defines")
        for pin, bits in pins.items():
            if pin in outputs[model]:
                for net in bits:
                    if net in drivers:
                        raise SystemExit(f"ERROR: net {net} has two drivers")
                    drivers[net] = (name, pin)
    for port, (direction, high, low) in ports.items():
        if direction == "input":
            bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for net in bits:
                drivers[net] = (None, net)

    passed = 0
    failed = 0

    def report(name, ok, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {name}: {detail}")
        else:
            failed += 1
            print(f"FAIL {name}: {detail}")

    widths = []
    for port in ("scan_in", "scan_out"):
        direction, high, low = ports.get(port, (None, None, None))
        widths.append(abs(high - low) + 1 if high is not None else 0)
    report("chain ports", widths == [args.chains, args.chains],
           f"scan_in is {widths[0]} and scan_out {widths[1]} bits wide, {args.chains} chains expected")

    # CHAINS
    # Each chain is walked back from scan_out[k], so every net on the way has exactly one driver.
    chains = []
    for chain in range(args.chains):
        flops = []
        inverters = 0
        buffers = 0
        net = f"scan_out[{chain}]"
        problem = None
        seen = set()
        while True:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if re.fullmatch(r"\d*'[bh][0-9a-fxz]+", net):
                problem = f"tied to {net}"
                break
            if driver is None:
                problem = f"net {net} has no driver"
                break
            name, pin = driver
            if name is None:
                if pin != f"scan_in[{chain}]":
                    problem = f"starts at {pin}"
                break
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                net = pins["SI"][0] if pins.get("SI") else "unconnected SI"
            elif BUFFER.match(master) and pin == "Y":
                buffers += 1
                net = pins["A"][0]
            elif INVERTER.match(master) and pin == "Y":
                inverters += 1
                net = pins["A"][0]
            else:
                problem = f"net {net} is driven by {name} ({master}) pin {pin}, not by a chain element"
                break
        # Each SDFH stage inverts, since it has QN only, so the parity is that of flops and inverters together.
        flops.reverse()
        inverting = (len(flops) + inverters) % 2
        chains.append((flops, inverting))
        report(f"chain {chain} traced", problem is None and flops,
               problem or f"{len(flops)} flops, {buffers} buffers, {inverters} inverters, "
                          f"{'inverting' if inverting else 'not inverting'}")

    # COVERAGE
    # Spare flops are on no chain until a fix takes one, and are left out here by their prefix alone.
    state_cells = {name for name, (master, _) in instances.items()
                   if VT_SUFFIX.sub("_ASAP7_75t_R", master) in state_masters}
    spares = {name for name in state_cells if name.startswith(args.spare_prefix)}
    state_cells -= spares
    stitched = [flop for flops, _ in chains for flop in flops]
    repeated = len(stitched) - len(set(stitched))
    missing = sorted(state_cells - set(stitched))
    report("every state cell in one chain", not repeated and not missing,
           f"{len(state_cells)} state cells, {len(stitched)} chain positions, {repeated} repeated, {len(missing)} missing, "
           f"{len(spares)} spare flops left out"
           + (f" (first {missing[0]})" if missing else ""))

    lengths = [len(flops) for flops, _ in chains]
    report("chain lengths equal", max(lengths) - min(lengths) <= 1,
           f"{min(lengths)} to {max(lengths)} flops")

    print(f"{passed} passed, {failed} failed")
    if failed:
        return 1

    # OUTPUTS
    with open(args.include, "w") as include:
        include.write(f"// Written by tests/scan/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(p) for _, p in chains) + "};\n")
    with open(args.list, "w") as listing:
        for chain, (flops, _) in enumerate(chains):
            for position, flop in enumerate(flops):
                listing.write(f"{chain} {position} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
