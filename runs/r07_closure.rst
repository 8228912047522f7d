R07 Closure: SRAM input slew, clock insertion delay and RC correlation
======================================================================

Three findings on the signed-off layout of R06 reached the layout. Each was
fixed in the flow, and the block was rebuilt from synthesis and taken
through the whole sign-off run again. The layout of this record was built at
commit ``d2038c9``; the commits after it up to release 1.0 change only
comments, documents and the scan trace script, and the release run (R08)
rebuilt the same layout from a clean clone. Every "after" figure below comes
from this layout.

SRAM input slew
---------------

The kit's typical view of the SRAM is characterized at input transitions up
to 0.04 ns on every pin, and the run-time copy had dropped that limit on the
address and mask pins, so every SRAM setup, hold and clock-to-output of R06
was read far beyond its table. The worst transition of each pin class on the
six SRAMs, as ``flow/final.tcl`` now reports it
(``build/flow/reports/final_sram_pins.rpt``):

============  ====  ======  ======  ======  ======
pin class     pins  R06 ss  R07 ss  R06 ff  R07 ff
============  ====  ======  ======  ======  ======
clocks        12    0.222   0.140   0.097   0.057
chip selects  12    0.319   0.099   0.128   0.041
write enable  6     0.337   0.108   0.141   0.045
address       108   0.373   0.104   0.179   0.045
data in       192   0.469   0.136   0.201   0.056
mask          24    0.001   0.001   0.001   0.001
============  ====  ======  ======  ======  ======

Figures in ns.
The mask pins are tied, so they do not switch. The nets into the SRAMs are
now held to 0.15 ns at ss, the clock tree's own bound, by a limit on every
SRAM input in the run-time copy of the view (commit ``20c1109``). That keeps
the extrapolation to under four times the table's reach instead of twelve.
Repair meets it at every stage, and no SRAM path came near failing. A tighter limit
would need a strong driver beside every one of the 354 SRAM inputs for
little gain, since no limit that a cell can meet reaches the table. The SRAM
clock delay cells had given the clock pins up to 0.22 ns, so they are now
the double-drive ``clkdlybuf4s*_2``. The sign-off entry that excused the
unmeetable 0.04 ns limit on the address and mask pins is gone, since the
limit is now met.

Clock insertion delay
---------------------

``core_clk`` reached its registers 4.47 to 4.67 ns after its pin at ss in
R06, a third of the period. The path to the latest register was:

==========================================  ==========  =========
part                                        delay, ns   at, ns
==========================================  ==========  =========
pin to the root buffer's input              0.15        0.15
root buffer ``clkbuf_16`` beside the pin    0.36        0.52
six tree levels toward the array            1.55        2.07
leaf buffer                                 0.25        2.32
array clock gate ``sdlclkp_4``              0.33        2.65
five levels of the gated branch             1.82        4.47
==========================================  ==========  =========

The levels are 0.2 to 0.4 ns each, one buffer for every 400 to 600 um of the
2.7 by 1.7 mm core, and no buffer on this path stands idle. The builder taps
every clock gate at the full depth of its tree and then delays the ungated
registers to match the branch behind the gate: an ungated register of R06
waited behind eight single-fanout buffers, 1.74 ns, before its last two
levels. The SRAM clock pins had one delay cell each on top, up to 0.51 ns
(``clkdlybuf4s25_1``), to lag their capture registers.

Allowed to copy clock gates (commit ``7ff0f87``, option in
``tools/layout_hooks.tcl``), the builder split the three 40-register gates
and tapped the array's and backtrace's gates higher. On one placement, with
and without the option, the clock-tree stage gave:

==========================================  ===============  ===============
figure at the clock-tree stage, ss          without copies   with copies
==========================================  ===============  ===============
array gate's clock pin                      2.11 ns          1.57 ns
backtrace gate's clock pin                  2.75 ns          1.81 ns
``core_clk`` insertion delay                4.40 to 4.45 ns  3.53 to 3.64 ns
``core_clk`` skew                           0.057 ns         0.112 ns
==========================================  ===============  ===============

A tree built from trunks of its own for the two large gates was tried on the
R06 placement and not kept. The ungated registers alone needed 3.7 ns there,
because they are spread over the whole core, so the trunks would have saved
at most 0.7 ns and left five branches to balance by hand at two corners.

On the routed layout, derates included (``build/flow/reports/final_clocks.rpt``):

========  ======  ==============  ==============  ========  ========
clock     corner  R06, ns         R07, ns         R06 skew  R07 skew
========  ======  ==============  ==============  ========  ========
core_clk  ss      4.467 to 4.670  3.489 to 3.675  0.204     0.186
core_clk  ff      1.475 to 1.548  1.160 to 1.223  0.073     0.064
ring_clk  ss      2.663 to 2.683  2.417 to 2.437  0.019     0.020
ring_clk  ff      0.873 to 0.895  0.796 to 0.825  0.022     0.029
========  ======  ==============  ==============  ========  ========

