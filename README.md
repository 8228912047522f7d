# Cringle-SM

Cringle-SM is the edge-based sparse stereo matcher of a robot-vision chip. It
takes rectified left and right edge points from the stereo front-end on two
32-bit AXI4-Stream ports, matches each row by an ordering-constrained dynamic
program over a band of 27 right points for every left point, and returns
subpixel disparities on a 48-bit AXI4-Stream port. The block `cringle_sm` is
one flat level on sky130_fd_sc_hd with six sky130_sram_2kbyte_1rw1r_32x512_8
macros. Configuration and status sit on a serial register ring in a 10 MHz
clock domain. The current release is 2.1, the low-power release of the
90 MHz grade (`core_clk` at 11.111 ns, ss, 1.60 V, 100 C), which takes
release 2.0's place; release 1.2 stays the 75 MHz part.

![Routed layout of release 2.1](runs/layout.png)

## Release 2.1

Release 2.1 brings the 90 MHz grade's power at the workload within the 75 MHz
part's 82.8 mW, which the chip's supply and thermal plan was made for. It
has release 2.0's function cycle for cycle and release 2.0's abstract
(outline, pins, pin order, macros and grid), so it takes 2.0's place in the
chip, and new base layers. Its RTL is release 2.0's with
`eco/release_2_1.patch`, which adds a clock gate on each of the twelve SRAM
ports and on nine idle register groups, each with its own assertions, and
moves no register; `make rtl-equivalence` proves it equal to release 2.0's.
Its layout is the same stage scripts run at 11.111 ns in `build/flow_2_1`,
with its own wire fit and settings (specification, Release 2.1). Its release
commit is `24fa940`. The figures come from layout H of R20, built at
`a4fc76d`, on which the whole sign-off run of level `cringle_sm_90_lp` passed
every check but `record`, whose reference rows it then gave, and
`signoff run --release` ended in **SIGNOFF PASS** (R21). The release run
(R22) rebuilt it byte for byte from a clean clone of `24fa940`
(`runs/release_2_1.sha256`), where `make signoff` ended in **SIGNOFF PASS**
with every own check passing in 40 minutes, and so did
`make signoff RELEASE=2.0` from a second clean clone.
`doc/integration.rst` (Release 2.1) says what changed for the integrator.

