"""Service bound of one bank's read arbiter, proved with SymbiYosys on tests/arbiter_bound.sv.

Each job names its expected verdict. The run fails when any job ends otherwise, so a job that errors,
ends undecided or runs out of time fails too, and so does a failure without a trace of the bound.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

TESTS = pathlib.Path(__file__).resolve().parent
ROOT = TESTS.parent

BOUND = dict(READERS=8, WRITES=1, RETURNS=14, CYCLES=28)
SOURCES = {
    "arbiter_bound": ["mcr_round_robin.v", "mcr_bank_arbiter.v"],
    "branch_protocol": ["mcr_round_robin.v", "mcr_flit_address.v", "mcr_branch.v"],
}
CHECKS = {"returns_bound", "passes_bound", "cycles_bound", "protocol"}

# Edits of the RTL, each of which must be found exactly once
MUTATIONS = {
    "no_exclusion": ("mcr_bank_arbiter.v", "due <= (|kept) ? kept : lost;", "due <= lost;"),
    "no_priority": ("mcr_bank_arbiter.v", "assign candidates = (|due) ? (read_request & due) : read_request;",
                    "assign candidates = read_request;"),
    "no_retry": ("mcr_branch.v", "assign retry = previous_live & ~read_hit;", "assign retry = 1'b0;"),
}


def job(name, expected, top="arbiter_bound", rtl="patched", mutation=None, **changes):
    parameters = {**BOUND, **changes} if top == "arbiter_bound" else {}
    return dict(name=name, expected=expected, top=top, rtl=rtl, mutation=mutation, parameters=parameters)


def jobs(group):
    if group == "bound":
        return [
            # Any readers, held and new writes
            job("bound", "PASS"),
            job("bound_13_returns", "FAIL", RETURNS=13, CYCLES=0),
            job("bound_26_cycles", "FAIL", RETURNS=0, CYCLES=26),

            # No writes
            job("no_writes", "PASS", WRITES=0, RETURNS=13, CYCLES=26),
            job("no_writes_12_returns", "FAIL", WRITES=0, RETURNS=12, CYCLES=0),

            # Two readers: the read that lost wins when it comes back, unless a held write was in the way
            job("pair", "PASS", READERS=2, WRITES=0, RETURNS=1, CYCLES=2),
            job("pair_with_writes", "PASS", READERS=2, RETURNS=2, CYCLES=4),
            job("pair_with_writes_1_return", "FAIL", READERS=2, RETURNS=1, CYCLES=0),

            # The assumption, on the branch
            job("branch_protocol", "PASS", top="branch_protocol"),
        ]
    return [
        job("release_1_0", "FAIL", rtl="release"),
        job("no_exclusion", "FAIL", mutation="no_exclusion"),
        job("no_priority", "FAIL", mutation="no_priority"),
        job("branch_no_retry", "FAIL", top="branch_protocol", mutation="no_retry"),
    ]


# Pairs of the name that the job reads and the file it comes from
def sources(entry, arguments, folder):
    rtl = arguments.release_rtl if entry["rtl"] == "release" else arguments.rtl
    names = list(SOURCES[entry["top"]])
    # The 1.2 GHz grade's branch takes its queue front from a module of its own
    if entry["top"] == "branch_protocol" and (rtl / "mcr_front_next.v").exists():
        names.insert(names.index("mcr_branch.v"), "mcr_front_next.v")
    found = [(name, rtl / name) for name in names]
    if entry["mutation"]:
        target, old, new = MUTATIONS[entry["mutation"]]
        text = (rtl / target).read_text()
        if text.count(old) != 1:
            raise ValueError(f"expected one '{old}' in {rtl / target}, found {text.count(old)}")
        mutated = folder / f"{entry['name']}.{target}"
        mutated.write_text(text.replace(old, new))
        found = [(name, mutated if name == target else path) for name, path in found]
    return found + [("arbiter_bound.sv", TESTS / "arbiter_bound.sv")]


# A bound that should hold is proved by induction over the lemmas, which name registers of the
# patched arbiter. A bound that should fail is searched for without them, to the depth below.
def script(entry, files, mutant):
    proving = entry["expected"] == "PASS"
    top = entry["top"]
    lines = [
        "[options]",
        "mode prove",
        f"depth {6 if proving else 40}",
        "timeout 300",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read -formal {' '.join(name for name, _ in files)}",
    ]
    if top == "arbiter_bound":
        parameters = dict(entry["parameters"], LEMMAS=int(proving))
        lines.append(f"chparam {' '.join(f'-set {key} {value}' for key, value in parameters.items())} arbiter_bound")
        if mutant:
            lines.append(f"chparam -set MUTANT {mutant} mcr_bank_arbiter")
    lines += [f"hierarchy -top {top}", "proc", "flatten"]
    if proving and top == "arbiter_bound":
        lines += ["cd arbiter_bound", "connect -set group_due u_arbiter.due",
                  "connect -set group_before u_arbiter.due_before", "cd .."]
    lines += [f"prep -top {top}", "", "[files]"]
    lines += [f"{name} {path}" for name, path in files]
    return "\n".join(lines) + "\n"


def run(entry, arguments, folder):
    name = entry["name"]
    started = time.monotonic()
    try:
        files = sources(entry, arguments, folder)
    except (OSError, ValueError) as error:
        return "ERROR", str(error), 0.0
    (folder / f"{name}.sby").write_text(script(entry, files, arguments.mutant))
    with open(folder / f"{name}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=400)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", "", time.monotonic() - started
    seconds = time.monotonic() - started
    text = (folder / f"{name}.log").read_text()
    done = re.search(r"DONE \((\w+)", text)
    verdict = done.group(1) if done else "ERROR"

    # A pass must be a proof and a failure must trace the bound itself
    if verdict == "PASS" and "successful proof by k-induction" not in text:
        return "UNPROVED", "", seconds
    if verdict == "FAIL":
        failed = sorted(set(re.findall(r"failed assertion \w+\.(\w+) at .* step (\d+)", text)))
        failed = [(label, step) for label, step in failed if label in CHECKS]
        trace = re.search(r"counterexample trace \[basecase\]: (\S+)", text)
        if not failed or not trace or not (folder / trace.group(1)).is_file():
            return "FAIL_WITHOUT_TRACE", "", seconds
        labels = ", ".join(label for label, _ in failed)
        steps = "/".join(sorted({step for _, step in failed}))
        return verdict, f"{labels} at step {steps}, {os.path.relpath(folder / trace.group(1))}", seconds
    return verdict, "", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--group", choices=["bound", "fails"], default="bound",
                        help="the bound and its tightness on the patched arbiter, or its failure on "
                             "release 1.0 and on mutated copies")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "build/eco/src/rtl")
    parser.add_argument("--release-rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--mutant", type=int, default=0, help="the MUTANT parameter of a copy from mutant_copy.py")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    arguments.folder = arguments.folder.absolute()
    arguments.rtl = arguments.rtl.resolve()
    arguments.release_rtl = arguments.release_rtl.resolve()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    failed = 0
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        entries = jobs(arguments.group)
        futures = [(entry, pool.submit(run, entry, arguments, arguments.folder)) for entry in entries]
        for entry, future in futures:
            verdict, detail, seconds = future.result()
            ok = verdict == entry["expected"]
            failed += not ok
            detail = f" ({detail})" if detail else ""
            print(f"{'ok  ' if ok else 'BAD '} {entry['name']}: {verdict}{detail}, expected {entry['expected']}, "
                  f"{seconds:.0f} s")
    print(f"{len(futures) - failed} as expected, {failed} not, {time.monotonic() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
