#!/usr/bin/env python3
# usage: invert_port_driver.py IN.v OUT.v PORT
# The buffer that drives PORT becomes an inverter of the same pins, in a copy of a flat netlist.

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
statement = re.compile(r"^ (BUFx\w+?)_ASAP7_75t_(R|L|SL) ([^(;]+?) \(([^;]*?)\.Y\(" + re.escape(port) + r"\)\);", re.M | re.S)
found = statement.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} buffers drive {port} in {source}, 1 expected")
changed = statement.sub(lambda m: f" INVx2_ASAP7_75t_{m.group(2)} {m.group(3)} ({m.group(4)}.Y({port}));", text)
open(target, "w").write(changed)
print(f"{found[0][2]}: {found[0][0]}_ASAP7_75t_{found[0][1]} replaced by INVx2_ASAP7_75t_{found[0][1]}")
