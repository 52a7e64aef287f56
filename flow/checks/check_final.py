#!/usr/bin/env python3
"""Final layouts against the floorplan, threshold-voltage and scan targets"""

import argparse
import fnmatch
import math
import os
import re
import sys
import time
import tkinter

from check_layout import unescape

# Targets of the specification
SLVT_SHARE = 32
BANKS = 8
TOP_DESIGN = "rlcrx"
BANK_DESIGN = "rlcrx_bank"
CHANNEL_LIMIT = 12.0
CHAINS = 36
BANK_CHAINS = 4
CHAIN_LIMIT = 1500

# Bank orientations, west R0 and east MY, as DEF writes them
WEST_ORIENT = "N"
EAST_ORIENT = "FN"
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
M4_PITCH = 2.16

# Ports to edges, as the interface gives them
PIN_PLAN = {
    "south": ["mac_*", "thru_in"],
    "north": ["pdcp_*", "ul_*", "thru_out"],
    "west": ["s_axi_*", "clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en", "mbist_mode",
             "scan_in", "scan_out"],
}

MACROS = {BANK_DESIGN, "fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46"}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Unreadable(Exception):
    pass


class Judge:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.judged = 0
        self.start = time.time()

    def say(self, text):
        print("%s: %s" % (self.name, text), flush=True)

    def judge(self, passed, text):
        self.say("%s %s" % ("pass" if passed else "FAIL", text))
        self.judged += 1
        if not passed:
            self.failures += 1

    def finish(self):
        seconds = time.time() - self.start
        if self.failures:
            self.say("%d of %d checks failed (%.1f s)" % (self.failures, self.judged, seconds))
            return 1
        self.say("all %d checks passed (%.1f s)" % (self.judged, seconds))
        return 0


def examples(names):
    names = list(names)
    return " (%s)" % ", ".join(str(n) for n in names[:5]) if names else ""


def require_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable("%s is missing or empty" % path)


# Netlists

NETLIST_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|;|[^;\\/]+|/", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$", re.S)
SKIPPED = {"wire", "assign", "supply0", "supply1", "tri", "reg"}


