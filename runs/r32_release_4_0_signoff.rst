R32 Release 4.0 sign-off
========================

Release 4.0's layout is layout E of R31, built at ``672c24e`` with 8 threads
(``runs/release_4_0.sha256``). The whole sign-off run of level
``cringle_sm_128`` with ``--record`` (at ``672c24e``, 6 jobs, 23 min) wrote
the level's rows of ``runs/signoff.csv`` and ended:

::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cringle_sm_128: 30 passed; not applicable: rebuilt, levels, faults, record

With the rows committed (``f950767``), ``signoff run
signoff/cringle_sm_128.toml --release -j 6`` ran at ``4217841`` on layout E as
rebuilt there with 8 threads, whose synthesized netlist, final netlist and
final DEF matched ``runs/release_4_0.sha256`` byte for byte. It ran from
2026-12-25 10:27 to 11:23 UTC (56 min, beside a CI run) and ended:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  equiv        6 of 6 items passed, 245 s
  PASS  crossings    5 of 5 items passed, 264 s
  PASS  grid         7 of 7 items passed, 437 s
  PASS  antenna      1 of 1 items passed, 439 s
  PASS  placement    4 of 4 items passed, 463 s
  PASS  macros       7 of 7 items passed, 739 s
  PASS  bench        16 of 16 items passed, 764 s
  PASS  rtl          6 of 6 items passed, 784 s
  PASS  frozen       1 of 1 items passed, 832 s
  PASS  coverage     3 of 3 items passed, 866 s
  PASS  parasitics   3 of 3 items passed, 912 s
  PASS  electrical   19 of 19 items passed, 912 s
  PASS  slack        42 of 42 items passed, 915 s
  PASS  corners      12 of 12 items passed, 924 s
  PASS  routing      6 of 6 items passed, 1168 s
  PASS  constrained  19 of 19 items passed, 1190 s
  PASS  exceptions   3 of 3 items passed, 1191 s
  PASS  clocks       16 of 16 items passed, 1191 s
  PASS  sdc          21 of 21 items passed, 1191 s
  PASS  power        4 of 4 items passed, 1250 s
  PASS  gatesim      24 of 24 items passed, 1320 s
  PASS  ir           2 of 2 items passed, 1552 s
  PASS  lvs          10 of 10 items passed, 1738 s
  PASS  mutants      2 of 2 items passed, 1864 s
  PASS  drc          3 of 3 items passed, 3320 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_video_rows_end_ns=1.0237e+05 bench_row_interval_cycles=156 bench_row_latency_cycles=325 synth_cells=37640 die_area_um2=3.4068e+06 core_area_um2=3.327e+06 cell_area_um2=5.3658e+05 wire_length_um=2.4977e+06 power_mw=53.572 period_ns=11.111 setup_slack_ns=1.1512 hold_slack_ns=0.13314 timed_endpoints=30459 exceptions=15 excepted_endpoints=214 max_delays_ns=151.11
  SIGNOFF PASS cringle_sm_128: 31 passed; not applicable: rebuilt, levels, faults

Layout D, the layout with the clock skew stage (R31), had passed a whole run
with ``--record`` at ``a8a934d`` (30 passed) and a ``--release`` run at
``b1df3b7`` (31 passed) before that stage was dropped; its rows were replaced
by layout E's.

Figures
-------

==================================  ==================  ==================  ==================
figure                              release 4.0 (E)     layout B (R30)      release 3.0 (R26)
==================================  ==================  ==================  ==================
setup at ss, 11.111 ns              +1.151 ns           +0.693 ns           +0.765 ns
hold at ff                          +0.133 ns           +0.118 ns           +0.113 ns
scan shift, setup and hold          +16.14 / +0.133 ns  +16.28 / +0.118 ns  +16.02 / +0.113 ns
power, sign-off's analysis          53.57 mW            53.04 mW            76.56 mW
static drop, worst rail             0.177%              0.176%              0.255%
die                                 3,406,790 um2       3,406,790 um2       3,520,587 um2
synthesized cells                   37,640              37,640              37,935
placed cells, with macros           56,430, 51.6%       56,083, 51.2%       64.8%
global-route overflow               0                   0                   0
router violations, DRC (deck)       0, 0                0, 0                0, 0
LVS, antennas                       clean, 0 nets       clean, 0 nets       clean, 0 nets
``core_clk`` skew, sign-off         0.225 ns            0.245 ns            n/a
clock latency, port registers, ss   3.655 ns            3.676 ns            4.21 ns
coverage, lines and branches        99.7%, 99.3%        99.7%, 99.3%        99.7%, 99.0%
mutants, all and control            27/30, 16/20        27/30, 16/20        27/30, 15/20
==================================  ==================  ==================  ==================

Power, drop and the SRAM paths rest on the SRAMs' typical-only view and are
estimates. RC correlation on release 2.1's fit (``make rc-correlation`` on
layout E): worst layer met1 +5.5%, met2 -1.3%, met3 -4.8%, met4 +1.2%, and the
200 worst endpoints within -0.123 to +0.236 ns of their extracted slack,
against limits of 10% and 0.4 ns.

``make power-windows RELEASE=4.0`` on layout E gives power three ways on the
sign-off's analysis (estimates):

=====================================================  ==========  ==========
window                                                 4.0, mW     3.0, mW
=====================================================  ==========  ==========
workload up to the end of its video-rate rows          53.66       77.01
(the sign-off's window; 3.0: the whole workload run)
workload, first beat in to last match out, with the    66.28       86.22
16 rows back to back at its end (3.0: video rate only)
rows back to back                                      95.56       106.44
rows back to back, steady                              97.87       109.30
=====================================================  ==========  ==========

The supply figure for integration is the steady one, 97.87 mW. The
video-rate window reads 0.2% over the sign-off's 53.57 mW.

The bench, coverage and mutants of the run are the derivative's bench with
the exact pacing and stalled-sink checks: 12 of 12 runs in 5.5 s of
simulation, rows every 156 cycles and 325 cycles of latency. Its survivors
(2, 3, 13; 92, 96, 97, 103) each have a proof, and ``make mutant-proofs-4.0``
and ``make mutant-proofs`` each passed 14 of 14 runs at ``4d30950``.
