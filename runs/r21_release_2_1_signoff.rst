R21 Release 2.1 sign-off
========================

The whole sign-off run of ``signoff/cringle_sm_90_lp.toml`` on layout H of
R20 (built at commit ``a4fc76d``, 8 threads) passed 30 checks and failed
``record`` alone, in 25 minutes, with ``rebuilt``, ``levels`` and ``faults``
not applicable; ``record`` failed because the reference rows of
``cringle_sm_90_lp`` in ``runs/signoff.csv`` were those of layout F. They now
hold H's figures (commit ``70c3e0c``), and ``signoff run --release`` on the
same build then ended in SIGNOFF PASS with 31 checks passed, ``record``
included, in 23 minutes (``--out build/signoff_release_2_1``)::

  PASS  mutants      2 of 2 items passed, 753 s
  PASS  drc          3 of 3 items passed, 1348 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_90_lp: 31 passed; not applicable: rebuilt, levels, faults

An earlier run on layout H, before the routed ECO gave constant nets their
own tie cells, failed ``electrical`` on five pins (R20) besides ``record``.
Lines of the first report on H as signed off::

  PASS  frozen       3 of 3 items passed, 180 s
  PASS  electrical   19 of 19 items passed, 554 s
  PASS  slack        42 of 42 items passed, 555 s
  PASS  power        4 of 4 items passed, 593 s
  PASS  mutants      2 of 2 items passed, 895 s
  PASS  drc          3 of 3 items passed, 1518 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       15 of 17 items passed, 0 s
          fail setup_slack_ns: 1.0287, recorded as 0.4104 (within 0.222)
          fail synth_cells: 37935, recorded as 40228 (within 805)
  figures: ... synth_cells=37935 ... power_mw=74.339 period_ns=11.111
           setup_slack_ns=1.0287 hold_slack_ns=0.11423 ...
  SIGNOFF FAIL cringle_sm_90_lp (not signed off): 30 passed; failed: record;
    not applicable: rebuilt, levels, faults

