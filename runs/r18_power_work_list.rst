R18 Power work list of release 2.1
==================================

Release 2.0 signed off at 100.6 mW at the workload (R16), and release 2.1 must
come down to the 75 MHz part's 82.8 mW on the same analysis. This run splits
release 2.0's power by unit and by kind, measures how often each SRAM port is
selected and how often each register group changes, and prices release 2.1's
measures from these figures. Release 1.2's layout (R12) was measured the same
way at 13.333 ns for comparison. Every figure that rests on the SRAMs'
typical-only view, or on their 3.6 mW (3.0 mW for release 1.2) allowance from
the limits, is an estimate.

``make power-windows`` (``scripts/power_windows.py`` driving
``scripts/power_windows.tcl``) simulates the final netlist under the locked
bench in place of the RTL, with the kit's cell models, the bench's SRAM model
and a 1 ns clock-to-output delay on the flip-flop models, and dumps every net
of the block. It counts each net's transitions and time high over each
window, once per time step, so zero-delay glitches are not counted. Unknown
values read as 0, as in the sign-off's two-state bench. OpenROAD then reads
the final DEF, the flow's typical SPEF, the typical Liberty views and the
functional constraints' port drivers and loads, sets every signal pin's
activity from its net, and reports each instance's power at the typical
corner, once more with the flip-flops' data pins held still to give their
clock power alone. The figure adds the limits' allowance for each SRAM, as
the sign-off's ``power_mw`` does.

Two things had to be worked around. OpenROAD's power analysis carries
activity across a flip-flop's clock-to-output arc but not across the SRAM
view's read arcs,
which follow the falling edge, so the 384 read-data pins and 1,238 pins
behind them kept no activity (0.8% of the 203,574 signal pins). The power
session reads a run-time copy of the SRAM view whose two read arcs are
combinational, and no pin is left unannotated in any window. The same netlist
and kit models in Verilator failed every row of the workload (wrong costs and
disparities from the first row on). Verilator drops the models' unit delay,
as a small case showed, and the failure was not traced further. The run uses
the simulator of ``tools/tools.mk`` with the delay, where the bench passes.

Windows
-------

