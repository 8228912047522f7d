Cringle-SM release history
==========================

Cringle-SM shipped as the 75 MHz part in releases 1.0, 1.1 and 1.2 and as the
90 MHz grade in releases 2.0 and 2.1, each built from the release before it.
The compact derivative followed as release 3.0. The current release, 4.0, is
described in the Cringle-SM README.

Each release stays buildable from this checkout. Release 1.0's sources are
``rtl/``, ``tb/``, ``model/`` and ``tests/`` as release 1.0 shipped them. Each
later release is the one before with its patch in ``eco/``, applied by make to
a copy under ``build/``, and an engineering change on the routed database of
the release before it (specification, Engineering change).

+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| release | commit      | what changed                   | layout                       | sign-off                            |
+=========+=============+================================+==============================+=====================================+
| 3.0     | ``e31793d`` | release 2.1's design in a      | R25 layout A,                | ``make signoff RELEASE=3.0``        |
|         |             | quarter less area, new         | ``make final-3.0`` in        | (``signoff/cringle_sm_90_compact``  |
|         |             | outline, pins and layers       | ``build/flow_3_0``           | ``.toml``)                          |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| 2.1     | ``24fa940`` | the 90 MHz grade's power:      | R20 layout H,                | ``make signoff RELEASE=2.1``        |
|         |             | clock gates on the SRAM ports  | ``make final-2.1`` in        | (``signoff/cringle_sm_90_lp.toml``) |
|         |             | and idle groups, new layout    | ``build/flow_2_1``           |                                     |
|         |             | with 2.0's abstract            |                              |                                     |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| 2.0     | ``04ad213`` | the 90 MHz grade: logic        | R15 layout D,                | ``make signoff RELEASE=2.0``        |
|         |             | restructured, new layout with  | ``make final-2.0`` in        | (``signoff/cringle_sm_90.toml``)    |
|         |             | 1.2's abstract                 | ``build/flow_2_0``           |                                     |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| 1.2     | ``ced569f`` | three-flop synchronizers,      | R11, ``make eco-1.2`` on     | ``make signoff RELEASE=1.2``        |
|         |             | metal only                     | 1.1's final database         | (``signoff/cringle_sm_1_2.toml``)   |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| 1.1     | ``6f4e317`` | reset values 96, 3, 20; 228    | R09, ``make eco-1.1`` on     | ``make signoff RELEASE=1.1``        |
|         |             | spare clusters                 | 1.0's final database         | (``signoff/cringle_sm_1_1.toml``)   |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+
| 1.0     | ``f2579b4`` | first release                  | R07, ``make final``          | ``make signoff RELEASE=1.0``        |
|         |             |                                |                              | (``signoff/cringle_sm.toml``)       |
+---------+-------------+--------------------------------+------------------------------+-------------------------------------+

Releases 2.0 and 2.1 are not engineering changes. Release 2.0's sources are
release 1.2's with ``eco/release_2_0.patch`` in ``build/src_2_0``, 2.1's are
2.0's with ``eco/release_2_1.patch`` in ``build/src_2_1``, and each layout is
a new run of the same stage scripts with its own settings (specification,
Release 2.0 and Release 2.1).

Release 3.0
-----------

Release 3.0 is the compact derivative of the 90 MHz low-power grade: release
2.1's design (the frozen RTL, bench, clocks and budgets, with ``core_clk`` at
11.111 ns, ss, 1.60 V, 100 C) in a die of 2366.24 x 1487.84 um, about a
quarter smaller than release 2.1's. The ports keep release 2.1's edges and
order, while the outline, the pins' places, the power grid, the clock tree and
every layer are new. Its release commit is ``e31793d``; ``make signoff
RELEASE=3.0`` from a clean clone of ``399aa81`` ended in SIGNOFF PASS with 30
checks and every own check passed in 45 minutes (R33), and its layout is the
one of ``runs/release_3_0.sha256``.

