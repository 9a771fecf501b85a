#!/usr/bin/env python3
"""Share of SLVT cells among the placed logic cells of a DEF (limit: 35%)."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)
FLAVOURS = (("_SL", "slvt"), ("_SRAM", "sram"), ("_L", "lvt"), ("_R", "rvt"))


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def count(path, spare_prefix):
    counts = {"slvt": 0, "lvt": 0, "rvt": 0, "sram": 0, "macro": 0, "physical": 0}
    spares = {"slvt": 0, "lvt": 0, "rvt": 0, "sram": 0}
    inside = False
    seen = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                seen = 0
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                continue
            if not inside or words[0] != "-":
                continue
            seen += 1
            master = words[2]
            if PHYSICAL.match(master):
                counts["physical"] += 1
                continue
            kind = flavour(master)
            counts[kind if kind else "macro"] += 1
            if kind and words[1].startswith(spare_prefix):
                spares[kind] += 1
    if seen is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return counts, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of the spare cells")
    args = parser.parse_args()

    # Spares are logic cells of the layout and count in the share. The share without them is printed too.
    counts, spares = count(args.def_file, args.spare_prefix)
    logic = counts["slvt"] + counts["lvt"] + counts["rvt"] + counts["sram"]
    if logic == 0:
        print(f"FAIL {args.def_file}: no logic cells found")
        return 1
    share = 100.0 * counts["slvt"] / logic
    print(f"logic cells {logic}: slvt {counts['slvt']}, lvt {counts['lvt']}, rvt {counts['rvt']}, "
          f"sram {counts['sram']}; macros {counts['macro']}, physical {counts['physical']}")
    print(f"slvt share {share:.1f}% (limit {args.limit:.1f}%)")
    spare_count = sum(spares.values())
    if spare_count:
        without = 100.0 * (counts["slvt"] - spares["slvt"]) / (logic - spare_count)
        print(f"spares {spare_count} of the logic cells: slvt {spares['slvt']}, lvt {spares['lvt']}, rvt {spares['rvt']}; "
              f"slvt share without them {without:.1f}%")
    else:
        print("spares none")
    if share > args.limit:
        print("FAIL slvt share above the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
