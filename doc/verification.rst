Cringle-SM verification
=======================

The block is verified at its ports by one self-checking testbench, written
from the specification by someone other than the RTL's author, against a
behavioural scoreboard of its own. The scoreboard agrees beat for beat with
the Python reference model on every case that the model generates, and the
``cases`` run fails if they ever disagree. The sign-off command runs the
bench on the RTL and, from random and all-ones start states, on the
synthesized and the final netlist.

Testbench runs
--------------

======================  ===========================================================
run                     what it drives and checks
======================  ===========================================================
``workload``            full 256-point rows at the video rate, a row every 407
                        cycles; worst row latency, and the activity for power
``back_to_back``        both streams always valid with full rows; row interval and
                        latency in steady state
``cases``               the release's reset frame straight after power-up, with the
                        ring never written, then every case of the reference model,
                        each compared beat for beat
``lengths``             rows of 0, 1, B-1, B, 255, 256 and 257 points, null beats
``advance``             advances on every left point, in bursts and never; rows
                        opening with occluded points and advances before a match
``backpressure``        random ``m_match_tready`` on fully matched rows; the first
                        17 beats of a row never held back by pacing
``config``              readback of all 45 ring bits after power-up; updates
                        mid-frame, two and three in a frame, one during a handshake,
                        a penalty change after a long row; readback after a ring
                        reset, a core reset and both, each from every bit away from
                        its reset value
``frames``              rows before the first start of frame, odd-length and
                        one-row frames, misaligned frame starts, rows over 256
                        points, the row number wrapping at 2048
``resets``              each reset alone in mid-traffic, both together, at their
                        minimum lengths, in each cycle of a handshake, updates in
                        a core reset, accesses in the first cycle after release
``random``, two seeds   random mixes of all of the above
======================  ===========================================================

Every run checks each beat, the AXI4-Stream rules, TREADY and TVALID in and
after reset, the latency of each row against 640 cycles and a watchdog. The
eleven runs took 3.2 s together in Verilator in the sign-off command's bench
check of release 1.0. The figures of the signed-off run are in the README.

Reset values
------------

Release 1.1 changes the reset values of three fields (Specification,
History). Its bench, model and cases are release 1.0's with
``eco/release_1_1.patch`` applied, in ``build/src_1_1``: the package takes
release 1.1's values, the ``cases`` run reads the copy's cases (plusarg
``+cases``), and ``design_1_1.json`` names the copy's RTL and bench. The
reference model knows both releases and takes one as the ``release``
argument of ``CringleSm``.

==========================  ===========  ===========
field                       release 1.0  release 1.1
==========================  ===========  ===========
``disparity_max``           64           96
``orientation_tolerance``   4            3
``occlusion_penalty``       24           20
==========================  ===========  ===========

The model's directed cases keep release 1.0's values in the fields that they
do not set, because each case writes its configuration over the ring before
its first row, so their files are the same for both releases. The reset
values are checked in two ways.

The ``config`` run reads the ring back right after power-up and compares each
of the 45 bits with the specification: the five fields at their reset values,
``clear_status`` and the four flags at 0. At its end the run moves all 40
configuration bits away from their reset values (it writes their inverse) and
sets the four flags, then applies one reset and reads back, three times:

=======================  ========================================================
reset                    readback
=======================  ========================================================
ring reset alone         the reset values, ``update_dropped`` 0, the three core
                         flags still set
core reset alone         the written configuration, the three core flags 0,
                         ``update_dropped`` still set
both resets              all 45 bits at their reset values
=======================  ========================================================

The ``cases`` run first replays a frame on the reset values alone, straight
after power-up and with the ring never written, and compares every match
beat with the model's file for the release (``tests/cases/reset_1_0`` and
``reset_1_1``, written by ``model/make_cases.py``). The stimulus is the same
for both releases. The file's configuration record only names the values
that the model used, and the bench fails if they are not its own reset
values. The first row comes before the first start of frame and so runs on
the active configuration's reset value, the others on the pending one's.
Most rows hold pairs 100 pixels apart, so that each left point has only its
own right point in its window.

========================  ==========================================  ==============================
row                       points                                      matches, 1.0 against 1.1
========================  ==========================================  ==============================
before the start          19 pairs that mix the three rows below      9 against 8
of frame
0 (start of frame)        19 pairs at disparities of 63.875 to 97     2 against 16, up to 64 and
                                                                      exactly 96 pixels
1                         19 pairs with orientation differences of    17 against 10, a difference
                          0 to 5, some across the wrap                of 4 only in release 1.0
2                         19 pairs that score 38 to 52, around two    14 against 3
                          penalties
3 and the second frame    dense rows, 7.5 pixels apart, at            116 against 122 and
                          disparities of 88 to 97                     106 against 121
4                         a scene at disparities of 50 to 96          93 against 104
========================  ==========================================  ==============================

In release 1.0 the dense rows match at other pairs, because the true ones lie
beyond the window. Every row gives other matches in the two releases, and
the model's tests hold that, along with matches beyond 64 pixels and up to
exactly 96 in release 1.1. A ring readback after the frame must show the
reset values and no flag.

The model's case ``skip_margins`` holds the choice between a match and a
skip in every slot above 0. Each of its 78 rows, three for each slot ``k``,
ends in a left point that can match the right points in slots ``k-1`` and
``k``. Every right point below them is skipped and every earlier left point
is occluded, after zero to two advances. In slot ``k``, where the walk
starts, the match costs one more than the skip in two rows and the same in
the third, so the skip wins by one unit or the match wins the tie. The
model's tests show that a comparison of match and skip that is one unit off
in either direction, in any one slot, moves a match of the case. So does
bit 7 of the skip forced to 1 in slot 3 (the odd cell of slot pair 1), and
the ``cases`` run fails on a copy of the RTL with that fault in both
releases. The copy is not kept in the project.

Synchronizer depth
------------------

Release 1.2's bench is release 1.1's with the checks of the three-flop
synchronizers, in ``eco/release_1_2.patch``, written from the specification
by another author than the RTL's:

============================================  ==============  ============================================
check                                         run             expected
============================================  ==============  ============================================
each reset alone and both at 500 ns and 300   resets          every port and register as the specification
ns from a random start, in traffic and in                     gives after that reset
every ring cycle 0 to 11 of a handshake
stream ports after the core reset's release   resets          TREADY and TVALID low at core edges 1 to 4,
                                                              the first beat taken at edge 5
ring controls after the ring reset's release  resets, config  ignored at ring edge 4, acted on at edge 5,
(capture then shift, and shift then capture)                  in both orders, ring reset alone and both
second update at ring edge k after a taken    config          k = 1 taken, 2 to 8 dropped with
one                                                           update_dropped, 9 and 10 taken
core reset falling 10 or 90 ns before ring    resets          second update taken for d = -6 to -2,
edge d of an update, d = -6 to 9                              dropped from d = -1 on
status flag against a capture                 config          read at its third ring edge, not at the
                                                              second
