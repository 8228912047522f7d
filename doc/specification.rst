Cringle-SM specification
========================

Cringle-SM matches the edge points of one rectified camera pair, row by row.
The stereo front-end sends left and right edge points on two AXI4-Stream
ports. For every left point the block considers a band of ``B`` consecutive
right points of the same row, drops pairs that cannot match, scores the rest,
and runs an ordering-constrained dynamic program along the row. A backtrace
then walks the program's decisions in reverse and sends the matches on a third
stream. The block is one flat level, ``cringle_sm``, on sky130_fd_sc_hd with
six sky130_sram_2kbyte_1rw1r_32x512_8 macros, clocked at 75 MHz by
``core_clk``. Configuration and status sit on a serial register ring in the
``ring_clk`` domain.

This document is the plan of record. Ports, registers and transfers are
tabulated in the interface description (Cringle-SM interface), and the review
of the plan in the Cringle-SM design review. The Python reference model
(``model/``) follows this document bit for bit at the match port.

Band width
----------

The band width ``B`` is the sizing parameter of the block (``BAND`` in the
RTL). The statement of work plans 24 and accepts 16 to 32. The pointer word
keeps the advance bit of each left point in bit 62 (see `Pointer word`_), so
``B`` is at most 31 here. ``B`` is 27, set from the cell count of the first
synthesis as recorded in `Size and outline`_.

Data formats
------------

Edge point
~~~~~~~~~~

An edge point is one 32-bit beat on ``s_left_tdata`` or ``s_right_tdata``.

======  ===============  ==================================================
bits    field            meaning
======  ===============  ==================================================
31:21   ``gradient``     gradient magnitude, unsigned, 0 to 2047
20      ``polarity``     edge polarity
19:14   ``orientation``  64 steps over a full turn, compared modulo 64
13:0    ``column``       subpixel column, unsigned 11.3 fixed point
======  ===============  ==================================================

A beat whose gradient is zero is a null beat. It is never stored, but its
TUSER and TLAST count, so a row without points is sent as one null beat with
TLAST. A row is the sequence of beats up to and including the beat with
TLAST. TUSER on the first beat of a row marks the first row of a frame; TUSER
on any later beat of a row is ignored.

Points are expected in ascending column order within a row. The block does
not check the order. Points out of order are processed by the same rules as
any other, so the band advance and the filter see them where they stand and
matches can be lost; no flag reports it.

Match
~~~~~

A match is one 48-bit beat on ``m_match_tdata``.

======  ==============  ===================================================
bits    field           meaning
======  ==============  ===================================================
47:37   ``row``         row number within the frame, 0 to 2047, wrapping
36:23   ``column``      left point's column, 11.3
22:11   ``disparity``   left column minus right column, unsigned 9.3
10:1    ``cost``        ``cost10`` of the pair, see `Pair cost`_
0       ``valid``       1 for a match, 0 for the beat of a row without one
======  ==============  ===================================================

The matches of a row leave in the reverse of the left points' order, which is
descending left column for ordered input. TLAST marks the last beat of every
row. A row without matches sends exactly one beat with ``valid`` clear, its
``row`` field set and every other field zero. TUSER is set on the first beat
of a row whose left row carried TUSER.

Rows and frames
---------------

Each stream is cut into rows by TLAST. The n-th left row and the n-th right
row since reset form a row pair, whatever their TUSER; the pairs are processed
in order. Each pair gets a row sequence number, counted modulo 8 from zero at
reset, and the sequence number alone chooses the memory slot, the macro and
the pointer half.

The frame follows the left stream. A row pair whose left row carries TUSER is
row 0 of a new frame, and every other pair takes the previous row number plus
one, modulo 2048. After a reset the first pair without TUSER is row 0. When the
left and right rows of a pair disagree in TUSER, the sticky status flag
``frame_misaligned`` is set and the pair is processed as usual.

Each image keeps at most 256 points of a row, the first 256 non-null beats.
Further points of that row are dropped and set the sticky flag
``left_overflow`` or ``right_overflow``.

In what follows a row pair has ``N`` left points ``L[0]`` to ``L[N-1]`` and
``M`` right points ``R[0]`` to ``R[M-1]``, in arrival order, with
``0 <= N, M <= 256``. Columns, gradients and orientations are written
``col``, ``grad`` and ``ori``; ``8*dmin`` and ``8*dmax`` are the disparity
window in eighths of a pixel.

Band and advance
----------------

For left point ``i`` the band holds the right points ``s(i)`` to
``s(i)+B-1``. Slot ``k`` of the band is right point ``j = s(i)+k``. The band
starts at ``s(0) = 0`` and moves by at most one point for each left point:
``s(i) = s(i-1) + d(i)``, ``d(0) = 0``, and for ``i >= 1``

``d(i) = 1`` exactly when ``s(i-1) < M`` and
``col(L[i]) - col(R[s(i-1)]) > 8*dmax``,

that is, when the lowest point of the band lies left of the disparity window
of left point ``i``. No later left point can match that right point, so it
leaves the band. When the right row is denser than the left row the band
lags, and right points that would fall into a left point's window beyond its
band are not considered. A slot with ``j >= M`` is empty.

Pair filter
~~~~~~~~~~~

Left point ``i`` and the right point in slot ``k`` form a valid pair exactly
when all of these hold, with ``delta = col(L[i]) - col(R[j])`` as a signed
value:

- the slot is not empty (``j < M``);
- ``8*dmin <= delta <= 8*dmax``;
- the polarities are equal;
- ``odiff <= orientation_tolerance``, with ``a = (ori(L[i]) - ori(R[j])) mod
  64`` and ``odiff = min(a, 64 - a)``, 0 to 32;
- ``gdiff <= gradient_tolerance``, with ``gdiff = |grad(L[i]) - grad(R[j])|``.

Pair cost
~~~~~~~~~

The weights are fixed. For a valid pair

``cost10 = min(1023, floor(gdiff / 2) + 32 * odiff)``

and the score that the dynamic program adds is ``score = floor(cost10 /
16)``, 0 to 63. The backtrace recomputes ``cost10`` from the two points for
the ``cost`` field of the match.

Dynamic program
---------------

Recurrence
~~~~~~~~~~

``D(i, j)`` is the least cost of deciding left points ``0..i`` and right
points ``0..j`` in order: a left point is either matched to one right point
(cost ``score``) or occluded (cost ``P``), a right point is either matched
or skipped (cost ``P``), and matches never cross. ``P`` is the occlusion
penalty of the row, 0 to 63. The band keeps the states of slots ``0`` to
``B-1`` and one more state, slot ``-1``, for ``j = s(i) - 1``: every right
point below the band has been decided. Write ``V(k, i) = D(i, s(i)+k)``.

For ``k`` from 0 to ``B-1`` the three candidates of ``V(k, i)`` are:

===================  =============================  =============================
move                 ``d(i) = 0``                   ``d(i) = 1``
===================  =============================  =============================
match (code 0)       ``V(k-1, i-1) + score(i, k)``  ``V(k, i-1) + score(i, k)``
left occluded (1)    ``V(k, i-1) + P``              ``V(k+1, i-1) + P``
right skipped (2)    ``V(k-1, i) + P``              ``V(k-1, i) + P``
===================  =============================  =============================

The match candidate is ``INF`` unless the pair is valid. ``V(B, i-1)`` is
``INF``, and ``V(-1, ...)`` is slot ``-1``. Slot ``-1`` has no choice:

``V(-1, i) = V(-1, i-1) + P`` when ``d(i) = 0``, and ``V(0, i-1) + P``
when ``d(i) = 1``.

This is the exact program within the band. The occlusion source at an advance
is slot ``k+1`` of the previous left point, the same right point, so a path
can move to a lower slot, and slot ``-1`` lets a row begin with unmatched left
points.

Boundary
~~~~~~~~

Before the first left point of a row, ``V(-1, -1) = 0`` and ``V(k, -1) =
(k+1) * P``: right points ``0..k`` all skipped. The array computes this row as
a boundary step ahead of left point 0, with only the skip move, so that
``V(k, -1) = V(k-1, -1) + P``.

Arithmetic
~~~~~~~~~~

Values are 16-bit unsigned. Every addition saturates:
``sat(a + b) = min(65535, a + b)``, and ``INF = 65535``. A row's real path
costs stay below ``256*63 + 287*63``, so only ``INF`` sources saturate.

Each state takes the least candidate. On equal values the lower code wins:
match, then left occluded, then right skipped. The chosen code is the state's
pointer.

Pointer word
~~~~~~~~~~~~

The pointers of left point ``i`` form one 64-bit word: bits ``2k+1:2k`` hold
the code of slot ``k`` for ``k < B``, bit 62 holds ``d(i)``, and every other
bit is zero. Code 3 is never written. The word is stored at address
``{q[0], i}`` of the pointer memory, where ``q`` is the row sequence number,
with bits 31:0 in ``u_pointer_low`` and 63:32 in ``u_pointer_high``. Slot
``-1`` needs no pointer.

Backtrace
~~~~~~~~~

The walk starts at left point ``N-1`` in slot

``k = min(B-1, M-1-s(N-1))``, or slot ``-1`` when ``M-1-s(N-1) < 0``.

Right points above slot ``B-1`` are skipped by every path alike. At left
point ``i`` in slot ``k >= 0`` the walk finds the highest slot ``k' <= k``
whose code is not 2; the skipped right points between are passed in the same
step.

- No such slot: the state is slot ``-1`` of left point ``i``, handled below.
- Code 0: left point ``i`` matches right point ``s(i)+k'``; the walk goes to
  left point ``i-1``, slot ``k'-1+d(i)`` (slot ``-1`` when that is ``-1``).
- Code 1: left point ``i`` is occluded; the walk goes to left point ``i-1``,
  slot ``k'+d(i)``.

In slot ``-1`` left point ``i`` is occluded and the walk goes to left point
``i-1``, slot 0 when ``d(i) = 1`` and slot ``-1`` otherwise. The band start
follows from the stored advance bits, ``s(i-1) = s(i) - d(i)``. The walk ends
after left point 0, so it takes exactly ``N`` steps, one for each left point.

For each match the block reads both points again and sends a beat with the
left column, ``disparity = col(L[i]) - col(R[j])`` and ``cost10``. A row with
``N = 0`` sends the single beat without a match.

Configuration and status
------------------------

The register ring holds a 45-bit shift register between ``ring_sdi`` and
``ring_sdo``. Bit 0 leaves first on ``ring_sdo``.

======  ===========================  =======  ===================================
bits    field                        reset    meaning
======  ===========================  =======  ===================================
8:0     ``disparity_min``            0        least disparity, whole pixels
17:9    ``disparity_max``            96       largest disparity, whole pixels
22:18   ``orientation_tolerance``    3        largest ``odiff`` of a pair
33:23   ``gradient_tolerance``       2047     largest ``gdiff`` of a pair
39:34   ``occlusion_penalty``        20       ``P``
40      ``clear_status``             0        1 clears the sticky flags
41      ``left_overflow``            0        status, read only
42      ``right_overflow``           0        status, read only
43      ``frame_misaligned``         0        status, read only
44      ``update_dropped``           0        status, read only
======  ===========================  =======  ===================================

At a rising edge of ``ring_clk`` the ring acts on one control, in this order
of priority: ``ring_capture`` loads the shift register with the held
configuration (bits 39:0), a zero ``clear_status`` and the four status flags;
``ring_update`` copies bits 40:0 into the held configuration; ``ring_shift``
moves every bit one place toward bit 0 and takes ``ring_sdi`` into bit 44.

The held configuration reaches ``core_clk`` by a four-phase request and
acknowledge, each through a three-flop synchronizer. The core copies it at
once into its pending configuration and acknowledges. The pending
configuration becomes active when the sweep of a row pair whose left row
carries TUSER starts, so the last update before a frame boundary wins and a
whole frame sees one configuration. An update that arrives while a handshake
is in progress (request or synchronized acknowledge high) is dropped and sets
``update_dropped``. The request rises at the first ``ring_clk`` edge after the
update; an update at that edge replaces the held value and the request rises
one edge later. The handshake crosses the domains four times, so with the
core's edges close behind the request, updates at the first seven rising
edges of ``ring_clk`` after the request rises are dropped and one at the
eighth is taken (five and the sixth with release 1.1's two-flop
synchronizers). A synchronizer whose first stage resolves late adds one edge
to the window for each crossing into ``ring_clk``.

