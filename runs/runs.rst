Cringle-SM runs
===============

Each row is one run of the flow that decided something; its record is the
file named in the first column. Setup slack is at ss, 1.60 V, 100 C, hold at
ff, -40 C, 1.95 V, both against the period less the stage's margin unless the
stage is sign-off. Area is the placed standard-cell area without fill.

=====  ========  ===============  ========  =====  ========  ========  ==========  =========
run    commit    stage reached    WNS ns    TNS    hold ns   overflow  DRC         area um2
=====  ========  ===============  ========  =====  ========  ========  ==========  =========
R01    661d7f2   synthesis        +0.03     0      n/a       n/a       n/a         344,971
R02    8cead70   detail place     -1.545    n/a    n/a       n/a       n/a         n/a
R02    a36e6ea   detail place     +0.661    0      n/a       n/a       n/a         464,488
R04    befed74   sign-off         +1.776    0      +0.118    0         21 (npc.2)  492,043
R06    ac7b95a   sign-off         +1.794    0      +0.093    0         0           478,440
R06    5f7fbbf   sign-off         +1.225    0      +0.079    0         0           467,078
R07    d2038c9   sign-off         +1.775    0      +0.072    0         0           465,657
R08    f2579b4   release          +1.775    0      +0.072    0         0           465,657
R09    c423c4f   sign-off (ECO)   +1.767    0      +0.071    n/a       0           498,479
R10    6f4e317   release (ECO)    +1.767    0      +0.071    n/a       0           498,479
R11    ab797b6   sign-off (ECO)   +1.767    0      +0.072    n/a       0           498,479
R12    ced569f   release (ECO)    +1.767    0      +0.072    n/a       0           498,479
R13    545c328   timing (1.2)     -0.822    n/a    +0.084    n/a       n/a         n/a
R14    f558b6c   sign-off (A)     +0.338    0      +0.118    n/a       0           508,440
R15    6278799   final (B)        +0.528    0      +0.127    n/a       0           n/a
R15    9c1cf88   sign-off (D)     +0.444    0      +0.119    0         0           541,940
R16    4ab4a99   sign-off (D)     +0.444    0      +0.120    0         0           542,260
R17    04ad213   release          +0.444    0      +0.120    0         0           542,260
R18    c8153cf   power (1.2/2.0)  n/a       n/a    n/a       n/a       n/a         n/a
R19    902649b   RTL and bench    n/a       n/a    n/a       n/a       n/a         n/a
R20    trial     detail place     -0.185    n/a    n/a       n/a       n/a         n/a
R20    trial     global route A   +0.040    0      n/a       25        n/a         n/a
R20    trial     global route B   +0.040    0      n/a       3         n/a         n/a
R20    trial     global route C   +0.040    0      n/a       4         n/a         n/a
R20    trial     global route D   +0.040    0      n/a       7         n/a         n/a
R20    trial     global route E   +0.037    0      n/a       1         n/a         n/a
R20    2e7566d   sign-off (F)     +0.410    0      +0.112    0         0           545,479
R20    c8153cf   global route G   n/a       n/a    n/a       6         n/a         n/a
R21    a4fc76d   sign-off (H)     +1.029    0      +0.114    0         0           538,732
R22    24fa940   release          +1.029    0      +0.114    0         0           538,732
R24    trial     global route 1   +0.287    0      +0.125    38        n/a         n/a
R24    trial     global route 2   +0.385    0      +0.110    0         n/a         n/a
R25    c987f84   final (A)        +0.444    0      +0.127    0         0           n/a
R26    c987f84   sign-off (A)     +0.765    0      +0.113    0         0           532,179
R27    e31793d   release          +0.765    0      +0.113    0         0           532,179
R28    trial     global route 1   +0.478    0      +0.115    0         n/a         n/a
R29    trial     detailed route   +0.487    0      +0.082    0         0           n/a
R30    7ae3e9b   sign-off (A)     +0.640    0      +0.117    0         0           522,615
R30    5bbecb8   sign-off (B)     +0.693    0      +0.118    0         0           525,589
R31    399aa81   final (A)        +0.945    0      +0.128    0         0           n/a
R31    3ca49e3   final (C)        +0.951    0      +0.135    0         0           n/a
R31    e2cb1ed   final (D)        +0.950    0      +0.141    0         0           n/a
R31    e2cb1ed   sign-off (D)     +1.117    0      +0.131    0         0           536,681
R31    672c24e   final (E)        +0.945    0      +0.144    0         0           n/a
R32    672c24e   sign-off (E)     +1.151    0      +0.133    0         0           536,580
R33    d18c750   release          +1.151    0      +0.133    0         0           536,580
=====  ========  ===============  ========  =====  ========  ========  ==========  =========

