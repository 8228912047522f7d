Cringle-SM integration
======================

Cringle-SM is delivered as one hard block, ``cringle_sm``, placed beside the
stereo front-end so that the two abut along the block's south edge. This page
lists what you need to place it in the chip, connect it and bring it up. The
behaviour at the ports is in the Cringle-SM interface description.

Release 2.1
-----------

Release 2.1 is the low-power release of the 90 MHz grade. It takes release
2.0's place in the chip and changes nothing that you connect or constrain:
``core_clk`` at 11.111 ns (90 MHz) at ss, 1.60 V, 100 C, release 2.0's
function cycle for cycle at every port and ring bit, and release 2.0's
abstract, so the same outline (2721.82 x 1710.88 um), the same 155 pins with
the same shapes, layers and order, the same obstructions and met5 supply
straps (``make compare-views``, R21). Its base layers are new: take its GDS
and timing views whole; nothing of release 2.0's layout is reused.

What changed inside is clock gating. Each SRAM port's clock now passes
through its own clock gate, twelve in all, open in the port's selected
cycles, in the cycle after each (the macro registers the deselect at that
edge) and while the core is in reset; nine idle register groups of the
candidate gate, the point queues and the bucketers are gated as well. Every
gate has ``scan_en`` as its test enable, so scan shift clocks every
flip-flop as before, and none adds a port, a mode or a constraint for you.

=============================================  ======================  ======================
item                                           release 2.0             release 2.1
=============================================  ======================  ======================
``core_clk`` period                            11.111 ns               11.111 ns
stream and match ports, outside the block      5.3 ns                  5.3 ns
``core_clk`` mean arrival at the port          4.245 ns                3.736 ns
registers, ss
setup slack at ss, hold slack at ff            +0.444 ns, +0.120 ns    +1.029 ns, +0.114 ns
power at the workload (estimate)               100.6 mW                74.3 mW
power, rows at the video rate (estimate)       106.8 mW                83.7 mW
power, rows back to back (estimate)            118.7 mW                103.1 mW
static drop, worst rail (estimate)             0.31%                   0.23%
SRAM power for the drop analysis               3.6 mW each             3.6 mW each
=============================================  ======================  ======================

Plan the supply for the rows at the video rate in steady operation and for
the rows back to back as the heaviest load that the block sustains; the
workload figure is the sign-off's, over a run that spends about a fifth of
its cycles without a row. Against release 1.2, the 75 MHz part that the
chip's plan was made for (87.4 mW for rows at the video rate and 97.0 mW
back to back, R18), release 2.1 draws 3.7 mW less at steady rows and 6.1 mW
more back to back. The three come from one analysis of the final
netlist at the typical corner with the activity windowed (``make
power-windows``, R21); the SRAMs are taken at 3.6 mW each, scaled to their
access rate, and all figures rest on their typical-only view.

The port budgets still count from the mean clock arrival at the port
registers. Release 2.1's tree is about 0.5 ns shorter than release 2.0's at
ss, so deliver the front-end's clock at the new mean of each corner:

============  ===============  =========  ========  ============  ========  ========================
clock         corner           least, ns  mean, ns  greatest, ns  skew, ns  port registers' mean, ns
============  ===============  =========  ========  ============  ========  ========================
``core_clk``  ss 1.60 V 100 C  3.500      3.696     3.835         0.336     3.736
``core_clk``  tt 1.80 V 25 C   1.925      2.023     2.104         0.179     2.065
``core_clk``  ff 1.95 V -40 C  1.280      1.341     1.390         0.110     1.373
``ring_clk``  ss 1.60 V 100 C  1.810      1.836     1.879         0.069     1.889
``ring_clk``  tt 1.80 V 25 C   1.015      1.022     1.029         0.014     1.059
``ring_clk``  ff 1.95 V -40 C  0.673      0.685     0.691         0.018     0.712
============  ===============  =========  ========  ============  ========  ========================