The workload test sends 20 rows of 256 points every 407 cycles, the video
rate. Its rows window runs from the core_clk edge that takes the first row's
first beat to the edge that gives the last row's last match beat. The
``back_to_back`` test queues 16 rows at once with the input offered in every
cycle. The block held its input off for 402 (left) and 405 (right) cycles and
gave a row every 282 to 284 cycles from the sixth row on, so it does sustain
rows back to back at its own pace. Its rows window is taken as the
workload's, and its steady window runs from the end of the fifth row to the
end of the last, where the bench measures the row interval. The bench's clock
runs at 11.112 ns and 13.334 ns in simulation, since its half periods are
whole picoseconds (the sign-off's run reports the same 11.112 ns).

=====================  ============  ======  ===================  ========  =========  =========
window                 cycles        count   ns                   cells mW  figure mW  energy nJ
=====================  ============  ======  ===================  ========  =========  =========
2.0 workload, whole      0 to 10197   10197      0.0 to 113314.6     79.70     101.30    11478.3
2.0 workload, rows      929 to 9498    8569  10317.5 to 105536.2     85.18     106.78    10167.3
2.0 back-to-back rows   920 to 6001    5081   10217.5 to 66677.6     97.12     118.72     6703.1
2.0 back-to-back,      2887 to 6001    3114   32074.8 to 66677.6     98.96     120.56     4171.5
steady
1.2 workload, whole      0 to 10044   10044      0.0 to 133933.4     65.33      83.33    11160.3
1.2 workload, rows      776 to 9345    8569  10340.5 to 124599.6     69.38      87.38     9983.8
1.2 back-to-back rows   767 to 5848    5081   10220.5 to 77970.6     78.95      96.95     6568.5
1.2 back-to-back,      2734 to 5848    3114   36448.5 to 77970.6     80.44      98.44     4087.5
steady
=====================  ============  ======  ===================  ========  =========  =========

The whole run gives 101.30 mW against the sign-off's 100.63 mW (+0.66%), and
release 1.2's 83.33 mW against 82.84 mW (+0.59%)::

  power_windows: workload_whole: cells 79.70 mW, figure 101.30 mW, 0 unannotated pins
  Whole run 101.30 mW against the sign-off's 100.63 mW (+0.66%).
  Whole run 83.33 mW against the sign-off's 82.84 mW (+0.59%).

The difference is the SPEF. The flow's typical SPEF holds 397.9 pF of wire
against 369.5 pF in the sign-off's own extraction (+7.7%). The same activity
timed once with the sign-off's SPEF gives 100.66 mW (+0.03%), with internal
power 60.80 mW and switching power 18.15 mW against the sign-off's 60.80 and
18.12 mW. Unknown values decide about 1 mW. The SRAM model drives its read
data unknown after each rising edge. Read as 0, a read-data bit that holds a
1 falls and rises again in every cycle its port reads, as in the sign-off's
bench. Held at their last known value instead (``--unknown hold``), the
whole run gives 100.29 mW and the workload's rows 105.58 mW.

By kind and by unit
-------------------

Power in mW, each release at its own period:

===================  =========  =======  =======  =======  =========  ======  ======  ======
kind                 2.0 cells  whole    rows     b2b      1.2 cells  whole   rows    b2b
===================  =========  =======  =======  =======  =========  ======  ======  ======
SRAM                         6   30.046   30.070   30.118          6  25.060  25.079  25.120
flip-flops, gated         4071    9.586   11.382   15.317       4071   8.092   9.467  12.740
flip-flops, ungated       3262   13.153   13.432   14.043       3262  10.914  11.116  11.595
clock gates                 10    0.039    0.042    0.050          8   0.020   0.021   0.023
clock tree buffers         949   13.663   14.592   16.628        542  10.345  10.980  12.495
logic                    35102    6.496    7.726   10.393      30451   5.147   6.030   8.102
buffers                  11829    6.490    7.684   10.268      10299   5.725   6.657   8.837
hold cells                1187    0.223    0.251    0.305        214   0.024   0.028   0.038
spares                    3146    0.000    0.000    0.000       2953   0.000   0.000   0.000
fill, decap, tap        238268    0.001    0.001    0.001     243137   0.001   0.001   0.001
SRAM allowance               6   21.600   21.600   21.600          6  18.000  18.000  18.000
total                   297830  101.296  106.778  118.723     294943  83.327  87.379  96.952
===================  =========  =======  =======  =======  =========  ======  ======  ======

A flip-flop is gated when its clock comes through one of the five clock
gates (``u_array``, ``u_backtrace``, the candidate gate's configuration and
the ring's pending and held words) or the layout's clones of them. Buffers
are the repair steps' (``rebuffer``, ``load_slew``, ``max_cap``, the port
buffers), hold cells the ``hold`` cells and any delay cell off the clock.
The SRAMs' power is their view's fixed energy per clock edge on each port,
13.81 pJ a transition on each clock pin whatever the select, so each port's
share is its clock pin's (2.485 mW at 90 MHz). The script checks that the
two ports add up to the tool's figure for the macro within 0.5%. The SRAMs'
power hardly moves between windows, and the unselected edges are most of it.

Release 2.0 by unit in mW (workload), with unnamed cells given the unit of
most of their neighbours on signal nets of up to 64 pins, and each clock
buffer the unit of every leaf below it:

===================  ====  ========  ==========  =====  =====  =======  ====  =====  =====
unit                 SRAM  ff gated  ff ungated  clock  logic  buffers  hold  whole  rows
===================  ====  ========  ==========  =====  =====  =======  ====  =====  =====
u_array              0.00      7.10        0.07   3.55   2.61     1.20  0.07  14.60  17.35
u_backtrace          0.00      2.48        0.00   1.48   0.29     0.59  0.01   4.87   5.75
u_core_reset         0.00      0.00        0.01   0.00   0.00     0.00  0.00   0.01   0.01
u_gate               0.00      0.00        9.95   4.12   3.19     1.86  0.01  19.12  20.28
u_left_bucketer      0.00      0.00        0.93   0.34   0.09     0.28  0.06   1.69   1.78
u_left_even          5.01      0.00        0.15   0.09   0.06     0.48  0.00   5.78   5.90
u_left_odd           5.01      0.00        0.15   0.10   0.03     0.41  0.00   5.70   5.80
u_pointer_high       5.01      0.00        0.10   0.04   0.02     0.20  0.00   5.38   5.43
u_pointer_low        5.01      0.00        0.13   0.08   0.03     0.26  0.01   5.52   5.58
u_right_bucketer     0.00      0.00        1.05   0.12   0.09     0.45  0.05   1.76   1.85
u_right_even         5.00      0.00        0.27   0.05   0.06     0.37  0.00   5.75   5.84
u_right_odd          5.00      0.00        0.26   0.06   0.03     0.38  0.00   5.74   5.83
u_ring               0.00      0.00        0.07   0.03   0.00     0.00  0.00   0.10   0.10
u_ring_reset         0.00      0.00        0.00   0.00   0.00     0.00  0.00   0.00   0.00
u_sequencer          0.00      0.00        0.01   0.00   0.00     0.00  0.00   0.01   0.01
shared clock tree    0.00      0.00        0.00   3.66   0.00     0.00  0.00   3.66   3.66
===================  ====  ========  ==========  =====  =====  =======  ====  =====  =====

Of the 35,102 logic cells, 242 reach no unit, and their power rounds to zero.

Clock tree by level
-------------------

Levels count the cells from the ``core_clk`` port, clock gates included, to
the leaves (7,236 flip-flops, gates' clock pins and SRAM clock pins in both
releases). Release 1.2's power is its energy per cycle at release 2.0's
period, workload, whole run:

=====  ===================  ======  ===================  ======
level  2.0 buffers + gates  2.0 mW  1.2 buffers + gates  1.2 mW
=====  ===================  ======  ===================  ======
1                        1   0.031                    1   0.035
2                        1   0.051                    1   0.040
3                        2   0.030                    1   0.040
4                        3   0.050                    3   0.102
5                        4   0.081                3 + 1   0.102
6                    3 + 1   0.077                6 + 1   0.276
7                        6   0.089                   18   0.520
8                        8   0.154               46 + 1   1.787
9                       12   0.214              381 + 3   8.196
10                  20 + 3   0.434                   68   1.288
11                      41   1.132
12                 292 + 1   4.254
13                     446   6.116
14                  67 + 3   0.865
15                      12   0.055
16                       2   0.014
17                       2   0.010
all                922 + 8  13.657              528 + 6  12.384
=====  ===================  ======  ===================  ======

Release 2.0's tree is a thin trunk of nine levels over a wide fan of mostly
clkbuf_4 and clkbuf_8 (levels 12 and 13, 10.4 mW), and the SRAM clock pins
sit at the end of chains of their own, up to 11 buffers that serve one port
alone (``u_left_odd`` port 0). Release 1.2's buffers end at level 10, most of
them clkbuf_16 and clkbuf_8 at levels 8 to 10. The ``ring_clk`` tree spends 0.05 mW.

SRAM ports
----------

Fraction of ``core_clk`` cycles with the port's select low (estimates, on
the SRAMs' typical-only view). Port 0 writes every SRAM and also reads the
right ones. "With next" counts the cycle after each selected cycle too. The savings are the port's energy in its unselected
cycles, with the clock buffers that serve it alone, in mW:

==============  ====  ======  =======  ======  =========  ======  ======  =======  =======  =====  =====
SRAM            port  whole   written  rows    rows with  b2b     steady  own      saving   rows   b2b
                                               next                       buffers  whole
==============  ====  ======  =======  ======  =========  ======  ======  =======  =======  =====  =====
u_left_even        0  0.2511   0.2511  0.2988     0.2999  0.4031  0.3288        8    1.895  1.774  1.510
u_left_even        1  0.4490   0.0000  0.5343     0.5813  0.7207  0.7335        4    1.386  1.172  0.703
u_left_odd         0  0.2511   0.2511  0.2988     0.2999  0.4031  0.4059       11    1.919  1.797  1.529
u_left_odd         1  0.4512   0.0000  0.5369     0.5831  0.7256  0.8048        2    1.371  1.157  0.686
u_pointer_high     0  0.5021   0.5021  0.5975     0.5998  0.8061  0.8266        2    1.244  1.006  0.485
u_pointer_high     1  0.5021   0.0000  0.5975     0.5998  0.8061  0.9043        2    1.244  1.006  0.485
u_pointer_low      0  0.5021   0.5021  0.5975     0.5998  0.8061  0.8266        3    1.247  1.008  0.486
u_pointer_low      1  0.5021   0.0000  0.5975     0.5998  0.8061  0.9043        2    1.243  1.005  0.484
u_right_even       0  0.2775   0.2511  0.3303     0.3326  0.4456  0.3683        3    1.808  1.676  1.387
u_right_even       1  0.4225   0.0000  0.5027     0.5555  0.6782  0.6901        3    1.446  1.245  0.806
u_right_odd        0  0.2775   0.2511  0.3303     0.3326  0.4456  0.4541        3    1.810  1.678  1.389
u_right_odd        1  0.4247   0.0000  0.5054     0.5575  0.6831  0.7614        3    1.440  1.238  0.793
==============  ====  ======  =======  ======  =========  ======  ======  =======  =======  =====  =====

Release 1.2's rates are the same in the row windows and within 0.008 over the
whole run.

Register groups
---------------

Fraction of cycles in which at least one register of the group takes a new
value (a lower bound of its load rate), and the clock power that a gate open
in exactly those cycles would save, the group's clock power times one less
that fraction. The clock power is the flip-flops' own and their share, by
sink count, of the leaf buffer or gate that drives them. Release 2.0, mW:

===============================  =====  ========  ======  ======  ======  =======  =====  =====
group                            flops  clock mW  whole   rows    b2b     saving   rows   b2b
                                                                          whole
===============================  =====  ========  ======  ======  ======  =======  =====  =====
u_gate band window                 891     4.652  0.4863  0.5787  0.7811    2.390  1.960  1.018
u_gate left queue                  208     1.087  0.5138  0.6114  0.8248    0.529  0.422  0.190
u_gate right queue                 208     1.083  0.4791  0.5701  0.7687    0.564  0.465  0.250
u_gate band window and queues     1307     6.822  0.5156  0.6136  0.8282    3.304  2.636  1.172
u_gate shadow window               888     4.632  0.0650  0.0774  0.1045    4.330  4.273  4.148
u_gate ungated, all               2446    12.896  0.5807  0.6909  0.8937    5.408  3.987  1.371
u_left_bucketer                    214     1.178  0.8342  0.9925  0.9376    0.195  0.009  0.073
u_right_bucketer                   248     1.405  0.8352  0.9938  0.9941    0.232  0.009  0.008
u_left_even ungated                 33     0.169  0.4880  0.5807  0.7837    0.087  0.071  0.037
u_left_odd ungated                  33     0.167  0.4892  0.5821  0.7861    0.085  0.070  0.036
u_pointer_high ungated              24     0.134  0.1569  0.1867  0.2503    0.113  0.109  0.100
u_pointer_low ungated               33     0.202  0.2529  0.3010  0.4062    0.151  0.141  0.120
u_right_even ungated                66     0.337  0.4938  0.5876  0.7829    0.170  0.139  0.073
u_right_odd ungated                 66     0.338  0.4951  0.5892  0.7853    0.171  0.139  0.073
u_array ungated                     16     0.140  0.0726  0.0864  0.1165    0.130  0.128  0.124
u_ring ungated                       8     0.065  0.0017  0.0000  0.0000    0.065  0.065  0.065
u_ring ungated, ring_clk            66     0.048  0.0459  0.0000  0.0000    0.046  0.048  0.048
u_core_reset                         3     0.019  0.0003  0.0000  0.0000    0.018  0.018  0.018
u_sequencer                          3     0.019  0.0020  0.0023  0.0031    0.018  0.018  0.018
u_ring_reset, ring_clk               3     0.002  0.0026  0.0000  0.0000    0.002  0.002  0.002
u_array gated                     2831     8.112  0.5433  0.6465  0.8723    3.705  3.412  1.664
u_backtrace gated                 1120     3.412  0.5332  0.6343  0.8528    1.593  1.472  0.792
===============================  =====  ========  ======  ======  ======  =======  =====  =====

The already gated groups are listed for finer gates inside them, and their
clock power is what is left behind their gates. The bucketers change in almost
every cycle while rows flow, so a gate on a whole bucketer saves little. The
shadow window changes in under 11% of cycles in every window and is the
largest single group to gate. ``registers.csv`` gives the same figures for
each of the 982 registers. A gate on every register, each open when it
changes, would save at most 21.5 mW in the workload's rows.

Measures
--------

Savings net of the new gates' own power (0.004 mW each, as the existing
gates spend without their output nets), release 2.0, mW. The SRAM gates'
savings are estimates on the typical-only view, and the allowance of 3.6 mW
for each SRAM stays in the figure whatever its clock does:

=====================  =========  =========  =========  =========  =======  =========  ========  ========
window                 figure     (i) SRAM   same with  (ii)       (iii)    figure     shadow    every
                                  gates      next edge  window,    leaner   after      window    register
                                                        queues,    tree     (i) to     gate      bound
                                                        bucketers           (iii)
=====================  =========  =========  =========  =========  =======  =========  ========  ========
workload, whole           101.30      18.01      17.56       3.72     1.26      78.31      4.33     21.52
workload, rows            106.78      15.71      15.18       2.64     1.42      87.00      4.27     21.52
back-to-back rows         118.72      10.69       9.95       1.24     1.64     105.15      4.15     20.91
back-to-back, steady      120.56       9.99       9.15       1.14     1.68     107.75      4.16     21.16
=====================  =========  =========  =========  =========  =======  =========  ========  ========

(i) A gate on each SRAM port, open in its selected cycles, saves 18.0 mW on
the sign-off's analysis, 1.5 mW a port on average. The Cringle-SM
specification (Release 2.1) opens each port's gate also in the cycle after
each access, for the macro to register its deselect, which costs 0.45 mW of that.
On the sign-off's 100.63 mW, (i) alone reaches about 82.6 mW with selected
cycles only and 83.1 mW with the next edges, so it does not clear 82.8 mW
with a margin on its own.