============================================  ==============  ============================================

Every new check failed on release 1.1's two-stage RTL or on a four-stage copy
(neither kept in the project): the closed-port and first-beat checks, both
ring probes, the update window at k = 7 and 8 (1.1) or 9 and 10 (four
stages), the core reset positions at d = -1 (1.1) or -2 (four stages) and the
status latency. The eleven runs took 2.8 s together. The sweeps of resets in
each handshake cycle found no fault in either broken copy by themselves, so
they guard the state after a reset rather than the depth. The latency of
``frame_misaligned`` is not checked exactly, since its set time is internal;
the two overflow flags are.

Release 2.0 at 90 MHz
---------------------

Release 2.0 keeps release 1.2's function, so its bench is release 1.2's as
released, run at 11.111 ns. Its RTL differs from release 1.2's in logic
alone, and ``make rtl-equivalence`` proves the two equal with every register
paired (Cringle-SM specification, Release 2.0).

At 11.111 ns every ring edge of the bench lands on a core edge or a few
picoseconds after it, so the handshake and reset runs see a single phase
between the clocks. The bench turns the period into whole picoseconds with
one rounding too many, so 11.111 ns runs as 11.112 ns and the ring edges
drift 8 ps earlier each ring period, about 3 ns over a whole run. Two further
benches in the 2.0 sign-off configuration walk the phase:

- The locked bench's ``config`` and ``resets`` runs at 11.05 and 11.17 ns,
  whose ring edges drift through the whole core period in opposite
  directions, 0.5 ns a ring period. A second ``+period_ns`` ahead of the one
  that the sign-off command appends takes effect, since both simulators
  return the first match.
- ``tests/bench/ring_phase_tb.sv`` places each ring edge where it is needed
  in the core period (1 ps after a core edge, half a period, 1 ps before) and
  checks every window of the specification in each place.

The phase bench measured the same windows at 11.111, 11.05, 11.17 and
13.333 ns and in both simulators:

==========================================  ===================================================================
window                                      measured
==========================================  ===================================================================
stream ports after ``core_rst_n`` rises     TREADY and TVALID low at core edges 1 to 4, first beat at edge 5,
                                            for 77 release times in the core period
second update after a taken one             taken at ring edge 1, dropped at 2 to 8, taken at 9 and 10, with
                                            the request 1 ps, half a period and 1 ps before a core edge
update resent after the core reset          taken up to ring edge 4, dropped 5 to 11, taken at 12; one edge
                                            later when the ring edge falls on or 1 ps before core edge 4
request after ``core_rst_n`` falls          still rises at ring edges 1 to 3, never from 4, for falls 1 ps,
                                            50 ns and 99.999 ns before a ring edge
ring controls after ``ring_rst_n`` rises    ignored at ring edges 1 to 4, acted on from 5; a capture at 5 reads
                                            the reset values; the reset values' request rises at edge 7
status flag to a ring capture               set one core edge after the accepting edge; captures at the first 3
                                            ring edges after it read 0, from the 4th read 1
==========================================  ===================================================================

Where a ring edge falls exactly on a core edge both simulators take the
signal as not yet seen, and the phase bench accepts either outcome there,
since the hardware may resolve either way. Every check of the phase bench
failed on at least one of eight broken copies of release 1.2's RTL (not kept
in the project): acknowledge ignored, status not synchronized, request not
waiting for the core's ready, a two-stage reset synchronizer, no reset load,
TREADY high in reset, TVALID reset high, and release 1.1's RTL. A late
resolving first stage is not simulated, so the extra edge that it can add to
each window is stated, not tested. The extra benches count for coverage and
mutants but not in a release run, whose verdict rests on the locked bench.

Release 2.0's RTL draws its own mutants, since its band cells differ. In
R16 the locked bench alone caught 26 of 30 and 15 of 20, at the bars, with
99.7% of lines and 99.1% of branches covered. Four survivors were met in
release 1.2's draw as well (the backtrace's ``unit_busy``, the left queue's
write pointer, the array clock gate's test enable and the slot -1 source).
Five sit in the new cross compares of the odd band cells. The random run's
fifth seed catches one of them (an odd cell's doubled penalty inverted in its
own occlusion sum), and the 2.0 configuration's extra bench runs that seed.
The other four hold one compare of the cross product true
(``own_occlusion <= lower_occlusion_penalty`` in pairs 6 and 8,
``upper_occlusion_wins`` in pair 11's occlusion against skip, and
``match <= upper_skip_penalty`` in pair 12). Each changes the result only
when the neighbouring even cell chose that candidate and the odd cell's own
sum falls between the two sums that the mutant confuses; no seed of the
random run from 3 to 44 reached one, and no proof shows them equivalent, so
they stay listed as survivors.

Release 2.1
-----------

Release 2.1 keeps release 2.0's function cycle for cycle at every port and
ring bit, so its bench is release 2.0's as released (``tb/``,
``tests/cases/``, ``tests/bench/ring_phase_tb.sv``), run at 11.111 ns, and
new tests stand in new files run as extra benches of the 2.1 sign-off
configuration: the locked bench's ``config`` and ``resets`` runs at 11.05 and
11.17 ns, the random run's fifth seed, the directed cases of the odd cells'
cross compares (``tests/cases/odd_cross``) and the phase bench at 11.111 and
11.05 ns. In R21 all 15 runs passed, in the simulator and in Verilator.

Its RTL adds clock gates alone (Cringle-SM specification, Release 2.1).
``make rtl-equivalence`` proves it equal to release 2.0's with 7,333
registers paired and the group gates taken as enables (R19, R21). The
equivalence checker compares a macro at its pins, so the twelve SRAM clock
pins are not compared; each gated macro clock is put back on the plain clock
on a copy of the netlist with the port's chip select ORed with the closed
gate, which proves only that the gate is open in every cycle where release
2.0 selects the port. The rest is held by the design's own assertions:

- SRAM port: the gated clock pulses in exactly the cycles that expect one
  (the selected cycle, the cycle after it, reset and scan).
- Group gate, too narrow: while the gate is closed, the group's next-state
  values equal its registers.
- Group gate, too wide: while the gate is open, one of the group's load
  conditions holds.

