# Polokwane-MCR

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one 144-bit virtual cut-through flit stream with four VCs, stores each
packet once in a shared buffer of 320 cells (10 SRAM banks of 256 x 128, or
384 cells in 12 banks in release 3.0), and sends a copy to each of up to
eight branches named in the head flit, each on its own credit-based 144-bit
egress link. Configuration and counters sit behind an AHB-Lite port on a
second, asynchronous clock. The block is one flat level, `mcr`, in ASAP7.

Three products are built from this repository, each signed off on its own.
Release 1.2 runs at 1.0625 GHz (941 ps at the slow corner) and is signed off
as `mcr`. Release 2.0 is the 1.2 GHz grade (833 ps), a new implementation of
release 1.2's function in the same outline and with the same pins, signed
off as `mcr-1200`. Release 3.0 is the 48 KB derivative, release 1.2's
function at 1.0625 GHz with the planned 12 banks (384 cells, 48 KB) in its
own outline of 292.032 x 194.670 um, signed off as `mcr-48k`. A fourth,
the low-power version `mcr-lp` with a clock gate at every macro clock pin, is
in progress; its state is in the [release notes](doc/release_notes.rst).

<img src="runs/run37_final.png" alt="Routed layout of release 3.0, the 48 KB derivative (run 37)" width="480">

## Targets and results

Release 1.2's figures were made by run 25 at commit c8a0be0, and its
release run 26 at commit a8ad607 repeated them on the same final DEF.
Release 2.0's were made by run 33 at commit def0128 (own checks at aa95f87),
and its release run 34 at commit db151ce repeated them on the same final
DEF. Release 3.0's were made by run 37 at commit 0d7d1c4, and its release
run 38 at commit 9f7af40, which signed off all three products from a fresh
clone, repeated them on the same final DEF.

| Target | Limit | Release 1.2 (runs 25 and 26) | Release 2.0 (1.2 GHz grade, runs 33 and 34) | Release 3.0 (48 KB derivative, runs 37 and 38) |
|---|---|---|---|---|
| Setup slack, slow corner, routed and extracted | met at 941 ps (grade 833 ps) | +36.4 ps | +44.5 ps | +52.0 ps |
| Hold slack, both modes, slow and fast corners | met, 10 ps kept for the tile | +10.4 ps (fast corner) | +11.9 ps (fast corner) | +13.4 ps (fast corner) |
| Core-clock insertion delay and skew, slow corner | at most 350 ps and 80 ps | 293.0 ps and 34.7 ps | 305.6 ps and 37.5 ps | 314.7 ps and 46.7 ps |
| Core-clock insertion delay and skew, fast corner | at most 350 ps and 80 ps | 195.7 ps and 37.1 ps | 203.3 ps and 35.0 ps | 216.0 ps and 50.1 ps |
| Clock edge at the registers, typical corner | at most 60 ps | 53.5 ps (`make signoff` at 248822f) | 52.5 ps (`make signoff` at 248822f) | 29.7 ps |
| Hold-buffer area and SLVT cell shares | under 10%, at most 28% | 3.88%, 7.11% | 5.26%, 4.79% | 3.38%, 3.67% |
| Standard-cell idle power, TT | at most 15% of full load | 4.10% (1.120 of 27.317 mW) | 4.32% (1.335 of 30.882 mW) | 4.06% (1.116 of 27.485 mW) |
| Power on the busy window, TT | none | 141.9 mW, of which SRAM macros 115.0 mW | 152.8 mW, of which SRAM macros 122.2 mW | 152.4 mW, of which SRAM macros 125.4 mW |
| Static IR drop per rail | at most 3% | VDD 1.48%, VSS 2.04% | VDD 1.87%, VSS 2.27% | VDD 1.63%, VSS 1.79% |
| DRC, LVS | clean | clean | clean | clean |
| Head latency, no contention, worst branch | at most 12 cycles | 7 cycles | 7 cycles | 7 cycles |
| Fanout-4 ingress rate, 1 to 8 flits and one-flit packets | at least 950 per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 |
| Die | 3:2, at most 49,100 um2 (derivative 57,000 um2) | 270.972 x 180.630 um (48,946 um2) | 270.972 x 180.630 um (48,946 um2), release 1.2's pins | 292.032 x 194.670 um (56,850 um2) |
| Cells | about 50,000 | 52,054 standard cells and 18 macros after synthesis, 65,588 routed | 55,101 standard cells and 18 macros after synthesis, 68,907 routed | 57,191 standard cells and 20 macros after synthesis, 70,317 routed |
| Coverage of lines and branches, mutants caught (all, control) | 90%, 26 of 30 and 14 of 20 | 100% and 97.6%, 28 of 30 and 17 of 20 | 99.6% and 97.4%, 26 of 30 and 18 of 20 | 100% and 97.6%, 28 of 30 and 17 of 20 |
| Scan-enable tree | at most 24 pins a net | 24 at most | 24 at most | 24 at most |

The SRAM views are abstract and typical-only, so the SRAM paths, the power
and the IR drop are estimates. The IR drop assumes the bump plan of the
[integration notes](doc/integration.rst), section Power grid and IR drop,
and for release 3.0 that plan over its larger die.

## Using the repository

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It checks that the tools are installed and runs `make ci`, which runs the
function checks, the layout through detailed placement, the equivalence
proof and the early sign-off, and the function checks, directed cases and
arbiter proof of release 1.1's patched RTL and of the grade, the design
and bench checks, early sign-off, reserve monitor and width check of the
derivative, the counter case, and the design and bench checks, the bench with its
gating assertion, the early sign-off and the directed cases of the low-power version.
`make` alone synthesizes, proves equivalence and runs the early sign-off.

The whole sign-off runs outside CI:

    make signoff                          # all three: release 1.2 (mcr), the grade (mcr-1200), the derivative (mcr-48k)
    make signoff SIGNOFF_FLAGS=--release  # the same under the release bars
    make signoff-1.2                      # release 1.2 alone
    make signoff-1200                     # the 1.2 GHz grade alone
    make signoff-48k                      # the 48 KB derivative alone
    make signoff-lp                       # the low-power version mcr-lp, not part of make signoff yet
    make signoff-1.0                      # release 1.0, judged against its own recorded figures
    make signoff-1.1                      # release 1.1, judged against its own recorded figures
    make views                            # the hand-off views of release 1.2 and their check
    make views-1200                       # the hand-off views of the grade and their check
    make views-48k                        # the hand-off views of the derivative and their check

Each sign-off builds its product's layout to GDS, runs the whole sign-off
command and then every own check. `make signoff` exits 0 only when all three
products pass with every own check. The view check reads the sign-off
report, so each views target needs its sign-off before it.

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
| `rtl/` | Verilog of release 1.0, one module per file |
| `eco/` | release 1.1: the RTL and testbench patches, the ECO's make include and committed views |
| `eco2/` | release 1.2: the ECO's make include, start hash and committed views |
| `grade/` | the 1.2 GHz grade (release 2.0): its RTL tree, design description, make includes and committed views |
| `d48k/` | the 48 KB derivative (release 3.0): its RTL patch, design description, make includes and committed views |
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
