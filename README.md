# Cringle-SM

Cringle-SM is the edge-based sparse stereo matcher of a robot-vision chip. It
takes rectified left and right edge points from the stereo front-end on two
32-bit AXI4-Stream ports, matches each row by an ordering-constrained dynamic
program over a band of 27 right points for every left point, and returns
subpixel disparities on a 48-bit AXI4-Stream port. The block `cringle_sm` is
one flat level on sky130_fd_sc_hd with six sky130_sram_2kbyte_1rw1r_32x512_8
macros, clocked at 75 MHz (ss, 1.60 V, 100 C). Configuration and status sit on
a serial register ring in a 10 MHz clock domain. The current release is 1.1.

![Routed layout](runs/layout.png)

## Release 1.1

Release 1.1 changes the power-up configuration on the register ring:
`disparity_max` resets to 96 (was 64), `orientation_tolerance` to 3 (was 4)
and `occlusion_penalty` to 20 (was 24), so that the block matches sensibly
for the product's camera pair and optics before the ring is first written.
Nothing else in the function changes. Chip integration holds release 1.0 in
place, so release 1.1 is an engineering change on release 1.0's routed
layout: the 18 configuration registers whose next state or reset differs were
patched (6 gates added, 12 registers replaced by the scan cell of the other
reset kind, 5 gates removed), 3,192 spare cells were laid down in 228
clusters for the next change, and only the changed nets were routed again.
Pins, pin order, outline, supply pins, clock trees and the place of every
other cell are those of release 1.0. Its release commit is `6f4e317`. Its
figures come from the layout of record R09 in `runs/`, built at commit
`c423c4f`, on which the whole sign-off run ended in **SIGNOFF PASS**. The
release run (R10) rebuilt the same layout, byte for byte, from a clean clone
of `6f4e317`: `make signoff` and `signoff run --release` ended in **SIGNOFF
PASS**, and so did `make signoff RELEASE=1.0` for release 1.0 on its own; `doc/integration.rst` (Release 1.1) says what
changed for the integrator. Power and static drop rest on the SRAMs'
typical-only view and are estimates.

![Spare cells](runs/spare_cells.png)

| target | limit | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| reset values | 96, 3, 20 | read back over the ring after each reset; frame on the reset values matched against the model | 64, 4, 24 | R09 sign-off, bench |
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +1.767 ns | +1.775 ns | R09 / R07 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.071 ns | +0.072 ns | R09 / R07 sign-off |
| scan shift at 25 MHz | slack >= 0 | +15.63 ns setup, +0.071 ns hold | +15.63 ns, +0.072 ns | R09 / R07 sign-off |
| row interval, full rows back to back | <= 300 cycles | 284 cycles | 284 cycles | R09 / R07 sign-off, bench |
| row latency, last point in to last match out | <= 640 cycles | 581 cycles | 581 cycles | R09 / R07 sign-off, bench |
| the change kept release 1.0's layout | pins, order, outline, placement, clock trees | frozen check passes; 3,210 cells added, 17 removed, 0 resized, 0 moved, 881 nets rerouted | (start) | R09 sign-off |
| rebuilt start | release 1.0's netlist and DEF | digests equal (`make start-check`) | - | R09 |
| spare cells | every logic cell within reach of each kind | 228 clusters, 3,192 cells, 100% within reach, 4,552 decap cells replaced | none | R09 own checks |
| size | about 36,000 cells, B from 16 to 32 | 35,530 cells synthesized, 51,819 placed with spares | 36,514, 48,626 | R09 / R07 sign-off |
| macros | six 512x32 SRAMs, >= 1.70 mm2 | 1,707,231 um2 | same | R09 sign-off |
| outline | 1.6:1 at 45% starting utilization | 2721.82 x 1710.88 um die, 49.4% placed | same die, 48.6% | R09 / R07 sign-off |
| pins | streams and matches south, ring and scan north | unchanged | held by `scripts/check_floorplan.py` | R09 frozen check, CI |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 0.25% (estimate) | 0.25% | R09 / R07 sign-off |
| clock insertion delay, core_clk at ss | as short as the tree allows | 3.43 ns mean at the port registers | 3.43 ns | R09 / R07 sign-off |
| SRAM input slew at ss | <= 0.15 ns (own limit) | 0.140 ns | 0.140 ns | R09 / R07 final stage |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.097 ns | -0.096 ns | R09 / R07 final stage |
| DRC (KLayout deck), LVS, antennas | clean | 0 markers, pass, pass | same | R09 / R07 sign-off |
| hand-off views read back | no error, ports and supplies alike | pass; LEF pins as release 1.0's, port arcs within 17 ps | pass | R09 `make views`, `make compare-views` |
| coverage of lines and branches | >= 90% | 99.7% and 99.0% | same | R09 / R07 sign-off |
| mutants caught, all and control | >= 85% and 70% | 27 of 30 and 18 of 20 (26 in R09, before the `skip_margins` case) | 27 of 30, 18 of 20 | R10 / R07 sign-off |
| scan chains | 8 in core_clk, 1 in ring_clk | 9 of 9 shift correctly | 9 of 9 | R09 / R07 own checks |
| control outputs after reset | never unknown | 0 unknown, RTL and netlist | 0 | R09 / R07 own checks |

