R20 Release 2.1 layout
======================

Release 2.1 is laid out by the same stage scripts in ``build/flow_2_1``
at 11.111 ns, with release 2.0's floorplan, pins, grid and stage margins.
Three stages are new to it: the SRAM port gates are moved beside their clock
pins after the spares (``flow/sram_gates.tcl``), detailed placement repairs
setup, and the tree stage chooses among trial trees. Eight layouts decided
something. The last (H) is the one signed off (R21): release 2.1's own wire
fit in synthesis and layout, high-effort synthesis, and the routed ECO that
gives buffered constant nets local tie cells, built at commit ``a4fc76d``
with 8 threads.

========  ==============================  =========  =========  ==========  =========  ========  =========================
layout    settings                        placement  tree       global      overflow   final     outcome
                                                                route
========  ==============================  =========  =========  ==========  =========  ========  =========================
(first)   2.0's                           -0.185     not run    not run     not run              input port path short of
                                                                                                 the placement margin
A         + placement repair              +0.672     +0.405     +0.040      25                   overflow in the array
B         repair of failing paths alone   -0.071     -0.189     +0.040      3                    margins missed
C         repair, density 0.55            +0.813     +0.069     +0.040      4                    overflow below the pointer
                                                                                                 macros
D         C, routability-driven           +0.696     +0.223     +0.040      7                    more overflow
E         repair, density 0.5             +0.722     +0.094     +0.037      1                    one track over
F         E, met2 adjustment 0.20,        +0.722     +0.047     +0.157      0          +0.410    sign-off trial: RC
          chosen clock tree                                                            (sign-    correlation (met4 -10.1%)
                                                                                       off)      and synthesis margin
                                                                                                 missed
G         F, 2.1's own wire fit,          not kept   not kept   not kept    6                    stopped before detailed
          high-effort synthesis                                                                  routing
H         G, met1 adjustment 0.25,        +0.910     +0.584     +0.605      0          +1.029    signed off (R21)
          three more rerouting passes,                                                 (sign-
          diodes doubling, local ties                                                  off)
========  ==============================  =========  =========  ==========  =========  ========  =========================

Slack in ns at the slow corner, each at its own stage's period (placement at
10.511 ns, the tree at 10.711 ns, global routing at 10.761 ns, final at
11.111 ns); the placement figure is the worst of the six path classes, and
final is the sign-off command's. Overflow is the global router's final
congestion report after its last pass (``make overflow-figure``), in tracks
over the adjusted capacity. G's figures before global routing were not
kept, since H rebuilt the same placement and tree with its settings.

Placement
---------

The first layout took release 2.0's settings. Its placement missed the
placement margin by 0.185 ns on an input port path into a bucketer
(``s_right_tdata[25]`` to ``slot_count_q[0][6]``), where synthesis had
restructured the next-state logic that the gated groups now read. Release
2.0 repairs setup first at the tree stage; release 2.1's detailed placement
repairs it on the legal placement (``PLACEMENT_REPAIR``), which brought every
class to +0.67 ns or more. A repair limited to failing paths (B) left the
port path at -0.071 ns and the tree stage at -0.189 ns.

Global routing
--------------

The repair's larger cells crowded the array. Layout A ended global routing
with an overflow of 25 tracks, in the array below the pointer macros; its
incremental passes after repair had 212 to 273 tracks to reroute and left the
rest. Every overflow that the router listed was against the adjusted
capacity with free tracks left (GRT-9010). A lower placement density spread
the array (C at 0.55: 4; E at 0.5: 1), a routability-driven placement did
worse (D: 7), and further incremental passes or a full route after the
repair left E at 1 track. With met2's adjustment at 0.20 (0.25 before), F's
global routing ends with none:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2059827        330263           16.03%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1725.0, 731.4) (1752.6, 759.0) um: 103% of what detailed
     routing can fill; 0.0% of the die is above 100%.

F's sign-off run (R21's trial) failed only ``record``, but two of the
project's own checks missed: global-route capacitance on met4 read 10.1%
below extraction with release 2.0's wire fit, and synthesis left -0.099 ns
against its stage margin. Layout G refitted the wire values on F
(``tech/rc_fitted_2_1.csv``), which synthesis now reads as well, and
synthesized with high effort (37,941 cells, +0.052 ns at the synthesis
period). Its global routing ended 6 tracks over, at the same place below the
pointer macros, and it was stopped there. Layout H raised met1's adjustment
to 0.25 and gave the router three more rerouting passes after repair; its
global routing ends with none:

.. code-block:: text

   check_overflow: build/flow_2_1/global_route.log: final overflow 0, usage 15.71%;
     tightest area (1021.2, 552.0) (1048.8, 579.6) um: 117% of what detailed routing
     can fill; 0.1% of the die is above 100%

The check (``scripts/check_overflow.py``) reads that report from the stage's
log and stops the flow before detailed routing on any overflow.

Antennas and constant nets
--------------------------

