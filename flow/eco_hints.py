#!/usr/bin/env python3
"""Copy the intermediate netlists of release 1.1's synthesis with the ECO's change made in each, as hints for the
equivalence check of the ECO netlist against the patched RTL.

The layout ECO gates the state registers' clock gate with the index check. Each intermediate netlist gets the
same change in the form enable AND (index bits 5 to 2 at zero OR the state unit's reset), which equals the
layout's (write AND index check) OR reset. The check proves every step of the chain, so a wrong hint can only
make it slower or fail, never pass."""
import argparse
import os
import re
import shutil
import sys

GATE = r"\u_state.u_gate.u_cell"
INDEX = r"\u_cfg.packet_index "
RELEASE = r"\u_reset.release_q "
STATE_RESET_COPY = 1  # reset of the state unit is the inverse of this copy of the release register


def patch(text, name):
    pattern = re.compile(r"(" + re.escape(GATE) + r"\s*\(.*?\.ENA\()([^()]*?)(\))", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"ERROR eco_hints: {name}: {len(matches)} instances of {GATE} with an ENA pin")
    for wire in (INDEX, RELEASE):
        if not re.search(r"wire \[5:0\] " + re.escape(wire) + ";", text):
            sys.exit(f"ERROR eco_hints: {name}: no six-bit wire {wire.strip()}")
    match = matches[0]
    enable = match.group(2).strip()
    text = text[:match.start(2)] + "eco1_state_enable" + text[match.end(2):]
    # The wire is declared ahead of the instance that uses it, and driven at the end of the module.
    first_wire = text.find("\n  wire ")
    end = text.rfind("endmodule")
    if first_wire < 0 or end < 0:
        sys.exit(f"ERROR eco_hints: {name}: no wire declarations or no endmodule")
    index_high = " | ".join(f"{INDEX}[{bit}]" for bit in (5, 4, 3, 2))
    logic = f"  assign eco1_state_enable = {enable} & (~({index_high}) | ~{RELEASE}[{STATE_RESET_COPY}]);\n"
    text = text[:end] + logic + text[end:]
    return text[:first_wire] + "\n  wire eco1_state_enable;" + text[first_wire:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", help="release 1.1's synthesis stages, with hints.lec")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    listing = os.path.join(args.stages, "hints.lec")
    if not os.path.isfile(listing):
        sys.exit(f"ERROR eco_hints: {listing} is missing")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    shutil.copy(listing, args.out)

    middles = []
    with open(listing) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "middle":
                middles.append(fields[2])
    if not middles:
        sys.exit(f"ERROR eco_hints: {listing} names no intermediate netlist")
    for name in middles:
        with open(os.path.join(args.stages, name)) as file:
            text = file.read()
        with open(os.path.join(args.out, name), "w") as file:
            file.write(patch(text, name))
        print(f"ECO hint {name}: the state clock gate's enable takes the index check")


if __name__ == "__main__":
    main()