The path to the latest register is now the root buffer (0.37 ns), three
levels to the array's gate (1.17 ns), the gate (0.39 ns) and four levels of
the gated branch (1.73 ns). Skew stayed within the 0.2 ns target, the slew
at the typical corner is 114 ps, and the SRAM clock pins lag their
capture registers by 0.096 ns or more at ff. The ring clock fell less, from
2.66 to 2.42 ns, since its tree was not changed.

RC correlation
--------------

On the first layout with the copied gates the correlation check failed: the
worst of the 200 endpoints was 0.484 ns from its extracted slack, against
0.4 ns. 181 of the 200 were array registers behind the gated clock, on
register-to-register paths of about 40 cells. The clock arrivals moved
together after extraction (+0.10 ns launch, +0.09 ns capture) and cancelled.
The data paths were estimated slow by 0.21 ns on average, in capacitance,
not resistance. Two causes showed, by swapping extracted values into one
group of nets at a time:

- Short nets are overestimated, whatever their layer: the estimate over
  extraction was 1.45 for nets under 2 um, 1.17 at 4 to 8 um and 1.04 at 16
  to 32 um. The estimate counts the pin span plus 1.3 to 2 um, where the
  router draws at or below the span. Nets under 16 um explain 0.16 of the
  0.19 ns mean shift. No setting of the flow reaches this.
- Global routing lifted 6,900 short nets to met3 and met4 or sent them round
  met1 detours, which detailed routing draws on met1 and met2. The worst
  endpoint had a 3.8 um net routed globally as a 21.5 um detour (3.7 fF
  against 0.6 fF).

The second is the flow's: global routing held back 45% of met1 and 35% of
met2, as the placement's trial route does. At 30% and 25% (commit
``d2038c9``) the detours and most of the lifts were gone:

==========================  ============  ============
figure                      0.45 / 0.35   0.30 / 0.25
==========================  ============  ============
met1 C error                -2.4%         -2.1%
met2 C error                +1.3%         +3.6%
met3 C error                +4.2%         +3.4%
met4 C error                -0.1%         -7.5%
worst endpoint error        0.484 ns      0.338 ns
global-route overflow       2 edges       0
detailed routing time       116 s         82 s
==========================  ============  ============

met4 now reads -7.5% because the per-layer fit was made on the old layer
split; it is within the 10% limit, so the fit was not redone. The short-net
surplus of about 0.15 ns stays, as a known pessimism of the global-route
estimate on deep paths. A second routing order with the new settings gave
0.343 ns, so the figure is not one draw's luck, but there is still little
room under 0.4 ns.

Sign-off
--------

The whole sign-off run on this layout, with ``--record``, which wrote the
figures of ``runs/signoff.csv``:

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  bench        15 of 15 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  antenna      1 of 1 items passed, 89 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  crossings    5 of 5 items passed, 104 s
  PASS  macros       7 of 7 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 141 s
  PASS  electrical   19 of 19 items passed, 142 s
  PASS  slack        42 of 42 items passed, 145 s
  PASS  corners      12 of 12 items passed, 150 s
  PASS  placement    4 of 4 items passed, 170 s
  PASS  coverage     3 of 3 items passed, 196 s
  PASS  gatesim      22 of 22 items passed, 261 s
  PASS  rtl          6 of 6 items passed, 266 s
  PASS  constrained  19 of 19 items passed, 284 s
  PASS  clocks       16 of 16 items passed, 284 s
  PASS  exceptions   3 of 3 items passed, 287 s
  PASS  sdc          21 of 21 items passed, 288 s
  PASS  power        4 of 4 items passed, 292 s
  PASS  routing      6 of 6 items passed, 326 s
  PASS  ir           2 of 2 items passed, 359 s
  PASS  mutants      2 of 2 items passed, 400 s
  PASS  lvs          10 of 10 items passed, 676 s
  PASS  drc          3 of 3 items passed, 1187 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cringle_sm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of the two layouts, the project's own checks included:

===================================  ===========  ===========
figure                               R06          R07
===================================  ===========  ===========
setup slack, func, ss                +1.225 ns    +1.775 ns
hold slack, ff                       +0.079 ns    +0.072 ns
setup slack, shift, ss               +16.23 ns    +15.63 ns
clock latency, core_clk, ss          4.38 ns      3.43 ns
clock skew                           0.273 ns     0.192 ns
port skew                            0.151 ns     0.102 ns
clock slew, typical                  112 ps       114 ps
SRAM clock lead, worst               -0.109 ns    -0.096 ns
SRAM input slew, worst at ss         0.469 ns     0.140 ns
static drop, worst rail              0.26%        0.25%
power, workload                      84.4 mW      82.8 mW
utilization                          48.7%        48.6%
cells placed                         48,620       48,626
standard-cell area                   467,078 um2  465,656 um2
global-route C error, worst layer    3.7%         7.5% (met4)
endpoint slack error, worst of 200   0.365 ns     0.338 ns
stage margins missed                 0            0
scan chains shifting                 9 of 9       9 of 9
unknown control outputs after reset  0            0
===================================  ===========  ===========

Power and drop rest on the SRAMs' typical-only view and are estimates. The
project's own checks passed on this layout once the scan trace followed the
kit's inverting buffer ``bufinv_8``, which repair had placed on chain 2: the
simulated shift was right, but the trace stopped at that cell (commit
``af80cfd``).
