# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128),
and sends a copy to each of up to eight branches named in the head flit,
each on its own credit-based 144-bit egress link. Configuration and counters
sit behind an AHB-Lite port on a second, asynchronous clock. The block is
one flat level, `mcr`, in ASAP7 at 1.0625 GHz. Synthesis gives 51,636
standard cells and 18 macros (10 banks, 8 descriptor queues), and the routed
netlist holds 63,002 standard cells, clock tree and repair buffers included
and taps, fill and decaps left out (both from the release run).

**Release 1.0** is commit 21c1849. Its release run, `make signoff
SIGNOFF_FLAGS=--release` and then `make views` in a fresh clone beside the
locked limits with an empty build folder, ended `SIGNOFF PASS` under the
release bars with the lock, the goals and the record judged. Every own check
and the view check passed (`runs/release-1.0.rst`), and `signoff/pending` is
empty, so the block is signed off. The figures below are that run's. The
RTL is frozen as of commit 76ccd62 (`runs/rtl_freeze.rst`): an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit. The SRAM views are abstract and typical-only, so the figures
that rest on them (SRAM paths, power, IR drop) are estimates.

**Open.** With three or more branches reading one bank, the bank arbiter
gives no bound on how long a read that lost may wait (interface
specification, Service under contention; `tb/README.rst`, Known weaknesses).
The bench has never seen a branch stall for 1,000 cycles, but the RTL
promises no bound there.

![Routed layout of release 1.0 (the layout of runs 15 and 16)](runs/run16_final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed, extracted | 941 ps | setup slack +36.5 ps | release run |
| Hold, both modes, slow and fast corners | met | worst +10.0 ps (fast corner) | release run |
| Core-clock insertion delay | at most 350 ps | 292.9 ps to the latest pin (194.7 ps at the fast corner) | own script, release run |
| Core-clock skew, flops and SRAM clock pins | at most 80 ps | 37.9 ps | own script, release run |
| Hold buffers | under 10% of cell area | 3.77% | own script, release run |
| SLVT share | at most 28% of cells | 3.77% | own script, release run |
| Standard-cell idle power | at most 15% of full load | 4.10% (1.083 of 26.422 mW, TT) | own script, release run |
| Static IR drop per rail | at most 3% | VDD 1.48%, VSS 2.04% | release run |
| DRC, LVS | clean | clean (the kit has no antenna rules) | release run |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | bench `latency`, release run |
| Fanout-4 ingress rate, 1 to 8 flits | at least 950 per 1,000 cycles | 1,000 | bench `workload`, release run |
| Fanout-4 ingress rate, one-flit packets | at least 950 per 1,000 cycles | 1,000 | bench `fanout4_single`, release run |
| Outline | 3:2, 48% starting utilization, die at most 49,100 um2 | die 270.972 x 180.630 um (1.500, 48,946 um2), core 266.652 x 176.310 um, 48.1% | release run |
| Cells | about 50,000 | 51,636 standard cells and 18 macros after synthesis | release run (bank count in `runs/bank_count.rst`) |
| Coverage | 90% of lines and branches | 100% and 97.6% | release run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | release run |

The IR-drop figure assumes the tile's bump plan of `doc/integration.rst`
(Power grid and IR drop): a 16 um pad on a 43.2 um lattice per net, feeding the M9 pins
under it. A sparser plan needs a new figure.

## Using the repository

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It checks that the tools are installed and runs `make ci`: the sign-off
command's lock, design, bench, coverage and mutant checks, the bank-map
bench, the layout flow through detailed placement with its floorplan and
stage checks, the equivalence proof of the placed netlist against the RTL,
and the early sign-off of constraints and taps on the placed design. It
took about 12 minutes. `make` alone synthesizes, proves equivalence and runs
the early sign-off.

The whole sign-off runs outside CI:

    make signoff                          # the sign-off command and every own check
    make signoff SIGNOFF_FLAGS=--release  # the same under the release bars
    make views                            # the hand-off views and their check, again

`make signoff` builds from a clean checkout to GDS (about eight minutes of
layout on eight cores), checks the IR feed points, runs the whole sign-off
command, writes and checks the hand-off views (GDS, LEF, Liberty and SPEF per
corner, netlist, and each mode's constraints resolved per corner;
`doc/integration.rst`, Hand-off views) and runs the own checks (clock
insertion and skew at both corners, hold-buffer and SLVT shares, floorplan
and scan targets, scan shift, four-state reset, idle power). It took 36
minutes for the release run. The sign-off command compares the locked limits when the
project's folder has them beside it, and `runs/signoff.csv` holds the
figures that each run is compared with (`SIGNOFF_FLAGS=--record` renews
them). The view check reads the sign-off report, so `make views` alone needs
a `make signoff` before it. The committed abstract and timing models in
`views/` must equal the ones the build writes; `make views-commit` refreshes
them after a change that moves them.

Other targets: `make scan-shift` and `make reset-x` flush every scan chain
and check the control outputs after a four-state reset on the placed
netlist. `make bench-mutant MUTANT=N`, `make bench-lockstep MUTANT=N` and
`make arbiter-bound` repeat the mutant cases and the arbiter proof of
`tb/README.rst`. `make model` runs the protocol models (Debian package
`rumur`).

The project needs the installed sign-off command `signoff`: only its
`SIGNOFF PASS` signs the block off. It also needs the tools of the machine
image listed in `tools/README.rst`, which also says which tool runs each
step, Verilator and OpenROAD, the ASAP7 platform under `FLOW_HOME`
(default `/opt/orfs/flow`) and a Python with the klayout module in
`PYTHON_EXE` (default `/opt/eda/bin/python3`). Build products go to `build/`,
which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file, file list `rtl/mcr.f` |
| `models/` | our own simulation models of the two macros and the clock gate cell |
| `tb/` | testbench, reference model and bank-map bench (`tb/README.rst`) |
| `model/` | protocol models in Murphi |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names a tool: synthesis script, make include, equivalence jobs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks (floorplan and scan targets) |
| `doc/` | specification, interface, protocol models, design review |
| `runs/` | run table, run records and layout pictures |
