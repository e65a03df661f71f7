# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128),
and sends a copy to each of up to eight branches named in the head flit,
each on its own credit-based 144-bit egress link. Configuration and counters
sit behind an AHB-Lite port on a second, asynchronous clock. The block is
one flat level, `mcr`, in ASAP7 at 1.0625 GHz. Release 1.2 synthesizes to
52,054 standard cells and 18 macros (10 banks, 8 descriptor queues), and its
routed netlist holds 65,588 standard cells, clock tree and repair buffers
included and taps, fill and decaps left out.

**Release 1.2** is commit a8ad607, and it is the first release in which
`make signoff` passes every own check as well as the sign-off command. Its
release run (run 26, `runs/release-1.2.rst`), `make signoff
SIGNOFF_FLAGS=--release` and then `make views` in a fresh clone beside the
locked limits with an empty build folder and an empty HOME, ended `SIGNOFF
PASS` under the release bars with the lock, the goals, the frozen check and
the record judged, every own check passed, so make exited 0, and the view
check passed. `signoff/pending` is empty. It changes no RTL. It brings the
scan-enable tree back within the 24 pins a net that the stitched tree was
built with, as an ECO on the routed database
of release 1.1. In release 1.0 the setup repair behind the clock tree took
270 of the tree's 408 buffers out, since scan_en is a case constant and its
buffers carry no slack, and merged their loads, so that 139 nets of the tree
drove up to 75 SE pins. Release 1.1 added its new scan flops to those nets
(143 nets over 24, one of 97 pins). The floorplan check failed on the routed
DEF of both. The ECO stage (`flow/eco_scan_enable.tcl`) starts from release
1.1's database, rebuilt by make and checked by the hash of its DEF. Only one
leaf of the tree had room under a driver as strong as the stitched tree's
buffer, so wiring alone moved 8 SE pins, and 250 new buffers of the tree's
own type (BUFx4f) take the rest. No released cell moved, changed size or
was removed. The 394 nets whose pins changed were routed again, and the
router moved 288 neighbours, none farther than 3.5 um from a changed pin.
Ports, pins, pin order and outline are unchanged, and the LEF is byte for
byte that of release 1.1. The figures below are from run 25, the sign-off
run that recorded them, and the release run repeated every one on the same
final DEF. The SRAM views are abstract and typical-only, so
the figures that rest on them (SRAM paths, power, IR drop) are estimates.

**Release 1.1** is commit f2897b5 (run 24, `runs/release-1.1.rst`). It
changes one unit, the bank arbiter, as
an ECO on the routed database of release 1.0, so that every read that loses
its bank is granted within a bound. In release 1.0, with three or more
branches reading one bank, a read that lost could lose again for as long as
the others kept reading, and a branch that keeps its cells can in the end
stop the whole ingress. Now the reads that lose together come back as a
group ahead of all other reads, and a read that lost is granted at the
latest at its 14th return, within 28 + 2w cycles of its first try, w being
the writes to that bank meanwhile (interface specification, Service under
contention; proved by `make arbiter-bound`). On the links a branch leaves at
most 28 idle cycles inside a packet when nothing arrives, whatever the other
branches read. The RTL change is `eco/rtl.patch` and its testbench change
`eco/tb.patch`, both applied by make to a copy. Its ECO stages
(`flow/eco_function.tcl` to `flow/eco_final.tcl`) start from release 1.0's database, rebuilt by make and
checked by the hash of its DEF. Routing takes the wires off the nets
that the patch changed and off the released nets within 3 um of a patch
cell; the other 34,727 released nets keep theirs and give way last. A repair
stage on extracted parasitics then buffers, in two rounds, the five
neighbours that routing took round the kept wires past the slew limit, and
pads the 10 scan inputs under 11 ps of hold at the fast corner whose hold
the ECO had made worse than in release 1.0 (runs 20, 21 and 23,
`runs/eco_trials.rst`). The ECO check finds 23,870 nets rerouted, none
farther than 10 um from a cell of the patch. Its release run ended `SIGNOFF
PASS`, but the floorplan check failed on the scan-enable tree, as in
release 1.0, and `make signoff-1.1` still fails it.

