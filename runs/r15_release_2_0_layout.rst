R15 Release 2.0 layout
======================

Release 2.0 is laid out by release 1.0's stage scripts in ``build/flow_2_0``
at 11.111 ns, with the floorplan, pins and grid of release 1.2 (the same
scripts) and a spare-cell stage ahead of detailed placement. Four layouts
decided something; the last is the signed-off one (R16), built at commit
``4ab4a99`` with 8 threads.

========  ====================  ========  =========  ========  ========  ========  ===========================
layout    RTL                   margins   RC fit     global    detailed  final     outcome
                                                     route     route     (flow)
========  ====================  ========  =========  ========  ========  ========  ===========================
A         release 1.2's, for    1.x       1.0's      +0.271    +0.066    +0.165    sign-off: every check but
          10.111 ns                                                                ``record`` (+0.338 ns)
B         release 2.0's         1.x       1.0's      +0.536    +0.428    +0.528    margins measured
C         release 2.0's         2.0       1.0's      +0.316    +0.405    +0.504    met4 estimate 10.9% low
D         release 2.0's         2.0       2.0's      +0.149    +0.252    +0.353    signed off (R16)
========  ====================  ========  =========  ========  ========  ========  ===========================

Slack in ns at the slow corner, each at its own stage's period (global
routing at 10.861 ns with release 1.x's margins and 10.761 ns with 2.0's,
detailed routing at 11.011 ns, final at 11.111 ns). No layout left a
setup or hold miss at any stage or a router violation.

Spare cells
-----------

The first spare stage kept the spares out of the channels between the
SRAMs, so it laid 200 clusters and 296 cells, the channels' read buffers,
were beyond reach. ``flow/spares.tcl`` now counts the channels' cells and
lays clusters in them as release 1.1 did, and adds a cluster for any group
of cells beyond 90% of a kind's reach. On layout D it laid 242 clusters (10
added for reach), 3,388 cells, and the core went from 48.5% to 49.6% used.
Global-route congestion at the channel mouths was the same with and without
the channel clusters. On the final layout 9 of 56,097 logic cells lie beyond
a kind's reach, all repair and clock buffers that later stages put where
there was no logic at the spares' stage (worst ``rebuffer1579``, 161% of
o21ai_2's reach, at 179, 196 um); ``make spare-coverage-2.0`` names them.

Stage margins
-------------

Layout B ran with release 1.x's margins and measured each step at the full
period: synthesis +1.01 ns by its own estimate, placement +0.72, clock tree
+0.46, global route +0.79, detailed route +0.53, the flow's final +0.53 and
the sign-off command about 0.17 ns more than the flow (layout A: +0.338
against +0.165). Placement took 0.39 ns from the synthesis estimate, the
tree 0.26 ns from placement, and detailed routing 0.16 to 0.26 ns from
global routing (layouts A and B). Global routing's margin therefore rose to
0.35 ns (0.1 ns for detailed routing and 0.26 ns for the step); the other
margins stayed, since each covers its measured step. Layout C and every
later one met every stage's margin (``make stage-margins``, 0 misses).

Wire RC
-------

On layout C the global-route estimate, still release 1.0's fit, read met4's
capacitance 10.9% under extraction (limit 10%), with the 200 worst
endpoints within 0.227 ns. ``tech/fit_rc.py`` refitted the table on layout C
into ``tech/rc_fitted_2_0.csv`` (met4 0.2103 to 0.2361 fF per um, the other
layers within 5%), and release 2.0's flow reads it through
``build/tech/rc_2_0.tcl``. Release 1.x keeps release 1.0's table and its
digests. Layout D, built with the new fit:

=======  ============  ============  ========
layer    estimate pF   extracted pF  error
=======  ============  ============  ========
met1     122.03        122.53        -0.4%
met2     138.48        136.81        +1.2%
met3     90.89         90.86         +0.0%
met4     54.31         55.99         -3.0%
=======  ============  ============  ========

The 200 worst endpoints moved by -0.179 to +0.319 ns from global route to
extraction (mean +0.094 ns), within 0.4 ns.

SRAM clock slew
---------------

The first sign-off run of layout D failed ``electrical`` on three SRAM clock
pins over their 0.15 ns limit at ss::

  fail slew/func/ss_100C_1v60: 3 pins over; worst u_left_odd.u_macro/clk0
  0.1803 ns (at most 0.15), u_right_even.u_macro/clk1 0.1637 ns

Each sat behind a clkdlybuf4s50_2 that the clock-order rule had chosen at
global routing, and repair leaves clock nets alone. The routed ECO stage
(``flow/eco.tcl``) now puts a clkbuf_2 between the delay cell and every SRAM
clock pin over 0.135 ns (six pins), and repairs hold after it. The worst
SRAM clock slew at ss fell to 0.133 ns, and the SRAM clocks still lag their
capture registers (worst -0.070 ns at ff).

Layout D
--------

========================================  =========================
figure                                    value
========================================  =========================
cells after synthesis                     40,101
core used after detailed placement        49.6% (logic 11.2%)
core_clk insertion at ss, skew            4.302 to 4.580 ns, 0.278 ns
core_clk insertion at ff, skew            1.417 to 1.514 ns, 0.097 ns
ring_clk insertion at ss, skew            2.385 to 2.447 ns, 0.063 ns
nets routed again by the ECO              660
router violations, antenna violations     0, 0
========================================  =========================

The worst class at every routed stage is the stream inputs
(``make timing-classes``): +0.252 ns at detailed routing, a path from
``s_*_tdata`` into a bucketer's ``write_data`` that carries the hold
repair's delay cells, since the port budgets leave 0 ns of minimum delay
outside. The add-compare-select loop keeps +0.420 ns there.
