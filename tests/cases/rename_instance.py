#!/usr/bin/env python3
# usage: rename_instance.py IN.def OUT.def OLD NEW

import re
import sys

source, target, old, new = sys.argv[1:5]
text = open(source).read()
component = re.compile(r"^(\s*- )" + re.escape(old) + r"( )", re.M)
text, count = component.subn(lambda m: m.group(1) + new + m.group(2), text, count=1)
if count != 1:
    sys.exit(f"component {old} not found in {source}")
text, pins = re.subn(r"\( " + re.escape(old) + r" ", f"( {new} ", text)
if pins == 0:
    sys.exit(f"component {old} is on no net in {source}")
open(target, "w").write(text)