The ring learns of a core reset through the core-ready synchronizer, three
``ring_clk`` edges after ``core_rst_n`` falls. A request can therefore still
rise at the first three rising edges of ``ring_clk`` after ``core_rst_n``
falls. That handshake keeps its request high until the core is out of reset and
completes about eight ``ring_clk`` periods after the release. Every update in
that time is dropped and sets ``update_dropped``, and the held configuration
is sent once more after the release, in a handshake that drops updates in
the same way. From the
fourth edge until the core is out of reset the ring raises no request and
takes every update, and it sends the held configuration again once the core
is out of reset, so the core always ends up with the ring's configuration. A
handshake that was already in progress when the core's reset began
completes after the release in the same way.

``clear_status`` clears ``left_overflow``, ``right_overflow`` and
``frame_misaligned`` when the update reaches the core, and ``update_dropped``
at the ``ring_clk`` edge at which the acknowledge reaches the ring and the
request falls; a drop during that same handshake up to that edge stays set,
and an update dropped after that edge sets it again. A flag that is set in
the cycle in which it is cleared stays set. The held ``clear_status`` bit
returns to 0 at that same edge, so a later resend of the held configuration
clears nothing. The first three flags are sticky in
``core_clk`` and reach the ring through three-flop synchronizers, so a flag
reaches a capture three ``ring_clk`` edges after it is set; ``update_dropped``
is kept in ``ring_clk``.

Clocks and resets
-----------------

``core_clk`` (13.333 ns) clocks everything but the ring's shift register,
held configuration and handshake request, which are on ``ring_clk`` (100 ns),
asynchronous to it. In scan shift both run at 40 ns.

Each reset is asserted asynchronously and released through a three-stage
``reset_synchronizer`` in its own domain; ``test_mode`` bypasses both
synchronizers after their last stage. Every synchronizer of a crossing or a
reset release has three flip-flops (two in releases 1.0 and 1.1).

``core_rst_n``
  Must stay low for at least 500 ns, five ``ring_clk`` periods (400 ns in
  release 1.1). The ring must see the core's reset state at one ``ring_clk``
  edge to send its configuration again, and ``core_ready`` stays low until
  the fourth ``core_clk`` edge after the release, so the logic itself needs
  one ``ring_clk`` period less three ``core_clk`` periods, about 60 ns (73 ns
  with two stages). The specified length keeps release 1.1's margin over
  that need, with one ring period more for the added stage. It
  clears every row in flight, the output queue, the row and sequence
  counters, the sticky core flags, and the pending and active configuration
  (to the reset values above). With the ring idle, the ring's configuration
  is pending again at most four ``ring_clk`` and eight ``core_clk`` periods
  after the release (489 ns at 90 MHz, 507 ns at 75 MHz); a frame whose first
  row pair starts its sweep earlier runs with the reset values for the whole
  frame. ``s_left_tready``, ``s_right_tready`` and
  ``m_match_tvalid`` are low from the assertion until the fourth rising edge
  of ``core_clk`` after the release. The first beat accepted after the reset
  starts a new row on each stream. The ring keeps its state; a handshake in
  progress completes after the release.

``ring_rst_n``
  Must stay low for at least 300 ns, three ``ring_clk`` periods (200 ns in
  release 1.1). Every ring register resets asynchronously and the held
  configuration is loaded only at the fourth edge after the release, so the
  logic needs no length beyond the cells' own reset pulse; the specified
  length keeps release 1.1's margin, with one ring period more for the added
  stage. It clears the
  shift register, the handshake request and ``update_dropped``, but not the
  held configuration, which the core may be sampling. The ring ignores its
  controls at the first four rising edges of ``ring_clk`` after the release.
  At the fourth it loads the reset values into the held configuration and
  sends them to the core as an ordinary update, once the synchronized
  acknowledge is low and the synchronized ready state of the core, which the
  ring reset also clears, is high again, so the request rises at the seventh
  edge after the release. A ring reset alone so returns the configuration to its
  reset values from the next frame on; the core keeps running, and its
  active configuration is always either the old or the new value, never a
  mix.

Flow control and latency
------------------------

A bucketer keeps four row slots for its image, two in each of its macros. It
holds TREADY low while the slot for the next row is in use, for one cycle
for each read of the next right row's first points (right image only, at most
``B`` cycles a row, see `Array and schedule`_), and to pace a row against
the rows ahead of it:

  Beat ``x`` of row ``q`` (counting every beat of the row from 0) is accepted
  only when the sweep of row ``q-1`` has ended or has injected at least
  ``x-16`` left points, and the backtrace of row ``q-2`` has ended or has
  walked at least ``x-16`` left points.

TREADY is high in every other cycle out of reset. The pacing condition is
judged on the state of the previous cycle, because TREADY comes from a
register. In particular, the first 17 beats of a row (``x <= 16``) are never
held back by pacing, whatever the rows ahead are doing.

A row slot is freed when the backtrace of its row ends. The sweep of row
``q`` starts once both rows of the pair are complete, the sweep of row
``q-1`` has ended and the backtrace of row ``q-2`` has ended, because row
``q`` writes the pointer half that row ``q-2`` reads.

Two bounds follow and are measured by the testbench. With ``m_match_tready``
high, the last beat of a row's matches leaves at most 640 cycles after the
later of the two TLAST beats of its points is accepted. With full 256-point
rows offered back to back on both streams, rows complete at most every 300
cycles. The budgets are derived in `Array and schedule`_.

Array and schedule
------------------

Gate
~~~~

The candidate gate reads the left row in order and holds the band in ``B``
window registers. For each left point it decides ``d(i)`` from the lowest
window entry, shifts the window down by one on an advance, taking the next
right point into the top, and compares the left point with all ``B`` entries
in ``B`` ``pair_filter``\ s in the same cycle. Right points beyond the window
come from a prefetch queue on the bucket's port 1. A shadow window is loaded
with the next right row's first ``B`` points over the bucket's port 0 while
the current row is swept, and copied into the window when the next row
starts, so rows follow each other through the gate without refilling the
window. The gate sends one step per cycle to the array: the boundary step of
a row, then one step per left point. It may send an empty cycle when the
prefetch queue runs dry.

Array
~~~~~

The ``pair_scorer``\ s score the pairs in the cycle after the gate. Slot ``k``
of left point ``i`` is computed at half-step ``2i+k``, two half-steps to a
clock: in each clock the band cells of one pair of slots, ``2m`` and
``2m+1``, handle one left point, the even cell first and the odd cell from the
even cells' new values in the same cycle. Every source of the recurrence then
lies one, two or three half-steps back, so the array takes one left point per
clock and the recurrence stays exact. ``slot_skew`` delays slot ``k`` by
``floor(k/2)`` cycles, the control of a step moves one slot pair per cycle,
and ``pointer_deskew`` delays the pointers of slot ``k`` by
``floor((B-1)/2) - floor(k/2)`` cycles so that each word is written whole.
Each cell holds its values on an empty cycle, so gaps in the step stream are
harmless.

The critical loop is the even cell's add-compare-select followed by the odd
cell's. The even cell also delivers its new value plus ``P``, computed from
candidates with the penalty already added, so the odd cell adds nothing to
the even cell's result before comparing.

Memories
~~~~~~~~

=========================================  ===================  ========================
macros                                     content              address
=========================================  ===================  ========================
``u_left_even``, ``u_left_odd``            left rows by q[0]    ``{q[1], point index}``
``u_right_even``, ``u_right_odd``          right rows by q[0]   ``{q[1], point index}``
``u_pointer_low``, ``u_pointer_high``      pointer words        ``{q[0], left index}``
=========================================  ===================  ========================

Each bucket port serves one reader at a time:

====================  ==================================================
port                  users
====================  ==================================================
bucket port 0         the stream writer; on the right macros also the
                      shadow-window load, which has priority
bucket port 1         the sweep of a row, then the backtrace of that row
pointer port 0        the array's writes
pointer port 1        the backtrace's reads
====================  ==================================================

Rows ``q`` and ``q+1`` use different macros, and the backtrace of row ``q-2``
ends before the sweep of row ``q`` starts, so port 1 of a macro never has two
readers. Read data arrives after the falling edge and is captured in the
wrapper; a further transport register brings it to the reader, so a read
requested in cycle ``t`` is usable in cycle ``t+4``.

Budgets
~~~~~~~

With ``N = M = 256`` and ``B = 27`` the steps of a row are:

============================================  ========
step                                          cycles
============================================  ========
last beat accepted to row complete            1
shadow-window load of the right bucketer      31
row taken to first left step (read latency)   8
boundary step and 256 left points             256
scorer, skew and deskew to the last write     15
last write to the backtrace's start           2
backtrace walk                                256
point read, disparity, queue, output          12
latency, last beat in to last match out       581
============================================  ========

The gate starts a row only when the right bucketer's shadow window is loaded.
That load starts when the right row is complete and takes ``B`` reads and 4
cycles of read latency, 31 cycles at ``B = 27``.

Back to back, the pointer halves allow a row every 269 cycles: the sweep of
row ``q`` waits for the backtrace of row ``q-2``, which ends 8 + 256 + 15 + 2
+ 256 = 537 cycles after the sweep of row ``q-2`` starts. The right writer
binds first, because it loses ``B + 1`` cycles a row to the shadow reads on
port 0, so the interval is about 256 + 28 = 284 cycles against the limit of
300. The gate alone needs ``N + 7`` and the backtrace ``N + 14``. The pacing
rule keeps a row from queueing behind more than part of one row, so the
latency stays under 600 cycles against the limit of 640. The testbench
measures both (Cringle-SM runs). Release 4.0 gives the budget at 128 points.

Timing
~~~~~~

Release 1.x runs ``core_clk`` at 13.333 ns and release 2.0, the 90 MHz grade,
at 11.111 ns, both at ss, 1.60 V, 100 C with 5% derate, 0.4 ns setup
uncertainty and scan flip-flops. Every budget below is the period less the
uncertainty and what the registers take, with the derate on the logic:

===========================================  ==========  ==========  ==========================================
path                                         1.x, ns     2.0, ns     derivation
===========================================  ==========  ==========  ==========================================
add-compare-select pair (two band cells)     10.86       8.75        (T - 0.4 - 0.7 - 0.8) x 0.95, with the
                                                                     worst scan flip-flop setup of 0.7 ns and
                                                                     0.8 ns of clock-to-output
backtrace slot update                        10.86       8.75        the same one-cycle loop budget
SRAM read, data valid to capture             about 5     about 3.9   the read starts at the falling edge, so
                                                                     it loses half of any period change
edge streams and match port, inside          7.63        5.41        T - 5.3 - 0.4, counted from the mean
                                                                     clock arrival at the port registers
scan outputs in ``func``, inside             7.60        6.27        T - 0.4 T - 0.4
ring ports, inside                           54.6        54.6        100 - 45 - 0.4
scan shift ports, inside                     23.6        23.6        40 - 16 - 0.4
===========================================  ==========  ==========  ==========================================

``T`` is the ``core_clk`` period. The port budgets of the streams and the
match port stay 5.3 ns outside the block at both clocks, because the
front-end's share is its own logic and not a fraction of the period. The
constraints count every port delay from the mean clock arrival at the
registers, so the clock tree's insertion delay cancels, and only a port
register's offset from that mean counts against the path. The clock tree
therefore keeps the port registers within the clock check's window around the
mean, and port paths are shortened in logic and placement, not by tapping the
tree. Release 1.2 timed at 11.111 ns (R13) gives what each class has at every
stage.

The SRAM view is typical only and characterized at input transitions up to
0.04 ns, which no cell drives into a macro pin, so every SRAM arc is read
beyond its table. Every SRAM input (clocks, chip selects, write enable,
address, data in and mask) is held to 0.15 ns at ss, the clock tree's own
bound, by a limit in the run-time copy of the view, which repair meets. The
SRAM arcs also carry twice the cells' derate (10%).

Test
----

Every register is a scan flip-flop. Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind ``clock_gate``, with the test enable on
``scan_en``; they gate the array and deskew between rows, the backtrace when
idle, and the configuration registers. Eight chains in ``core_clk`` and one
in ``ring_clk`` run from ``scan_in[8:0]`` to ``scan_out[8:0]``, stitched by
location after the first global placement. In the RTL the scan outputs are
tied low. No chain mixes clocks or ends on a synchronizer's first stage. In
shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz.

Size and outline
----------------

The first synthesis, at the slow corner with the synthesis margin of the
stage-margin table, counted these cells (buffers and ties included):

=====  ========
``B``  cells
=====  ========
24     32,657
26     33,987
27     35,921
28     37,123
31     40,404
=====  ========

``B = 27`` comes nearest the planned 36,000 cells and is the band width of
the block. Nothing was added to reach the size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``B = 27``. The synthesized netlist of the frozen RTL
holds 35,921 cells with 344,971 um2 of standard cells and 1,707,231 um2 of
macros, 2,052,687 um2 as the floorplan measures it. At 45% utilization and an
aspect ratio of 1.6:1 that gives the frozen outline:

