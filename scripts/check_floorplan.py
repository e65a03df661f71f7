#!/usr/bin/env python3
"""Holds a placed DEF of mcr and the layout settings to the floorplan and scan targets.

Exits 0 when every item passes, 1 when one fails and 2 when the check cannot run.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

BANK = "fakeram_256x128"
QUEUE = "fakeregfile_32x46"


class Unreadable(Exception):
    pass


# Settings
# Repair also inverts with the kit's clock inverters (CKINVDC), on data nets too
INVERTERS = ("INV", "CKINV")


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (.+?)\s*$", line)
                if not match:
                    continue
                name, text = match.groups()
                if text.startswith("{") and text.endswith("}"):
                    values[name] = text[1:-1].split()
                elif re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", text):
                    values[name] = float(text)
                else:
                    values[name] = text
    needed = ["bank_count", "core_width", "core_height", "core_margin", "target_utilization", "utilization_tolerance",
              "channel_width", "bank_halo_x", "bank_halo_y", "queue_halo", "signal_layers", "clock_layers",
              "scan_chains", "scan_enable_fanout", "non_scan_patterns", "sync_first_stage_patterns"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Unreadable("settings lack %s" % ", ".join(missing))
    return values


# LEF: sizes, classes and pin directions
def read_lefs(directory):
    names = [name for name in os.listdir(directory)
             if re.fullmatch(r"asap7sc7p5t_28_(L|SL|R)_1x_220121a\.lef", name) or name in (BANK + ".lef", QUEUE + ".lef")]
    if len(names) != 5:
        raise Unreadable("expected three cell LEFs and two macro LEFs in %s, found %s" % (directory, names))
    masters = {}
    for name in names:
        macro = None
        pin = None
        with open(os.path.join(directory, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": None, "size": None}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": defaultdict(set)}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable("%s has no UNITS" % path)
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unreadable("%s has no rectangular DIEAREA" % path)
    design["die"] = [int(value) / scale for value in match.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise Unreadable("%s has no rows" % path)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale)
                      for x, y, count, step in rows]

    section = section_of(text, "COMPONENTS", path)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][match.group(1)] = {"master": match.group(2), "status": status,
                                                "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    section = section_of(text, "PINS", path)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][name] = {"special": "+ SPECIAL" in entry, "layers": sorted({layer[0] for layer in layers}),
                                "direction": direction.group(1) if direction else None,
                                "x": int(place.group(1)) / scale if place else None,
                                "y": int(place.group(2)) / scale if place else None}

    section = section_of(text, "NETS", path)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
        design["nets"][match.group(1)] = {"terminals": terminals, "layers": routed}

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for component, x0, y0, x1, y1 in re.findall(
                r"- PLACEMENT(?: \+ COMPONENT (\S+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            design["blockages"].append((component, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            name = re.search(r"- (\S+)", entry)
            if name:
                design["special_layers"][name.group(1)] |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


def section_of(text, name, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable("%s has no %s section" % (path, name))
    return match.group(1)


# Results
class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, faults, passed):
        if faults:
            self.failed = True
            print("FAIL %s: %s" % (name, faults[0]))
            for fault in faults[1:8]:
                print("     %s" % fault)
            if len(faults) > 8:
                print("     and %d more" % (len(faults) - 8))
        else:
            print("PASS %s: %s" % (name, passed))


def size_of(masters, master):
    if master not in masters or masters[master]["size"] is None:
        raise Unreadable("no LEF size for %s" % master)
    return masters[master]["size"]


def box_of(design, masters, name):
    component = design["components"][name]
    width, height = size_of(masters, component["master"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_tap(master):
    return master.startswith("TAPCELL")


# Checks
def check_outline(report, design, settings):
    faults = []
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if width <= height:
        faults.append("die %.3f x %.3f um is not wider than tall" % (width, height))
    if abs(width / height - 1.5) > 0.015:
        faults.append("die aspect %.3f is not 3:2 within 1%%" % (width / height))
    margin = settings["core_margin"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    expected = (margin, margin, margin + settings["core_width"], margin + settings["core_height"])
    if any(abs(a - b) > 0.06 for a, b in zip(core, expected)):
        faults.append("rows span %s, the settings give a core of %s" % (core, expected))
    report.item("outline", faults, "die %.3f x %.3f um, aspect %.3f, core %.3f x %.3f um"
                % (width, height, width / height, settings["core_width"], settings["core_height"]))
    return expected


def utilization(design, masters, core):
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design["components"].values():
        width, height = size_of(masters, component["master"])
        if masters[component["master"]]["class"] == "BLOCK":
            area["macros"] += width * height
        elif is_tap(component["master"]):
            area["taps"] += width * height
        else:
            area["cells"] += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area, core_area


def check_utilization(report, start, placed, masters, core, settings):
    area, core_area = utilization(start, masters, core)
    starting = (area["cells"] + area["macros"]) / core_area
    target = settings["target_utilization"]
    faults = []
    if abs(starting - target) > settings["utilization_tolerance"]:
        faults.append("starting utilization %.1f%% (cells with scan %.0f um2, macros %.0f um2, core %.0f um2) is "
                      "not %.0f%% within %.0f points" % (100 * starting, area["cells"], area["macros"], core_area,
                                                         100 * target, 100 * settings["utilization_tolerance"]))
    area_placed, _ = utilization(placed, masters, core)
    now = (area_placed["cells"] + area_placed["taps"] + area_placed["macros"]) / core_area
    report.item("utilization", faults, "starting %.1f%% (cells with scan %.0f um2 and macros %.0f um2 over %.0f um2), "
                "placed %.1f%% with taps and repair" % (100 * starting, area["cells"], area["macros"], core_area, 100 * now))


def macros(design, master):
    found = [name for name, component in design["components"].items() if component["master"] == master]
    return sorted(found, key=lambda name: (design["components"][name]["x"], design["components"][name]["y"]))


def check_macros(report, design, masters, core, settings):
    faults = []
    banks = macros(design, BANK)
    queues = macros(design, QUEUE)
    wanted_banks = int(settings["bank_count"])
    if len(banks) != wanted_banks or len(queues) != 8:
        faults.append("%d banks and %d queues, not %d and 8" % (len(banks), len(queues), wanted_banks))
        report.item("macro_orientation", faults, "")
        return None
    boxes = {name: box_of(design, masters, name) for name in banks + queues}
    for name in banks + queues:
        if design["components"][name]["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s is %s, not fixed" % (name, design["components"][name]["status"]))
    rows = {round(boxes[name][1], 3) for name in banks}
    if len(rows) != 1:
        faults.append("banks stand at several heights %s" % sorted(rows))
    width = boxes[banks[0]][2] - boxes[banks[0]][0]
    for index, name in enumerate(banks):
        wanted = "FN" if index % 2 == 0 else "N"
        if design["components"][name]["orient"] != wanted:
            faults.append("bank %s at x %.3f is %s, its place in the row wants %s (%s)"
                          % (name, boxes[name][0], design["components"][name]["orient"], wanted,
                             "MY" if wanted == "FN" else "R0"))
        if index == 0:
            continue
        gap = boxes[name][0] - boxes[banks[index - 1]][2]
        wanted_gap = settings["channel_width"] if index % 2 == 1 else 0.0
        if abs(gap - wanted_gap) > 0.05:
            faults.append("gap of %.3f um before %s, the row wants %.3f" % (gap, name, wanted_gap))
    row_x0, row_y0 = boxes[banks[0]][0], boxes[banks[0]][1]
    row_x1, row_y1 = boxes[banks[-1]][2], boxes[banks[0]][3]
    middle = (core[1] + core[3]) / 2
    if abs((row_y0 + row_y1) / 2 - middle) > 1.0:
        faults.append("bank row centre at y %.3f, the core's middle is %.3f" % ((row_y0 + row_y1) / 2, middle))
    north = [name for name in queues if boxes[name][1] > row_y1]
    south = [name for name in queues if boxes[name][3] < row_y0]
    if len(north) != 4 or len(south) != 4:
        faults.append("%d queues above the bank row and %d below, not 4 and 4" % (len(north), len(south)))
    for name in queues:
        if design["components"][name]["orient"] != "N":
            faults.append("queue %s is %s, not R0" % (name, design["components"][name]["orient"]))
    report.item("macro_orientation", faults, "%d MY-R0 pairs with %.2f um channels from x %.3f to %.3f, "
                "4 queues north and 4 south, all fixed" % (len(banks) // 2, settings["channel_width"], row_x0, row_x1))
    return {"row": (row_x0, row_y0, row_x1, row_y1), "boxes": boxes, "banks": banks, "queues": queues}


def check_keepouts(report, design, masters, core, settings, floor):
    faults = []
    halos = {}
    for name in floor["banks"] + floor["queues"]:
        x0, y0, x1, y1 = floor["boxes"][name]
        hx, hy = ((settings["bank_halo_x"], settings["bank_halo_y"]) if name in floor["banks"]
                  else (settings["queue_halo"], settings["queue_halo"]))
        halos[name] = (max(x0 - hx, core[0]), max(y0 - hy, core[1]), min(x1 + hx, core[2]), min(y1 + hy, core[3]))
    blocked = {component: box for component, *box in design["blockages"] if component}
    for name, halo in halos.items():
        box = blocked.get(name)
        if box is None or any(abs(a - b) > 0.002 for a, b in zip(box, halo)):
            faults.append("%s has no placement blockage over its halo %s (found %s)" % (name, halo, box))
    inside = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        box = box_of(design, masters, name)
        for macro, halo in halos.items():
            if overlaps(box, halo):
                inside.append("%s lies in the halo of %s" % (name, macro))
                break
    faults += inside
    report.item("keepouts", faults, "every macro's halo (banks %.2f x %.2f um, queues %.2f um) is blocked and empty"
                % (settings["bank_halo_x"], settings["bank_halo_y"], settings["queue_halo"]))


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    if pin["x"] is None:
        return None
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0),
                 "north": abs(y1 - pin["y"])}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else None


def check_pins(report, design, floor):
    faults = []
    row_x0, row_y0, row_x1, row_y1 = floor["row"]
    segment = (row_x1 - row_x0) / 4
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        counted += 1
        edge = edge_of(design, pin)
        base = name.split("[")[0]
        if base.startswith("in_"):
            wanted, span = "west", (row_y0, row_y1)
        elif base.startswith("ahb_") or base in ("hresetn", "clk", "hclk", "rst_n"):
            wanted, span = "north", (design["die"][0], row_x0)
        elif re.match(r"eg[0-7]_", base):
            branch = int(base[2])
            start = row_x0 + (branch % 4) * segment
            wanted, span = ("north" if branch < 4 else "south"), (start, start + segment)
        elif base.startswith("scan_"):
            wanted, span = "west", (design["die"][1], design["die"][3])
        else:
            faults.append("%s has no side in the floorplan" % name)
            continue
        position = pin["y"] if wanted in ("west", "east") else pin["x"]
        if edge != wanted or not span[0] - 1e-3 <= position <= span[1] + 1e-3:
            faults.append("%s sits on the %s edge at %s, it belongs on the %s edge within %.3f to %.3f"
                          % (name, edge, position, wanted, span[0], span[1]))
    report.item("pin_sides", faults, "%d signal pins on their edges and segments" % counted)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def check_layers(report, design, settings):
    faults = []
    top = {}
    for key in ("signal_layers", "clock_layers"):
        value = settings[key][0] if isinstance(settings[key], list) else settings[key]
        top[key] = layer_number(value.split("-")[-1])
        if top[key] > 7:
            faults.append("%s %s reach above M7" % (key, value))
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layers"] != ["M9"]:
                faults.append("supply pin %s is on %s, not M9" % (name, pin["layers"]))
        elif any(layer_number(layer) > 7 for layer in pin["layers"]):
            faults.append("signal pin %s is on %s" % (name, pin["layers"]))
    for name, net in design["nets"].items():
        if any(layer_number(layer) > 7 for layer in net["layers"]):
            faults.append("signal net %s is routed on %s" % (name, sorted(net["layers"])))
    for name, layers in design["special_layers"].items():
        if name not in ("VDD", "VSS") and any(layer_number(layer) > 7 for layer in layers):
            faults.append("special net %s uses %s, which carry power only" % (name, sorted(layers)))
    if not {"M8", "M9"} <= design["special_layers"].get("VDD", set()) | design["special_layers"].get("VSS", set()):
        faults.append("the supply nets have no mesh on M8 and M9")
    report.item("routing_layers", faults, "signals and clocks up to M7, M8 and M9 carry VDD and VSS only, "
                "supply pins on M9")


# Scan chains, traced through the DEF's connectivity
def check_scan(report, design, masters, settings):
    faults = []
    pin_of = defaultdict(list)
    for net_name, net in design["nets"].items():
        for component, pin in net["terminals"]:
            pin_of[(component, pin)].append(net_name)
    net_of = {key: names[0] for key, names in pin_of.items()}

    def direction(component, pin):
        if component == "PIN":
            return "INPUT"
        return masters[design["components"][component]["master"]]["pins"].get(pin, "INPUT")

    def driver(net_name):
        for component, pin in design["nets"][net_name]["terminals"]:
            if component == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def master(component):
        return design["components"][component]["master"]

    def clock_source(component):
        edge = "fall" if master(component)[3] == "L" else "rise"
        net_name = net_of.get((component, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return "%s/%s" % (source[1], edge)
            cell = master(source[0])
            if cell.startswith(("BUF", "HB")):
                net_name = net_of.get((source[0], "A"))
            elif cell.startswith(INVERTERS):
                edge = "fall" if edge == "rise" else "rise"
                net_name = net_of.get((source[0], "A"))
            elif cell.startswith("ICG"):
                net_name = net_of.get((source[0], "CLK"))
            else:
                return None
        return None

    def loads(net_name):
        return [(component, pin) for component, pin in design["nets"][net_name]["terminals"]
                if component != "PIN" and direction(component, pin) == "INPUT"]

    # Scan inputs and the chain's output port behind a net, through buffers and inverters that repair put in
    def next_hop(net_name, out_port):
        following = []
        reaches_port = False
        frontier = [(net_name, 0)]
        while frontier:
            name, depth = frontier.pop()
            if name is None:
                continue
            if ("PIN", out_port) in design["nets"][name]["terminals"]:
                reaches_port = True
            for component, pin in loads(name):
                if component in scan_flops and pin == "SI":
                    following.append(component)
                elif depth < 16 and master(component).startswith(("BUF", "HB") + INVERTERS):
                    frontier.append((net_of.get((component, "Y")), depth + 1))
        return following, reaches_port

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in design["components"].items()
             if re.match(r"(DFF|DHL|DLL)", component["master"])
             and not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in settings["non_scan_patterns"])]
    if plain:
        faults.append("%d registers outside the chains: %s" % (len(plain), ", ".join(sorted(plain)[:5])))

    chains = {}
    seen = set()
    for index in range(int(settings["scan_chains"])):
        port = "scan_in[%d]" % index
        net_name = net_of.get(("PIN", port))
        order = []
        ended = False
        for _ in range(len(scan_flops) + 8):
            following, reaches_port = next_hop(net_name, "scan_out[%d]" % index)
            if len(following) == 1 and following[0] not in order:
                order.append(following[0])
                net_name = net_of.get((following[0], "QN"))
            elif not following and reaches_port and order:
                ended = True
                break
            else:
                faults.append("chain %d leads from %s to %d scan inputs%s"
                              % (index, order[-1] if order else port, len(following),
                                 " and its scan output" if reaches_port else ""))
                break
        if not ended:
            faults.append("chain %d from %s does not reach scan_out[%d]" % (index, port, index))
            continue
        repeated = seen & set(order)
        if repeated:
            faults.append("chain %d repeats flops of another chain: %s" % (index, sorted(repeated)[:3]))
        seen |= set(order)
        domains = {clock_source(name) for name in order}
        if None in domains or len(domains) != 1:
            faults.append("chain %d mixes or loses clocks: %s" % (index, sorted(str(domain) for domain in domains)))
        last = order[-1] if order else None
        if last and any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern)
                        for pattern in settings["sync_first_stage_patterns"]):
            faults.append("chain %d ends on the synchronizer first stage %s" % (index, last))
        chains[index] = (sorted(domains, key=str)[0], len(order))
    missing = scan_flops - seen
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    lengths = defaultdict(list)
    for domain, length in chains.values():
        lengths[domain].append(length)
    for domain, values in lengths.items():
        if max(values) - min(values) > 2:
            faults.append("chains on %s run from %d to %d flops" % (domain, min(values), max(values)))
    summary = ", ".join("%s %d chains of %d to %d" % (domain, len(values), min(values), max(values))
                        for domain, values in sorted(lengths.items(), key=lambda item: str(item[0])))
    report.item("scan_chains", faults, "%d chains hold all %d scan flops; %s" % (len(chains), len(scan_flops), summary))

    # scan_en reaches every SE pin through buffers and pairs of inverters only, none driving more than the fanout
    # setting; an SE pin behind an odd number of inverters takes the inverse and does not count
    tree_faults = []
    reached = set()
    frontier = [(net_of.get(("PIN", "scan_en")), 0)]
    visited = set()
    buffers = 0
    while frontier:
        net_name, inverted = frontier.pop()
        if net_name is None:
            tree_faults.append("scan_en drives no net")
            break
        if (net_name, inverted) in visited:
            continue
        visited.add((net_name, inverted))
        net_loads = loads(net_name)
        if len(net_loads) > settings["scan_enable_fanout"]:
            tree_faults.append("net %s of the scan_en tree drives %d pins" % (net_name, len(net_loads)))
        for component, pin in net_loads:
            if component in scan_flops and pin == "SE":
                if not inverted:
                    reached.add(component)
            elif master(component).startswith(("BUF", "HB")):
                buffers += 1
                frontier.append((net_of.get((component, "Y")), inverted))
            elif master(component).startswith(INVERTERS):
                buffers += 1
                frontier.append((net_of.get((component, "Y")), 1 - inverted))
    if scan_flops - reached:
        tree_faults.append("%d scan flops take SE from elsewhere" % len(scan_flops - reached))
    report.item("scan_enable_tree", tree_faults, "scan_en reaches all %d SE pins through %d buffers"
                % (len(reached), buffers))


# Altered copies for the check's own failure test
def alter(kind, source, target):
    with open(source) as handle:
        text = handle.read()
    if kind == "turn_bank":
        text, count = re.subn(r"(%s \+ FIXED \( -?\d+ -?\d+ \) )FN ;" % BANK, r"\1N ;", text, count=1)
    elif kind == "move_ingress_pin":
        die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        pattern = r"(- in_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\w+"
        text, count = re.subn(pattern, lambda match: "%s%s %s%sW" % (match.group(1), die.group(1), match.group(3),
                                                                      match.group(4)), text, count=1, flags=re.S)
    else:
        raise Unreadable("unknown alteration %s" % kind)
    if count != 1:
        raise Unreadable("the alteration %s found nothing to alter in %s" % (kind, source))
    with open(target, "w") as handle:
        handle.write(text)
    print("altered %s: %s written" % (kind, target))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", action="append", help="settings files, each read over the ones before it")
    parser.add_argument("--lef-dir")
    parser.add_argument("--start-def")
    parser.add_argument("--def", dest="placed")
    parser.add_argument("--alter", nargs=3, metavar=("KIND", "IN", "OUT"))
    arguments = parser.parse_args()
    if arguments.alter:
        alter(*arguments.alter)
        return 0
    if not all([arguments.settings, arguments.lef_dir, arguments.start_def, arguments.placed]):
        raise Unreadable("needs --settings, --lef-dir, --start-def and --def")
    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef_dir)
    start = read_def(arguments.start_def)
    placed = read_def(arguments.placed)
    for design in (start, placed):
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise Unreadable("masters without LEF: %s" % sorted(unknown))
    report = Report()
    core = check_outline(report, placed, settings)
    check_utilization(report, start, placed, masters, core, settings)
    floor = check_macros(report, placed, masters, core, settings)
    if floor is None:
        return 1
    check_keepouts(report, placed, masters, core, settings, floor)
    check_pins(report, placed, floor)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters, settings)
    print("floorplan check: %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError, IndexError, AttributeError, TypeError) as error:
        print("ERROR check_floorplan: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
