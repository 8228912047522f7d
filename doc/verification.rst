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
``cases``               every case of the reference model, compared beat for beat
``lengths``             rows of 0, 1, B-1, B, 255, 256 and 257 points, null beats
``advance``             advances on every left point, in bursts and never; rows
                        opening with occluded points and advances before a match
``backpressure``        random ``m_match_tready`` on fully matched rows; the first
                        17 beats of a row never held back by pacing
``config``              updates mid-frame, two and three in a frame, one during a
                        handshake, a penalty change after a long row, readback
``frames``              odd-length and one-row frames, misaligned frame starts,
                        rows over 256 points, the row number wrapping at 2048
``resets``              each reset alone in mid-traffic, both together, at their
                        minimum lengths, in each cycle of a handshake, updates in
                        a core reset, accesses in the first cycle after release
``random``, two seeds   random mixes of all of the above
======================  ===========================================================

Every run checks each beat, the AXI4-Stream rules, TREADY and TVALID in and
after reset, the latency of each row against 640 cycles and a watchdog. The
runs take about 2.5 s together. The figures of the signed-off run are in the
README.

Coverage and mutants
--------------------

All runs together reach 99.7% of the RTL's lines and 99.0% of its branches,
with no exclusion. Of the sign-off command's mutants, the benches catch 27 of
30 drawn over all modules and 18 of 20 in control logic, against bars of 26
and 14. These survive:

==================================================  ==========================================================
mutant                                              why no test catches it
==================================================  ==========================================================
backtrace clock-gate enable stuck at 1              the idle backtrace stays clocked; it costs power and
                                                    changes no output
array clock gate's test enable stuck at 1           the array stays clocked between rows, and its cells hold
                                                    their values on empty cycles anyway
prefetch queue's wrap constant, bit 0 stuck at 0    the constant is 0 already
bucketer's ``beat != 511`` stuck at 1               a row reaches beat 512 only after the rows ahead have
                                                    ended, when pacing no longer limits it
slot -1 source after an advance, bit 2 stuck at 1   this operand is used only when slot pair 0 is idle in the
                                                    cycle of an advancing step; the gate leaves such a gap
                                                    only when its right-point queue runs dry, which its six
                                                    entries prevent at the fixed read latency
==================================================  ==========================================================

The last one is a weakness: the array's handling of a gap right before an
advance is reached by no test of the block. Stimulus with rows that open
with occluded points and advances was added for it (the ``advance`` run and
two of the model's cases) and does not reach it.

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
======================================  ===================================================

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

The eleven runs make 172 samples between them, the same in both simulators:
49 in ``cases``, 44 in ``resets``, 24 and 21 in the two ``random`` runs and
between 2 and 12 in each other run. Of these, 14 carry ``clear_status``
(``lengths``, ``config``, ``frames``, ``random``). The runs also drop five
updates during a handshake (``config``, ``random``) and reset the ring six
times during one (``resets``, ``random`` seed 2), and once the core samples
after such a reset has already cleared the request. No assertion fails.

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

- Metastability is not simulated. The crossings check holds the synchronizer
  structure, and the assertions above hold the handshake on the held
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