H's first detailed route left one pin over sign-off's antenna rule after
three rounds of one diode each: the constant one's net, which runs 1 mm on
met4 from the tie cell at the top edge, near the pointer macros' mask ties, to
a buffer in the array (required ratio 3,295, then 4,860 with 12 diodes,
against 6,142 on the net). Diodes now double at each round on a pin that
stays violated (``ANTENNA_DIODE_ROUNDS`` bounds the rounds); 32 diodes
cleared it in the sixth round. The sign-off run on that layout then failed
``electrical`` on five pins: the buffer's far loads, the two reset
synchronizers' first stages and the ring's ``running`` and ``core_ready``
registers, saw 0.518 ns of slew against 0.5 ns in sign-off's extraction,
which the flow's own extraction put under the repair's 10% margin. Repair
had buffered both constants across the die: the constant one through two
buffers to 4 registers, the constant zero through seven buffers to 21. The
routed ECO stage now gives each load of a buffered constant net its own tie
cell beside it and removes the buffers, their diodes and the far tie cell
(``TIE_AT_LOADS``): 25 tie cells in, 9 buffers and 33 diodes out, 614 nets
routed again, no router or antenna violation.

Release 2.0's layout D, rebuilt by the same stage with the report printed,
has an overflow of 0 after its last pass (tightest area 113% at 1545.6, 676.2
um). The congestion file in its build folder was an earlier layout's: the
router writes that file only where overflow is left, so the stage now removes
it first.

SRAM port gates
---------------

``flow/sram_gates.tcl`` finds the gate that drives each macro clock pin,
checks its name, and moves it FIRM to the free site nearest the pin, after
the spares have taken theirs. Each gate stands 8 to 24 um from its pin; the
six read-port gates stand in the channels between the stacked macros, inside
the soft blockages, and the stage fails if one does not. Congestion at the
channel mouths was checked at placement and at global routing: the
placement's trial route of F lists one congested gcell edge (at 1173, 635 um),
none within 60 um of a channel mouth, and global routing ends with none.
H's global routing also ends with none; its tightest area, at (1021, 552)
um below the pointer macros, lies over 500 um from the nearest channel
mouth.

The tree builder taps each SRAM gate 0.2 to 0.45 ns before the registers at
ss, so the gate's delay (0.30 to 0.38 ns at ss, 0.08 to 0.10 ns at ff) does
not give the SRAM clock its lag at ff, and all twelve SRAM clock pins still
take a delay cell. The SRAM clock order holds at every stage (worst lead at
final -0.077 ns at ff in F, -0.088 ns in H), and SRAM clock pins over
0.135 ns of slew got a buffer in the routed ECO stage (three in F, four in
H). The SRAM read capture, timed with the gates in from each macro's
data output to its wrapper's read-data register, keeps +1.413 ns at H's
final stage (+1.920 at placement, +1.039 at global routing, at each stage's
period; ``make timing-classes CLASSES_OF=2.1``, class ``sram_read``).

Clock tree
----------

Release 2.0's ``core_clk`` insertion was 4.30 to 4.58 ns at ss against 3.53
to 3.64 ns in release 1.0. Walked level by level, 0.83 ns of the difference
sits in the array's gated branch (six levels against four, leaves driving
11.3 registers against 24.2), and every other register is delayed to match
it. The builder's skew aim counts its own routing reserve (257 to 344 ps), so
at 0.2 ns it builds the deep tree with half-filled leaves, and the depth
jumps by a level or two on small changes of placement, wire values and
period: 2.0's refit alone added 0.78 ns on release 1.0's placement. With
``CLOCK_TREE_CHOICE`` the tree stage builds and takes back trial trees (buffer
distances of 600 to 1000 um, the skew aim and 0.05 ns more) and keeps the one
whose last ``core_clk`` register is earliest at ss, within the skew aim and
with no more buffers than the first. On release 2.0's own placement it gives
3.60 to 3.88 ns at final with 665 tree cells; on F it chose 1000 um at 0.25
ns.

==================================  ====================  ====================  ====================
figure                              2.0 (layout D)        2.1 (layout F)        2.1 (layout H)
==================================  ====================  ====================  ====================
core_clk insertion at ss, final     4.302 to 4.580 ns     4.042 to 4.411 ns     3.748 to 4.101 ns
skew at ss, final                   0.278 ns              0.370 ns              0.352 ns
core_clk insertion at ff, final     1.417 to 1.514 ns     1.315 to 1.431 ns     1.239 to 1.344 ns
tree buffers (power analysis)       949                   see below             658
tree power at the workload          13.66 mW              see below             10.61 mW
==================================  ====================  ====================  ====================

The tree figures of 2.0 and H come from ``make power-windows`` (R21). F's
were taken another way: the tree builder counted 703 buffers against 2.0's
931, and the sign-off's power analysis gave its clock 10.63 mW against
2.0's 13.21 mW. H's tree stage chose 800 um
between buffers and a skew target of 0.25 ns, whose last register arrived
at 3.99 ns as built against 4.50 to 4.81 ns for the trials at 0.2 ns.

F's array spreads further at a density of 0.5, so its tree is a level deeper
than the trial on 2.0's placement; the insertion is 0.17 to 0.26 ns below
2.0's, not the 0.7 ns that 2.0's placement allows.

Not checked
-----------

Routed skew grows to 0.35 to 0.37 ns at ss in both routed layouts (F, H), over the
0.2 ns aim of the tree as built. Layouts A to E were not routed in detail.
