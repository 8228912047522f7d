Cringle-SM interface
====================

The block has three AXI4-Stream ports in ``core_clk``, a serial register ring
in ``ring_clk`` and the scan ports. This page gives what you see at the pins
and in the ring, enough to verify the block from outside. The behaviour behind
the ports (band, dynamic program, backtrace) is in the Cringle-SM
specification.

Ports
-----

===================  =====  ======  ===========  =============================================
port                 dir    width   clock        use
===================  =====  ======  ===========  =============================================
``core_clk``         in     1                    main clock, 75 MHz
``core_rst_n``       in     1       async        core reset, active low
``s_left_tdata``     in     32      core_clk     left edge point
``s_left_tvalid``    in     1       core_clk
``s_left_tready``    out    1       core_clk
``s_left_tuser``     in     1       core_clk     first row of a frame, on the row's first beat
``s_left_tlast``     in     1       core_clk     last beat of a row
``s_right_tdata``    in     32      core_clk     right edge point
``s_right_tvalid``   in     1       core_clk
``s_right_tready``   out    1       core_clk
``s_right_tuser``    in     1       core_clk
``s_right_tlast``    in     1       core_clk
``m_match_tdata``    out    48      core_clk     match
``m_match_tvalid``   out    1       core_clk
``m_match_tready``   in     1       core_clk
``m_match_tuser``    out    1       core_clk     first beat of a frame's first row
``m_match_tlast``    out    1       core_clk     last beat of a row
``ring_clk``         in     1                    ring clock, 10 MHz, asynchronous to core_clk
``ring_rst_n``       in     1       async        ring reset, active low
``ring_sdi``         in     1       ring_clk     serial data in
``ring_sdo``         out    1       ring_clk     serial data out, bit 0 first
``ring_shift``       in     1       ring_clk     shift one place
``ring_capture``     in     1       ring_clk     load configuration and status
``ring_update``      in     1       ring_clk     copy into the held configuration
``scan_in``          in     9       per chain    chains 0 to 7 in core_clk, 8 in ring_clk
``scan_out``         out    9       per chain
``scan_en``          in     1       core_clk     scan shift enable
``test_mode``        in     1       static       bypasses the reset synchronizers
===================  =====  ======  ===========  =============================================

Every input is budgeted for a sky130_fd_sc_hd__buf_4 driver and every output
for a 10 fF load. The stream and match ports and ``core_rst_n`` have 5.3 ns of
the ``core_clk`` period outside the block, in both directions, counted from the
mean clock arrival at the port registers. The ring data ports and
``ring_rst_n`` have 45 ns of the ``ring_clk`` period. The scan ports, and in
scan shift every port, have 40% of the period of their clock.

Pin order
---------

The stream, clock and match pins sit on the south edge in the stereo
front-end's order, from west to east. The ring and test pins sit on the north
edge.

=====  =============================================================================
edge   pins, west to east
=====  =============================================================================
south  ``s_left_tdata[0]`` to ``s_left_tdata[31]``, ``s_left_tvalid``,
       ``s_left_tready``, ``s_left_tuser``, ``s_left_tlast``
south  ``core_clk``, ``core_rst_n``
south  ``m_match_tdata[0]`` to ``m_match_tdata[47]``, ``m_match_tvalid``,
       ``m_match_tready``, ``m_match_tuser``, ``m_match_tlast``
south  ``s_right_tdata[0]`` to ``s_right_tdata[31]``, ``s_right_tvalid``,
       ``s_right_tready``, ``s_right_tuser``, ``s_right_tlast``
north  ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``, in
       pairs, west of the pointer macros
north  ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_sdo``,
       ``ring_shift``, ``ring_capture``, ``ring_update``, ``scan_in[8]``,
       ``scan_out[8]``, west of the pointer macros
north  ``scan_en``, ``test_mode``, then ``scan_in[4]``, ``scan_out[4]`` to
       ``scan_in[7]``, ``scan_out[7]`` in pairs, east of the pointer macros
=====  =============================================================================

That is 126 pins on the south edge and 27 on the north.