What the patch of release 1.1 cost: it replaced the whole fan-in cones of
the changed arbiter registers, so it removed 2,303 cells and added 4,639 for
160 new registers and a request mask, and the SLVT share rose from 3.77% to
7.14% of the cells. Of the 4,639 added cells, 2,325 are SLVT and 2,314 LVT
(`make eco-added-cells`, from the netlists of both releases). Following each
added SLVT cell forward to the registers, macros and ports that it reaches,
1,955 lie in the bank slices alone (808 reach only the arbiters' registers,
1,028 the arbiters' registers and the bank RAM inputs, the other 119 the
read order or the RAM alone), 120 reach the bank slices and the branch slices, 64
the branch slices alone, 5 the bank slices and the reclaimer or ingress,
and 181 reach four or more top-level units, which is the fan-out of resets
and enables. Most are small inverters, buffers and AND-OR gates (559 INVx1,
205 AO32x1, 204 BUFx3).

**Open.**
- The 10 hold pads of release 1.1 stand on released scan links, not on the
  arbiter's logic: the ECO's wires and clock loads took 0.01 to 0.26 ps of
  hold from them, and without pads sign-off read 9.97 ps against the 10 ps
  that the block keeps for the tile (run 20).
- Hold at the fast corner is +10.4 ps, with 0.4 ps over the 10 ps kept for
  the tile.
- The start bound of 12 packet starts is unchanged, although the RTL reaches
  6 at most in the bench.
- Release 1.0's flow scripts still let setup repair take the scan-enable
  tree apart, because make must rebuild release 1.0's DEF byte for byte as
  the start of both ECOs. `flow/README.rst` says what a new implementation
  must change.

Release 1.0 (commit 21c1849, `runs/release-1.0.rst`) stays buildable:
`make signoff-1.0` and `make views-1.0`, and so does release 1.1:
`make signoff-1.1` and `make views-1.1`. The RTL in `rtl/` is frozen as of
commit 76ccd62 (`runs/rtl_freeze.rst`), so release 1.1's change stands as a
patch, made for release 1.0's read service under contention described above.

![Routed layout of release 1.2](runs/run25_final.png)

## The 1.2 GHz grade (RTL frozen, not released)

The grade is a new implementation of release 1.2's function at 1.2 GHz (833 ps at the slow corner), in the same
outline and with the same pins. Its RTL is the full tree in `grade/rtl/`, its constraints
`constraints/func_1200.sdc`, its layout settings `flow/grade_1200.tcl` over the release's, and its sign-off
configuration `signoff/mcr_1200.toml` (`mcr-1200`, with the locked limits). `grade/grade.mk` and
`grade/cases.mk` have its targets, all under `build/g1200`: `make census-1200`, `census-1200-routed`,
`place-1200`, `flow-1200`, `bench-1200`, `case-1200`, `cases-1200`, `cases-1200-mutants`, `arbiter-bound-1200`,
`rtl-diff-1200`, `own-checks-1200` and `signoff-1200` (the sign-off command in both modes and every own check).

Closed:
- The census of release 1.2's RTL at 833 ps (run 27, `runs/run27.rst`): 65 of 25,651 endpoints failed at
  placement, worst -56.9 ps, 60 of them from the bank grant into the branch's next-state logic. The admission
  loop had +41.6 ps.
- Three RTL changes, one commit per census class, each leaving every port cycle for cycle as in release 1.2:
  the branch prepares its next state for both outcomes of the read in flight (c2fd6dc), the reclaimer registers
  its per-VC release counts (a84d69b), and the event counters carry in 16-bit halves (3a68aa7). The admission
  loop stays a single cycle. Synthesis gives 55,101 cells against release 1.2's 52,054.
- The first full pass (run 29, `runs/run29.rst`) failed sign-off on crossings from hclk into clk (-162.4 ps)
  and on scan_mode's slew, and the own check on insertion delay (371.1 ps). The causes were in the layout flow:
  shift-mode hold padding on the crossings, no slew repair of scan_mode's nets, and extra trees under wide clock
  gates. Runs 30 and 31 fixed them in the flow with the RTL unchanged (`runs/run31.rst`).