| target | limit | release 2.1 | release 2.0 | release 1.2 | run |
|---|---|---|---|---|---|
| power at the workload, sign-off's analysis | <= 82.8 mW | 74.3 mW (estimate) | 100.6 mW | 82.8 mW | R21 / R16 / R11 sign-off |
| power, rows at the video rate (steady) | a figure | 83.7 mW (estimate) | 106.8 mW | 87.4 mW | R21 / R18 `make power-windows` |
| power, rows back to back (heaviest sustained) | a figure | 103.1 mW (estimate) | 118.7 mW | 97.0 mW | R21 / R18 `make power-windows` |
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +1.029 ns at 11.111 ns | +0.444 ns at 11.111 ns | +1.767 ns at 13.333 ns | R21 / R16 / R11 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.114 ns | +0.120 ns | +0.072 ns | R21 / R16 / R11 sign-off |
| scan shift at 25 MHz | slack >= 0 | +15.88 ns setup, +0.114 ns hold | +16.18 ns, +0.120 ns | +15.63 ns, +0.072 ns | R21 / R16 / R11 sign-off |
| function | release 2.0's, cycle for cycle | RTL proved equal, 7,333 registers paired, the 12 SRAM clock pins held by assertions; locked bench passes at 11.111 ns, handshake and reset runs also at 11.05 and 11.17 ns | release 1.2's, proved | - | R21 `make rtl-equivalence`, sign-off bench |
| clock gates' assertions | each seen to fail on a broken copy | 20 of 20 breakages caught | - | - | R21 `make gate-probe` |
| abstract | release 2.0's | frozen check: pins, pin order, outline kept; LEF pins and obstructions equal | release 1.2's | - | R21 sign-off, `make compare-views` |
| `core_clk` insertion at ss, routed | a figure beside 2.0's | 3.748 to 4.101 ns, skew 0.352 ns | 4.302 to 4.580 ns, 0.278 ns | 3.489 to 3.675 ns (R07) | R21 final stage |
| clock tree buffers, tree power | figures beside 2.0's | 658 buffers, 10.6 mW at the workload | 949 buffers, 13.7 mW | 542 buffers, 10.3 mW | R21 / R18 `make power-windows` |
| every stage within its own margin | 0 misses | 0 misses (margins 1.0, 0.6, 0.4, 0.35, 0.1 ns) | 0 | 0 | R21 `make stage-margins` |
| global-route capacitance against extraction | within 10% a layer | worst met3 -7.9% (own fit) | worst met4 -3.0% | -7.5% (R07) | R21 `make rc-correlation` |
| slack of the 200 worst endpoints | within 0.4 ns of extraction | 0.339 ns | 0.319 ns | 0.338 ns (R07) | R21 `make rc-correlation` |
| global-route overflow after the last pass | none before detailed routing | 0 | 0 (layout D rebuilt) | - | R20 / R15 `make overflow-figure` |
| port registers | within the clock check's window | passes; port skew 0.158 ns | passes; 0.129 ns | passes | R21 sign-off |
| row interval, full rows back to back | <= 300 cycles | 284 cycles (3.16 us) | 284 | 284 | R21 bench |
| row latency, last point in to last match out | <= 640 cycles | 581 cycles (6.46 us) | 581 | 581 | R21 bench |
| size | at most 72,000 cells | 37,935 synthesized | 40,095 | 35,843 | R21 sign-off |
| static IR drop per rail, 3.6 mW per SRAM | <= 3% | 0.23% (estimate) | 0.31% | 0.25% | R21 sign-off |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.088 ns | -0.070 ns | -0.097 ns | R21 final stage |
| scan chains | 8 in core_clk, 1 in ring_clk | 9 of 9 shift correctly (903 or 904 each, 109) | 9 of 9 | 9 of 9 | R21 own checks |
| control outputs after reset | never unknown | 0 unknown, RTL and netlist | 0 | 0 | R21 own checks |
| spare cells | release 2.0's mix and grid, reach as a figure | 7 of 51,677 logic cells beyond a kind's reach | 9 of 56,097 | - | R21 `make spare-coverage-2.1` |
| DRC (KLayout deck), LVS, antennas | clean | 0 markers, pass, pass | same | same | R21 sign-off |
| hand-off views read back | no error, ports and supplies alike | pass | pass | pass | R21 `make views` |
| coverage of lines and branches | >= 90% | 99.7% and 99.0% | 99.7%, 99.1% | 99.7%, 99.0% | R21 sign-off |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 with the locked bench alone; 28 and 16 with the extra benches | 26, 15 | 27, 18 | R21 sign-off |

Power, static drop and the SRAM paths rest on the SRAMs' typical-only view
and are estimates. Power is given three ways from one analysis of the final
netlist at the typical corner, with the activity windowed (`make
power-windows`): the whole workload run, which is the sign-off's figure; the
rows alone at the video rate, the steady state; and rows back to back, the
heaviest load that the block sustains. The goal binds the sign-off's
figure, 74.3 mW, which meets it with 8.5 mW to spare. The rows alone draw
83.7 mW, 0.9 mW over the goal's figure but 3.7 mW under the 75 MHz part's
87.4 mW for the same window; rows back to back draw 103.1 mW, 6.1 mW more
than the 75 MHz part's 97.0 mW and 15.6 mW less than release 2.0's. Gating
saves the most where the block idles, so the saving shrinks as the load
grows (26.5, 23.1 and 15.6 mW against release 2.0). R18 is the power work
list of release 2.0 by unit and kind, against which each measure was
judged.

Closed: the power goal; the twelve SRAM port gates and nine group gates,
each with assertions seen to fail on a broken copy; the insertion delay,
about 0.5 ns below release 2.0's at ss, with its cause in R20; the overflow
figure of every layout; directed cases or proofs for release 2.0's four
cross-compare survivors; and the release 2.0 review's findings E1 to E4
(`doc/design_review.rst`).

