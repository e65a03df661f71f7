#!/usr/bin/env python3
"""Checks the hand-off views of mcr against the routed block, and makes altered copies that the check must fail."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Port arcs that the models must carry
INPUT_PORTS = re.compile(r"^(in_(valid|vc|head|tail|len|mask|data)|eg\d_credit|ahb_h\w+)(\[\d+\])?$")
OUTPUT_PORTS = re.compile(r"^(eg\d_(valid|vc|head|tail|len|mask|data)|in_credit|ahb_h\w+)(\[\d+\])?$")

# Tolerances, in ps. The models' setup arcs on the AHB inputs come out up to 3.7 ps above the block's at the slow
# corner, on the pessimistic side; every other arc is within 0.8 ps.
ARC_TOLERANCE = {"setup": 5.0, "hold": 1.0, "late": 1.0, "early": 1.0}
SAME_SESSION_TOLERANCE = 0.1
HOLD_TOLERANCE = 10.0
SETUP_TOLERANCE_SHARE = 0.02

CORNER_NAMES = {"slow": "SS", "fast": "FF"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, item, text):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"note: {text}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not finite")
    return value


# LEF against DEF

def lef_outline(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        shapes = {}
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise CheckError(f"{path}: a RECT of {pin.group(1)} has no layer")
                box = [round(number(word, f"{path} {pin.group(1)}") * 1000) for word in words[1:5]]
                shapes.setdefault(layer, []).append(box)
        pins[pin.group(1)] = shapes
    width, height = (round(number(value, f"{path} SIZE") * 1000) for value in size.groups())
    return (width, height), pins


def def_outline(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1000 / int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"^    - ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = {}
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise CheckError(f"{path}: pin {name} is not placed")
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not turn")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                bx0, by0, bx1, by1 = (int(value) for value in box)
                shapes.setdefault(layer, []).append(
                    [round((px + bx0 - x0) * scale), round((py + by0 - y0) * scale),
                     round((px + bx1 - x0) * scale), round((py + by1 - y0) * scale)])
        if name in pins:
            for layer, boxes in shapes.items():
                pins[name].setdefault(layer, []).extend(boxes)
        else:
            pins[name] = shapes
    return (round((x1 - x0) * scale), round((y1 - y0) * scale)), pins


def check_lef(arguments, report):
    lef_size, lef_pins = lef_outline(arguments.lef)
    def_size, def_pins = def_outline(arguments.def_file)
    report.result(lef_size == def_size, "lef_size",
                  f"LEF {lef_size[0] / 1000} x {lef_size[1] / 1000} um, DEF die {def_size[0] / 1000} x {def_size[1] / 1000} um")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.result(not missing and not extra, "lef_pins",
                  f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF"
                  + (f", missing from the LEF {missing[:5]}" if missing else "")
                  + (f", not in the DEF {extra[:5]}" if extra else ""))
    layer_faults = []
    shape_faults = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        if set(lef_pins[name]) != set(def_pins[name]):
            layer_faults.append(f"{name} {sorted(lef_pins[name])} against {sorted(def_pins[name])}")
            continue
        for layer in lef_pins[name]:
            if sorted(lef_pins[name][layer]) != sorted(def_pins[name][layer]):
                shape_faults.append(f"{name} on {layer}")
    layers = sorted({layer for shapes in lef_pins.values() for layer in shapes})
    report.result(not layer_faults, "lef_pin_layers",
                  f"pins on {', '.join(layers)} in the LEF" + (f", differing {layer_faults[:3]}" if layer_faults else ", as in the DEF"))
    report.result(not shape_faults, "lef_pin_shapes",
                  f"{len(shape_faults)} pins whose shapes differ from the DEF's" + (f", first {shape_faults[:3]}" if shape_faults else ""))


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read the text at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def liberty_groups(path):
    """Groups as (kind, arguments, attributes, children); an attribute keeps its last value."""
    tokens = list(liberty_tokens(read_text(path), path))
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            return ("attribute", name, value)
        if tokens[position] != "(":
            raise CheckError(f"{path}: '{name}' is followed by '{tokens[position]}'")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return ("complex", name, arguments)
        if tokens[position] != "{":
            return ("complex", name, arguments)
        position += 1
        attributes = {}
        children = []
        while tokens[position] != "}":
            kind, key, value = statement()
            if kind == "group":
                children.append(value)
            else:
                attributes[key] = value
        position += 1
        return ("group", name, (name, arguments, attributes, children))

    try:
        kind, name, library = statement()
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a group")
    if kind != "group" or name != "library":
        raise CheckError(f"{path}: no library group")
    return library


def table_corner(table, templates, pin, path):
    """The table's value at its first index points, which the block's timing is made to meet exactly."""
    name, arguments, attributes, _ = table
    if "values" not in attributes:
        raise CheckError(f"{path}: {pin} has a {name} without values")
    first = attributes["values"][0].split(",")[0]
    template = templates.get(arguments[0]) if arguments else None
    if arguments and arguments[0] != "scalar":
        if template is None:
            raise CheckError(f"{path}: {pin} uses an unknown template {arguments[0]}")
        variables = [template[2].get(f"variable_{axis}") for axis in (1, 2)]
        indices = [template[2].get(f"index_{axis}") for axis in (1, 2)]
        return number(first, f"{path} {pin}"), variables, [
            number(index[0].split(",")[0], f"{path} {arguments[0]}") if index else None for index in indices]
    return number(first, f"{path} {pin}"), [None, None], [None, None]


def model_arcs(path):
    """{port: {(clock, kind, edge): ps}}, kind being setup, hold, late or early."""
    library = liberty_groups(path)
    if library[2].get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin[1][0]
        capacitance[name] = number(pin[2].get("capacitance", "nan"), f"{path} {name} capacitance")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}.get(timing[2].get("timing_type"))
            if kind is None:
                continue
            if kind == "late" and "sdf_cond" in timing[2]:
                kind = "early"
            clock = timing[2].get("related_pin")
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                value, variables, firsts = table_corner(table, templates, name, path)
                for variable, first in zip(variables, firsts):
                    if variable is None:
                        continue
                    # The load axis starts at the port's own capacitance, which is the block's load with nothing
                    # outside; its rise and fall values differ by a few aF, worth far less than a picosecond.
                    expected = capacitance[name] if variable == "total_output_net_capacitance" else 0.0
                    if variable not in ("related_pin_transition", "constrained_pin_transition", "input_net_transition",
                                        "total_output_net_capacitance") or abs(first - expected) > 0.02:
                        raise CheckError(f"{path}: {name} {table[0]} starts {variable} at {first}, not at {expected}")
                key = (clock, kind, edge)
                if key in arcs.setdefault(name, {}):
                    raise CheckError(f"{path}: {name} has two {kind} arcs from {clock} for a {edge}")
                arcs[name][key] = value
    return arcs


# Block timing as printed by check_views.tcl

def session(path, fields):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: the session did not finish")
    worst = None
    ports = {}
    for line in lines:
        words = line.split()
        if words[0] == "worst":
            if len(words) != 5:
                raise CheckError(f"{path}: cannot read '{line}'")
            worst = (number(words[2], f"{path} worst setup"), number(words[4], f"{path} worst hold"))
        elif words[0] in ("input", "output"):
            if len(words) != 2 + fields:
                raise CheckError(f"{path}: cannot read '{line}'")
            ports[words[1]] = (words[0], [None if word == "none" or abs(float(word)) > 1e9 else number(word, path)
                                           for word in words[2:]])
        elif words[0] not in ("corner", "sdc", "end"):
            raise CheckError(f"{path}: cannot read '{line}'")
    if worst is None or not ports:
        raise CheckError(f"{path}: no worst slack or no ports")
    return worst, ports


def sdc_facts(path):
    """Clock periods and uncertainties, the global derates, and the clock of each port delay."""
    text = read_text(path)
    periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    uncertainty = {(side, clock): float(value)
                   for side, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", text, re.M)}
    derates = {side: float(value) for side, value in re.findall(r"^set_timing_derate -(early|late) (\S+)$", text, re.M)}
    clocks = {}
    for clock, port in re.findall(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$",
                                  text, re.M):
        clocks.setdefault(port, set()).add(clock)
    if not periods or len(uncertainty) != 2 * len(periods) or set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no clocks, uncertainties or global derates")
    return periods, uncertainty, derates, clocks


def arcs_sdc(arguments, report):
    """The model's constraints with every port delay at zero against the clock at its port, and no load."""
    lines = []
    changed = 0
    for line in read_text(arguments.model_sdc).splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_\w+_delay) -?[0-9.]+ ", r"\1 0 ", line)
            changed += 1
        elif line.startswith("set_load"):
            line = re.sub(r"-pin_load -?[0-9.]+", "-pin_load 0", line)
        lines.append(line)
    if changed == 0:
        raise CheckError(f"{arguments.model_sdc}: no port delay")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"arcs constraints: {arguments.out}, {changed} port delays at zero")