- Run 31 (commit bdf479b): `SIGNOFF PASS mcr-1200` and every own check passed, and `make signoff-1200` exited 0
  when repeated at commit 7ea7b06 with the record compared (29 passed). Setup +43.4 ps at the slow corner,
  hold +13.2 ps at the fast corner, power 152.1 mW, IR drop 1.75% / 2.39%, clk insertion 295.7 ps and skew
  44.2 ps, idle ratio 4.15%, hold-buffer share 5.84%, SLVT 3.32%, head latency 7 cycles and fanout-4 rate 1,000
  per 1,000 cycles with the locked bench at 0.833 ns.
- RTL freeze of the grade at commit 3a68aa7, declared with run 31 (`runs/rtl_freeze_1200.rst`).
- Mutants on the grade's RTL: one survivor is answered by the directed case `tests/cases/tb_store_refill.sv`,
  and five are listed as unreachable in `tests/cases/README.rst`.
- CI runs the grade's function checks with the locked bench at 0.833 ns, its directed cases and the bound on a
  read's wait.

Open: closure and release of the grade, its hand-off views (`make views-1200` does not exist yet), a hold ECO in
the functional mode in place of the 18 ps route hold margin that covers one port path, and hclk's insertion
delay, which now matches clk's (287 ps) rather than release 1.2's.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, routed, extracted | 941 ps | setup slack +36.4 ps (release 1.1: +36.5) | run 25 |
| Hold, both modes, slow and fast corners | met, 10 ps kept for the tile | worst +10.4 ps (fast corner) | run 25 |
| Core-clock insertion delay | at most 350 ps | 293.0 ps to the latest pin (195.7 ps at the fast corner) | own script, run 25 |
| Core-clock skew, flops and SRAM clock pins | at most 80 ps | 34.7 ps (37.1 ps at the fast corner) | own script, run 25 |
| Hold buffers | under 10% of cell area | 3.88% | own script, run 25 |
| SLVT share | at most 28% of cells | 7.11% | own script, run 25 |
| Standard-cell idle power | at most 15% of full load | 4.10% (1.120 of 27.317 mW, TT) | own script, run 25 |
| Static IR drop per rail | at most 3% | VDD 1.48%, VSS 2.04% | run 25 |
| DRC, LVS | clean | clean (the kit has no antenna rules) | run 25 |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | bench `latency`, run 25 |
| Fanout-4 ingress rate, 1 to 8 flits | at least 950 per 1,000 cycles | 1,000 | bench `workload`, run 25 |
| Fanout-4 ingress rate, one-flit packets | at least 950 per 1,000 cycles | 1,000 | bench `fanout4_single`, run 25 |
| Wait of a read that lost its bank | a bound for up to eight readers with writes | granted by its 14th return, within 28 + 2w cycles; 13 returns disproved | `make arbiter-bound` |
| Idle cycles on a link inside a packet, nothing arriving | at most 28 (interface) | 14 at most seen with eight readers of one bank | bench `write_vs_read` |
| Outline | 3:2, 48% starting utilization, die at most 49,100 um2 | die 270.972 x 180.630 um (1.500, 48,946 um2), core 266.652 x 176.310 um, 48.1% | run 25 |
| Cells | about 50,000 | 52,054 standard cells and 18 macros after synthesis | run 25 |
| Coverage | 90% of lines and branches | 100% and 97.6% | run 25 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | run 25 |
| Scan-enable tree | at most 24 pins a net, as stitched | 24 at most, 518 buffers and inverters to all 8,633 SE pins | own script, run 25 |
| ECO against release 1.1 | released cells neither moved, resized nor removed; only the changed nets and their neighbours rerouted | 250 added, 0 moved, 0 resized, 0 removed; 682 nets rerouted, 394 of the stage and 288 neighbours within 3.5 um | run 25, `make eco2-check` |
| ECO of release 1.1 against release 1.0 | released cells neither moved nor resized; only the patch's nets and neighbours rerouted | 0 moved, 0 resized, 2,303 removed, 4,639 added; 23,870 nets rerouted, all of the patch or within 10 um of it | run 25, `make eco-check` |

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
the early sign-off of constraints and taps on the placed design, and for
release 1.1 the same function checks with `signoff/mcr_eco.toml` on the
patched RTL, the directed case of three readers on both releases and the
arbiter proof (`make ci-eco`). It took about 10 minutes (611 s at commit
a8ad607). `make` alone
synthesizes, proves equivalence and runs the early sign-off.