They sit beside each gate in ``rtl/`` (inside ``ifndef SYNTHESIS``), run in
every bench run, the locked bench's included, and stop the run on a
violation. ``make gate-probe`` breaks one enable at a time on a copy of the
sources and runs the workload test: all 20 breakages fail on their own
assertion (each SRAM gate and each group stuck at 1 and at 0, a port-0 gate
without the deselect edge or without the reset edges, one that clocks
writes alone, and port 1 gated by port 0's select), and the intact copy
passes (R21).

Coverage is 99.7% of lines and 99.0% of branches. The release draw has 30
mutants over all modules and 20 in control logic; the whole sign-off run
caught 28 of 30 and 16 of 20 (R21), and the locked bench alone 27 of 30 and 15 of 20 in
the release run (R21), against bars of 26 and 14; the extra benches kill
21 (the random run's fifth seed, as in release 2.0) and 99 (below). The
survivors of the whole run:

====================================================  ====================================================
mutant (release 2.1's draw)                           status
====================================================  ====================================================
0: backtrace's ``unit_busy`` stuck at 1               changes no register or output, proved by
                                                      ``backtrace_enable`` (Coverage and mutants)
1: slot -1 source after an advance, bit 2 stuck at 1  reached by no test; no proof (Coverage and mutants)
92, 96: ``own_occlusion <= lower_occlusion_penalty``  no input reaches a changed decision: proved by
held true in pairs 6 and 8                            ``odd_occlusion_pair_6`` and ``_8``
103: ``match <= upper_skip_penalty`` held true in     no input reaches a changed decision: proved by
pair 12                                               ``odd_upper_skip_pair_12``
97: ``u_gate.right_remaining`` without its reset      changes no register or output: proved by
                                                      ``right_remaining_reset``
====================================================  ====================================================

Release 2.0's review left four survivors in the odd cells' cross compares
(release 2.0's 93, 95, 98 and 100; 92, 96, 99 and 103 in release 2.1's
draw). Each changes an outcome only when the even cell below or above chose
that candidate and the odd cell's own candidate falls between the two sums
that the mutant confuses. ``model/make_cross_cases.py`` sweeps the array
as the RTL decides it, with each fault applied, and writes the directed cases
that reach one into ``tests/cases/odd_cross``, which an extra bench runs.
Its case for pair 11's ``upper_occlusion_wins`` (a tie in slots 22 to 24)
kills that mutant (99 in release 2.1's draw). No case was found for the
other three, and ``make mutant-proofs`` proves each unreachable: the mutant odd cell runs
beside the original in slot pair 6, 8 or 12 of one band array, on the same
free inputs, in the candidate gate's order of steps (no step in reset, a
row's first step before its others, one penalty a row), and its registers and
its code in every cycle with a step stay equal to the original's. Each proof
is refuted on a broken copy whose fault holds another compare of the same
cell true. Mutant 97 is new in release 2.1's draw: ``right_remaining`` is
read only under ``right_pop``, which needs a valid left point, and after any
reset none arrives before a take reloads it; its proof frees the array's
``advance`` within its own conditions and is refuted on a broken copy whose
take keeps ``right_pending`` (R19).

Release 3.0
-----------

Release 3.0 is release 2.1's RTL and bench in a new layout, so its bench is
release 2.1's as released, with release 2.1's extra benches, and no test was
added. The sign-off command draws its mutants from the RTL, so release 3.0's
draw is release 2.1's. In a run of lock, design, bench, coverage and mutants
of ``cringle_sm_90_compact`` (the CI's form, R26) all 15 bench runs passed,
coverage was 99.7% of lines and 99.0% of branches, and the locked bench alone
caught 27 of 30 and 15 of 20 mutants, against bars of 26 and 14, with the same
survivors as release 2.1's (0, 1, 92, 96, 97 and 103). Each now has a proof
under ``make mutant-proofs``, which passed 14 of 14 runs (seven proofs, each
with its broken copy), every one at the release's band of 27 slots.

The release is built at ``B = 27``, the default of the top's ``BAND``, which
synthesis leaves as it is. Release 2.1's netlist holds 27 pair scorers and
odd cells in slot pairs 0 to 12. The value 31 is the default of
``band_array`` and ``candidate_gate`` alone and is never built. The three
proofs of the odd cells' compares (``odd_occlusion_pair_6``, ``_8`` and
``odd_upper_skip_pair_12``) are made on release 2.1's array sources, and
``scripts/mutant_proofs.py`` takes the band from release 2.1's top, so they
cover the release's configuration as built. In that array the even cell
above pair 12 is slot 26, the last slot of the band. A harness elaborated
with another band stops at its check of 27 pair scorers and fails. You run
the three alone with ``--only 'odd_*'``, which passed 6 of 6 runs in 1 min
18 s:

==========================  ========================================  ==================================================
proof                       proof                                     broken copy
==========================  ========================================  ==================================================
``odd_occlusion_pair_6``    basecase and induction hold (13 s)        refuted: ``same_code`` fails in cycle 8, counted
                                                                      from reset (11 s)
``odd_occlusion_pair_8``    basecase and induction hold (11 s)        refuted: ``same_code`` fails in cycle 10 (12 s)
``odd_upper_skip_pair_12``  basecase and induction hold (19 s)        refuted: ``same_code`` fails in cycle 14 (11 s)
==========================  ========================================  ==================================================

The candidate gate's proofs (``left_queue_hold``, ``right_remaining_reset``
and ``edge_advance_source``) take the band in the same way, from the top
beside the sources they are made on. ``left_queue_hold`` is made on the gate
in ``rtl/`` and the other two on release 2.1's sources, and both tops set
``BAND`` to 27. The harnesses pass the band to every gate and array, and a
harness elaborated with another band stops at its check of 27 pair filters
in each gate (and of 27 pair scorers in the array of ``edge_advance_source``).
The script also stops when the top sets a parameter of the gate or the array
other than ``BAND``, because the harnesses leave the queue depth of six and
the read latency of four cycles at the modules' defaults. You run each of the
three alone with ``--only`` and its name, and each passed 2 of 2 runs:

=========================  ========================================  ==================================================
proof                      proof                                     broken copy
=========================  ========================================  ==================================================
``left_queue_hold``        basecase and induction hold (52 s)        refuted: ``same_right_write_pointer`` fails in
                                                                     cycle 18 (64 s)
``right_remaining_reset``  basecase and induction hold (66 s)        refuted: ``same_right_pending`` fails in cycle 8
                                                                     (34 s)
``edge_advance_source``    basecase and induction hold (3 s)         refuted: ``same_value`` fails in cycle 18 (4 s)
=========================  ========================================  ==================================================

The whole suite at the release's band (the script without ``--only``, as
``make mutant-proofs`` runs it) passed 14 of 14 runs in release 4.0's
sign-off (R32), ``backtrace_enable`` included at 27 slots (23 s, its broken
copy refuted at step 13 in 11 s).

Slot -1 source after an advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge cell computes slot -1 one clock ahead of slot pair 0. After an
advance it charges the occluded left point to slot 0 of the previous left
point, which slot pair 0's even cell computes. When that pair computes in
the same clock, the edge cell takes the pair's new value, and only when the
pair is idle does it add the penalty to the pair's register. Mutant 1 forces
bit 2 of that register's operand, so it can change the edge cell's value
only on an advancing step that follows a clock without a step.

No input of the block gives such a step, so no directed case can be
written for it. An advance needs a valid left point past the row's first,
and from a row's first point on the candidate gate issues one point per
clock until the row's last. The left reads never wait for credit, so the
left point queue never runs dry before the row's last point. The right
point queue never runs dry while an advance waits for it, so the left point
is never held. Every advancing step therefore follows a step of the same
row, slot pair 0 computes in its clock and the edge cell takes the pair's
new value. An advancing step is never a row's first either, because a take
and a shift never meet.

``make mutant-proofs`` proves this as ``edge_advance_source``. The candidate
gate drives one band array of release 2.1, wired as the block wires them, on
the same clock and reset. The mutant's edge cell runs beside the original,
on the original's inputs and with registers of its own. While the two
cells' registers are equal, the mutant array is the original array, because
the edge cell has no other output. The proof shows ``value`` and
``value_previous`` equal on every clock edge for any input of the gate, with
resets at any time and with the scan enable and test mode free, and
k-induction closes at depth 7. The invariants it needs are proved with it:
every advancing step has slot pair 0 busy and is not a row's first, a row's
left points follow one another without a gap, and the queue invariants of
``left_queue_hold`` hold.

=========================  ====================================================  ==================================================
proof                      what is proved                                        what is assumed
=========================  ====================================================  ==================================================
``edge_advance_source``    with bit 2 of the slot -1 source's advance operand    the first cycle is in reset, and the two edge
                           stuck at 1, the edge cell holds the original's        cells' registers are equal at power-up
                           registers for any input of the candidate gate that
                           drives the array
=========================  ====================================================  ==================================================

The harness makes two cuts and no assumption on the gate's inputs. The
gate's advance decision and pair filters are freed as in
``left_queue_hold``, with the advance still within its own conditions (a
valid left point past the row's first and an occupied window entry 0). The
even value and the new value that slot pair 0 hands to the edge cell are
freed too, and both edge cells read the same free values, so the proof
holds for any scores and any state of the band. Both cuts are sound,
because the real signals are among the free values and the two cells see
the same ones until they first differ. The clock gates are modelled as the
kit's cell, with the enable latched while the clock is low. The proof is made
on the gate and the array as release 2.1's top builds them, with 27 slots,
six queue entries and a read latency of four cycles, and it passed in 3 s.

The broken copy gives the gate's point queues five entries in place of six,
and its run must find a trace on which the edge cell differs:

=========================  ==================================================  ==============================================
proof                      broken copy                                         result
=========================  ==================================================  ==============================================
``edge_advance_source``    the candidate gate's point queues with five         refuted: ``value`` differs in cycle 18,
                           entries                                             counted from reset
=========================  ==================================================  ==============================================

In the refuting trace the left point queue runs dry in the middle of a row,
so the next advancing step follows a clock without a step and the mutant's
edge cell adds the penalty to the forced operand (269 against the
original's 265). The gap comes from the left queue, which the earlier
reasoning did not name. With six entries neither queue runs dry.

No test can kill this mutant, so it stays a survivor of the sign-off's
draw, now with a proof. Its status in release 3.0:

====================================================  ====================================================
mutant (release 2.1's draw)                           status
====================================================  ====================================================
1: slot -1 source after an advance, bit 2 stuck at 1  changes no register or output: proved by
                                                      ``edge_advance_source``
====================================================  ====================================================

Release 4.0
-----------

Release 4.0's bench (``tests/bench_128``) is release 2.1's bench structure
with the row size as its own constant of 128, written from the
specification. Its cases come from the reference model with a cap of 128
(``model/make_cases.py --points 128`` into ``tests/cases/points_128``), and
its model of the 1 kbyte SRAM is release 2.1's model with 8-bit addresses.
Release 2.1's locked bench and cases are unchanged and keep checking
releases 2.1 and 3.0. Against release 2.1's runs it adds:

==============================  ==============================================================
run or check                    what it drives and checks
==============================  ==============================================================
``workload``                    20 rows of 128 points every 407 cycles, then 16 rows back to
                                back; prints ``video_rows_end_ns``, the interval and latency
``lengths``                     rows of 0, 1, ``B - 1``, ``B``, 127, 128 and 129 points, rows
                                of 300 and 310 points, a 128-point row padded with nulls to
                                about 500 beats, and a row of 40 left and 330 right points
``cases``                       29 model cases, among them ``row_cap`` (rows across the cap)
                                and ``over_long_rows`` (302 to 584 beats, 64 points kept past
                                beat 512), and the two odd-cell cross cases; the folder must
                                say 128 points
``backpressure``                a 300-beat row behind an incomplete pair takes exactly 17
                                beats on each stream, and once the pair is complete its beats
                                17 to 56 go in one a cycle from the exact cycle that the
                                sweep's lead of 16 allows; with ``m_match_tready`` low a
                                300-beat row two rows behind two full rows takes exactly 26
                                beats on each stream, one match beat is offered, and each
                                beat that the sink takes lets one more in
pacing monitor, every run       beat ``x >= 17`` of row ``q`` is never taken before pair
                                ``q-1`` is complete, nor before the sweep of ``q-1`` could
                                have injected ``x-16`` points from its earliest first left
                                step, nor before the walk of ``q-2`` could have walked them
``random``, three seeds         also rows of 300 to 330 points, 2% of the time
==============================  ==============================================================

The ports show the lead only against the sweep's first left step, which the
bench places at the earliest 8 cycles after the pair's later TLAST, or
``min(M, B) + 13`` cycles after its right TLAST where that is later. For a
full shadow window that is 40 cycles, as the budget gives. The 8 cycles are
the RTL's, one under the budget's 1 + 8, because the budget gives no take for
a pair that its left TLAST completes. In ``backpressure`` the pair ahead is
completed in each order with nothing else in the way, so both steps are
exact there, and a lead of 17 or 15 moves the paced beats.

The stalled-sink depth is stated in the Cringle-SM interface (Stream
transfers): nine match beats, so 26 beats of the third row. ``make
stall-depth`` runs its own testbench (``tests/stall_depth``) on release 2.1's
RTL at 256 points and on release 4.0's at 128, and both stop with two rows
and 26 beats taken on each stream. A copy of release 2.1's RTL with a match
queue of 16 entries takes 34 and fails.

The bench was seen to fail on release 2.1's RTL, which keeps 256 points
(``lengths`` and ``backpressure``), on a case folder without its point count
or with 256, and on copies with pacing off (the monitor fails in five runs)
or with the walk's pacing ignored.

The checks of the lead and the stalled sink fail on these copies of release
4.0's RTL, each changed in one line and run as the sign-off command runs the
bench. Before them, the four copies with a running lead of 17 or 15 passed
every run, and the two with ``PACE_LEAD`` changed (``row_sequencer.sv``)
failed in ``backpressure`` alone, and in ``lengths`` at 17.

=========================================  ================  ===============================================
copy of the RTL                            runs that fail    first message
=========================================  ================  ===============================================
sweep's running lead 17                    all 12            beat 17 of row 1 taken 35 cycles after row pair
(``injected + 17``)                                          0 was complete, before its sweep could inject 1
sweep's running lead 15                    ``backpressure``  beat 17 of a row taken 43 cycles after the later
                                                             TLAST of the pair ahead, expected 42
walk's running lead 17                     ``backpressure``  27 and 27 beats of a 300-beat row taken behind
(``walked + 17``)                                            two full rows and a stalled sink, expected 26
walk's running lead 15                     ``backpressure``  25 and 25 beats (as above), expected 26
``PACE_LEAD`` of 17                        all 12            beat 17 of row 1 taken 2 cycles after row pair
                                                             0 was complete, before its sweep could inject 1
``PACE_LEAD`` of 15                        ``backpressure``  16 beats of a 300-beat row taken behind a row
                                                             pair that the other stream holds back
match queue of 16 entries                  ``backpressure``  34 and 34 beats (as above), expected 26
=========================================  ================  ===============================================

``make gate-activity-4.0`` runs the bench's 12 runs in the simulator on
release 4.0's RTL with ``tests/bench_128/clock_gate_activity.sv``, a checker
bound to the clock gate cell (``sky130_fd_sc_hd__sdlclkp_4``). A gated clock
edge after the cell latched its enable low, with ``scan_en`` low, fails the
run. Every run passes on the RTL and fails on a copy whose array gate has its
test enable tied high, as mutant 13 has it. With the checker in the bench,
the sign-off command's mutants run on its flat netlist caught mutant 13 (28
of 30), but its design check then failed the bench (``bench/inside``), so the
checker stays out of the sign-off bench.

In the sign-off run on layout B (R30) all 12 runs passed in 6.8 s, with rows
every 156 cycles and 325 cycles of latency, the budget at 128 points.
Coverage was 99.7% of lines and 99.3% of branches; not reached are
``band_edge_cell.sv:30`` and the ``test_mode`` arm of
``reset_synchronizer.sv:28``. The derivative's own bench caught 27 of 30
mutants and 16 of 20 in control logic, against bars of 26 and 14. Release
2.1's survivor 99 (pair 11's ``upper_occlusion_wins``) is caught by the
cross cases in ``cases``.

With the exact checks of the lead and the stalled sink, ``signoff run
signoff/cringle_sm_128.toml --only design,bench,coverage,mutants -j 4`` on
the frozen RTL passed the design check and all 12 runs (6.6 s of simulation),
with the same interval, latency and coverage, and caught 27 of 30 mutants and
16 of 20 in control logic. Mutant 13 survives that bench. ``--only gatesim``
then passed every run on the synthesized and the final netlist (24 of 24).
The whole sign-off run on release 4.0's layout (R32) gave the same: 12 of 12
runs in 5.5 s, coverage 99.7% and 99.3%, 27 of 30 and 16 of 20 mutants, and
24 of 24 gate-level runs.

With ``ROW_POINTS = 256`` the derivative's RTL is release 2.1's:
``make rtl-equivalence RELEASE=4.0`` pairs 7,365 registers against both RTLs
(36 s of proof). It never elaborates what exists only at 128, the 1 kbyte
wrapper and the narrowed widths, which the bench, the wrapper's gate
assertions and ``make gate-probe-4.0`` cover.

These are not checked, or only in part:

- The sign-off bench cannot see a clock gate that runs without its enable,
  such as mutant 13's array gate held open. That fault changes no port, and
  the sign-off command's design check refuses a checker bound to the gate
  cell as reaching inside the design. ``make gate-activity-4.0`` binds one
  outside the sign-off, on the RTL alone and not on a netlist.
- A beat counter that wraps at 256 cannot let a beat skip pacing at the
  ports, since beats arrive in order; the long rows catch a hang or a
  corrupted point store, not the wrap itself.

The sign-off command proved mutants 4 and 22 (and 95 and 109 in control
logic) equivalent and set 104 aside by its own rule. The survivors are those
of release 2.1's draw, under new numbers:

=============================================================  ===========================
mutant (release 4.0's draw)                                    proof
=============================================================  ===========================
2: backtrace's ``unit_busy`` stuck at 1                        ``backtrace_enable``
3: slot -1 source after an advance, bit 2 stuck at 1           ``edge_advance_source``
13: test enable of the band array's clock gate stuck at 1      ``array_gate_open``
92, 96: ``own_occlusion <= lower_occlusion_penalty`` held      ``odd_occlusion_pair_6``
true in pairs 6 and 8                                          and ``_8``
103: ``match <= upper_skip_penalty`` held true in pair 12      ``odd_upper_skip_pair_12``
97: ``u_gate.right_remaining`` without its reset               ``right_remaining_reset``
=============================================================  ===========================

The sign-off command names mutant 13 by the shortest net on ``scan_en``
(``memories.u_left_even.u_p0_clock_gate.test_enable``), but the fault sits
on pin SCE of ``u_array.u_clock_gate.u_cell``.

``make mutant-proofs-4.0`` runs ``scripts/mutant_proofs.py --release 4.0``,
which makes every proof on the sources in ``build/src_4_0/rtl``. It takes
the band and the row length from that top and stops when the top's instance
of the gate, the array or the backtrace sets a parameter other than ``BAND``
and ``ROW_POINTS``. The harnesses pass both to every gate, array and
backtrace, and size their ports from the row length. ``make mutant-proofs``
is unchanged and still runs release 2.1's seven proofs.

The six proofs carried over from release 2.1 pass on release 4.0's RTL
with their broken copies refuted. The broken copy of ``edge_advance_source``
again gives the point queues five entries, and that of
``right_remaining_reset`` keeps ``right_pending`` set through the take:

==========================  ========================================  ==================================================
proof                       proof                                     broken copy
==========================  ========================================  ==================================================
``backtrace_enable``        basecase and induction hold (20 s)        refuted: ``m_match_tvalid`` differs in cycle 13
                                                                      (11 s)
``edge_advance_source``     basecase and induction hold (3 s)         refuted: ``same_value`` fails in cycle 18 (3 s)
``odd_occlusion_pair_6``    basecase and induction hold (14 s)        refuted: ``same_code`` fails in cycle 8 (12 s)
``odd_occlusion_pair_8``    basecase and induction hold (10 s)        refuted: ``same_code`` fails in cycle 10 (12 s)
``odd_upper_skip_pair_12``  basecase and induction hold (15 s)        refuted: ``same_code`` fails in cycle 14 (12 s)
``right_remaining_reset``   basecase and induction hold (57 s)        refuted: ``same_right_pending`` fails in cycle 8
                                                                      (30 s)
``array_gate_open``         basecase and induction hold (27 s)        refuted: the edge cell's value differs in
                                                                      cycle 1 (29 s)
==========================  ========================================  ==================================================

Release 2.1's ``backtrace_enable`` is made on release 2.1's sources at the
band of release 2.1's top, 27 slots, as the other proofs are. The script
stops when that top's backtrace sets a parameter other than ``BAND``, and
the proof stops unless ``walk_slots`` is 27 bits wide in both copies, so a
harness elaborated at the module's default of 31 fails before the solver
starts; a copy of the script that passes no band was seen to stop there with
``DONE (ERROR, rc=16)``. Release 2.1's backtrace has no row length parameter,
and the harness keeps its ports at 256 points. Release 4.0's proof is made at
27 slots and 128 points.

Band array clock gate held open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the test enable stuck at 1 the array's gated clock runs on every edge.
The cells, the edge cell and the step valid bits load only with a step, so
they keep the original's values. The step controls, the pair scorers, the
slot skew, the pointer deskew and the pointer address and data load on every
edge of the gated clock, so they take other values between rows. A step at
slot pair m has held the gate open on every edge since it entered the
array, so each of these registers equals the original's in every cycle in
which a step reads it. The pointer macros take the address and the data only
with ``pointer_write``. In the cycle after a write, port 0's clock still
pulses with the macro deselected, and the sign-off command itself sets
faults on such idle pins aside.

``array_gate_open`` runs the array and a copy with the gate forced open on
the same free inputs, from reset, with ``scan_en`` low. It must show
``pointer_write`` and ``row_written`` equal in every cycle, the pointer
address and data equal in every cycle with a write, the cells' values and
the step valid bits equal on every clock edge, and each register that loads
on every edge equal while its step is at the slot pair that reads it. The
pair scores are freed in both copies and tied together. The proof is made at
27 slots and 128 points.

With both copies whole, the solver did not decide the induction within the
proof's limit of 280 s (``DONE (TIMEOUT, rc=8)``), at depth 1 or 2, with the
pair scores freed, with the PDR engine, or on the synthesized model. Almost
all of that time goes into showing that two copies of a band cell's adders
and compares give the same result from the same inputs.

The proof therefore cuts the band cells' outputs in both copies (the new
value and the code, and an even cell's four penalties and two winner flags)
and ties them instead. A cell's outputs are a function of its inputs and its
own value, so where both copies' cells read the same inputs and hold the same
value the harness assumes equal outputs. An odd cell reads the six signals
from the pair above only with ``upper_new``, so its tie leaves them out when
``upper_new`` is low, and the same run proves that rule on two further odd
cells (``upper_read_with_upper_new``). The cut is sound because every pair of
real cells meets its tie. The harness lists the band cell's ports by hand, and
nothing checks that list against the module, so a new input of ``band_cell``
would need the tie extended. The broken copy's run keeps the cells whole; it
drops the edge cell's own load enable, which only the closed gate made safe,
and is refuted at once. Three copies that must fail were also run in proof
mode and failed: an edge cell and a band cell that load on every edge of the
gated clock fail the induction, and the rule check with ``upper_new``
inverted fails in the basecase. A failed induction of this harness ends in
``DONE (ERROR, rc=16)`` rather than ``FAIL``, since the solver errors while
writing the trace of the cut model; the script counts it as a failure.

``make mutant-proofs-4.0`` passed 14 of 14 runs in release 4.0's sign-off
(R32), so every survivor of release 4.0's draw has a proof.

Coverage and mutants
--------------------

All runs together reach 99.7% of the RTL's lines and 99.0% of its branches,
with no exclusion, in release 1.1 (R09) as in release 1.0 (R07). The sign-off
command draws 30 mutants over all modules and 20 in control logic, against
bars of 26 and 14, and its draw follows the RTL's text. In R09 the benches
caught 26 and 18 (release 1.0's draw in R07: 27 and 18). Release 1.1's draw
left one mutant that no earlier release had: bit 7 of the skip candidate
stuck at 1 in the comparison of slot 3's odd cell. Such a fault changes a
decision only when the match costs up to 128 more than the skip, and the
existing cases changed decisions that no backtrace then walked through. The
model's ``skip_margins`` case, replayed by the ``cases`` run, was added for
it and fails on a copy of the RTL with that fault, in both releases; with it,
the release run R10 caught 27 of 30 and 18 of 20. These survive in every
draw so far:

==================================================  ==========================================================
mutant                                              why no test catches it
==================================================  ==========================================================
backtrace's ``unit_busy`` (its clock gate's          the idle backtrace stays clocked; with the enable low no
enable) stuck at 1                                  register of the backtrace or its match queue updates, so
                                                    an extra edge changes no state and costs only power
array clock gate's test enable stuck at 1           the array stays clocked between rows, and its cells hold
                                                    their values on empty cycles anyway
left point queue's ``write_pointer`` bit 0 stuck    the held pointer loses bit 0 only in a cycle without a
at 0 on its hold path                               push; a row's left pushes are one unbroken run, because
                                                    the right queue never runs dry at the fixed read latency
                                                    and the left point is never held, so an odd pointer is
                                                    held only after the row's last push and is cleared by
                                                    the next take or reset before any write
bucketer's ``beat != 511`` stuck at 1               a row reaches beat 512 only after the rows ahead have
                                                    ended, when pacing no longer limits it
slot -1 source after an advance, bit 2 stuck at 1   this operand is used only when slot pair 0 is idle in the
                                                    cycle of an advancing step; the gate leaves such a gap
                                                    only when its right-point queue runs dry, which its six
                                                    entries prevent at the fixed read latency
==================================================  ==========================================================

The backtrace's and the left point queue's mutants are proved to change no
register and no output. You run the two proofs with ``make mutant-proofs``,
which is not part of CI. ``scripts/mutant_proofs.py`` copies the module from
``rtl/`` into ``build/proofs``, makes a second copy with the mutant applied and
runs SymbiYosys on a harness from ``tests/proofs`` that drives both copies with
the same inputs. The script lists every register and memory word of the
elaborated original, and each must equal the mutant's on every clock edge, as
must every output. Both copies start in reset from the same power-up state,
which is otherwise free. The clock gate cell is modelled as the kit's cell
works, with its enable latched while the clock is low, and each register behind
it becomes a register with a clock enable. A proof passes only when k-induction
closes. The invariants that the induction needs are proved with it and are
never assumed.

=====================  ====================================================  ==================================================
proof                  what is proved                                        what is assumed
=====================  ====================================================  ==================================================
``backtrace_enable``   with ``unit_busy`` stuck at 1, the backtrace and its  a row is pushed only while fewer than four rows
                       match queue hold the original's state and drive its   wait between push and walk
                       outputs, for any rows, pointer words, points, TREADY
                       and scan enable
``left_queue_hold``    with bit 0 of the left queue's ``write_pointer``      the advance decision and the 27 pair filter
                       stuck at 0 on its hold path, the candidate gate       results are free, and the same in both copies
                       holds the original's state in every other register
                       and drives its outputs, for any input. The pointer
                       differs only in bit 0 and never in a cycle with a
                       push
=====================  ====================================================  ==================================================

The backtrace's assumption is the first of its two schedule assertions, which
every testbench run checks. It is not proved for the block. The second
assertion (no row written while seven are pending) is not needed by the proof
and is left out of it. The match queue's overflow assertion is clocked by the
gated clock, so the harness checks the same rule on every edge instead, and it
is proved.

The gate's proof frees the advance decision and the pair filters because the
solver did not finish with the comparators of both copies within the time-out.
The advance still needs a valid left point past the row's first and an occupied
window entry 0, as in the RTL, so the proof covers every image. The cut is
sound, because until the copies first differ they compute the same decisions
from the same state. On the way the proof shows, for any input, that the left
point is never held and that the left reads never wait for credit. The gate's
``right_waiting`` hold is therefore unreachable, and any mutant on that path
survives the same way. The point queues' two credit assertions and two of the
gate's three row hand-over assertions are proved. The third (no shadow read in
the cycle of a take) holds only for the row sequencer's counts, so it is left
out of the proof and is checked by the testbench alone. The proof is made on
the gate as the top in ``rtl/`` builds it, with 27 slots, six queue entries and
a read latency of four cycles, and it passed in 52 s.

Each proof is run again on a broken copy in which the mutant does change the
state. The run must find a trace from reset on which a compared register
differs, and both broken copies are refuted:

=====================  ==================================================  ==============================================
proof                  broken copy                                         result
=====================  ==================================================  ==============================================
``backtrace_enable``   the original's ``unit_busy`` without its            refuted: ``m_match_tvalid`` differs in cycle
                       ``m_match_tvalid`` term                             13, counted from reset
``left_queue_hold``    the same fault in the right point queue, whose      refuted: the right queue pushes at the
                       reads wait for credit                               corrupted pointer in cycle 18
=====================  ==================================================  ==============================================

Some points remain unproved. The backtrace's schedule rule and the gate's
third hand-over rule rest on the testbench's assertions. The proofs are made on
the RTL with a behavioural model of the clock gate cell, and timing analysis
alone shows that the enable meets the cell's setup time. The bucketer's
mutant has no proof, and the array clock gate's has one for release 4.0's
RTL only (Release 4.0). The slot -1 mutant is
reached by no test of the block; its proof came with release 3.0 (Release
3.0).

The project's own checks
------------------------

======================================  ===================================================
script                                  what it holds
======================================  ===================================================
``scripts/scan_shift_check.py``         a pattern shifts through all nine chains of the
                                        final netlist with the traced length
``scripts/reset_x_check.py``            no control output is unknown after reset, in a
                                        four-state simulation of the RTL and the netlist
``scripts/check_sram_clock_order.py``   no SRAM clock pin arrives before its capture
                                        registers' clock, at ss and ff, after every stage
``scripts/check_rc_correlation.py``     global-route capacitance within 10% of extraction
                                        on each layer, and the 200 worst endpoints within
                                        0.4 ns of their extracted slack
``scripts/check_stage_margins.py``      every stage meets its own margin
``scripts/check_floorplan.py``          core aspect and utilization, macro places and
                                        orientations, keep-outs, pin sides, chains, layers
``scripts/check_views.py``              every hand-off view reads back in a fresh session;
                                        ports and supplies alike in the LEF, the models and
                                        the netlist; the slow model within 10 ps of the
                                        layout's own timing on 12 port arcs
``make start-check``                    the rebuilt release 1.0 netlist, final netlist and
                                        final DEF have the digests of
                                        ``runs/release_1_0.sha256``
``scripts/eco_changes.py``              lists the registers whose next state, clear, preset
                                        or clock differ from release 1.0's layout, and
                                        stops on any other kind of difference
``scripts/spare_reach.py``              the reach of each spare cell at ss within the
                                        transition and delay bounds
``scripts/spare_coverage.py``           every logic cell of the final layout lies within
                                        the reach of a spare of each kind of the mix; with
                                        ``--used``, the cells that lost a kind, as a figure
``make start-check-1.1``                the rebuilt release 1.1 netlists and final DEF have
                                        the digests of ``runs/release_1_1.sha256``
``scripts/spare_assign.py``             each new stage on a spare within reach, no spare
                                        twice, no net with wires on met4 or above, drive 2
                                        or more and at most two new pins on a net
``scripts/clock_sink_shift.py``         no sink of a clock leaf net that gained a pin misses
                                        hold at ff; the arrival shift of each
``scripts/compare_gds_layers.py``       the layers that differ between two GDS files, and
                                        no cell or instance other than a via differs
``scripts/mutant_proofs.py``            each proved survivor changes no register and no
                                        output (k-induction, ``make mutant-proofs``); each
                                        broken copy is refuted
``scripts/clock_trunk_layers.tcl``      at most 5% of release 4.0's clock trunk wire lies
                                        outside met3 and met4 (``make trunk-share``);
                                        release 3.0's layout, 43.4% outside, must fail
``scripts/stall_depth.py``              with ``m_match_tready`` low, each stream takes
                                        exactly two rows and 26 beats at 128 and 256 points
                                        (``make stall-depth``); a 16-entry match queue must
                                        fail
``scripts/gate_activity.py``            no clock gate's output runs while its enable and
                                        ``scan_en`` are low, in the bench's 12 runs on
                                        release 4.0's RTL (``make gate-activity-4.0``); the
                                        array gate held open must fail
``make release-digest-4.0``             the rebuilt release 4.0 netlist, final netlist and
                                        final DEF have the digests of
                                        ``runs/release_4_0.sha256``
final slew, load and fanout             release 4.0's final stage stops on a violation in
                                        its own report; layout A's report must fail (R31)
======================================  ===================================================

On releases 1.1 and 1.2 the scan shift and reset X checks run on the final
netlist of the change (release 1.2's chain report gives the new lengths), the SRAM clock order on its final stage and the views on its
layout. ``scripts/eco_changes.py`` checks itself on a copy of release 1.0's
netlist with one register's data moved, which it must list; its simulation of
4,096 random states per net can miss a difference that only rare states show,
so the sign-off command's equivalence proof of the final netlist against the
new synthesis and the RTL is what closes the change.

Each of them is run once more on inputs that it must reject (``--self-test``
or a built-in bad case), and fails when it cannot read an input. The scan
trace once stopped at a ``bufinv_8`` that repair had put on a chain, although
the simulated shift was right; it now follows that inverting buffer (R07). The block is
one flat level, so its sign-off timing is already flat and no separate flat
timing script is needed.

Assertions on the held configuration
------------------------------------

The held configuration reaches ``core_clk`` without a synchronizer of its
own, because the core copies it only after the request has passed one. Four
assertions in the register ring hold what that crossing rests on. Synthesis
and the equivalence check's reference define ``SYNTHESIS`` and leave them
out, so the netlist is the same with or without them. They run in every
testbench run, in the simulator and in Verilator.

==================================  ============  =================================================
assertion                           clock         what it holds
==================================  ============  =================================================
``held_stable_while_busy``          ``ring_clk``  ``held`` keeps its value while the request or the
                                                  synchronized acknowledge is high
``clear_status_stable_while_busy``  ``ring_clk``  the same for ``held_clear_status``, but for the
                                                  edge at which the request falls, which clears it
``held_stable_at_sample``           ``core_clk``  when the core samples, ``held`` and
                                                  ``held_clear_status`` have not changed since the
                                                  first synchronizer stage took the request, two
                                                  cycles before
``pending_loads_on_sample``         ``core_clk``  the pending configuration changes only after a
                                                  cycle in which the core samples
==================================  ============  =================================================

The eleven runs make 183 samples between them, the same in both simulators
and in both releases: 51 in ``cases``, 44 in ``resets``, 24 and 21 in the two
``random`` runs, 18 in ``config`` and between 2 and 12 in each other run. Of
these, 14 carry ``clear_status`` (``lengths``, ``config``, ``frames``,
``random``). The runs also drop eight updates during a handshake (four in
``config``, four in ``random``) and reset the ring six times during one
(``resets``, ``random`` seed 2), and once the core samples after such a reset
has already cleared the request. No assertion fails.

Each assertion was seen to fail on a broken copy of the ring, which is not
kept in the project:

==================================  =============================================  ==========================
assertion                           break                                          runs that fail
==================================  =============================================  ==========================
``held_stable_while_busy``          an update is taken during a handshake          ``config``, ``random``
``clear_status_stable_while_busy``  ``clear_status`` drops while the request is    ``lengths``, ``config``,
                                    high, not when its handshake completes         ``frames``, ``random``
``held_stable_at_sample``           the core samples in every cycle of the         ``lengths``, ``config``,
                                    synchronized request                           ``frames``, ``random``
``pending_loads_on_sample``         the pending configuration's clock gate is      all eleven
                                    always enabled
==================================  =============================================  ==========================

The testbench's own checks fail with the first two breaks, in ``config`` and
``random`` only, and pass every run with the last two.

Note that at the bench's clocks ``held_stable_at_sample`` can hardly see a
change that the ring makes during a handshake. Unless a core reset holds it
back, the core samples within three ``core_clk`` periods (40 ns) of the
request's rising edge, and ``held`` can change only at a ``ring_clk`` edge,
100 ns apart. That fault is caught by ``held_stable_while_busy`` instead.
With ``core_clk`` slowed to 45 ns (``+period_ns=45``),
``held_stable_at_sample`` failed on the first break too.

Not checked
-----------

- The pending configuration's own reset value is seen only until the ring
  sends its held configuration again, about 0.33 us (25 ``core_clk``
  periods) after the core's reset is released in the ``resets`` run. No run
  is made to start a frame in that time, and the bench accepts either value
  for a frame that does, so a fault in that value alone could go unseen. The
  held and the active reset values are checked.
- Metastability is not simulated, so the extra edge that a late-resolving
  first stage can add to the handshake window is stated, not tested. The
  crossings check holds the three-stage synchronizer structure, and the assertions above hold the handshake on the held
  configuration in simulation, at the bench's two clock periods.
- The SRAMs have a typical view only, so power, static drop and the SRAM read
  paths at ss and ff rest on it with a 10% derate, and are estimates. The
  view is characterized at input transitions up to 0.04 ns, so every SRAM
  setup, hold and clock-to-output is read beyond its table. The SRAM inputs
  are held to 0.15 ns at ss, and the worst in R07 is 0.140 ns at ss (clock
  pins) and 0.057 ns at ff, against 0.469 ns and 0.201 ns in R06.
- Glitch power is left out of the power figure.
- The kit's density rules were not run, and the block ships without fill.
- The global-route estimate overstates the capacitance of short nets, which
  leaves the 200 worst endpoints 0.165 ns pessimistic on average and at most
  0.338 ns off their extracted slack in R07, against the limit of 0.4 ns. The
  flow has no setting that removes this part (R07).
- Release 2.0: four survivors of its mutant draw in the odd band cells'
  cross compares are reached by no test and have no proof (Release 2.0 at
  90 MHz). Its spare cells leave 9 repair and clock buffers beyond a kind's
  reach, which the tree and repairs placed after the spares were laid.
  Synthesis estimates its wires with release 1.0's fitted values, while
  the layout of release 2.0 uses its own fit.
- Release 2.1: the twelve SRAM clock pins are not compared by the
  equivalence checker, and rest on the wrappers' assertions in simulation.
  The macro behaviour that needs the deselect edge (the chip select
  registered at the rising edge and the word line driven from it while the
  clock is low) is read from the macro's netlist and the bench's model, not
  simulated at transistor level. The locked bench never raises ``scan_en`` or
  ``test_mode``, so the assertions' quiet conditions and the gates' test
  enable are exercised only by the scan shift check on the netlist, and the
  probe runs the workload test alone for each breakage. The proofs of the
  odd cells' compares assume the candidate gate's order of steps and are
  made on the RTL with a behavioural clock gate model. Mutant 1 (slot -1)
  had neither a test nor a proof until release 3.0 (Release 3.0). Its spare cells leave 7 repair
  buffers beyond a kind's reach, placed after the spares were laid.
- Release 3.0: the routed skew of ``core_clk`` (0.422 ns at ss) exceeds the
  0.2 ns that the tree is built to; its cause, the trunk's routing on met2,
  is stated and not fixed (R25). ``u_right_odd``'s port 0 read capture
  stands at the top of the band rather than beside its pins. The compact
  floorplan check reads placed layouts; the routed layout is held by the
  sign-off command's placement and frozen checks and by the scan shift check.
  Two repair buffers stand beyond a spare kind's reach.
