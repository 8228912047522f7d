# Cringle-SM

Cringle-SM is the edge-based sparse stereo matcher of a robot-vision chip. It
takes rectified left and right edge points from the stereo front-end on two
32-bit AXI4-Stream ports, matches each row by an ordering-constrained dynamic
program over a band of 27 right points for every left point, and returns
subpixel disparities on a 48-bit AXI4-Stream port. The block `cringle_sm` is
one flat level on sky130_fd_sc_hd with six SRAM macros. Configuration and
status sit on a serial register ring in a 10 MHz clock domain.

The current release is 4.0, the 128-point derivative: release 2.1's design
for camera pairs whose rows carry at most 128 edge points per image, with six
sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the 2 kbyte ones, in a
die of 2328.06 x 1463.36 um. Its ports, clocks (`core_clk` at 11.111 ns at
ss, 1.60 V, 100 C), modes and port budgets are release 3.0's. The earlier
releases are in the Cringle-SM release history.

![Routed layout of release 4.0](runs/layout.png)

## Release 4.0

Its RTL is release 2.1's with the top parameter `ROW_POINTS` at 128
(`eco/release_4_0.patch`), frozen and proved equal to release 2.1's at 256
points. Its layout is the shared stage scripts in `build/flow_4_0` with its
own outline, floorplan and pins (Cringle-SM specification, Release 4.0), and
the clock trunk on met3 and met4 with its own wire table (R31). The figures
come from layout E, built at `672c24e` with 8 threads
(`runs/release_4_0.sha256`). The whole sign-off run of level `cringle_sm_128`
on it and then `signoff run signoff/cringle_sm_128.toml --release` ended in
SIGNOFF PASS (R32), and `make signoff` from a clean clone rebuilt it byte for
byte and passed with every own check (R33). The Cringle-SM integration notes
(Release 4.0) say what changed for the integrator.

| target | limit | release 4.0 | run |
|---|---|---|---|
| die area | 3,406,200 to 3,407,400 um2 | 3,406,790 um2 (3.0: 3,520,587); core 45.0% at the floorplan, 51.6% placed with the macros | R32 sign-off, R28 |
| macro area, six SRAMs | 1,140,000 to 1,150,000 um2 | 1,144,275 um2 | R32 sign-off |
| power at the workload's video-rate rows, sign-off's analysis | <= 82.8 mW | 53.57 mW (estimate; 3.0: 76.56) | R32 sign-off |
| power, rows at the video rate and back to back | a figure | 66.28 and 95.56 mW, steady back to back 97.87 mW (estimates; 3.0: 86.22, 106.44 and 109.30) | R32 `make power-windows` |
| core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 11.111 ns | +1.151 ns (3.0: +0.765) | R32 sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.133 ns (3.0: +0.113) | R32 sign-off |
| scan shift at 25 MHz | slack >= 0 | +16.14 ns setup, +0.133 ns hold | R32 sign-off |
| function | the frozen RTL | 12 of 12 runs of the derivative's bench pass | R32 sign-off bench |
| pin order | release 2.1's | 0 changes against release 2.1's final DEF | R32 sign-off `frozen` |
| every stage within its own margin | 0 misses | 0 misses (synthesis +0.002 ... detailed route +0.845 ns) | R33 `make stage-margins` |
| global-route overflow after the last pass | none before detailed routing | 0 | R33 `make overflow-figure` |
| row interval, full rows back to back | <= 300 cycles | 156 cycles | R32 bench |
| row latency, last point in to last match out | <= 640 cycles | 325 cycles | R32 bench |
| size | at most 72,000 cells | 37,640 | R32 sign-off |
| static IR drop per rail, 3.6 mW per SRAM | <= 3% | 0.177% (estimate; 3.0: 0.255%) | R32 sign-off |
| SRAM clock no earlier than its capture registers | lead <= 0 | -0.391 ns at ss, -0.098 ns at ff | R31 final stage of layout E |
| `core_clk` skew at ss, routed | 0.2 ns aim | 0.225 ns by the sign-off's clock check (layout B: 0.245; 3.0's flow figure 0.422) | R31, R32 sign-off |
| clock trunk outside met3 and met4 | <= 5% | 1.37% (layout B: 8.48%) | R33 `make trunk-share` |
| RC correlation, global route against extraction | within 10% a layer, 0.4 ns on 200 endpoints | worst met1 +5.5%, endpoints within 0.236 ns, on 2.1's fit | R33 `make rc-correlation` |
| scan chains, control outputs after reset | 8 in core_clk and 1 in ring_clk, never unknown | 9 of 9 chains shift, no unknown output | R33 own checks |
| DRC (KLayout deck), LVS, antennas | clean | 0 violations, clean, 0 nets | R32 sign-off |
| coverage of lines and branches | >= 90% | 99.7% and 99.3% | R32 sign-off |
| mutants caught, all and control | 85% and 70% (26 of 30, 14 of 20) | 27 of 30 and 16 of 20 by the derivative's bench; every survivor proved (`make mutant-proofs-4.0`, 14 of 14 runs) | R32 sign-off |

Power, static drop and the SRAM paths rest on the SRAMs' typical-only view
and are estimates.

Closed:

- The lock of `cringle_sm_128`, with the frozen outline as its die goal.
- The clock tree (R31): the nets that feed clock gates held to the trunk
  layers and the trunk table refitted on release 4.0's own extraction; the
  trunk share is checked by `make trunk-share`, which fails on release 3.0's
  layout. The ECO repairs slew after its hold repair, and the final stage
  stops on a slew, load or fanout violation.
