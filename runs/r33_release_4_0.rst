R33 Release 4.0 run
===================

``make signoff``, whose default is now release 4.0, was run from a clean
clone of ``d18c750`` with an empty build folder and 8 threads. It took 48
minutes and ended:

::

  SIGNOFF PASS cringle_sm_128: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff: release 4.0, own checks and sign-off command finished with status 0

The lock has nothing to compare without the lock folder, which the clone
lacks; ``signoff lock`` in the working checkout passed. The netlist, final
netlist and final DEF equal layout E's byte for byte (``make
release-digest-4.0`` against ``runs/release_4_0.sha256``), and releases 2.1
and 3.0 rebuilt to their digests (``make start-check-2.1`` and
``start-check-3.0``).

Own checks on the release layout
--------------------------------

=================================  ==============================================================
check                              result
=================================  ==============================================================
scan shift, final netlist          9 of 9 chains shift; 2 of 2 bad netlists rejected
reset X, RTL and final netlist     no unknown control output after reset
SRAM clock order                   worst lead -0.391 ns at ss and -0.098 ns at ff
stage margins                      0 misses: synthesis +0.002, placement +0.850, tree +0.575,
                                   global route +0.840, detailed route +0.845 ns; hold +0.052
                                   to +0.096 ns at the stages' margins
RC correlation on release 2.1's    worst layer met1 +5.5%, endpoints within 0.236 ns (limits
fit                                10% and 0.4 ns)
overflow                           0 after the router's last pass
spare reach                        every logic cell within reach of a spare of every kind
gate probe, 1 kbyte wrapper        20 of 20 breakages caught by their own assertion
trunk share                        1.37% outside met3 and met4 (limit 5%); release 3.0's layout
                                   fails at 43.38%
RTL equivalence at 256 points      7,365 registers paired against release 2.1's and 4.0's RTL
stalled-sink depth                 2 rows and 26 beats a stream at 128 and 256 points; a
                                   16-entry match queue rejected (34 beats)
clock gate activity                12 of 12 runs pass; the array gate held open fails
views and read-back                6 sessions without an error or a warning, 26 broken views
                                   caught
views against release 3.0          names, directions, uses, layers, edges and order equal
=================================  ==============================================================

The floorplan and scan target check (``make ci-floorplan-4.0``) runs in CI
on the placed layout, which layout E shares with layouts A to D; it passed
in CI at ``d18c750`` (22 of 22 steps in 17.5 min) and on layout D's build.

``make signoff RELEASE=3.0`` was run from a clean clone of ``399aa81``,
whose later commits change no release 3.0 input but the routed ECO script,
whose release 4.0 settings leave release 3.0's ECO unchanged. It took 45
minutes and ended 'SIGNOFF PASS cringle_sm_90_compact: 30 passed; not
applicable: lock, rebuilt, levels, faults' and 'signoff: release 3.0, own
checks and sign-off command finished with status 0', with release 2.1 and
3.0 rebuilt to their digests; this release run rebuilt both again after the
ECO script's change.