def read_netlist(path):
    """Instances and ports of a flat netlist of one module"""
    require_file(path)
    with open(path) as source:
        text = source.read()
    statements = []
    pieces = []
    for token in NETLIST_TOKEN.finditer(text):
        piece = token.group(0)
        if piece.startswith(("//", "/*")):
            continue
        if piece == ";":
            statements.append("".join(pieces))
            pieces = []
        else:
            pieces.append(piece)
    statements.append("".join(pieces))

    netlist = {"module": None, "instances": {}, "ports": []}
    modules = 0
    for statement in statements:
        words = statement.split(None, 1)
        while words and words[0] == "endmodule":
            words = words[1].split(None, 1) if len(words) > 1 else []
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            modules += 1
            found = re.match(r"(\\\S+|[\w$]+)", words[1]) if len(words) > 1 else None
            if not found:
                raise Unreadable("%s: unparsed module header: %s" % (path, statement.strip()[:80]))
            netlist["module"] = found.group(1)
            continue
        if keyword in SKIPPED:
            continue
        if keyword in ("input", "output", "inout"):
            found = DECLARATION.match(statement)
            if not found:
                raise Unreadable("%s: unparsed declaration: %s" % (path, statement.strip()[:80]))
            _, left, right, names = found.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if left is None:
                    netlist["ports"].append(name)
                else:
                    low, high = sorted((int(left), int(right)))
                    netlist["ports"].extend("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Unreadable("%s: unparsed statement: %s" % (path, statement.strip()[:80]))
        master, name = found.groups()
        name = name[1:] if name.startswith("\\") else name
        if name in netlist["instances"]:
            raise Unreadable("%s: instance %s appears twice" % (path, name))
        netlist["instances"][name] = master
    if modules != 1:
        raise Unreadable("%s: %d modules, expected one flat module" % (path, modules))
    return netlist


def vt_counts(netlist, path):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    macros = {}
    physical = 0
    for name, master in netlist["instances"].items():
        if master in MACROS:
            macros[master] = macros.get(master, 0) + 1
            continue
        found = CELL_NAME.match(master)
        if not found:
            raise Unreadable("%s: instance %s of %s is neither a standard cell nor a known macro" % (path, name, master))
        if found.group(1).startswith(PHYSICAL_ONLY):
            physical += 1
            continue
        counts[VT_NAMES[found.group(2)]] += 1
    return counts, macros, physical


def share_text(counts):
    cells = sum(counts.values())
    return "%.2f%% (%d SLVT of %d standard cells; RVT %d, LVT %d)" % (
        100.0 * counts["SLVT"] / cells if cells else 0.0, counts["SLVT"], cells, counts["RVT"], counts["LVT"])


def check_vt_mix(options):
    check = Judge("check-vt-mix")
    levels = []
    for label, path in (("bank " + BANK_DESIGN, options.bank_netlist), ("top alone", options.top_netlist)):
        check.say("reading %s" % path)
        netlist = read_netlist(path)
        counts, macros, physical = vt_counts(netlist, path)
        check.say("%s (%s): %d standard cells, %d physical-only cells left out, macros %s" % (
            label, netlist["module"], sum(counts.values()), physical,
            ", ".join("%d %s" % (n, m) for m, n in sorted(macros.items())) or "none"))
        levels.append((label, netlist, counts, macros))

    # Add eight banks to the top's own cells
    (_, bank, bank_counts, _), (_, top, top_counts, top_macros) = levels
    check.judge(bank["module"] == BANK_DESIGN, "bank netlist is module %s" % bank["module"])
    placed = top_macros.get(BANK_DESIGN, 0)
    check.judge(placed == BANKS, "top instantiates %d banks, planned %d" % (placed, BANKS))
    whole = {vt: top_counts[vt] + placed * bank_counts[vt] for vt in top_counts}
    levels.append(("whole block, top and %d banks" % placed, None, whole, None))

    # Judge the SLVT share of each level
    for label, _, counts, _ in levels:
        cells = sum(counts.values())
        check.judge(cells > 0 and counts["SLVT"] * 100 <= SLVT_SHARE * cells,
                    "%s: SLVT %s, limit %d%%" % (label, share_text(counts), SLVT_SHARE))
    return check.finish()


# Floorplan

def read_top_settings(path):
    require_file(path)
    interpreter = tkinter.Tcl()
    interpreter.eval("proc puts {args} {}")
    # Stand in for the kit folders, which only name view files here
    interpreter.eval("set platform_dir {} ; set nldm_dir {}")
    interpreter.eval("source {%s}" % path)
    return lambda name: float(interpreter.eval("set %s" % name))


def read_lef_size(path, macro):
    require_file(path)
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[1]), float(words[3])
    raise Unreadable("%s has no SIZE of %s" % (path, macro))


