R31 Release 4.0 clock tree closure
==================================

Layout B of R30 met timing with a routed skew of ``core_clk`` of 0.277 ns at
ss against the 0.2 ns that the tree is built to, and 8.48% of its trunk wire
lay outside met3 and met4 against the 5% of ``scripts/clock_trunk_layers.tcl``.
The layouts below were built with 8 threads; the skew figures are the flow's
final reports on the router's extraction unless named otherwise.

Reading of layout B
-------------------

Every ``core_clk`` register's arrival was read at the tree stage (under the
trunk table), at global routing and on the final extraction, with the
arrival at the input of the buffer that drives it:

=====================================  ===========  ============  ===========
``core_clk`` registers at ss, ns       tree stage   global route  routed
=====================================  ===========  ============  ===========
arrival                                3.745-3.828  3.700-4.119   3.622-3.900
skew                                   0.083        0.419         0.277
spread at the leaf buffers' inputs     0.135        0.397         0.277
spread of the leaf stage               0.141        0.135         0.148
=====================================  ===========  ============  ===========

The growth lies in the trunk, above the leaf buffers. The global-route figure
is read with the signal fit on the trunks (the tree stage reads 0.360 ns the
same way), so it overstates the trunk's delay and is not the layout's. Routed,
the early registers lie in the north, in the branches that climb to the SRAM
stacks: the first register, ``memories.u_left_odd.p1_read_data[26]``, arrived
at 3.622 ns against 3.796 ns at the tree stage, and each of the six long trunk
stages on its path came out 0.02 to 0.04 ns faster than estimated. The late
registers lie along the south band behind the clock gates of ``u_gate`` (864
registers behind the window gate at 3.84 to 3.90 ns), where each stage came
out 0.02 to 0.04 ns slower.

By wire capacitance, extracted against the tree stage's estimate, the 230
trunk nets read 10.58 pF against 10.19 pF, but net by net from 0.61 to 1.30
times the estimate: the long runs through the gaps between the SRAM stacks
read low (``clknet_leaf_32_core_clk`` 0.72), the gated branches in the dense
south band high (``clknet_0__00407_`` 1.26). The 448 leaf nets read 16.64 pF
against 11.45 pF, 1.45 times the estimate (1.33 to 1.60 for most). A table by
layer, as the trunk table is, cannot hold a spread that follows the nets'
surroundings.

The trunk's wire outside met3 and met4 was not pin access. The five nets with
most of it (``clknet_leaf_32``, ``_33``, ``_14``, ``_15`` and ``_2``) each feed
leaf buffers and an SRAM port's clock gate at the north edge, and run 620 to
880 um, 350 to 610 um of it on met2. The router takes a net that reaches a
clock gate's latch as a leaf net and keeps it in the signal range, while the
plan, the tree builder and the measure count it as trunk.

Attempts
--------

1. The 30 clock nets that feed clock gates and reach no register or macro
   clock pin are held to met3 and met4 by name at every routing stage, and the
   trunk table is refitted on layout B's own OpenRCX extraction (met3 0.1900
   and met4 0.1822 fF/um at the slow corner, against 0.1873 and 0.1853 fitted
   on release 3.0). The tree builder then chose another trial (700 um between
   buffers, 0.156 ns under the table). Layout A of this record: the trunk's
   wire outside met3 and met4 fell to 1.37%, routed skew 0.284 ns (3.575 to
   3.860), setup at the final stage +0.945 ns (B: +0.515), hold +0.128 ns. Kept.
2. A delay cell before each early leaf buffer on the extracted wires, in the
   ECO stage: layout B 0.277 to 0.247 ns, layout A 0.284 to 0.295 ns. An
   inserted cell changes the net above it, whose extracted wires the
   session then no longer holds, and after routing its sibling leaves came out
   up to 0.07 ns earlier. Not kept.
3. The same in rounds, each measured on the last round's extraction: layout A
   0.269, 0.270 and 0.283 ns. The cells changed again were timed on wires that
   routing then replaced. Not kept.