Open: rows back to back draw 6.1 mW more than the 75 MHz part's at
back-to-back rows, which the chip's supply plan must allow for (integration
notes, Release 2.1), and the routed skew at ss is 0.35 ns, over the 0.2 ns
that the tree is built to, with setup and hold met (R20). Also open, and
listed in `doc/verification.rst`: the twelve SRAM clock pins are
not compared by the equivalence checker and rest on the wrappers'
assertions; the macro's need of the deselect edge is read from its netlist
and the bench's model, not simulated at transistor level; the bench never
raises `scan_en` or `test_mode`, so the assertions' quiet conditions are
seen only in the scan shift check; the survivors' proofs rest on their
stated assumptions, and the slot -1 survivor has neither test nor proof;
7 repair buffers lie beyond a spare kind's reach; metastability is not
simulated; the `frame_misaligned` latency is not checked exactly; glitch
power is left out; the SRAM paths, power and drop rest on a typical-only
view; the density rules were not run and the block ships without metal
fill.

## RTL freeze of release 2.1

Release 2.1's RTL is frozen at commit `902649b` (`eco/release_2_1.patch`,
unchanged since), now that a layout of it meets every stage's margin: layout
H, synthesis included (R21, `make stage-margins`; layout F had missed
synthesis's by 0.099 ns with release 2.0's wire values). A later change of
the patch needs a reason from a report, a review or a failing test.


## Release 2.0

Release 2.0 is a new tapeout of the block for a camera pair at 2048 x 1536
and 144 frames/s, which leaves 407 cycles a row at 90 MHz. It has release
1.2's function cycle for cycle, release 1.2's abstract (outline, pins, pin
order, macros and grid), so that it takes 1.2's place in the chip, and new
base layers. Its RTL is release 1.2's with `eco/release_2_0.patch`, which
restructures the band cells' compares and the bucketers' `ready` and moves
no register; `make rtl-equivalence` proves it equal to release 1.2's. Its
layout is release 1.0's stage scripts run at 11.111 ns in `build/flow_2_0`,
with spare clusters laid before detailed placement, release 2.0's own stage
margins and wire RC fit, and a routed ECO stage. Its release commit is
`04ad213`. The figures come from layout D of R15, on which the whole
sign-off run of level `cringle_sm_90` ended in **SIGNOFF PASS** (R16); the
release run (R17) rebuilt it byte for byte from a clean clone, where `make signoff` and `signoff run --release` ended in **SIGNOFF PASS**, and so did `make signoff RELEASE=1.2`. `doc/integration.rst`
(Release 2.0) says what changed for the integrator.

