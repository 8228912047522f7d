# Cringle-SM

Cringle-SM is the edge-based sparse stereo matcher of a robot-vision chip. It
takes rectified left and right edge points from the stereo front-end on two
32-bit AXI4-Stream ports, matches each row by an ordering-constrained dynamic
program over a band of 27 right points for every left point, and returns
subpixel disparities on a 48-bit AXI4-Stream port. The block `cringle_sm` is
one flat level on sky130_fd_sc_hd with six sky130_sram_2kbyte_1rw1r_32x512_8
macros, clocked at 75 MHz (ss, 1.60 V, 100 C). Configuration and status sit on
a serial register ring in a 10 MHz clock domain.

![Routed layout](runs/layout.png)

## Release 1.0

Release 1.0 is the first hand-off of `cringle_sm` to chip integration. Its
release commit is `f2579b4`. Its figures come from the layout of record R07
in `runs/`, built at commit `d2038c9`, on which the whole sign-off run ended
in **SIGNOFF PASS** and every check of the project passed; the commits after
it change only comments, documents and the scan trace script. The release
run (R08) rebuilt the block from a clean clone of `f2579b4`: `make signoff`
and `signoff run --release` both ended in **SIGNOFF PASS**, with every figure
below as it stands. Power and static drop rest on the SRAMs' typical-only
view and are estimates.

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 13.333 ns | +1.775 ns | R07 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.072 ns | R07 sign-off |
| scan shift at 25 MHz | slack >= 0 | +15.63 ns setup, +0.072 ns hold | R07 sign-off |
| row interval, full rows back to back | <= 300 cycles | 284 cycles (bench `back_to_back`) | R07 sign-off, bench |
| row latency, last point in to last match out | <= 640 cycles | 581 cycles (bench `workload`, `back_to_back`) | R07 sign-off, bench |
| size | about 36,000 cells, B from 16 to 32 | B = 27, 36,514 cells synthesized | R07 sign-off |
| macros | six 512x32 SRAMs, >= 1.70 mm2 | 1,707,231 um2 | R07 sign-off |
| outline | 1.6:1 at 45% starting utilization, die of RTL freeze | 2721.82 x 1710.88 um die, 45.0% at freeze, 48.6% placed | R07 sign-off |
| pins | streams and matches south, ring and scan north | held by `scripts/check_floorplan.py` | CI |
| routing layers | signals met1 to met4, power met4 and met5 | as built, routing check passes | R07 sign-off |
| static IR drop per rail, 3 mW per SRAM | <= 3% | 0.25% (estimate), fed at the met5 strap ends | R07 sign-off |
| clock insertion delay, core_clk at ss | as short as the tree allows | 3.43 ns mean at the port registers (4.38 ns in R06) | R07 sign-off |
| SRAM input slew at ss | <= 0.15 ns (own limit, view ends at 0.04 ns) | 0.140 ns | R07 final stage |
| global-route C against extraction, per layer | within 10% | worst 7.5% (met4) | R07 own checks |
| 200 worst endpoints, global route against extraction | within 0.4 ns | worst 0.338 ns | R07 own checks |
| every stage meets its own margin | 0 misses | 0 misses | R07 own checks |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.096 ns | R07 final stage |
| DRC (KLayout deck), LVS, antennas | clean | 0 markers, pass, pass | R07 sign-off |
| hand-off views read back | no error, ports and supplies alike | pass, 26 broken copies caught | R07 and R08 `make views` |
| coverage of lines and branches | >= 90% | 99.7% and 99.0% | R07 sign-off |
| mutants caught, all and control | >= 85% and 70% | 27 of 30 and 18 of 20 in CI's draw | R07 sign-off |
| scan chains | 8 in core_clk, 1 in ring_clk | 9 of 9 shift correctly | R07 own checks |
| control outputs after reset | never unknown | 0 unknown, RTL and netlist | R07 own checks |

Closed in this release, on top of the signed-off layout of R06: the
specification now holds the floorplan, pins, placement, power grid, clock
trees and stage margins with their derivations; every SRAM input is held to
0.15 ns of slew; the clock tree is 0.95 ns shorter at ss; the global router
keeps the RC correlation within its limit; the held configuration's crossing
is checked by assertions in every testbench run; and `make views` reads every
view back. R07 records the three changes that reached the layout, R08 the release run.

Open, and listed in `doc/verification.rst`: a mutant that no test of the
block reaches; metastability is not simulated; glitch power is left out; the
SRAM paths, power and drop rest on a typical-only view read beyond its
0.04 ns slew range; the density rules were not run and the block ships
without fill; the endpoint correlation keeps a known pessimism of about
0.15 ns on short nets, with 0.06 ns of room; and the placer does not follow
the planned west-to-east strip.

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
description, testbench, coverage and mutants; the flow through global
placement and scan stitching; the flow log check (no unconstrained endpoint,
no constraint that matches nothing, no unconnected supply, no illegal macro);
the equivalence proof of the stitched netlist against the RTL; `signoff run
--early` on the placed layout; the floorplan and scan target check; the scan
shift simulation; and the reset X check. It ends with a line `N passed, N
failed`.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan to detailed placement in `build/flow` |
| `make route` | clock tree, global and detailed routing |
| `make final` | final database, DEF, netlist, SPEF per corner, GDS and picture |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, each read back |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks |
| `make layout-picture` | the picture at the top of this page, `runs/layout.png`, from the final layout |