Its RTL is release 2.1's from the patch chain, unchanged; its layout is the
same stage scripts in ``build/flow_3_0`` with the compact floorplan, whose
outline, stacks, spaces and pins the Cringle-SM specification (Release 3.0)
derives from net counts. The figures come from layout A of R25, built at
``c987f84`` with 8 threads, on which the whole sign-off run of level
``cringle_sm_90_compact`` (R26) passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the level yet; its figures were then
recorded. ``signoff run signoff/cringle_sm_90_compact.toml --release`` on the same build then ended in SIGNOFF PASS with 31 checks (R26). The release run (R27) ran ``make signoff`` from a clean clone of ``e31793d`` with an empty build in 39 minutes: SIGNOFF PASS with 30 checks, every own check passed, and the layout equal byte for byte to layout A (``runs/release_3_0.sha256``).
The Cringle-SM integration notes (Release 3.0) say what changed for the
integrator.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0
     - run
   * - die area
     - 3,520,000 to 3,521,200 um2
     - 3,520,587 um2; placed, standard cells and macros fill 64.8% of the core
     - R26 sign-off, R25 detailed placement
   * - power at the workload, sign-off's analysis
     - <= 82.8 mW
     - 76.56 mW (estimate; 2.1: 74.34)
     - R26 sign-off
   * - power, rows at the video rate and back to back
     - a figure
     - 86.22 and 106.44 mW, steady back to back 109.30 mW (estimates; 2.1: 83.67, 103.07 and 105.77); whole run 77.01 mW
     - R26 ``make power-windows``
   * - core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty
     - slack >= 0 at 11.111 ns
     - +0.765 ns (2.1: +1.029)
     - R26 sign-off
   * - hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.113 ns (2.1: +0.114)
     - R26 sign-off
   * - scan shift at 25 MHz
     - slack >= 0
     - +16.02 ns setup, +0.113 ns hold
     - R26 sign-off
   * - function
     - release 2.1's RTL as frozen
     - 15 of 15 bench runs pass, release 2.1's bench as released
     - R26 sign-off bench
   * - pin order
     - release 2.1's
     - 0 changes against release 2.1's final DEF
     - R26 sign-off ``frozen``
   * - every stage within its own margin
     - 0 misses
     - 0 misses (synthesis +0.052 ... detailed route +0.341 ns)
     - R26 ``make stage-margins``
   * - global-route overflow after the last pass
     - none before detailed routing
     - 0
     - R24, R26 ``make overflow-figure``
   * - row interval, full rows back to back
     - <= 300 cycles
     - 284 cycles
     - R26 bench
   * - row latency, last point in to last match out
     - <= 640 cycles
     - 581 cycles
     - R26 bench
   * - size
     - at most 72,000 cells
     - 37,428 (synthesis 37,935)
     - R26 sign-off
   * - macro area, six SRAMs
     - at least 1,700,000 um2
     - 1,707,231 um2
     - R26 sign-off
   * - static IR drop per rail, 3.6 mW per SRAM
     - <= 3%
     - 0.255% VPWR, 0.247% VGND (estimate; planned 0.34%, 2.1: 0.23%)
     - R26 sign-off
   * - SRAM clock no earlier than its capture registers
     - lead <= 0
     - -0.402 ns at ss, -0.110 ns at ff
     - R25 final stage
   * - ``core_clk`` tree at ss, tree stage and routed
     - skew 0.2 ns aim
     - 4.325 to 4.458 ns (skew 0.133), routed 4.225 to 4.647 ns (skew 0.422); 679 buffers at the tree stage, 699 and 11.3 mW final (2.1: 658, 10.6 mW, routed skew 0.352)
     - R25
   * - RC correlation, global route against extraction
     - within 10% a layer, 0.4 ns on 200 endpoints
     - worst met4 +7.3%, endpoints within 0.228 ns, on 2.1's fit
     - R26 ``make rc-correlation``
   * - scan chains, control outputs after reset
     - 8 in core_clk and 1 in ring_clk, never unknown
     - 9 of 9 chains shift, no unknown output
     - R26 own checks
   * - DRC (KLayout deck), LVS, antennas
     - clean
     - 0 violations, clean, 0 nets
     - R26 sign-off
   * - coverage of lines and branches
     - >= 90%
     - 99.7% and 99.0%
     - R26 sign-off
   * - mutants caught, all and control
     - 85% and 70% (26 of 30, 14 of 20)
     - 27 of 30 and 15 of 20 by the locked bench alone; 28 and 16 in the whole run
     - R26 sign-off

Power, static drop and the SRAM paths rest on the SRAMs' typical-only view
and are estimates.

Closed:

- The lock of ``cringle_sm_90_compact``; the bench, cases and patches are release 2.1's as released.
- The floorplan derived from net counts before any layout (specification, Release 3.0; R23): stacks side by side under the north edge, inner gaps of 97.98 and 118.68 um by count, ``u_right_odd``'s 72 north pins counted, own pin centres in the same order, the 1.x grid pattern with new strap ends. ``scripts/check_floorplan.py --plan compact`` holds it, and fails on seven kinds of broken copy.
- The trial at global routing (R24): overflow along the gaps, cured by soft blockages beside the stacks; no overflow before detailed routing.
- Sign-off of layout A (R26): 30 checks passed, ``record`` then given its rows; release 2.1 rebuilt from a clean clone to its digests (R26).
- Survivor 1 of release 2.1's draw (slot -1 source) proved unreachable under ``make mutant-proofs``, refuted on a broken copy.
- The review findings F1 to F5 as rows of the Cringle-SM design review.

Open, and listed in the Cringle-SM verification:

- ``make signoff RELEASE=2.1`` was not run for release 3.0 (it was in release 4.0, R30); release 2.1's layout was rebuilt from clean clones to its digests (R26, R27).
- The rows at the video rate draw 86.22 mW, 3.4 mW over the 82.8 mW that binds the sign-off's whole-run figure (76.56 mW, met), and back-to-back rows 106.44 mW; plan the supply for 106 to 109 mW.
- The routed skew of ``core_clk`` is 0.422 ns at ss against the 0.2 ns the tree is built to (timing met). The growth lies in the trunk nets, which the router lays 42% on met2; a clock wire estimate on met2 and met3 changed nothing, and the cause is not fixed (R25).
- The insertion delay did not fall as planned (4.23 to 4.65 ns against 2.1's 3.75 to 4.10 ns).
- ``u_right_odd``'s port 0 read capture stands at the top of the band, not beside its north pins; its read meets timing with +1.92 ns at global routing (R24).
- The three proofs of the odd cells' compares are made on a 27-slot band array, not the release's 31.
- Carried from 2.1: the SRAM clock pins are not compared by equivalence; the locked bench never raises ``scan_en`` or ``test_mode``; metastability is not simulated; glitch power is left out; SRAM paths, power and drop rest on a typical-only view (estimates); density rules are not run and there is no metal fill; 2 repair buffers stand beyond a spare kind's reach.

Release 2.1
-----------

Release 2.1 is the low-power release of the 90 MHz grade (``core_clk`` at
11.111 ns, ss, 1.60 V, 100 C) and took release 2.0's place. It brings the
90 MHz grade's power at the workload within the 75 MHz part's 82.8 mW, which
the chip's supply and thermal plan was made for. It has release 2.0's function
cycle for cycle and release 2.0's abstract (outline, pins, pin order, macros
and grid), so it takes 2.0's place in the chip, and new base layers.

Its RTL is release 2.0's with ``eco/release_2_1.patch``, which adds a clock
gate on each of the twelve SRAM ports and on nine idle register groups, each
with its own assertions, and moves no register. ``make rtl-equivalence``
proves it equal to release 2.0's. Its layout is the same stage scripts run at
11.111 ns in ``build/flow_2_1``, with its own wire fit and settings
(specification, Release 2.1).

Its release commit is ``24fa940``. The figures come from layout H of R20,
built at ``a4fc76d``, on which the whole sign-off run of level
``cringle_sm_90_lp`` passed every check but ``record``, whose reference rows
it then gave, and ``signoff run --release`` ended in **SIGNOFF PASS** (R21).
The release run (R22) rebuilt it byte for byte from a clean clone of
``24fa940`` (``runs/release_2_1.sha256``), where ``make signoff``, which
then signed off release 2.1, ended in **SIGNOFF PASS** with every own check
passing in 40 minutes, and so did ``make signoff RELEASE=2.0`` from a second
clean clone. Release 2.1's layout is R21's byte for byte. The Cringle-SM
integration notes (Release 2.1) say what changed for the integrator.