SECTION_START = re.compile(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|REGIONS|GROUPS|FILLS|"
                           r"PINPROPERTIES|SCANCHAINS|SLOTS|STYLES|PROPERTYDEFINITIONS)\s+(\d+)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NUMBERS = re.compile(r"-?\d+")


def read_def_floorplan(path):
    """Units, die, rows, banks, pins and placement blockages of a DEF, read as a stream"""
    require_file(path)
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    design = {"units": None, "die": None, "site_step": None, "row_ys": set(), "banks": {},
              "components": 0, "pins": {}, "blockages": [], "sections": set()}
    section = None
    expected = 0
    seen = 0
    statement = []

    def finish_statement(text, number):
        nonlocal seen
        seen += 1
        if section == "COMPONENTS":
            found = COMPONENT.match(text)
            if not found:
                raise Unreadable("%s:%d: unparsed component: %s" % (path, number, text[:80]))
            name, master, rest = found.groups()
            if master == BANK_DESIGN:
                place = LOCATION.search(rest)
                design["banks"][unescape(name)] = {
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None}
        elif section == "PINS":
            found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if not found:
                raise Unreadable("%s:%d: unparsed pin: %s" % (path, number, text[:80]))
            reach = 0
            for shape in re.findall(r"\+\s+LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                reach = max([reach] + [abs(int(v)) for v in shape])
            design["pins"][unescape(found.group(1))] = {
                "special": re.search(r"\+\s+SPECIAL\b", text) is not None or
                re.search(r"\+\s+USE\s+(POWER|GROUND)", text) is not None,
                "locations": [(int(x), int(y)) for _, x, y, _ in LOCATION.findall(text)],
                "reach": reach}
        elif section == "BLOCKAGES":
            if re.match(r"-\s+PLACEMENT\b", text):
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    x0, y0, x1, y1 = (int(v) for v in box)
                    design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif not re.match(r"-\s+LAYER\b", text):
                raise Unreadable("%s:%d: unparsed blockage: %s" % (path, number, text[:80]))

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section:
                stripped = line.strip()
                if stripped.startswith("END "):
                    if stripped.split()[1] != section or statement:
                        raise Unreadable("%s:%d: %s ends inside a statement" % (path, number, section))
                    if seen != expected:
                        raise Unreadable("%s: %s holds %d items, its header says %d" % (path, section, seen, expected))
                    design["sections"].add(section)
                    if section == "COMPONENTS":
                        design["components"] = seen
                    section = None
                    if wanted <= design["sections"]:
                        break
                    continue
                if not stripped:
                    continue
                if not statement and not stripped.startswith("-"):
                    raise Unreadable("%s:%d: unparsed line in %s: %s" % (path, number, section, stripped[:80]))
                if statement and stripped.startswith("-"):
                    raise Unreadable("%s:%d: statement without its end in %s" % (path, number, section))
                statement.append(stripped)
                if stripped.endswith(";"):
                    finish_statement(" ".join(statement), number)
                    statement = []
                continue
            found = SECTION_START.match(line)
            if found:
                if found.group(1) in wanted:
                    section = found.group(1)
                    expected = int(found.group(2))
                    seen = 0
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(v) for v in NUMBERS.findall(line)]
                if len(values) != 4:
                    raise Unreadable("%s:%d: die area is not a rectangle" % (path, number))
                design["die"] = values
            elif words[0] == "ROW" and len(words) >= 6:
                design["row_ys"].add(int(words[4]))
                if "STEP" in words[5:] and int(words[words.index("STEP") + 1]) > 0:
                    design["site_step"] = int(words[words.index("STEP") + 1])
    if section:
        raise Unreadable("%s ends inside %s" % (path, section))
    missing = wanted - design["sections"]
    if missing:
        raise Unreadable("%s has no %s section" % (path, " or ".join(sorted(missing))))
    for key in ("units", "die", "site_step"):
        if design[key] is None:
            raise Unreadable("%s has no %s" % (path, {"site_step": "rows", "die": "die area"}.get(key, key)))
    return design


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def planned_floorplan(setting, bank_size, design):
    units = design["units"]
    site = design["site_step"] / units
    rows = sorted(design["row_ys"])
    row_height = min(b - a for a, b in zip(rows, rows[1:])) / units if len(rows) > 1 else None
    if not row_height:
        raise Unreadable("fewer than two rows in the DEF")
    bank_width, bank_height = bank_size
    column = snap_up(bank_width, site)
    row_pitch = snap_down(bank_height + setting("channel_height"), M4_PITCH)
    spine_low = column
    spine_high = spine_low + snap_up(setting("spine_width"), site)
    die_width = spine_high + column
    die_height = 3 * row_pitch + snap_up(bank_height, row_height)
    dbu = lambda microns: int(round(microns * units))
    plan = {"die": [0, 0, dbu(die_width), dbu(die_height)], "spine": (dbu(spine_low), dbu(spine_high)),
            "bank": (dbu(bank_width), dbu(bank_height)), "row_pitch": dbu(row_pitch), "banks": {}}
    for number in range(BANKS):
        west = number % 2 == 0
        plan["banks"][number] = {
            "x": 0 if west else dbu(die_width - bank_width), "y": (number // 2) * dbu(row_pitch),
            "orient": WEST_ORIENT if west else EAST_ORIENT, "side": "west" if west else "east"}
    return plan


def check_top_floorplan(options):
    check = Judge("check-top-floorplan")
    setting = read_top_settings(options.settings)
    bank_size = read_lef_size(options.bank_lef, BANK_DESIGN)
    check.say("bank outline %.3f x %.3f um from %s" % (bank_size[0], bank_size[1], options.bank_lef))
    check.say("reading %s (COMPONENTS, PINS and BLOCKAGES)" % options.def_file)
    design = read_def_floorplan(options.def_file)
    units = design["units"]
    um = lambda dbu: dbu / units
    plan = planned_floorplan(setting, bank_size, design)
    check.say("read %d components, %d pins, %d placement blockages" % (
        design["components"], len(design["pins"]), len(design["blockages"])))

    # Die against the plan
    check.judge(design["die"] == plan["die"], "die %.3f x %.3f um, planned %.3f x %.3f um" % (
        um(design["die"][2] - design["die"][0]), um(design["die"][3] - design["die"][1]),
        um(plan["die"][2]), um(plan["die"][3])))
    die = design["die"]

    # Banks: names, status, orientation, location
    banks = {}
    for name, bank in design["banks"].items():
        found = re.search(r"(\d+)$", name)
        if not found or int(found.group(1)) in banks:
            check.judge(False, "bank instance %s has no number of its own" % name)
            continue
        banks[int(found.group(1))] = dict(bank, name=name)
    check.judge(sorted(banks) == list(range(BANKS)), "banks %s, planned 0 to %d" % (sorted(banks), BANKS - 1))
    width, height = plan["bank"]
    boxes = {}
    for number in sorted(banks):
        bank = banks[number]
        want = plan["banks"].get(number)
        if want is None:
            check.judge(False, "%s is not a planned bank" % bank["name"])
            continue
        if bank["status"] not in ("FIXED", "PLACED"):
            check.judge(False, "%s is %s" % (bank["name"], bank["status"]))
            continue
        box = (bank["x"], bank["y"], bank["x"] + width, bank["y"] + height)
        boxes[number] = box
        check.judge(bank["orient"] == want["orient"], "%s orientation %s (%s), planned %s (%s) in the %s column, row %d" % (
            bank["name"], bank["orient"], ORIENT_NAMES.get(bank["orient"], "?"), want["orient"],
            ORIENT_NAMES[want["orient"]], want["side"], number // 2))
        check.judge((bank["x"], bank["y"]) == (want["x"], want["y"]), "%s at (%.3f, %.3f) um, planned (%.3f, %.3f)" % (
            bank["name"], um(bank["x"]), um(bank["y"]), um(want["x"]), um(want["y"])))
        check.judge(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                    "%s inside the die" % bank["name"])

    # Channels between the rows of each column
    spine_low, spine_high = plan["spine"]
    channels = []
    for side in ("west", "east"):
        column = sorted((boxes[n] for n in boxes if plan["banks"][n]["side"] == side), key=lambda box: box[1])
        for lower, upper in zip(column, column[1:]):
            channels.append(("%s column, rows at %.3f and %.3f um" % (side, um(lower[1]), um(upper[1])),
                             upper[1] - lower[3]))

    # Gaps between each bank and the spine
    for number, box in sorted(boxes.items()):
        gap = spine_low - box[2] if plan["banks"][number]["side"] == "west" else box[0] - spine_high
        channels.append(("%s to the spine (x %.3f to %.3f um)" % (banks[number]["name"], um(spine_low), um(spine_high)),
                         gap))

    # Strips kept free of cells between the bank columns and the spine's cells
    west_edge = max((box[2] for n, box in boxes.items() if plan["banks"][n]["side"] == "west"), default=None)
    east_edge = min((box[0] for n, box in boxes.items() if plan["banks"][n]["side"] == "east"), default=None)
    for side, edge in (("west", west_edge), ("east", east_edge)):
        strips = [b for b in design["blockages"] if edge is not None and
                  (b[0] == edge if side == "west" else b[2] == edge) and b[3] - b[1] >= height]
        if setting("edge_keepout") > 0:
            check.judge(len(strips) == 1, "%s bank column: %d cell-free strip beside it, planned one" % (side, len(strips)))
        for strip in strips:
            channels.append(("cell-free strip beside the %s column, y %.3f to %.3f um" % (side, um(strip[1]), um(strip[3])),
                             strip[2] - strip[0]))

    for label, gap in channels:
        check.judge(0 <= gap <= CHANNEL_LIMIT * units, "channel %.3f um, %s, limit %.1f um" % (um(gap), label, CHANNEL_LIMIT))

    # Ports on their planned edges
    netlist_ports = None
    if options.netlist:
        check.say("reading the top's ports from %s" % options.netlist)
        netlist_ports = set(read_netlist(options.netlist)["ports"])
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    if netlist_ports is not None:
        absent = sorted(netlist_ports - set(signal_pins))
        extra = sorted(set(signal_pins) - netlist_ports)
        check.judge(not absent, "%d of %d netlist ports have no pin%s" % (len(absent), len(netlist_ports), examples(absent)))
        check.judge(not extra, "%d pins are no netlist port%s" % (len(extra), examples(extra)))
    channel_low = boxes[2][3] if 2 in boxes else None
    channel_high = boxes[4][1] if 4 in boxes else None
    stretch = {"south": ("x", spine_low, spine_high), "north": ("x", spine_low, spine_high),
               "west": ("y", channel_low, channel_high)}
    per_edge = {"south": 0, "north": 0, "west": 0, "east": 0}
    misplaced = []
    unplanned = []
    outside = []
    for name in sorted(signal_pins):
        pin = signal_pins[name]
        base = name.split("[")[0]
        planned = [edge for edge, patterns in PIN_PLAN.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        if len(planned) != 1:
            unplanned.append(name)
            continue
        if not pin["locations"]:
            misplaced.append("%s unplaced" % name)
            continue
        for x, y in pin["locations"]:
            reach = pin["reach"]
            edges = [edge for edge, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]),
                                                 ("north", die[3] - y)) if 0 <= distance <= reach]
            edge = edges[0] if len(edges) == 1 else None
            if edge:
                per_edge[edge] += 1
            if edge != planned[0]:
                misplaced.append("%s at (%.3f, %.3f) um on %s, planned %s" % (
                    name, um(x), um(y), edge or ("no edge" if not edges else "a corner"), planned[0]))
                continue
            axis, low, high = stretch[edge]
            value = x if axis == "x" else y
            if low is None or not low <= value <= high:
                outside.append("%s at %s %.3f um" % (name, axis, um(value)))
    check.say("signal pins per edge: south %d, north %d, west %d, east %d" % (
        per_edge["south"], per_edge["north"], per_edge["west"], per_edge["east"]))
    check.judge(bool(signal_pins) and not unplanned, "%d signal pins in no planned group%s" % (len(unplanned), examples(unplanned)))
    check.judge(bool(signal_pins) and not misplaced, "%d of %d signal pins off their planned edge%s" % (
        len(misplaced), len(signal_pins), "".join("\n    " + text for text in misplaced[:20])))
    check.judge(not outside, "%d pins outside their stretch (south and north within the spine, x %.3f to %.3f um; "
                "west in the channel between rows 1 and 2, y %s to %s um)%s" % (
                    len(outside), um(spine_low), um(spine_high),
                    "%.3f" % um(channel_low) if channel_low is not None else "?",
                    "%.3f" % um(channel_high) if channel_high is not None else "?", examples(outside)))
    return check.finish()


# Scan chains

def read_chain_map(path):
    require_file(path)
    chain_map = {"design": None, "chains": {}}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "design" and len(words) == 2 and chain_map["design"] is None and current is None:
                chain_map["design"] = words[1]
            elif kind == "chain" and len(words) == 4 and words[1].isdigit():
                index = int(words[1])
                if index in chain_map["chains"]:
                    raise Unreadable("%s:%d: chain %d appears twice" % (path, number, index))
                current = {"in": words[2], "out": words[3], "flops": [], "lockups": [], "blocks": []}
                chain_map["chains"][index] = current
            elif kind in ("flop", "lockup") and len(words) == 3 and current is not None:
                current[kind + "s"].append((words[1], words[2]))
            elif kind == "block" and len(words) == 4 and words[3].isdigit() and current is not None:
                current["blocks"].append((words[1], words[2], int(words[3])))
            else:
                raise Unreadable("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    if chain_map["design"] is None:
        raise Unreadable("%s has no design line" % path)
    if not chain_map["chains"]:
        raise Unreadable("%s has no chain" % path)
    return chain_map


def check_level_flops(check, label, chain_map, netlist):
    """Every scan flop of the netlist on exactly one chain of the map"""
    mapped = {}
    twice = set()
    for chain in chain_map["chains"].values():
        for name, master in chain["flops"]:
            if name in mapped:
                twice.add(name)
            mapped[name] = master
    check.judge(not twice, "%s: %d flops on more than one chain%s" % (label, len(twice), examples(sorted(twice))))
    if netlist is None:
        return
    instances = netlist["instances"]
    scan = {n for n, m in instances.items() if m.startswith("SDF")}
    plain = sorted(n for n, m in instances.items() if m.startswith(("DFF", "AsyncDFF")))
    missing = sorted(scan - set(mapped))
    foreign = sorted(n for n in mapped if n not in scan)
    wrong_master = sorted(n for n in set(mapped) & scan if instances[n] != mapped[n])
    check.judge(not missing and not foreign,
                "%s: %d scan flops in the netlist, %d on the map, %d on no chain%s, %d mapped but no scan flop%s" % (
                    label, len(scan), len(mapped), len(missing), examples(missing), len(foreign), examples(foreign)))
    check.judge(not wrong_master, "%s: %d mapped flops of another cell than the netlist's%s" % (
        label, len(wrong_master), examples(wrong_master)))
    check.judge(not plain, "%s: %d flops without scan%s" % (label, len(plain), examples(plain)))
    lockups = [name for chain in chain_map["chains"].values() for name, _ in chain["lockups"]]
    absent = [name for name in lockups if name not in instances]
    check.judge(not absent, "%s: %d lockup latches on the map, %d not in the netlist%s" % (
        label, len(lockups), len(absent), examples(absent)))


def check_chains(options):
    check = Judge("check-chains")
    check.say("reading %s" % options.bank_map)
    bank_map = read_chain_map(options.bank_map)
    check.say("reading %s" % options.top_map)
    top_map = read_chain_map(options.top_map)
    bank_netlist = top_netlist = None
    if options.bank_netlist:
        check.say("reading %s" % options.bank_netlist)
        bank_netlist = read_netlist(options.bank_netlist)
    if options.top_netlist:
        check.say("reading %s" % options.top_netlist)
        top_netlist = read_netlist(options.top_netlist)

    # Bank chains
    check.judge(bank_map["design"] == BANK_DESIGN, "bank map is of %s" % bank_map["design"])
    bank_lengths = {}
    for index, chain in sorted(bank_map["chains"].items()):
        length = len(chain["flops"])
        bank_lengths[index] = length
        ports = (chain["in"], chain["out"]) == ("scan_in[%d]" % index, "scan_out[%d]" % index)
        check.judge(ports and not chain["blocks"] and 0 < length <= CHAIN_LIMIT,
                    "bank chain %d, %s to %s: %d flops%s, limit %d" % (
                        index, chain["in"], chain["out"], length,
                        ", %d block segments" % len(chain["blocks"]) if chain["blocks"] else "", CHAIN_LIMIT))
    check.judge(sorted(bank_lengths) == list(range(BANK_CHAINS)),
                "bank has %d chains, target %d" % (len(bank_lengths), BANK_CHAINS))
    check_level_flops(check, "bank", bank_map, bank_netlist)

    # Top chains, bank segments included
    check.judge(top_map["design"] == TOP_DESIGN, "top map is of %s" % top_map["design"])
    banks = set()
    if top_netlist is not None:
        banks = {n for n, m in top_netlist["instances"].items() if m == BANK_DESIGN}
        check.judge(len(banks) == BANKS, "top netlist holds %d banks, planned %d" % (len(banks), BANKS))
    segments = {}
    lengths = {}
    for index, chain in sorted(top_map["chains"].items()):
        length = len(chain["flops"])
        for instance, master, bank_chain in chain["blocks"]:
            if master != bank_map["design"] or bank_chain not in bank_lengths:
                check.judge(False, "chain %d passes through %s chain %d of %s, which the bank map lacks" % (
                    index, instance, bank_chain, master))
                continue
            length += bank_lengths[bank_chain]
            segments.setdefault((instance, bank_chain), []).append(index)
            found = re.search(r"(\d+)$", instance)
            if found and index != BANK_CHAINS * int(found.group(1)) + bank_chain:
                check.judge(False, "chain %d holds %s chain %d, which the interface gives chain %d" % (
                    index, instance, bank_chain, BANK_CHAINS * int(found.group(1)) + bank_chain))
        lengths[index] = length
        parts = ["%s chain %d" % (b[0], b[2]) for b in chain["blocks"]]
        if chain["flops"]:
            parts.append("%d top flops" % len(chain["flops"]))
        if chain["lockups"]:
            parts.append("%d lockup latch%s" % (len(chain["lockups"]), "es" if len(chain["lockups"]) > 1 else ""))
        ports = (chain["in"], chain["out"]) == ("scan_in[%d]" % index, "scan_out[%d]" % index)
        check.judge(ports and 0 < length <= CHAIN_LIMIT, "chain %d, %s to %s: %d flops (%s), limit %d" % (
            index, chain["in"], chain["out"], length, ", ".join(parts) or "empty", CHAIN_LIMIT))
    check.judge(sorted(lengths) == list(range(CHAINS)), "%d chains, target %d" % (len(lengths), CHAINS))

    # Each bank chain on exactly one top chain
    reused = {k: v for k, v in segments.items() if len(v) > 1}
    check.judge(not reused, "%d bank chains on more than one top chain%s" % (
        len(reused), examples("%s chain %d on %s" % (b, c, v) for (b, c), v in sorted(reused.items()))))
    instances = banks or {instance for instance, _ in segments}
    unused = sorted("%s chain %d" % (b, c) for b in instances for c in bank_lengths if (b, c) not in segments)
    check.judge(not unused, "%d bank chains on no top chain%s" % (len(unused), examples(unused)))
    stray = sorted({b for b, _ in segments} - banks) if banks else []
    check.judge(not stray, "%d bank segments of instances that are not banks of the netlist%s" % (len(stray), examples(stray)))
    check_level_flops(check, "top", top_map, top_netlist)

    if lengths:
        total = sum(lengths.values())
        check.say("%d chains, %d to %d flops, %d flops in all (%d banks of %d and %d in the spine)" % (
            len(lengths), min(lengths.values()), max(lengths.values()), total, len(instances),
            sum(bank_lengths.values()), sum(len(c["flops"]) for c in top_map["chains"].values())))
    return check.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    vt = commands.add_parser("vt-mix")
    vt.add_argument("--top-netlist", required=True)
    vt.add_argument("--bank-netlist", required=True)
    floorplan = commands.add_parser("top-floorplan")
    floorplan.add_argument("--def", dest="def_file", required=True)
    floorplan.add_argument("--settings", required=True)
    floorplan.add_argument("--bank-lef", required=True)
    floorplan.add_argument("--netlist", help="the top's netlist, whose ports must all have pins")
    chains = commands.add_parser("chains")
    chains.add_argument("--top-map", required=True)
    chains.add_argument("--bank-map", required=True)
    chains.add_argument("--top-netlist")
    chains.add_argument("--bank-netlist")
    options = parser.parse_args()

    run = {"vt-mix": check_vt_mix, "top-floorplan": check_top_floorplan, "chains": check_chains}[options.command]
    try:
        return run(options)
    except (Unreadable, OSError, tkinter.TclError) as problem:
        print("check-%s: FAIL cannot read: %s" % (options.command, problem), flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
