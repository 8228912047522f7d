R11 Release 1.2: three-flop synchronizers in the metal layers alone
===================================================================

Release 1.2 gives every synchronizer a third stage (specification, Clocks
and resets). The change was made on release 1.1's routed layout with release
1.1's spare cells, in the metal layers alone (specification, Metal-only
change). The layout of this record was built at commit ``ab797b6`` with 8
threads, and every figure below comes from it; later commits change only
records and documents.

The start
---------

Release 1.0's sources went back to what release 1.0 shipped, and release
1.1's RTL, bench, model and cases became ``eco/release_1_1.patch``. Both
layouts came out unchanged: ``make start-check`` and ``make start-check-1.1``
rebuilt them to these digests.

====================================  ======================  ======================================
file                                  sha256 (first 16)       compared with
====================================  ======================  ======================================
``build/flow/final.def``              ``72ac400fd296a8d0``    ``runs/release_1_0.sha256`` (R07)
``build/synth_1_1/cringle_sm.v``      ``76bd766ebe9f490e``    R09's build
``build/eco_1_1/cringle_sm_final.v``  ``135d65d9279fcae7``    R09's build
``build/eco_1_1/final.def``           ``d169a6a00150f8bd``    R09's and R10's final DEF
====================================  ======================  ======================================

``runs/release_1_1.sha256`` now holds release 1.1's three digests.

Spare assignment
----------------

``make spare-assignment`` on release 1.1's final DEF (7 sdfrtp_1 direct, 1
sdfstp_1 inverted, none behind a repeater, 11 spares in all)::

  synchronizer                     kind      spare                     um  clock net                um  reset net   um  scan enable  um  loads um
  u_ring.u_request_sync            direct    spare_r04c11_sdfrtp_1_0  107  clknet_leaf_65_core_clk  58  net11430    76  net14296     42       112
  u_ring.u_acknowledge_sync        inverted  spare_r03c11_sdfstp_1_0   38  clknet_leaf_3_ring_clk   28  net2795     51  net17074     12        65
                                   input_inverter spare_r03c11_inv_2_0, output_inverter spare_r03c11_inv_2_1
  u_ring.u_core_ready_sync         direct    spare_r03c10_sdfrtp_1_0  107  clknet_leaf_3_ring_clk  100  net2794    123  net10890     18       132
  u_ring.u_left_overflow_sync      direct    spare_r02c10_sdfrtp_1_0  108  clknet_leaf_4_ring_clk  135  net2794    100  net17174     53       115
  u_ring.u_right_overflow_sync     direct    spare_r03c11_sdfrtp_1_0   58  clknet_leaf_4_ring_clk  117  net2795     58  net17073     13        65
  u_ring.u_frame_misaligned_sync   direct    spare_r02c11_sdfrtp_1_0   58  clknet_leaf_5_ring_clk   66  net2797     66  net17210     34        69
  u_core_reset                     direct    spare_r05c09_sdfrtp_1_0   82  clknet_leaf_44_core_clk  82  net21250    84  net17087      9        69
  u_ring_reset                     direct    spare_r06c09_sdfrtp_1_0   84  clknet_leaf_1_ring_clk   77  net12829   204  net17169     59        95
                                   reset_repeater spare_r05c09_buf_2_0

The distances are Manhattan, centre to centre: from the spare to the old
last stage, to the nearest pin of each net, and to the farthest load. The
six ring stages and the request stage share the five clusters within reach
of the ring, so one takes the sdfstp_1 of cluster r03c11 between its two
inverters. The equivalence check pairs it with the RTL's third stage through
the two inverters (``equiv`` and ``rtl`` pass). The ring reset's raw reset
tree has no net below met4 with a driver of drive 2 or more near the stage,
so a spare buf_2 beside its own reset net (``net12829``, a buf_1) drives the
new stage's reset.

The first trial took the nearest net of each kind with no other rule. Its
sign-off run failed two checks, and so did the second:

====================================  ==============================================  ==================================
trial                                 failure                                         fix
====================================  ==============================================  ==================================
nearest nets                          clock slew 162.4 ps at tt on a ring_clk leaf    at most two new pins a net, a
                                      that took five new pins with up to 100 um of    driver of drive 2 or more, a spare
                                      wire each (bound 150 ps); RESET_B slew 1.202    buffer where no reset net
                                      ns at ss on a reset net behind a clkbuf_1       qualifies
nets with room, stage-side distance   slew 0.513 ns at ss on the frame_misaligned     the flip-flop chosen by the wire
                                      stage's output, whose loads lay 168 um from     in plus the wire out to the
                                      its spare                                       farthest load, each within reach
====================================  ==============================================  ==================================

The change
----------

``flow/eco_1_2/connect.tcl`` rewired the eight spares (46 nets changed their
pins) and wrote the chain report: chain 0 grows to 903 (the core reset's
stage), chain 2 to 904 (the request stage) and chain 8 to 109.
``flow/eco_1_2/route.tcl`` routed the 46 nets on met1 to met3 in 10 s, with
0 router violations and 0 antenna violations. In a first run the router held
``set_dont_touch`` on every other net and still moved four neighbours
(``_15689_``, ``net14494``, ``net4644``, ``net7112``), ``net7112`` onto met4;
with the other nets' wires marked fixed for the router, no net but the 46
differs from release 1.1's DEF.

Clock leaf nets
---------------

Six leaf nets took the new clock pins: ``clknet_leaf_1``, ``_3``, ``_4`` and
``_5_ring_clk`` and ``clknet_leaf_44`` and ``_65_core_clk``, one or two each.
``make clock-sink-shift`` times every sink of them at both corners against
release 1.1's extraction::

  clock_sink_shift: 79 existing sinks, latest shift +27.0 ps at ff and +72.1 ps at ss (u_ring.shift_register[36]$_DFFE_PP0P_/CLK)
  clock_sink_shift: worst hold slack at ff 0.1672 ns (u_left_bucketer.sweep_macro$_DFFE_PP_/CLK, hold_in_fast_ns)
  clock_sink_shift: PASS

No hold path into or out of those sinks came near failing, so no spare was
spent on hold, and the block's worst hold slack did not move.

Sign-off
--------

``signoff run signoff/cringle_sm_1_2.toml`` (whole run, 8 threads, before
``runs/signoff.csv`` had rows for it, so ``record`` failed and no other)::

  PASS  frozen       10 of 10 items passed
          note: clock_tree: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed
  PASS  crossings    5 of 5 items passed
  PASS  slack        42 of 42 items passed
  PASS  mutants      2 of 2 items passed

======================================  ===========  ===========
figure                                  release 1.1  release 1.2
======================================  ===========  ===========
setup slack, ss                         +1.767 ns    +1.767 ns
hold slack, ff                          +0.071 ns    +0.072 ns
scan shift setup, ss                    +15.63 ns    +15.63 ns
core_clk latency at the port registers  3.434 ns     3.436 ns
clock skew                              0.191 ns     0.190 ns
cells added, removed, resized, moved    (start)      0, 0, 0, 0
nets rerouted                           (start)      46
======================================  ===========  ===========

The frozen check held base layers, pins, pin order, outline and clock tree
against release 1.1's final DEF, and via3, met4, via4 and met5 unchanged.
``make masks`` lists the layers whose shapes differ from release 1.1's GDS,
the masks that the change needs: li1, mcon, met1, via, met2, via2 and met3.
``make spare-reach-left`` counts 927 of 48,608 logic cells that lost a spare
kind within reach once the change took its spares, most of them in the gate
and the array around the ring.

Not checked
-----------

Metastability is not simulated, so the edge that a late-resolving first
stage can add to the handshake window is stated, not tested. The SRAM paths,
power and drop still rest on the typical-only view and are estimates.
