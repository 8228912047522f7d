R22 Release 2.1 run
===================

The release run rebuilt release 2.1 from a clean clone of ``24fa940`` under
``/work`` with an empty ``build/`` (a link to a new folder), 8 threads, on
this machine. A second clean clone of the same commit, with a build of its
own, signed off release 2.0 beside it (two runs on 15 cores).

=========================================  ========  =====================================================
run                                        minutes   verdict
=========================================  ========  =====================================================
``make signoff``                           40        SIGNOFF PASS cringle_sm_90_lp: 31 passed; own checks
                                                     status 0
``make signoff RELEASE=2.0``               41        SIGNOFF PASS cringle_sm_90: 31 passed; own checks
                                                     status 0
=========================================  ========  =====================================================

Verdict lines of ``make signoff``::

  PASS  frozen       3 of 3 items passed, 472 s
  PASS  drc          3 of 3 items passed, 1457 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_90_lp: 31 passed; not applicable: rebuilt, levels, faults
  signoff: release 2.1, own checks and sign-off command finished with status 0

and of ``make signoff RELEASE=2.0``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_90: 31 passed; not applicable: rebuilt, levels, faults
  signoff: release 2.0, own checks and sign-off command finished with status 0

The first run built release 2.0's layout for the frozen check's start and
rebuilt it to ``runs/release_2_0.sha256``; the second rebuilt releases 1.2
and 2.0 to ``runs/release_1_2.sha256`` and ``runs/release_2_0.sha256``.
Release 2.1's netlist, final netlist and final DEF came out byte for byte
as those of R21's build; their digests, written with ``sha256sum`` from the
release run's build, are ``runs/release_2_1.sha256``. Every figure of both
runs is its record's to the last digit (release 2.1: setup +1.0287 ns, hold
+0.11423 ns, 74.339 mW; release 2.0: +0.44449 ns, +0.12014 ns, 100.63 mW),
and every own check passed: scan shift on nine chains, reset X, the SRAM
clock order, stage margins (0 misses), RC correlation, the overflow figure,
the views read back and compared with the release before, RTL equivalence
(7,333 registers paired against release 2.0's RTL), the gate probe (20 of
20) and the spare reach (7 of 51,677 logic cells beyond a kind's reach).

CI
--

``.ci/run`` from a clean clone of ``6038870`` (the commit that added this
record), with every environment variable cleared but
``HOME`` (empty), ``PATH`` and ``PDK_ROOT``, passed 13 of 13 steps in 13.5
minutes, the longest the ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks of ``cringle_sm_90_lp`` (7.4 minutes).