==============  =====================
item            size
==============  =====================
core            2701.58 x 1689.12 um
die             2721.82 x 1710.88 um
core area       4.563 mm2
==============  =====================

The core is inset by 10.12 um at the sides and 10.88 um at the top and bottom
for the pins. The floorplan takes these sizes as they stand, so later netlists
keep the outline. A later RTL change needs a reason from a report, a review
or a failing test.

Floorplan
---------

The figures in this and the following sections name the run of the
Cringle-SM runs record that they come from: R06, the layout signed off at
commit ``5f7fbbf``, or R07, the layout of the closure fixes, which has the
same floorplan and grid.

``flow/floorplan.tcl`` takes the outline above and places the six macros in
three stacks of two. The left-image macros form a west column and the
right-image macros an east column, each over its own stream pins, so that a
bucketer lies between its pins and the lower macro of its column. The pointer
macros stand in the centre under the north edge, between the two columns,
where the array writes them and the backtrace reads them. The script finds
each macro by instance name and fixes it. ``scripts/check_floorplan.py`` holds
every placed layout to the places, orientations, channels and keep-outs of
this section.

===================  =============  ======  =====================  =========
macro                stack          orient  lower left, um         top, um
===================  =============  ======  =====================  =========
``u_left_even``      west, lower    R0      (50.14, 391.56)        808.10
``u_left_odd``       west, upper    MX      (50.14, 881.46)        1298.00
``u_right_even``     east, lower    MY      (1988.58, 391.56)      808.10
``u_right_odd``      east, upper    R180    (1988.58, 881.46)      1298.00
``u_pointer_low``    centre, lower  R0      (1019.36, 750.36)      1166.90
``u_pointer_high``   centre, upper  MX      (1019.36, 1240.26)     1656.80
===================  =============  ======  =====================  =========

Coordinates are from the die origin. The macro is 683.10 x 416.54 um, and in
R0 its pins lie on these edges:

=====  ===========================================================  =====
edge   pins                                                         layer
=====  ===========================================================  =====
south  port 0 data in and out, write mask, ``addr0[1:0]``,          met4
       ``addr1[8:7]``
west   ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``                  met3
north  port 1 data out, ``clk1``, ``addr1[1:0]``                    met4
east   ``csb1``, ``addr1[6:2]``                                     met3
=====  ===========================================================  =====

The lower macro of each stack is in R0 (MY in the east column) and the upper
one is mirrored about the x axis (MX, R180 in the east column). The read data
of port 1 of both macros then faces the channel between them, the address and
enable of port 1 face the centre of the core, and port 0 faces the bucketer
under the lower macro or the outer space above the upper one. The east column
is the west column mirrored, so its port 1 pins face west. In the pointer
stack, port 1 carries the backtrace's reads into the channel, port 0 of
``u_pointer_low`` faces the array below it, and the array's writes to
``u_pointer_high`` reach its north edge around the stack.

The script's other figures follow from the grids, the pin sides and the nets
that must pass, except the two that the table marks as chosen:

======================  ============  ============================================
figure                  value         reason
======================  ============  ============================================
core inset              22 sites,     Room for the pins outside the rows (see
                        4 rows        `Size and outline`_). Whole sites keep the
                                      rows on the site grid of the die origin, to
                                      which the macros are snapped in x.
routing grid            6.9 um        The global router's grid from the die
                                      origin, 15 met2 pitches of 0.46 um.
top-edge offset         0.8 um        Every macro's top edge lies 0.8 um above a
                                      line of that grid, an offset at which these
                                      SRAMs routed without overflow where other
                                      offsets overflowed. It was chosen by trial,
                                      not derived.
column bottom           about 380 um  A column is 906.44 um tall with its
                                      channel, so centred in the 1689.12 um core
                                      it would start at 391.3 um. About 380 um
                                      keeps it near mid-height, with the channel
                                      facing the logic, and leaves a 380 um strip
                                      under each column for its bucketer between
                                      port 0 and the stream pins. Snapped to the
                                      grid it is 380.68 um. It was chosen, not
                                      derived, and the check accepts one grid
                                      step either way.
edge space              40 um         Room outside the pins that face an edge. At
                                      the west and east edges these are the ten
                                      port 0 control pins of each bucket macro, 20
                                      nets a column against 87 met2 tracks in the
                                      gap. Above the pointer stack they are the 38
                                      write pins of ``u_pointer_high`` against 127
                                      met1 and 63 met3 tracks. Beside a 10 um halo
                                      the gap keeps 30 um rows, wide enough for
                                      taps. It measures 40.02 um at the sides
                                      after snapping to sites and 43.20 um at the
                                      north edge, where the stack's top is snapped
                                      down to the grid.
channel                 73.36 um      71 x 6.9 - 416.54, so that the upper
                                      macro's top keeps the 0.8 um offset, and the
                                      nearest such gap to 70 um. It carries the 70
                                      port 1 nets of its two macros (64 data bits,
                                      two clocks, four address bits) out to the
                                      side. Between the halos it holds 22 rows for
                                      their read buffers, and across it run 215
                                      met1 and 107 met3 tracks, 118 and 96 after
                                      the global router's adjustments (0.45 and
                                      0.1).
side halo               10 um         Rows end 10 um from the west and east
                                      edges, where the control pins come out on
                                      met3 and turn to met2, so about 21 met2
                                      tracks stay free of cells there.
top and bottom halo     2 rows        Rows end at least 5.44 um from the north
                                      and south edges, where the data pins come
                                      down from met4. Since the edges follow the
                                      routing grid and not the rows, the nearest
                                      rows end 5.6 to 8.1 um away.
soft blockage           channel       Each channel is kept free of logic, so that
                                      only the read buffers and clock buffers that
                                      repair and the tree builder add land there.
                                      The placer fills an open channel, and global
                                      routing then overflows at its mouth. The
                                      script finds the channels as gaps under
                                      100 um between macros of one stack.
tap distance, row min   14 um, 14 um  Taps at most 14 um apart in every row.
                                      Row pieces shorter than 14 um beside a
                                      macro are dropped, since they could not
                                      hold a tap.
======================  ============  ============================================

In R06 the channels hold 134 (west), 124 (east) and 84 (centre) cells, nearly
all inverters and buffers of the read paths and the clock tree.

Pins
----

``flow/pins.py`` places the ports from ``flow/pin_order.csv``, which lists
them group by group in the front-end's order from west to east. Each group is
centred at a fraction of the die width, its pins 4.6 um apart (ten met2
tracks) on the met2 track grid, each pin 0.14 x 0.49 um at the die edge.
Pins are on met2, the lowest vertical layer, so that a wire leaves each pin
straight into the core. A
group that would overlap its western neighbour moves east, and the script
stops if an edge overflows or if a pin comes within 20 um of a corner. In
R06 no group moved.

=====  =================  =====  ======  ===================  ==============================
edge   group              pins   centre  x, um                beside
=====  =================  =====  ======  ===================  ==============================
south  ``left_stream``    36     0.14    300.6 to 461.6       middle of the west column
south  ``core_clock``     2      0.33    895.9 to 900.5       gap between the west column
                                                              and the pointer stack
south  ``match_stream``   52     0.50    1243.6 to 1478.2     centre line, under the
                                                              backtrace's planned place
south  ``right_stream``   36     0.86    2260.3 to 2421.3     middle of the east column
north  ``scan_west``      8      0.30    800.4 to 832.6       west of the pointer stack
north  ``ring``           9      0.34    907.0 to 943.8       west of the pointer stack
north  ``scan_east``      10     0.68    1830.1 to 1871.5     east of the pointer stack
=====  =================  =====  ======  ===================  ==============================

The stream groups' centres, 0.14 and 0.86, are the column centres (391.7 and
2330.1 um) as rounded fractions of the 2721.82 um die width. ``scan_west``
holds chains 0 to 3, ``ring`` holds the seven ring ports and chain 8, and
``scan_east`` holds ``scan_en``, ``test_mode`` and chains 4 to 7, with each
chain's input beside its output. The north groups stay clear of the pointer stack (1019.36
to 1702.46 um), so their wires do not cross the write wiring of
``u_pointer_high`` in the space above it. The 126 south pins take 561 um of
the south edge.

Placement
---------

Global placement is timing driven at a target density of 0.6, chosen over 0.5
and 0.7 in R02, and the design is repaired after it. No region, fence or
group constrains the units, so the only guidance is the fixed macros with
their halos and channel blockages, and the pins. The placer did not follow
the planned west-to-east strip. It gathered the gate, the array and the
backtrace, 86% of the standard-cell area, between the pointer stack and the
east column and south of the stack, and left the space between the west
column and the pointer stack nearly empty, as the layout picture at the top
of the Cringle-SM README shows.

====================  ======  =======  ==========  ============  ============
unit                  cells   um2      centre, um  90% in x, um  90% in y, um
====================  ======  =======  ==========  ============  ============
``u_array``           21,369  182,937  1673, 868   1257 to 1936  466 to 1399
``u_gate``            16,140  160,257  1638, 326   1160 to 1932  110 to 513
``u_backtrace``       5,398   57,847   1166, 424   995 to 1342   34 to 728
``u_right_bucketer``  1,247   13,669   1802, 432   1082 to 2401  303 to 722
``u_left_bucketer``   1,110   12,022   754, 438    201 to 1057   341 to 673
clock tree            542     10,250   1497, 536   920 to 1963   107 to 1201
``u_ring``            480     6,477    1293, 352   945 to 1370   233 to 752
``u_right_odd``       592     5,570    2268, 866   1910 to 2692  371 to 1359
``u_right_even``      506     5,019    2248, 575   1924 to 2688  360 to 828
``u_left_odd``        352     3,141    523, 934    31 to 917     660 to 1334
``u_left_even``       320     3,095    574, 633    34 to 921     377 to 834
``u_pointer_low``     262     2,512    1218, 925   979 to 1720   730 to 1195
``u_pointer_high``    231     2,083    1170, 1252  990 to 1746   953 to 1669
``u_core_reset``      22      295      1310, 828   900 to 1835   216 to 1699
``u_sequencer``       24      268      1105, 380   1090 to 1119  360 to 393
``u_ring_reset``      12      166      1054, 783   912 to 1180   638 to 1171
====================  ======  =======  ==========  ============  ============

