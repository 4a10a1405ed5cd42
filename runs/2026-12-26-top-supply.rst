Top at 62%: the channels' supply, the configuration hop and the ECO's port reference
====================================================================================

Run F12, the top on the 62% slice, failed its static drop (2.51% of VDD,
3.19% of VSS, against the top's 2.0%) and left three smaller misses: flat
timing and the flow's final stage on hdr_out_ready, the port registers'
window at FF, and the configuration stations' hop, 3 um over the M2
spacing. This record finds the cause of each and gives run F13, the top
that ``make`` builds with the fixes. The machine that had run F12 was
replaced before this work, so every level was first built again from the
repository: the slice (F11) and the partition (F2) came out with the same
flow figures as before (slice +8.39 ps setup at SS and +0.35 ps hold at
FF, partition +14.7 ps and +10.4 ps).

Where the drop came from
------------------------

The sign-off's worst point on F12 was gate_clock31356 at (309.4, 128.3 um),
on the west side of the centre channel, among the clock tree's trunk
buffers and beside the header station. F12's database did not survive the
machine, so we read F12's grid script on the clock tree database of the
first build of this work, whose outline and channels are F12's. It showed
three faults:

- The M9 straps stand 25 um apart, alternating VDD and VSS, so a 12 um
  channel holds at most one of them. With the 62% slice the VSS strap at
  x = 306.2 um ended 94 nm inside the centre channel, and the stacks from
  it met the channel's M6 straps over that 94 nm.
- The channel's M6 straps end at its edges, so the only other way in was
  the M8 straps, which crossed the channel every 50 um for each rail, and
  one 120 nm M5 strap of each rail on the channel's east side. A cell on
  the west side hung 7 um of 18 nm M1 and M2 rail away from it.
- The router's grid generator found the channel short of VDD and added
  pieces of M9 VDD strap inside it. They are pins, which the sign-off
  takes as supply points, although no bump of the 50 um grid lies under
  them. VDD in the channel therefore read better than the grid is.

We estimated the drop of each arrangement in the router's own analyzer, on
the clock tree database of the first build with F12's fixes below, with
every cell at an activity of 0.15 and the M9 pin shapes as the sources.
On F12's grid that estimate read 2.40% (VDD) and 2.62% (VSS) in the
centre channel against the sign-off's 2.51% and 3.19%, so it runs up to a
fifth low there. In the east arm it read 3.77% of VDD at the output stage,
where the sign-off's worst stayed below 2.51%, because the bench leaves
most of the output stage's entries quiet.

.. list-table:: Drop estimates, worst in each area (% of the supply)
   :header-rows: 1

   * - Trial
     - Grid
     - Centre channel VDD, VSS
     - East channel VDD, VSS
     - East arm VDD, VSS
   * - F12
     - as run F12
     - 2.40, 2.62
     - 2.11, 1.57
     - 3.77, 2.22
   * - g1
     - one pair of 576 nm M7 straps down each channel, tied to M6 and M8
     - 5.37, 2.53
     - 3.71, 1.98
     - 3.77, 2.17
   * - g2
     - g1 with M5 straps every 5.4 um instead of 10.8 um
     - 3.82, 1.04
     - 2.14, 1.93
     - 2.78, 1.61
   * - g3
     - g2 with four pairs of M7 straps in each channel
     - 2.21, 0.90
     - 1.32, 1.62
     - 2.78, 1.61
   * - g4
     - g3 with M8 straps every 25 um for each rail instead of 50 um
     - 1.33, 0.81
     - 1.09, 1.53
     - 2.69, 1.60
   * - v0
     - g4, on the clock tree database of the second build, which was
       placed and routed with g4's grid
     - 1.38, 0.79
     - 0.88, 1.18
     - 2.49, 1.40
   * - v1
     - v0 with the mesh 11.5 um in instead of 6.5 um
     - 1.40, 0.75
     - 0.83, 1.06
     - 1.52, 1.58

g1 shows how much the M9 pieces had flattered VDD: with a real strap down
the channel the generator no longer adds them, and VDD in the channel
reads 5.37%, drawn over the thin rails to the one M5 strap and along the
channel from the M8 crossings. The denser M5 straps (g2) halve the rail
distance, more M7 straps (g3) carry the current along the channel, and
M8 every 25 um (g4) halves the distance from a crossing. In the east arm
the output stage's west end lay 45 um from its nearest VDD strap on M9
(x = 831.2 um), since the M8 straps stop at u_encap and the strap at
x = 781.2 um stands over the partition's east edge. Moving the whole mesh
5 um east (v1) puts a VDD strap at x = 786.2 um on the east arm's west
edge and the centre channel's VSS strap wholly inside the channel
(x = 311.2 um); the bumps move with it.

The costs were counted in the layout. Each M8 strap lands a stack on every
slice M5 strap that it crosses, and the stacks block the M6 tracks under
the strap, so twice as many M8 straps take about 13% of the M6 tracks over
a slice instead of 6%. The M6 straps of the grid end at the slices' edges,
so no other M6 over a slice is lost. The M7 straps take about 5 um of each
channel's 12 um of M7.

The ECO's port reference
------------------------

F12's final stage read -10.3 ps at SS on hdr_out_ready into the output
stage, where its ECO had closed at +0.5 ps. The port budgets count from a
reference register at the mean clock arrival, the SDC picks it when it is
read, and the ECO then changes the branch delay buffers, which moves the
mean. The ECO now reads the SDC again after routing those changes and
before its repair (trial t5 of the previous record), and its closing
report and the final stage agree on F13 (+6.68 ps).

The configuration hop
---------------------

The hop from the east configuration station to the centre one was 148 um
over one stage against the M2 spacing of 145 um. Every bit that the east
station sends now gets a repeater halfway along the spine, at the data
input of the centre station's register or of the reset gate in front of
it. The bits that the centre station takes from the slices get none, and
the header station's valid bit now has its repeaters in front of its
reset gate instead of behind it, where on F12 they had carried it back
to the ingress strip and again to the station. The stage is still
149 um, because the stations' regions reach 20 um past the crossings, so
the longest bit runs 302 um, and one repeater can't split that into two
stages under 145 um. Two repeaters a bit, or smaller regions, would.

Builds
------

Two builds of the top carried these changes through the flow on F11's
and F2's views. Trial t6 had grid g4 (mesh 6.5 um in); F13 is the same
flow with the mesh 11.5 um in, which ``make`` builds at commit 9f92097.

.. list-table:: Flow and own checks (ps unless stated)
   :header-rows: 1

   * - Figure
     - F12
     - t6
     - F13
   * - Final stage, setup SS
     - -10.3 (3 ends)
     - +10.7
     - +6.7
   * - Final stage, hold FF
     - +10.1
     - +10.2
     - +8.3
   * - Router markers
     - 0
     - 0
     - 0
   * - Flat timing, SS func setup
     - -9.0
     - +4.4
     - -5.4 (243 ends)
   * - Flat timing, FF hold func, shift
     - +10.1, +10.1
     - +10.2, +10.2
     - +9.8, +10.0
   * - Port registers at FF (window -12 to +13)
     - -12.5 to +19.3
     - -9.6 to +10.6
     - -9.4 to +14.4
   * - Partitions' registers from the top's mean
     - up to +16.2 (u_encap, FF)
     - within 7.3
     - within 9.6
   * - SLVT share, top
     - 19.8%
     - 20.8%
     - 22.6%
   * - Drop estimate, routed, worst VDD, VSS
     - \-
     - 2.95%, 1.83% (east arm)
     - 1.77%, 2.12% (east arm)

The two builds differ only in the grid, yet their trees came out
differently. F13's ingress clock gate branch runs 605 um from a tree
buffer in the east with seven repeaters, and the ECO found its registers
+15.5 ps (SS) and +22.9 ps (FF) from the mean and took away its one delay
buffer. That leaves the input registers behind it from -21.5 ps (SS) to
+14.4 ps (FF) of the mean, over the window at FF by 1.4 ps. The header
input paths carry up to seven hold buffers each, and flat timing, whose
reference register is not the flow's, reads 243 of them 5.4 ps short at
SS while the flow's final stage reads them at +6.7 ps or better. Both
misses move with the tree that each placement gives (t6 met both), so
they stay listed with F13's figures rather than pointing to a change of
the grid. The bus plan check fails on the same three hops as on F12
(header 274 and 288 um, configuration 149 um). The route check, scan shift
(chains of 10,226 to 10,522 flops), the four-state reset simulation and
equivalence (EQUIVALENT at every level) pass on F13.

Sign-off of F13
---------------

``signoff run signoff/gtpu_top.toml --record -j 10`` on F13 (commit
9f92097) did not finish. We started an ``--only ir`` and an ``--only lvs``
run beside it, to have those two results sooner, and 2 h 15 min in the
three together took more than the machine's memory, and the kernel killed
the whole run. By then it had passed lock, size, structure, design, equiv,
bench, coverage, rtl, placement, gatesim, mutants, crossings, grid,
parasitics, corners, power and macros, and left slack and electrical open
with the figures below. Its DRC had finished 271 of its 903 windows, and
routing, exceptions, constrained, clocks, sdc, ir, goals and record had
not reported. The ``--only lvs`` run passed (7 of 7 items). The checks
that the killed run had not reached were started again as ``--only``
runs, with the outcome given at the end of this section. No run wrote
``signoff.csv`` for F13, which keeps F12's figures for the top.

.. list-table:: Run F13, gtpu_top, sign-off figures
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - -63.0 (218 ends)
     - +89.6
     - +150.3
   * - hold, func (ps)
     - +11.1
     - +13.1
     - +6.3
   * - slew over 320 ps (pins)
     - 1,665
     - 1,502
     - 1,431

Of the 218 setup ends, 188 are the header station's paths into u_encap's
hin\_ pins (worst -63.0 ps) and 9 the header input registers' paths into
the station (worst -29.6 ps), both over a slice crossing, and 21 are
header input ports into the input registers (worst -2.4 ps), the paths
that flat timing also reads short. The station's registers launch at
616 ps at SS, with the late derate, through 18 levels of the tree, and
the crossing's far pin sees 587 ps of slew. Every slew pin is on the
header: 728 partition pins, 623 station inputs and 314 turn repeaters,
worst 621.1 ps at u_encap/hin_data[88] (F12: 1,357 pins, worst 617.6 ps).
Shift mode meets setup by 7.47 ns and hold at FF by 6.3 ps. Power is
37.5 mW for the top's own cells (F12: 37.2 mW).

The ``--only ir`` run passes: 1.52% of VDD at clkbuf_2_0_0_clk (314.2,
182.3 um), a trunk buffer in the centre channel, and 0.83% of VSS at a
clock leaf in the ingress strip, against 2.0% (F12: 2.51% and 3.19%). Its
sources are the 19 M9 straps of each rail, where F7's run had counted 86
and 88 pin shapes, among them the M9 pieces that the grid generator had
added in the channels. The router's analyzer had estimated 1.77% and
2.12% for F13's routed top, worst in the east arm, which the bench's
activity leaves far quieter than the estimate's.

No DRC verdict exists for F13. In the 271 windows that the killed run's
deck had finished, the markers lie in via enclosure rules (V5.M6.AUX.2
77,359, V4.M5.AUX.2 45,318, V6.M7.AUX.2 26,028, V7.M8.AUX.2 23,403,
V2.M3.AUX.2 22,352), LIG.S.4-5 (20,022), M4.S.5 (6,890), M5.S.5 (2,282),
GATE.S.1 (1,520) and about a thousand more in 19 other rules. We did not
judge which of them lie outside the rule classes of a stock block; that
is the sign-off's to say, and F12's run, whose grid had no M7 straps and
half the M8 straps, passed it.

The run of routing, exceptions, constrained, clocks, sdc and goals
(``--only``, build/signoff/gtpu_top.rest), started after the kill, had not
finished its timing sessions when this record was written, so none of
these checks has a verdict on F13. The early sign-off of F13's placed top
passes lock, placement, exceptions, constrained and sdc. The next step is
one whole run of the top alone, started early in a session: with the
denser grid the killed run reached its parasitics at 84 min (F7's at
54 min), and its DRC took about a minute a window on each of its slots.

What was not run
----------------

F13 has no whole sign-off verdict, no DRC verdict and no record in
``signoff.csv``. The grids g1 to g4, v0 and v1 were judged only by the
router's analyzer, with one activity for every cell. Trial t6 was not
signed off. The partition's sign-off was not run again, since its flow
figures came out as F2's.