| target | limit | release 2.0 | release 1.2 | run |
|---|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 | +0.444 ns at 11.111 ns | +1.767 ns at 13.333 ns | R16 / R11 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.120 ns | +0.072 ns | R16 / R11 sign-off |
| scan shift at 25 MHz | slack >= 0 | +16.18 ns setup, +0.120 ns hold | +15.63 ns, +0.072 ns | R16 / R11 sign-off |
| every stage within its own margin | 0 misses | 0 misses (margins 1.0, 0.6, 0.4, 0.35, 0.1 ns) | 0 (R06) | R16 `make stage-margins` |
| global-route capacitance against extraction | within 10% a layer | worst met4 -3.0% | worst met4 -7.5% (R07) | R15 `make rc-correlation` |
| slack of the 200 worst endpoints | within 0.4 ns of extraction | 0.319 ns | 0.338 ns (R07) | R15 `make rc-correlation` |
| function | release 1.2's, cycle for cycle | RTL proved equal, 7,338 registers paired; locked bench passes at 11.111 ns | - | R14 `make rtl-equivalence`, R16 bench |
| abstract | release 1.2's | frozen check: pins, pin order, outline kept; LEF pins and obstructions equal | - | R16 sign-off, `make compare-views` |
| port registers | within the clock check's window | clocks check passes; port skew 0.129 ns | passes | R16 sign-off |
| row interval, full rows back to back | <= 300 cycles | 284 cycles (3.16 us) | 284 cycles | R16 bench |
| row latency, last point in to last match out | <= 640 cycles | 581 cycles (6.46 us) | 581 cycles | R16 bench |
| size | at most 72,000 cells | 40,095 synthesized | 35,843 | R16 sign-off |
| static IR drop per rail, 3.6 mW per SRAM | <= 3% | 0.31% (estimate) | 0.25% | R16 / R11 sign-off |
| power at the workload | a figure | 100.6 mW (estimate) | 82.8 mW | R16 / R11 sign-off |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.070 ns | -0.097 ns | R15 final stage |
| scan chains | 8 in core_clk, 1 in ring_clk | 9 of 9 shift correctly (903 each, 109) | 9 of 9 | R16 own checks |
| control outputs after reset | never unknown | 0 unknown, RTL and netlist | 0 | R16 own checks |
| spare cells | release 1.1's mix and grid, reach as a figure | 242 clusters, 3,388 cells; 9 of 56,097 logic cells beyond a kind's reach | 228 clusters | R15 `make spare-coverage-2.0` |
| DRC (KLayout deck), LVS, antennas | clean | 0 markers, pass, pass | same | R16 sign-off |
| hand-off views read back | no error, ports and supplies alike | pass | pass | R16 `make views` |
| coverage of lines and branches | >= 90% | 99.7% and 99.1% | 99.7%, 99.0% | R16 sign-off |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 (locked bench alone) | 27, 18 | R16 sign-off |

Power and static drop rest on the SRAMs' typical-only view and are
estimates. The handshake and reset runs also ran at 11.05 and 11.17 ns, and
a phase bench walked the ring edges through the core period; the windows
they show are those of release 1.2 (`doc/verification.rst`, Release 2.0 at
90 MHz).

Open, and listed in `doc/verification.rst`: four survivors of release 2.0's
mutant draw in the new cross compares (no random seed from 3 to 44 reaches
them, and no proof shows them equivalent), besides the earlier ones; 9 repair
and clock buffers beyond a spare kind's reach, since the spares are laid
before the tree; metastability is not simulated; the `frame_misaligned`
latency is not checked exactly; glitch power is left out; the SRAM paths,
power and drop rest on a typical-only view; the density rules were not run
and the block ships without metal fill; synthesis keeps release 1.0's wire
values.

## RTL freeze of release 2.0

Release 2.0's RTL froze at commit `6278799`, once its trial layout met every
stage's margin (R15, layout B). A later change of `eco/release_2_0.patch`
needs a reason from a report, a review or a failing test.

## Release 1.2

