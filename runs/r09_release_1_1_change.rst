R09 Release 1.1: reset configuration changed on the release 1.0 layout
======================================================================

Release 1.1 takes new reset values for ``disparity_max``,
``orientation_tolerance`` and ``occlusion_penalty`` (specification,
History). The change was made on the routed layout of release 1.0, not by a
new layout run, and spare cells were laid down with it (specification,
Engineering change and Spare cells). The layout of this record was built at
commit ``c423c4f`` with 8 threads, and every figure below comes from it.

The start
---------

``make final`` rebuilt release 1.0 from this tree in 2 minutes 46 seconds:
synthesis with ``CRINGLE_SM_RELEASE_1_0`` defined, then every layout stage.
The rebuilt files have the digests of release 1.0's closure layout, which
R08 reproduced:

=================================  ======================  ===============================
file                               sha256 (first 16)       compared with
=================================  ======================  ===============================
``build/synth/cringle_sm.v``       ``b5b21870c3a8cb2e``    R07's sign-off report (inputs)
``build/flow/final.def``           ``72ac400fd296a8d0``    R07's sign-off report (inputs)
``build/flow/cringle_sm_final.v``  ``a0ba3dd269b81951``    R07's build folder
=================================  ======================  ===============================

R08's own build folder was not kept, and its record lists figures, not
digests. R08's figures equal R07's, and R07's sign-off report lists the
digests of the netlist and DEF that it read, so the start is release 1.0's
layout. ``runs/release_1_0.sha256`` holds the three digests, and the ECO's
first step and ``make start-check`` stop on any other. Release 1.0's own
sign-off configuration, ``signoff/cringle_sm_1_0.toml``, signs this start
off on its own (``make signoff RELEASE=1.0``).

Changed registers
-----------------

``scripts/eco_changes.py`` compared release 1.0's final netlist (7,733
points) with the netlist of the changed RTL and found 18 registers, six bits
(14, 18, 19, 20, 36 and 37) in each of three configuration registers
(``build/eco/reports/changes.rpt``):

==========================================  ==============  ==================================
registers                                   differ in       change in the layout
==========================================  ==============  ==================================
``u_ring.held`` bits 14, 18, 19, 20, 36,    next state      D from a new gate; 5 of the old
37 (ring_clk, behind the held clock gate)                   gates removed
``u_ring.pending`` bits 14, 18, 19, 36      clear, preset   sdfrtp_1 replaced by sdfstp_1
``u_ring.pending`` bits 20, 37              clear, preset   sdfstp_1 replaced by sdfrtp_1
``u_gate.active_configuration`` bits 14,    clear, preset   sdfrtp replaced by sdfstp (drive
18, 19, 36                                                  1, 2, 2, 1 kept)
``u_gate.active_configuration`` bits 20,    clear, preset   sdfstp replaced by sdfrtp (drive
37                                                          2, 1 kept)
==========================================  ==============  ==================================

A replaced register keeps its clock, data, scan-in, scan-enable and output
nets, and its reset net moves from RESET_B to SET_B or back. It takes the
name that synthesis gives it (``$_DFF_PP1_`` for a set, ``$_DFF_PP0_`` for a
clear). The patch, ``build/eco/reports/patch_changes.rpt``:

==============================  ==========  =================================================
cell                            kind        inputs (layout nets) and output
==============================  ==========  =================================================
``eco_1_1__46205_``             nand2_1     ``_17947_`` (inverted ``shift_register[14]``),
                                            ``_00459_`` (``running``); D of ``held[14]``
``eco_1_1__46213_``             nand2_1     ``_17954_``, ``_00459_``; D of ``held[18]``
``eco_1_1__46215_``             nand2_1     ``_17956_``, ``_00459_``; D of ``held[19]``
``eco_1_1__46216_``             and2_1      ``_00459_``, ``u_ring.shift_register[20]``;
                                            D of ``held[20]``
