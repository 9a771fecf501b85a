#!/usr/bin/env python3
"""Break one lane's power down by group, from a per-instance power table of the routed block.

The lane's registers are grouped by name: the operand registers, the multiply-add's stage registers, the
write-back result register, the export registers (packed value and alpha pass, which the packs, the alpha
compares and the clamp's selects feed, and the export-gated copy of the FMA result that they read) and the write-back control pipeline (saturate, format and alpha
entries). Every other cell of the lane takes the group of the first register that its outputs reach, through
combinational cells only, as the unit breakdown does with units; a cell that reaches several groups is counted
once, in the group of the first that it reaches, found breadth first. The clock gates that clock the lane's
registers serve the four lanes of a half, so they are given for the half and as a quarter of it.
"""
import argparse
import collections
import re
import sys

import power_breakdown as pb


def mw(value):
    return value * 1e3

# Register groups by the name below g_lane[N].u_lane.; the first match wins.
GROUPS = (
    ("operands", re.compile(r"^(a|b|c)_m1\[")),
    ("multiply-add stages", re.compile(r"^u_fma\.")),
    ("write-back result", re.compile(r"^result\[")),
    ("export: packs, compares, selects", re.compile(r"^(packed_value\[|alpha_pass|export_result\[)")),
    ("control pipeline", re.compile(r"^(saturate_pipe|format_pipe|alpha_pipe)")),
)
OUTSIDE = "registers named outside the lane"
ORDER = [name for name, _ in GROUPS] + [OUTSIDE, "clock gates, a quarter of the half's", "not reached"]


class LaneGroupError(Exception):
    pass


def group_of_register(local):
    for name, pattern in GROUPS:
        if pattern.match(local):
            return name
    return None


def lane_groups(arguments):
    rows = pb.read_table(arguments.table)
    lef = pb.read_lef(arguments.lef)
    netlist = pb.Netlist(arguments.netlist)
    drivers, loads = pb.connect(netlist, lef)
    tree_cells, gates, clock_nets = pb.clock_tree(netlist, drivers, loads, arguments.clock)
    physical = {name for name, (master, _) in netlist.instances.items()
                if (lef[master]["class"] or "") in ("CORE SPACER", "CORE WELLTAP")}
    units = pb.assign_units(netlist, drivers, loads, tree_cells | gates, clock_nets, physical, arguments.spare_prefix)
    lane_unit = f"lane{arguments.lane}"
    prefix = f"g_lane[{arguments.lane}].u_lane."

    members = {name for name, unit in units.items() if unit == lane_unit}
    if not members:
        raise LaneGroupError(f"no cell of the netlist belongs to {lane_unit}")
    label = {}
    unnamed_registers = []
    for name in members:
        master, _ = netlist.instances[name]
        base, _ = pb.split_master(master)
        if pb.FLOP.match(base):
            if not name.startswith(prefix):
                unnamed_registers.append(name)
                continue
            group = group_of_register(name[len(prefix):])
            if group is None:
                raise LaneGroupError(f"register {name} fits no group")
            label[name] = group
    # Top-level registers that the unit breakdown counts to this lane (by the first named cell that their
    # logic reaches) form a group of their own.
    for name in unnamed_registers:
        label[name] = OUTSIDE

    sinks_of = collections.defaultdict(list)
    for net, ends in drivers.items():
        if net in clock_nets:
            continue
        sinks = [name for name, _ in loads.get(net, []) if name != "port"]
        for name, _ in ends:
            if name != "port":
                sinks_of[name].extend(sinks)
    for name in members:
        if name in label:
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for cell in frontier:
                for sink in sinks_of.get(cell, []):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if sink in label:
                        found = label[sink]
                        break
                    master, _ = netlist.instances[sink]
                    base, _ = pb.split_master(master)
                    if sink in members and not pb.FLOP.match(base):
                        following.append(sink)
                if found is not None:
                    break
            frontier = following
        label[name] = found or "not reached"

    # The half's gates: every gate that clocks a register of the lane
    lane_gates = set()
    gate_output = {}
    for net, ends in drivers.items():
        for name, pin in ends:
            if name in gates:
                gate_output[net] = name
    for net, name in gate_output.items():
        for sink, pin in loads.get(net, []):
            if sink in label and label[sink] != "not reached":
                lane_gates.add(name)
                break

    power = {name: values for name, _, values in rows}
    missing = [name for name in members | lane_gates if name not in power]
    if missing:
        raise LaneGroupError(f"{len(missing)} cells of {lane_unit} have no row in the table, such as {missing[0]}")
    sums = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    registers = collections.Counter()
    for name in members:
        pb.add(sums[label[name]], power[name])
        counts[label[name]] += 1
        master, _ = netlist.instances[name]
        if pb.FLOP.match(pb.split_master(master)[0]):
            registers[label[name]] += 1
    half = [0.0] * 4
    for name in lane_gates:
        pb.add(half, power[name])
    quarter = [value / 4 for value in half]
    sums[ORDER[-2]] = quarter
    counts[ORDER[-2]] = len(lane_gates)
    lane_total = [0.0] * 4
    for name in members:
        pb.add(lane_total, power[name])

    lines = [f"LANE GROUPS {lane_unit} (mW)", f"table {arguments.table}", ""]
    lines.append(f"{'group':40s} {'cells':>6s} {'flops':>6s} {'internal':>9s} {'switching':>9s} "
                 f"{'leakage':>8s} {'total':>8s}")
    for group in ORDER:
        values = sums.get(group, [0.0] * 4)
        lines.append(f"{group:40s} {counts[group]:6d} {registers[group]:6d} "
                     + " ".join(f"{mw(value):{width}.4f}" for value, width in zip(values, (9, 9, 8, 8))))
        key = re.sub(r"[^a-z0-9]+", "_", group.lower()).strip("_")
        lines.append(f"FIGURE lane_group_{key}_mw {mw(values[3]):.4f}")
    lines.append(f"{'lane as the unit breakdown counts it':40s} {len(members):6d} {sum(registers.values()):6d} "
                 + " ".join(f"{mw(value):{width}.4f}" for value, width in zip(lane_total, (9, 9, 8, 8))))
    lines.append(f"The {len(lane_gates)} gates that clock the lane draw {mw(half[3]):.4f} mW for the half's four lanes.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance power table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()
    try:
        report = lane_groups(arguments)
    except (LaneGroupError, pb.BreakdownError) as error:
        print(f"ERROR lane groups: {error}")
        sys.exit(1)
    sys.stdout.write(report)
    print("PASS lane groups")


if __name__ == "__main__":
    main()
