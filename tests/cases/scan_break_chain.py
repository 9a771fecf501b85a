#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def statement_span(text, name):
    match = re.search(r" " + re.escape(name) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"ERROR: instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"ERROR: {name} has {count} {pin} pins")
    return text[:start] + statement + text[end:]


def get_pin(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"ERROR: {name} has no {pin} pin")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain, position and flop, one a line")
    parser.add_argument("output")
    parser.add_argument("mode", choices=["swap", "cut", "scan_enable"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, nargs="+", default=[100, 700])
    args = parser.parse_args()

    flops = {}
    for line in Path(args.chains).read_text().splitlines():
        chain, position, name = line.split(None, 2)
        flops[int(chain), int(position)] = name
    names = [flops[args.chain, position] for position in args.position]
    text = Path(args.netlist).read_text()

    # Swapping the scan inputs of two flops of one chain closes the flops between them into a loop.
    if args.mode == "swap":
        first, second = names[:2]
        first_net = get_pin(text, first, "SI")
        second_net = get_pin(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
    elif args.mode == "cut":
        text = set_pin(text, names[0], "SI", "1'b0")
    else:
        text = set_pin(text, names[0], "SE", "1'b0")

    Path(args.output).write_text(text)
    print(f"{args.mode}: chain {args.chain} at {', '.join(names[:2] if args.mode == 'swap' else names[:1])}")


if __name__ == "__main__":
    main()