``eco_1_1__46247_``             nand2_1     ``_17989_``, ``net13420`` (``running``, a
                                            repair buffer's copy); D of ``held[36]``
``eco_1_1__46249_``             nor2_1      ``_17991_``, ``_00461_`` (inverted ``running``);
                                            D of ``held[37]``
``_47552_``, ``_47554_``,       nor2_1,     removed: release 1.0's next-state gates of
``_47556_``, ``_47587_``,       nand2_1     ``held`` bits 18, 19, 20, 36 and 37, left without
``_47589_``                                 loads (bit 14's gate also feeds other logic)
==============================  ==========  =================================================

The inputs named ``_179NN_`` are release 1.0's inverters of the shift
register bits, and the new D nets are ``eco_1_1__17612_``, ``_17620_``,
``_17622_``, ``_17623_``, ``_17654_`` and ``_17656_``.
Each new gate sits beside its register, in the space of the filler and
decoupling cells (17 of them) or of a removed cell. Seven of the twelve
replaced registers stayed where they were; the other five moved by 0.9 to
5.4 um, where the wider cell had no room. The 67 nets whose pins
changed or moved are listed in ``build/eco/patch_nets.txt``: the six new D
nets, the old D nets, the ``running`` and inverted shift-register nets that
the new gates read, and every net of the twelve replaced registers (clock
leaves ``clknet_0__00387_``, ``clknet_0__00388_``, ``clknet_leaf_1__00387_``
and ``clknet_leaf_1__00388_``, reset nets, scan and output nets).

A first patch took the cones' inputs from release 1.0's synthesized netlist by
instance name. Repair had restructured the inverters on ``running`` in the
layout, so ``held[37]`` got the wrong function, and the equivalence and gate
simulation checks failed. The changes are now found against the final
netlist that the layout holds, and each input takes, among the layout's nets
of the wanted function, the one whose driver is nearest.

Spare cells
-----------

``flow/eco/spares.tcl`` laid 228 clusters on a 110 um grid, one in each
square that holds logic, at the centre of that logic
(``build/eco/reports/spares_summary.csv``, ``spares_clusters.csv``):

=======================  ======
cells                    count
=======================  ======
inv_2                    456
nand2_2                  456
nor2_2                   456
a21oi_2                  228
o21ai_2                  228
mux2_2                   228
xor2_1                   228
buf_2                    228
sdfrtp_1                 228
sdfstp_1                 228
conb_1 (tie)             228
all                      3,192
decap cells removed      4,552
fill cells removed       363
=======================  ======

``make spare-coverage`` found every one of the 48,608 logic cells within the
reach of a spare of each kind; the farthest used 98% of the a21oi_2's reach
in the array. At 120 um, the pitch that the weakest reach allows, 10 cells of
the array had lain up to 5% beyond the flip-flops' reach. An earlier trial
that put the spare flip-flops on the nearest ungated clock leaves lengthened
core_clk's latest arrival at ss from 3.68 to 5.24 ns and broke hold at the
ports, so their clocks are now held low. ``runs/spare_cells.png`` shows the
clusters (``make spare-picture``).

Routing
-------

``flow/eco/route.tcl`` took the wires off 61 of the 295 changed nets (the
rest were new) and routed them over the global routes of the rest in 39
seconds, with no router violation and no antenna violation. The router also
rewrote the wires of untouched neighbours to make room: the sign-off
command's frozen check counts 881 nets rerouted, 586 beyond the 295 that
changed. Their cells and pins are unchanged, and every check ran on the
final extraction.

Sign-off
--------

``signoff run signoff/cringle_sm.toml --record`` passed in 18 minutes:

::

  PASS  frozen       6 of 6 items passed, 207 s
          note: placement: frozen.except allows 17 changes
          note: clock_tree: frozen.except allows 480 changes
  PASS  equiv        6 of 6 items passed, 107 s
  PASS  rtl          6 of 6 items passed, 261 s
  PASS  gatesim      22 of 22 items passed, 232 s
  PASS  lvs          10 of 10 items passed, 647 s
  PASS  drc          3 of 3 items passed, 1117 s
  SIGNOFF PASS cringle_sm: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with release 1.0's and kept pins,
pin order, outline, placement and clock trees. Its figures: 3,210 cells
added (3,192 spares, 6 gates and 12 registers), 17 removed (12 registers
under their old names and 5 gates), 0 resized, 0 moved and 881 nets
rerouted. The 17 placement and 480 clock-tree exceptions are the names
listed in ``[frozen]`` with their reason: every spare flip-flop counts as a
clock-tree sink although its clock is held low. The check does not count
filler and decoupling cells as placed cells, so the 4,932 that gave way need
no entry; ``build/eco/reports/spares_removed_fillers.txt`` and the patch
report list them by name.

================================  ============  ============
figure                            release 1.0   release 1.1
================================  ============  ============
setup slack, func, ss             +1.775 ns     +1.767 ns
hold slack, func, ff              +0.072 ns     +0.071 ns
setup slack, shift, ss            +15.632 ns    +15.627 ns
core_clk latency, port registers  3.432 ns      3.434 ns
clock skew                        0.192 ns      0.191 ns
port skew                         0.102 ns      0.102 ns
power (estimate)                  82.84 mW      82.86 mW
static drop (estimate)            0.25%         0.25%
placed cells                      48,626        51,819
cell area                         465,657 um2   498,479 um2
utilization                       48.6%         49.4%
wire length                       2,030,895 um  2,052,080 um
mutants caught, all and control   27/30, 18/20  26/30, 18/20
================================  ============  ============

The mutant draw follows the RTL, so release 1.1's differs from release
1.0's. Its new survivor, a bit of the skip cost in one odd band cell's
comparison, is listed in the verification description with the test that
was added for it.

The project's own checks on the ECO layout: 9 of 9 scan chains shift
through ``build/eco/cringle_sm_final.v``; no control output is unknown after
reset in the RTL or that netlist; every SRAM clock pin arrives after its
capture registers' clock (worst lead -0.097 ns at ff); the views read back
with the slow model within 0.01 ps of the layout on the setup arcs and 3 ps
on the clock-to-output arcs without derates; ``make compare-views`` found the
LEF's pins unchanged and the port arcs within 17 ps of release 1.0's at ss.
