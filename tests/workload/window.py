#!/usr/bin/env python3
"""Simulation times of the steady window that the workload run prints, on the clock that the run simulated."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import saif_window  # noqa: E402


def fail(message):
    print(f"FAIL workload window: {message}")
    sys.exit(1)


def figure(log, name):
    values = [line.split()[2] for line in log if line.startswith(f"FIGURE {name} ")]
    if not values:
        fail(f"the run printed no FIGURE {name}")
    if len(values) > 1:
        fail(f"the run printed FIGURE {name} {len(values)} times")
    try:
        return float(values[0])
    except ValueError:
        fail(f"FIGURE {name} {values[0]} is not a number")


def clock_count(path, scope, clock):
    """Duration and edge count of the clock net in a SAIF file from the run's start."""
    try:
        duration, _, root = saif_window.read_saif(path)
        nets = saif_window.find_scope(root, scope, path).nets
    except saif_window.WindowError as error:
        fail(str(error))
    if clock not in nets:
        fail(f"no net {clock} in scope {scope} of {path}")
    return duration, nets[clock][3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the whole run")
    parser.add_argument("saif", help="SAIF of the whole run, from time 0")
    parser.add_argument("--period-ns", type=float, required=True, help="the period that the bench was given")
    parser.add_argument("--scope", required=True, help="scope of the design in the SAIF, such as tb/dut")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        log = handle.read().splitlines()
    start_ns = figure(log, "steady_from_ns")
    end_ns = figure(log, "steady_to_ns")

    # The bench counts cycles of period_ns, while its clock runs on half periods rounded to its time precision
    # (852 ps for 0.851 ns at 1 ps). The window's cycles are placed on the simulated clock instead.
    duration, edges = clock_count(arguments.saif, arguments.scope, arguments.clock)
    if edges < 4:
        fail(f"the clock made {edges} edges in the run")
    half_ticks = round(duration / edges)
    period_ticks = 2 * half_ticks
    start_cycle = round(start_ns / arguments.period_ns)
    end_cycle = round(end_ns / arguments.period_ns)
    start, end = start_cycle * period_ticks, end_cycle * period_ticks
    if not 0 < start < end <= duration:
        fail(f"the window from {start} to {end} ticks does not lie inside the run of {duration}")
    print(f"FIGURE window_cycles {end_cycle - start_cycle}")
    print(f"FIGURE window_from_cycle {start_cycle}")
    print(f"FIGURE simulated_period_ticks {period_ticks}")
    print(f"WINDOW {start} {end}")


if __name__ == "__main__":
    main()