Release 1.2 gives every synchronizer of a clock-domain crossing and of a
reset release three flip-flops, as the chip's reliability rules require:
the request, acknowledge, core-ready and three status synchronizers and both
reset synchronizers, eight new registers. What the ports show moves by one
edge of the receiving clock (the integration notes, Release 1.2, list every
figure). Chip integration holds release 1.1's base layers, so the change was
made in the metal layers alone on release 1.1's routed layout: eight of
release 1.1's spare flip-flops (seven sdfrtp_1, one sdfstp_1 between two
spare inverters) and one spare buffer became the new stages, only the 46
nets whose pins changed were routed again, on met1 to met3, and no cell was
added, moved, resized or removed. The masks that differ from release 1.1's
are li1, mcon, met1, via, met2, via2 and met3; via3, met4, via4 and met5 are
unchanged. Its figures come from the layout of record R11 in `runs/`, built
at commit `ab797b6`, on which the whole sign-off run passed every check but
`record`, whose reference rows it then gave. Its release commit is
`ced569f`. The release run (R12) rebuilt the same layouts, byte for byte,
from a clean clone of `ced569f`: `make signoff` ended in **SIGNOFF PASS**
with every own check passing, and so did `signoff run --release` and
`make signoff RELEASE=1.1` and `RELEASE=1.0` for the earlier releases on
their own. `doc/integration.rst` (Release 1.2) says what changed for the
integrator.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| synchronizers | three flip-flops in each | 8 of 8 stages added; crossings check with `stages = 3` passes | two | R11 sign-off |
| ports after a reset | one receiving-clock edge later | streams open at core edge 4, first beat at 5; ring acts from edge 5; flags in 3 ring edges | edge 3, beat at 4; ring from 4; flags in 2 | R12 bench |
| handshake | two ring and two core periods longer | updates dropped at ring edges 2 to 8 after a taken one, taken at 9 | 2 to 6 | R12 bench |
| metal-only change | no base-layer change, grid and upper layers held | frozen check passes: 0 added, 0 removed, 0 resized, 0 moved, 46 nets rerouted (the changed ones); via3 to met5 unchanged | (start) | R11 sign-off |
| rebuilt starts | release 1.0's and 1.1's digests | equal (`make start-check`, `start-check-1.1`) | - | R11 |
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +1.767 ns | +1.767 ns | R11 / R09 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.072 ns | +0.071 ns | R11 / R09 sign-off |
| scan shift at 25 MHz | slack >= 0 | +15.63 ns setup, +0.072 ns hold | +15.63 ns, +0.071 ns | R11 / R09 sign-off |
| clock leaf nets that took a new pin | timed at ff, each sink's shift | 6 nets, 79 sinks, shift up to 27 ps at ff and 72 ps at ss, worst hold 0.167 ns | - | R11 `make clock-sink-shift` |
| row interval, full rows back to back | <= 300 cycles | 284 cycles | 284 cycles | R11 / R09 sign-off, bench |
| row latency, last point in to last match out | <= 640 cycles | 581 cycles | 581 cycles | R11 / R09 sign-off, bench |
| scan chains | 8 in core_clk, 1 in ring_clk | 9 of 9 shift correctly; chains 0, 2, 8 at 903, 904, 109 | 9 of 9; 902, 903, 103 | R11 own checks |
| control outputs after reset | never unknown | 0 unknown, RTL and netlist | 0 | R11 / R09 own checks |
| spare cells left | a figure | 927 of 48,608 logic cells lost a kind within reach | 0 lost | R11 `make spare-reach-left` |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 0.25% (estimate) | 0.25% | R11 / R09 sign-off |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.097 ns | -0.097 ns | R12 / R09 final stage |
| DRC (KLayout deck), LVS, antennas | clean | 0 markers, pass, pass | same | R11 / R09 sign-off |
| hand-off views read back | no error, ports and supplies alike | pass; LEF pins as release 1.1's, core_clk port arcs within 27 ps | pass | R11 `make views`, `make compare-views` |
| coverage of lines and branches | >= 90% | 99.7% and 99.0% | same | R11 / R09 sign-off |
| mutants caught, all and control | >= 85% and 70% | 27 of 30 and 18 of 20 | 27, 18 (R10) | R12 sign-off |
| size | about 36,000 cells | 35,843 synthesized, placed as release 1.1 | 35,530 | R11 sign-off |

Power and static drop rest on the SRAMs' typical-only view and are
estimates. The global-route RC correlation and the stage margins belong to
the layout run and are release 1.0's (R07).

Open, and listed in `doc/verification.rst`: metastability is not simulated,
so the extra edge that a late-resolving first stage can add to the handshake
window is stated, not tested; the `frame_misaligned` latency is not checked
exactly; mutants that no test of the block reaches (the backtrace's clock
gate enable and the queue's held pointer are shown unable to change state
by the proofs of `make mutant-proofs`, outside CI); glitch power is left
out; the SRAM paths, power and drop rest on a typical-only view read beyond
its 0.04 ns slew range; the density rules were not run and the block ships
without metal fill; the endpoint correlation keeps a known pessimism of
about 0.15 ns on short nets; the placer does not follow the planned
west-to-east strip; release 1.1's change rewrote the wires of 586 untouched
nets; and the pending configuration's own reset value is checked only
indirectly.

## Releases and how each is built