+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| target                   | limit          | release 2.1                  | release 2.0      | release 1.2    | run                         |
+==========================+================+==============================+==================+================+=============================+
| power at the workload,   | <= 82.8 mW     | 74.3 mW (estimate)           | 100.6 mW         | 82.8 mW        | R21 / R16 / R11 sign-off    |
| sign-off's analysis      |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| power, rows at the video | a figure       | 83.7 mW (estimate)           | 106.8 mW         | 87.4 mW        | R21 / R18                   |
| rate (steady)            |                |                              |                  |                | ``make power-windows``      |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| power, rows back to back | a figure       | 103.1 mW (estimate)          | 118.7 mW         | 97.0 mW        | R21 / R18                   |
| (heaviest sustained)     |                |                              |                  |                | ``make power-windows``      |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| core clock, setup at ss  | slack >= 0     | +1.029 ns at 11.111 ns       | +0.444 ns at     | +1.767 ns at   | R21 / R16 / R11 sign-off    |
| 1.60 V 100 C, 5% OCV,    |                |                              | 11.111 ns        | 13.333 ns      |                             |
| 0.4 ns uncertainty       |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| hold at ff, 50 ps        | slack >= 0     | +0.114 ns                    | +0.120 ns        | +0.072 ns      | R21 / R16 / R11 sign-off    |
| uncertainty              |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| scan shift at 25 MHz     | slack >= 0     | +15.88 ns setup, +0.114 ns   | +16.18 ns,       | +15.63 ns,     | R21 / R16 / R11 sign-off    |
|                          |                | hold                         | +0.120 ns        | +0.072 ns      |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| function                 | release 2.0's, | RTL proved equal, 7,333      | release 1.2's,   | \-             | R21                         |
|                          | cycle for      | registers paired, the 12     | proved           |                | ``make rtl-equivalence``,   |
|                          | cycle          | SRAM clock pins held by      |                  |                | sign-off bench              |
|                          |                | assertions; locked bench     |                  |                |                             |
|                          |                | passes at 11.111 ns,         |                  |                |                             |
|                          |                | handshake and reset runs     |                  |                |                             |
|                          |                | also at 11.05 and 11.17 ns   |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| clock gates' assertions  | each seen to   | 20 of 20 breakages caught    | \-               | \-             | R21 ``make gate-probe``     |
|                          | fail on a      |                              |                  |                |                             |
|                          | broken copy    |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| abstract                 | release 2.0's  | frozen check: pins, pin      | release 1.2's    | \-             | R21 sign-off,               |
|                          |                | order, outline kept; LEF     |                  |                | ``make compare-views``      |
|                          |                | pins and obstructions equal  |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| ``core_clk`` insertion   | a figure       | 3.748 to 4.101 ns, skew      | 4.302 to 4.580   | 3.489 to 3.675 | R21 final stage             |
| at ss, routed            | beside 2.0's   | 0.352 ns                     | ns, 0.278 ns     | ns (R07)       |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| clock tree buffers, tree | figures beside | 658 buffers, 10.6 mW at the  | 949 buffers,     | 542 buffers,   | R21 / R18                   |
| power                    | 2.0's          | workload                     | 13.7 mW          | 10.3 mW        | ``make power-windows``      |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| every stage within its   | 0 misses       | 0 misses (margins 1.0, 0.6,  | 0                | 0              | R21 ``make stage-margins``  |
| own margin               |                | 0.4, 0.35, 0.1 ns)           |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| global-route capacitance | within 10% a   | worst met3 -7.9% (own fit)   | worst met4 -3.0% | -7.5% (R07)    | R21 ``make rc-correlation`` |
| against extraction       | layer          |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| slack of the 200 worst   | within 0.4 ns  | 0.339 ns                     | 0.319 ns         | 0.338 ns (R07) | R21 ``make rc-correlation`` |
| endpoints                | of extraction  |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| global-route overflow    | none before    | 0                            | 0 (layout D      | \-             | R20 / R15                   |
| after the last pass      | detailed       |                              | rebuilt)         |                | ``make overflow-figure``    |
|                          | routing        |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| port registers           | within the     | passes; port skew 0.158 ns   | passes; 0.129 ns | passes         | R21 sign-off                |
|                          | clock check's  |                              |                  |                |                             |
|                          | window         |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| row interval, full rows  | <= 300 cycles  | 284 cycles (3.16 us)         | 284              | 284            | R21 bench                   |
| back to back             |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| row latency, last point  | <= 640 cycles  | 581 cycles (6.46 us)         | 581              | 581            | R21 bench                   |
| in to last match out     |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| size                     | at most 72,000 | 37,935 synthesized           | 40,095           | 35,843         | R21 sign-off                |
|                          | cells          |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| static IR drop per rail, | <= 3%          | 0.23% (estimate)             | 0.31%            | 0.25%          | R21 sign-off                |
| 3.6 mW per SRAM          |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| SRAM clock no earlier    | lead <= 0      | -0.088 ns                    | -0.070 ns        | -0.097 ns      | R21 final stage             |
| than its capture         |                |                              |                  |                |                             |
| registers                |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| scan chains              | 8 in core_clk, | 9 of 9 shift correctly (903  | 9 of 9           | 9 of 9         | R21 own checks              |
|                          | 1 in ring_clk  | or 904 each, 109)            |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| control outputs after    | never unknown  | 0 unknown, RTL and netlist   | 0                | 0              | R21 own checks              |
| reset                    |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| spare cells              | release 2.0's  | 7 of 51,677 logic cells      | 9 of 56,097      | \-             | R21                         |
|                          | mix and grid,  | beyond a kind's reach        |                  |                | ``make spare-coverage-2.1`` |
|                          | reach as a     |                              |                  |                |                             |
|                          | figure         |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| DRC (KLayout deck), LVS, | clean          | 0 markers, pass, pass        | same             | same           | R21 sign-off                |
| antennas                 |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| hand-off views read back | no error,      | pass                         | pass             | pass           | R21 ``make views``          |
|                          | ports and      |                              |                  |                |                             |
|                          | supplies alike |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| coverage of lines and    | >= 90%         | 99.7% and 99.0%              | 99.7%, 99.1%     | 99.7%, 99.0%   | R21 sign-off                |
| branches                 |                |                              |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+
| mutants caught, all and  | 26 of 30 and   | 27 of 30 and 15 of 20 with   | 26, 15           | 27, 18         | R21 sign-off                |
| control                  | 14 of 20       | the locked bench alone; 28   |                  |                |                             |
|                          |                | and 16 with the extra        |                  |                |                             |
|                          |                | benches                      |                  |                |                             |
+--------------------------+----------------+------------------------------+------------------+----------------+-----------------------------+

Power, static drop and the SRAM paths rest on the SRAMs' typical-only view
and are estimates. Power is given three ways from one analysis of the final
netlist at the typical corner, with the activity windowed (``make
power-windows``). The whole workload run gives the sign-off's figure, the rows
alone at the video rate give the steady state, and rows back to back give the
heaviest load that the block sustains. The goal binds the sign-off's figure,
74.3 mW, which meets it with 8.5 mW to spare. The rows alone draw 83.7 mW,
0.9 mW over the goal's figure but 3.7 mW under the 75 MHz part's 87.4 mW for
the same window. Rows back to back draw 103.1 mW, 6.1 mW more than the 75 MHz
part's 97.0 mW and 15.6 mW less than release 2.0's. Gating saves the most
where the block idles, so the saving shrinks as the load grows (26.5, 23.1 and
15.6 mW against release 2.0). R18 is the power work list of release 2.0 by
unit and kind, against which each measure was judged.

Closed in release 2.1:

- the power goal
- the twelve SRAM port gates and nine group gates, each with assertions seen
  to fail on a broken copy
- the insertion delay, about 0.5 ns below release 2.0's at ss, with its cause
  in R20
- the overflow figure of every layout
- directed cases or proofs for release 2.0's four cross-compare survivors
- the release 2.0 review's findings E1 to E4 (Cringle-SM design review)

