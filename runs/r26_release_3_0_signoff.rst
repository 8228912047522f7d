R26 Release 3.0 sign-off
========================

Layout A (R25, built at ``c987f84`` with 8 threads) was signed off with
``signoff run signoff/cringle_sm_90_compact.toml -j 8`` in 23 minutes:

::

  figures: bench_row_latency_cycles=581 bench_row_interval_cycles=284 synth_cells=37935
  die_area_um2=3.5206e+06 core_area_um2=3.4394e+06 cell_area_um2=5.3218e+05 wire_length_um=2.5867e+06
  power_mw=76.563 period_ns=11.111 setup_slack_ns=0.76486 hold_slack_ns=0.11327 ...
  SIGNOFF FAIL cringle_sm_90_compact (not signed off): 30 passed; failed: record; not applicable:
  rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row for the new level.
The run's figures were written there (``e31793d``). With the rows in place, ``signoff run
signoff/cringle_sm_90_compact.toml --release -j 4`` on the same build took 24
minutes:

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_90_compact: 31 passed; not applicable: rebuilt, levels, faults

==============================  ==============================  ==============================
figure                          release 3.0, A                  release 2.1, H
==============================  ==============================  ==============================
setup at ss, 11.111 ns          +0.765 ns                       +1.029 ns
hold at ff                      +0.113 ns                       +0.114 ns
scan shift, setup and hold      +16.02 ns, +0.113 ns            +15.88 ns, +0.114 ns
power at the workload           76.56 mW (estimate)             74.34 mW (estimate)
static drop, VPWR and VGND      0.255%, 0.247% (estimate)       0.23% (estimate)
die area                        3,520,587 um2                   4,656,707 um2
cell area                       532,179 um2                     538,732 um2
wire length                     2.587 m                         2.318 m
cells (sign-off count)          37,428                          37,935 synthesized
``core_clk`` port skew at ss    0.210 ns of 0.5                 n/a here
==============================  ==============================  ==============================

The worst setup path runs in the band array (``u_array.stage_penalty[6][1]``
to pair 6's odd cell), where release 2.1's worst lay at the SRAM reads: the
band holds the same cells in less than half of release 2.1's logic area, and
the wire length grew 12% with the paths up the spaces beside the stacks. The
drop came out under the plan's 0.34% because the load is spread along the
straps and the sign-off feeds every strap at both ends. Power rose by 2.2 mW
with the wire.

The project's own checks on the same layout:

========================================  ================================================
check                                     result
========================================  ================================================
``make scan-check-final``                 9 of 9 chains shift, self-test rejects 2 of 2
``make x-check-final``                    no unknown control output after reset
``make stage-margins``                    0 misses: synthesis +0.052, placement +0.920,
                                          tree +0.098 / +0.058, global route +0.385 /
                                          +0.110, detailed route +0.341 / +0.084 ns
``make rc-correlation``                   on release 2.1's fit: met1 +5.7%, met2 -1.4%,
                                          met3 -5.3%, met4 +7.3%; 200 endpoints within
                                          +0.228 ns; no refit needed
``make overflow-figure``                  0
``make spare-coverage-3.0``               2 of 53,847 logic cells beyond a spare kind's
                                          reach (two repair buffers)
``make ci-floorplan`` (placed layout)     every item of the compact plan passes; 12
                                          broken copies fail as they should
SRAM clock order                          worst lead -0.402 ns at ss, -0.110 ns at ff
placed utilization                        64.8% of the core (standard cells and macros,
                                          detailed placement); 65.9% at the final stage
release 2.1 rebuilt                       from a clean clone of ``c987f84``: netlist,
                                          final netlist and final DEF equal
                                          ``runs/release_2_1.sha256``
``make compare-views`` (R27)              names, directions, uses, layers, edges and
                                          order equal to release 2.1's; outline 2366.24 x
                                          1487.84 um, every pin moved along its edge,
                                          obstructions new; Liberty arcs as figures
``make gate-probe`` (R27)                 20 of 20 breakages caught by their own assertion
========================================  ================================================

Power three ways (``make power-windows POWER_RELEASE=3.0``, typical corner,
SRAMs at 3.6 mW each, estimates), beside release 2.1's (R21):

=============================  ============  ============
window                         release 3.0   release 2.1
=============================  ============  ============
whole workload run             77.01 mW      74.83 mW
rows at the video rate         86.22 mW      83.67 mW
rows back to back              106.44 mW     103.07 mW
rows back to back, steady      109.30 mW     105.77 mW
clock tree buffers (whole)     699, 11.3 mW  658, 10.6 mW
=============================  ============  ============

The whole run lies within 2% of the sign-off's 76.56 mW, as the script
requires. The goal of 82.8 mW binds the sign-off's figure and is met; the
rows at the video rate alone draw 3.4 mW over it, as release 2.1's drew 0.9
mW over it.

The CI steps ran from a clean clone of ``3ad6a2a`` with an empty HOME:
``.ci/run`` passed 14 of 14 steps in 16 minutes (the sign-off's lock,
design, bench, coverage and mutants of ``cringle_sm_90_compact`` in 8.2 min,
with 27 of 30 and 15 of 20 mutants caught by the locked bench alone).
