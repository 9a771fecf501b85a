#!/usr/bin/env python3
"""Threshold flavours of the logic cells at each stage, and what each stage changed."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)
FLAVOURS = (("_SL", "slvt"), ("_SRAM", "sram"), ("_L", "lvt"), ("_R", "rvt"))
ORDER = ("slvt", "lvt", "rvt")
CELL = re.compile(r"^\s*(\S+_ASAP7_75t_\w+)\s+(\S+)\s*\(")


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def base(master):
    return master.rsplit("_", 1)[0]


def read_def(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return cells


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if not cells:
        raise SystemExit(f"{path}: no cell instances found")
    return cells


def logic(cells):
    return {name: master for name, master in cells.items()
            if not PHYSICAL.match(master) and flavour(master) in ORDER}


def shares(cells):
    counts = dict.fromkeys(ORDER, 0)
    for master in cells.values():
        counts[flavour(master)] += 1
    total = sum(counts.values())
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=FILE, a DEF or a Verilog netlist, in flow order")
    parser.add_argument("--list", metavar="STAGE=FILE",
                        help="write the cells that STAGE added in SLVT or turned to SLVT, with their flavour before")
    args = parser.parse_args()
    list_stage, _, list_file = (args.list or "").partition("=")
    listed = False

    previous = None
    for stage in args.stages:
        name, _, path = stage.partition("=")
        if not path:
            raise SystemExit(f"{stage}: expected NAME=FILE")
        cells = logic(read_netlist(path) if path.endswith(".v") else read_def(path))
        counts, total = shares(cells)
        print(f"STAGE {name} logic {total} " + " ".join(f"{vt} {counts[vt]}" for vt in ORDER)
              + f" slvt_share {100.0 * counts['slvt'] / total:.1f}%")
        if previous is not None:
            added = dict.fromkeys(ORDER, 0)
            removed = dict.fromkeys(ORDER, 0)
            moves = {}
            turned = []
            for cell, master in cells.items():
                before = previous.get(cell)
                if flavour(master) == "slvt" and (before is None or flavour(before) != "slvt"):
                    turned.append(f"{cell} {master} {flavour(before) if before else 'new'}")
                if before is None:
                    added[flavour(master)] += 1
                elif before != master:
                    key = (flavour(before), flavour(master), "same size" if base(before) == base(master) else "new size")
                    moves[key] = moves.get(key, 0) + 1
            for cell, master in previous.items():
                if cell not in cells:
                    removed[flavour(master)] += 1
            print(f"  added {sum(added.values())}: " + ", ".join(f"{vt} {added[vt]}" for vt in ORDER))
            print(f"  removed {sum(removed.values())}: " + ", ".join(f"{vt} {removed[vt]}" for vt in ORDER))
            print(f"  resized {sum(moves.values())}")
            for (old, new, size), number in sorted(moves.items(), key=lambda item: -item[1]):
                print(f"    {old} to {new}, {size}: {number}")
            if name == list_stage:
                with open(list_file, "w") as handle:
                    handle.write("\n".join(sorted(turned)) + "\n")
                print(f"  {len(turned)} cells turned SLVT, listed in {list_file}")
                listed = True
        previous = cells
    if args.list and not listed:
        raise SystemExit(f"--list: no stage {list_stage} after a first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
