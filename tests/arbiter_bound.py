"""Service bound of one bank's read arbiter, proved with SymbiYosys on tests/arbiter_bound.sv.

Each job names its expected verdict. The run fails when any job ends otherwise, so a job that errors
or runs out of time fails too.
"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

TESTS = pathlib.Path(__file__).resolve().parent
ROOT = TESTS.parent


def jobs():
    found = []

    # Two readers and no write: the read that lost wins when it comes back
    for track in range(8):
        for other in range(8):
            if other != track:
                found.append((f"pair_{track}_{other}", "PASS",
                              dict(TRACK=track, READERS=(1 << track) | (1 << other), WRITES=0, LOSSES=1), 0))

    # The same claim one loss tighter, a held write in the way, and a third reader
    found.append(("pair_no_loss", "FAIL", dict(TRACK=5, READERS=0x24, WRITES=0, LOSSES=0), 0))
    found.append(("pair_with_writes", "FAIL", dict(TRACK=5, READERS=0x24, WRITES=1, LOSSES=1), 0))
    # A third reader: a search for a read passed over by 40 grants, which the prover took too long to find
    found.append(("three_readers", "FAIL", dict(TRACK=5, READERS=0xA4, WRITES=0, LOSSES=63, PASSED=40), 90))
    return found


# depth 0 is a proof, any other depth a bounded search
def run(name, parameters, depth, rtl, mutant, folder):
    sources = [rtl / "mcr_round_robin.v", rtl / "mcr_bank_arbiter.v", TESTS / "arbiter_bound.sv"]
    settings = "\n".join(f"chparam -set {key} {value} arbiter_bound" for key, value in parameters.items())
    if mutant:
        settings += f"\nchparam -set MUTANT {mutant} mcr_bank_arbiter"
    options = f"mode bmc\ndepth {depth}" if depth else "mode prove"
    engine = "smtbmc yices" if depth else "abc pdr"
    script = f"""[options]
{options}

[engines]
{engine}

[script]
read -formal {' '.join(path.name for path in sources)}
{settings}
prep -top arbiter_bound

[files]
{chr(10).join(str(path) for path in sources)}
"""
    job = folder / f"{name}.sby"
    job.write_text(script)
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    for line in reversed(result.stdout.splitlines()):
        if "DONE (" in line:
            return line.split("DONE (")[1].split(",")[0]
    return "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--mutant", type=int, default=0, help="the MUTANT parameter of a copy from mutant_copy.py")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {name: (expected, pool.submit(run, name, parameters, depth, arguments.rtl.resolve(),
                                                  arguments.mutant, arguments.folder.resolve()))
                   for name, expected, parameters, depth in jobs()}
        for name, (expected, future) in futures.items():
            verdict = future.result()
            ok = verdict == expected
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} {name}: {verdict}, expected {expected}")
    print(f"{len(futures) - failed} as expected, {failed} not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
