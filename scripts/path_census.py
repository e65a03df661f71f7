#!/usr/bin/env python3
"""Path classes of a census written by path_census.tcl: endpoints, worst and total negative slack per class, a
histogram of every endpoint's slack, and the admission loop's slack."""
import argparse
import collections
import re
import sys

# Named classes, first match wins: (name, what lies between, start pattern, end pattern)
CLASSES = [
    ("leaf_gate_enables", "enable of a macro clock pin's own gate: the bank's ram_enable, or a queue store's cover from registers",
     r"", r"^(bank_slice\[\*\]\.u_ram\.u_clock_gate|branch_slice\[\*\]\.u_queue_ram\.u_(write|read)_gate)\.u_icg$"),
    ("grant_to_branch_state", "bank grant, read_hit over 12 banks, retry and packet start, VC round-robin, credit and queue updates",
     r"^bank_slice\[\*\]\.u_arbiter\.grant(\[\*\])*$", r"^branch_slice\[\*\]\.u_branch\.(?!out_)"),
    ("grant_to_egress", "bank grant, read crossbar select and read_hit, egress register",
     r"^bank_slice\[\*\]\.u_arbiter\.grant(\[\*\])*$", r"^branch_slice\[\*\]\.u_branch\.out_"),
    ("sram_to_egress", "SRAM output, read crossbar, egress register",
     r"^bank_slice\[\*\]\.u_ram", r"^branch_slice\[\*\]\.u_branch\.out_"),
    ("release_to_admission", "reclaimer release ports, per-VC release count, reference count update",
     r"^u_reclaimer\.port_", r"^u_admission\.references"),
    ("head_to_admission", "ingress head, reference and slot counts of the admission",
     r"^u_ingress\.", r"^u_admission\."),
    ("admission_loop", "free-cell compare, credit round-robin, free count update",
     r"^u_admission\.", r"^u_admission\."),
    ("event_counters", "32-bit event counter increment",
     r"^u_config\.u_core_registers\.g_counter\[\*\]\.count(\[\*\])*$", r"^u_config\.u_core_registers\.g_counter"),
    ("request_to_arbiter", "branch read request, read round-robin, row compare, grant",
     r"^branch_slice\[\*\]\.u_branch\.current_", r"^bank_slice\[\*\]\.u_arbiter"),
    ("request_to_bank", "branch read request, read round-robin, bank address",
     r"^branch_slice\[\*\]\.u_branch\.current_", r"^bank_slice\[\*\]\.u_ram"),
    ("grant_to_clock_gates", "bank grant, clock enables of the branch gates",
     r"^bank_slice\[\*\]\.u_arbiter\.grant(\[\*\])*$", r"^clockgate"),
    ("grant_to_queue_store", "bank grant, read_hit, descriptor store write enable",
     r"^bank_slice\[\*\]\.u_arbiter\.grant(\[\*\])*$", r"^branch_slice\[\*\]\.u_queue_ram"),
    ("arbiter_group", "lost-read group, read round-robin, row compare, grant",
     r"^bank_slice\[\*\]\.u_arbiter\.", r"^bank_slice\[\*\]\.u_arbiter\."),
    ("branch_queue", "descriptor queue front, packet start and store read order",
     r"^branch_slice\[\*\]\.u_branch\.", r"^branch_slice\[\*\]\.u_branch\."),
    ("reclaimer_counts", "release ports, per-cell reference count planes, freed cells",
     r"^u_reclaimer\.", r"^u_reclaimer\."),
    ("free_map", "free map search and entry",
     r"^u_free_map\.", r"^u_free_map\."),
    ("ingress_write", "ingress flit, write bank and row",
     r"^u_ingress\.", r"^u_ingress\."),
]


def register_of(pin):
    """Instance of a pin without bit indices and the synthesized cell suffix, and its unit"""
    name = re.sub(r"/[A-Za-z0-9_]+$", "", pin)
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit_of(register):
    parts = register.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "top"


# Classes listed whatever their slack, and the one that --far-bank adds for the write bus into that bank's data pins
ALWAYS = {"leaf_gate_enables", "write_bus_far_bank"}


