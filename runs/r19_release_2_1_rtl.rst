R19 Release 2.1 RTL change
==========================

Release 2.1's RTL is release 2.0's with ``eco/release_2_1.patch``, which
touches ``rtl/`` alone and adds clock gates and their assertions. No
register moves or takes another value in any cycle, and every port is equal
cycle for cycle, so the locked bench of release 2.0 runs unchanged. The
change was made at commit ``902649b``.

SRAM port gates
---------------

Each of the six ``sram_512x32`` wrappers gates ``clk0`` and ``clk1`` through
``u_p0_clock_gate`` and ``u_p1_clock_gate`` (sdlclkp_4 behind
``clock_gate``), with ``scan_en`` as the test enable. The first version
enabled each gate exactly in the port's selected cycles, and every one of the
locked bench's eleven runs failed, with no assertion firing: the bench's SRAM
model reported a port-1 read of a word that port 0 was still writing. The
macro registers its chip select at the rising edge and drives the word line
from that select while the clock is low, so a port clock held low after an
access leaves the row open, and after a write the write drivers on, until the
next access. The gates therefore pass the edge after each selected cycle as
well, which registers the deselect as the free-running clock did:

==========  ==========================================  ========================================
port        enable                                      register added
==========  ==========================================  ========================================
port 0      ``p0_enable || p0_selected || !rst_n``      ``p0_selected`` (one per wrapper, six)
port 1      ``p1_enable || p1_read_issued || !rst_n``   none (``p1_read_issued`` is the select
                                                        of the last cycle)
==========  ==========================================  ========================================

The clocks also run while the core is in reset, whose deselected edges clear
whatever select a macro powered up with. On the workload, ``u_left_even``'s
port 0 is clocked in 2,570 cycles against 2,560 selected, and its port 1 in
4,981 against 4,578.

Register-group gates
--------------------

Groups whose registers all keep their value when none of their load
conditions holds have one gate each, at the root of the group's subtree.
Flip-flop counts are from the synthesized netlist, and the idle share is the
share of cycles after reset with the gate closed in the workload,
``back_to_back`` and ``random`` (seed 1) runs.

==================================  =============================================  ======  ===============
gate                                load conditions                                flops   idle
==================================  =============================================  ======  ===============
``u_gate.u_sweep_gate``             take, proceed, left and right reads and pops   187     48 / 37 / 73%
``u_gate.u_shadow_gate``            a shadow point arriving                        864     95 / 94 / 93%
``u_gate.u_window_gate``            take, shift                                    891     51 / 40 / 79%
``u_gate.u_left_queue``,            flush, issue, push, pop, reads in flight       208 +   48 to 52 /
``u_gate.u_right_queue``                                                           208     37 to 41 /
                                                                                           74 to 81%
``u_*_bucketer.u_stream_gate``      accept, store, release of a row                107 +   50 / 38 / 74%
                                                                                   107
``u_*_bucketer.u_read_gate``        the two read requests, three valid stages      83 +    25 to 28 /
                                                                                   113     29 to 34 /
                                                                                           60 to 62%
==================================  =============================================  ======  ===============

2,358 of the candidate gate's flip-flops and 410 of the bucketers' are
gated. The rest load in every cycle (the step outputs, ``row_push_q``, the
shadow target and counters, the bucketers' pending and valid stages,
``ready`` and ``write_pending``). Groups with an asynchronous reset also open
during reset, as the configuration gate does.

Assertions
----------

Each gate has its assertions beside it in ``rtl/``, inside ``ifndef
SYNTHESIS``, quiet while the reset is asserted or ``scan_en`` or
``test_mode`` is high. They run in every bench run, in the simulator and in
the sign-off's Verilator build, and a violation stops the run.

- SRAM port: the gated clock's pulses are counted and compared at each
  falling edge with the cycles that expect one (selected, the cycle after,
  reset or scan).
- Too narrow: while a group's gate is closed, the group's next-state values
  equal its registers (the registers now load next-state signals written in
  ``always_comb``).
- Too wide: while a group's gate is open, one of the load conditions as
  written in the registers' logic holds.