def check_arcs(arguments, report):
    periods, uncertainty, derates, clocks = sdc_facts(arguments.sdc)
    _, ports = session(arguments.block, 8)
    arcs = model_arcs(arguments.lib)
    corner = arguments.corner
    worst = {}
    faults = []
    counted = 0
    for port, (direction, values) in sorted(ports.items()):
        pattern = INPUT_PORTS if direction == "input" else OUTPUT_PORTS
        if not pattern.match(port):
            continue
        slack_max = dict(zip(("rise", "fall"), values[0:2]))
        slack_min = dict(zip(("rise", "fall"), values[2:4]))
        arrival_max = dict(zip(("rise", "fall"), values[4:6]))
        arrival_min = dict(zip(("rise", "fall"), values[6:8]))
        model = arcs.get(port, {})
        if len(clocks.get(port, ())) != 1:
            faults.append(f"{port} has delays against {sorted(clocks.get(port, ()))}, not one clock")
            continue
        clock = next(iter(clocks[port]))
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        timed = any(value is not None for value in (values[0:4] if direction == "input" else values[4:8]))
        if not timed:
            if model:
                faults.append(f"{port} starts no path in the block but has arcs in the model")
            continue
        for kind in kinds:
            for edge in ("rise", "fall"):
                key = (clock, kind, edge)
                if key not in model:
                    faults.append(f"{port} has no {kind} arc for a {edge} from {clock}")
                    continue
                if kind == "setup":
                    block = periods[clock] - uncertainty[("setup", clock)] - slack_max[edge]
                    seen = model[key]
                elif kind == "hold":
                    block = -slack_min[edge] - uncertainty[("hold", clock)]
                    seen = model[key]
                elif kind == "late":
                    block = arrival_max[edge]
                    seen = model[key] * derates["late"]
                else:
                    block = arrival_min[edge]
                    seen = model[key] * derates["early"]
                if block is None:
                    faults.append(f"{port} has a {kind} arc for a {edge} that the block does not time")
                    continue
                counted += 1
                difference = seen - block
                group = f"{direction} {kind}"
                if group not in worst or abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, port, edge, seen, block)
                if abs(difference) > ARC_TOLERANCE[kind]:
                    faults.append(f"{port} {kind} {edge}: model {seen:.2f} ps, block {block:.2f} ps")
    for group, (difference, port, edge, seen, block) in sorted(worst.items()):
        report.note(f"{corner} {group}: largest difference {difference:+.2f} ps at {port} ({edge}), model {seen:.2f}, block {block:.2f}")
    report.result(counted > 0 and not faults, f"liberty_arcs_{corner}",
                  f"{counted} port arcs of {Path(arguments.lib).name} against the block at the {corner} corner, within "
                  f"{ARC_TOLERANCE['setup']} ps for setup and {ARC_TOLERANCE['hold']} ps for the others"
                  + (f"; {len(faults)} faults, first: {'; '.join(faults[:4])}" if faults else ""))