Open in release 2.1:

- Rows back to back draw 6.1 mW more than the 75 MHz part's at back-to-back
  rows, which the chip's supply plan must allow for (Cringle-SM integration
  notes, Release 2.1).
- The routed skew at ss is 0.35 ns, over the 0.2 ns that the tree is built to,
  with setup and hold met (R20).

Also open, and listed in the Cringle-SM verification:

- The twelve SRAM clock pins are not compared by the equivalence checker and
  rest on the wrappers' assertions.
- The macro's need of the deselect edge is read from its netlist and the
  bench's model, not simulated at transistor level.
- The bench never raises ``scan_en`` or ``test_mode``, so the assertions'
  quiet conditions are seen only in the scan shift check.
- The survivors' proofs rest on their stated assumptions, and the slot -1
  survivor has neither test nor proof.
- 7 repair buffers lie beyond a spare kind's reach.
- Metastability is not simulated.
- The ``frame_misaligned`` latency is not checked exactly.
- Glitch power is left out.
- The SRAM paths, power and drop rest on a typical-only view.
- The density rules were not run and the block ships without metal fill.

RTL freeze of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's RTL is frozen at commit ``902649b`` (``eco/release_2_1.patch``,
unchanged since), now that a layout of it meets every stage's margin. That
layout is layout H, synthesis included (R21, ``make stage-margins``). Layout F
had missed synthesis's margin by 0.099 ns with release 2.0's wire values. A
later change of the patch needs a reason from a report, a review or a failing
test.

Make targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==========================================================
target                                    result
========================================  ==========================================================
``make synth-2.1``                        release 2.1's netlist in ``build/synth_2_1``
``make place-2.1`` to ``make final-2.1``  release 2.1's layout stages (``place-2.1``, ``route-2.1``,
                                          ``eco-2.1``, ``final-2.1``) in ``build/flow_2_1``
``make rtl-equivalence``                  release 2.1's RTL proved equal to release 2.0's, registers
                                          paired, clock gates taken as enables
``make gate-probe``                       each clock gate's assertions run on 20 broken copies of
                                          release 2.1's sources; each must fail
``make mutant-cases``                     the directed cross-compare cases run on broken copies of
                                          the odd band cell
``make power-windows``                    power by unit and kind, SRAM port and group rates, and
                                          power over the whole workload run, rows at the video rate
                                          and rows back to back (``POWER_RELEASE=1.2``, ``2.0`` or
                                          ``2.1``; 1.2 first)
``make spare-coverage-2.1``               spare reach on release 2.1's final layout, as a figure
``make compare-views``                    the release's views against the release before it; release
                                          2.1's and 2.0's LEF pins and obstructions must equal those
                                          of the release before
``make views RELEASE=2.1``                release 2.1's hand-off views in ``build/views_2_1``
``make signoff RELEASE=2.1``              release 2.1 from a clean checkout, release 2.0 rebuilt to
                                          its digests, the sign-off command and the project's own
                                          checks
========================================  ==========================================================

Release 2.0
-----------

Release 2.0 is a new tapeout of the block for a camera pair at 2048 x 1536
and 144 frames/s, which leaves 407 cycles a row at 90 MHz. It has release
1.2's function cycle for cycle and release 1.2's abstract (outline, pins, pin
order, macros and grid), so that it takes 1.2's place in the chip, and new
base layers. Release 1.2 stays the 75 MHz part.

Its RTL is release 1.2's with ``eco/release_2_0.patch``, which restructures
the band cells' compares and the bucketers' ``ready`` and moves no register.
``make rtl-equivalence`` proves it equal to release 1.2's. Its layout is
release 1.0's stage scripts run at 11.111 ns in ``build/flow_2_0``, with spare
clusters laid before detailed placement, release 2.0's own stage margins and
wire RC fit, and a routed ECO stage.

Its release commit is ``04ad213``. The figures come from layout D of R15, on
which the whole sign-off run of level ``cringle_sm_90`` ended in **SIGNOFF
PASS** (R16). The release run (R17) rebuilt it byte for byte from a clean
clone, where ``make signoff``, which then signed off release 2.0, and
``signoff run --release`` ended in **SIGNOFF PASS**, and so did ``make signoff
RELEASE=1.2``. Release 2.0's layout is R16's byte for byte
(``runs/release_2_0.sha256``), since it is 2.1's frozen start. The Cringle-SM
integration notes (Release 2.0) say what changed for the integrator.

