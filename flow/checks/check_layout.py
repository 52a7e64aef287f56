#!/usr/bin/env python3
"""Placed or routed bank against its floorplan and scan targets"""

import argparse
import glob
import os
import re
import sys
import tkinter

# Targets of the specification
UTILIZATION = 0.54
CHAINS = 4
CHAIN_LIMIT = 1500
TOP_LAYER = 5
COLUMN_ORDER = ["tag", "int_hi", "int_lo", "bitmap"]

# The routed bank must meet the target within half a point. The floorplan
# sizes the core for the routed cell area, so a placed bank lies below the
# target by what the clock tree and the repairs after placement still add.
# That was 2.4 points from placement and 2.9 from the scan stitch, both
# before and after the core was sized this way, so up to 4 points are
# allowed there.
UTILIZATION_TOLERANCE = 0.005
PLACED_HEADROOM = 0.04

# DEF orientations in which the macros' west-side pins face east
SPINE_FACING = {"FN", "S"}


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval("proc puts {args} {}")
    interpreter.eval("source {%s}" % path)

    def value(name):
        return interpreter.eval("set %s" % name)

    return value


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("check_layout: no cell sizes found in %s" % folder)
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("check_layout: %s has no units or die area" % path)
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    def section(name):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found:
            raise SystemExit("check_layout: %s has no %s section" % (path, name))
        return [s for s in re.split(r";\s*\n", found.group(1)) if s.strip()]

    for item in section("COMPONENTS"):
        found = re.match(r"\s*- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\( (-?\d+) (-?\d+) \) (\S+))?", item, re.S)
        if not found:
            raise SystemExit("check_layout: unparsed component: %s" % item.strip()[:80])
        name, master, status, x, y, orient = found.groups()
        design["components"][unescape(name)] = {
            "master": master, "status": status, "orient": orient,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None}

    for item in section("PINS"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", item)
        if not found:
            raise SystemExit("check_layout: unparsed pin: %s" % item.strip()[:80])
        name, net = found.groups()
        layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        special = "+ SPECIAL" in item
        design["layers"].update(layers)
        design["pins"][unescape(name)] = {
            "net": unescape(net), "layers": layers, "special": special,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None}

    for item in section("SPECIALNETS"):
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", item))

    for item in section("NETS"):
        found = re.match(r"\s*- (\S+)", item)
        if not found:
            raise SystemExit("check_layout: unparsed net: %s" % item.strip()[:80])
        pins = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["nets"][unescape(found.group(1))] = pins
        design["layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print("check_layout: %s %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def trace_chains(design, sizes, scan_masters, scan_in, scan_out):
    """Follow each chain from its scan input through buffers and scan flops"""
    loads = {}
    for net, pins in design["nets"].items():
        loads[net] = pins
    output_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in {"QN", "Y"}:
                output_of[(inst, pin)] = net

    def next_scan_input(net, seen):
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if master in scan_masters and pin == "SI":
                return ("flop", inst)
            if re.match(r"(BUF|HB|INV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found = next_scan_input(output_of.get((inst, "Y")), seen)
                if found:
                    return found
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith(scan_out + "["):
                return ("port", pin)
        return None

    chains = {}
    for port, info in design["pins"].items():
        if not port.startswith(scan_in + "["):
            continue
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        flops = []
        found = next_scan_input(info["net"], set())
        while found and found[0] == "flop":
            flops.append(found[1])
            if len(flops) > len(design["components"]):
                raise SystemExit("check_layout: chain %d loops" % index)
            found = next_scan_input(output_of.get((found[1], "QN")), set())
        chains[index] = (flops, found[1] if found else None)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stitched", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="placed: before the clock tree; routed: the finished bank")
    options = parser.parse_args()

    setting = read_settings(options.settings)
    sizes = read_lef_sizes(options.lef_dir)
    print("check_layout: reading %s as the %s bank" % (options.def_file, options.stage))
    design = read_def(options.def_file)
    check = Checker()

    # Settings against the targets
    check.judge(abs(float(setting("core_utilization")) - UTILIZATION) < 1e-6,
                "settings: core utilization %s, target %.2f" % (setting("core_utilization"), UTILIZATION))
    check.judge(int(setting("scan_chains")) == CHAINS, "settings: %s scan chains, target %d" % (setting("scan_chains"), CHAINS))
    check.judge(int(setting("scan_chain_limit")) <= CHAIN_LIMIT,
                "settings: chain limit %s, target at most %d" % (setting("scan_chain_limit"), CHAIN_LIMIT))
    for name in ("max_routing_layer", "pin_layer", "pin_cross_layer"):
        number = layer_number(setting(name))
        check.judge(number is not None and number <= TOP_LAYER, "settings: %s %s, at most M%d" % (name, setting(name), TOP_LAYER))

    # Core and utilization
    margin = float(setting("core_margin"))
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {}
    cell_area = 0.0
    tap_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise SystemExit("check_layout: no size for %s" % master)
        if master.startswith("fakeram"):
            macros[name] = component
        if component["status"] == "UNPLACED":
            check.judge(False, "component %s is unplaced" % name)
            continue
        if master.startswith("TAPCELL"):
            tap_area += sizes[master][0] * sizes[master][1]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = cell_area / core_area
    high = UTILIZATION + UTILIZATION_TOLERANCE
    low = UTILIZATION - (UTILIZATION_TOLERANCE if options.stage == "routed" else PLACED_HEADROOM)
    check.judge(low <= utilization <= high,
                "utilization %.4f of a %.3f x %.2f um core, %.4f with taps, %s bank within %.3f to %.3f"
                % (utilization, core[2] - core[0], core[3] - core[1], (cell_area + tap_area) / core_area,
                   options.stage, low, high))

    # Macro column: roles, order, orientation, west edge, keep-outs
    halo = float(setting("macro_halo"))
    roles = {}
    for role in COLUMN_ORDER:
        pattern = setting("macro_pattern(%s)" % role)
        found = [n for n in macros if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), n)]
        check.judge(len(found) == 1, "macro %s is %s" % (role, found))
        if len(found) == 1:
            roles[role] = found[0]
    check.judge(len(macros) == len(COLUMN_ORDER), "%d macros in the bank, expected %d" % (len(macros), len(COLUMN_ORDER)))
    heights = [macros[roles[r]]["y"] for r in COLUMN_ORDER if r in roles]
    check.judge(heights == sorted(heights, reverse=True) and len(heights) == len(COLUMN_ORDER),
                "column from north to south: %s" % ", ".join(r for r in COLUMN_ORDER if r in roles))
    for name, component in macros.items():
        box = box_of(component, sizes)
        check.judge(component["orient"] in SPINE_FACING, "macro %s orientation %s faces the spine" % (name, component["orient"]))
        check.judge(component["status"] == "FIXED", "macro %s is %s" % (name, component["status"]))
        check.judge(abs(box[0] - core[0]) < 0.01, "macro %s against the west core edge (x %.3f)" % (name, box[0]))
        check.judge(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                    "macro %s inside the core" % name)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [n for n, c in design["components"].items()
                     if n not in macros and c["x"] is not None and overlaps(box_of(c, sizes), keep_out)]
        check.judge(not intruders, "keep-out of %.2f um round %s holds %d cells %s" % (halo, name, len(intruders), intruders[:3]))
        others = [n for n, c in macros.items() if n != name and overlaps(box_of(c, sizes), box)]
        check.judge(not others, "macro %s overlaps no macro" % name)

    # Pins on the spine edge
    pin_layer = setting("pin_layer")
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    off_edge = [n for n, p in signal_pins.items() if p["x"] is None or abs(p["x"] - die[2]) > 0.5]
    wrong_layer = [n for n, p in signal_pins.items() if p["layers"] != [pin_layer]]
    check.judge(bool(signal_pins) and not off_edge,
                "%d signal pins on the east (spine) edge, %d elsewhere %s" % (len(signal_pins), len(off_edge), off_edge[:5]))
    check.judge(not wrong_layer, "signal pins on %s, %d on other layers %s" % (pin_layer, len(wrong_layer), wrong_layer[:5]))

    # Layers
    numbers = {layer_number(l) for l in design["layers"]}
    check.judge(None not in numbers and max(numbers) <= TOP_LAYER,
                "layers in use %s, at most M%d" % (" ".join(sorted(design["layers"])), TOP_LAYER))

    # Scan chains
    if options.stitched:
        scan_masters = set(setting("scan_twins").split()[1::2])
        scan_flops = {n for n, c in design["components"].items() if c["master"] in scan_masters}
        chains = trace_chains(design, sizes, scan_masters, setting("scan_in_port"), setting("scan_out_port"))
        check.judge(len(chains) == CHAINS, "%d chains, target %d" % (len(chains), CHAINS))
        seen = set()
        for index in sorted(chains):
            flops, end = chains[index]
            check.judge(0 < len(flops) <= CHAIN_LIMIT and end == "%s[%d]" % (setting("scan_out_port"), index),
                        "chain %d: %d flops, ends at %s" % (index, len(flops), end))
            seen.update(flops)
        missing = scan_flops - seen
        check.judge(not missing, "%d of %d scan flops on a chain, missing %s" % (len(seen), len(scan_flops), sorted(missing)[:3]))

    if check.failures:
        print("check_layout: %d checks failed" % check.failures)
        return 1
    print("check_layout: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