The global-route RC correlation and the stage margins belong to the layout
run and are release 1.0's (R07): worst layer 7.5% against 10%, worst endpoint
0.338 ns against 0.4 ns, every stage within its margin.

Open, and listed in `doc/verification.rst`: mutants that no test of the
block reaches; metastability is not simulated; glitch power is left out; the
SRAM paths, power and drop rest on a typical-only view read beyond its
0.04 ns slew range; the density rules were not run and the block ships
without metal fill; the endpoint correlation keeps a known pessimism of about
0.15 ns on short nets; the placer does not follow the planned west-to-east
strip; the router rewrote the wires of 586 untouched nets during the change;
and the pending configuration's own reset value is checked only indirectly.

## Release 1.0

Release 1.0 is the first hand-off, release commit `f2579b4`, whose figures
come from the layout of record R07 (built at `d2038c9`); its release run R08
rebuilt it from a clean clone and passed `make signoff` and `signoff run
--release`. The tree still builds and signs off release 1.0 on its own:
synthesis with `CRINGLE_SM_RELEASE_1_0` defined gives its netlist byte for
byte, the flow its layout, and

    make signoff RELEASE=1.0

runs `signoff/cringle_sm_1_0.toml` (the RTL and bench with that define) and
the project's own checks on it, with its views in `build/views_1_0`.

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
description, testbench, coverage and mutants of release 1.1; release 1.0's
flow through global placement and scan stitching; the flow log check (no
unconstrained endpoint, no constraint that matches nothing, no unconnected
supply, no illegal macro); the equivalence proof of the stitched netlist
against release 1.0's RTL; `signoff run --early` on the placed layout; the
floorplan and scan target check; the scan shift simulation; the reset X
check; then release 1.0's routed layout, checked against its digests, and the
release 1.1 change on it; the spare cells' reach; and the scan shift and
reset X checks on release 1.1's netlist. It ends with a line `N passed, N
failed`.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan to detailed placement in `build/flow` |
| `make route` | clock tree, global and detailed routing |
| `make final` | final database, DEF, netlist, SPEF per corner, GDS and picture |
| `make views` | hand-off views of the release in `build/views` (`build/views_1_0` with `RELEASE=1.0`): GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, each read back |
| `make synth-eco` | the current RTL's netlist in `build/synth_eco`, which the change takes |
| `make eco-final` | release 1.1: the change on release 1.0's final layout, in `build/eco` |
| `make start-check` | release 1.0's rebuilt netlists and DEF against `runs/release_1_0.sha256` |
| `make spare-coverage` | every logic cell within reach of a spare of each kind |
| `make compare-views` | both releases' views, and release 1.1's against release 1.0's |
| `make signoff` | release 1.1 from a clean checkout (release 1.0, then the change), the sign-off command and the project's own checks; `RELEASE=1.0` signs release 1.0 off instead |
| `make spare-picture` | `runs/spare_cells.png`, the spare cells on the final layout |
| `make layout-picture` | the picture at the top of this page, `runs/layout.png`, from the final layout |
