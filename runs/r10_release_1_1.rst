R10 Release 1.1 run
===================

Release 1.1 was built from a clean clone of commit ``6f4e317`` with an empty
``build/``, on 8 threads, at ``/work``'s level so that the lock is compared.
The run started at 09:42 UTC and ended at 10:49 UTC.

=====================================================  =======  ===========================================
step                                                   minutes  verdict
=====================================================  =======  ===========================================
``make signoff``: release 1.0, the change, views,      27       SIGNOFF PASS, 31 checks; own checks pass
sign-off and own checks
``signoff run signoff/cringle_sm.toml --release``      19       SIGNOFF PASS, 31 checks, release bars
``make signoff RELEASE=1.0``                           19       SIGNOFF PASS (cringle_sm_1_0), 30 checks
``make compare-views``                                 1        LEF pins equal, port arcs within 17.2 ps
=====================================================  =======  ===========================================

::

  PASS  frozen       6 of 6 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  rtl          6 of 6 items passed, 320 s
  PASS  mutants      2 of 2 items passed, 401 s
  PASS  drc          3 of 3 items passed, 1145 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cringle_sm: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cringle_sm_1_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt release 1.0 passed ``make start-check`` (netlist, final netlist
and final DEF equal to ``runs/release_1_0.sha256``), and release 1.0's own
sign-off passed its record check against R07's figures. The final DEF of the
change has the digest of R09's (sha256 ``d169a6a00150f8bd...``), so every
figure of R09 stands: setup +1.767 ns, hold +0.071 ns, 3,210 cells added, 17
removed, 0 resized, 0 moved, 881 nets rerouted. The mutant check, with the
bench's ``skip_margins`` case, caught 27 of 30 and 18 of 20 (R09: 26 and 18);
coverage stayed at 99.7% and 99.0%.

The project's own checks on the change: digests OK, 18 registers found, 9 of
9 scan chains shift, no control output unknown after reset, every SRAM clock
after its capture registers (worst lead -0.097 ns at ff), views read back
with the slow model within 10 ps on 12 arcs, every logic cell within reach of
each spare kind, and release 1.0's RC correlation and stage margins with 0
misses. CI (``.ci/run`` from a clean clone, empty HOME) passed 12 of 12 steps
in 8.1 minutes at ``de05463``; the commits after it change the reset X
check's defines, the patch stage's dependency and documents.
