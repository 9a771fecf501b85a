#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY"}
WANTED_SETTINGS = ["target_utilization", "aspect_ratio", "macro_halo", "min_routing_layer",
                   "max_routing_layer", "scan_chain_count", "spare_prefix"]


class CannotRun(Exception):
    pass


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("PLATFORM_DIR", "")
    env.setdefault("BUILD_DIR", "")
    script = f"source {path}\n" + "".join(f'puts "{name}=[set {name}]"\n' for name in WANTED_SETTINGS)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if run.returncode:
        raise CannotRun(f"tclsh could not read {path}: {run.stderr.strip()}")
    values = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in WANTED_SETTINGS if name not in values]
    if missing:
        raise CannotRun(f"{path} does not set {', '.join(missing)}")
    return values


def read_lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes


def netlist_cell_area(path, sizes):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    cells, macros = 0.0, []
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = match.group(1)
            if master not in sizes:
                raise CannotRun(f"{path}: cell {master} has no LEF size")
            width, height = sizes[master]
            if master.startswith(("fakeram", "fakeregfile")):
                macros.append(master)
            else:
                cells += width * height
    if not macros:
        raise CannotRun(f"{path}: no macros found, so the netlist was not read")
    return cells, macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise CannotRun(f"{path}: no {name} section")
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: unreadable component '{entry[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    for entry in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            raise CannotRun(f"{path}: unreadable pin '{entry[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layers": layers,
            "special": "+ SPECIAL" in entry,
        }
    for entry in section("NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise CannotRun(f"{path}: unreadable net '{entry[:60]}'")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        design["routed_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CannotRun(f"layer {name} is not a metal layer")
    return int(match.group(1))


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def check_outline(check, design, settings, cell_area, macro_sizes, macros):
    halo = float(settings["macro_halo"])
    xlo, ylo, xhi, yhi = design["die"]
    width, height = xhi - xlo, yhi - ylo
    halo_area = sum((macro_sizes[m][0] + 2 * halo) * (macro_sizes[m][1] + 2 * halo) for m in macros)
    utilization = (cell_area + halo_area) / (width * height)
    target = float(settings["target_utilization"])
    check.item("utilization", abs(utilization - target) <= 0.005,
               f"{100 * utilization:.2f}% from {cell_area:.0f} um2 of cells and {halo_area:.0f} um2 of macros "
               f"with halos in {width:.2f} x {height:.2f} um (target {100 * target:.0f}%)")
    # The target is judged on the synthesized cells, which hold no spares. The placed figure is given with and
    # without them.
    prefix = settings["spare_prefix"]
    placed, spare_area, spares = 0.0, 0.0, 0
    for name, c in design["components"].items():
        if c["master"] not in macro_sizes or c["master"].startswith(("fake", "TAPCELL")):
            continue
        area = macro_sizes[c["master"]][0] * macro_sizes[c["master"]][1]
        placed += area
        if name.startswith(prefix):
            spare_area += area
            spares += 1
    die = width * height
    print(f"NOTE placed standard cells {placed:.0f} um2, {100 * (placed + halo_area) / die:.2f}% of the die with macro "
          f"halos; without the {spares} spares ({spare_area:.1f} um2) {placed - spare_area:.0f} um2, "
          f"{100 * (placed - spare_area + halo_area) / die:.2f}%")
    ratio = height / width
    wanted = float(settings["aspect_ratio"])
    check.item("aspect_ratio", abs(ratio / wanted - 1) <= 0.005, f"height / width = {ratio:.4f} (target {wanted})")


def check_macros(check, design, settings, macro_sizes):
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith(("fakeram", "fakeregfile"))}
    check.item("macro_count", len(macros) == 13, f"{len(macros)} SRAM macros (13 expected)")
    wrong = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ORIENTATIONS]
    check.item("macro_orientation", not wrong, "R0 or MY only" + (": " + ", ".join(wrong) if wrong else ""))
    short = [name for name, c in macros.items() if not c["halo"] or min(c["halo"]) < halo - 1e-6]
    check.item("halos", not short, f"every macro has a halo of at least {halo} um" + (": missing on " + ", ".join(short) if short else ""))
    boxes = []
    for name, c in macros.items():
        x, y = c["at"]
        w, h = macro_sizes[c["master"]]
        boxes.append((name, x - halo, y - halo, x + w + halo, y + h + halo))
    intruders = []
    for name, c in design["components"].items():
        if name in macros or c["at"] is None or c["master"] not in macro_sizes:
            continue
        x, y = c["at"]
        w, h = macro_sizes[c["master"]]
        for macro, left, bottom, right, top in boxes:
            if x < right - 1e-6 and x + w > left + 1e-6 and y < top - 1e-6 and y + h > bottom + 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
    check.item("keep_outs", not intruders, f"{len(intruders)} cells inside macro halos" + (": " + "; ".join(intruders[:3]) if intruders else ""))


def bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(check, design):
    xlo, ylo, xhi, yhi = design["die"]
    middle = (ylo + yhi) / 2
    sides, where, faults = {}, {}, []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        gaps = {"west": x - xlo, "east": xhi - x, "south": y - ylo, "north": yhi - y}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 1.0:
            faults.append(f"{name} lies {gaps[side]:.2f} um inside the die")
        sides[name], where[name] = side, (x, y)

    def wanted_side(name):
        base, index = bit(name)
        if base in ("clk", "rst_n", "scan_en", "cfg_id") or base.startswith("pix_"):
            return "west"
        if base.startswith("res_"):
            return "east"
        if base.startswith("cfg_in_") or base == "scan_in":
            return "south"
        if base.startswith("cfg_out_") or base == "scan_out":
            return "north"
        return None

    for name, side in sorted(sides.items()):
        wanted = wanted_side(name)
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif side != wanted:
            faults.append(f"{name} on the {side} edge, not {wanted}")
    check.item("pin_sides", not faults, f"{len(sides)} pins on their edges" + (": " + "; ".join(faults[:4]) if faults else ""))

    faults = []
    for name, (x, y) in where.items():
        base, index = bit(name)
        if base in ("res_data", "res_kill"):
            north = index >= (128 if base == "res_data" else 4)
            if north != (y > middle):
                faults.append(f"{name} on the {'south' if y < middle else 'north'} half")
    check.item("result_halves", not faults, "pixels 0 to 3 south, 4 to 7 north" + (": " + "; ".join(faults[:4]) if faults else ""))

    faults = []
    if "clk" not in where or abs(where["clk"][1] - middle) > 0.5:
        faults.append(f"clk at y = {where.get('clk', (0, float('nan')))[1]:.3f} um, middle {middle:.3f}")
    for name in where:
        if bit(name)[0] in ("rst_n", "scan_en", "cfg_id") and abs(where[name][1] - middle) > 3.0:
            faults.append(f"{name} {where[name][1] - middle:+.2f} um from the middle")
    pixels = [where[name][1] for name in where if name.startswith("pix_")]
    if not pixels:
        faults.append("no pixel pins")
    elif abs((min(pixels) + max(pixels)) / 2 - middle) > 2.0:
        faults.append(f"pixel pins centred {(min(pixels) + max(pixels)) / 2 - middle:+.2f} um from the middle")
    check.item("west_middle", not faults, "clock, reset, test and strap at the middle, pixel pins centred on it" + (": " + "; ".join(faults) if faults else ""))

    faults, pairs = [], 0
    for name, (x, y) in where.items():
        if sides.get(name) != "south":
            continue
        twin = name.replace("cfg_in_", "cfg_out_", 1) if name.startswith("cfg_in_") else name.replace("scan_in", "scan_out", 1)
        if twin not in where:
            faults.append(f"{name} has no twin {twin}")
        elif abs(where[twin][0] - x) > 0.0005:
            faults.append(f"{name} at x = {x:.3f}, {twin} at {where[twin][0]:.3f}")
        else:
            pairs += 1
    check.item("chain_pairs", not faults and pairs > 0, f"{pairs} chain pins at the x of their twins" + (": " + "; ".join(faults[:4]) if faults else ""))