Each release stays buildable from this checkout. Release 1.0's sources are
`rtl/`, `tb/`, `model/` and `tests/` as release 1.0 shipped them; each later
release is the one before with its patch in `eco/`, applied by make to a copy
under `build/`, and an engineering change on the routed database of the
release before it (specification, Engineering change).

| release | commit | what changed | layout | sign-off |
|---|---|---|---|---|
| 2.1 | `24fa940` | the 90 MHz grade's power: clock gates on the SRAM ports and idle groups, new layout with 2.0's abstract | R20 layout H, `make final-2.1` in `build/flow_2_1` | `make signoff` (`signoff/cringle_sm_90_lp.toml`) |
| 2.0 | `04ad213` | the 90 MHz grade: logic restructured, new layout with 1.2's abstract | R15 layout D, `make final-2.0` in `build/flow_2_0` | `make signoff RELEASE=2.0` (`signoff/cringle_sm_90.toml`) |
| 1.2 | `ced569f` | three-flop synchronizers, metal only | R11, `make eco-1.2` on 1.1's final database | `make signoff RELEASE=1.2` (`signoff/cringle_sm_1_2.toml`) |
| 1.1 | `6f4e317` | reset values 96, 3, 20; 228 spare clusters | R09, `make eco-1.1` on 1.0's final database | `make signoff RELEASE=1.1` (`signoff/cringle_sm_1_1.toml`) |
| 1.0 | `f2579b4` | first release | R07, `make final` | `make signoff RELEASE=1.0` (`signoff/cringle_sm.toml`) |

Releases 2.0 and 2.1 are not engineering changes: 2.0's sources are
release 1.2's with `eco/release_2_0.patch` in `build/src_2_0`, 2.1's are
2.0's with `eco/release_2_1.patch` in `build/src_2_1`, and each layout is a
new run of the same stage scripts with its own settings (specification,
Release 2.0 and Release 2.1). Release 2.1's layout is R21's byte for byte
(`runs/release_2_1.sha256`), and release 2.0's R16's
(`runs/release_2_0.sha256`), since it is 2.1's frozen start. Release 1.2's layout is R11's byte for byte, 1.1's R09's and 1.0's
R07's (`runs/release_1_2.sha256`, `runs/release_1_1.sha256`,
`runs/release_1_0.sha256`).

## RTL freeze

The RTL is frozen at band width 27. The frozen RTL synthesized to 35,921
cells with the kit's wire values and to 36,514 with the fitted ones, with
1,707,231 um2 of macros. At 45% utilization and 1.6:1 that fixes the core at
2701.58 x 1689.12 um and the die at 2721.82 x 1710.88 um. A later RTL change
needs a reason from a report, a review or a failing test.

## Documents

- `doc/specification.rst`: the plan of record, with the algorithm, clocking,
  budgets, outline, floorplan, pins, placement, power grid, clock trees and
  stage margins.
- `doc/interface.rst`: ports, pin order, transfers, the register ring and the
  outcome wherever requests meet.
- `doc/integration.rst`: what chip integration needs.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the testbench runs, coverage, surviving mutants,
  the project's own checks and what is not checked.
