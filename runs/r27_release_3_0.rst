R27 Release 3.0 run
===================

``make signoff`` ran once from a clean clone of ``e31793d`` with an empty
build folder, 8 threads, beside other runs on the same machine. It finished
in 39 minutes:

::

  SIGNOFF PASS cringle_sm_90_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff: release 3.0, own checks and sign-off command finished with status 0

``lock`` had nothing to judge there, since the clone stands without the lock's
folder beside it; it passes in the project's own checkout (R26). The rebuilt
netlist, final netlist and final DEF equal layout A's byte for byte
(``runs/release_3_0.sha256``), and release 2.1's equal
``runs/release_2_1.sha256`` (``make start-check-2.1``). Every own check passed
in the same run: scan shift 9 of 9 chains, reset X, the views read back and
compared with release 2.1's port by port (``--same-ports``), the gate probe
(20 of 20), spare reach (2 of 53,847 cells beyond reach), RC correlation
(worst met4 +7.3%), stage margins (0 misses), overflow 0, layout figures and
unit placement.

``make signoff RELEASE=2.1`` was not run, for lack of time in the session.