The whole sign-off runs outside CI:

    make signoff                          # release 1.2: the sign-off command and every own check
    make signoff SIGNOFF_FLAGS=--release  # the same under the release bars
    make views                            # the hand-off views of release 1.2 and their check, again

`make signoff` builds release 1.0 from a clean checkout to its routed
database, checks that its DEF is release 1.0's (`eco/release-1.0.sha256`),
synthesizes the patched copy of the RTL, runs release 1.1's ECO stages,
checks that their DEF is release 1.1's (`eco2/release-1.1.sha256`), runs
release 1.2's ECO stage to its GDS, checks the IR feed points and the
committed [frozen] table, runs the whole sign-off command with
`signoff/mcr_eco2.toml`, writes and checks the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlist, and each mode's constraints resolved
per corner; `doc/integration.rst`, Hand-off views) and runs the own checks
(both ECO checks, the scan-enable timing, clock insertion and skew at both
corners, hold-buffer and SLVT shares, floorplan and scan targets, scan
shift, four-state reset, idle power). It exits 0 only when all of them pass.
The sign-off command compares the locked limits when the project's folder
has them beside it, and `runs/signoff.csv` holds the figures that each run
is compared with (`SIGNOFF_FLAGS=--record` renews them; they are release
1.2's, from run 25, and those of releases 1.0 and 1.1 stand in their release
records). The view check reads the sign-off report, so `make views` alone
needs a `make signoff` before it. The committed abstract and timing models
in `eco2/views/` must equal the ones the build writes; `make
views-commit-eco2` refreshes them, and `make eco2-frozen` the [frozen] table
(`signoff/mcr_eco2.frozen.toml`), after a change that moves them. Release
1.1 keeps `make signoff-1.1`, `make views-1.1`, `eco/views/` and
`signoff/mcr_eco.toml`, and release 1.0 `make signoff-1.0`, `make views-1.0`
and `views/`.

Other targets: `make scan-shift` and `make reset-x` flush every scan chain
and check the control outputs after a four-state reset on the placed
netlist. `make bench-mutant MUTANT=N`, `make bench-lockstep MUTANT=N` and
`make arbiter-bound` repeat the mutant cases and the arbiter proof of
`tb/README.rst`. `make bench-eco`, `make bench-case`, `make bench-case-fails`
and `make bench-eco-mutants` run release 1.1's bench, its directed case on
both releases and the mutants of the changed arbiter. `make eco_function`
to `make eco_final` run the ECO stages one by one (function, shift, route,
repair, final); `make eco-check` holds the ECO's layout to its own targets,
and `make eco-check-fails` sees that check fail on a copy with a moved cell
and on one with a moved wire far from the patch. `make views-diff` compares
the committed timing models of releases 1.0 and 1.1 arc by arc, and `make
eco-added-cells` lists release 1.1's added cells by threshold voltage and
logic. `make eco_scan_enable` runs release 1.2's ECO stage, `make
eco2-check` holds its layout to its own targets, and `make eco2-check-fails`
sees that check fail on a copy with one more changed net and on one with a
moved cell. `make scan-enable-timing` times the scan-enable tree with
scan_en switching in the shift mode (`make scan-enable-timing-fails` sees it
fail), and `make scan-enable-cause` replays the repair that broke the tree
in release 1.0. `make model` runs the protocol models (Debian package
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
| `rtl/` | Verilog of release 1.0, one module per file, file list `rtl/mcr.f` |
| `eco/` | release 1.1: the RTL and testbench patches, the ECO's make include, scope, start hash and committed views |
| `eco2/` | release 1.2: the ECO's make include, start hash and committed views |
| `models/` | our own simulation models of the two macros and the clock gate cell |
| `tb/` | testbench, reference model and bank-map bench (`tb/README.rst`) |
| `tests/` | gate-level checks, the arbiter proof, mutant copies and the directed case (`tests/cases/`) |
| `model/` | protocol models in Murphi |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts, one per stage, and their settings (`flow/README.rst`); `eco_*.tcl` are the ECO stages |
| `tools/` | everything that names a tool: synthesis script, make include, equivalence jobs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks (floorplan and scan targets, views), and the ECO's patch, check and [frozen] table |
| `doc/` | specification, interface, protocol models, design review |
| `runs/` | run table, run records and layout pictures |