The figures are for R07, from its final DEF, as
``scripts/report_unit_placement.tcl`` reports them (``make unit-placement``). Macros, taps, fillers,
decaps and antenna diodes are left out. After synthesis only the registers,
clock gates and macros keep their unit's name, so every other cell takes the
unit of most of its neighbours on signal nets of up to 64 pins, pass by pass
outward from the registers. The 542 cells that no signal net reaches, which
the script lists as ``no unit``, are the 530 clock-tree buffers and the 12
SRAM clock delays. The 90% range is the 5th to the 95th percentile of the cell
centres. To repeat it on a layout, run the script with
``TECH_DIR=build/tech``, ``LAYOUT_ODB`` set to the database (or ``LAYOUT_DEF``
to its DEF, for a tool that cannot read the database's schema) and
``UNIT_PLACEMENT_REPORT`` set to the output file.

This placement is accepted because R07 signs off with +1.775 ns of setup
slack, every stage met its margin, global routing ends without overflow and
the static drop is 0.25% (an estimate). It costs long wires in two places,
both covered. The left-image reads leave the west channel at x = 733 um and
reach the gate beyond x = 1163 um through registered transport stages, and the
ring sits 1360 um south of its pins, which have 45 ns of the ``ring_clk``
period. R04 decided to add no placement guidance while timing met with room to
spare. Should a change use up that room, the planned strip between the columns
is the guidance to add first.

Power grid
----------

``flow/power_grid.tcl`` builds one grid for ``VPWR`` and ``VGND``, which also
join the SRAMs' ``vccd1`` and ``vssd1``:

=====  ===================  =======  ===============  ================================
layer  shapes               width    pitch per net    extent
=====  ===================  =======  ===============  ================================
met1   rails on the rows    0.48 um  2 rows, 5.44 um  every row
met4   vertical straps      1.6 um   27.14 um         over the rows, cut at the macros
met5   horizontal straps    1.6 um   27.2 um          the whole core, across the macros
=====  ===================  =======  ===============  ================================

Vias join met1 to met4 and met4 to met5 at every crossing, and met5 to each
SRAM's met4 supply ring, so the SRAMs draw straight from the met5 straps. The
rails are as wide as the cells' own rails, and 1.6 um is the least width of
met5 in the kit's technology LEF. The met5 pitch is ten rows and eight met5
tracks, the met4 pitch 59 sites, the site multiple nearest to it. ``VPWR``
and ``VGND`` alternate half a pitch apart on both layers.

The drop follows from the workload's power and the sheet resistances of the
kit's technology LEF (``sky130_fd_sc_hd__nom.tlef``, ``RESISTANCE RPERSQ``),
which gives 0.0285 ohm per square for met5, 0.047 for met4 and 0.125 for
met1:

==================================================  ===================
quantity                                            value
==================================================  ===================
power of the workload, R07, estimate                82.8 mW
of which standard cells                             39.8 mW
of which SRAMs from their typical view              6 x 4.18 mW
of which 3 mW per SRAM, added by the analysis       6 x 3 mW
current of each rail at 1.80 V                      46.0 mA
met5 straps of each net                             62
current of one strap                                0.742 mA
resistance of one strap, 0.0285 x 2701.58 / 1.6     48.1 ohm
drop, load spread along the strap (I R / 8)         4.46 mV, 0.25%
drop, whole load at the strap's middle (I R / 4)    8.92 mV, 0.50%
met4 between met5 straps, 7.6 uA on 0.80 ohm        0.8 uV
met1 rail between met4 straps, 0.76 uA on 7.1 ohm   0.7 uV
limit, 3% of 1.80 V                                 54 mV
analysed in R07, estimate, ``VPWR`` and ``VGND``    4.55 mV (0.25%),
                                                    4.35 mV (0.24%)
==================================================  ===================

Both ends of every strap are fed, so the even load gives I R / 8 at the
middle. The met5 straps carry nearly the whole drop, and the even-load figure
comes within 2% of the analysed one. The worst point of R07 lies at
(1492, 367) um, in the gathered logic near the middle of the straps. The grid
meets the limit twelve times over, or six times with the whole load at
mid-strap, so the drop alone would allow met5 straps several times farther
apart. At 27.2 um each SRAM ring is crossed by 15 straps of each net, and the
straps take 12% of met5 over the block. The power is an estimate because the
SRAMs have only a typical view. Note that the analysis counts each SRAM at its
typical view's power plus the 3 mW of the specification, 7.18 mW in all.

The met5 straps are the block's supply pins. The 62 ``VPWR`` straps lie at
y = 38.08 um and every 27.2 um up to 1697.28 um, the ``VGND`` straps 13.6 um
below each (24.48 to 1683.68 um), all from x = 10.12 to 2711.70 um. The chip
connects at the strap ends on the east and west edges, and the sign-off's drop
analysis feeds every strap 1 um inside both ends (x = 11.12 and 2710.70 um),
124 points a net, listed under ``[power]`` in the sign-off configuration.
``scripts/power_sources.py`` writes that list from the final DEF. Run it again
whenever the grid moves.

Clock trees
-----------

Each clock has one tree from its pin, ``core_clk`` from the south edge at
x = 895.9 um and ``ring_clk`` from the north edge at x = 907.0 um. The tree
builder of ``flow/clock_tree.tcl`` uses the kit's ``clkbuf_2``, ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` (``build/tech/clock_tree_buffers.txt``, weakest
first) with ``clkbuf_16`` at each root, a skew target of 0.2 ns, a slew target
of 0.15 ns at the slow corner and no more than 600 um between buffers. The
SRAM clock pins are sinks of the ``core_clk`` tree like the registers.

Five ``sky130_fd_sc_hd__sdlclkp_4`` gates behind ``clock_gate`` each drive a
subtree:

===================================  ==========  ===============
gate                                 clock       register pins
===================================  ==========  ===============
``u_array.u_clock_gate``             core_clk    2831
``u_backtrace.u_clock_gate``         core_clk    1120
``u_gate.u_configuration_gate``      core_clk    40
``u_ring.u_pending_gate``            core_clk    40
``u_ring.u_held_gate``               ring_clk    40
===================================  ==========  ===============

The rest of ``core_clk`` reaches 3191 register pins and the 12 SRAM clock
pins, the rest of ``ring_clk`` 63 register pins.

The builder taps every sink at the full depth of its tree, clock gates
included, and then delays the shallower branches to match the deepest. With
one copy of each gate, the ``core_clk`` tree of R06 reached the array's gate
after 2.3 ns at ss, through the root buffer beside the pin and seven levels
of the tree, and the gated branch below it took 2.2 ns more. Every ungated
register then waited behind a chain of up to eight single-fanout buffers,
about 1.7 ns, so that the whole tree arrived at 4.47 to 4.67 ns. The builder
is therefore allowed to copy clock gates (the layout tool's option in
``tools/layout_hooks.tcl``). It then splits each of the three 40-register
gates into two and taps the two large gates higher in the tree. On the same
placement, the array's gate is reached after 1.57 ns at ss instead of 2.11 ns
and the backtrace's after 1.81 ns instead of 2.75 ns, and the tree as built
arrives at 3.29 to 3.47 ns instead of 4.09 to 4.24 ns. A copy is the same
cell with the same enable and test enable as the RTL's gate, and the
sign-off's netlist proof covers the copies.

The targets come from these figures:

- The skew target is the placement margin less the clock-tree margin,
  0.6 - 0.4 ns. Placement times an ideal clock, so the tree may take up to
  0.2 ns from a path before the clock-tree stage's own margin applies.
- The sign-off allows at most 150 ps of clock slew and checks it at the
  typical corner too, while the builder sees only the slow corner. Built to
  0.2 ns there, 72 leaves of the gated array clock reached 152 ps at the
  typical corner once routed. At 0.15 ns the worst is 114 ps (R07).
- The ring sits in the south of the core, about 1360 um from its clock pin,
  and a buffer every 600 um keeps that branch within the slew bound once it
  is routed.

The SRAMs need one more rule. Their model drives read data unknown 1 ns after
the rising edge at the macro's clock pin, and their view has only the
falling-edge arc, so a macro clocked ahead of its capture registers could lose
the data at the capture edge with no timing report showing it. Every SRAM
clock pin must therefore arrive no earlier than the latest capture register of
its wrapper, at both corners. The flow aims at 0.1 ns later, so that routing
cannot turn the lag into a lead. After the tree is built, and again on the
global routes, ``delay_sram_clocks`` puts one clock cell beside each pin that
lags by less and lengthens it step by step (``clkbuf_2``, then
``clkdlybuf4s15_2``, ``s18``, ``s25`` and ``s50``). The double-drive delay
cells keep the SRAM clock pins within the 0.15 ns that every SRAM input is
held to (see `Timing`_); the single-drive ones of R06 gave up to 0.22 ns.
In R07 every one of the 12 pins has one, eight ``clkdlybuf4s15_2`` and four
``clkdlybuf4s25_2``, and the worst pin lags by 0.096 ns at the fast corner.
``scripts/check_sram_clock_order.py`` holds every layout to
the rule.

Insertion delay and skew over the register clock pins, SRAM pins left out,
with late arrivals at ss, 1.60 V, 100 C and early ones at ff, -40 C, 1.95 V,
derates included, as the final stage reports them:

========  ======  ====  ===================  ========
clock     corner  pins  insertion delay, ns  skew, ns
========  ======  ====  ===================  ========
core_clk  slow    7222  3.489 to 3.675       0.186
core_clk  fast    7222  1.160 to 1.223       0.064
ring_clk  slow    103   2.417 to 2.437       0.020
ring_clk  fast    103   0.796 to 0.825       0.029
========  ======  ====  ===================  ========

These figures are those of R07, routed and extracted, as the final
stage writes them to ``build/flow/reports/final_clocks.rpt``; R06's were
4.467 to 4.670 ns (skew 0.204 ns) for ``core_clk`` at ss and 2.663 to
2.683 ns for ``ring_clk``. The targets above apply to the tree as built,
before routing. The sign-off's clocks check measures skew and latency in its
own way, over the registers at the ports, so its figures in the runs record
differ from these. The integration notes give the nominal insertion delay at
each of the three corners.

Release 2.1's ``core_clk`` tree is built at 11.111 ns with twelve more gates,
one on each SRAM port, and nine group gates; the SRAM gates stand beside their
macro clock pins and are tapped like the registers, ahead of the delay cells
that give each SRAM clock its lag. Release 2.0's insertion, 4.30 to 4.58 ns
at ss against 3.53 to 3.64 ns in release 1.0, came from the array's gated
branch (six levels instead of four, leaves with 11.3 registers on average
instead of 24.2), which every other register then waited for. The builder
counts its own routing reserve into the 0.2 ns skew target, so it builds
deep trees with half-filled leaves, and its depth jumps by a level or two on
small changes of placement, wire values and period. With
``CLOCK_TREE_CHOICE`` the tree stage builds and takes back trial trees, with
600 to 1000 um between buffers and skew targets of 0.2 and 0.25 ns, and keeps
the one whose last ``core_clk`` register arrives earliest at ss, within its
skew target and the slew target and with no more buffers than the first. In
R20 it chose 800 um and 0.25 ns (660 tree buffers, last register at 3.99 ns
as built). Routed and extracted, from ``build/flow_2_1/reports/final_clocks.rpt``:

========  ======  ===================  ========  ===================  ========
clock     corner  release 2.0, ns      skew, ns  release 2.1, ns      skew, ns
========  ======  ===================  ========  ===================  ========
core_clk  slow    4.302 to 4.580       0.278     3.748 to 4.101       0.352
core_clk  fast    1.417 to 1.514       0.097     1.239 to 1.344       0.105
ring_clk  slow    see R16              -         1.979 to 2.051       0.072
ring_clk  fast    see R16              -         0.664 to 0.681       0.017
========  ======  ===================  ========  ===================  ========

Routing widens release 2.1's skew at ss to 0.35 ns, over the 0.2 ns that the
targets allow the tree as built; the sign-off's setup and hold pass with it
(R21), and the stage margins hold.

Stage margins
-------------

Each stage from synthesis to detailed routing times the design against the
period less its margin (``tech/stage_margins.csv``), and the sign-off against
the period itself. Each margin is the next stage's margin plus what the step
between the two is expected to cost. The table gives the margins and what
R06 (commit ``5f7fbbf``) recorded at each stage, setup at the slow corner:

==============  ======  ==========  =============  ===============  ==========
stage           margin  period, ns  worst slack    slack at         change
                ns                  at period, ns  13.333 ns
==============  ======  ==========  =============  ===============  ==========
synthesis       1.0     12.333      +0.060         1.060
placement       0.6     12.733      +0.559         1.159            +0.10
clock_tree      0.4     12.933      +1.540         1.940            +0.78
global_route    0.25    13.083      +0.938         1.188            -0.75
detailed_route  0.1     13.233      +0.755         0.855            -0.33
signoff         0.0     13.333      +1.225         1.225            +0.37
==============  ======  ==========  =============  ===============  ==========

Synthesis reports its own estimate of the layout, placement the worst path
class after detailed placement, and the last row is the sign-off command's
figure. The margins come about as follows:

- Detailed routing keeps 0.1 ns for the difference between the flow's
  extraction and the sign-off's. In R06 the sign-off found 0.37 ns more than
  the flow's extraction of the same layout.
- Global routing adds 0.15 ns for detailed routing's detours and the
  extracted parasitics. The fitted estimate is pessimistic by 0.16 ns on
  average over the 200 worst endpoints and at most 0.365 ns off (R05). In R06
  the step lost 0.33 ns, inside that spread but more than the 0.15 ns.
- The clock-tree stage adds 0.15 ns for global routing's detours and coupling
  against placement's wire estimates. In R06 this step lost 0.75 ns, five
  times its share. The clock-tree stage had gained 0.78 ns by repairing setup
  on those same estimates, so its slack is the least reliable figure of the
  flow, and a change is best judged at global routing.
- Placement adds 0.2 ns, the skew that the tree may bring, because it times
  an ideal clock.
- Synthesis adds 0.4 ns, about 0.2 ns for the scan multiplexer that it does
  not see and 0.2 ns for its estimates of wires and port buffers. R01 and R02
  show what the figure stands for. At ``B = 31`` the synthesis estimate met
  its period by 0.03 ns and the first placement missed its own by 1.545 ns,
  until placement became timing driven (+0.661 ns at ``B = 27``). A 3.0 ns
  synthesis margin cost 3,000 cells at ``B = 27`` and was not taken.

In R06 every stage met its own margin (``scripts/check_stage_margins.py``,
0 misses). Hold is repaired at the clock-tree and global-route stages with
0.05 ns beyond the 50 ps uncertainty, and stays between +0.055 and +0.089 ns
at the fast corner from the clock tree on. Only the margins' sum is borne out
by these figures. From synthesis to sign-off the slack at the full period went
from 1.06 to 1.23 ns, while single steps swung by up to 0.78 ns either way.

