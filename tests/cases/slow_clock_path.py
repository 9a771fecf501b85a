#!/usr/bin/env python3
# usage: slow_clock_path.py IN.def OUT.def SINK LEVELS (SINK as the timer names it, without escapes)
# Turns the LEVELS clock buffers nearest to SINK's clock pin, through its clock gates, to RVT, so that the pin is
# clocked later than the rest.

import re
import sys

source, target, sink, levels = sys.argv[1:5]
levels = int(levels)
text = open(source).read()

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
driver_of = {}
net_of_input = {}
for entry in text[start:end].split(";"):
    head = re.search(r"^\s*- (\S+)", entry, re.M)
    if not head:
        continue
    net = head.group(1)
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
        if pin in ("Y", "GCLK"):
            driver_of[net] = (instance, "A" if pin == "Y" else "CLK")
        elif pin in ("A", "CLK"):
            net_of_input[(instance.replace("\\", ""), pin)] = net

net = net_of_input.get((sink, "CLK"))
if net is None:
    sys.exit(f"{sink} has no clock net in {source}")
swapped = []
while net in driver_of and len(swapped) < levels:
    buffer, input_pin = driver_of[net]
    component = re.compile(r"^(\s*- " + re.escape(buffer) + r" )(BUF\S+?_ASAP7_75t_)(L|SL)\b", re.M)
    text, count = component.subn(lambda m: m.group(1) + m.group(2) + "R", text, count=1)
    if count:
        swapped.append(buffer)
    net = net_of_input.get((buffer.replace("\\", ""), input_pin))
if len(swapped) < levels:
    sys.exit(f"only {len(swapped)} buffers turned to RVT on the clock path of {sink}")
print(f"{len(swapped)} clock buffers turned to RVT on the path to {sink}")
open(target, "w").write(text)