+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| target                     | limit            | release 2.0                    | release 1.2        | run                         |
+============================+==================+================================+====================+=============================+
| core clock, setup at ss    | slack >= 0       | +0.444 ns at 11.111 ns         | +1.767 ns at       | R16 / R11 sign-off          |
| 1.60 V 100 C, 5% OCV, 0.4  |                  |                                | 13.333 ns          |                             |
| ns uncertainty             |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| hold at ff, 50 ps          | slack >= 0       | +0.120 ns                      | +0.072 ns          | R16 / R11 sign-off          |
| uncertainty                |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| scan shift at 25 MHz       | slack >= 0       | +16.18 ns setup, +0.120 ns     | +15.63 ns, +0.072  | R16 / R11 sign-off          |
|                            |                  | hold                           | ns                 |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| every stage within its own | 0 misses         | 0 misses (margins 1.0, 0.6,    | 0 (R06)            | R16 ``make stage-margins``  |
| margin                     |                  | 0.4, 0.35, 0.1 ns)             |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| global-route capacitance   | within 10% a     | worst met4 -3.0%               | worst met4 -7.5%   | R15 ``make rc-correlation`` |
| against extraction         | layer            |                                | (R07)              |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| slack of the 200 worst     | within 0.4 ns of | 0.319 ns                       | 0.338 ns (R07)     | R15 ``make rc-correlation`` |
| endpoints                  | extraction       |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| function                   | release 1.2's,   | RTL proved equal, 7,338        | \-                 | R14                         |
|                            | cycle for cycle  | registers paired; locked bench |                    | ``make rtl-equivalence``,   |
|                            |                  | passes at 11.111 ns            |                    | R16 bench                   |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| abstract                   | release 1.2's    | frozen check: pins, pin order, | \-                 | R16 sign-off,               |
|                            |                  | outline kept; LEF pins and     |                    | ``make compare-views``      |
|                            |                  | obstructions equal             |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| port registers             | within the clock | clocks check passes; port skew | passes             | R16 sign-off                |
|                            | check's window   | 0.129 ns                       |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| row interval, full rows    | <= 300 cycles    | 284 cycles (3.16 us)           | 284 cycles         | R16 bench                   |
| back to back               |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| row latency, last point in | <= 640 cycles    | 581 cycles (6.46 us)           | 581 cycles         | R16 bench                   |
| to last match out          |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| size                       | at most 72,000   | 40,095 synthesized             | 35,843             | R16 sign-off                |
|                            | cells            |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| static IR drop per rail,   | <= 3%            | 0.31% (estimate)               | 0.25%              | R16 / R11 sign-off          |
| 3.6 mW per SRAM            |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| power at the workload      | a figure         | 100.6 mW (estimate)            | 82.8 mW            | R16 / R11 sign-off          |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| SRAM clock no earlier than | lead <= 0        | -0.070 ns                      | -0.097 ns          | R15 final stage             |
| its capture registers      |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| scan chains                | 8 in core_clk, 1 | 9 of 9 shift correctly (903    | 9 of 9             | R16 own checks              |
|                            | in ring_clk      | each, 109)                     |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| control outputs after      | never unknown    | 0 unknown, RTL and netlist     | 0                  | R16 own checks              |
| reset                      |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| spare cells                | release 1.1's    | 242 clusters, 3,388 cells; 9   | 228 clusters       | R15                         |
|                            | mix and grid,    | of 56,097 logic cells beyond a |                    | ``make spare-coverage-2.0`` |
|                            | reach as a       | kind's reach                   |                    |                             |
|                            | figure           |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| DRC (KLayout deck), LVS,   | clean            | 0 markers, pass, pass          | same               | R16 sign-off                |
| antennas                   |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| hand-off views read back   | no error, ports  | pass                           | pass               | R16 ``make views``          |
|                            | and supplies     |                                |                    |                             |
|                            | alike            |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| coverage of lines and      | >= 90%           | 99.7% and 99.1%                | 99.7%, 99.0%       | R16 sign-off                |
| branches                   |                  |                                |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+
| mutants caught, all and    | 26 of 30 and 14  | 26 of 30 and 15 of 20 (locked  | 27, 18             | R16 sign-off                |
| control                    | of 20            | bench alone)                   |                    |                             |
+----------------------------+------------------+--------------------------------+--------------------+-----------------------------+

Power and static drop rest on the SRAMs' typical-only view and are
estimates. The handshake and reset runs also ran at 11.05 and 11.17 ns, and
a phase bench walked the ring edges through the core period. The windows
they show are those of release 1.2 (Cringle-SM verification, Release 2.0 at
90 MHz).

Open in release 2.0, and listed in the Cringle-SM verification:

- Four survivors of release 2.0's mutant draw in the new cross compares (no
  random seed from 3 to 44 reaches them, and no proof shows them equivalent),
  besides the earlier ones.
- 9 repair and clock buffers lie beyond a spare kind's reach, since the spares
  are laid before the tree.
- Metastability is not simulated.
- The ``frame_misaligned`` latency is not checked exactly.
- Glitch power is left out.
- The SRAM paths, power and drop rest on a typical-only view.
- The density rules were not run and the block ships without metal fill.
- Synthesis keeps release 1.0's wire values.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL froze at commit ``6278799``, once its trial layout met every
stage's margin (R15, layout B). A later change of ``eco/release_2_0.patch``
needs a reason from a report, a review or a failing test.

Make targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  ==========================================================
target                                    result
========================================  ==========================================================
``make synth-2.0``                        release 2.0's netlist in ``build/synth_2_0``
``make place-2.0`` to ``make final-2.0``  release 2.0's layout stages (``place-2.0``, ``route-2.0``,
                                          ``final-2.0``) in ``build/flow_2_0``
