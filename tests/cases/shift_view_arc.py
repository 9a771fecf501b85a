#!/usr/bin/env python3
# usage: shift_view_arc.py IN.lib OUT.lib PIN SHIFT_PS
# Adds SHIFT_PS to the delay or constraint tables of one timing arc of PIN: the first arc without an sdf_cond,
# which for an output is the late clock to output.

import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced braces in the Liberty file")


def shift_values(block, shift):
    def shift_number(match):
        return f"{float(match.group(0)) + shift:.2f}"

    def shift_table(match):
        return match.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", shift_number, match.group(2)) + match.group(3)

    pattern = r"(\b(?:" + "|".join(TABLES) + r")\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))"
    return re.subn(pattern, shift_table, block)


source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
pin_match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
if not pin_match:
    sys.exit(f"pin {pin} not found in {source}")
pin_end = group_end(text, pin_match.start())

for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin_match.start():pin_end]):
    start = pin_match.start() + arc.start()
    end = group_end(text, start)
    if "sdf_cond" in text[start:end]:
        continue
    shifted, count = shift_values(text[start:end], shift)
    if count == 0:
        sys.exit(f"the first arc of {pin} without an sdf_cond has no delay or constraint table")
    open(target, "w").write(text[:start] + shifted + text[end:])
    print(f"{pin}: {count} tables of one arc shifted by {shift:g} ps in {target}")
    break
else:
    sys.exit(f"{pin} has no arc without an sdf_cond")