- The tests: mutant 13 of the derivative's draw (the array's clock gate held
  open) proved by `array_gate_open`, and caught outside the sign-off bench by
  `make gate-activity-4.0`; the pacing lead of 16 and the stalled-sink depth
  (nine match beats; two rows and 26 beats a stream, at both row sizes,
  `make stall-depth`) checked exactly; release 2.1's `backtrace_enable` proved
  at its own band.
- The hand-off views, read back, and their compare with release 3.0's
  (`make compare-views`): ports equal, outline, pins, straps, macros and
  obstructions reported.
- `make signoff RELEASE=3.0` from a clean clone: SIGNOFF PASS, own checks
  status 0 (R33).
- The review findings G1 to G5 as rows of the Cringle-SM design review.

Open, and listed in the Cringle-SM verification:

- The routed skew of `core_clk` is 0.225 ns at ss by the sign-off's clock
  check against the 0.2 ns aim, after four attempts (R31). The estimates
  that the tree is balanced on miss the routed leaf and trunk nets by
  amounts that follow their surroundings, and a routed correction balanced
  on the flow's extraction (0.212 ns there) read 0.262 ns on the sign-off's
  extractor and was dropped.
- The sign-off bench cannot see a clock gate that runs without its enable;
  `make gate-activity-4.0` checks that on the RTL only.
- The proof of mutant 13 cuts the band cells' outputs and ties them by a
  port list written by hand.
- The pacing monitor's first step after a left-last pair follows the RTL's
  own timing, which the specification does not give exactly.
- Carried: the SRAM clock pins are not compared by equivalence; metastability
  is not simulated; glitch power is left out; SRAM paths, power and drop rest
  on a typical-only view (estimates); density rules are not run and there is
  no metal fill.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
Python 3.11 with pytest, the sky130A kit under `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence tools named in the tools notes
in `tools/`. Make `build/` a link to a folder outside the checkout if you want
the results kept elsewhere; otherwise it is created.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and those of the patched sources of
releases 1.1 to 2.1 and 4.0. For release 4.0 it runs `signoff run` on the
lock, design description, testbench, coverage and mutants, the RTL
equivalence at 256 points against release 2.1, the flow through global
placement, scan stitching, spare cells and SRAM clock gates, the flow log
check (no unconstrained endpoint, no constraint that matches nothing, no
unconnected supply, no illegal macro), the equivalence proof of the stitched
netlist, `signoff run --early` on the placed layout, the floorplan, scan
shift and reset X checks, the stalled-sink depth at both row sizes and the
clock gates' activity check. For release 3.0 it keeps the design and bench,
the RTL equivalence of release 2.1 against 2.0, the flow to its SRAM clock
gates with the log, equivalence and floorplan checks, and then the design
and bench of releases 2.1, 2.0 and 1.2.
It ends with a line `N passed, N failed`.

The routed layouts, the whole sign-off run and the project's own checks run
in `make signoff`, outside CI. `make signoff` signs off release 4.0, and
`make signoff RELEASE=3.0`, `2.1`, `2.0`, `1.2`, `1.1` or `1.0` an earlier
release. Layouts are built with 8 threads (`THREADS`, 8 by default), since
the layout tools' results depend on the thread count and the recorded
digests were made with 8.

| target | result |
|---|---|
| `make sources` | releases 1.1, 1.2, 2.0 and 2.1's RTL, bench, model and cases in `build/src_1_1`, `build/src_1_2`, `build/src_2_0` and `build/src_2_1` |
| `make views` | hand-off views of the release (`RELEASE=` as for `make signoff`): GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, each read back |
| `make compare-views` | the release's views against the release before it |
| `make power-windows` | power by unit and kind, SRAM port and group rates, and power over the whole workload run, rows at the video rate and rows back to back |
| `make overflow-figure` | the global router's final overflow of the release's layout, read from its last report |
| `make mutant-proofs`, `make mutant-proofs-4.0` | the proofs behind the surviving mutants of release 2.1's and 4.0's draws, each also run on a broken copy (outside CI) |
| `make final-4.0` | release 4.0's layout in `build/flow_4_0`, from the routed layout through its ECO (`make eco-4.0`) |
| `make trunk-share` | the clock trunk's wire outside met3 and met4 on release 4.0's layout, and on release 3.0's as the broken case |
| `make stall-depth`, `make gate-activity-4.0` | the stalled-sink depth at 128 and 256 points, and the clock gates' activity on release 4.0's RTL, each with a broken copy |
| `make signoff` | the release from a clean checkout, the sign-off command and the project's own checks |
| `make layout-picture` | the picture at the top of this page, `runs/layout.png`, from the final layout |

## Documents

The documents in `doc/` are:

- the Cringle-SM specification, the plan of record, with the algorithm,
  clocking, budgets, outline, floorplan, pins, placement, power grid, clock
  trees and stage margins
- the Cringle-SM interface, with ports, pin order, transfers, the register
  ring and the outcome wherever requests meet
- the Cringle-SM integration notes, with what chip integration needs
- the Cringle-SM design review, with the review findings and what covers each
- the Cringle-SM verification, with the testbench runs, coverage, surviving
  mutants, the project's own checks and what is not checked
- the Cringle-SM release history, with releases 1.0 to 3.0 and how each is
  built

The runs record in `runs/` holds the table of layout runs and a record of each
run that decided something. The tools notes in `tools/` give the tools, their
versions and which one runs each step.
