R14 RTL for 90 MHz
==================

R13 put release 1.2's netlist, synthesized for 12.333 ns, 0.9 ns short after
routing and 1.6 ns short at placement. This record first times release 1.2's
RTL synthesized again for the new clock, with no change, and then the timing
patch ``eco/release_2_0.patch``. Both went through the release 2.0 flow with
release 1.x's stage margins. The patched RTL is commit ``6278799``'s; the
first layout was built at ``f558b6c`` with the patch holding no change.

Synthesis for the new clock alone
---------------------------------

Synthesized at 10.111 ns, release 1.2's RTL gives 38,177 cells (35,849 at
12.333 ns) and meets its estimate with 0.006 ns to spare. Laid out with the
spare cells at 11.111 ns, the flow's own timing and the sign-off command
gave:

====================================  ===========  ===========  ==============
figure                                placement    detailed     sign-off
                                      (10.511 ns)  route        command
                                                   (11.011 ns)  (11.111 ns)
====================================  ===========  ===========  ==============
add-compare-select loop               +0.272       +0.304 [#]_  n/a
stream inputs                         -0.268       +0.181 [#]_  n/a
worst of all                          -0.268       +0.066       +0.338
hold at ff                            n/a          +0.059       +0.118
====================================  ===========  ===========  ==============

.. [#] From the same flow without spare cells; the run with them was not
   timed by class.
.. [#] ``s_right_tdata[31]`` to ``u_right_bucketer.write_data[28]``, which
   carries 1.15 ns of hold-repair delay cells.

The whole sign-off run of that layout passed every check but ``record``,
which had no reference rows yet (``build/signoff_trial``, 23 minutes). Two
classes still failed their stage or stood at its edge:

- Placement missed its 0.6 ns margin by 0.27 ns on ``s_right_tvalid`` and
  ``s_right_tlast`` into ``u_right_bucketer.ready``, whose next state waited
  for the beat count and the slot difference, both behind the late stream
  inputs.
- The add-compare-select pair took 8.72 ns of logic after the clock-to-output
  (``pair[7].odd.value[0]`` through pair 7's even cell into
  ``pair[6].odd.value[14]``, 35 cells), against its budget of 8.75 ns (D3).
  The odd cell compared its candidates with the even cells' selected new
  penalties, so two compares and two selects ran in series.

The change
----------

``eco/release_2_0.patch`` touches ``band_cell.sv``, ``band_array.sv`` and
``row_bucketer.sv`` and keeps every register and its next state:

- The even cell brings out its three penalty candidates and its two win
  signals. The odd cell compares its match and occlusion with each of them,
  and the upper pair's candidates with this pair's for the occlusion against
  skip, in parallel with the even cells' own compares. The even cells' win
  signals then select the results. Sixteen more 16-bit comparators per odd
  cell; tie rules and saturation are unchanged.
- The bucketer forms ``ready`` for each way that the beat can go (no beat, a
  beat within the row, a closed row) from registers, and the stream inputs
  only select the result.

No register moved, so the specification lists nothing under retiming and the
sign-off configuration has no ``[[retimed]]`` entry. A variant that formed
both source sums and let the advance select after the adders was 0.2 ns
faster in the band array alone but no better in the layout, and was not
kept.

Result
------

====================================  ===================  ===================
figure                                release 1.2's RTL    release 2.0's RTL
====================================  ===================  ===================
cells after synthesis at 10.111 ns    38,177               40,101
band array alone, synthesized for     7.61 to 7.66 ns      6.87 to 6.95 ns
speed, four seeds
placement, worst input port           -0.268 ns            +0.122 ns
detailed route, add-compare-select    +0.304 ns            +0.595 ns
detailed route, other band paths      +0.224 ns            +0.435 ns
detailed route, stream inputs         +0.181 ns            +0.428 ns
detailed route, worst of all          +0.066 ns            +0.428 ns
====================================  ===================  ===================

The layout columns come from the same flow and margins. The synthesis tool
sizes each path until its estimate just meets, so part of the structural gain
goes into smaller cells: the worst pair of the release 2.0 layout (R15) has
8.65 ns of logic, 0.1 ns inside the 8.75 ns budget, with the launching
register clocked 0.40 ns after the capturing one (0.37 ns of it given back as
common path).

``make rtl-equivalence`` proves release 2.0's RTL equal to release 1.2's
through one netlist, 7,338 registers paired in both proofs and every kept
register bit matched by name (23 s). Every run of the locked bench passes at
11.111 ns in the simulator and in Verilator. A deliberately wrong tie rule
in one cross comparison and a wrong ``ready`` outcome were each caught by the
proof and by the bench (copies not kept).

Open
----

At one synthesis draw ``m_match_tready`` into
``u_backtrace.u_match_queue.occupancy`` fell to -0.52 ns at zero wire
through a slow adder; the same restructuring would serve there, but the
path never failed in a layout and was left as it is.
