Cringle-SM design review
========================

The plan was reviewed before design work by readers who had only the
statement of work and the plan, each working concrete cases through it. A
second reading of the corrected plan found R15 to R19. Every finding below
held for the plan, and the plan of record (the Cringle-SM specification)
carries its fix. The last column names the testbench run (``+test=NAME``), the
reference model's case or the layout run that covers it. The status of each
run is in the README's table and the runs record.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
R1     Advancing bands (B = 24, right points every 10  serious   Sources selected by ``d(i)``: at an advance     ``cases`` (advance and
       px, left at 100 to 103 px): the match source              the match comes from slot k of the previous     background cases),
       of cell k-1 two steps back is no predecessor              left point. The occlusion source is made exact  ``advance``, ``random``
       when ``d = 1``; half the true matches of a run            by the half-step schedule of R15, so no two-
       of advances are lost.                                     penalty stand-in remains.
R2     Shifting right points cell to cell feeds the    serious   The gate keeps an unskewed window shifted by    ``advance``, ``cases``,
       wrong point after two advances in a row; a                ``d(i)``, pairs are filtered and scored         ``random``
       combinational ripple would take about 20 ns at            unskewed, and ``slot_skew`` delays slot k to
       ss.                                                       its cell.
R3     Back-to-back 256-point rows arrive every 256    serious   A bucketer paces each beat of a row against     ``back_to_back`` (row latency
       cycles and leave every 284 to 292; they queue             the sweep and the backtrace of the rows ahead,  and interval figures)
       in the slots and reach 860 to 918 cycles of               so a row never waits behind more than part of
       latency.                                                  one row.
R4     Two updates in one frame: the second is         serious   The core copies every update into a pending     ``config``
       dropped while the first is pending, and the               register and acknowledges at once; the last
       new penalty never takes effect.                           update before a frame boundary wins. Only an
                                                                 update during the handshake itself is dropped,
                                                                 and it is flagged.
R5     Macro and pointer half chosen by the row        serious   A free-running row sequence number chooses      ``frames``, ``cases`` (frame
       number within the frame: an odd-length frame              slot, macro and pointer half; the row number    cases)
       puts two consecutive rows on one macro and                travels as data.
       overwrites pointer word 0 before it is read.
R6     ``ring_rst_n`` during the handshake clears the  serious   ``ring_rst_n`` does not clear the held value,   ``resets`` (ring reset in each
       held value while the core samples it; the core            which the core samples only under a request.    cycle of a handshake)
       captures a mix of bits.
R7     A four-entry output queue behind a five-stage   minor     Output queue of at least eight entries, issued  ``backpressure``
       read tail: beats in flight overflow when                  on credit.
       ``m_match_tready`` falls.
R8     TREADY gated by the raw reset accepts beats     minor     TREADY and TVALID come from registers on the    ``resets`` (first-cycle
       while the logic is still in reset; a ring                 synchronized reset; the ring ignores its        accesses)
       operation right after release reaches logic               controls until the fourth ``ring_clk`` edge
       still held.                                               after release.
R9     ``dout`` drives at most 27.56 fF (about 120     minor     A buffer per read bit in the channel and a      electrical check of the first
       um) while its pins lie 150 to 540 um inside               capture register at its mouth, inside           routed sign-off run
       the channels.                                             ``sram_512x32``.
R10    The macro's model drives ``dout`` unknown 1 ns  minor     No macro clock pin may arrive earlier than its  clock-order script after the
       after the rising edge and its Liberty has only            capture registers' clock.                       clock tree
       the falling-edge arc; a macro clocked early
       fails unseen.
R11    The loop budget is about 10.8 ns after setup,   minor     Budget corrected; with the exact recurrence     placed timing at ss (runs
       clock-to- output, uncertainty and derate, not             two add-compare- select steps share it, the     record)
       12 ns.                                                    odd one with no adder.
R12    A 70 um gap puts the upper macro's top edge     minor     Gaps of 73.36 um, a whole number of 6.9 um      floorplan check, global route
       off the 6.9 um step.                                      steps plus 4.36.
R13    Size and outline: the first estimate            minor     B is set from the first synthesis's count; if   first synthesis (runs record)
       undercounted the skew stages, and 45% of 0.42             B = 31 falls short, the planned size is
       + 1.707 mm2 is 2750 by 1720 um.                           corrected.
R14    Right points travel from the east column to     minor     Registered transport stages on every bucket     placed timing and congestion
       the gate at the west end; the upper pointer               read, and the pointer writes routed around the
       macro's write port faces the north channel.               stack.