=======================================  =================  =================
figure                                   release 2.0 (R16)  release 2.1
=======================================  =================  =================
``core_clk`` period                      11.111 ns          11.111 ns
setup slack, ss 1.60 V 100 C             +0.444 ns          +1.029 ns
hold slack, ff 1.95 V -40 C              +0.120 ns          +0.114 ns
scan shift setup, ss                     +16.18 ns          +15.88 ns
core_clk mean arrival at the port        4.245 ns           3.736 ns
registers, ss
clock skew (sign-off's clocks check)     0.216 ns           0.380 ns
port skew                                0.129 ns           0.158 ns
cells after synthesis                    40,095             37,935
placed cells, spares and physical        59,572             55,094
power at the workload (estimate)         100.6 mW           74.3 mW
static IR drop, worst rail (estimate)    0.31%              0.23%
row interval, row latency                284, 581 cycles    284, 581 cycles
coverage, lines and branches             99.7%, 99.1%       99.7%, 99.0%
mutants caught, all and control          26/30, 15/20       28/30, 16/20 (whole
                                                            run)
=======================================  =================  =================

The frozen check held release 2.1's pins, pin order and outline against
release 2.0's final DEF while cells and wires are new (15,041 cells added,
19,518 removed, 39,917 moved by its count). The power goal (at most 82.8 mW
on the sign-off's own analysis) passed among the ``goals``. Power and drop
rest on the SRAMs' typical-only view and are estimates.

Own checks
----------

``make signoff`` ran the project's own checks on the same layout, and every
one passed:

- scan shift through the nine chains on the final netlist (903 or 904
  flip-flops on each ``core_clk`` chain, 109 on the ring's);
- no unknown control output after reset, RTL and final netlist;
- the SRAM clock order: every macro clock pin after its capture registers,
  worst lead -0.088 ns at ff;
- release 2.0's netlist, final netlist and final DEF rebuilt to
  ``runs/release_2_0.sha256`` (``make start-check-2.0``);
- spare reach: 7 of 51,677 logic cells beyond a kind's reach, all repair
  buffers placed after the spares (``make spare-coverage-2.1``, a figure);
- ``make rtl-equivalence``: release 2.1's RTL equal to release 2.0's, 7,333
  registers paired against 2.0's RTL and 7,365 against 2.1's, the 21 new
  gates taken as enables of 2,768 flip-flops, the twelve SRAM clock pins
  named as not compared;
- ``make compare-views``: 155 LEF pins and the obstructions equal to
  release 2.0's; every port arc changed, the largest at ss the setup of
  ``ring_update`` (2.0 s more, against a 45 ns budget);
- ``make gate-probe``: 20 of 20 breakages caught by their own assertions;
- the RC correlation on release 2.1's own fit: worst layer met3 -7.9% (met1
  +6.0%, met2 +1.8%, met4 -2.4%), 200 worst endpoints within 0.339 ns of
  extraction;
- the stage margins, each stage against its own period, 0 misses:

==============  =========  =========  =====  ======  ========
stage           margin ns  period ns  check  corner  slack ns
==============  =========  =========  =====  ======  ========
synthesis       1.000      10.111     setup  slow    +0.052
placement       0.600      10.511     setup  slow    +0.910
clock tree      0.400      10.711     setup  slow    +0.584
clock tree      0.400      10.711     hold   fast    +0.061
global route    0.350      10.761     setup  slow    +0.605
global route    0.350      10.761     hold   fast    +0.110
detailed route  0.100      11.011     setup  slow    +0.735
detailed route  0.100      11.011     hold   fast    +0.109
==============  =========  =========  =====  ======  ========

- the global router's final overflow, 0, and the views read back.

Power three ways
----------------

``make power-windows`` runs the final netlist through the bench's workload
and back-to-back tests and times the layout for power at the typical corner
over four windows: the whole workload run (the sign-off's figure), its rows
alone at the video rate, the back-to-back test's rows, and their steady part
after the first rows. The SRAMs are taken at their typical view plus 3.6 mW
each, as the sign-off takes them. Release 1.2's and 2.0's figures were
rebuilt on this machine and equal R18's to the last digit.

==========================  ===========  ===========  ===========
window, mW (estimates)      release 1.2  release 2.0  release 2.1
==========================  ===========  ===========  ===========
whole workload run          83.33        101.30       74.83
sign-off's figure           82.8         100.63       74.34
rows at the video rate      87.38        106.78       83.67
rows back to back           96.95        118.72       103.07
back to back, steady        98.44        120.56       105.77
==========================  ===========  ===========  ===========

By kind over the whole workload run, in mW (release 2.0, then 2.1): SRAM
with the allowance 51.65 and 34.36; flip-flops 22.74 and 16.38 (6,839 of
7,339 now behind a gate, against 4,071 of 7,333); clock gates 0.04 and
0.36; clock tree buffers 13.66 and 10.61 (949 and 658 cells); logic 6.50 and
6.40; buffers 6.49 and 6.56; hold cells 0.22 and 0.16. The SRAM ports'
gates saved 17.3 mW, the group gates and the shorter tree most of the rest.
The saving against release 2.0 falls from 26.5 mW over the whole run to
23.1 mW at steady rows and 15.6 mW back to back, since the gates save the
most where the block idles. The rows alone draw 0.9 mW more than the goal's
82.8 mW, which binds the sign-off's figure (Cringle-SM specification,
Release 2.1; review finding E2).

Clock tree
----------

==================================  ====================  ====================
figure                              2.0 (layout D)        2.1 (layout H)
==================================  ====================  ====================
core_clk insertion at ss, final     4.302 to 4.580 ns     3.748 to 4.101 ns
skew at ss, final                   0.278 ns              0.352 ns
core_clk insertion at ff, final     1.417 to 1.514 ns     1.239 to 1.344 ns
tree buffers (power analysis)       949                   658
tree power at the workload          13.66 mW              10.61 mW
==================================  ====================  ====================

Mutants
-------

Release 2.1's draw is its own. The whole run catches 28 of 30 and 16 of 20;
the locked bench alone, in the ``--release`` run, 27 of 30 and 15 of 20, against
bars of 26 and 14, and also leaves 21 (killed by the random run's fifth
seed) and 99 (killed by the directed cross-compare cases). Survivors: 0 (the backtrace's ``unit_busy``, proved
unable to change state), 1 (the slot -1 source, no test and no proof), 92
and 96 (pairs 6 and 8, ``own_occlusion <= lower_occlusion_penalty``) and
103 (pair 12, ``match <= upper_skip_penalty``), each proved unreachable by
``make mutant-proofs``, and 97 (``u_gate.right_remaining`` without its
reset), proved unable to change state (R19). The extra bench of directed
cross-compare cases kills 99, release 2.0's 98 (Cringle-SM verification,
Release 2.1).
