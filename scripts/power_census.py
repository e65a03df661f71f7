#!/usr/bin/env python3
"""Power census of a sign-off run: where the busy-window power goes, as reStructuredText tables."""

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

# Pins whose duty says a macro is accessed, and its write-data bus
ACCESS_PINS = {"fakeram_256x128": ("ce_in",), "fakeregfile_32x46": ("wen_in", "ren_in")}
WRITE_DATA = {"fakeram_256x128": "wd_in", "fakeregfile_32x46": "wdata_in"}

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
HOLD_NAME = re.compile(r"^hold(_port_|_eco_)?\d+$")
SYNTH_NAME = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unreadable("%s '%s' is not a number" % (where, text))
    if not math.isfinite(value):
        raise Unreadable("%s '%s' is not a number" % (where, text))
    return value


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Unreadable("%s has no figures section" % path)
    values = {}
    for name in FIGURES:
        if name not in figures or isinstance(figures[name], bool):
            raise Unreadable("%s has no figure %s" % (path, name))
        values[name] = number(figures[name], "%s figure %s" % (path, name))
    return report.get("name", "?"), report.get("verdict", "?"), values


def read_ir_figures(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Unreadable("%s has no [power] macro_mw" % path)
    return {cell: number(value, "%s macro_mw.%s" % (path, cell)) for cell, value in table.items()}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise Unreadable("%s does not start with the columns %s" % (path, " ".join(COLUMNS)))
        for fields in reader:
            where = "%s line %d" % (path, reader.line_num)
            if len(fields) != len(COLUMNS):
                raise Unreadable("%s has %d fields, not %d" % (where, len(fields), len(COLUMNS)))
            watts = [number(text, "%s: %s" % (where, column)) for column, text in zip(COLUMNS[2:], fields[2:])]
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                raise Unreadable("%s: total_w is not the sum of its parts" % where)
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise Unreadable("%s lists no instances" % path)
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise Unreadable("%s line %d does not parse" % (path, count))
            where = "%s line %d" % (path, count)
            activity[match.group(1).replace("\\", "")] = (number(match.group(2), where + ": toggle rate"),
                                                         number(match.group(3), where + ": duty"))
    if "clk" not in activity:
        raise Unreadable("%s has no activity for clk" % path)
    return activity


def read_clock_cells(folder):
    path = os.path.join(folder, "power", "clocks.log")
    cells = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP clock "):
                cells.add(line[len("GROUP clock "):].rstrip("\n"))
    if not cells:
        raise Unreadable("%s lists no clock cells" % path)
    return cells


# Liberty, just enough of it: groups, simple and complex attributes
def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;?)')
    root = {"type": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                raise Unreadable("%s has an unmatched }" % path)
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip()
    if text[position:].strip() or len(stack) != 1:
        raise Unreadable("%s does not parse near character %d" % (path, position))
    return root


def energy_scale(library, path):
    volts = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(m?)V", library["attributes"].get("voltage_unit", ""))
    load_unit = library["attributes"].get("capacitive_load_unit", "").lower()
    farads = re.fullmatch(r"(\d+(?:\.\d*)?)\s*,\s*(pf|ff)", load_unit)
    if not volts or not farads:
        raise Unreadable("%s has no voltage_unit or capacitive_load_unit that the census reads" % path)
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
    farad = float(farads.group(1)) * (1e-12 if farads.group(2) == "pf" else 1e-15)
    return volt * volt * farad


# Energy per toggle in joules. The census does not know the slew or the pin state, so every table must agree.
def pin_energy(pin, scale, where):
    values = []
    for power in (group for group in pin["groups"] if group["type"] == "internal_power"):
        for table in (group for group in power["groups"] if group["type"] in ("rise_power", "fall_power")):
            texts = re.findall(r"[-+0-9.eE]+", table["attributes"].get("values", ""))
            values += [number(text, where) for text in texts]
    if not values:
        return None
    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
        raise Unreadable("%s internal energy varies with slew or state (%g to %g)" % (where, min(values), max(values)))
    return values[0] * scale


def read_macros(folder):
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise Unreadable("no macro Liberty in %s" % os.path.join(folder, "power"))
    macros = {}
    for path in paths:
        for library in (group for group in parse_liberty(path)["groups"] if group["type"] == "library"):
            scale = energy_scale(library, path)
            widths = {}
            for kind in (group for group in library["groups"] if group["type"] == "type"):
                where = "%s type %s bit_width" % (path, kind["name"])
                widths[kind["name"]] = int(number(kind["attributes"].get("bit_width"), where))
            for cell in (group for group in library["groups"] if group["type"] == "cell"):
                pins = {}
                for pin in (group for group in cell["groups"] if group["type"] in ("pin", "bus")):
                    where = "%s %s/%s" % (path, cell["name"], pin["name"])
                    width = None
                    if pin["type"] == "bus":
                        width = widths.get(pin["attributes"].get("bus_type"))
                        if width is None:
                            raise Unreadable("%s has no bus type width" % where)
                    pins[pin["name"]] = {"clock": pin["attributes"].get("clock") == "true", "width": width,
                                         "input": pin["attributes"].get("direction") == "input",
                                         "energy": pin_energy(pin, scale, where)}
                macros[cell["name"]] = {"path": path, "pins": pins}
    return macros


def rate_of(activity, pin):
    if pin not in activity:
        raise Unreadable("no activity for macro pin %s" % pin)
    return activity[pin]


def macro_census(instance, cell, internal, switching, leakage, macros, ir_figures, activity, clock_rate):
    if cell not in macros:
        raise Unreadable("no Liberty for macro %s (%s)" % (instance, cell))
    if cell not in ir_figures:
        raise Unreadable("no [power] macro_mw figure for %s" % cell)
    pins = macros[cell]["pins"]
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    if not clocks:
        raise Unreadable("%s has no clock pin in %s" % (cell, macros[cell]["path"]))
    clocked = {}
    clock_watts = {}
    for name in clocks:
        if pins[name]["energy"] is None:
            raise Unreadable("%s clock pin %s has no internal energy in %s" % (cell, name, macros[cell]["path"]))
        rate, _ = rate_of(activity, "%s.%s" % (instance, name))
        clocked[name] = rate / clock_rate
        clock_watts[name] = rate * pins[name]["energy"]
    rest = internal - sum(clock_watts.values())
    if rest < -TOLERANCE * internal:
        raise Unreadable("clock pins of %s cost %.4f mW by the Liberty, more than its %.4f mW of internal power"
                         % (instance, 1e3 * sum(clock_watts.values()), 1e3 * internal))
    accessed = [rate_of(activity, "%s.%s" % (instance, name))[1] for name in ACCESS_PINS.get(cell, ())]
    scalar = sum(rate_of(activity, "%s.%s" % (instance, name))[0] * pin["energy"] for name, pin in pins.items()
                 if pin["input"] and not pin["clock"] and pin["width"] is None and pin["energy"] is not None)

    # The write data is priced apart because the power run may book nothing on bus pins (release 1.2's did not)
    bus = WRITE_DATA.get(cell)
    write_data = None
    if bus:
        if bus not in pins or pins[bus]["energy"] is None or not pins[bus]["width"]:
            raise Unreadable("%s has no write-data bus %s with an internal energy" % (cell, bus))
        toggles = sum(rate_of(activity, "%s.%s[%d]" % (instance, bus, bit))[0] for bit in range(pins[bus]["width"]))
        write_data = toggles * pins[bus]["energy"]
    return {"instance": instance, "cell": cell, "clock_watts": clock_watts, "clocked": clocked, "accessed": accessed,
            "other": rest + switching, "rest": rest, "switching": switching, "scalar": scalar, "leakage": leakage,
            "ir": ir_figures[cell] * 1e-3, "write_data": write_data}


def unit_of(instance):
    if "." not in instance:
        return "(synthesized logic, flattened)" if SYNTH_NAME.match(instance) else "(added by the layout)"
    first = instance.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "[*]", first)