The first columns come from ``build/views_2_1/cringle_sm_CORNER_clocks.rpt``
(nominal, without derates), the last from the sign-off's ``clock_arrival``
figures (R21). Take the release 2.1 views from ``make views``
(``build/views_2_1``): GDS, LEF, a Liberty model per corner written at
11.111 ns from a session with that corner alone, the netlist, SPEF per
corner and the SDC per mode. Every port arc differs from release 2.0's, and
``build/views_2_1/compare_2_0.rpt`` gives the largest change of each kind
per corner. The largest is the setup of ``ring_update`` to ``ring_clk`` at
ss, 2.59 and 3.09 ns (rise and fall) in release 2.0 against 4.20 and 5.10 ns
in release 2.1, well inside the 45 ns that the ring's input budget leaves;
the stream ports' arcs move with the shorter tree.

The row figures are unchanged: 284 cycles a row and 581 cycles of latency,
3.16 us and 6.46 us at 90 MHz. The scan chains hold 903 or 904 flip-flops in
``core_clk`` (7,230 in all, six more than release 2.0's: the new port-0
select registers) and 109 in ``ring_clk``, on the same ports. Release 2.1 has release 2.0's
spare clusters, laid by its own flow, with 7 of 51,677 logic cells beyond a
spare kind's reach (specification, Spare cells).

Release 2.0
-----------

Release 2.0 is the 90 MHz grade: ``core_clk`` runs at 11.111 ns (90 MHz)
at ss, 1.60 V, 100 C, and everything else you see at the ports is release
1.2's, cycle for cycle. Its abstract is release 1.2's, so it takes 1.2's
place in the chip without a change to your floorplan: the same outline
(2721.82 x 1710.88 um), the same 155 pins with the same shapes, layers and
order, the same obstructions and the same met5 supply straps
(``make compare-views`` compares the LEFs, R16). Its base layers are new, so
take its GDS whole; nothing of release 1.2's layout is reused. Release 1.2
stays the 75 MHz part.

=============================================  ======================  ======================
item                                           release 1.2             release 2.0
=============================================  ======================  ======================
``core_clk`` period                            13.333 ns               11.111 ns
stream and match ports, outside the block      5.3 ns                  5.3 ns
scan ports in func, outside                    5.33 ns                 4.44 ns
``core_clk`` mean arrival at the port          3.436 ns                4.245 ns
registers, ss
setup slack at ss, hold slack at ff            +1.767 ns, +0.072 ns    +0.444 ns, +0.120 ns
power at the workload (estimate)               82.8 mW                 100.6 mW
static drop, worst rail (estimate)             0.25%                   0.31%
SRAM power for the drop analysis               3 mW each               3.6 mW each
=============================================  ======================  ======================

The port budgets still count from the mean clock arrival at the port
registers, so deliver the front-end's clock at that mean of each corner.
Release 2.0's tree is longer than release 1.2's, so the mean moves:

============  ===============  =========  ========  ============  ========  ========================
clock         corner           least, ns  mean, ns  greatest, ns  skew, ns  port registers' mean, ns
============  ===============  =========  ========  ============  ========  ========================
``core_clk``  ss 1.60 V 100 C  4.027      4.205     4.292         0.265     4.245
``core_clk``  tt 1.80 V 25 C   2.207      2.292     2.351         0.144     2.337
``core_clk``  ff 1.95 V -40 C  1.467      1.518     1.569         0.102     1.553
``ring_clk``  ss 1.60 V 100 C  2.198      2.220     2.257         0.060     2.270
``ring_clk``  tt 1.80 V 25 C   1.198      1.225     1.250         0.052     1.266
``ring_clk``  ff 1.95 V -40 C  0.792      0.812     0.829         0.037     0.841
============  ===============  =========  ========  ============  ========  ========================

The first columns come from ``build/views_2_0/cringle_sm_CORNER_clocks.rpt``
(nominal, without derates), the last from the sign-off's ``clock_arrival``
figures (R16). Take the release 2.0 views from ``make views``
(``build/views_2_0``): GDS, LEF, a Liberty model per corner written at
11.111 ns from a session with that corner alone, the netlist, SPEF per
corner and the SDC per mode. Their port arcs differ from release 1.2's, and
``build/views_2_0/compare_1_2.rpt`` gives the largest change of each kind
per corner (up to 2.6 ns on setup arcs at ss, since the tree is longer).
Power at the workload rises with the clock, from 82.8 to 100.6 mW (the SRAMs
at 3.6 mW each, scaled to their access rate), and so does the drop, from
0.25% to 0.31% of the 3% limit; both are estimates on the SRAMs'
typical-only view.

