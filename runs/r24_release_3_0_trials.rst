R24 Release 3.0 trials at global routing
========================================

Release 3.0's flow runs release 2.1's stage scripts and settings in
``build/flow_3_0`` on release 2.1's netlist, with the compact floorplan
(``FLOORPLAN_PLAN=compact``), the west gap of R23 and the pins at their own
centres. Two trials were judged at global routing, 8 threads.

Trial 1
-------

The first run stopped in detailed placement (DPL-0033): the SRAM gate stage
had put ``u_left_even``'s read-port gate against a spare tie cell, inside the
site of padding that legalization keeps beside a tie cell. The gate stage now
counts that padding as taken (``flow/sram_gates.tcl``); release 2.1's gates
stood clear of every tie cell, so its layout is unchanged.

The run then reached global routing with timing met and an overflow of 38
tracks after the last rerouting pass (``make global-route-3.0``, which stops
on any overflow):

.. image:: r24_trial_1.png
   :width: 800

::

  check_overflow: met2: usage 37.07%, overflow 36 (horizontal 0, vertical 3)
  check_overflow: met3: usage 36.84%, overflow 2 (horizontal 1, vertical 0)
  check_overflow: final overflow 38, usage 28.60%; tightest area (1614.6, 772.8) (1642.2, 800.4) um:
  117% of what detailed routing can fill; 2.0% of the die is above 100%.

Every overflowing global routing cell was vertical and stood in the inner
gaps or at their mouths on the band: from y = 524 um, the row that the lower
macros' bottom edges cross, up to 869 um, in x 1511 to 1642 um (east gap)
and 745 to 807 um (west gap). The picture shows why: the placer had filled
both gaps from end to end, 3,065 cells in the west gap (the backtrace's
among them) and 4,315 in the east gap (the array's), with their spare
clusters. Their nets ran the length of the gaps beside the 146 and 176 nets
that R23 counted there. Release 1.x met the same fault in its channels.

Trial 2
-------

The floorplan puts soft blockages over the four spaces beside the stacks,
from the band to the north space, open for 60 um on each side of the channel
mouths so that the read capture can stand there. A first try with
routability-driven global placement built the same placement as trial 1,
because this placer already judges congestion from global routes, and was
stopped. Trial 2 ended global routing with no overflow:

::

  check_overflow: met2: usage 38.66%, overflow 0 (horizontal 0, vertical 0)
  check_overflow: final overflow 0, usage 28.63%; tightest area (772.8, 110.4) (800.4, 138.0) um:
  103% of what detailed routing can fill; 0.0% of the die is above 100%.

Worst slack of each class at its own stage's period (``make timing-classes
CLASSES_OF=3.0 CLASSES_UPTO=global_route``), beside release 2.1's layout H
at global routing:

=============================  =========  =========  ============  ===========
class                          trial 1    trial 2    trial 2       release 2.1
                               global     placement  global        global
                               route                 route         route
=============================  =========  =========  ============  ===========
add-compare-select             +0.273     +1.108     +0.429        +0.719
band inputs                    +0.229     +0.951     +0.344        +0.513
pair scorer                    +0.273     +0.920     +0.465        +1.015
backtrace slots                +1.061     +1.093     +1.043        +1.295
SRAM read                      +1.050     +2.275     +1.548        +1.039
``u_right_odd`` port 0 read    +1.228     +2.275     +1.923        not timed
stream inputs                  +0.321     +1.200     +0.781        +0.811
match outputs                  +1.354     +2.226     +1.498        +1.033
clock gate enables             +0.495     +2.326     +1.163        +0.988
hold at ff                     +0.123     +0.027     +0.112        +0.111
=============================  =========  =========  ============  ===========

The band's paths lose some of release 2.1's slack (add-compare-select
+0.429 against +0.719 ns), since the band is denser, and the SRAM reads and
outputs gain some. The read of ``u_right_odd``'s port 0 (F2) stays among the
SRAM reads with +1.923 ns: its capture flip-flops stand at the top of the
band under the right stack (y 480 to 514 um in trial 1), not beside the
north pins, because the soft blockage keeps them off those rows as well and
their loads are in the band. The read's wires run 920 um down the east side
space within the cycle.

``scripts/report_unit_placement.tcl`` on trial 2's global route: the array
takes the west and centre of the band (box 274 to 1325 um), the gate the
east (1339 to 2105 um), the bucketers sit under their stacks, and the
backtrace spreads up the centre to the pointer stack's channel (box 814 to
1602 um, up to 1462 um high).

======================  =======  =========  =========  =========
unit                    cells    area um2   centre x   centre y
======================  =======  =========  =========  =========
``u_array``             25,755   211,508    720.5      229.6
``u_gate``              15,541   160,707    1731.0     234.4
``u_backtrace``         6,159    60,908     1236.6     671.0
``u_right_bucketer``    1,221    13,324     1844.9     441.6
``u_left_bucketer``     1,138    12,047     800.3      440.3
======================  =======  =========  =========  =========

Trial 2 went on to detailed routing as layout A (R25).
