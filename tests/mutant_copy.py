"""Copy of rtl/ with one of the surviving mutants of the sign-off draw applied, for the testbench.

The mutants of the release 1.1 bank arbiter apply to the patched copy that make eco-src writes, named
with --rtl. Each changes one line of the arbiter in every bank, and mutant 100 of release 1.2's draw
applies to that copy too, in one counter only. The mutants named 1200-N are survivors
of the 1.2 GHz grade's draw and apply to --rtl grade/rtl, each in the one instance that the draw named.
Those named lp-N are survivors of mcr-lp's draw and apply to --rtl build/lp/src/rtl in the same way.
Those named 48k-N are survivors of the 48 KB derivative's draw, the same changes as lp-19 and lp-29, and
apply to --rtl build/d48k/src/rtl; its survivors 93, 94 and 100 are the changes of those names above.

With --lockstep the copy is built twice, unchanged and mutated, under module names of their own, and
a wrapper named mcr runs both on the same inputs. The bench sees the unchanged outputs, and the
wrapper prints a BENCH FAIL line at the first falling clock edge where any output of the two differs.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def edit(files, name, old, new):
    text = files[name]
    if text.count(old) != 1:
        sys.exit(f"mutant_copy: expected one '{old.strip()}' in {name}, found {text.count(old)}")
    files[name] = text.replace(old, new)


def round_robin_parameter(files):
    edit(files, "mcr_round_robin.v", "  parameter WIDTH = 4\n", "  parameter WIDTH = 4,\n  parameter MUTANT = 0\n")


# Each mutant touches one instance, so its module takes a parameter that only that instance sets
def mutant_4(files):
    round_robin_parameter(files)
    edit(files, "mcr_round_robin.v",
         "assign favour_any_first = favour & (~favour + ",
         "assign favour_any_first = favour & ((~favour ^ ((MUTANT == 4) ? (1 << 5) : 0)) + ")
    edit(files, "mcr_bank_arbiter.v", "module mcr_bank_arbiter (", "module mcr_bank_arbiter #(\n  parameter MUTANT = 0\n) (")
    edit(files, "mcr_bank_arbiter.v", "    .WIDTH (8)\n  ) u_read_order", "    .WIDTH (8),\n    .MUTANT (MUTANT)\n  ) u_read_order")
    edit(files, "mcr.v", "      mcr_bank_arbiter u_arbiter (", "      mcr_bank_arbiter #(\n        .MUTANT ((bank == 0) ? 4 : 0)\n      ) u_arbiter (")


def mutant_25(files):
    round_robin_parameter(files)
    edit(files, "mcr_round_robin.v",
         "assign masked = request & above;",
         "assign masked = request & (above ^ ((MUTANT == 25) ? 1 : 0));")
    branch_parameter(files, 25)
    edit(files, "mcr_branch.v",
         "    .WIDTH (4)\n  ) u_read_order",
         "    .WIDTH (4),\n    .MUTANT (MUTANT)\n  ) u_read_order")


def branch_parameter(files, number, branch=5):
    edit(files, "mcr_branch.v", "  parameter BANKS = 12\n", "  parameter BANKS = 12,\n  parameter MUTANT = 0\n")
    edit(files, "mcr.v", "      mcr_branch #(\n", f"      mcr_branch #(\n        .MUTANT ((branch == {branch}) ? {number} : 0),\n")


def track_reset(value):
    def apply(files):
        branch_parameter(files, 93)
        edit(files, "mcr_branch.v", "        track_cell[vc] <= 9'd0;", f"        track_cell[vc] <= (MUTANT == 93) ? {value} : 9'd0;")
    return apply


def mutant_94(files):
    edit(files, "mcr_reclaimer.v",
         "        if (row_change[k]) begin\n"
         "          plane_0 <= next_0[k*BANKS +: BANKS];\n"
         "          plane_1 <= next_1[k*BANKS +: BANKS];\n",
         "        if (row_change[k] || k == 12)\n"
         "          plane_1 <= next_1[k*BANKS +: BANKS];\n"
         "        if (row_change[k]) begin\n"
         "          plane_0 <= next_0[k*BANKS +: BANKS];\n")


# Release 1.1 arbiter
def arbiter_line(old, new):
    return lambda files: edit(files, "mcr_bank_arbiter.v", old, new)


GROUP_UPDATE = "      due <= (|kept) ? kept : lost;\n"
GROUP_SELECT = "assign candidates = (|due) ? (read_request & due) : read_request;"


# Bank 1's due bit of branch 0 inverted wherever it is read
def due_flip(files):
    edit(files, "mcr_bank_arbiter.v", "module mcr_bank_arbiter (", "module mcr_bank_arbiter #(\n  parameter MUTANT = 0\n) (")
    edit(files, "mcr_bank_arbiter.v", "  wire [7:0] candidates;\n",
         "  wire [7:0] candidates;\n  wire [7:0] due_seen = due ^ ((MUTANT == 1) ? 8'h01 : 8'h00);\n")
    edit(files, "mcr_bank_arbiter.v", GROUP_SELECT,
         "assign candidates = (|due_seen) ? (read_request & due_seen) : read_request;")
    edit(files, "mcr_bank_arbiter.v", "      due_before <= due;\n", "      due_before <= due_seen;\n")
    edit(files, "mcr.v", "      mcr_bank_arbiter u_arbiter (",
         "      mcr_bank_arbiter #(\n        .MUTANT ((bank == 1) ? 1 : 0)\n      ) u_arbiter (")


# Survivors of the 1.2 GHz grade's draw, on a copy of grade/rtl (--rtl grade/rtl)
def front_next_parameter(files, number, branch, vc):
    branch_parameter(files, number, branch)
    edit(files, "mcr_front_next.v", "  parameter WIDTH = 20\n", "  parameter WIDTH = 20,\n  parameter MUTANT = 0\n")
    edit(files, "mcr_branch.v", "        .WIDTH (WIDTH)\n      ) u_leave (",
         f"        .WIDTH (WIDTH),\n        .MUTANT ((MUTANT == {number} && v == {vc}) ? {number} : 0)\n      ) u_leave (")


def grade_3(files):
    front_next_parameter(files, 3, branch=3, vc=2)
    edit(files, "mcr_front_next.v", "assign absorb_second = absorb_first & ~odd & cache_high & (kept == 2'd0);",
         "assign absorb_second = ((MUTANT == 3) ? 1'b0 : (absorb_first & ~odd & cache_high)) & (kept == 2'd0);")


def grade_30(files):
    front_next_parameter(files, 30, branch=1, vc=1)
    edit(files, "mcr_front_next.v", "assign next_next = (kept == 2'd2) ? next_desc",
         "assign next_next = ((MUTANT == 30) ? 1'b0 : (kept == 2'd2)) ? next_desc")


def grade_20(files):
    edit(files, "mcr_desc_ram.v", "module mcr_desc_ram (", "module mcr_desc_ram #(\n  parameter MUTANT = 0\n) (")
    edit(files, "mcr_desc_ram.v", "    .wen_in    (write),", "    .wen_in    ((MUTANT == 20) ? 1'b1 : write),")
    edit(files, "mcr.v", "      mcr_desc_ram u_queue_ram (", "      mcr_desc_ram #(\n        .MUTANT ((branch == 2) ? 20 : 0)\n      ) u_queue_ram (")


def grade_28(files):
    branch_parameter(files, 28, branch=4)
    edit(files, "mcr_branch.v", "assign queue_write = |store;", "assign queue_write = |(store | ((MUTANT == 28) ? 4'b0010 : 4'b0000));")


def grade_94(files):
    branch_parameter(files, 94, branch=5)
    edit(files, "mcr_branch.v", "        track_cell[vc] <= 9'd0;", "        track_cell[vc] <= (MUTANT == 94) ? 9'h1ff : 9'd0;")


# Release 1.2's draw, on a copy of build/eco/src/rtl: bit 21 of EG_FLITS0's increment held at 0
def mutant_100(files):
    edit(files, "mcr_core_registers.v", "          count <= count + 32'd1;",
         "          count <= (count + 32'd1) & ((k == 3) ? ~(32'd1 << 21) : ~32'd0);")


# Survivors of mcr-lp's draw, on a copy of the version's RTL (--rtl build/lp/src/rtl), each in the instance the draw named
def lp_11(files):
    edit(files, "mcr.v",
         "        .enable      (bank_enable | core_reset),\n        .test_enable (scan_mode),",
         "        .enable      (bank_enable | core_reset),\n        .test_enable ((bank == 2) ? 1'b1 : scan_mode),")


def lp_19(files):
    edit(files, "mcr_desc_ram.v", "module mcr_desc_ram (", "module mcr_desc_ram #(\n  parameter MUTANT = 0\n) (")
    edit(files, "mcr_desc_ram.v", "    .wen_in    (write),", "    .wen_in    ((MUTANT == 19) ? 1'b1 : write),")
    edit(files, "mcr.v", "      mcr_desc_ram u_queue_ram (", "      mcr_desc_ram #(\n        .MUTANT ((branch == 2) ? 19 : 0)\n      ) u_queue_ram (")


def lp_29(files):
    branch_parameter(files, 29, branch=4)
    edit(files, "mcr_branch.v", "assign queue_write = |store;", "assign queue_write = |(store | ((MUTANT == 29) ? 4'b0010 : 4'b0000));")


def lp_102(files):
    branch_parameter(files, 102, branch=1)
    edit(files, "mcr_branch.v",
         "assign queue_write_clock_enable = arrival_valid & (holds_words[arrival_vc] | front_count[arrival_vc][1]);",
         "assign queue_write_clock_enable = arrival_valid & ((MUTANT == 102) | holds_words[arrival_vc] | front_count[arrival_vc][1]);")


# The RTL as it was before the two port mends, on a copy of any product's RTL, for the directed cases that must fail
# there: a head counted a credit from the edge that registered it, and a VC's store read waited until its cached
# halves had gone
def before_credit_edge(files):
    edit(files, "mcr_admission.v",
         "      // A credit counts for a head only once its pulse is on in_credit, since the upstream samples it an edge\n"
         "      // after the credit register loads and outstanding counts it\n"
         "      assign credit_available[v] = (outstanding[v] != {3'b0, credit[v]});\n",
         "      assign credit_available[v] = (outstanding[v] != 4'd0);\n")


STORE_READ_MENDED = (
    "      // Halves of the last word read that this edge takes whether the VC starts or not: one while the front\n"
    "      // holds one descriptor or none, two while it is empty\n"
    "      wire own_cache = (cache_vc == v) & (|cache_half);\n"
    "      wire one_half = cache_half[0] ^ cache_half[1];\n"
    "\n"
    "      assign clears[v] = own_cache & ((front_count[v] == 2'd0) | ((front_count[v] == 2'd1) & one_half));\n"
    "      assign read_next[v] = read_pointer[v] + (own_cache ? {3'b0, ~one_half, one_half} : 5'd0);\n"
    "\n"
    "      // Read the store ahead while the front has room, or while its head can start now. A VC whose cached\n"
    "      // halves all go at this edge reads the slot after them at the same edge, so that a word that brings\n"
    "      // a single descriptor, after a read that came before its second slot was written, costs no start.\n"
    "      assign want[v] = (write_pointer[v] != read_next[v])\n"
    "                     & (~own_cache | clears[v])\n"
    "                     & ((front_count[v] != 2'd2) | eligible[v]);\n")

STORE_READ_BEFORE = (
    "      // Read the store ahead while the front has room, or while its head can start now\n"
    "      assign want[v] = (write_pointer[v] != read_pointer[v])\n"
    "                     & ~((cache_vc == v) & (|cache_half))\n"
    "                     & ((front_count[v] != 2'd2) | eligible[v]);\n")


GRADE_STORE_READ_MENDED = (
    "      // Halves of the last word read that this edge takes whether the VC starts or not: one while the front\n"
    "      // holds one descriptor or none, two while it is empty\n"
    "      wire own_cache = (cache_vc == v) & (|cache_half);\n"
    "      wire one_half = cache_half[0] ^ cache_half[1];\n"
    "\n"
    "      assign clears[v] = own_cache & ((front_count[v] == 2'd0) | ((front_count[v] == 2'd1) & one_half));\n"
    "      assign read_next[v] = read_pointer[v] + (own_cache ? {3'b0, ~one_half, one_half} : 5'd0);\n"
    "\n"
    "      // Slots written behind the read's start, counted per VC ahead of the read order so that the order only\n"
    "      // selects\n"
    "      wire [4:0] behind = write_pointer[v] - read_next[v];\n"
    "\n"
    "      assign read_both[v] = (behind > 5'd1);\n"
    "\n"
    "      // Read the store ahead while the front has room, or while its head can start now. A VC whose cached\n"
    "      // halves all go at this edge reads the slot after them at the same edge, so that a word that brings\n"
    "      // a single descriptor, after a read that came before its second slot was written, costs no start.\n"
    "      assign want[v] = (behind != 5'd0)\n"
    "                     & (~own_cache | clears[v])\n"
    "                     & ((front_count[v] != 2'd2) | eligible[v]);\n")


def before_store_halves(files):
    if "read_both" in files["mcr_branch.v"]:
        before_store_halves_grade(files)
        return
    edit(files, "mcr_branch.v", "  wire [3:0]       clears;\n  wire [4:0]       read_next [0:3];\n", "")
    edit(files, "mcr_branch.v", STORE_READ_MENDED, STORE_READ_BEFORE)
    for k in range(4):
        edit(files, "mcr_branch.v", f"{{5{{read_pick[{k}]}}}} & read_next[{k}])", f"{{5{{read_pick[{k}]}}}} & read_pointer[{k}])")
    if "queue_read_clock_enable" in files["mcr_branch.v"]:
        edit(files, "mcr_branch.v", "& (~((cache_vc == v) & (|cache_half)) | clears[v])", "& ~((cache_vc == v) & (|cache_half))")


# The grade counts the slots behind each VC's read ahead of the read order
def before_store_halves_grade(files):
    edit(files, "mcr_branch.v", "  wire [3:0]       clears;\n  wire [4:0]       read_next [0:3];\n  wire [3:0]       read_both;\n", "")
    edit(files, "mcr_branch.v", GRADE_STORE_READ_MENDED, STORE_READ_BEFORE)
    edit(files, "mcr_branch.v", "  wire [3:0] read_from;\n", "  wire [4:0] read_from;\n  wire [4:0] read_stored;\n")
    for k in range(4):
        edit(files, "mcr_branch.v", f"{{4{{read_pick[{k}]}}}} & read_next[{k}][3:0])", f"{{5{{read_pick[{k}]}}}} & read_pointer[{k}])")
    edit(files, "mcr_branch.v", "                   | ({5{read_pick[3]}} & read_pointer[3]);\n",
         "                   | ({5{read_pick[3]}} & read_pointer[3]);\n"
         "  assign read_stored = (({5{read_pick[0]}} & write_pointer[0])\n"
         "                     | ({5{read_pick[1]}} & write_pointer[1])\n"
         "                     | ({5{read_pick[2]}} & write_pointer[2])\n"
         "                     | ({5{read_pick[3]}} & write_pointer[3])) - read_from;\n")
    edit(files, "mcr_branch.v", "cache_half <= {read_from[0] | (|(read_pick & read_both)), ~read_from[0]};",
         "cache_half <= {read_from[0] | (read_stored > 5'd1), ~read_from[0]};")


MUTANTS = {
    "none": lambda files: None,
    "4": mutant_4,
    "25": mutant_25,
    "93": track_reset("9'h1ff"),
    "93-one": track_reset("9'd1"),
    "94": mutant_94,
    "100": mutant_100,
    "group-priority": arbiter_line(GROUP_SELECT, "assign candidates = read_request;"),
    "rejoin": arbiter_line(GROUP_UPDATE, "      due <= lost;\n"),
    "never-shrink": arbiter_line(GROUP_UPDATE, "      due <= (|kept) ? due_before : lost;\n"),
    "due-stuck": arbiter_line(GROUP_UPDATE, "      due <= due;\n"),
    "due-five": arbiter_line(GROUP_UPDATE, "      due <= ((|kept) ? kept : lost) & 8'hdf;\n"),
    "due-flip": due_flip,
    "refused-granted": arbiter_line("assign lost = asked & ~grant;", "assign lost = asked;"),
    "1200-3": grade_3,
    "1200-20": grade_20,
    "1200-28": grade_28,
    "1200-30": grade_30,
    "1200-94": grade_94,
    "1200-97": mutant_94,
    "lp-11": lp_11,
    "lp-19": lp_19,
    "lp-29": lp_29,
    "lp-102": lp_102,
    "48k-19": lp_19,
    "48k-29": lp_29,
    "before-credit-edge": before_credit_edge,
    "before-store-halves": before_store_halves,
}


# The file list names files from the project's root; they are read from the given folder
def read_rtl(folder):
    names = [line.split("#")[0].split("//")[0].strip() for line in (folder / "mcr.f").read_text().splitlines()]
    return {pathlib.Path(name).name: (folder / pathlib.Path(name).name).read_text() for name in names if name}


def rename(files, prefix):
    modules = set()
    for text in files.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    return {prefix + name: pattern.sub(lambda match: prefix + match.group(1), text) for name, text in files.items()}


def write(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, text in files.items():
        (folder / name).write_text(text)
        paths.append(str((folder / name).resolve()))
    return paths


def ports(top):
    found = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*(\w+),?\s*$", top, re.M)
    if len(found) < 10:
        sys.exit("mutant_copy: could not read the ports of mcr")
    return found


def lockstep_wrapper(top):
    found = ports(top)
    banks = re.search(r"^\s*parameter\s+BANKS\s*=\s*(\d+)", top, re.M)
    if banks is None:
        sys.exit("mutant_copy: could not read the bank count of mcr")
    lines = ["// Both copies of mcr on the same inputs; the bench sees the unchanged one", "module mcr #(",
             f"  parameter BANKS = {banks.group(1)}", ") ("]
    lines += [f"  {direction} {width or ''} {name}{',' if n + 1 < len(found) else ''}"
              for n, (direction, width, name) in enumerate(found)]
    lines += [");", ""]
    outputs = [(width, name) for direction, width, name in found if direction == "output"]
    for width, name in outputs:
        lines.append(f"  wire {width or ''} mutant_{name};")
    lines.append("")
    for prefix, rename_out in (("original_", False), ("mutant_", True)):
        lines.append(f"  {'mcrm_mcr' if rename_out else 'mcro_mcr'} #(.BANKS (BANKS)) u_{prefix.rstrip('_')} (")
        connections = []
        for direction, width, name in found:
            signal = f"mutant_{name}" if (rename_out and direction == "output") else name
            connections.append(f"    .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    compare = " || ".join(f"({name} !== mutant_{name})" for _, name in outputs)
    listing = ", ".join(f"{name} %h/%h" for _, name in outputs if not name.endswith("_data"))
    values = ", ".join(f"{name}, mutant_{name}" for _, name in outputs if not name.endswith("_data"))
    lines += [
        "  int differences = 0;",
        "",
        "  // Registered outputs are stable at the falling edges of both clocks",
        "  always @(negedge clk or negedge hclk)",
        f"    if ({compare}) begin",
        "      differences++;",
        "      if (differences <= 3)",
        f'        $display("BENCH FAIL at %0.3f ns: mutant outputs differ: {listing}", $realtime, {values});',
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--lockstep", action="store_true")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL and its mcr.f")
    arguments = parser.parse_args()

    original = read_rtl(arguments.rtl)
    mutated = dict(original)
    MUTANTS[arguments.mutant](mutated)

    if arguments.lockstep:
        paths = write(arguments.folder / "original", rename(original, "mcro_"))
        paths += write(arguments.folder / "mutant", rename(mutated, "mcrm_"))
        paths += write(arguments.folder, {"mcr_lockstep.v": lockstep_wrapper(original["mcr.v"])})
    else:
        paths = write(arguments.folder / "rtl", mutated)
    (arguments.folder / "mcr.f").write_text("\n".join(paths) + "\n")


if __name__ == "__main__":
    main()
