#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_layout_files = args.gds
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"ERROR gds: top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)

    # CELLS WITHOUT A LAYOUT
    # A cell that no GDS provides comes in as a ghost cell, or with the LEF abstract drawn. Only the named
    # macros may do so, and they are written as empty cells, which sign-off treats as black boxes.
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name in args.black_box:
            cell.clear()
            print(f"GDS black box {name}: no layout, written as an empty cell")
        elif cell.is_ghost_cell() or cell.is_empty():
            missing.append(name)
    for name in args.black_box:
        if name not in used:
            print(f"GDS black box {name} is not placed in {args.top}")
    if missing:
        sys.exit(f"ERROR gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    layout.write(args.out)
    print(f"GDS {args.out}: {len(used)} cells under {args.top}, {len(args.black_box)} black boxes")


if __name__ == "__main__":
    main()