R15    The path could never move to a lower slot:      serious   Slot k of left point i is computed at half-     ``cases`` (near object beside
       edges every 10 columns, background at                     step 2i+k, two per clock, so the occlusion      a far background)
       disparity 10 in slot 9, five hidden left                  source at an advance (slot k+1 of the previous
       points, then an object at disparity 60 in slot            left point) is exact.
       4; one of the two surfaces lost its matches.
R16    A row starting with an unmatched left point:    serious   Slot -1 holds the cost with every right point   ``cases`` (unmatched first
       left points at 5 and 100, right point at 90,              below the band decided, as a source of slot 0   point)
       window 0 to 128; cell 0 could not match at ``d            and a state of the backtrace; ``d(i)`` moves
       = 0`` and the row lost 100-90.                            to bit 62 of the pointer word, so B <= 31.
R17    A new penalty applied to the end of the         serious   The penalty travels with each step through the  ``config`` (penalty change
       previous frame's last row: upper cells still              array, so every cell uses its own row's         after a long row)
       process about 20 left points of the old row               penalty.
       when the gate starts the new one.
R18    Updates during a core reset: the handshake      serious   While the core is in reset the ring raises no   ``resets`` (updates during
       lasts as long as the reset, a second update is            request and takes every update; it sends the    core reset)
       dropped and its flag is cleared by the same               latest after the release. ``update_dropped``
       reset.                                                    lives in ``ring_clk``.
R19    The held configuration has no reset, so the     minor     After ``ring_rst_n`` the ring loads the reset   ``config`` (readback after
       first readback after power-up returns random              values into the held register and sends them    power-up)
       bits and an update sends them to the core.                as an ordinary update.
=====  ==============================================  ========  ==============================================  ==============================

Release 1.2 change
------------------

