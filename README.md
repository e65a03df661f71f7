# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128, or
384 cells in 12 banks in releases 3.0 and 3.1), and sends a copy to each of up to
eight branches named in the head flit, each on its own credit-based 144-bit
egress link. Configuration and counters sit behind an AHB-Lite port on a
second, asynchronous clock. The block is one flat level, `mcr`, in ASAP7.

Three products are built from this repository, each signed off on its own,
and each takes release 1.2's function with two port mends (a head sampled at
the edge that registers its VC's next credit is dropped as `NO_CREDIT`, and
a lone branch's descriptor path keeps one start a cycle). Release 1.3 runs at
1.0625 GHz (941 ps at the slow corner) and is signed off as `mcr`, a new
implementation in release 1.2's outline and with its pins. Release 2.1 is the
1.2 GHz grade (833 ps), the grade's own RTL with the same mends in the same
outline and with the same pins, signed off as `mcr-1200`. Release 3.1 is the
48 KB derivative, release 1.3's function with the planned 12 banks (384
cells, 48 KB) in its own outline of 292.032 x 194.670 um and with release
3.0's pins, signed off as `mcr-48k`. A fourth, the low-power version
`mcr-lp` with a clock gate at every macro clock pin, is in progress; its
state is in the [release notes](doc/release_notes.rst).

<img src="runs/run42_final.png" alt="Routed layout of release 1.3 (run 42)" width="480">

## Targets and results

Release 1.3's figures were made by run 42 and release 2.1's by run 43, each
a `make signoff-*` with `SIGNOFF_FLAGS=--record` on the final layout of its
product ([Runs 42 to 45](runs/run42.rst)). Release 3.1's layout is run 44's,
and its figures were made by run 47, `make signoff-48k
SIGNOFF_FLAGS=--record` on that layout ([Run 47](runs/run47.rst)). Runs 42
and 43 read the RTL, constraints and layout scripts of commit 5269b56, which
later commits left unchanged for those two products, and run 44 those of
commit cf52003, which run 47 at commit cd1b7ab read unchanged. All three releases passed the sign-off command
(`SIGNOFF PASS`) and every own check. Release run 48 at commit 3516afe
repeated all three from a fresh clone with `make signoff`, on the same final
DEFs rebuilt byte for byte ([release record](runs/release-1.3.rst)). The per-branch egress rate is a miss on
every product, measured in the [egress rate](runs/egress_rate.rst) run.

| Target | Limit | Release 1.3 (run 42) | Release 2.1 (1.2 GHz grade, run 43) | Release 3.1 (48 KB derivative, runs 44 and 47) |
|---|---|---|---|---|
| Setup slack, slow corner, routed and extracted | met at 941 ps (grade 833 ps) | +38.5 ps | +30.5 ps | +48.3 ps |
| Hold slack, both modes, slow and fast corners | met, 10 ps kept for the tile | +12.7 ps (fast corner) | +12.0 ps (fast corner) | +13.2 ps (fast corner) |
| Core-clock insertion delay and skew, slow corner | at most 350 ps and 80 ps | 289.6 ps and 44.3 ps | 298.4 ps and 45.3 ps | 317.1 ps and 44.0 ps |
| Core-clock insertion delay and skew, fast corner | at most 350 ps and 80 ps | 192.0 ps and 35.0 ps | 192.2 ps and 25.3 ps | 217.3 ps and 44.8 ps |
| Clock edge at the registers, typical corner | at most 60 ps | 31.8 ps | 46.8 ps | 32.4 ps |
| Hold-buffer area and SLVT cell shares | under 10%, at most 28% | 3.33%, 4.27% | 4.99%, 3.79% | 4.30%, 3.93% |
| Standard-cell idle power, TT | at most 15% of full load | 4.25% (1.102 of 25.962 mW) | 3.93% (1.192 of 30.319 mW) | 4.37% (1.238 of 28.334 mW) |
| Power on the busy window, TT | none | 140.6 mW, of which SRAM macros 115.0 mW | 152.2 mW, of which SRAM macros 122.2 mW | 153.3 mW, of which SRAM macros 125.3 mW |
| Static IR drop per rail | at most 3% | VDD 1.45%, VSS 2.05% | VDD 1.69%, VSS 2.27% | VDD 1.63%, VSS 1.79% |
| DRC, LVS | clean | clean | clean | clean |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | 7 cycles | 7 cycles |
| Fanout-4 ingress rate, 1 to 8 flits and one-flit packets | at least 950 per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 |
| Per-branch egress rate, a branch reading stored packets with credits while a write stream that no branch reads passes through the banks | one flit a cycle, given credits (requirements) | **missed**: 384 flits in 386 cycles at worst, 48 one-flit packets in 54 and 64 in 70 (0.889 and 0.914) | **missed**: as release 1.3 | **missed**: 384 flits in 386 cycles at worst, 48 in 52 and 64 in 68 (0.923 and 0.941) |
| Die | 3:2, at most 49,100 um2 (derivative 57,000 um2) | 270.972 x 180.630 um (48,946 um2), release 1.2's pins | 270.972 x 180.630 um (48,946 um2), release 1.2's pins | 292.032 x 194.670 um (56,850 um2), release 3.0's pins |
| Cells | about 50,000 | 52,618 standard cells and 18 macros after synthesis, 64,196 routed | 56,094 standard cells and 18 macros after synthesis, 69,718 routed | 58,104 standard cells and 20 macros after synthesis, 72,404 routed |
| Coverage of lines and branches, mutants caught (all, control) | 90%, 26 of 30 and 14 of 20 | 100% and 97.6%, 28 of 30 and 17 of 20 | 99.6% and 97.4%, 26 of 30 and 18 of 20 | 100% and 97.6%, 28 of 30 and 17 of 20 |
| Scan-enable tree | at most 24 pins a net | 24 at most | 24 at most | 24 at most |