The row figures are unchanged in cycles, 284 cycles a row and 581 cycles of
latency, 3.16 us and 6.46 us at 90 MHz. The scan chains hold 903 flip-flops
each in ``core_clk`` and 109 in ``ring_clk``, on the same ports. Release
2.0 has 242 spare clusters of release 1.1's mix laid by its own flow, for a
metal-only change later (specification, Spare cells).

Release 1.2
-----------

Release 1.2 gives every synchronizer of a clock-domain crossing and of a
reset release three flip-flops, as the chip's reliability rules require.
Nothing else in the function changes. What you see at the ports moves by one
edge of the receiving clock:

=============================================  ===============================  ===============================
item                                           release 1.1                      release 1.2
=============================================  ===============================  ===============================
stream ports closed after core_rst_n rises     to the 3rd core_clk edge         to the 4th core_clk edge
ring controls ignored after ring_rst_n rises   first 3 ring_clk edges           first 4 ring_clk edges
reset values loaded after ring_rst_n rises     at the 3rd ring_clk edge         at the 4th ring_clk edge
status flag to a ring capture                  2 ring_clk edges                 3 ring_clk edges
updates dropped after a request rises          5 ring_clk edges                 7 ring_clk edges
request can still rise after core_rst_n falls  2 ring_clk edges                 3 ring_clk edges
minimum core_rst_n low                         400 ns                           500 ns
minimum ring_rst_n low                         200 ns                           300 ns
scan chains 0 to 7                             902 903 903 903 902 903 903 903  903 903 904 903 902 903 903 903
scan chain 8 (ring_clk)                        103                              109
=============================================  ===============================  ===============================

A request that rises in the first three ring_clk edges after ``core_rst_n``
falls stays high until the core is out of reset, and an update in that time
is dropped and sets ``update_dropped`` (interface description, Where requests
meet). If your bring-up writes the ring right after asserting the core reset,
wait four ring_clk periods first, or read ``update_dropped`` back. Update
your test program for the new chain lengths: the new stages follow the old
last stage of each synchronizer in its chain.