def check_layers(check, design, settings):
    low, high = layer_number(settings["min_routing_layer"]), layer_number(settings["max_routing_layer"])
    faults = []
    if low < 1 or high > 7:
        faults.append(f"flow routes signals on M{low} to M{high}")
    for name, pin in design["pins"].items():
        if not pin["special"] and any(layer_number(layer) > 7 for layer in pin["layers"]):
            faults.append(f"pin {name} on {', '.join(sorted(pin['layers']))}")
    above = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > 7)
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    check.item("routing_layers", not faults, f"signals on M{low} to M{high}" + (": " + "; ".join(faults[:4]) if faults else ""))


def check_chains(check, design, settings):
    components, nets = design["components"], design["nets"]
    prefix = settings["spare_prefix"]
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner != "PIN":
                pins_of[owner][pin] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_buffer(master):
        return re.match(r"(BUF|INV|CKINV|HB\dx)", master) is not None

    def reached(net, seen=None):
        """SI pins and output ports that a net reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif pin == "A" and is_buffer(components[owner]["master"]):
                output = pins_of[owner].get("Y")
                if output:
                    found += reached(output, seen)
        return found

    # Spare flops stay off the chains, with SI and SE tied low, until a fix takes one, so they are counted
    # apart. Only the prefix sets them apart: a flop without it must be on a chain.
    spare_flops = {name for name, c in components.items() if c["master"].startswith("SDF") and name.startswith(prefix)}
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")} - spare_flops
    count = int(settings["scan_chain_count"])
    lengths, chained, faults = [], set(), []
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in port_net or end not in port_net:
            faults.append(f"chain {chain} has no {start} or {end}")
            continue
        net, length = port_net[start], 0
        while True:
            targets = reached(net)
            flops = [owner for owner, pin in targets if pin == "SI"]
            if not flops and ("PIN", end) in targets:
                break
            if len(flops) != 1 or flops[0] in chained:
                faults.append(f"chain {chain} breaks after {length} flops at net {net} ({len(flops)} scan inputs)")
                length = None
                break
            chained.add(flops[0])
            length += 1
            net = pins_of[flops[0]].get("QN")
            if net is None:
                faults.append(f"{flops[0]} drives nothing")
                length = None
                break
        if length is not None:
            lengths.append(length)
    loose = scan_flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, as {sorted(loose)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    detail = (f"{len(lengths)} of {count} chains, {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
              f"{len(spare_flops)} spare flops left out")
    check.item("scan_chains", not faults and len(lengths) == count, detail + (": " + "; ".join(faults[:4]) if faults else ""))

    enable = port_net.get("scan_en")
    driver = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner != "PIN" and pin == "Y" and is_buffer(components[owner]["master"]):
                driver[net] = (pins_of[owner].get("A"), components[owner]["master"].startswith(("INV", "CKINV")))
    wrong = []
    for name in scan_flops:
        net, inverted = pins_of[name].get("SE"), False
        for _ in range(64):
            if net is None or net == enable or net not in driver:
                break
            net, flip = driver[net]
            inverted ^= flip
        if net != enable or inverted:
            wrong.append(name)
    check.item("scan_enable", not wrong and enable is not None,
               f"{len(scan_flops) - len(wrong)} of {len(scan_flops)} scan enables on scan_en" + (f", not {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        cell_area, macros = netlist_cell_area(args.netlist, sizes)
        design = read_def(args.def_file)
        check = Check()
        check_outline(check, design, settings, cell_area, sizes, macros)
        check_macros(check, design, settings, sizes)
        check_pins(check, design)
        check_layers(check, design, settings)
        check_chains(check, design, settings)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"ERROR the check cannot run: {error}")
        return 2
    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} of the floorplan and scan targets missed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
