R23 Release 3.0 floorplan counts
================================

Release 3.0's outline comes from the locked die goal and release 2.1's
synthesized netlist: a core of 5,100 sites by 539 rows (2346.00 x 1466.08
um), 60.0% filled by 2,063,908 um2 of cells and SRAMs, in a die of 2366.24 x
1487.84 um (3,520,587 um2). The three stacks stand side by side under the
north edge and the logic takes a 518.68 um band along the south edge
(Cringle-SM specification, Release 3.0).

``scripts/floorplan_counts.py`` counted the nets of release 2.1's netlist
that cross each vertical space beside the stacks, from the macro abstract's
pin sides and the plan's orientations, at commit ``6fa6a0a``::

  python3 scripts/floorplan_counts.py --lef build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    --netlist build/synth_2_1/cringle_sm.v --widths 40.02 97.98 118.68 39.98 --north-space 40.96

  space       width um  nets  met2 tracks  met4 tracks  use
  west side      40.02    48           69           36   46%
  west gap       97.98   146          170           89   56%
  east gap      118.68   176          206          108   56%
  east side      39.98    65           69           36   62%
  north edge of u_right_odd: 72 pins in use
  north space over u_right_odd: 17 nets run west, 52 east, against 65 met1 and 54 met3 tracks in 40.96 um
  inner gaps shared by count: 98.2 um west, 118.4 um east of 216.66 um

The pointer stack stands on the site nearest the shared figure, which gives
gaps of 97.98 and 118.68 um. The counts differ a little from the plan's
first figures (155 and 178 nets), because nets that two macros share are
counted once (the pointer stack's port 0 controls and port 1 address) and
only nets with another connection count. Equal gaps of 108.33 um would have
filled the east gap's tracks to 60% and the west gap's to 52%.