The first R02 row is the run at ``B = 31`` before timing-driven placement,
whose TNS and area were not kept. Overflow is counted as gcell edges over
their real capacity; the global router's adjusted capacity was exceeded on
six edges by one track each, all with free tracks. The DRC column of a
sign-off run is the kit's KLayout deck on the GDS; the router's own check
found no violation in any run. The R06 run at ``ac7b95a`` failed only the
clock slew at the typical corner; the one at ``5f7fbbf`` is signed off. R07
is the layout of release 1.0, with the SRAM inputs held to 0.15 ns, copied
clock gates and less met1 and met2 held back in global routing. R08 is the
release run, which rebuilt R07 from a clean clone and passed both the whole
sign-off run and its release bars. R09 is release 1.1, an engineering change
on R07's layout, whose area includes 3,192 spare cells; its routing was
incremental, so no overflow figure applies. R10 is release 1.1's release run,
which rebuilt R09 from a clean clone, passed its release bars and signed
release 1.0 off on its own again. R11 is release 1.2, a metal-only change on
R09's layout that uses its spare cells, so its area is R09's. R12 is
release 1.2's release run, which rebuilt R11 from a clean clone, passed its
release bars and signed releases 1.1 and 1.0 off on their own again.
R13 to R17 are release 2.0, the 90 MHz grade, all timed at 11.111 ns. R13
times release 1.2's layout at 90 MHz by the flow's own timing. R14 is release
1.2's RTL synthesized again and laid out at 11.111 ns (layout A), whose sign-
off run failed only ``record``; R15's rows are layout B (release 2.0's RTL of
``6278799`` with release 1.x's stage margins, flow figures) and layout D,
whose first sign-off run failed ``electrical`` on three SRAM clock pins; R16
is layout D after the routed ECO, signed off, and R17 its release run from a
clean clone. The global router of release 2.0's flow reports the overflow
that it routes again in its last pass and no final count, so those rows give
none; none of the layouts left a router violation.
The global router's final overflow of release 2.0's layout D was read
later from its congestion report after the last pass, with the global
route stage run again on the same placement and tree (R20): none.

R18 to R22 are release 2.1, the 90 MHz grade's power recovery, at 11.111
ns. R18 is the power work list of releases 1.2 and 2.0; R19 the RTL change
and its bench. R20's rows are its layouts: the first stopped at placement,
A to E are trials whose settings were given on the command line before they
were committed, each judged at global routing, F went through a sign-off
run that failed only ``record`` but missed two of the project's own checks,
and G stopped at global routing with an overflow. Their WNS is the stage's
own, against the stage's period, and overflow is counted in tracks over the
adjusted capacity after the router's last pass. R21 is layout H, signed
off, and R22 its release run.

R23 to R27 are release 3.0, the compact derivative of release 2.1, at
11.111 ns. R23 counts the nets that cross the spaces beside the stacks. R24's
rows are the trials judged at global routing: trial 1 with the gaps full of
logic, trial 2 with soft blockages beside the stacks. R25 is layout A, trial
2 routed, R26 its sign-off and R27 its release run. Trial 2's settings were committed with layout
A's at ``05c4ab0``; a rebuild at ``c987f84`` gave the same final DEF.

R28 to R33 are release 4.0, the 128-point derivative, at 11.111 ns. R28 is
the first trial at global routing, on the frozen netlist, whose slack is the
worst class at that stage's period. R29's row is the trunk trial on release
3.0's placement with both trunk settings, at detailed routing. R30's rows
are the whole sign-off runs of the first full pass: layout A, which failed
the crossings, frozen and record checks, and layout B, built with the
chain-end fix, whose third whole run ended in SIGNOFF PASS.
R31's final rows are the clock closure's layouts, timed by the flow with no
margin and its own extraction: layout A with the trunk layers and table, C
with the clock skew stage, D with its hold repaired to 0.08 ns, whose whole
sign-off run passed, and E, layout A with the ECO's hold and slew repairs,
release 4.0's layout. R32 is layout E's whole sign-off run and its run with
the release bars, and R33 release 4.0's release run.

Records:

- R01 First synthesis and the band width
- R02 First placement and the add-compare-select loop
- R03 Unknown scan outputs after reset
- R04 First routed layout and whole sign-off run
- R05 Wire RC fitted to extraction
- R06 Signed-off layout
- R07 Closure: SRAM input slew, clock insertion delay and RC correlation
- R08 Release 1.0 run
- R09 Release 1.1: reset configuration changed on the release 1.0 layout
- R10 Release 1.1 run
- R11 Release 1.2: three-flop synchronizers in the metal layers alone
- R12 Release 1.2 run
- R13 Release 1.2 timed at 90 MHz
- R14 RTL for 90 MHz
- R15 Release 2.0 layout
- R16 Release 2.0 sign-off
- R17 Release 2.0 run
- R18 Power work list of release 2.1
- R19 Release 2.1 RTL change
- R20 Release 2.1 layout
- R21 Release 2.1 sign-off
- R22 Release 2.1 run
- R23 Release 3.0 floorplan counts
- R24 Release 3.0 trials at global routing
- R25 Release 3.0 layout
- R26 Release 3.0 sign-off
- R27 Release 3.0 run
- R28 Release 4.0 floorplan and trial at global routing
- R29 Clock trunk layers and wire table, tried on release 3.0's placement
- R30 Release 4.0 first full pass and RTL freeze
- R31 Release 4.0 clock tree closure
- R32 Release 4.0 sign-off
- R33 Release 4.0 run