``make gate-probe`` copies the sources, breaks one enable at a time and runs
the workload test: all 20 breakages (each SRAM gate and each group stuck at 1
and at 0, a port 0 gate without the deselect edge or without the reset
edges, one that clocks writes alone, and port 1 gated by port 0's select)
fail on their own assertion, and the intact copy passes (25 s).

Equivalence
-----------

``make rtl-equivalence`` synthesizes 2.0's and 2.1's RTL and proves the
2.1 netlist equal to both RTLs with registers paired:

.. code-block:: text

   rtl_equivalence: clock gates: 26 in the new netlist, 21 added by the new RTL, 2768 flip-flops
     behind them, 12 macro clock pins behind them, 6 registers of the new RTL alone before their enables
   rtl_equivalence: against old RTL: PASS in 10 s: 7333 registers paired, 27 RTL registers that the
     netlist lacks, and its 26 clock gates taken as enables
   rtl_equivalence: against new RTL: PASS in 12 s: 7365 registers paired

The equivalence checker takes a library clock gate as the enable of its
flip-flops, but it compares a macro at its pins and cannot take a gated macro
clock. For the proof against 2.0 each gated macro clock pin is put back on
the plain clock on a copy of the netlist and the port's chip select is ORed
with the closed gate, which proves the gate open in every cycle where 2.0
selects the port. The twelve pins are named as not compared. A gate that
drops an edge in which the macro is deselected (the deselect edge or a
reset edge) passes this proof, and is left to the wrapper's assertions
(``make gate-probe`` shows them failing). Broken copies fail the proof: the
sweep gate without ``left_pop`` (differs at ``u_left_odd.u_macro.csb1``),
port 0's gate without ``p0_enable`` (at ``csb0``), and ``p0_selected`` also
read by the read-data capture (at the register records).

Bench, coverage and mutants
---------------------------

The sign-off's ``design`` and ``bench`` checks of ``cringle_sm_90_lp`` pass
(15 of 15 runs, the extra benches included), and the workload and random
runs also pass at 13.333 ns. Every output port and every wrapper's read-data
register, four-state with X, was equal to 2.0's in every cycle of the eleven
locked runs; that comparison ran before the reset edges were added to the
SRAM gates, which change only the macros' clocks during reset. Coverage is 99.7% of lines and 99.0% of branches. The release
draw's mutants with the locked bench: 93.3% (bar met) and 75.0% of the
control mutants (bar met). Survivors: 0 and 1 (known since release 1.0), 92,
96, 99 and 103 (the odd cells' cross compares, 2.0's 93, 95, 98 and 100
under new numbers), and 97, ``u_gate.right_remaining`` without its reset,
new in this draw. In the whole sign-off run the extra bench of directed
cross-compare cases kills 99 (R21).

97 cannot be reached: ``right_remaining`` is read only under ``right_pop``,
which needs a valid left point, and after any reset none arrives before a
take reloads ``right_remaining`` without reading it. ``make mutant-proofs``
holds this by k-induction (``right_remaining_reset``): the mutant and the
original candidate gate run on the same free inputs, with resets at any
time, and every other register, memory word and output stays equal (65 s);
a broken copy whose take keeps ``right_pending`` while ``right_remaining`` is
not zero is refuted at step 8. The harness frees the array's ``advance``
within its own conditions, takes clock gates as enables and does not model
scan shift. All twelve proof runs pass (6 min).

Synthesis
---------

At this change 2.1's synthesis read the wire values of release 2.0's fit,
which its layout then used (2.0's kept release 1.0's): 40,234 cells (2.0:
40,101), 7,345 flip-flops (7,339), 367,015 um2 (366,331 um2). From layout G
on it reads release 2.1's own fit at high effort: 37,941 cells, 7,345
flip-flops, 356,677 um2, +0.052 ns at the synthesis period (R20).

Not checked
-----------

The macro behaviour that needs the deselect edge is read from the macro's
netlist and seen in the bench's model, not simulated at transistor level. The
locked bench never raises ``scan_en`` or ``test_mode``, so the assertions'
quiet conditions and the gates' test enable are exercised only by the scan
shift check on the netlist. The probe runs the workload test alone for each
breakage.