``make rtl-equivalence RELEASE=2.0``      release 2.0's RTL proved equal to release 1.2's
``make start-check-2.0``                  release 2.0's rebuilt netlists and DEF against
                                          ``runs/release_2_0.sha256``
``make spare-coverage-2.0``               spare reach on release 2.0's final layout, as a figure
``make timing-classes``                   worst slack of each path class at every stage of release
                                          2.0 (``CLASSES_OF=2.1``: release 2.1; ``CLASSES_OF=1.2``:
                                          release 1.2 at 90 MHz, R13)
========================================  ==========================================================

Release 1.2
-----------

Release 1.2 gives every synchronizer of a clock-domain crossing and of a
reset release three flip-flops, as the chip's reliability rules require. These
are the request, acknowledge, core-ready and three status synchronizers and
both reset synchronizers, eight new registers. What the ports show moves by
one edge of the receiving clock (the Cringle-SM integration notes, Release
1.2, list every figure).

Chip integration holds release 1.1's base layers, so the change was made in
the metal layers alone on release 1.1's routed layout. Eight of release 1.1's
spare flip-flops (seven sdfrtp_1, one sdfstp_1 between two spare inverters)
and one spare buffer became the new stages, only the 46 nets whose pins
changed were routed again, on met1 to met3, and no cell was added, moved,
resized or removed. The masks that differ from release 1.1's are li1, mcon,
met1, via, met2, via2 and met3, and the layers via3, met4, via4 and met5 are
unchanged.

Its figures come from the layout of record R11 in ``runs/``, built at commit
``ab797b6``, on which the whole sign-off run passed every check but
``record``, whose reference rows it then gave. Its release commit is
``ced569f``. The release run (R12) rebuilt the same layouts, byte for byte,
from a clean clone of ``ced569f``. There ``make signoff``, which then signed
off release 1.2, ended in **SIGNOFF PASS** with every own check passing, and
so did ``signoff run --release`` and ``make signoff RELEASE=1.1`` and
``RELEASE=1.0`` for the earlier releases on their own. Release 1.2's layout
is R11's byte for byte (``runs/release_1_2.sha256``). The Cringle-SM
integration notes (Release 1.2) say what changed for the integrator.

+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| target                     | limit            | release 1.2                      | release 1.1        | run                       |
+============================+==================+==================================+====================+===========================+
| synchronizers              | three flip-flops | 8 of 8 stages added; crossings   | two                | R11 sign-off              |
|                            | in each          | check with ``stages = 3`` passes |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| ports after a reset        | one              | streams open at core edge 4,     | edge 3, beat at 4; | R12 bench                 |
|                            | receiving-clock  | first beat at 5; ring acts from  | ring from 4; flags |                           |
|                            | edge later       | edge 5; flags in 3 ring edges    | in 2               |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| handshake                  | two ring and two | updates dropped at ring edges 2  | 2 to 6             | R12 bench                 |
|                            | core periods     | to 8 after a taken one, taken at |                    |                           |
|                            | longer           | 9                                |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| metal-only change          | no base-layer    | frozen check passes: 0 added, 0  | (start)            | R11 sign-off              |
|                            | change, grid and | removed, 0 resized, 0 moved, 46  |                    |                           |
|                            | upper layers     | nets rerouted (the changed       |                    |                           |
|                            | held             | ones); via3 to met5 unchanged    |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| rebuilt starts             | release 1.0's    | equal (``make start-check``,     | \-                 | R11                       |
|                            | and 1.1's        | ``start-check-1.1``)             |                    |                           |
|                            | digests          |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| core clock, setup at ss    | slack >= 0 at    | +1.767 ns                        | +1.767 ns          | R11 / R09 sign-off        |
| 1.60 V 100 C, 5% OCV, 0.4  | 13.333 ns        |                                  |                    |                           |
| ns uncertainty             |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| hold at ff, 50 ps          | slack >= 0       | +0.072 ns                        | +0.071 ns          | R11 / R09 sign-off        |
| uncertainty                |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| scan shift at 25 MHz       | slack >= 0       | +15.63 ns setup, +0.072 ns hold  | +15.63 ns, +0.071  | R11 / R09 sign-off        |
|                            |                  |                                  | ns                 |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| clock leaf nets that took  | timed at ff,     | 6 nets, 79 sinks, shift up to 27 | \-                 | R11                       |
| a new pin                  | each sink's      | ps at ff and 72 ps at ss, worst  |                    | ``make clock-sink-shift`` |
|                            | shift            | hold 0.167 ns                    |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| row interval, full rows    | <= 300 cycles    | 284 cycles                       | 284 cycles         | R11 / R09 sign-off, bench |
| back to back               |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| row latency, last point in | <= 640 cycles    | 581 cycles                       | 581 cycles         | R11 / R09 sign-off, bench |
| to last match out          |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| scan chains                | 8 in core_clk, 1 | 9 of 9 shift correctly; chains   | 9 of 9; 902, 903,  | R11 own checks            |
|                            | in ring_clk      | 0, 2, 8 at 903, 904, 109         | 103                |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| control outputs after      | never unknown    | 0 unknown, RTL and netlist       | 0                  | R11 / R09 own checks      |
| reset                      |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| spare cells left           | a figure         | 927 of 48,608 logic cells lost a | 0 lost             | R11                       |
|                            |                  | kind within reach                |                    | ``make spare-reach-left`` |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| static IR drop per rail, 3 | <= 3%            | 0.25% (estimate)                 | 0.25%              | R11 / R09 sign-off        |
| mW per SRAM                |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| SRAM clock no earlier than | lead <= 0        | -0.097 ns                        | -0.097 ns          | R12 / R09 final stage     |
| its capture registers      |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| DRC (KLayout deck), LVS,   | clean            | 0 markers, pass, pass            | same               | R11 / R09 sign-off        |
| antennas                   |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| hand-off views read back   | no error, ports  | pass; LEF pins as release 1.1's, | pass               | R11 ``make views``,       |
|                            | and supplies     | core_clk port arcs within 27 ps  |                    | ``make compare-views``    |
|                            | alike            |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| coverage of lines and      | >= 90%           | 99.7% and 99.0%                  | same               | R11 / R09 sign-off        |
| branches                   |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| mutants caught, all and    | >= 85% and 70%   | 27 of 30 and 18 of 20            | 27, 18 (R10)       | R12 sign-off              |
| control                    |                  |                                  |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+
| size                       | about 36,000     | 35,843 synthesized, placed as    | 35,530             | R11 sign-off              |
|                            | cells            | release 1.1                      |                    |                           |
+----------------------------+------------------+----------------------------------+--------------------+---------------------------+

