Cringle-SM integration
======================

Cringle-SM is delivered as one hard block, ``cringle_sm``, placed beside the
stereo front-end so that the two abut along the block's south edge. This page
lists what you need to place it in the chip, connect it and bring it up. The
behaviour at the ports is in the Cringle-SM interface description.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
layout, and then reads each of them back before it ends:

==========================  =========================================  =========================================
view                        how it is made                             read back with
==========================  =========================================  =========================================
``cringle_sm.gds``          the final DEF streamed by KLayout, merged  KLayout: one top cell, the LEF's outline,
                            with the kit's cell and SRAM GDS           a label for every LEF pin
``cringle_sm.lef``          abstract of the final layout, written in   with the kit's technology LEF in a fresh
                            the slow corner's session                  session; VPWR and VGND as supply pins
``cringle_sm_slow.lib``     timing model, ss 1.60 V 100 C              a fresh session each; ports against the
                                                                       LEF and the netlist; 12 arcs of the slow
                                                                       model against the layout's own timing
``cringle_sm_typical.lib``  timing model, tt 1.80 V 25 C
``cringle_sm_fast.lib``     timing model, ff 1.95 V -40 C
``cringle_sm.v``            final netlist, scan stitched, without      linked with the cell and SRAM views;
                            taps, fill and decap                       ports against the LEF and the models
``cringle_sm_CORNER.spef``  extracted by OpenRCX with the kit's        read onto the linked netlist, a session
                            max, nom and min rules                     a corner; an unmatched net fails
``cringle_sm_func.sdc``     the constraints of each mode as the        read onto the linked netlist; an object
                            timer reads them, from write_sdc           that is not found fails
``cringle_sm_shift.sdc``
==========================  =========================================  =========================================

Each timing model is written in a session with its corner alone and from
constraints without the port driving cells, so the fast model carries the
fast clock-to-output and the block's arcs do not include a driver that the
chip already times. The setup arcs of the models carry the constraints' 5%
on-chip variation derates. The clock-to-output arcs do not: a top that
applies the same late derate of 1.05 to the model's arcs gets the block's own
figure, and a top without derates reads them about 5% early. In R07
the slow model agreed with the block's own timing within 0.01 ps on the
setup arcs and within 3 ps on the clock-to-output arcs without derates.

The read-back stops ``make views`` on any read error or warning, on a port
that the LEF, the three models and the netlist do not all have with the same
direction and width, and on a missing supply pin. Its report and the logs of
each session are in ``build/views``. It breaks 26 copies of the views on each
run and requires every one to fail.

Outline and pins
----------------

The die and core sizes are those of RTL freeze, recorded in the
specification (Size and outline). The 126 stream, clock and match pins are on
the south edge in the front-end's order, and the 27 ring and test pins on the
north edge, as the interface description lists them. Signal pins are on met2.
The block routes signals on met1 to met4 and keeps met5 for its power straps,
so the chip can route over it on met5 only where it keeps clear of those
straps.

Clocks
------

==============  ==========  ===========  ===========================================
clock           function    scan shift   notes
==============  ==========  ===========  ===========================================
``core_clk``    13.333 ns   40 ns        every unit but the ring's own registers
``ring_clk``    100 ns      40 ns        asynchronous to ``core_clk``
==============  ==========  ===========  ===========================================

The stream and match ports are budgeted 5.3 ns outside the block, counted
from the mean arrival of ``core_clk`` at the port registers, so the chip must
balance the front-end's clock against that mean arrival. The ring ports have
45 ns of the ``ring_clk`` period, the scan ports 40% of their clock's period.

The table gives the insertion delay from each clock pin to the register
clock pins, SRAM pins left out, nominal and without the on-chip variation
derates. The last column is the sign-off's mean arrival at the registers on
port paths (its ``clock_arrival`` figure), from which the port budgets
count.

============  ===============  =========  ========  ============  ========  ========================
clock         corner           least, ns  mean, ns  greatest, ns  skew, ns  port registers' mean, ns
============  ===============  =========  ========  ============  ========  ========================
``core_clk``  ss 1.60 V 100 C  3.220      3.318     3.397         0.177     3.432
``core_clk``  tt 1.80 V 25 C   1.776      1.832     1.875         0.099     1.915
``core_clk``  ff 1.95 V -40 C  1.184      1.225     1.251         0.067     1.283
``ring_clk``  ss 1.60 V 100 C  2.229      2.237     2.247         0.019     2.319
``ring_clk``  tt 1.80 V 25 C   1.222      1.239     1.252         0.030     1.295
``ring_clk``  ff 1.95 V -40 C  0.812      0.830     0.842         0.031     0.869
============  ===============  =========  ========  ============  ========  ========================