The change was made in the metal layers alone on release 1.1's routed layout,
so the base layers that you hold stay: no cell was added, moved, resized or
removed, and fill and decap are as they were. Eight of release 1.1's spare
flip-flops became the new stages (seven sdfrtp_1 and one sdfstp_1 that stores
the inverted value between two spare inverters), and one spare buf_2 drives a
reset. Only the 46 nets whose pins changed were routed again, on met1 to met3.
The masks that differ from release 1.1's are li1, mcon, met1, via, met2, via2
and met3 (``make masks``); via3, met4, via4 and met5, which hold the grid and
the straps, are unchanged (the sign-off command's frozen check, R11).

Take the release 1.2 views from ``make views`` (``build/views_1_2``); release
1.1's come from ``make views RELEASE=1.1`` (``build/views_1_1``) and release
1.0's from ``RELEASE=1.0`` (``build/views_1_0``). Each is built from its own
sources and layout (specification, Engineering change). The LEF's pins and the
Liberty ports are release 1.1's, and the timing moves little (R11):

=========================================  ===========  ===========
figure (sign-off run)                      release 1.1  release 1.2
=========================================  ===========  ===========
setup slack, ss 1.60 V 100 C               +1.767 ns    +1.767 ns
hold slack, ff 1.95 V -40 C                +0.071 ns    +0.072 ns
scan shift setup, ss                       +15.63 ns    +15.63 ns
core_clk latency at the port registers     3.434 ns     3.436 ns
clock skew                                 0.191 ns     0.190 ns
=========================================  ===========  ===========

The new clock pins load four ring_clk and two core_clk leaf nets; the latest
arrival on them moved by 27 ps at ff and 72 ps at ss, and the worst hold slack
of their sinks at ff is 0.167 ns (``make clock-sink-shift``). ``make compare-views`` builds release 1.1's and
release 1.2's views and compares them: the LEF's 155 pins are the same, the
core_clk arcs at the ports moved by at most 27 ps at ss (``core_rst_n``'s
recovery; 11 ps on the streams), the ring_clk clock-to-output arcs of
``ring_sdo`` and ``scan_out[8]`` by 106 ps, the ring_clk minimum pulse width
by 0.21 ns, and the recovery arc of ``ring_rst_n`` by 0.61 ns at ss, because
the ring reset's third stage takes its reset through a spare buffer. Against
ring_clk's 100 ns period and the ring ports' 45 ns budgets these change
nothing for the chip.

Release 1.1
-----------

Release 1.1 changes only the power-up configuration: ``disparity_max``
resets to 96 (was 64), ``orientation_tolerance`` to 3 (was 4) and
``occlusion_penalty`` to 20 (was 24). The register ring's held and pending
configuration and the core's active configuration all take the new values,
so the block matches on them from the first frame if you never write the
ring. A bring-up that writes the ring before the first frame sees no change.

The block was changed on release 1.0's routed layout, so what you placed
stays: the outline, the ports, every pin shape and the pin order, the supply
pins and straps, the clock trees' cells, places and sinks, and the place of
every cell that the change did not touch (the sign-off command's frozen
check against release 1.0's final DEF, R09). The change added 6 gates,
replaced 12 configuration registers by the scan cell of the other reset kind,
removed 5 gates and laid down the spare cells below. Some wires of untouched
nets were routed again around the new ones.

Take the release 1.1 views from ``make views RELEASE=1.1``; they are made
and read back as for release 1.0. The LEF's pins and the Liberty models' ports are the
same, and the timing at the ports moves little (R09):

=========================================  ===========  ===========
figure (sign-off run)                      release 1.0  release 1.1
=========================================  ===========  ===========
setup slack, ss 1.60 V 100 C               +1.775 ns    +1.767 ns
hold slack, ff 1.95 V -40 C                +0.072 ns    +0.071 ns
scan shift setup, ss                       +15.63 ns    +15.63 ns
core_clk latency at the port registers     3.432 ns     3.434 ns
clock skew                                 0.192 ns     0.191 ns
placed cells, with spares, without fill     48,626       51,819
standard-cell area, with spares            465,657 um2  498,479 um2
power on the workload (estimate)           82.84 mW     82.86 mW
static drop, worst rail (estimate)         0.25%        0.25%
=========================================  ===========  ===========

Release 1.0's figures are R07's (R08 reproduced them), release 1.1's R09's.
``make compare-views`` builds both releases' views and compares them: the
LEF's 155 pins are the same, the Liberty arcs at the ports moved by at most
17 ps at ss (5 ps at ff), and the models' ring_clk minimum period by 0.14 ns,
from the new gates in the ring, against a period of 100 ns. The spare cells
add area but do not switch.

Spare cells
~~~~~~~~~~~

Release 1.1 holds 228 clusters of spare cells, so that the next change of
function can be made in the metal layers alone. Each cluster has 2 inv_2,
2 nand2_2, 2 nor2_2 and one each of a21oi_2, o21ai_2, mux2_2, xor2_1, buf_2,
sdfrtp_1 and sdfstp_1, with one conb_1 whose low output ties every spare
input; its high output is free. The spares are spread on a 110 um grid over
the logic, and every logic cell lies within the reach of a spare of each
kind (specification, Spare cells). ``runs/spare_cells.png`` shows them.

A metal-only change can:

- add or replace combinational logic with up to the cluster's gates near one
  place, or with gates of neighbouring clusters 110 um apart, each driving
  one or a few inputs within its reach (125 to 153 um, the xor2 through the
  cluster's buffer);
- add up to two registers per cluster, one with an asynchronous reset and
  one with a set, by connecting the spare's clock to a leaf net of the clock
  branch the function needs (``spares_clusters.csv`` names the nearest
  ungated leaf of each cluster) and its reset or set pin to a reset net;
- tie a signal to 0 or 1 from the cluster's conb_1.

It cannot:

- add a kind or size of cell that the mix lacks (no clock gate, latch,
  delay cell or full adder), resize a cell, or repair hold with delay cells;
- put a new register into a scan chain without changing the chain's length
  and so the test program; the spare flip-flops are in no chain;
- drive an SRAM input from a spare at its reach, since those inputs are held
  to 0.15 ns of slew (SRAM timing);
- change the clock trees beyond adding a spare flip-flop to a leaf net, which
  adds that leaf's load and must be timed.

Every such change must be timed and signed off on its own extracted layout,
as release 1.1 was.

Views
-----

``make views`` writes the hand-off views of a release into ``build/views_1_2``
(``build/views_1_1``, ``build/views_1_0`` with ``RELEASE=1.1`` or ``1.0``) from
its final layout, and then reads each of them back before it ends:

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
setup arcs and within 3 ps on the clock-to-output arcs without derates, and
so did release 1.1's in R09.

The read-back stops ``make views`` on any read error or warning, on a port
that the LEF, the three models and the netlist do not all have with the same
direction and width, and on a missing supply pin. Its report and the logs of
each session are in the views folder. It breaks 26 copies of the views on each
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
``core_clk``  ss 1.60 V 100 C  3.223      3.320     3.400         0.177     3.434
``core_clk``  tt 1.80 V 25 C   1.777      1.833     1.876         0.100     1.916
``core_clk``  ff 1.95 V -40 C  1.185      1.226     1.252         0.067     1.283
``ring_clk``  ss 1.60 V 100 C  2.230      2.238     2.251         0.021     2.320
``ring_clk``  tt 1.80 V 25 C   1.223      1.240     1.252         0.030     1.296
``ring_clk``  ff 1.95 V -40 C  0.812      0.830     0.843         0.030     0.870
============  ===============  =========  ========  ============  ========  ========================

The figures come from R09, the layout of release 1.1 (release 1.0's in R07
were within 4 ps of them), as ``make views`` writes them to ``cringle_sm_CORNER_clocks.rpt`` in the views folder. A front-end that abuts the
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
R09 (release 1.1; R07's differed only on the address, 0.104 ns at ss):

=========================  ====  ===============  ===============
pin class                  pins  worst at ss, ns  worst at ff, ns
=========================  ====  ===============  ===============
clocks (clk0, clk1)        12    0.140            0.057
chip selects (csb0, csb1)  12    0.099            0.041
write enable (web0)        6     0.108            0.045
address (addr0, addr1)     108   0.105            0.045
data in (din0)             192   0.136            0.056
mask (wmask0, tied)        24    0.001            0.001
=========================  ====  ===============  ===============

Before this limit the worst was 0.469 ns at ss (data in). Paths that touch
the SRAMs, their power and the static drop near them are estimates for that
reason.

Resets and configuration
------------------------

Bring the block up in this order:

1. Start both clocks and hold ``core_rst_n`` low for at least 500 ns and
   ``ring_rst_n`` low for at least 300 ns (specification, Clocks and resets).
   ``test_mode`` and ``scan_en`` must be low.
2. Release both resets. The ring loads the reset configuration and sends it
   to the core once the core is out of reset; the stream ports hold TREADY
   low until the fourth rising edge of ``core_clk`` after ``core_rst_n``
   rises.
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
``scripts/power_sources.py`` from the final DEF). In R09 (release 1.1) the
worst drop was 4.55 mV (0.25%) of 1.80 V on the worst rail, against the limit
of 3%, with the workload's power of 82.9 mW (an estimate, each SRAM at its typical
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

Release 3.0
-----------

Release 3.0 is the compact derivative of release 2.1, for the chip's next
floorplan. Its function, ports, clocks, modes and port budgets are release
2.1's: ``core_clk`` at 11.111 ns (90 MHz) at ss, 1.60 V, 100 C, the same
constraints, and the same 155 pins with the same names, directions, layers
and edges in the same order (``make compare-views``, R26). What changes for
you is the abstract:

- The die is 2366.24 x 1487.84 um (3,520,587 um2), against release 2.1's
  2721.82 x 1710.88 um, 24.4% less.
- The pins stand at new places along the same edges: the left and right
  stream groups under the left and right SRAM stacks (centred at 391.7 and
  1974.6 um), the match group at the die's centre, the clock and reset just
  west of it, ``scan_west`` and the ring over the gap west of the pointer
  stack (745 to 819 um) and ``scan_east`` over the gap east of it (1553 to
  1594 um), all on met2. Take the pin shapes from the new LEF.
- The SRAMs stand in three stacks under the north edge and the logic in a band
  along the south edge, so the obstructions are new.
- The supply enters at both ends of every met5 strap, at x = 11.12 and
  2355.12 um, at the heights that ``signoff/cringle_sm_compact.common.toml``
  lists. The static drop estimate is 0.255% of the worst rail (0.23% in
  release 2.1), against 3%.

Take its GDS, LEF, netlist and timing views whole from ``build/views_3_0``;
nothing of release 2.1's layout is reused. Plan the supply for 86.2 mW with
rows at the video rate and for 106.4 mW with rows back to back (109.3 mW
once steady), 2.6 to 3.5 mW over release 2.1, from the longer wires of the
compact band (``make power-windows``, R26).

=============================================  ======================  ======================
item                                           release 2.1             release 3.0
=============================================  ======================  ======================
die, um                                        2721.82 x 1710.88       2366.24 x 1487.84
``core_clk`` period                            11.111 ns               11.111 ns
stream and match ports, outside the block      5.3 ns                  5.3 ns
setup slack at ss, hold slack at ff            +1.029 ns, +0.114 ns    +0.765 ns, +0.113 ns
power at the workload (estimate)               74.3 mW                 76.6 mW
power, rows at the video rate (estimate)       83.7 mW                 86.2 mW
power, rows back to back (estimate)            103.1 mW                106.4 mW
static drop, worst rail (estimate)             0.23%                   0.255%
SRAM power for the drop analysis               3.6 mW each             3.6 mW each
=============================================  ======================  ======================

The port budgets still count from the mean clock arrival at the port
registers. Release 3.0's tree is longer than release 2.1's: at ss the port
registers' clock arrives at 4.21 ns on average (2.1: 3.74 ns), at tt at 2.33
ns and at ff at 1.55 ns (sign-off's clock check, R26), so deliver the
front-end's clock at the new mean of each corner, or take the arrivals from
the release's Liberty views.

Release 4.0
-----------

Release 4.0 is the 128-point derivative of release 3.0, for camera pairs
whose rows carry at most 128 edge points per image. Its ports, clocks, modes,
constraints and port budgets are release 3.0's: ``core_clk`` at 11.111 ns
(90 MHz) at ss, 1.60 V, 100 C, and the same 155 pins with the same names,
directions, uses, layers and edges in the same order (``make compare-views
RELEASE=4.0``). The row cap, the memories and the abstract are new.

The figures below come from release 4.0's layout (layout E of R31, built at
``672c24e``, digests in ``runs/release_4_0.sha256``), its sign-off (R32) and
the views written from it by ``make views RELEASE=4.0``.

Rows longer than 128 points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps at most 128 points of a row per image, the first 128
non-null beats. You can still send a longer row, and the block takes every
beat of it up to TLAST. It drops the non-null beats after the 128th and sets
the sticky flag ``left_overflow`` or ``right_overflow`` (ring bits 41 and 42),
which reads 1 until an update with ``clear_status`` clears it. Only the kept
points are matched, and the row's matches end with TLAST as usual.

Pacing counts every beat of a row, so a beat numbered above 144 (counting
from 0) waits until the sweep of the row ahead and the walk of the row two
ahead have ended. A longer row therefore takes longer to be accepted than a
row within the cap. The row interval of 156 cycles and the latency of
325 cycles (1.73 and 3.61 us at 90 MHz, R32 bench) hold for rows within the
cap.

While you hold ``m_match_tready`` low, the block keeps at most nine match
beats, far from a whole row's 128. With fully matched rows of 27 points or
more, each stream takes two whole rows and 26 beats of the third, and TREADY
then stays low until you take a match beat (Cringle-SM interface, Stream
transfers, which gives the depth for shorter rows; ``make stall-depth`` and
the testbench's ``backpressure`` run).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2328.06 x 1463.36 um (3,406,790 um2), 3.2% less than release
3.0's 2366.24 x 1487.84 um. The pins stand at new places along the same
edges, all on met2, and you should take their shapes from the new LEF:

==============================  =====  ====  ======================
group                           edge   pins  x, um
==============================  =====  ====  ======================
left stream                     south  36    478.17 to 639.17
``core_clk``, ``core_rst_n``    south  2     975.43 to 980.03
match                           south  52    1046.73 to 1281.33
right stream                    south  36    1689.35 to 1850.35
``scan_west`` and the ring      north  17    815.35 to 889.41
``scan_east``                   north  10    1437.27 to 1478.67
==============================  =====  ====  ======================

The stream groups stand under the left and right SRAM stacks, the match group
at the die's centre and the north pins over the gaps beside the pointer
stack. As in release 3.0, the abstract obstructs every layer from nwell to
met5 over the whole outline, so route nothing of the chip across the block.

Macros
~~~~~~

The six SRAMs are the kit's 1 kbyte macro,
``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um), in place of
release 3.0's 2 kbyte macro. The chip's GDS merge and LVS must therefore hold
the 1 kbyte macro's views. The SRAM wrappers stand in a generate scope, so
the instances are named ``memories.u_left_even.u_macro`` and so on. The
three stacks stand over the middle of the logic band, under the north edge:

===================================  ======  =====================
instance                             orient  lower left, um
===================================  ======  =====================
``memories.u_left_even.u_macro``     R0      (318.78, 541.70)
``memories.u_left_odd.u_macro``      MX      (318.78, 1010.90)
``memories.u_pointer_low.u_macro``   R0      (906.20, 541.70)
``memories.u_pointer_high.u_macro``  MX      (906.20, 1010.90)
``memories.u_right_even.u_macro``    MY      (1529.96, 541.70)
``memories.u_right_odd.u_macro``     R180    (1529.96, 1010.90)
===================================  ======  =====================

Supply
~~~~~~

The block's supply pins are its met5 straps, 1.6 um wide at a pitch of
27.2 um, 53 of each net. The ``VPWR`` straps lie at y = 38.08 um and every
27.2 um up to 1452.48 um, the ``VGND`` straps 13.6 um below each (24.48 to
1438.88 um), all from x = 10.12 to 2317.94 um. Connect the chip's grid to
both ends of every strap, at the east and west edges. The sign-off's drop
analysis feeds each strap 1 um inside both ends, at x = 11.12 and
2316.94 um, 106 points a net, and found 0.177% of the worst rail against 3%
(R32, estimate).

Plan the supply for 97.87 mW, the steady figure of rows back to back (R32
``make power-windows``, estimate), against release 3.0's 109.3 mW. The
workload's rows at the video rate draw 53.5 mW in the sign-off's analysis
(R32, estimate). Each
SRAM is taken at 3.6 mW, the 2 kbyte macro's figure held for the smaller one
as a bound (Cringle-SM specification, Release 4.0), and every power figure
rests on the SRAMs' typical-only view.

Clocks
~~~~~~

The tree is shorter than release 3.0's, so deliver the front-end's clock at
the new mean of each corner. The table gives the mean insertion delay to the
register clock pins, SRAM pins left out, nominal and without derates, from
``build/views_4_0/cringle_sm_CORNER_clocks.rpt``, and the sign-off's mean
arrival at the port registers (``clock_arrival``, R32), from which the port
budgets count:

============  ===============  ==============  ========================
clock         corner           mean, ns        port registers' mean, ns
============  ===============  ==============  ========================
``core_clk``  ss 1.60 V 100 C  3.423           3.655
``core_clk``  tt 1.80 V 25 C   1.876           2.032
``core_clk``  ff 1.95 V -40 C  1.252           1.356
``ring_clk``  ss 1.60 V 100 C  2.369           2.521
``ring_clk``  tt 1.80 V 25 C   1.303           1.404
``ring_clk``  ff 1.95 V -40 C  0.872           0.939
============  ===============  ==============  ========================

At ss the port registers' clock arrives 0.56 ns earlier than in release 3.0
(4.21 ns). The sign-off's clock check reads a skew of 0.225 ns for
``core_clk`` at ss over its registers (R32), and the views' report 0.272 ns,
nominal on the flow's own extraction.

Views
~~~~~

Take the GDS, LEF, netlist and timing views whole from ``build/views_4_0``.
Nothing of release 3.0's layout is reused. ``make views RELEASE=4.0`` read
every view back in six sessions without an error or a warning, and its
self-test caught all 26 broken copies. ``make compare-views RELEASE=4.0``
held the ports to release 3.0's and wrote the differences to
``build/views_4_0/compare_3_0.rpt``: the outline, every pin's place, the
supply straps, the obstructions and the macros with their places. Every port arc of the three
models differs from release 3.0's. The largest change is the setup of
``ring_shift`` to ``ring_clk`` at ss, 1.59 ns shorter, well inside the 45 ns
of the ring's input budget.
