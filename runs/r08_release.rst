R08 Release 1.0 run
===================

Release 1.0 was built from a clean clone of commit ``f2579b4`` with an empty
``build/``, on 8 threads. ``make signoff`` ran every stage from synthesis to
GDS and the views (each read back), the whole sign-off run and the project's
own checks, and passed in 28 minutes. ``signoff run signoff/cringle_sm.toml
--release`` then ran on the same build, into a folder of its own, and passed
in 22 minutes. The run started at 05:31 UTC and ended at 06:23 UTC.

The verdict of ``make signoff``'s sign-off run:

::

  SIGNOFF PASS cringle_sm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 25 s
  PASS  bench        15 of 15 items passed, 51 s
  PASS  crossings    5 of 5 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  grid         7 of 7 items passed, 121 s
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  electrical   19 of 19 items passed, 124 s
  PASS  slack        42 of 42 items passed, 126 s
  PASS  antenna      1 of 1 items passed, 135 s
  PASS  corners      12 of 12 items passed, 135 s
  PASS  macros       7 of 7 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  constrained  19 of 19 items passed, 190 s
  PASS  clocks       16 of 16 items passed, 190 s
  PASS  exceptions   3 of 3 items passed, 191 s
  PASS  sdc          21 of 21 items passed, 191 s
  PASS  placement    4 of 4 items passed, 197 s
  PASS  power        4 of 4 items passed, 242 s
  PASS  gatesim      22 of 22 items passed, 242 s
  PASS  rtl          6 of 6 items passed, 250 s
  PASS  routing      6 of 6 items passed, 354 s
  PASS  ir           2 of 2 items passed, 354 s
  PASS  mutants      2 of 2 items passed, 414 s
  PASS  lvs          10 of 10 items passed, 731 s
  PASS  drc          3 of 3 items passed, 1356 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv``, which
R07 wrote, and every one was within 2%. Every figure of the README's table
came out as it stands there, so the README needed no correction:

===================================  ==================  =============================
figure                               README (R07)        release run
===================================  ==================  =============================
setup slack, func, ss                +1.775 ns           +1.775 ns
hold slack, ff                       +0.072 ns           +0.072 ns
setup slack, shift, ss               +15.63 ns           +15.63 ns
clock latency, core_clk, ss          3.43 ns             3.43 ns
static drop, worst rail              0.25%               0.25%
power, workload                      82.8 mW             82.8 mW
utilization                          48.6%               48.6%
coverage, lines and branches         99.7% and 99.0%     99.7% and 99.0%
mutants, all and control             27 of 30, 18 of 20  90% and 90%
row interval and latency             284 and 581 cycles  284 and 581 cycles
SRAM input slew, worst at ss         0.140 ns            0.140 ns
SRAM clock lead, worst               -0.096 ns           -0.096 ns
global-route C error, worst layer    7.5% (met4)         7.5%
endpoint slack error, worst of 200   0.338 ns            0.338 ns
stage margins missed                 0                   0
scan chains shifting                 9 of 9              9 of 9
unknown control outputs after reset  0                   0
views read back                      pass                pass, 26 broken copies caught
===================================  ==================  =============================

The slow timing model against the final layout's own timing on the same
build (``build/views/views_readback.rpt``), port slews at 0 ns and outputs at
0.010 pF plus the model's pin capacitance:

::

  s_left_tdata[0] setup to core_clk, data rise                -1.79560  -1.79560      0.0   -2.01246    216.9
  s_left_tdata[0] setup to core_clk, data fall                -1.42516  -1.42516      0.0   -1.65045    225.3
  s_left_tvalid setup to core_clk, data rise                   1.86463   1.86463      0.0    1.49660    368.0
  s_left_tvalid setup to core_clk, data fall                   1.88781   1.88781      0.0    1.50143    386.4
  ring_sdi setup to ring_clk, data rise                       -0.05100  -0.05100      0.0   -0.24806    197.1
  ring_sdi setup to ring_clk, data fall                        0.72493   0.72493      0.0    0.50851    216.4
  m_match_tdata[0] clock to output from core_clk, data rise    4.56014   4.78738   -227.2    4.55941      0.7
  m_match_tdata[0] clock to output from core_clk, data fall    4.38947   4.60597   -216.5    4.38664      2.8
  m_match_tvalid clock to output from core_clk, data rise      4.66866   4.90132   -232.7    4.66793      0.7
  m_match_tvalid clock to output from core_clk, data fall      4.77410   5.00990   -235.8    4.77133      2.8
  ring_sdo clock to output from ring_clk, data rise            4.59694   4.82633   -229.4    4.59650      0.4
  ring_sdo clock to output from ring_clk, data fall            4.64262   4.87165   -229.0    4.63966      3.0

The setup arcs carry the constraints' derates and match the layout with them.
The clock-to-output arcs leave the derates out, so they read 217 to 236 ps
below the derated layout and within 3 ps of it without derates. A top that
times the model must apply the same 5% late derate to its arcs.

A first attempt at this run was spoiled: a sign-off process left from an
interrupted start wrote into the new clone's ``build/signoff`` while
synthesis ran, and ``make signoff`` then refused that folder ("holds files
that signoff did not write"). Its release run passed on the same build. The
run above was repeated in a fresh clone with no other process running.

The read-back's stop on a broken view was seen once by hand, on a copy of the
views with a Liberty model whose bracket was left open:

::

  readback: abstract: FAIL typical Liberty: [ERROR STA-0164] ... line 2042, syntax error: a bracket is not closed
  views: FAIL in read-back, ports, self-test

That copy was not kept. Power and drop rest on the SRAMs' typical-only view
and are estimates, and the kit's density rules were not run.
