R16 Release 2.0 sign-off
========================

The whole sign-off run of ``signoff/cringle_sm_90.toml`` on layout D of R15
(built at commit ``4ab4a99``, 8 threads) ended in SIGNOFF PASS with 30 checks
passed and ``rebuilt``, ``levels`` and ``faults`` not applicable, in 26
minutes. It ran with ``--record``, so ``record`` wrote the 15 reference rows
of ``cringle_sm_90`` into ``runs/signoff.csv`` (commit ``2d5b2d3``). A first
run on the same layout before the SRAM clock fix failed ``electrical``
alone (R15). Lines of the report::

  PASS  frozen       3 of 3 items passed, 175 s
  PASS  electrical   19 of 19 items passed, 359 s
  PASS  slack        42 of 42 items passed, 360 s
  PASS  clocks       16 of 16 items passed, 468 s
  PASS  mutants      2 of 2 items passed, 776 s
  PASS  drc          3 of 3 items passed, 1542 s
  figures: ... synth_cells=40095 ... power_mw=100.63 period_ns=11.111
           setup_slack_ns=0.44449 hold_slack_ns=0.12014 ...
  SIGNOFF PASS cringle_sm_90: 30 passed; not applicable: rebuilt, levels, faults, record

=======================================  =================  =================
figure                                   release 1.2 (R11)  release 2.0
=======================================  =================  =================
``core_clk`` period                      13.333 ns          11.111 ns
setup slack, ss 1.60 V 100 C             +1.767 ns          +0.444 ns
hold slack, ff 1.95 V -40 C              +0.072 ns          +0.120 ns
scan shift setup, ss                     +15.63 ns          +16.18 ns
core_clk mean arrival at the port        3.436 ns           4.245 ns
registers, ss
clock skew                               0.190 ns           0.216 ns
port skew                                n/a                0.129 ns
cells after synthesis                    35,843             40,095
placed cells, spares and physical        n/a                59,572
power at the workload (estimate)         82.8 mW            100.6 mW
static IR drop, worst rail (estimate)    0.25%              0.31%
row interval, row latency                284, 581 cycles    284, 581 cycles
coverage, lines and branches             99.7%, 99.0%       99.7%, 99.1%
mutants caught, all and control          27/30, 18/20       26/30, 15/20
=======================================  =================  =================

The frozen check held release 2.0's pins, pin order and outline against
release 1.2's final DEF while every cell and wire is new (22,440 cells
added, 14,684 removed, 37,099 moved by its count). The clocks check kept the
port registers within its window around the mean arrival. Power and drop
rest on the SRAMs' typical-only view and are estimates.

The project's own checks on the same layout all passed: scan shift through
the nine chains (``make scan-check-final``, 903 flip-flops on each core
chain and 109 on the ring's), no unknown control output after reset in the
RTL or the final netlist (``make x-check-final``), the SRAM clock order
(worst lead -0.070 ns at ff), every stage within its margin
(``make stage-margins``, 0 misses), the RC correlation (3.0% and 0.319 ns),
the views read back (``make views``), release 2.0's RTL equal to release
1.2's (``make rtl-equivalence``), and the abstract against release 1.2's
(``make compare-views``: 155 LEF pins and the obstructions equal). The spare
cells left 9 of 56,097 logic cells beyond a kind's reach, a figure.

Mutants
-------

Release 2.0's draw is its own, since its RTL differs. The locked bench
alone catches 26 of 30 and 15 of 20, at the bars. Of the survivors, four
were met before: the backtrace's ``unit_busy`` and the left queue's write
pointer (both shown unable to change a register by ``make mutant-proofs``
on release 1.2's RTL), the array clock gate's test enable and the slot -1
source. Five are in the new cross compares of the odd band cells:

- 21: an odd cell's doubled penalty inverted in its own occlusion sum. The
  random run's fifth seed catches it (seeds 10 and 11 too), so the extra
  bench now runs it.
- 93, 95: ``own_occlusion <= lower_occlusion_penalty`` held true, in pairs 6
  and 8.
- 98: ``upper_occlusion_wins`` held true in the selection of pair 11's
  occlusion against skip.
- 100: ``match <= upper_skip_penalty`` held true in pair 12.

Each of the last four changes the outcome only when the even cell below
(or above) chose that candidate and the odd cell's own candidate falls
between the two sums that the mutant confuses. None failed in 42 seeds of
the random run (3 to 44); they stay listed, without a proof that they are
equivalent.