The figures come from R07, the layout of release 1.0, as ``make views``
writes them to ``build/views/cringle_sm_CORNER_clocks.rpt``. A front-end that abuts the
south edge must deliver its own stream and match registers' clock at the
port registers' mean of the same corner. The specification (Clock trees)
gives the tree's structure.

Inside the block the six SRAMs are clocked no earlier than their capture
registers. The SRAMs drive read data after the falling edge, their model
makes it unknown 1 ns after the rising edge, and their timing view has only
the falling-edge arc, so a macro clocked early would fail without any timing
report showing it. ``scripts/check_sram_clock_order.py`` holds every layout
to this rule.

SRAM timing
-----------

The SRAMs' only timing view is typical (tt, 1.80 V, 25 C), and it is
characterized at input transitions up to 0.04 ns on every pin, a slew that no
cell of the kit drives into a macro pin. Every SRAM setup, hold and
clock-to-output in the block's timing is therefore read beyond the end of its
table, at every corner, and carries the constraints' 10% derate for a
typical-only view. To keep that reach short, the run-time copy of the view
limits every SRAM input to 0.15 ns, the clock tree's own bound, and the flow
repairs to it. The worst transition at each pin class of the six SRAMs in
R07:

=========================  ====  ===============  ===============
pin class                  pins  worst at ss, ns  worst at ff, ns
=========================  ====  ===============  ===============
clocks (clk0, clk1)        12    0.140            0.057
chip selects (csb0, csb1)  12    0.099            0.041
write enable (web0)        6     0.108            0.045
address (addr0, addr1)     108   0.104            0.045
data in (din0)             192   0.136            0.056
mask (wmask0, tied)        24    0.001            0.001
=========================  ====  ===============  ===============

Before this limit the worst was 0.469 ns at ss (data in). Paths that touch
the SRAMs, their power and the static drop near them are estimates for that
reason.

Resets and configuration
------------------------

Bring the block up in this order:

1. Start both clocks and hold ``core_rst_n`` low for at least 400 ns and
   ``ring_rst_n`` low for at least 200 ns. ``test_mode`` and ``scan_en`` must
   be low.
2. Release both resets. The ring loads the reset configuration and sends it
   to the core once the core is out of reset; the stream ports raise TREADY
   from the third ``core_clk`` edge after ``core_rst_n`` rises.
3. Write the configuration through the ring (shift 45 bits, bit 0 first, then
   pulse ``ring_update``). It becomes active at the next row pair whose left
   row carries TUSER, so send the first frame after the update.
4. Read status by pulsing ``ring_capture`` and shifting 45 bits out. Clear the
   sticky flags with an update that sets ``clear_status``.

Either reset may be applied alone at any time. The specification (Clocks and
resets) states what each does to the other domain.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs' ``vccd1`` and ``vssd1``. The grid has met1 rails, met4 straps over the
standard cells and horizontal met5 straps across the whole core, 1.6 um wide
at a pitch of 27.2 um. The met5 straps are the block's power pins and cross
the SRAMs' met4 rings. There are 62 straps of each net, ``VPWR`` at
y = 38.08 um and every 27.2 um up to 1697.28 um, ``VGND`` 13.6 um below each,
all from x = 10.12 to 2711.70 um (die coordinates).

Connect the chip's grid to both ends of every met5 strap, at the east and
west edges, or drop vias onto every strap from a chip-level layer above met5
if the chip has one. The block's static drop is measured that way: the
sign-off's drop analysis feeds every strap 1 um inside both ends, 124 points
a net (``[power]`` in the sign-off configuration, written by
``scripts/power_sources.py`` from the final DEF). In R07 the worst
drop was 4.55 mV (0.25%) of 1.80 V on the worst rail, against the limit of 3%, with
the workload's power of 82.8 mW (an estimate, each SRAM at its typical
view's power plus 3 mW). A chip that feeds only one end of each strap sees
about four times that drop. The chip's own grid drop adds to the block's, so
the chip's budget for its grid is what its supply tolerance leaves beyond
these 3%.

Fill and density
----------------

The block ships without metal, poly or diffusion fill, and the kit's density
rules were not run on it. Its own GDS holds only the cells, the SRAMs, the
wires and the grid; the standard-cell rows are closed with the kit's filler
and decap cells. The chip's fill must bring every layer within the kit's
density rules over the block's area too, and you should run those rules on
the chip's GDS with the block in place, since no figure of the block's own
density exists.

Test
----

Scan shift runs with ``scan_en`` and ``test_mode`` high and both clocks at
25 MHz. Chains 0 to 7 are in ``core_clk`` and chain 8 in ``ring_clk``; no
chain mixes clocks. Each chain ends on a register with a reset, so
``scan_out`` is defined after reset in functional mode too.