Power and static drop rest on the SRAMs' typical-only view and are
estimates. The global-route RC correlation and the stage margins belong to
the layout run and are release 1.0's (R07).

Open in release 1.2, and listed in the Cringle-SM verification:

- Metastability is not simulated, so the extra edge that a late-resolving
  first stage can add to the handshake window is stated, not tested.
- The ``frame_misaligned`` latency is not checked exactly.
- Mutants that no test of the block reaches remain (the backtrace's clock gate
  enable and the queue's held pointer are shown unable to change state by the
  proofs of ``make mutant-proofs``, outside CI).
- Glitch power is left out.
- The SRAM paths, power and drop rest on a typical-only view read beyond its
  0.04 ns slew range.
- The density rules were not run and the block ships without metal fill.
- The endpoint correlation keeps a known pessimism of about 0.15 ns on short
  nets.
- The placer does not follow the planned west-to-east strip.
- Release 1.1's change rewrote the wires of 586 untouched nets.
- The pending configuration's own reset value is checked only indirectly.

Make targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =========================================================================
target                     result
=========================  =========================================================================
``make synth-1.2``         release 1.2's netlist in ``build/synth_1_2``
``make eco-1.2``           release 1.2: the metal-only change on release 1.1's final layout, in
                           ``build/eco_1_2``
``make start-check-1.2``   release 1.2's rebuilt netlist and DEF against ``runs/release_1_2.sha256``
``make spare-assignment``  release 1.2's spare assignment and its report
``make clock-sink-shift``  arrival shift and hold of every sink on the clock leaf nets that release
                           1.2 loaded
``make masks``             the layers whose shapes differ between release 1.1's and 1.2's GDS
``make spare-reach-left``  the cells that lost a spare kind within reach in release 1.2
=========================  =========================================================================

Release 1.1
-----------

Release 1.1 changes three reset values to 96, 3 and 20 and adds 228 spare
clusters, as an engineering change on release 1.0's final database. Its
layout is R09's byte for byte (``runs/release_1_1.sha256``). Its figures stand
beside release 1.2's in the table of Release 1.2.

Make targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ==========================================================================
target                    result
========================  ==========================================================================
``make synth-1.1``        release 1.1's netlist in ``build/synth_1_1``
``make eco-1.1``          release 1.1: the change on release 1.0's final layout, in
                          ``build/eco_1_1``
``make start-check-1.1``  release 1.1's rebuilt netlists and DEF against ``runs/release_1_1.sha256``
``make spare-coverage``   every logic cell within reach of a spare of each kind in release 1.1
``make spare-picture``    ``runs/spare_cells.png``, the spare cells on release 1.1's final layout
========================  ==========================================================================

Release 1.0
-----------

Release 1.0 is the first release, and its layout is R07's byte for byte
(``runs/release_1_0.sha256``).

RTL freeze of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at band width 27. The frozen RTL synthesized to 35,921
cells with the kit's wire values and to 36,514 with the fitted ones, with
1,707,231 um2 of macros. At 45% utilization and 1.6:1 that fixes the core at
2701.58 x 1689.12 um and the die at 2721.82 x 1710.88 um. A later RTL change
needs a reason from a report, a review or a failing test.

Make targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ==============================================================================
target                result
====================  ==============================================================================
``make synth``        synthesized netlist in ``build/synth``
``make place``        floorplan to detailed placement in ``build/flow``
``make route``        clock tree, global and detailed routing
``make final``        final database, DEF, netlist, SPEF per corner, GDS and picture, in
                      ``build/flow``
``make start-check``  release 1.0's rebuilt netlists and DEF against ``runs/release_1_0.sha256``
====================  ==============================================================================
