#!/usr/bin/env python3
"""Write the pin activities of a sign-off power run (activity/activity.tcl) as a SAIF file."""
import argparse
import collections
import re
import sys

from saif_window import escape

ENTRY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')

# Densities are per second and duties fractions of the run, so any length serves. With one second the counts
# are the densities themselves.
DURATION_PS = 10**12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="the sign-off run's activity/activity.tcl")
    parser.add_argument("--scope", default="top", help="name of the design's scope in the SAIF file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = {}
    pins = collections.defaultdict(dict)
    try:
        handle = open(arguments.activity)
    except OSError as error:
        print(f"ERROR activity saif: cannot read {arguments.activity}: {error}")
        sys.exit(1)
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            found = ENTRY.match(line)
            if not found:
                print(f"ERROR activity saif: {arguments.activity}:{number}: not an activity entry")
                sys.exit(1)
            # The run names a pin INSTANCE.PIN with escapes in Tcl's manner, and pin names hold no dot.
            name = re.sub(r"\\(.)", r"\1", found["name"])
            try:
                density, duty = float(found["density"]), float(found["duty"])
            except ValueError:
                print(f"ERROR activity saif: {arguments.activity}:{number}: density or duty is not a number")
                sys.exit(1)
            if density < 0 or not 0 <= duty <= 1:
                print(f"ERROR activity saif: {arguments.activity}:{number}: density {density} or duty {duty} "
                      "out of range")
                sys.exit(1)
            counts = (round(density * DURATION_PS * 1e-12), round(duty * DURATION_PS))
            instance, dot, pin = name.rpartition(".")
            if dot:
                pins[instance][pin] = counts
            else:
                ports[name] = counts
    if not pins:
        print(f"ERROR activity saif: no pin entries in {arguments.activity}")
        sys.exit(1)

    def entry(name, counts):
        toggles, high = counts
        return f"({escape(name)} (T0 {DURATION_PS - high}) (T1 {high}) (TX 0) (TC {toggles}))\n"

    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                  '(PROGRAM_NAME "signoff_activity_saif.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                  f"(DURATION {DURATION_PS})\n(INSTANCE {escape(arguments.scope)}\n(NET\n")
        for name, counts in ports.items():
            out.write(entry(name, counts))
        out.write(")\n")
        for instance, entries in pins.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, counts in entries.items():
                out.write(entry(pin, counts))
            out.write(")\n)\n")
        out.write(")\n)\n")
    print(f"FIGURE ports {len(ports)}")
    print(f"FIGURE instances {len(pins)}")
    print(f"FIGURE pins {sum(len(entries) for entries in pins.values())}")
    print(f"PASS activity saif: {arguments.out}")


if __name__ == "__main__":
    main()