- `runs/`: the table of layout runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
Python 3.11 with pytest, the sky130A kit under `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if
you want the results kept elsewhere; otherwise it is created.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and those of the patched sources of
releases 1.1, 1.2, 2.0 and 2.1; `signoff run` on the lock, design
description, testbench, coverage and mutants of release 2.1
(`cringle_sm_90_lp`); `make rtl-equivalence` (release 2.1's RTL against
release 2.0's); release 2.1's flow through global placement, scan
stitching, its spare cells and the SRAM clock gates; the flow log check (no
unconstrained endpoint, no constraint that matches nothing, no unconnected
supply, no illegal macro); the equivalence proof of the stitched netlist
against release 2.1's RTL; `signoff run --early` on the placed layout; the
floorplan and scan target check; the scan shift simulation and the reset X
check on release 2.1; and the design and bench of releases 2.0 and 1.2. It
ends with a line `N passed, N failed`. The routed layouts, the whole
sign-off run, the rebuild of release 2.0 to its digests
(`make start-check-2.0`) and the other own checks run in `make signoff`,
outside CI; `make signoff RELEASE=2.0` signs off release 2.0, and
`RELEASE=1.2`, `1.1` or `1.0` a 75 MHz release.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan to detailed placement in `build/flow` |
| `make route` | clock tree, global and detailed routing |
| `make final` | final database, DEF, netlist, SPEF per corner, GDS and picture |
| `make views` | hand-off views of the release in `build/views_2_1` (`RELEASE=2.0`, `1.2`, `1.1` or `1.0` for the others): GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, each read back |
| `make sources` | releases 1.1, 1.2, 2.0 and 2.1's RTL, bench, model and cases in `build/src_1_1`, `build/src_1_2`, `build/src_2_0` and `build/src_2_1` |
| `make synth-2.1`, `make place-2.1`, `make route-2.1`, `make eco-2.1`, `make final-2.1` | release 2.1's netlist and layout stages in `build/synth_2_1` and `build/flow_2_1` |
| `make synth-2.0`, `make place-2.0`, `make route-2.0`, `make final-2.0` | release 2.0's netlist and layout stages in `build/synth_2_0` and `build/flow_2_0` |
| `make rtl-equivalence` | release 2.1's RTL proved equal to release 2.0's, registers paired, clock gates taken as enables (`RELEASE=2.0`: 2.0's against 1.2's) |
| `make gate-probe` | each clock gate's assertions run on 20 broken copies of release 2.1's sources; each must fail |
| `make power-windows` | power by unit and kind, SRAM port and group rates, and power over the whole workload run, rows at the video rate and rows back to back (`POWER_RELEASE=1.2`, `2.0` or `2.1`; 1.2 first) |
| `make overflow-figure` | the global router's final overflow of the release's layout, read from its last report |
| `make start-check-2.0` | release 2.0's rebuilt netlists and DEF against `runs/release_2_0.sha256` |
| `make mutant-cases` | the directed cross-compare cases run on broken copies of the odd band cell |
| `make timing-classes` | worst slack of each path class at every stage of release 2.0 (`CLASSES_OF=2.1`: release 2.1; `CLASSES_OF=1.2`: release 1.2 at 90 MHz, R13) |
| `make spare-coverage-2.1`, `make spare-coverage-2.0` | spare reach on release 2.1's and 2.0's final layouts, as a figure |
| `make start-check-1.2` | release 1.2's rebuilt netlist and DEF against `runs/release_1_2.sha256` |
| `make synth-1.1`, `make synth-1.2` | their netlists in `build/synth_1_1` and `build/synth_1_2` |
| `make eco-1.1` | release 1.1: the change on release 1.0's final layout, in `build/eco_1_1` |
| `make eco-1.2` | release 1.2: the metal-only change on release 1.1's final layout, in `build/eco_1_2` |
| `make start-check`, `make start-check-1.1` | release 1.0's and 1.1's rebuilt netlists and DEF against `runs/release_1_0.sha256` and `runs/release_1_1.sha256` |
| `make spare-assignment` | release 1.2's spare assignment and its report |
| `make clock-sink-shift` | arrival shift and hold of every sink on the clock leaf nets that release 1.2 loaded |
| `make masks` | the layers whose shapes differ between release 1.1's and 1.2's GDS |
| `make spare-coverage`, `make spare-reach-left` | every logic cell within reach of a spare of each kind in release 1.1; the cells that lost a kind in release 1.2 |
| `make compare-views` | the release's views against the release before it; release 2.1's and 2.0's LEF pins and obstructions must equal those of the release before |
| `make signoff` | release 2.1 from a clean checkout, release 2.0 rebuilt to its digests, the sign-off command and the project's own checks; `RELEASE=2.0`, `1.2`, `1.1` or `1.0` signs those off instead |
| `make mutant-proofs` | the proofs behind the surviving mutants, each also run on a broken copy (outside CI) |
| `make spare-picture` | `runs/spare_cells.png`, the spare cells on release 1.1's final layout |
| `make layout-picture` | the picture at the top of this page, `runs/layout.png`, from the final layout |
