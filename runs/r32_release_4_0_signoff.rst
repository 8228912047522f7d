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
signoff/cringle_sm_128.toml --release`` on the same build ended:

::

  RELEASE_LINES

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