def classify(start, end, end_pin, far_bank):
    if far_bank is not None and re.match(rf"^bank_slice\[{far_bank}\]\.u_ram\.u_macro/wd_in\[", end_pin.replace("\\", "")):
        return "write_bus_far_bank", f"write bus, bank {far_bank}'s write select, its data pins"
    for name, between, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name, between
    return f"{unit_of(start)} to {unit_of(end)}", "unnamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--bin-ps", type=float, default=25.0)
    parser.add_argument("--near-percent", type=float, default=5.0, help="also count endpoints within this share of the period")
    parser.add_argument("--far-bank", type=int, help="list the write bus into this bank's data pins as a class of its own")
    parser.add_argument("--worst", help="file to write each class's worst path into, one 'class end clock start' a line")
    args = parser.parse_args()

    endpoints = []
    loop = None
    with open(args.census) as census:
        for number, line in enumerate(census, 1):
            line = line.rstrip("\n")
            if line.startswith("# admission_loop"):
                fields = line.split("\t")
                loop = (float(fields[1]), fields[2], fields[3])
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"{args.census}:{number}: {len(fields)} fields, not 6")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{args.census}:{number}: slack '{fields[0]}' is no number")
            endpoints.append((slack, fields[1], fields[2], fields[3], int(fields[4])))
    if not endpoints:
        sys.exit(f"{args.census}: no endpoint")
    if loop is None:
        sys.exit(f"{args.census}: no admission loop line")

    near = args.period_ps * args.near_percent / 100.0
    classes = collections.defaultdict(list)
    between = {}
    for slack, clock, start, end, stages in endpoints:
        name, what = classify(register_of(start), register_of(end), end, args.far_bank)
        if slack >= near and name not in ALWAYS:
            continue
        classes[name].append((slack, start, end, stages, clock))
        between[name] = what

    failing = [e for e in endpoints if e[0] < 0]
    print(f"census: {len(endpoints)} endpoints timed, {len(failing)} failing, worst {min(e[0] for e in endpoints):.1f} ps, "
          f"total negative slack {sum(e[0] for e in failing):.1f} ps, against {args.period_ps:.0f} ps")
    print()
    print(f"classes of the endpoints below +{near:.1f} ps ({args.near_percent:g}% of the period), and of every endpoint "
          f"in {', '.join(sorted(ALWAYS))}, worst first")
    print(f"{'class':34s} {'failing':>7s} {'near':>5s} {'worst':>8s} {'TNS':>9s} {'stages':>6s}  worst path")
    for name, items in sorted(classes.items(), key=lambda item: min(s for s, *_ in item[1])):
        worst = min(items)
        negative = [s for s, *_ in items if s < 0]
        print(f"{name:34s} {len(negative):7d} {len(items) - len(negative):5d} {worst[0]:8.1f} {sum(negative):9.1f} "
              f"{worst[3]:6d}  {worst[1]} -> {worst[2]}")
    if args.worst:
        with open(args.worst, "w") as worst_file:
            for name, items in sorted(classes.items(), key=lambda item: min(s for s, *_ in item[1])):
                worst_file.write(f"{name.replace(' ', '_')}\t{min(items)[2]}\t{min(items)[4]}\t{min(items)[1]}\n")
    print()
    for name in sorted(classes):
        print(f"  {name}: {between[name]}")
    print()
    print(f"admission loop: worst slack {loop[0]:.1f} ps, {loop[1]} -> {loop[2]}")
    print()
    print(f"histogram of endpoint slack, {args.bin_ps:g} ps bins")
    bins = collections.Counter()
    top = 10 * args.bin_ps
    for slack, *_ in endpoints:
        low = args.bin_ps * (slack // args.bin_ps)
        bins[min(low, top)] += 1
    for low in sorted(bins):
        label = f">= {low:.0f}" if low >= top else f"{low:.0f} to {low + args.bin_ps:.0f}"
        print(f"{label:>14s} {bins[low]:6d} {'#' * max(1, round(60 * bins[low] / len(endpoints))) if bins[low] else ''}")


if __name__ == "__main__":
    main()
