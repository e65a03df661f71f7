# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128),
and sends a copy to each of up to eight branches named in the head flit,
each on its own credit-based 144-bit egress link. Configuration and counters
sit behind an AHB-Lite port on a second, asynchronous clock. The block is
one flat level, `mcr`, in ASAP7 at 1.0625 GHz, with 51,654 cells after
synthesis and 18 macros.

**The block is not signed off.** The last whole sign-off run (layout run 13)
passed 26 checks and failed two: static IR drop at the two east-corner
descriptor queues, and the mutant score (25 of 30 caught, 26 needed). Both
stand in `signoff/pending`, and the run records are in `runs/`.

![Routed layout of run 12](runs/run12_final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed, extracted | 941 ps | setup slack +3.6 ps | sign-off of layout run 13 |
| Hold, both modes, slow and fast corners | met | worst +8.8 ps (fast corner) | sign-off of layout run 13 |
| Core-clock insertion delay | at most 350 ps | 315.2 ps to the latest pin | own script on layout run 13 |
| Core-clock skew, flops and SRAM clock pins | at most 80 ps | 57.1 ps | own script on layout run 13 |
| Hold buffers | under 10% of cell area | 4.37% | own script on layout run 13 |
| SLVT share | at most 28% of cells | 3.31% | own script on layout run 13 |
| Static IR drop per rail | at most 3% | VDD 3.15%, VSS 5.06% (missed) | sign-off of layout run 13 |
| DRC, LVS, antennas | clean | clean | sign-off of layout run 13 |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | bench `latency` |
| Fanout-4 ingress rate, 1 to 8 flits | at least 950 per 1,000 cycles | 1,000 | bench `workload` |
| Fanout-4 ingress rate, one-flit packets | at least 950 per 1,000 cycles | 1,000 | bench `fanout4_single` |
| Outline | 3:2, 48% starting utilization | die 270.972 x 180.630 um (1.500), 48.1% | layout run 13 |
| Cells | about 50,000 | 51,636 at 10 banks (56,275 at 12) | layout run 13, `runs/bank_count.rst` |
| Idle power | at most 15% of full load | not yet measured | |
| Coverage | 90% of lines and branches | 100% and 97.6% | CI sign-off checks at commit a99f344 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (missed), 17 of 20 | CI sign-off checks at commit a99f344 |

The bench figures come from the testbench at commit 1a3f830, where all
twelve runs pass. The IR-drop figures rest on an assumed bump grid (a pad on
a 43.2 um grid per net), since the tile's bump map is not known yet, and on
the kit's abstract SRAM models; they are estimates.

## Using the repository

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's lock, design, bench, coverage and
mutant checks, the bank-map bench, the layout flow through detailed placement with its floorplan
and stage checks, the equivalence proof of the placed netlist against the
RTL, and the early sign-off of constraints and taps on the placed design.
`make` alone synthesizes, proves equivalence and runs the early sign-off.
`make signoff` builds from a clean checkout to GDS (about three minutes of
layout on eight cores), runs the whole sign-off command and the hand-off
figures (clock insertion and skew, hold-buffer and SLVT shares), outside CI.
`make scan-shift` and `make reset-x` flush every scan chain and check the
control outputs after a four-state reset on the placed netlist.
`make model` runs the protocol models (Debian package `rumur`), outside CI.

The project needs the installed sign-off command `signoff`: only its
`SIGNOFF PASS` signs the block off. It also needs the tools of the machine
image listed in `tools/README.rst`, which also says which tool runs each step.
Build products go to `build/`, which may be a link to a cache folder.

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