4. A stage of its own after the ECO (``flow/clock_skew.tcl``, at
   ``3ca49e3``): each branch that is late as a whole gets a larger buffer at
   its root, and each that is early as a whole a smaller one, from the root
   down. A resized cell keeps its extracted wires, so each step is timed as it
   will be routed. A delay cell is put only before a leaf still early by more
   than its 0.2 ns. The stage aimed at 0.15 ns and kept delayed registers
   0.03 ns under the latest. On layout A: 22 buffers made smaller, 6 larger,
   8 delay cells, 496 nets routed again; routed skew 0.207 ns (3.642 to
   3.848, layout C). With an aim of 0.17 ns it gave 0.208 ns, without the
   larger buffers 0.218 ns, with 0.02 ns under the latest 0.245 ns, and a
   second pass on its own result 0.244 ns. Not kept: see below.

Sign-off read layout C's worst hold path (a scan path into the SCD pin of
``memories.u_pointer_low.p1_read_issued``, 0.109 ns) 0.026 ns below the
flow's own figure and 0.009 ns below layout B's, so the stage gave up hold for
skew. Layout D, built at ``e2cb1ed``, repaired hold in the stage to 0.08 ns
instead of the ECO's 0.05 ns (routed skew 0.212 ns). Its whole sign-off run
passed, but sign-off's clock check read a skew of 0.249 ns (layout B: 0.245),
and every register's arrival, timed on an OpenRCX extraction of each final
layout as sign-off extracts, showed why:

====================================  ==========  ==========  ==========  ==========
``core_clk`` registers at ss, ns      layout B    layout A    layout D    layout E
====================================  ==========  ==========  ==========  ==========
flow's extraction (final report)      0.277       0.284       0.212       0.286
OpenRCX extraction                    0.257       0.236       0.262       0.236
sign-off's clock skew                 0.245       n/a         0.249       0.225
====================================  ==========  ==========  ==========  ==========

The stage balanced the tree on the flow's extraction, which reads the clock
nets differently from OpenRCX, and on OpenRCX it made layout A's skew worse.
Layout E is therefore layout A with the stage's repairs alone, moved into the
ECO by release 4.0's settings: hold to 0.08 ns (``ECO_HOLD_MARGIN``), and slew
and hold repaired once more after hold repair (``ECO_SLEW_AFTER_HOLD``).
Layout E is release 4.0's layout, built at ``672c24e``.

======================================  ============  ============  ============
figure                                  layout B      layout A      layout E
======================================  ============  ============  ============
trunk wire outside met3 and met4        8.48%         1.37%         1.37%
setup at ss, final stage                +0.515 ns     +0.945 ns     +0.945 ns
hold at ff, final stage                 +0.118 ns     +0.128 ns     +0.144 ns
sign-off setup at ss                    +0.693 ns     +1.153 ns     +1.151 ns
sign-off hold at ff                     +0.118 ns     +0.116 ns     +0.133 ns
sign-off electrical                     pass          fail          pass
======================================  ============  ============  ============

The sign-off figures of layouts A and E come from ``signoff run --only
slack,electrical`` (and ``clocks`` for E), those of B from its whole run.

Layout E's skew is 0.225 ns at sign-off against the 0.2 ns aim, after four
attempts, and this stays open. What is left is the spread that the estimates
leave: the leaf nets and the trunk nets in dense or sparse surroundings do not
follow a table by layer, and a routed correction must be timed on sign-off's
own extraction to hold. The earliest registers capture SRAM read data at the
north stacks; delaying them would cut the macro clock's lag behind them,
already under the flow's 0.1 ns margin at ff, and the smallest delay cell adds
0.2 ns at ss.

Layout A failed sign-off's electrical check: a single-drive hold buffer that
the ECO's hold repair put on a 300 um net drove it with 0.756 ns of slew at ss
against 0.5. The flow's own report showed it (0.74 ns), but no check read
that report. Release 4.0's ECO now repairs slew after hold repair, and its
final stage fails when its slew, load and fanout report holds a violation;
the check fails on layout A's report and passes on layout E's.