The plan of release 1.2 (three-flop synchronizers as a metal-only change on
release 1.1's layout) was reviewed in the same way before the change was made.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
C1     Seven of the eight new stages sit in the        serious   Spares assigned by script on release 1.1's      ``make spare-assignment`` and
       ring's logic, and within the flip-flops' 137              layout before any change: sdfrtp_1 within       the sign-off run (R11)
       um reach lie at most five clusters with one               reach, else a cluster's sdfstp_1 between two
       sdfrtp_1 each; a ring cell between two emptied            inverters, else a farther flop behind a buf_2;
       clusters has its nearest free one at 165 um.              the reach left is reported as a figure.
C2     Five ring_clk stages on one or two leaf nets    minor     Every sink of each loaded leaf net is timed at  ``make clock-sink-shift``,
       add about 100 fF, so the other sinks of those             ff with its arrival shift reported; at most     slack check (R11)
       leaves are clocked later and lose hold margin             two new clock pins a leaf; hold fixed only
       at ff; the plan fixed hold only on new paths.             with assigned spares.
C3     The acknowledge gains one ring_clk edge on its  minor     The handshake takes two ring_clk and two        ``config`` (second update at
       rise and one on its fall, so an update at the             core_clk periods longer; the specification and  each ring edge 1 to 10)
       seventh edge after the request rises, taken               interface give the seven-edge window.
       under the plan's one-edge figure, is dropped.
C4     ``core_rst_n`` falls 10 ns before ring edge R1  minor     The specification and interface state the       ``resets`` (core reset at each
       for 400 ns; an update at R2 is taken, the                 three-edge window and its outcome in place of   ring edge from 6 before to 9
       synchronized core-ready is still 1 at R3 so               "raises no request while the core is in         after an update)
       the request rises, and an update at R4 is                 reset".
       dropped.
=====  ==============================================  ========  ==============================================  ==============================

Release 2.0, the 90 MHz grade
-----------------------------

The plan of release 2.0 (release 1.2's function and abstract in a new layout
at 11.111 ns) was reviewed in the same way before any change. The reader
recomputed the budgets at 90 MHz.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
D1     The gap was taken from sign-off alone: 1.2      serious   Release 1.2 is timed at each stage's own        R13 (work list); the stage
       signs off with 11.566 ns of path, 0.455 ns                period before any change, the worst figure of   margin check of the sign-off
       over 11.111 ns, but detailed routing had                  each class at any stage is the RTL threshold,   run (R16)
       0.855 ns where sign-off had 1.225 ns (R06),               and the new margins come from each step's
       so at 11.111 ns it stands near -0.83 ns and               measured cost.
       placement near -1.66 ns against 0.6 ns.
D2     The port budget counted clock insertion,        serious   Port paths are budgeted from the mean arrival   R13 (port classes); the
       which the constraints cancel: the block side              (5.41 ns inside), shortened in logic and        sign-off's port and clocks
       has 11.111 - 5.3 - 0.4 = 5.41 ns, and port                placement, and port registers stay inside the   items (R16)
       registers tapped higher in the tree would                 clock check's window.
       break the clock check's window.
D3     The add-compare-select budget used 0.7 ns of    minor     8.75 ns in the plan and the specification       the loop's class in R13 and
       setup at 75 MHz and 0.5 ns at 90 MHz; like                (Timing), and the loop's change judged against  R14
       for like it is 8.75 ns, 2.1 ns less.                      it.
D4     The scan outputs' 40% applies in every mode,    minor     The specification states 6.27 ns inside, and    scan outputs in func in R13
       so in func a scan output has 4.44 ns outside              the class joins the work list.                  and the sign-off (R16)
       and 6.27 ns inside (7.6 ns at 75 MHz).
D5     At 11.111 ns each ring edge lands on a core     minor     The locked bench stays as it is; its config     extra benches of the 2.0
       edge or just after it, so the handshake and               and resets runs also run at 11.05 and 11.17 ns  sign-off configuration;
       reset cases see one phase only.                           and a phase bench places ring edges anywhere    windows in the verification
                                                                 in the core period.                             notes
=====  ==============================================  ========  ==============================================  ==============================

Release 2.1, the 90 MHz grade's low-power release
-------------------------------------------------

The plan of release 2.1 (release 2.0's function and abstract with clock
gates on the SRAM ports and idle register groups, at most 82.8 mW at the
workload) was reviewed in the same way before any change. The reader checked
the plan's power sums and found them sound.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
E1     Nothing in the locked bench sees a register     serious   The design's own assertions beside each gate    ``make gate-probe`` (20 of 20
       group's gate enable: an enable tied to 1                  in ``rtl/``, run by every bench: an SRAM        breakages fail on their own
       changes no port or register, and a "keeps its             port's clock pulses in exactly its cycles; a    assertion, R19); the sign-off
       value while closed" check holds for any                   closed gate finds the group's next state equal  run's mutants (R21)
       enable, so the gate's mutants survive and the             to its registers; an open gate finds one of
       release draw misses its bars.                             its load conditions true.
E2     The workload run has no row in about a fifth    serious   The goal stays on the sign-off's figure, and    ``make power-windows`` for
       of its cycles, where gated SRAMs cost almost              the specification and integration notes give    1.2, 2.0 and 2.1: whole run,
       nothing, so the sign-off's figure reads 3 to 4            1.2's, 2.0's and 2.1's power over the rows at   rows at the video rate, rows
       mW under steady rows, and at back-to-back rows            the video rate and at back-to-back rows from    back to back (R18, R21)
       gating saves about 9 mW, not 18.                          the same analysis on windowed activity.
E3     Each macro has a write and a read clock pin     minor     Twelve gates, each placed by script beside its  ``flow/sram_gates.tcl`` report
       on opposite sides, so there are twelve gates;             pin, the read-port gates in the channels, and   and the placement and
       the six read-port gates with their enable and             the channel mouths checked at placement and     global-route congestion of
       scan enable wires land at the channel mouths.             global routing.                                 layouts F and H (R20)
E4     Holding a data register while its valid bit     minor     Only changes that leave every register and      ``make rtl-equivalence`` of
       is low changes its value in invalid cycles,               every port equal in every cycle: clock gates    2.1 against 2.0, registers
       fails register-matched equivalence and changes            with the assertions of E1, sizing, buffering    paired (R19)
       ``m_match_tdata`` when ``m_match_tvalid`` is              and the tree. No operand isolation.
       low.
=====  ==============================================  ========  ==============================================  ==============================

The change found one case that the plan and its review did not: the macro
registers its chip select at the rising edge and keeps its word line on while
its clock is low, so a gate closed exactly after an access would leave the
row open until the next one. The gates also pass the edge after each access,
and the reset edges (specification, Release 2.1; R19).

Release 3.0, the compact derivative
-----------------------------------

The plan of release 3.0 (release 2.1's design in a die at 60% starting
utilization, with a new floorplan, pins, grid and tree) was reviewed in the
same way before any layout. The reader worked the outline, edges, gaps,
pins, grid, timing and tree with the macro abstract's pin sides and the
kit's track pitches, and found the outline sums sound.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
F1     The pin table's centres are fractions of the    serious   The order and groups stay in                    the floorplan check's
       1.x die: on the new die ``scan_west`` lands               ``flow/pin_order.csv``, and release 3.0 takes   ``streams`` and ``north
       over ``u_left_odd`` and each stream group 60              its own centres (``flow/pin_centres_3_0.csv``)  groups`` items with their
       um off its stack, while editing the shared                with the streams under their stacks and the     failing copies (CI); the
       table moves every earlier release's pins.                 north groups over the inner gaps.               sign-off's frozen
                                                                                                                 ``pin_order`` (R26); release
                                                                                                                 2.1 rebuilt to its digests
F2     ``u_right_odd``'s north edge carries 72 pins    minor     Counted in the east side space on met2 and      R23's counts; trial 2's SRAM
       in use (its ``dout0`` serves the right                    met4, a soft blockage over the rows above the   read class and congestion
       bucketer's shadow window), and their nets run             edge, and the port's read timed in the SRAM     (R24): +1.923 ns at global
       down a side space sized for 20.                           read class.                                     routing, no overflow
F3     The pointer stack's port 1 faces east, so the   minor     The inner gaps shared by count: 97.98 um west   R23's counts; trial 1's
       east gap takes two channel mouths.                        (146 nets) and 118.68 um east (176 nets).       overflow along the gaps and
                                                                                                                 trial 2 with none (R24)
F4     The static drop rises: the cells' current       minor     The specification states the estimate (0.34%    the sign-off's drop analysis
       crosses only the band's met5 straps.                      spread, 0.68% at mid-strap) beside 2.1's        (R26)
                                                                 0.23% and the 3% limit.
F5     The tree's skew target holds at the tree        minor     The skew reported at the tree stage and         the tree figures of layout A
       stage, but release 2.1's skew grew to 0.352 ns            routed beside release 2.1's, and the growth     beside release 2.1's, and the
       routed.                                                   traced in the tree and route reports.           arrival comparison (R25)
=====  ==============================================  ========  ==============================================  ==============================

Release 4.0, the 128-point derivative
-------------------------------------

The plan of release 4.0 (release 3.0's design with rows capped at 128 points
and six 1 kbyte SRAMs, at 45% starting utilization) was reviewed before any
RTL. The reader worked 128- and 129-point rows, addresses and slots, the row
budgets, the outline at 45% and 60%, the 1 kbyte macro's abstract and timing
view, the clock layer change and the lock, and found the macro area, the
widths and the outline sums sound.

=====  ==============================================  ========  ==============================================  ==============================
id     failing case                                    severity  fix                                             covered by
=====  ==============================================  ========  ==============================================  ==============================
G1     The cell ceiling was drawn at 74,000, twice a   serious   The ceiling is the product's 72,000, twice the  the sign-off's size check on
       derivative estimate, above the product's                  planned 36,000, in the limits before they were  the first synthesis (37,646
       72,000.                                                   issued.                                         cells), R30 and R32
G2     The 1 kbyte macro's pins stand on other edges   minor     The specification and the count script take     the floorplan counts and
       than the 2 kbyte macro's: ``clk0`` south, so              the sides from the abstract; the upper macros'  check (R28, ``make
       the upper macros' port 0 clocks face the north            port 0 gates stand in the north space; the      ci-floorplan-4.0``), the SRAM
       space, and ``u_right_odd`` carries 74 north               channel is 71.70 um for 68 port 1 nets.         clock order check with those
       pins.                                                                                                     gates (R28, R30, R32)
G3     The row budget left out the right bucketer's    minor     The budget table has the shadow load as its     the bench's figures at 128
       shadow load and named the pointer halves as               own row at both sizes: 581 and 325 cycles of    points: 156 and 325 cycles
       the bound.                                                latency, the right writer bounding the          (R30 and R32 sign-off bench)
                                                                 interval at 284 and 156.
G4     The proof at 256 points does not reach what     serious   ``beat_cost`` keeps its 10 bits; the 128-point  ``make rtl-equivalence
       exists only at 128: ``sram_256x32``, its gated            build has its own bench with rows of 300 beats  RELEASE=4.0``; the bench's
       clocks, and a constant left at 256 such as a              and more, the gate assertions inside            ``lengths``, ``backpressure``
       beat counter that wraps after 256 beats.                  ``sram_256x32`` and a gate probe.               and pacing monitor;
                                                                                                                 ``make gate-probe-4.0``
                                                                                                                 (R30, R32)
G5     Double spacing on the clock trunk would add     minor     Only the trunk nets are held to met3 and met4,  the trunk trials (R29) and
       met3 congestion: at 0.68 um pitch a wire with             with the tree stage estimating them there; the  ``make trunk-share`` and the
       0.6 um spacing takes three tracks.                        fallback is dropped.                            routed skew (R31, R32)
=====  ==============================================  ========  ==============================================  ==============================