def kind_of(instance, cell, clock_cells):
    if instance in clock_cells or cell.startswith("ICG"):
        return "clock tree"
    if REGISTER_CELL.match(cell):
        return "registers"
    if HOLD_NAME.match(instance):
        return "hold buffers"
    return "other logic"


def simple_table(header, rows):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                                 for column, (text, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("limits", help="limits file with [power] macro_mw")
    parser.add_argument("--name", help="name in the title (default: the report's name)")
    args = parser.parse_args()

    try:
        name, verdict, figures = read_figures(args.signoff)
        ir_figures = read_ir_figures(args.limits)
        macros = read_macros(args.signoff)
        instances = read_instances(args.signoff)
        activity = read_activity(args.signoff)
        clock_cells = read_clock_cells(args.signoff)

        clock_rate = activity["clk"][0]
        if clock_rate <= 0:
            raise Unreadable("clk has no toggles in the activity")

        census = []
        kinds = {}
        units = {}
        unit_counts = {}
        for instance, cell, internal, switching, leakage, total in instances:
            if cell in macros or cell in ir_figures:
                census.append(macro_census(instance, cell, internal, switching, leakage, macros, ir_figures,
                                           activity, clock_rate))
                continue
            kind = kind_of(instance, cell, clock_cells)
            kinds[kind] = kinds.get(kind, 0.0) + total
            unit = unit_of(instance)
            units[unit] = units.get(unit, 0.0) + total
            if unit.endswith("[*]"):
                unit_counts.setdefault(unit, set()).add(instance.split(".", 1)[0])
        if not census:
            raise Unreadable("no macro instances in instances.tsv")

        clock_rows = {}
        for macro in census:
            for pin, watts in macro["clock_watts"].items():
                key = (macro["cell"], pin)
                count, summed = clock_rows.get(key, (0, 0.0))
                clock_rows[key] = (count + 1, summed + watts)
        ir = sum(macro["ir"] for macro in census)
        other = sum(macro["other"] for macro in census)
        leakage = sum(macro["leakage"] for macro in census)
        macro_total = ir + sum(watts for _, watts in clock_rows.values()) + other + leakage
        cells_total = sum(kinds.values())
        total = macro_total + cells_total

        checks = [("power_mw", total), ("macro_power_mw", macro_total),
                  ("clock_power_mw", kinds.get("clock tree", 0.0)),
                  ("sequential_power_mw", kinds.get("registers", 0.0)),
                  ("combinational_power_mw", kinds.get("hold buffers", 0.0) + kinds.get("other logic", 0.0))]
        for figure, watts in checks:
            if abs(1e3 * watts - figures[figure]) > TOLERANCE * abs(figures[figure]) + 1e-9:
                raise Unreadable("the census gives %.3f mW where the report's %s is %.3f mW"
                                 % (1e3 * watts, figure, figures[figure]))
    except (OSError, Unreadable) as error:
        sys.exit("power_census: %s" % error)

    whole = 1e-3 * figures["power_mw"]
    mw = lambda watts: "%.3f" % (1e3 * watts)
    rows = [["Fixed IR figures (%d macros)" % len(census), mw(ir), percent(ir, whole)]]
    for (cell, pin), (count, watts) in sorted(clock_rows.items()):
        rows.append(["Clock pin ``%s`` of %d ``%s``" % (pin, count, cell), mw(watts), percent(watts, whole)])
    rows.append(["Macro data, address and enable pins", mw(other), percent(other, whole)])
    rows.append(["Macro leakage", mw(leakage), percent(leakage, whole)])
    for kind in ("clock tree", "registers", "hold buffers", "other logic"):
        watts = kinds.get(kind, 0.0)
        rows.append(["Standard cells, %s" % kind, mw(watts), percent(watts, whole)])
    rows.append(["Total", mw(total), percent(total, whole)])

    unit_rows = []
    for unit in sorted(units, key=lambda unit: (unit.startswith("("), unit)):
        label = unit if unit.startswith("(") else "``%s``" % unit
        if unit.endswith("[*]"):
            label += " (%d)" % len(unit_counts[unit])
        unit_rows.append([label, mw(units[unit]), percent(units[unit], whole)])
    unit_rows.append(["Standard cells", mw(cells_total), percent(cells_total, whole)])

    macro_rows = []
    for macro in census:
        clocked = ", ".join("%.1f" % (100.0 * share) for _, share in sorted(macro["clocked"].items()))
        accessed = ", ".join("%.1f" % (100.0 * duty) for duty in macro["accessed"])
        clock_watts = sum(macro["clock_watts"].values())
        macro_total_watts = clock_watts + macro["other"] + macro["leakage"] + macro["ir"]
        macro_rows.append(["``%s``" % macro["instance"], clocked, accessed or "-", mw(clock_watts), mw(macro["other"]),
                           mw(macro["leakage"]), mw(macro["ir"]), mw(macro_total_watts),
                           mw(macro["write_data"]) if macro["write_data"] is not None else "-"])

    pins = sorted({(macro["cell"], ", ".join(sorted(macro["clocked"])), ", ".join(ACCESS_PINS.get(macro["cell"], ())))
                   for macro in census})
    title = "Power census of %s" % (args.name or name)
    print(title)
    print("=" * len(title))
    print()
    print("Sign-off folder ``%s`` (verdict %s), %.3f mW on the busy window,"
          % (args.signoff, verdict, figures["power_mw"]))
    print("clock %.4f GHz from the activity of ``clk``." % (clock_rate / 2e9))
    print("Shares are of the report's ``power_mw``.")
    print()
    print(simple_table(["Item", "mW", "Share (%)"], rows))
    print()
    print("Standard cells by unit")
    print("----------------------")
    print()
    print(simple_table(["Unit", "mW", "Share (%)"], unit_rows))
    print()
    print("Macros")
    print("------")
    print()
    print("Clocked is the toggle rate of each clock pin over two edges a cycle.")
    print("Accessed is the duty of the enable pins.")
    for cell, clocks, enables in pins:
        print("For ``%s`` the clock pins are %s and the enable pins %s." % (cell, clocks, enables or "not known"))
    switching = sum(macro["switching"] for macro in census)
    scalar = sum(macro["scalar"] for macro in census)
    rest = sum(macro["rest"] for macro in census)
    print("Beyond the clock pins, the power run booked %s mW on the macros: %s mW of switching on their output nets,"
          % (mw(other), mw(switching)))
    print("%s mW of internal power, of which the toggles of the scalar input pins at their Liberty energy account for"
          % mw(rest))
    print("%s mW, and %s mW more, which is all that can be on the bus pins." % (mw(scalar), mw(rest - scalar)))
    print("The last column prices the write-data toggles at the Liberty energy instead. It is not in the total.")
    print()
    print(simple_table(["Macro", "Clocked (%)", "Accessed (%)", "Clock pins (mW)", "Other pins (mW)", "Leakage (mW)",
                        "IR figure (mW)", "Total (mW)", "Write data at Liberty (mW)"], macro_rows))


if __name__ == "__main__":
    main()
