R25 Release 3.0 layout
======================

Layout A is trial 2 of R24 taken through detailed routing, the routed ECO and
the final stage (``make final-3.0``, 8 threads). The router left no
violation, and no setting changed after trial 2.

=====================  ===========  ============  ============  ============
figure                 placement    tree          global        final
                                                  route
=====================  ===========  ============  ============  ============
setup, slow corner     +0.920       +0.098        +0.385        +0.444
hold, fast corner      +0.027       +0.058        +0.110        +0.127
=====================  ===========  ============  ============  ============

Slack in ns, each at its own stage's period (Cringle-SM specification, Stage
margins); placement is the worst path class. The sign-off's figures are in
R26.

Clock tree
----------

The tree stage chose ``-distance_between_buffers 900`` among its trial trees
(600 to 1000 um, skew target 0.2 ns).

=====================  =====================  =====================  ========
``core_clk``, ss       tree stage             routed (final)         buffers
=====================  =====================  =====================  ========
release 3.0, A         4.325 to 4.458 ns,     4.225 to 4.647 ns,     679
                       skew 0.133             skew 0.422
release 2.1, H         3.857 to 3.989 ns,     3.748 to 4.101 ns,     658
                       skew 0.131             skew 0.352
=====================  =====================  =====================  ========

The insertion delay did not fall as the plan expected. The clock enters at
x = 994 um on the south edge, and its sinks reach from the band up the
channel windows beside the stacks and into the north space, 1.1 mm above the
pin, as release 2.1's did from the centre.

``scripts/clock_arrivals.tcl`` writes every register's clock arrival at the
slow corner with the arrival at its leaf buffer's input, from the tree
stage's database and wire estimate and from the routed SPEF. The growth is
in the trunk, not in the leaves:

============================  ==================  ==================
spread over the registers     release 2.1         release 3.0, A
============================  ==================  ==================
leaf buffer inputs, tree      0.130 ns            0.163 ns
leaf buffer inputs, routed    0.333 ns            0.427 ns
leaf stages, tree             0.155 ns            0.141 ns
leaf stages, routed           0.167 ns            0.151 ns
============================  ==================  ==================

Every register keeps its leaf net. In release 2.1 the earliest registers
after routing (``u_pointer_low``'s read capture, 3.749 ns) came 0.18 ns
earlier than at the tree stage and the latest (the array's slot skew behind
its clock gate, 4.101 ns) 0.17 ns later. The trunk nets are routed 45% on
met2 and 51% on met3 in release 2.1 (42% and 56% in release 3.0), and met2's
fitted resistance is seven times met3's, so a branch's routed delay depends
on how much of it the router lays on met2. A second build priced clock wires
as met2 and met3 (``set_wire_rc -clock``) in place of met3 and met4; it built
the same tree, because this tree builder prices trunks by the layers that it
expects them to be routed on (EST-0326), and it was taken back. The cause is
therefore the router's choice of layer on the trunk, which the tree stage
cannot see. It is not fixed: the routed skew is 0.422 ns against the 0.2 ns
that the tree is built to, with timing met.

SRAM clock order
----------------

Every SRAM clock pin arrives after its capture registers' clock at both
corners (worst lead -0.402 ns at ss and -0.110 ns at ff, ``u_right_odd``'s
and ``u_pointer_low``'s read port).
