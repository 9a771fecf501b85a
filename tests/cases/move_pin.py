#!/usr/bin/env python3
# usage: move_pin.py IN.def OUT.def PIN SHIFT_UM

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
entry = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M)
moved, count = entry.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(shift * units)}{m.group(3)}", text, count=1)
if count != 1:
    sys.exit(f"pin {pin} not found in {source}")
open(target, "w").write(moved)
