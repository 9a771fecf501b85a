#!/usr/bin/env python3
"""Write the design description of an ECO: the base design.json with its RTL and bench read from patched copies."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/ copies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        design = json.load(file)

    def moved(path):
        copy = os.path.join(args.sources, path)
        if not os.path.isfile(copy):
            sys.exit(f"ERROR eco_design: {copy} is missing")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.out + ".new", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