Release 2.0 has its own table, ``tech/stage_margins_2_0.csv``, chosen for
11.111 ns from what each step cost in its first layouts (R15). Layout B of
R15 ran with release 1.x's margins, and the step costs at the full period
were 0.39 ns from the synthesis estimate to placement, 0.26 ns from
placement to the tree, 0.16 to 0.26 ns from global to detailed routing,
and a gain of about 0.17 ns from the flow's final timing to the sign-off
command. Global routing's margin rose to 0.35 ns to cover its step; the
other margins already covered theirs. The figures of the signed-off layout
(R16), setup at the slow corner:

==============  ======  ==========  =============  ===============
stage           margin  period, ns  worst slack    slack at
                ns                  at period, ns  11.111 ns
==============  ======  ==========  =============  ===============
synthesis       1.0     10.111      +0.013         1.013
placement       0.6     10.511      +0.122         0.722
clock_tree      0.4     10.711      +0.073         0.473
global_route    0.35    10.761      +0.149         0.499
detailed_route  0.1     11.011      +0.252         0.352
signoff         0.0     11.111      +0.444         0.444
==============  ======  ==========  =============  ===============

Wire RC
~~~~~~~

The wire estimates before extraction come from ``tech/rc_fitted.csv``, which
``tech/fit_rc.py`` fits to one routed layout (``make rc-fit``):

1. The routed layout is extracted with the kit's OpenRCX rules, maximum for
   the slow corner and minimum for the fast, by net and layer.
2. Each layer's capacitance per um is its extracted wire capacitance over the
   length that the global-route estimate of the same run counts on it, both
   summed over every net. The estimate's total on each layer then equals
   extraction on that layout. Global routing puts about 37% more wire on met3
   and 8% less on met4 than detailed routing draws, so those values differ
   from the capacitance per routed um.
3. Resistance per um is the extracted wire resistance over the routed length,
   and each via's resistance the extracted total over the via count.
4. The fit stops if the layer table and the SPEF differ by more than 0.1%, if
   more than 0.5% of the capacitance lies off the wire paths, or if the
   estimate lacks more than 1% of the extracted nets.

The set-up gives every corner the slow values, because a fast corner with
values of its own makes the global-route estimate fall back to gcell centres,
0.7 ns more pessimistic at the worst endpoint. met5 keeps the kit's value,
since it carries only the supplies.

=======================  ==========  ==========  ============  ============  ============
layer                    ohm per um  fF per um   kit values    fitted, R06   fitted, R07
=======================  ==========  ==========  ============  ============  ============
met1                     1.745       0.1743      +1.6%         -2.3%         -2.1%
met2                     1.709       0.1364      +11.6%        +2.1%         +3.6%
met3                     0.238       0.1510      +32.6%        +3.7%         +3.4%
met4                     0.234       0.2103      -17.3%        -1.2%         -7.5%
worst of 200 endpoints                           0.414 ns      0.365 ns      0.338 ns
=======================  ==========  ==========  ============  ============  ============

The last three columns are the global-route estimate's error against
extraction, for each layer's capacitance and for the slack of the 200 worst
endpoints. The kit values were measured on the layout that the fit was made
from, the fitted values on the layouts of R06 and R07, which the fit never
saw (R05). The limits are 10% a layer and 0.4 ns. In R07 global routing
holds back less of met1 and met2, so fewer short nets go to met4 and its
estimate now reads 7.5% low; the table was not refitted, since every layer
stays within the limit. The endpoints keep about 0.15 ns of pessimism from
short nets, which the estimate counts longer than they are routed (R07), so
the endpoint figure has 0.062 ns to spare. A layout that departs further
from the fitting one may need a refit.

