R12 Release 1.2 run
===================

Release 1.2 was built from a clean clone of commit ``ced569f`` with an empty
``build/``, at ``/work``'s level so that the lock is compared. ``make
signoff`` built release 1.0 from synthesis, release 1.1's change on it and
release 1.2's change on that, then ran the sign-off command and the project's
own checks. The run started at 18:15 UTC and ended at 20:05 UTC.

=====================================================  =======  =================================================
step                                                   minutes  verdict
=====================================================  =======  =================================================
``make signoff``: releases 1.0, 1.1 and 1.2, views,    40       SIGNOFF PASS (cringle_sm_1_2), 31 checks; own
sign-off and own checks, 8 threads                              checks pass
``signoff run signoff/cringle_sm_1_2.toml --release``  23       SIGNOFF PASS, 31 checks, release bars
``make signoff RELEASE=1.1``, 6 threads                25       SIGNOFF PASS (cringle_sm_1_1), 31 checks; own
                                                                checks pass
``make signoff RELEASE=1.0``, 8 threads                27       SIGNOFF PASS (cringle_sm), 30 checks; own
                                                                checks pass
=====================================================  =======  =================================================

The release 1.1 sign-off ran beside the ``--release`` run, to fit the
session; every other step ran alone.

::

  PASS  equiv        6 of 6 items passed, 98 s
  PASS  bench        15 of 15 items passed, 140 s
  PASS  crossings    5 of 5 items passed, 264 s
  PASS  frozen       10 of 10 items passed, 332 s
  PASS  rtl          6 of 6 items passed, 476 s
  PASS  slack        42 of 42 items passed, 499 s
  PASS  mutants      2 of 2 items passed, 680 s
  PASS  drc          3 of 3 items passed, 1582 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm_1_2: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cringle_sm_1_2: 31 passed (--release, release bars)
  SIGNOFF PASS cringle_sm_1_1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cringle_sm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt layouts have the digests of R07 (release 1.0), R09 (release 1.1)
and R11 (release 1.2, final DEF ``db83f09443e89cfc...``), now also in
``runs/release_1_2.sha256``, so every figure of R11 stands: setup +1.767
ns, hold +0.072 ns, 0 cells added, removed, resized or moved, 46 nets
rerouted, power 82.84 mW (estimate). The mutant check caught 27 of 30 and 18
of 20; coverage stayed at 99.7% and 99.0%.

The project's own checks on release 1.2: both starts' digests OK, 9 of 9
scan chains shift at the new lengths, no control output unknown after reset,
every SRAM clock after its capture registers (worst lead -0.097 ns at ff),
views read back with the slow model within 10 ps on 12 arcs, every sink of
the loaded clock leaf nets within hold at ff, 927 logic cells that lost a
spare kind within reach (a figure), the masks li1, mcon, met1, via, met2,
via2 and met3, and release 1.0's RC correlation and stage margins with 0
misses. ``make mutant-proofs`` (outside CI, added after ``ced569f`` with no
change to any build) passed 4 of 4 runs. CI (``.ci/run`` from a clean clone,
empty HOME) passed 15 of 15 steps at ``ced569f`` in about 20 minutes: a first
pass, run with every environment variable cleared but HOME, PATH and
PDK_ROOT, failed the last three steps: the stand-alone OpenROAD session of
the routing stage's antenna check wrote its report (0 violations) but exited
abnormally in that environment. The three steps passed when run again in the
same clone with only HOME emptied, as CI runs.