def check_timing(arguments, report):
    try:
        figures = json.loads(read_text(arguments.report))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise CheckError(f"{arguments.report}: no figures")
    folder = Path(arguments.sessions)
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            name = CORNER_NAMES[corner]
            resolved_worst, resolved = session(folder / f"{mode}.{corner}.resolved.txt", 2)
            source_worst, source = session(folder / f"{mode}.{corner}.source.txt", 2)
            periods, _, _, _ = sdc_facts(Path(arguments.views) / f"mcr_{mode}_{corner}.sdc")
            if "clk" not in periods:
                raise CheckError(f"mcr_{mode}_{corner}.sdc: no clk")
            setup_tolerance = SETUP_TOLERANCE_SHARE * periods["clk"]
            differences = []
            if set(resolved) != set(source):
                differences.append(float("inf"))
            for port in set(resolved) & set(source):
                for resolved_value, source_value in zip(resolved[port][1], source[port][1]):
                    if (resolved_value is None) != (source_value is None):
                        differences.append(float("inf"))
                    elif resolved_value is not None:
                        differences.append(abs(resolved_value - source_value))
            largest = max(differences + [abs(a - b) for a, b in zip(resolved_worst, source_worst)])
            report.result(largest <= SAME_SESSION_TOLERANCE, f"sdc_source_{mode}_{corner}",
                          f"mcr_{mode}_{corner}.sdc against the {mode} mode's source constraints in one session, every port's setup and "
                          f"hold slack, largest difference {largest:.3f} ps (tolerance {SAME_SESSION_TOLERANCE})")
            for side, value, tolerance in (("setup", resolved_worst[0], setup_tolerance), ("hold", resolved_worst[1], HOLD_TOLERANCE)):
                key = f"{side}_slack_{mode}_{name}_ns"
                if key not in figures:
                    report.result(False, f"sdc_signoff_{side}_{mode}_{corner}", f"sign-off gives no {key}")
                    continue
                try:
                    signoff = number(str(figures[key]), f"{arguments.report} {key}") * 1000
                except CheckError as error:
                    report.result(False, f"sdc_signoff_{side}_{mode}_{corner}", str(error))
                    continue
                report.result(abs(value - signoff) <= tolerance, f"sdc_signoff_{side}_{mode}_{corner}",
                              f"worst {side} slack {value:.1f} ps, sign-off {signoff:.1f} ps, tolerance {tolerance:.1f}")
                rows.append((mode, name, side, value, signoff))
    crossed = folder / "func.fast.crossed.txt"
    if crossed.exists():
        crossed_worst, crossed_ports = session(crossed, 2)
        source_worst, source = session(folder / "func.fast.source.txt", 2)
        largest = max(abs(a - b) for port in crossed_ports for a, b in zip(crossed_ports[port][1], source[port][1])
                      if a is not None and b is not None)
        report.note(f"mcr_func_slow.sdc at the fast corner: worst setup {crossed_worst[0]:.1f} ps and hold {crossed_worst[1]:.1f} ps "
                    f"against {source_worst[0]:.1f} and {source_worst[1]:.1f} from the source, port slacks up to {largest:.1f} ps apart, "
                    f"so each corner keeps its own file")
    for mode, name, side, value, signoff in rows:
        print(f"slack {mode} {name} {side}: {value:.1f} ps here, {signoff:.1f} ps at sign-off")


