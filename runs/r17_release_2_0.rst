R17 Release 2.0 run
===================

The release run rebuilt release 2.0 from a clean clone under ``/work`` with
an empty ``build/`` (a link to a new folder), 8 threads, on this machine.

=========================================  ========  =====================================================
run                                        minutes   verdict
=========================================  ========  =====================================================
``make signoff`` at ``2d5b2d3``            40        SIGNOFF FAIL cringle_sm_90: 30 passed; failed: frozen
``make signoff`` at ``04ad213``, same      27        SIGNOFF PASS cringle_sm_90: 31 passed; own checks
clone and build                                      status 0
``signoff run --release``                  25        SIGNOFF PASS cringle_sm_90: 31 passed
``make signoff RELEASE=1.2``               32        SIGNOFF PASS cringle_sm_1_2: 31 passed; own checks
                                                     status 0
=========================================  ========  =====================================================

The first run failed one check::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/eco_1_2/final.def

The frozen check's start, release 1.2's final DEF, was built only by the
own checks that follow the sign-off command. Every own check of that run
passed, release 1.0's, 1.1's and 1.2's layouts rebuilt to their digests,
and release 2.0's netlist, final netlist and final DEF came out byte for
byte as R16's (``runs/release_2_0.sha256``). Commit ``04ad213`` makes the
sign-off run depend on the start of its ``[frozen]`` table, and ``make
signoff`` ran again in the same clone, with its build kept, so only the
sign-off command and the own checks ran again. Its verdict lines::

  PASS  frozen       3 of 3 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_90: 31 passed; not applicable: rebuilt, levels, faults
  signoff: release 2.0, own checks and sign-off command finished with status 0

The ``--release`` run and the release 1.2 sign-off ran beside each other and
beside the second ``make signoff`` (three runs on 15 cores, 35 GB at most);
their figures are the records' to the last digit (setup +0.444 ns, hold
+0.120 ns, 100.6 mW for release 2.0; release 1.2's as R12).

CI
--

``.ci/run`` from a clean clone of ``2d5b2d3``, with every environment
variable cleared but ``HOME`` (empty), ``PATH`` and ``PDK_ROOT``, passed 13
of 13 steps in 11.6 minutes. In that clone and environment ``make
route-2.0`` then ran the clock tree, global and detailed routing, whose
stand-alone antenna check passed twice (1 violation found and cured, then
0), and its ``detailed_route.odb`` equals the main build's byte for byte.
R12's failure of that check in a cleared environment came from
``flow/antenna_check.tcl`` reading ``FLOW_HOME`` for the platform LEFs
(``can't read "::env(FLOW_HOME)": no such variable``); the Makefile now
exports ``FLOW_HOME`` with the installed default.
