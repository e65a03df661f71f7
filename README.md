# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128),
and sends a copy to each of up to eight branches named in the head flit,
each on its own credit-based 144-bit egress link. Configuration and counters
sit behind an AHB-Lite port on a second, asynchronous clock. The block is
one flat level, `mcr`, in ASAP7 at 1.0625 GHz, with 51,131 cells after
synthesis and 18 macros.

**The block is not signed off.** No whole sign-off run has passed yet; the
open items stand in `signoff/pending` and `tb/pending`.

![Placed layout of run 8](runs/run8_place_detail.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed, ideal clocks | 941 ps | WNS -3.5 ps, hold +9.4 ps | layout run 8 (commit aab668e) |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | bench `latency` |
| Fanout-4 ingress rate, 1 to 8 flits | at least 950 per 1,000 cycles | 1,000 | bench `workload` |
| Fanout-4 ingress rate, one-flit packets | at least 950 per 1,000 cycles | 1,000 | bench `fanout4_single` |
| Outline | 3:2, 48% starting utilization | die 270.972 x 180.630 um (1.500), 48.0% | layout run 8 |
| Cells | about 50,000 | 51,131 at 10 banks (56,275 at 12) | `runs/bank_count.rst` |
| SLVT share | at most 28% of cells | 2.5% after synthesis | synthesis at commit aab668e |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check | layout run 8 |
| Core-clock insertion and skew | at most 350 ps and 80 ps | not yet measured | |
| Hold buffers | under 10% of cell area | not yet measured | |
| Idle power | at most 15% of full load | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |

The figures name the run that made them. The bench figures come from the
testbench at the commit that added it; two of its twelve runs still fail on
the RTL (`tb/pending`).

## Using the repository

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the sign-off command's lock, design and bench checks, the
bank-map bench, the layout flow through detailed placement with its floorplan
and stage checks, the equivalence proof of the placed netlist against the
RTL, and the early sign-off of constraints and taps on the placed design.
`make` alone synthesizes, proves equivalence and runs the early sign-off.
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
