# Cringle-SM

Cringle-SM is the edge-based sparse stereo matcher of a robot-vision chip. It
takes rectified left and right edge points from the stereo front-end on two
32-bit AXI4-Stream ports, matches each row by an ordering-constrained dynamic
program over a band of 27 right points for every left point, and returns
subpixel disparities on a 48-bit AXI4-Stream port. The block `cringle_sm` is
one flat level on sky130_fd_sc_hd with six sky130_sram_2kbyte_1rw1r_32x512_8
macros, clocked at 75 MHz (ss, 1.60 V, 100 C). Configuration and status sit on
a serial register ring in a 10 MHz clock domain. The current release is 1.2.

![Routed layout](runs/layout.png)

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
| 1.2 | `ced569f` | three-flop synchronizers, metal only | R11, `make eco-1.2` on 1.1's final database | `make signoff` (`signoff/cringle_sm_1_2.toml`) |
| 1.1 | `6f4e317` | reset values 96, 3, 20; 228 spare clusters | R09, `make eco-1.1` on 1.0's final database | `make signoff RELEASE=1.1` (`signoff/cringle_sm_1_1.toml`) |
| 1.0 | `f2579b4` | first release | R07, `make final` | `make signoff RELEASE=1.0` (`signoff/cringle_sm.toml`) |

Release 1.1's layout is R09's byte for byte and release 1.0's R07's
(`runs/release_1_1.sha256`, `runs/release_1_0.sha256`).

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

It runs the reference model's tests; `signoff run` on the lock, design
description, testbench, coverage and mutants of release 1.0; release 1.0's
flow through global placement and scan stitching; the flow log check (no
unconstrained endpoint, no constraint that matches nothing, no unconnected
supply, no illegal macro); the equivalence proof of the stitched netlist
against the RTL; `signoff run --early` on the placed layout; the floorplan
and scan target check; the scan shift simulation; the reset X check; the
patched sources of releases 1.1 and 1.2 and their model tests; release 1.1's
bench, and release 1.2's bench, coverage and mutants; release 1.0's and 1.1's
routed layouts, checked against their digests, and the release 1.2 change on
them; the spare cells' reach in release 1.1; and the scan shift and reset X
checks on the netlists of releases 1.1 and 1.2. It ends with a line
`N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan to detailed placement in `build/flow` |
| `make route` | clock tree, global and detailed routing |
| `make final` | final database, DEF, netlist, SPEF per corner, GDS and picture |
| `make views` | hand-off views of the release in `build/views_1_2` (`RELEASE=1.1` or `1.0` for the others): GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, each read back |
| `make sources` | releases 1.1 and 1.2's RTL, bench, model and cases in `build/src_1_1` and `build/src_1_2` |
| `make synth-1.1`, `make synth-1.2` | their netlists in `build/synth_1_1` and `build/synth_1_2` |
| `make eco-1.1` | release 1.1: the change on release 1.0's final layout, in `build/eco_1_1` |
| `make eco-1.2` | release 1.2: the metal-only change on release 1.1's final layout, in `build/eco_1_2` |
| `make start-check`, `make start-check-1.1` | release 1.0's and 1.1's rebuilt netlists and DEF against `runs/release_1_0.sha256` and `runs/release_1_1.sha256` |
| `make spare-assignment` | release 1.2's spare assignment and its report |
| `make clock-sink-shift` | arrival shift and hold of every sink on the clock leaf nets that release 1.2 loaded |
| `make masks` | the layers whose shapes differ between release 1.1's and 1.2's GDS |
| `make spare-coverage`, `make spare-reach-left` | every logic cell within reach of a spare of each kind in release 1.1; the cells that lost a kind in release 1.2 |
| `make compare-views` | the release's views against the release before it |
| `make signoff` | release 1.2 from a clean checkout (release 1.0, the 1.1 change, the 1.2 change), the sign-off command and the project's own checks; `RELEASE=1.1` or `RELEASE=1.0` signs those off instead |
| `make mutant-proofs` | the proofs behind two surviving mutants, each also run on a broken copy (outside CI) |
| `make spare-picture` | `runs/spare_cells.png`, the spare cells on release 1.1's final layout |
| `make layout-picture` | the picture at the top of this page, `runs/layout.png`, from the final layout |
