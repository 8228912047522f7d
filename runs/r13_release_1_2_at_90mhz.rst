R13 Release 1.2 timed at 90 MHz
===============================

Before any change for release 2.0, release 1.2's synthesized netlist, the
placed and routed stages of the release 1.0 flow that its layout descends
from, and its own final layout were timed with release 2.0's functional
constraints (``constraints/cringle_sm_90_func.sdc``, ``core_clk`` 11.111 ns)
at 11.111 ns less each stage's release 1.x margin, in both modes, setup at ss
and hold at ff. The figures come from ``make timing-classes CLASSES_OF=1.2``
(``scripts/timing_classes.tcl``, one layout session a stage, and
``scripts/timing_classes_table.py``) at commit ``545c328``, on the
layouts rebuilt to the digests of ``runs/release_1_0.sha256`` and
``runs/release_1_2.sha256``. They are the work list of release 2.0: the RTL
threshold of each class is its worst figure at any stage, in the last
column, not the sign-off figure alone.

How each stage is timed
-----------------------

- Synthesis: ``build/synth_1_2/cringle_sm.v`` with ideal clocks and no wire
  load. The netlist has no scan and its high-fanout nets are not buffered
  yet, so the reset and clock gate figures there are the unbuffered reset
  net's, not a real path. Scan outputs have no path before stitching.
- Placement: ``build/flow/detail_place.odb``, placement wire estimates,
  ideal clocks.
- Clock tree: ``clock_tree.odb``, placement wire estimates, propagated clocks.
- Global routing: ``global_route.odb``, global-route wire estimates.
- Detailed routing: ``detailed_route.odb`` with the flow's own extraction.
- Sign-off: release 1.2's ``build/eco_1_2/final.odb`` with its extracted
  SPEF, as the flow's final stage times it. The flow reads 0.37 ns less
  slack than the sign-off command on the same layout (its R06 figure, and
  +1.400 against +1.767 ns at 13.333 ns here), so the sign-off command would
  give about -0.45 ns, the figure that the plan started from.

A path belongs to the class of its endpoint register: the add-compare-select
loop is the band cells' value registers to themselves, the port classes are
counted from the mean clock arrival (5.41 ns of the period inside the block
for the streams, 6.27 ns for the scan outputs in func), and clock gate
enables end on the gates' GATE pins.

Work list
---------

Slack in ns at each stage's own period (11.111 ns less the margin under the
stage's name):

==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
class                            synthesis   placement        tree      global    detailed    sign-off       worst
                                       1.0         0.6         0.4        0.25         0.1         0.0
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
add-compare-select loop             -0.428      -1.372      -0.219      -0.903      -0.903      -0.808      -1.372
other paths into band cells         -0.453      -1.622      -0.309      -0.922      -0.914      -0.822      -1.622
pair scorer                         -1.115      -1.304      -0.442      -0.377      -0.415      -0.321      -1.304
backtrace slot update               -0.208      -0.872      +0.110      -0.117      -0.159      -0.065      -0.872
SRAM read capture                   +3.606      -0.497      +1.388      +1.089      +1.117      +1.160      -0.497
stream inputs                       -0.367      -1.395      -0.261      -0.173      -0.208      -0.122      -1.395
stream and match outputs            +2.320      +1.406      +1.228      +1.373      +1.357      +1.455      +1.228
core reset input                    +4.760      +4.322      +1.190      +0.999      +1.059      +1.082      +0.999
scan outputs in func                   n/a      +2.298      +2.410      +2.737      +2.668      +2.763      +2.298
clock gate enables                  -2.773      +3.572      +1.732      +1.358      +1.553      +1.652      -2.773
ring inputs                        +51.119     +49.245     +48.533     +48.653     +48.502     +48.585     +48.502
ring output                        +52.769     +51.812     +51.688     +51.918     +51.933     +52.034     +51.688
reset recovery                      -5.784      +4.713      +1.585      +1.402      +1.462      +1.498      -5.784
other register paths                -0.413      -1.395      -0.342      -0.693      -0.724      -0.625      -1.395
worst of all                        -5.784      -1.622      -0.442      -0.922      -0.914      -0.822      -5.784
hold at ff                          +0.027      +0.080      +0.048      +0.093      +0.085      +0.084      +0.027
shift: worst setup                 +17.822     +13.947     +15.833     +15.534     +15.561     +15.605     +13.947
shift: hold at ff                   +0.027      +0.080      +0.048      +0.093      +0.085      +0.084      +0.027
==============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst path of each failing class, at placement and at sign-off:

=========================  ==========================================================================
class                      path
=========================  ==========================================================================
add-compare-select loop    ``u_array.pair[6].odd.u_odd_cell.value[1]`` to ``pair[6].odd...value[12]``
                           through the pair's even cell (its new penalty) and the odd cell's compare
other paths into band      ``u_slot_skew`` valid stages and ``stage_advance`` to the odd cells' values
pair scorer                ``u_gate.step_left_orientation_q`` (fanout to all 27 scorers) to
                           ``u_array.scorer[11].u_pair_scorer.score``
backtrace slot update      ``u_backtrace.walk_pointer[1]`` to ``walk_slots[24]``
SRAM read capture          ``u_right_odd.u_macro/dout0`` to ``p0_read_data`` (placement only: ideal
                           clocks put the SRAM clock with the registers', the tree gives it back)
stream inputs              ``s_right_tlast`` to ``u_right_bucketer.ready``
other register paths       ``u_array.stage_advance[9]`` to ``u_pointer_deskew`` code stages (the
                           band cells' back-pointer codes)
=========================  ==========================================================================

Release 1.2 misses every core_clk stage, by up to 1.6 ns at placement and
about 0.9 ns after routing, as the design review's D1 found. Its netlist was
synthesized for 12.333 ns, where synthesis traded its spare time for area,
so the first question for release 2.0 was what synthesis at the new period
wins before any RTL change (R14). The SRAM read keeps +1.1 ns once the tree
is built (an estimate on the typical-only view), the match outputs +1.2 ns,
the scan outputs in func +2.3 ns, the clock gate enables +1.4 ns after
placement, and the ring ports keep their 45 ns budgets with 48 ns to spare.
Hold at ff is positive at every stage, +0.084 ns at sign-off. Scan shift
keeps +13.9 ns of its 40 ns period.

Not checked here
----------------

The synthesis row times a netlist whose high-fanout nets are unbuffered,
so its reset and clock gate figures overstate those paths. The placed and
routed stages are release 1.0's, which differ from release 1.2 only in the
synchronizers' third stages and the reset values of six registers; the
final column is release 1.2's own layout.