Stream transfers
----------------

A beat moves on a rising edge of ``core_clk`` with TVALID and TREADY both
high. The block keeps to the AXI4-Stream rules: ``m_match_tvalid`` stays high
and ``m_match_tdata``, ``m_match_tuser`` and ``m_match_tlast`` stay unchanged
until the beat is taken. The input ports expect the same of the front-end.
``s_left_tready``, ``s_right_tready`` and ``m_match_tvalid`` come from
registers, so no input reaches them in the same cycle; ``s_right_tready`` also
falls for a cycle in which the right bucketer reads the next row's first points
(see below).

The point and match formats, the row and frame rules and the latency and
interval bounds are those of the specification. A bucketer holds TREADY low:

- while all four row slots of its image are in use;
- for beat ``x`` of a row, until the sweep of the row ahead has injected
  ``x-16`` left points and the backtrace of the row two ahead has walked as
  many, or ended;
- on the right port, in each cycle that the gate requests a shadow-window
  read, at most ``B`` cycles a row;
- during a core reset and until the fourth rising edge of ``core_clk`` after
  its release.

Drive the two streams independently. One stream can run at most one row and
17 beats ahead of the other (four rows, when rows have at most 17 points),
because beat 17 of a row waits until the row before it is complete on both
streams.

While ``m_match_tready`` is low, the block holds at most nine match beats, one
offered on the port and eight in its match queue. The backtrace of a row stops
when they are full, and pacing then holds back the row two behind it. With
fully matched rows of 27 points or more, each stream takes two whole rows and
26 beats of the third (beats 0 to 25, since beat ``x`` waits for ``x-16``
walked points); with 10 to 26 points, three whole rows and up to 17 beats of
the fourth. Both TREADY then stay low until you take a match beat. Each beat
that you take lets one more beat in on each stream, and the next row's first
17 beats once that beat completes a row. Unmatched points let a few more
beats in, because the backtrace walks past them without a beat. The figures
for full rows are the same at 128 and 256 points (``make stall-depth`` on
releases 4.0 and 2.1, and the ``backpressure`` run of release 4.0's
testbench).

Register ring
-------------

The ring is a 45-bit shift register. A configuration is written by shifting
45 bits in, bit 0 first, and pulsing ``ring_update``. It is read back by
pulsing ``ring_capture`` and shifting 45 bits out, bit 0 first on
``ring_sdo``. ``ring_sdo`` shows bit 0 of the shift register at all times.

======  ===========================  =======  ======  ==========================================
bits    field                        reset    access  meaning
======  ===========================  =======  ======  ==========================================
8:0     ``disparity_min``            0        rw      least disparity, whole pixels
17:9    ``disparity_max``            96       rw      largest disparity, whole pixels
22:18   ``orientation_tolerance``    3        rw      largest orientation difference of a pair
33:23   ``gradient_tolerance``       2047     rw      largest gradient difference of a pair
39:34   ``occlusion_penalty``        20       rw      penalty of an occluded or skipped point
40      ``clear_status``             0        w       1 clears the four status flags
41      ``left_overflow``            0        r       a left row had more than 256 points
42      ``right_overflow``           0        r       a right row had more than 256 points
43      ``frame_misaligned``         0        r       a row pair disagreed in TUSER
44      ``update_dropped``           0        r       an update came during a handshake
======  ===========================  =======  ======  ==========================================

The read-only bits are ignored by an update, and ``clear_status`` reads as 0.

An update takes effect in steps. ``ring_update`` copies bits 40:0 into the
held configuration at once. The held value is passed to ``core_clk`` by a
four-phase handshake of about seven ``ring_clk`` periods and is then pending
in the core. The pending value becomes active when the sweep of the next row pair
whose left row carries TUSER starts, and stays active for that whole frame.
A capture reads the held configuration, not the active one.

``ring_clk`` may stop between ring accesses. The core keeps its
configuration, and a handshake, a status flag's way to a capture and the
resend after a core reset wait until it runs again.

Where requests meet
-------------------