Release 2.0's layout departs from the fitting one in its logic, placement
and clock tree, and on its first layout the estimate read met4 10.9% under
extraction. Its own table, ``tech/rc_fitted_2_0.csv``, was fitted the same
way on that layout (met4 0.2361 fF per um, the other layers within 5% of
release 1.0's fit), and release 2.0's flow reads it through
``build/tech/rc_2_0.tcl`` while release 1.x keeps release 1.0's table. On
the signed-off layout every layer is within 3.0% and the 200 worst
endpoints within 0.319 ns (R15). Synthesis keeps release 1.0's values for
every release, since its margin covers its wire estimate.

Engineering change
------------------

Releases after 1.0 are made on the routed layout of the release before them,
which chip integration holds in place, and not by a new layout run. Each
release is kept buildable:

=======  ==========================================  ==========================================
release  sources                                     layout
=======  ==========================================  ==========================================
1.0      ``rtl/``, ``tb/``, ``model/``, ``tests/``   the flow from synthesis (``make final``)
1.1      1.0's with ``eco/release_1_1.patch``,       ``flow/eco_1_1`` on 1.0's final database
         in ``build/src_1_1``                        (``make eco-1.1``)
1.2      1.1's with ``eco/release_1_2.patch``,       ``flow/eco_1_2`` on 1.1's final database
         in ``build/src_1_2``                        (``make eco-1.2``)
=======  ==========================================  ==========================================

make copies release 1.0's sources and applies the patches (``make sources``),
synthesizes each copy with the flow's own synthesis, and runs each change on
the final database of the release before it. The starts are checked by
digest: ``make start-check`` compares release 1.0's netlist, final netlist and
final DEF with ``runs/release_1_0.sha256``, and ``make start-check-1.1`` release
1.1's with ``runs/release_1_1.sha256``. Each release has its own sign-off
configuration under the same limits (``signoff/cringle_sm.toml``,
``cringle_sm_1_1.toml``, ``cringle_sm_1_2.toml``), and ``make signoff
RELEASE=1.0``, ``1.1`` or ``1.2`` builds and signs one off.

Release 1.1 changes reset values, so it needs new logic. It runs in four
stages, each saved as a database under ``build/eco_1_1``:

1. ``scripts/eco_changes.py`` compares release 1.0's final netlist, as the
   layout holds it (scan cells, clock tree, repair buffers and copied clock
   gates), with release 1.1's RTL synthesized by the flow's own synthesis.
   It simulates both on the same 4,096 random states of every register,
   port and macro output, with ``scan_en`` and ``test_mode`` low, and
   compares each register's next state, clear, preset and clock source
   (through the clock gates' enables), every macro input and every output
   port but the scan outputs. Each register that differs gets the new
   netlist's cone, cut wherever nets of the layout already carry the same
   function, and a pin whose function the old register already had keeps
   its net.
2. ``flow/eco_1_1/patch.tcl`` copies the cones into release 1.0's final
   database, connecting each input to the net of that function whose driver
   lies nearest the register. It rewires the changed registers, replaces a
   register whose reset changes from clear to set (or back) by the scan cell
   of the other kind at the same drive with its clock and scan connections,
   and removes the gates left without loads. New cells take the place of the
   removed cells or of the filler and decoupling cells nearest their
   register, with every other cell locked through legalization.
3. ``flow/eco_1_1/spares.tcl`` lays the spare cells down (Spare cells).
4. ``flow/eco_1_1/route.tcl`` takes the wires off every net whose pins changed
   or moved, routes them again over the global routes of the rest, repairs
   antennas and fills the rows that the new cells left. ``flow/final.tcl``
   then writes the final database, DEF, netlist, SPEF and GDS as for release
   1.0.

Release 1.2 changes the metal layers alone (Metal-only change).

Metal-only change
-----------------

Release 1.2 gives every synchronizer a third stage from release 1.1's spare
flip-flops. No cell is added, moved, resized or removed, and fill and decap
stay, so the change needs new masks only for the layers that its wires use.
It runs in three stages under ``build/eco_1_2``:

1. ``scripts/spare_assign.py`` reads release 1.1's final DEF and assigns a
   spare to each of the eight stages. It takes an sdfrtp_1 within its reach of
   the old last stage, chosen for the least total distance over all eight.
   Where none is free it takes a cluster's sdfstp_1 between the cluster's two
   inverters: the flip-flop stores the inverted value and resets to 1, which
   reads as 0 behind the second inverter. Failing that, a farther sdfrtp_1
   behind a spare buf_2. The new stage's clock comes from the nearest leaf net
   of the old stage's clock, its reset and scan enable from the nearest nets
   of the old stage's reset and ``scan_en`` trees, each net with no wire on
   met4 or above, driven at drive 2 or more and taking at most two new pins.
   Where no reset net qualifies, a spare buf_2 beside the old stage's own
   reset net drives the new stage's reset. The report lists each spare, its
   cluster and its distance to what it serves (``make spare-assignment``).
2. ``flow/eco_1_2/connect.tcl`` takes the assigned spares' pins off their
   cluster's tie cell, connects data and scan input to the old last stage's
   output (through the first inverter for an sdfstp_1), clock, reset and
   ``scan_enable`` to the assigned nets, and moves every load of the old
   last stage to the new stage's output. The new stage so follows the old
   last stage in its scan chain. It records the arrival and hold slack of
   every sink of the clock leaf nets that gain a pin, on release 1.1's own
   extraction.
3. ``flow/eco_1_2/route.tcl`` takes the wires off the nets whose pins changed
   and routes only those, on met1 to met3. Every other net is held by
   ``set_dont_touch`` and its wires are marked fixed for the router, so that
   none is moved to make way. Antennas are cured by metal bridges alone,
   since a diode is a base-layer cell. The stage then extracts, times both
   corners and records the clock sinks again; ``make clock-sink-shift``
   reports each sink's arrival shift and fails on a hold miss at ff.

``make masks`` compares each cell's shapes and the top cell's instances layer
by layer between release 1.1's and release 1.2's GDS and lists the layers that
differ, which are the masks that the change needs; it fails if a cell or an
instance other than a via differs. ``make spare-reach-left`` measures, as in
Spare cells, the logic cells that lost a spare kind within reach once the
change took its spares, as a figure.

Spare cells
-----------

Release 1.1 lays spare cells in clusters, so that the next change of function
can be made in the metal layers alone. Such a change connects the net that
feeds the new logic to a spare of a nearby cluster and routes the spare's
output back to the sink, so a spare serves only within the distance at which
both wires keep the slew and timing that the block must keep. That distance
is the spare's reach. ``scripts/spare_reach.py`` derives it from the kit's ss
Liberty, the fitted wire values (Wire RC) and release 1.0's sign-off figures.

A change at distance ``d`` is modelled as two Manhattan wires of ``d`` um,
from the feeding net to the spare's input and from the spare's output to the
sink. The feeding net is driven by a nand2_1, and the sink is one nand2_1
input (2.42 fF). A change routes vertically on met2 and horizontally on met3,
since met1 holds the rails and pin access and met4 the straps, so the wire is
taken half on each at the slow fitted values (0.974 ohm and 0.1437 fF per um)
with a via stack of 17.2 ohm at each end. A spare is within reach while both
transitions stay within ``S`` and the delay that the detour adds stays within
``D``:

=====  =======  ===================================================================
bound  value    reason
=====  =======  ===================================================================
S      0.45 ns  the constraints' 0.5 ns limit less the 10% that the layout's repair
                keeps below it
D      0.80 ns  half of release 1.0's 1.775 ns worst setup slack at ss less the
                0.1 ns detailed-route margin, so that two spares in series on the
                worst path still meet setup
=====  =======  ===================================================================

The transition bound is reached first for every cell:

==============  ========  ========  =============  ==========  ============
cell            area um2  input fF  reach um       bound       delay ns
==============  ========  ========  =============  ==========  ============
inv_2           3.75      4.61      133            feeding     0.544
nand2_2         6.26      4.62      133            feeding     0.560
nor2_2          6.26      4.68      133            feeding     0.665
a21oi_2         8.76      5.05      126            spare       0.658
o21ai_2         8.76      5.05      125            spare       0.647
mux2_2          11.26     3.26      143            feeding     0.548
xor2_1          8.76      4.56      63 (134)       spare       0.401
buf_2           5.00      1.75      153            feeding     0.546
sdfrtp_1        31.28     4.12      137            feeding     0.300
sdfstp_1        33.78     3.81      139            feeding     0.299
==============  ========  ========  =============  ==========  ============

"Feeding" means that the nand2_1 reaches ``S`` on the extra wire, "spare"
that the spare does on the wire back. The drive 1 versions of nor2, a21oi and
o21ai reach only 63 to 80 um, so the cluster's gates are at drive 2. xor2_2
has a 9.39 fF input, so the cluster's xor2 is at drive 1 and drives a far
sink through the cluster's buffer (134 um). The flip-flops reach no farther
at drive 2. A cluster holds 2 inv_2, 2 nand2_2, 2 nor2_2 and one each of
a21oi_2, o21ai_2, mux2_2, xor2_1, buf_2, sdfrtp_1 and sdfstp_1, 13 cells and
140.13 um2, with one conb_1 whose low output ties every input.

The weakest reach of the mix, 125 um for o21ai_2, bounds the pitch of a square
grid at 120 um, since no point of a square lies farther than the pitch from
its node. The layout puts one cluster in every square of the grid that holds
logic cells, at the centre of those cells, so the squares over the SRAMs and
the empty corners get none and a square that an SRAM covers in part has its
cluster beside its logic. This covers the logic of every unit, the register
ring and the port registers. At 120 um, 10 cells of the array lay up to 5%
beyond the flip-flops' reach, because in the dense array a cluster's cells
are placed farther from its centre. The layout therefore uses 110 um.
``make spare-coverage`` measures, for every logic cell of the final layout,
the distance to the nearest spare of each kind against that kind's reach,
and fails if any lies beyond.

Each cluster takes the place of decoupling cells (and fill where no decap
lies) in the free rows nearest its centre, and every other cell stays locked.
The spares are marked so that no repair touches them. Their inputs are tied
low, their outputs are open, and the spare flip-flops have their clock held
low and their reset or set held active, so that they never switch and their
state is known. A change that uses a flip-flop connects its clock to a leaf
net of the clock branch that its function needs, gated or not, and its reset
to a reset net, since only the change knows which branch the new register
belongs to. A trial layout with the spare flip-flops on the nearest ungated
leaf nets moved core_clk's latest arrival at ss from 3.68 to 5.24 ns and broke
hold at the ports, whose budgets follow the mean arrival.
``build/eco_1_1/reports/spares_clusters.csv`` gives for each cluster the
nearest ungated leaf net and the nearest reset net.

The reach holds for a feeding net that carries only its sink and is driven by
a nand2_1 or stronger. A weaker driver or a net that already carries a long
wire reaches less, and every SRAM input is held to 0.15 ns (Timing), which no
spare meets at its reach. Every change is timed and signed off on its own
extracted layout.

Release 2.0 lays the same mix on the same 110 um grid in its own flow, ahead
of detailed placement, so that a 2.x change can be made in the metal layers
alone. ``flow/spares.tcl`` counts the logic of each square from the global
placement (cells that global placement leaves over a macro at that macro's
nearest edge, the channels' read buffers in their squares as release 1.1 had
them, and one buffer beside each signal port, which the clock-tree stage
adds), lays one cluster at the centre of each square's cells on free sites
clear of the macros, their halos and the taps, and then adds a cluster at the
centre of any group of cells that lies beyond 90% of a kind's reach, to
allow for detailed placement. The spares are fixed, so that detailed
placement moves the logic around them, tied low and marked so that no repair
touches them; their clock pins sit on the tie net, so the tree builder sees
no spare sink. The stage checks every spare's sites and ties and stops on a
fault. The repair and clock buffers that later stages add can land beyond
reach, so ``make spare-coverage-2.0`` gives the cells beyond reach on the
final layout as a figure and names them.

Release 2.0
-----------

Release 2.0 is the 90 MHz grade of the block: release 1.2's function, ports
and abstract in a new layout, signed off at ``core_clk`` 11.111 ns as the
level ``cringle_sm_90``. It serves a camera pair at 2048 x 1536 and 144
frames/s, which leaves 407 cycles a row at 90 MHz. Release 1.2 stays the
75 MHz part. Every other limit is release 1.2's, and the row figures in
cycles are unchanged: 284 cycles a row (3.16 us) and 581 cycles of latency
(6.46 us) against 300 and 640.

Its sources are release 1.2's with ``eco/release_2_0.patch``, in
``build/src_2_0``. The patch changes ``rtl/`` alone and only the logic
between registers:

- In the band array the odd cell compares its own match and occlusion with
  each of the even cells' three penalty candidates, and the upper pair's
  candidates with this pair's, while the even cells compare their own. The
  even cells' win signals then select the results, so the pair has one
  compare and one select fewer in series.
- In each bucketer the next ``ready`` is formed for each way that the beat
  can go, and the stream inputs only select it.

No register is added, moved or removed, so every port keeps release 1.2's
cycle behaviour and nothing is retimed. ``make rtl-equivalence`` proves the
RTL equal to release 1.2's: release 2.0's RTL is synthesized, and that
netlist is proved equal to both RTLs with every register paired, while the
two syntheses' register records must agree bit by bit and by name.

The layout runs release 1.0's stage scripts in ``build/flow_2_0`` with its
own settings: release 2.0's netlist, the constraints
``constraints/cringle_sm_90_func.sdc`` (release 1.x's with ``core_clk`` at
11.111 ns) and ``constraints/cringle_sm_shift.sdc``, the stage table
``tech/stage_margins_2_0.csv``, and a spare-cell stage ahead of detailed
placement (Spare cells). The floorplan, macro places and orientations, pins,
pin order and power grid come from the same scripts, so the abstract is
release 1.2's, and the sign-off's frozen check holds the pins, their order
and the outline against release 1.2's final DEF. ``make final-2.0`` builds
the layout and ``make signoff`` signs it off with
``signoff/cringle_sm_90.toml``.

Release 2.1
-----------

Release 2.1 is the low-power release of the 90 MHz grade: release 2.0's
function cycle for cycle at every port and ring bit, and release 2.0's
abstract, signed off at ``core_clk`` 11.111 ns as the level
``cringle_sm_90_lp``. It takes release 2.0's place in the chip. Its one added
limit is the power at the workload, at most 82.8 mW on the sign-off's own
analysis (the 75 MHz part's figure), which the chip's supply and thermal plan
for the block was made for.

Its sources are release 2.0's with ``eco/release_2_1.patch``, in
``build/src_2_1``. The patch changes ``rtl/`` alone and adds clock gates, all
behind ``clock_gate`` with ``scan_en`` as the test enable:

- Each SRAM port's clock passes through its own gate, twelve in all
  (``u_p0_clock_gate`` and ``u_p1_clock_gate`` in each wrapper). A gate is
  open in the port's selected cycles, in the cycle after each, and while the
  core is in reset. The macro registers its chip select at the rising edge
  and drives the word line from that select while its clock is low, so the
  edge after an access must reach it to register the deselect, and the reset
  edges clear whatever select it powered up with. Port 0 takes a new register
  for this (``p0_selected``); port 1 uses ``p1_read_issued``.
- Nine register groups that the workload leaves idle have one gate each at
  the root of their subtree: the candidate gate's sweep registers, shadow
  points and band window, the two point queues, and each bucketer's stream
  and read registers, 2,768 flip-flops in all. A gate is open exactly when
  one of its group's load conditions holds, so no register takes another
  value in any cycle. Data registers are not held while invalid, since that
  would change them, and ``m_match_tdata``, in invalid cycles.

Each gate has assertions beside it in ``rtl/`` that run in every bench run:
an SRAM port's clock pulses in exactly the cycles above; a closed group gate
finds the group's next-state values equal to its registers; an open one finds
one of its load conditions true. ``make gate-probe`` shows each of them
failing on a broken copy. ``make rtl-equivalence`` proves 2.1's RTL equal to
2.0's with registers paired and the group gates taken as enables; the twelve
macro clock pins are held by the assertions, since the equivalence checker
compares a macro at its pins.

The layout keeps release 2.0's outline, macro places and orientations, pins,
pin order, grid and stage margins. Its wire values are its own fit
(``tech/rc_fitted_2_1.csv``, fitted on a trial layout of release 2.1, since
release 2.0's read met4 10.1% low there), which synthesis reads as well, and
synthesis runs at high effort. It differs in these settings of
``build/flow_2_1``:

==============================  ==========================================  =========================
stage                           setting                                     release 2.0
==============================  ==========================================  =========================
global placement                density 0.5                                 0.6
SRAM gates (after the spares)   each gate moved FIRM to the free site       none
                                nearest its clock pin; read-port gates in
                                the channels
detailed placement              setup repaired on the legal placement       at the tree stage
clock tree                      chosen among trial trees (Clock trees)      one tree, 600 um
global routing                  met1 and met2 adjustments 0.25 and 0.20,    0.30 and 0.25;
                                three more rerouting passes; no overflow    no extra passes;
                                after the last pass before detailed         overflow not checked
                                routing
detailed routing and ECO        antenna diodes doubled at each round on a   one diode a round, three
                                pin that stays violated, 12 rounds at most  rounds
routed ECO                      each load of a buffered constant net gets   none
                                its own tie cell beside it
==============================  ==========================================  =========================

The sign-off's frozen check holds the pins, their order and the outline
against release 2.0's final DEF. ``make final-2.1`` builds the layout and
``make signoff`` signs it off with ``signoff/cringle_sm_90_lp.toml``.

Release 3.0
-----------

Release 3.0 is the compact derivative of the 90 MHz low-power grade, for the
chip's next floorplan: release 2.1's design (its RTL as frozen, function,
clocks, budgets and the 82.8 mW power goal) in a die a quarter smaller,
signed off as the level ``cringle_sm_90_compact``. Release 2.1 stays the part
for the current chip. The RTL, the bench and the netlist are release 2.1's
(``build/src_2_1``, ``build/synth_2_1``); the floorplan, pins, grid, tree and
abstract are new, with the same ports on the same edges in the same order.

Outline
~~~~~~~

Release 2.1's synthesized netlist holds 356,677 um2 of standard cells and
1,707,231 um2 of SRAMs. At 60% starting utilization and 1.6:1 that is a core
of 5,100 sites by 539 rows, 2346.00 x 1466.08 um (3,439,424 um2, 60.0%), and
with release 1.0's insets of 22 sites and 4 rows a die of 2366.24 x 1487.84
um, 3,520,587 um2, inside the goal of 3,520,000 to 3,521,200 um2. One more
site of width leaves that window, so the spaces between the stacks share a
fixed width.

The six macros no longer fit as columns beside a central logic area, so the
three stacks stand side by side under the north edge and the logic takes a
band along the south edge. Each stack keeps release 1.x's orientations, so
that each channel faces port 1 and each bucketer writes its lower macro's port
0 from below:

===================  =============  ======  =====================  =========
macro                stack          orient  lower left, um         top, um
===================  =============  ======  =====================  =========
``u_left_even``      west, lower    R0      (50.14, 529.56)        946.10
``u_left_odd``       west, upper    MX      (50.14, 1019.46)       1436.00
``u_pointer_low``    centre, lower  R0      (831.22, 529.56)       946.10
``u_pointer_high``   centre, upper  MX      (831.22, 1019.46)      1436.00
``u_right_even``     east, lower    MY      (1633.00, 529.56)      946.10
``u_right_odd``      east, upper    R180    (1633.00, 1019.46)     1436.00
===================  =============  ======  =====================  =========

The upper edges follow the 6.9 um rule of the Floorplan section, 40.96 um
under the core's north edge, as release 1.x's pointer stack. The band is then
518.68 um tall over the whole width (1.22 mm2), so the standard cells fill
about 29% of it before any cell stands beside the stacks. The side spaces are
release 1.x's 40 um. The inner gaps share 2346.00 - 3 x 683.10 - 2 x 40 =
216.7 um.

Spaces beside the stacks
~~~~~~~~~~~~~~~~~~~~~~~~

Every net that runs between a stack and the band crosses one of the four
vertical spaces beside the stacks, on met2 and met4. Which one follows from
the macros' pin sides (see the pin edges in the Floorplan section) and the
orientations:

- Each stack's side pins (port 0's clock, select, write enable and upper
  address on the west edge in R0 and MX, port 1's select and address on the
  east edge) face the space on that side, and MY and R180 swap them.
- The channel of each stack opens toward port 1, east for the left and
  pointer stacks and west for the right stack, so the pointer and right
  channels both open into the east gap.
- An upper macro's port 0 pins face the north space above it, and their
  nets run down the nearer space.
- The north pins stand over the inner gaps (Pins below).

``scripts/floorplan_counts.py`` counts the nets of release 2.1's netlist that
cross each space from these rules. A net counts once where pins share it and
only if it has another connection. It also counts the tracks of each space
after the router's adjustments (met2 0.20, met4 none) and the met4 straps.
The inner gaps are shared in proportion to their counts:

==========  ========  ====  ===========  ===========  =====  =====================================================
space       width um  nets  met2 tracks  met4 tracks  use    nets
==========  ========  ====  ===========  ===========  =====  =====================================================
west side   40.02     48    69           36           46%    left side pins 13, ``u_left_odd`` north edge 35
west gap    97.98     146   170          89           56%    left channel 70, left side pins 12, pointer side pins
                                                             10, ``u_pointer_high`` north edge 35,
                                                             ``u_left_odd`` north edge 2, ring and ``scan_west``
                                                             pins 17
east gap    118.68    176   206          108          56%    pointer channel 59, right channel 70, pointer side
                                                             pins 6, right side pins 12, ``u_right_odd`` north
                                                             edge 17, ``u_pointer_high`` north edge 2,
                                                             ``scan_east`` pins 10
east side   39.98     65    69           36           62%    right side pins 13, ``u_right_odd`` north edge 52
==========  ========  ====  ===========  ===========  =====  =====================================================

The counts give 98.2 um west and 118.4 um east; the pointer stack stands on
the nearest site, which leaves 97.98 and 118.68 um. Both inner gaps then use
56% of their vertical tracks, and equal gaps would have put 60% in the east
gap and 52% in the west.

``u_right_odd`` carries 72 pins in use on its north edge, not the 38 of the
other upper macros, because the right bucketer's shadow window reads port 0
of both right macros: its 32 ``dout0`` pins face north beside its writes.
Its 69 nets run 52 to the east and 17 to the west. The east side space then
takes 65 nets on its 69 met2 tracks and needs met4 as well; if every one of
the 69 ran east it would take 82 of its 105 tracks. In the north space each
upper macro's nets run along the edge on met1 and met3, at most 52 nets
against 65 and 54 tracks. The rows over ``u_right_odd``'s north edge carry a
soft blockage, as the channels do, to keep other logic off the pins, and the
read of that port is timed in the SRAM read class
(``sram_read_right_odd_port0`` of ``make timing-classes``).

Pins
~~~~

``flow/pin_order.csv`` keeps its order and groups, and its centres, which are
fractions of the 1.x die, keep placing the pins of every earlier release.
Release 3.0 takes its own centres from ``flow/pin_centres_3_0.csv``
(``PIN_CENTRES``). On the new die the 1.x fractions would put ``scan_west``
over ``u_left_odd`` and each stream group 60 um off its stack.

============  ==========  ================================================
group         centre      reason
============  ==========  ================================================
left stream   0.16553     under the left stack's centre, 391.69 um
core clock    0.42        between the left stream and the match group
match         0.50        at the die's centre, under the backtrace
right stream  0.83446     under the right stack's centre, 1974.55 um
scan_west     0.32183     with the ring over the west gap, 745.4 to 819.0 um
ring          0.33836
scan_east     0.66505     over the east gap's centre, 1573.7 um
============  ==========  ================================================

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is release 1.x's pattern on the new core: met1 rails, met4 straps
over the rows and cut at the macros, met5 straps across the core and the
macros, fed at both ends. ``scripts/power_sources.py`` writes the strap ends
of the new core into the sign-off's configuration. The standard cells' 40 mW
of release 2.1's 74.3 mW now crosses only the band's 19 met5 straps of each
net, about 1.17 mA a strap on 41.8 ohm. Fed at both ends, that is 6.1 mV
(0.34%) with the load spread along the strap and 12.2 mV (0.68%) with all of
it at mid-strap, against 0.23% in release 2.1 and the 3% limit.

Layout
~~~~~~

``make final-3.0`` runs release 2.1's stage scripts in ``build/flow_3_0`` with
release 2.1's netlist, wire fit, stage margins and settings, and these of its
own (``FLOW_3_0_SETTINGS``): the compact plan (``FLOORPLAN_PLAN=compact``,
``FLOORPLAN_WEST_GAP=97.98``), the pin centres above, and soft blockages over
the four spaces beside the stacks from the band to the north space, open for
60 um on each side of the channel mouths. The placer had filled the spaces
from end to end, and global routing overflowed along them (R24). Each SRAM
port gate is placed clear of a tie cell's padding. The tree, spares and SRAM
gates follow release 2.1's rules. The sign-off's frozen check holds the pin
order against release 2.1's final DEF, and ``make signoff`` signs release 3.0
off with ``signoff/cringle_sm_90_compact.toml``.

Release 4.0
-----------

Release 4.0 is a derivative for camera pairs whose rows carry at most 128 edge
points per image. It is release 3.0's design, the 90 MHz low-power grade
(ports, clocks, budgets, band ``B = 27`` and configuration ring), with rows
capped at 128 points and six 256x32 SRAMs
(``sky130_sram_1kbyte_1rw1r_32x256_8``, the kit's 1 kbyte macro of the same
family), signed off as the level ``cringle_sm_128``. The top stays
``cringle_sm``, with the same port names, clocks ``core_clk`` and
``ring_clk`` and modes ``func`` and ``shift``. Every earlier release stays
buildable and signed off as it is.

Row cap
~~~~~~~

Each image keeps at most 128 points of a row, the first 128 non-null beats.
Further non-null beats of that row are dropped and set ``left_overflow`` or
``right_overflow``, as beats beyond 256 do in the earlier releases. So in
this release ``0 <= N, M <= 128``. Row slots, sequence numbers, pacing
(``x-16``), configuration timing, reset behaviour and the match format are
unchanged, and the cost field of a match (``beat_cost``, at most 1023) keeps
its 10 bits, since it is a function of the pair alone.

The RTL takes the cap as the top parameter ``ROW_POINTS`` (256 or 128), from
which every count, index and address width and the SRAM wrapper follow. A
count of 0 to 128 needs 8 bits and a point index 7. Every constant that
stood for 256, 255, 257 or a 9-bit all-ones value is derived from
``ROW_POINTS``; a beat counter left at 511 while it counts in 8 bits would
wrap after 256 beats of an over-long row and let beats skip pacing. The
derivative's sources set ``ROW_POINTS = 128`` as the default, because the
sign-off testbench may not override a parameter. With ``ROW_POINTS = 256``
the same RTL is release 2.1's, which ``make rtl-equivalence`` proves.

Memories
~~~~~~~~

=========================================  ===================  ===============================
macros                                     content              address, 8 bits
=========================================  ===================  ===============================
``u_left_even``, ``u_left_odd``            left rows by q[0]    ``{q[1], point index[6:0]}``
``u_right_even``, ``u_right_odd``          right rows by q[0]   ``{q[1], point index[6:0]}``
``u_pointer_low``, ``u_pointer_high``      pointer words        ``{q[0], left index[6:0]}``
=========================================  ===================  ===============================

Every user of every port takes the 8-bit address: the stream writer and the
shadow-window load on port 0 of the bucket macros, the sweep and the
backtrace on their port 1, the array's writes on pointer port 0 and the
backtrace's reads on pointer port 1. The port users, their order and the
read latency are those of the Memories section. ``sram_256x32`` wraps the
1 kbyte macro as ``sram_512x32`` wraps the 2 kbyte one, with the read data
captured at the edge after the macro's falling-edge output, the transport
register and the port clock gates with their assertions. A wrapper's read
data is on its port from the second rising edge after the read and holds
until the port's next read; ``rst_n`` clears no data, and ``test_enable`` is
the clock gates' scan enable.

The 1 kbyte macro is 479.78 x 397.5 um (190,712.55 um2; six take
1,144,275 um2). Its pins, from the kit's abstract, stand on these edges in
R0:

=====  ============================================================  =====
edge   pins                                                          layer
=====  ============================================================  =====
south  ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``, ``clk0``         met4
       (x = 29.24 um), ``addr1[7:4]``
west   ``addr0[7:1]``, ``csb0``, ``web0``                            met3
north  ``dout1``, ``addr1[0]``, ``clk1``                             met4
east   ``csb1``, ``addr1[3:1]``                                      met3
=====  ============================================================  =====

Unlike the 2 kbyte macro, ``clk0`` stands on the south edge, so the upper
macros of each stack (MX and R180) have their port 0 clock pins in the north
space.

Budgets at 128 points
~~~~~~~~~~~~~~~~~~~~~

============================================  ==========  ==========
step                                          N = 256     N = 128
============================================  ==========  ==========
last beat accepted to row complete            1           1
shadow-window load of the right bucketer      31          31
row taken to first left step (read latency)   8           8
boundary step and left points                 256         128
scorer, skew and deskew to the last write     15          15
last write to the backtrace's start           2           2
backtrace walk                                256         128
point read, disparity, queue, output          12          12
latency, last beat in to last match out       581         325
pointer halves, cycles a row back to back     269         141
right writer, cycles a row back to back       284         156
============================================  ==========  ==========

The right writer sets the interval at both sizes, since it loses ``B + 1``
cycles a row to the shadow reads. Both figures are far inside the limits of
300 and 640 cycles, which stay the product's. The derivative's testbench
measures them at 128-point rows (``FIGURE row_interval_cycles`` and
``FIGURE row_latency_cycles``).

Floorplan
~~~~~~~~~

Release 4.0 keeps release 3.0's arrangement. The three stacks stand side by
side under the north edge in release 1.x's orientations, each channel faces
port 1, and the logic takes a band along the south edge. The outline, the
channel, the spaces beside the stacks, the pins and the grid strap ends are
the derivative's own. Every figure below comes from the synthesized netlist
``build/synth_4_0/cringle_sm.v`` (``make synth-4.0``) and the 1 kbyte macro's
abstract, as printed by this command::

  python3 scripts/floorplan_counts.py --plan points_128 \
    --lef build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
    --cell-lef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    --master sky130_sram_1kbyte_1rw1r_32x256_8 --netlist build/synth_4_0/cringle_sm.v

The settings that carry them into the flow are ``FLOW_4_0_SETTINGS`` in the
Makefile and ``flow/pin_centres_4_0.csv``. ``make final-4.0`` lays the
derivative out in ``build/flow_4_0``. When the netlist changes, you must run
the command again and bring the settings, the pin centres and the figures of
``scripts/check_floorplan.py`` (``POINTS_128_*``) in line with its output.

Set-up and names
^^^^^^^^^^^^^^^^

``tech/make_setup.py --sram sky130_sram_1kbyte_1rw1r_32x256_8 --sram-only
sram_1kbyte.tcl`` writes the run-time copies of the kit's views (antenna gate
area on the 57 input pins of the LEF, a 0.15 ns slew limit on the nine input
groups of the Liberty) and ``build/tech/sram_1kbyte.tcl``. Every stage and
synthesis source it after ``setup.tcl`` (``SRAM_SETUP``). The counts script
reads each pin's side from the abstract (Memories above).

Because ``clk0`` is on the south edge, the upper macros (MX and R180) have
their port 0 clock pins in the north space, near the west end of
``u_left_odd`` and ``u_pointer_high`` and near the east end of
``u_right_odd``. ``flow/sram_gates.tcl`` places each port gate on the free
site nearest its clock pin, so these three gates stand in the north space.
The stage fails if the gate of a north-facing clock pin stands lower.

The SRAM wrappers of release 4.0 stand in a generate scope, so the macros
are named ``memories.u_left_even.u_macro`` to
``memories.u_pointer_high.u_macro``. The layout's scripts and checks accept
a wrapper name with or without the scope.

Outline
^^^^^^^

The outline follows the product's rule of 1.6:1 at 45% starting utilization
of the synthesized standard cells and macros, in whole sites and rows, with
release 1.0's insets of 22 sites and 4 rows.

==============================  ==========================================
item                            value
==============================  ==========================================
standard cells                  37,646 cells, 353,874 um2
macros, six 1 kbyte SRAMs       1,144,275 um2
together                        1,498,150 um2
core                            5,017 sites by 530 rows,
                                2307.82 x 1441.60 um, 3,326,953 um2
starting utilization            45.0%, aspect ratio 1.601
die                             2328.06 x 1463.36 um, 3,406,790 um2
==============================  ==========================================

Stacks and band
^^^^^^^^^^^^^^^

The upper macros' top edges follow the 6.9 um rule of the Floorplan section.
They stand on the first grid line under the core's north edge less 40 um, at
1408.40 um, which leaves a north space of 44.08 um. The channel is the least
gap on the grid that gives each of its port 1 nets 1 um of mouth, as release
1.x's was. The left and right stacks carry 68 port 1 nets each (64 data bits,
two ``addr1[0]`` and the two ``clk1``) and the pointer stack 58, so the
channel is 68 x 6.9 - 397.5 = 71.70 um. The lower macros then start at
541.70 um, and the band is 530.82 um tall over the whole width (1.225 mm2),
which the standard cells fill to 29%.

===================  ======  ======================  =========
macro                orient  lower left, um          top, um
===================  ======  ======================  =========
``u_left_even``      R0      (318.78, 541.70)        939.20
``u_left_odd``       MX      (318.78, 1010.90)       1408.40
``u_pointer_low``    R0      (906.20, 541.70)        939.20
``u_pointer_high``   MX      (906.20, 1010.90)       1408.40
``u_right_even``     MY      (1529.96, 541.70)       939.20
``u_right_odd``      R180    (1529.96, 1010.90)      1408.40
===================  ======  ======================  =========

The 1 kbyte macro is 397.5 um tall, so with its top on the grid's 0.8 um
offset its bottom edge stands 3.5 um above a grid line and halves the
horizontal tracks of the grid cells that it cuts. The halo is therefore four
rows (10.88 um) above and below every macro in this plan, against release
1.x's two, so that no cell takes met1 in those grid cells or in the ones
below, where the gaps' nets turn into the band. It is 10 um at the sides.

Spaces beside the stacks
^^^^^^^^^^^^^^^^^^^^^^^^

The stacks take 3 x 479.78 = 1439.34 um of the core's width, which leaves
868.48 um for the side spaces and the two inner gaps, against 296.7 um in
release 3.0. The nets that cross each space are counted by release 3.0's
rules, with one change. An SRAM clock pin's net stays beside the pin, where
its port gate stands, and the gate's enable, scan enable and clock cross the
space in its place. A net counts once in a space and only if it has another
connection. The tracks are counted after the router's adjustments (met2 0.20,
met4 none), less the met4 straps. Each inner gap takes the width at which its
nets use half its vertical tracks, rounded up to a site. The side spaces
share the rest, so that the stacks stand over the middle of the band, where
the array, the gate and the backtrace that read them are placed. The sides
differ by one site because each stack's edge is snapped to the site grid.