The egress rate row is from `make egress-rate-full` at commit 68a0f91 (40
seeds a product, 120 drains of each kind); no 16-flit drain lost a cycle, and
with no write stream none did. A traced drain lost its cycles in pairs, each
to a held write that went ahead of a read. The interface specification
promises 0.95 flits a cycle over drains of 384 flits or more, which `make
egress-rate` checks. The SRAM views are abstract and typical-only, so the
SRAM paths, the power and the IR drop are estimates. The IR drop assumes the
bump plan of the [integration notes](doc/integration.rst), section Power
grid and IR drop, and for release 3.1 that plan over its larger die.

## Using the repository

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It checks that the tools are installed and runs `make ci`, which runs the
function checks of `rtl/`, release 1.3's layout through detailed placement
with the equivalence proof and the early sign-off, the function checks,
directed cases and arbiter proof of release 1.3's RTL and of the grade, the
design and bench checks, early sign-off, reserve monitor and width check of
the derivative, the counter case, the design and bench checks, the bench
with its gating assertion, the early sign-off and the directed cases of the
low-power version, and on all four products the directed cases of the port
mends with their failing copies, the egress rate at the interface's bar and
against one flit a cycle, and the case of readers in one bank with its
failing runs. `make` alone synthesizes release 1.3, proves its synthesized
and placed netlists equivalent to the RTL and runs its early sign-off.

The whole sign-off runs outside CI:

    make signoff                          # all three: release 1.3 (mcr), the grade (mcr-1200), the derivative (mcr-48k)
    make signoff SIGNOFF_FLAGS=--release  # the same under the release bars
    make signoff-1.3                      # release 1.3 alone, with its hand-off views
    make signoff-1200                     # the 1.2 GHz grade alone
    make signoff-48k                      # the 48 KB derivative alone
    make signoff-lp                       # the low-power version mcr-lp, not part of make signoff yet
    make views-1.3                        # the hand-off views of release 1.3 and their check
    make views-1200                       # the hand-off views of the grade and their check
    make views-48k                        # the hand-off views of the derivative and their check

Each sign-off builds its product's layout to GDS, runs the whole sign-off
command and then every own check, and fails unless the sign-off report gives
`SIGNOFF PASS`. The view check reads the sign-off report, so each views
target needs its sign-off before it.

Releases 1.0 to 1.2 were built as a first layout and two ECOs on it, and
`rtl/` now holds the port mends, so the ECO stages (`eco/eco.mk`,
`eco2/eco2.mk`) and the targets that rebuild those releases (`make
signoff-1.0`, `signoff-1.1`, `signoff-1.2`, `views`) rebuild them only at
commit 403f519. At later commits the ECO's start check refuses the rebuilt
release 1.0 database. They are in no CI step and no sign-off target.

The project needs the installed sign-off command `signoff`, and only its
`SIGNOFF PASS` signs the block off. It also needs the tools of the machine
image listed in the [tools README](tools/README.rst), which says which tool
runs each step, the ASAP7 platform under `FLOW_HOME` (default
`/opt/orfs/flow`) and a Python with the klayout module in `PYTHON_EXE`
(default `/opt/eda/bin/python3`). Build products go to `build/`, which may
be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.0 with the port mends, one module per file; `eco/rtl.patch` over it gives release 1.3's RTL |
| `eco/` | release 1.1: the RTL and testbench patches that every product takes, the ECO's make include and committed views |
| `eco2/` | release 1.2: the ECO's make include, start hash and committed views, whose abstract is the pin template of releases 1.3 and 2.1 |
| `r13/` | release 1.3: its make include and committed views |
| `grade/` | the 1.2 GHz grade (releases 2.0 and 2.1): its RTL tree, design description, make includes and committed views |
| `d48k/` | the 48 KB derivative (releases 3.0 and 3.1): its RTL patch, design description, make includes and committed views |
| `lp/` | the low-power version mcr-lp: its RTL patch, design description and make includes |
| `models/`, `model/` | our simulation models of the macros and the clock gate, and the protocol models |
| `tb/`, `tests/` | testbench, reference model, gate-level checks, arbiter proof, mutants and directed cases |
| `constraints/` | SDC for the functional and shift modes of each product |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks and the ECOs' patch, check and [frozen] tables |
| `doc/` | specification, interface, integration notes, release notes, protocol models, design review |
| `runs/` | run table, run records and layout pictures |

## Further reading

The [release notes](doc/release_notes.rst) give the history of each release
and what stays open in it. The [integration notes](doc/integration.rst) are
for placing the block in the tile, with its outline and pins, clocks, power
and hand-off views. The port behaviour is in the
[interface specification](doc/interface.rst), and the internal structure in
the [design specification](doc/specification.rst).
