#!/usr/bin/env python3
import argparse
from pathlib import Path

# The aligned addend reaches M2 as a 76-bit row and a sticky bit that stands for the bits below the row.
# An inverted row holds 1 for an addend bit of 0, so a dropped row bit reads as subtract_m2.
FAULTS = {
    "sticky": [("    sticky_m2 <= sticky_m1;\n", "    sticky_m2 <= 1'b0;\n")],
    "row": [
        ("wide_sum(level7_sum, level7_carry, addend_row_m2);",
         "wide_sum(level7_sum, level7_carry, {addend_row_m2[75:1], subtract_m2});"),
        ("wide_carry(level7_sum, level7_carry, addend_row_m2);",
         "wide_carry(level7_sum, level7_carry, {addend_row_m2[75:1], subtract_m2});"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", choices=sorted(FAULTS), required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    for old, new in FAULTS[args.drop]:
        if text.count(old) != 1:
            raise SystemExit(f"ERROR: {args.source} holds {text.count(old)} of '{old.strip()}', 1 expected")
        text = text.replace(old, new)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
