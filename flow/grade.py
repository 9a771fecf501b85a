#!/usr/bin/env python3
"""Print the design description and limits file of one speed grade's sign-off configuration, once the
configuration, the description and the limits agree on its functional clock period."""
import argparse
import json
import sys
import tomllib


def fail(message):
    sys.exit(f"grade: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, signoff/NAME.toml")
    parser.add_argument("period_ps", type=int, help="the grade's clock period at SS")
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        design_file, limits_file = config["design"], config["include"]
        with open(design_file) as handle:
            design = json.load(handle)
        with open(limits_file, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the grade's files from {arguments.config}: {error}")

    # Each source's period in ps, or None
    def scaled(value, factor):
        try:
            return float(value) * factor
        except (TypeError, ValueError):
            return None

    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        fail(f"{arguments.config} has {len(modes)} func modes, 1 expected")
    design_clocks = design.get("clocks") or [{}]
    limit_clocks = [clock for clock in limits.get("timing", {}).get("clock", []) if "func" in clock.get("modes", [])]
    periods = {
        f"{arguments.config}, CLOCK_PERIOD_PS of the func mode": scaled(modes[0].get("vars", {}).get("CLOCK_PERIOD_PS"), 1),
        f"{design_file}, the first clock": scaled(design_clocks[0].get("period_ns"), 1000),
        f"{limits_file}, the func clock": scaled((limit_clocks or [{}])[0].get("period_ns"), 1000),
    }
    for source, period_ps in periods.items():
        if period_ps is None:
            fail(f"{source} gives no period")
        if abs(period_ps - arguments.period_ps) > 1e-6:
            fail(f"{source} gives {period_ps:g} ps, the grade is {arguments.period_ps} ps")
    print(design_file, limits_file)


if __name__ == "__main__":
    main()