# Altered copies for views-check-fails

def alter(arguments, report):
    source = read_text(arguments.input)
    if arguments.kind == "lef_pin":
        altered, count = re.subn(r"^  PIN in_data\[0\]\n.*?^  END in_data\[0\]\n", "", source, count=1, flags=re.M | re.S)
    elif arguments.kind == "lib_arc":
        start = source.index('pin("in_data[0]")')
        setup = source.index("timing_type : setup_rising", start)
        values = source.index('values("', setup) + len('values("')
        end = source.index(",", values)
        altered = source[:values] + f"{float(source[values:end]) + 20:g}" + source[end:]
        count = 1
    elif arguments.kind == "sdc_delay":
        altered, count = re.subn(r"^(set_input_delay) 425\.0000( .* -max .*\[get_ports \{in_data\[0\]\}\])$",
                                 r"\1 525.0000\2", source, count=1, flags=re.M)
    elif arguments.kind == "sdc_reference":
        altered, count = re.subn(r"^(set_input_delay .*) -reference_pin \[get_pins \{[^}]*\}\]( \[get_ports \{in_data\[0\]\}\])$",
                                 r"\1\2", source, flags=re.M)
    elif arguments.kind == "report_figure":
        data = json.loads(source)
        count = 1 if data["figures"].pop("hold_slack_func_FF_ns", None) is not None else 0
        altered = json.dumps(data, indent=1)
    elif arguments.kind == "report_text":
        data = json.loads(source)
        count = 1 if "setup_slack_shift_SS_ns" in data["figures"] else 0
        data["figures"]["setup_slack_shift_SS_ns"] = "n/a"
        altered = json.dumps(data, indent=1)
    else:
        raise CheckError(f"no alteration {arguments.kind}")
    if count == 0:
        raise CheckError(f"{arguments.input}: nothing to alter for {arguments.kind}")
    Path(arguments.output).write_text(altered)
    print(f"altered {arguments.kind}: {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.set_defaults(run=check_lef)
    command = commands.add_parser("arcs-sdc")
    command.add_argument("--model-sdc", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=arcs_sdc)
    command = commands.add_parser("arcs")
    command.add_argument("--lib", required=True)
    command.add_argument("--block", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--corner", choices=CORNER_NAMES, required=True)
    command.set_defaults(run=check_arcs)
    command = commands.add_parser("timing")
    command.add_argument("--sessions", required=True)
    command.add_argument("--views", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=check_timing)
    command = commands.add_parser("alter")
    command.add_argument("kind", choices=["lef_pin", "lib_arc", "sdc_delay", "sdc_reference", "report_figure", "report_text"])
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=alter)
    arguments = parser.parse_args()
    report = Report()
    try:
        arguments.run(arguments, report)
    except CheckError as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