====================================  =============================================================
requests                              outcome
====================================  =============================================================
``ring_capture``, ``ring_update``     one control acts in a cycle: capture, else update, else
and ``ring_shift`` in one cycle       shift; an update that loses to a capture is ignored and sets
                                      no flag, also during a handshake
``ring_update`` during a handshake    dropped, ``update_dropped`` set; the held value and the
(request or its acknowledge high)     handshake in progress are unchanged. An update at the first
                                      seven ``ring_clk`` edges after the request rises is dropped,
                                      and one at the eighth is taken; each late resolution of a
                                      synchronizer's first stage adds one edge. The request rises
                                      at the first ``ring_clk`` edge after the update; an update at
                                      that edge replaces the held value and the request rises one
                                      edge later
several updates between two frame     each completed handshake overwrites the pending value, so
boundaries                            the last one before the boundary is active in the next frame
``ring_update`` while the core is     from the fourth ``ring_clk`` edge after ``core_rst_n`` falls:
in reset                              taken into the held value, latest wins; sent once the core's
                                      reset ends, nothing is dropped
a request in the first three          an update taken before that edge may start a handshake, whose
``ring_clk`` edges after              request stays high until the core is out of reset; every
``core_rst_n`` falls                  update until about eight ``ring_clk`` periods after the
                                      release is dropped and sets ``update_dropped``, and the held
                                      value is sent again after the release
``ring_capture`` against a status     a flag set in ``core_clk`` reaches the ring after three
flag being set                        ``ring_clk`` edges; a capture in that time reads the old value,
                                      and the next capture reads the flag, which is sticky. After a
                                      ring reset the flags read 0 until the synchronizers pass them,
                                      at the fifth and sixth ``ring_clk`` edges after the release
``clear_status`` against a flag       the set wins, so no event is lost
being set in the same cycle
shadow-window load against the        the shadow read has priority on bucket port 0 of the right
right stream writer                   macros; TREADY is low in the request cycle, so no beat is
                                      accepted and no write is pending when the read uses the port
sweep against backtrace on bucket     never meet: the sweep of row ``q`` reads macro ``q[0]``, the
port 1                                backtrace of row ``q-1`` the other macro, and the backtrace of
                                      row ``q-2`` has ended before the sweep of row ``q`` starts
array writes against backtrace        the array writes half ``q[0]`` while the backtrace reads half
reads on the pointer halves           ``(q-1)[0]``; the sweep of row ``q`` waits for the backtrace
                                      of row ``q-2``, which reads the half that row ``q`` writes
a row slot released against the       the slot is released when the backtrace's last read of the row
writer of a later row                 has been issued; the writer's first write to the slot follows
                                      at least two cycles later
====================================  =============================================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through synchronizers. Their minimum lengths and what each one alone does are
in the specification (Clocks and resets). No port accepts a transfer while the
logic behind it is in reset: the stream ports' TREADY is low, ``m_match_tvalid``
is low until the fourth rising edge of ``core_clk`` after ``core_rst_n``
rises, and the ring ignores its controls at the first four rising edges of
``ring_clk`` after ``ring_rst_n`` rises and acts on them from the fifth.

Scan
----

With ``scan_en`` and ``test_mode`` high, each ``scan_in[n]`` shifts through
its chain to ``scan_out[n]`` on the rising edge of the chain's clock, both
clocks at 25 MHz. Chains 0 to 7 hold the ``core_clk`` registers and chain 8
the ``ring_clk`` registers. The chain lengths are in the runs record of the
stitched layout.

Release 4.0
-----------

Release 4.0, the 128-point derivative, keeps at most 128 points of a row per
image, the first 128 non-null beats. Further non-null beats of that row are
dropped and set ``left_overflow`` or ``right_overflow`` (bits 41 and 42 of
the ring, read "a left row had more than 128 points" and "a right row had
more than 128 points"). Everything else on this page holds unchanged for it:
the ports, their names, widths, clocks and pin order, the stream and match
formats, the row and frame rules, the register ring, the resets and the scan
chains.