(ii) Gates on the candidate gate's band window and queues and on the two
bucketers save 3.7 mW over the whole run, 3.3 mW of it in the band window
and queues. A gate on the shadow window would save 4.3 mW more.

(iii) A tree that spends release 1.2's core_clk tree energy per cycle
(137.4 pJ against release 2.0's 151.3 pJ) would save 1.3 mW over the whole
run and up to 1.7 mW back to back. Most of the tree's power is the leaf
fan's, whose load is the 7,236 clock pins and their wires, so fewer levels
and larger leaf buffers win little. The SRAM chains of up to 11 buffers fall
under (i) once their ports are gated.

With all three, release 2.0's whole run would come to about 78 mW (77.6 mW on
the sign-off's SPEF), 4.5 to 5.2 mW under the limit. Rows at the video rate
would still take 87 mW and rows back to back 105 mW.

Commands
--------

Each run took 7 to 9 minutes on 4 threads: 25 to 50 s of simulation and 2 to
3 minutes of reading the dump for each test, and 2 minutes of power::

  make power-windows THREADS=4 POWER_RELEASE=1.2
  make power-windows THREADS=4 POWER_RELEASE=2.0
  python3 scripts/power_windows.py --def build/flow_2_0/final.def \
    --netlist build/flow_2_0/cringle_sm_final.v --spef build/flow_2_0/final_typical.spef \
    --period 11.111 --bench build/src_2_0/tb --reference cringle_sm_90 \
    --limits signoff/cringle_sm_90.limits.toml --simulate '<SIMULATE_TEMPLATE of the Makefile>' \
    --layout-run 'openroad -no_init -no_splash -exit -threads 4 scripts/power_windows.tcl' \
    --tests workload --unknown hold --out build/power_work/hold_2_0

The SPEF comparison ran the power session of ``scripts/power_windows.tcl``
once by hand on the whole run's activity file, with ``POWER_SPEF`` set to
``build/signoff/cringle_sm_90/parasitics/tt_025C_1v80.spef``.

Release 2.0's run prices (iii) by release 1.2's output folder
(``POWER_BASELINE``), so release 1.2 runs first. Each output folder
(``build/power_2_0``, ``build/power_1_2``) holds ``power_windows.rpt`` and
the tables as CSV files (windows, kinds, units, clock levels, SRAM ports,
groups, registers, estimates), and ``work/`` the simulation logs, activity
files and the tool's reports. A later release runs with
``POWER_RELEASE=2.1`` once its final layout and sign-off row exist. The
script runs its self-test first, and the self-test saw each of its checks
refuse a made-up input: an unparsed line of the dump and of the bench's
window lines, a missing window, 0.3% of pins unannotated (0.1% allowed) and a
whole run 2.4% off the sign-off (2% allowed).

Not checked
-----------

- The SRAM power is the typical view's fixed energy per edge and the limits'
  allowance, neither of them a measurement of the macro.
- Each gate is taken as open exactly in the cycles that need it, the select
  cycles of an SRAM port or the cycles in which a register of the group
  changes. A real enable is open at least as often, so the savings of (i) and
  (ii) are upper bounds. The enables' logic, their timing and the tree's
  response to new gates are not estimated.
- (iii) prices a leaner tree by release 1.2's, not by a tree built for
  release 2.0's placement.
- Glitches are not counted, in this run as in the sign-off's.
- The group clock power takes the leaf buffer's share by sink count and none
  of the levels above it.
- In release 1.2 the spare flip-flops that became synchronizer stages take
  their neighbours' unit (one of them lands in ``u_backtrace``).
- Verilator's failure on the kit models was not traced beyond the dropped
  unit delay.
- Only the workload and back-to-back tests are windowed, not scan shift or
  ring traffic.