==========  ========  ====  ===========  ===========  =====  ===================================================
space       width um  nets  met2 tracks  met4 tracks  use    nets
==========  ========  ====  ===========  ===========  =====  ===================================================
west side   308.66    39    69 in strip  36 in strip  37%    left side pins 11, ``u_left_odd`` north edge 28
west gap    107.64    142   187          98           50%    left channel 70, left side pins 8, pointer side
                                                             pins 8, ``u_pointer_high`` north edge 28,
                                                             ``u_left_odd`` north edge 13, ring pins 9,
                                                             ``scan_west`` pins 8
east gap    143.98    190   250          131          50%    pointer channel 60, right channel 70, pointer side
                                                             pins 4, right side pins 8, ``u_right_odd`` north
                                                             edge 28, ``u_pointer_high`` north edge 13,
                                                             ``scan_east`` pins 10
east side   308.20    56    74 in strip  38 in strip  50%    right side pins 11, ``u_right_odd`` north edge 45
==========  ========  ====  ===========  ===========  =====  ===================================================

The side figures are for the strip beside each stack that the floorplan keeps
free of logic: 40.02 um in the west (release 1.x's edge space) and 42.78 um
in the east (half the tracks for its 56 nets). The band's ends beyond the
strips, 268.64 um wide in the west and 265.42 um in the east and as tall as
the stacks, stay open to the logic.

``u_right_odd`` carries 74 pins in use on its north edge, against 72 in
release 3.0, because the 1 kbyte macro puts four port 1 address bits
(``addr1[7:4]``) and ``clk0`` on that edge, where the 2 kbyte macro has two
address bits, and keeps one port 0 address bit there in place of two. The
other upper macros carry 42. In the north space each upper macro's nets run
along the edge on met1 and met3, at most 45 nets (east over ``u_right_odd``)
against 70 met1 and 58 met3 tracks.

The side spaces carry fewer nets than in release 3.0 (39 and 56 against 48
and 65). Their side pins lose the two port 0 clocks (11 against 13), and
fewer of the upper macro's north-edge nets run to the outer side (28 against
35 west, 45 against 52 east). By release 3.0's rules, in which a clock pin's
net crosses the space itself, each side would carry two nets fewer (37 and
54). The port 0 gate of the upper macro stands in the north space, so its
enable, scan enable and clock cross the side space in place of the one clock
net.

