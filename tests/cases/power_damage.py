#!/usr/bin/env python3
# usage: power_damage.py IN.tsv OUT.tsv MODE
# Writes a damaged copy of a power table for the breakdown's bad inputs:
#   truncate  the file stops in the middle of the row after the first half
#   column    the leakage_w column is gone
#   value     one power value of a standard cell is not a number
#   cell      one standard cell is of a master that no library holds
#   total     one standard cell's total is twice the sum of its parts

import sys

MODES = ("truncate", "column", "value", "cell", "total")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in MODES:
        sys.exit(f"usage: power_damage.py IN.tsv OUT.tsv {{{'|'.join(MODES)}}}")
    source, target, mode = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    if len(lines) < 3 or header[:2] != ["instance", "cell"]:
        sys.exit(f"{source} is not a power table")

    # The first row of a logic cell with power, so that the damage cannot fall on a filler
    victim = next((number for number, line in enumerate(lines[1:], start=1)
                   if "_ASAP7_75t_" in line.split("\t")[1] and not line.split("\t")[1].startswith(("FILLER", "TAP"))
                   and float(line.split("\t")[-1]) > 0), None)
    if victim is None:
        sys.exit(f"{source} has no logic cell with power")
    fields = lines[victim].split("\t")

    if mode == "truncate":
        victim = len(lines) // 2
        fields = lines[victim].split("\t")
        text = "\n".join(lines[:victim]) + "\n" + "\t".join(fields[:2])
    else:
        if mode == "column":
            drop = header.index("leakage_w")
            lines = ["\t".join(field for index, field in enumerate(line.split("\t")) if index != drop)
                     for line in lines]
        elif mode == "value":
            fields[header.index("switching_w")] = "n/a"
        elif mode == "cell":
            fields[1] = "NOPEx1_ASAP7_75t_R"
        elif mode == "total":
            parts = sum(float(fields[header.index(column)]) for column in ("internal_w", "switching_w", "leakage_w"))
            fields[header.index("total_w")] = repr(2 * parts)
        if mode != "column":
            lines[victim] = "\t".join(fields)
        text = "\n".join(lines) + "\n"
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{mode}: {target} (row {victim + 1}, {fields[0]})")


if __name__ == "__main__":
    main()