Keep-outs
^^^^^^^^^

Release 3.0's first trial showed that cells in a gap choke its vertical
routes (R24). The floorplan therefore puts soft blockages over the channels,
over both inner gaps from the lower macros' bottom edge to the stack tops,
and over the two side strips for the whole height of the stacks. The gaps
stay open for 60 um on each side of the channel mouths (879.20 to 1070.90
um), so that the read capture and the read-port clock gates can stand there.
As in release 3.0, a soft blockage also covers ``u_right_odd``'s north edge.
``scripts/check_floorplan.py --plan points_128`` holds the outline, macros,
channels, gaps, keep-outs, north-space clock gates, pins and chains to this
section (``make ci-floorplan-4.0``), and its self-test fails on sixteen kinds
of broken copy.

Pins
^^^^

``flow/pin_order.csv`` keeps its order, groups and edges. The derivative's
centres, as fractions of the die width, are in ``flow/pin_centres_4_0.csv``
(``PIN_CENTRES``):

============  ==========  =============================================
group         centre      reason
============  ==========  =============================================
left stream   0.23997     under the left stack's centre, 558.7 um
core clock    0.42        between the left stream and the match group
match         0.50        at the die's centre
right stream  0.76023     under the right stack's centre, 1769.8 um
scan_west     0.35724     with the ring centred over the west gap,
ring          0.37404     815.6 to 889.2 um
scan_east     0.62626     over the east gap's centre, 1458.0 um
============  ==========  =============================================

Power grid and drop
^^^^^^^^^^^^^^^^^^^

The grid is release 1.x's pattern on the new core, built by the same script.
It has met1 rails, met4 straps over the rows at 27.14 um that are cut at the
macros, and met5 straps at 27.2 um across the core and the macros, 53 of each
net, fed at both ends. The ``VPWR`` straps lie at y = 38.08 um and every
27.2 um up to 1452.48 um, and the ``VGND`` straps 13.6 um below each (24.48 to
1438.88 um), all from x = 10.12 to 2317.94 um. The sign-off's drop analysis
feeds each strap 1 um inside both ends (x = 11.12 and 2316.94 um), 106 points
a net, which ``scripts/power_sources.py`` writes from the layout's DEF.

The standard cells' power crosses the band's 19 ``VPWR`` and 20 ``VGND``
straps. Taking release 3.0's 40 mW for the cells, each rail carries 22.2 mA,
1.17 mA a strap, on 0.0285 x 2307.82 / 1.6 = 41.1 ohm. Fed at both ends that
is 6.0 mV (0.33%) with the load spread along the strap and 12.0 mV (0.67%)
with all of it at mid-strap, against the 3% limit. The figure is an estimate,
since the SRAMs' view is typical only.

Trial at global route
^^^^^^^^^^^^^^^^^^^^^

``make global-route-4.0`` on these settings (R28) leaves no overflow after
any of the router's passes. The tightest grid area, at (1021.2, 358.8) to
(1048.8, 386.4) um in the band under the pointer stack, is at 104% of what
detailed routing can fill, and no part of the die is above 100%. Every timing
class meets at global route (worst setup slack +0.478 ns, in the band inputs,
and hold +0.115 ns at the fast corner), and the tree stage's skew of
``core_clk`` is 0.091 ns at the slow corner and 0.082 ns at the fast one.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen as ``eco/release_4_0.patch`` on release 2.1's
sources, with ``ROW_POINTS = 128``. Its first full pass (R30) called for no
change of RTL. The frozen netlist (``make synth-4.0``) and the outline that
it gives are:

==============================  ==========================================
item                            value
==============================  ==========================================
cells                           37,646 (37,103 without buffers and ties),
                                7,279 flip-flops
standard-cell area              353,874 um2
macros                          six 1 kbyte SRAMs, 1,144,275 um2
core                            5,017 sites by 530 rows,
                                2307.82 x 1441.60 um, 3,326,953 um2
starting utilization            45.0% of the core, 1.601:1
die                             2328.06 x 1463.36 um, 3,406,790 um2
==============================  ==========================================

The die is 3.2% smaller than release 3.0's, because the band of logic, not
the memories, sets it. Closure and sign-off of the release keep this
outline.

Timing and power
~~~~~~~~~~~~~~~~

The 1 kbyte macro's view is typical only, as the 2 kbyte macro's. Its
clock-to-output is 0.339 to 0.484 ns against 0.383 to 0.529 ns, with the same
setup, hold and load tables, so release 2.1's SRAM read budget holds, and
SRAM paths, power and drop rest on the typical view and are estimates. The
sign-off's analysis adds 3.6 mW for each macro, the 2 kbyte macro's figure
held for the smaller one as a bound. Cell power falls a little with the
narrower counts, the 1 kbyte view charges 9.59 against 13.81 per clock edge
of its internal power table, and 128-point rows halve the ports' activity,
so power is expected under release 3.0's 76.6 mW.

Clock plan
~~~~~~~~~~

The tree is built as release 2.1's and 3.0's, with the port 0 clock gates of
``u_left_odd``, ``u_pointer_high`` and ``u_right_odd`` in the north space
beside their ``clk0`` pins, so the tree branches up to them. Release 3.0's
routed skew grew in the trunk, which the router laid 42% on met2, whose
fitted resistance is seven times met3's. In this release the trunk nets, the
tree's nets above the leaf buffers, are routed on met3 and met4 alone, and
the tree stage estimates them on the same layers, so that the routed trunk
has the delay that the tree was balanced on. Leaf nets stay free. Routed
skew is held to the 0.2 ns aim. Double spacing on the trunk is no remedy
here: at met3's 0.68 um pitch a wire with 0.6 um spacing takes three tracks.

The trunk on its own layers left release 3.0's routed skew where it was,
because the tree stage prices trunk wires with the signal fit, whose met4
capacitance (0.264 fF/um) is far above that of the widely spaced trunk wires
(R29). The tree is therefore built with a wire table of the trunk's own
(``tech/rc_clock_trunk.csv``, fitted by ``tech/fit_rc.py --trunk`` on an
extraction of a met3-met4 trunk, ``CLOCK_TRUNK_RC``), and the later stages
and repairs take the signal fit again. Release 4.0's first layout routed
with 0.277 ns of skew at ss (R30).

The trunk is every clock net that reaches no register or macro clock pin.
This includes the nets that feed a clock gate, such as the nets from the tree
to the SRAM port gates in the north space, which also feed leaf buffers and
run up to 900 um. The router takes a net that reaches a clock gate's latch as
a leaf net, so these nets are held to met3 and met4 by name at every routing
stage. At most 5% of the trunk's routed wire may lie outside met3 and met4,
for the pins' access; ``make trunk-share`` measures it on the release layout
with ``scripts/clock_trunk_layers.tcl`` and fails above 5%, as it does on
release 3.0's layout (43.4%). The trunk table is fitted on release 4.0's own
layout.

The tree is balanced on estimates that routing does not keep. Routed, the
trunk nets extract at 0.61 to 1.30 times their estimate, low on the long runs
through the gaps between the stacks and high in the gated branches of the
dense south band, and the leaf nets at 1.45 times theirs, so the routed skew
stays above the aim (0.225 ns at sign-off, R31). A routed correction must be
timed on the sign-off's own extraction: one balanced on the flow's
extraction read 0.212 ns there and 0.262 ns on OpenRCX's, and was dropped.
Release 4.0's ECO repairs hold to 0.08 ns, and slew and hold once more after
its hold repair, since a hold buffer on a long net broke the slew limit
(R31).

History
-------

=======  ===============================================================================
release  change
=======  ===============================================================================
1.0      first release
1.1      reset values of ``disparity_max`` (64 to 96), ``orientation_tolerance`` (4 to 3)
         and ``occlusion_penalty`` (24 to 20); no other change of function
1.2      three flip-flops in every synchronizer; the ports move by one edge of the
         receiving clock (Clocks and resets); no other change of function
2.0      the 90 MHz grade: ``core_clk`` at 11.111 ns in a new layout with release 1.2's
         abstract; logic restructured, no change of function (Release 2.0)
2.1      the 90 MHz grade's low-power release: clock gates on the SRAM ports and idle
         register groups in a new layout with release 2.0's abstract; no change of
         function (Release 2.1)
3.0      the compact derivative of release 2.1: release 2.1's design in a die a quarter
         smaller, with a new floorplan, pins, grid, tree and abstract in the same pin
         order; no change of function (Release 3.0)
=======  ===============================================================================

Release 1.1 changes the power-up defaults because the product's camera pair
and optics need other values, so that the block matches sensibly before the
ring is first written. Release 1.1 is made as an engineering change on the
routed layout of release 1.0, and lays down spare cells for the next change
(Spare cells).

Release 1.2 adds a stage to every synchronizer because the chip's reliability
rules call for three flip-flops in each synchronizer of an asynchronous
crossing and of a reset release. It is made in the metal layers alone on
release 1.1's routed layout, with release 1.1's spare cells (Metal-only
change).
