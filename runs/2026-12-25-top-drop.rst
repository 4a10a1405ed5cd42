The top's static drop, and the release runs
===========================================

The drop on run F5
------------------

The whole sign-off of run F5 read 4.16% of drop on VDD against the top's
2.0%, at a leaf clock buffer of the ingress strip (1.1, 317.8 um). VSS read
1.73%. The drop stayed under 1% over most of the die and rose only in the
ingress strip and the centre channel:

::

  VDD, worst drop per 40 um square (%), x = 0 to 80 um, y = 160 to 400 um
  y 360   0.2  0.2
  y 320   3.7  1.2
  y 280   4.2  2.1
  y 240   3.0  1.1
  y 200   1.8  1.3

Half of the top's own power, 17.6 of 35.4 mW in the sign-off's power check,
is drawn in the ingress strip, and most of that between y = 205 and 354 um
and x < 43 um, where the header's input registers (1,024 flops), the key
queue (960) and the dispatch tokens (848) stand with the ingress clock
leaves, at up to 4.3 W/mm2. The cells there are fed over their M6 straps
from the first VDD strap on M9 at x = 37.2 um. The M8 VDD straps end at
that M9 strap, so west of it only M6 (288 nm wide, 1.32 ohm/um) carries the
current, and the drop grows towards the west edge. VSS has its first M9
strap at x = 12.2 um and passed.

Trials
------

Each trial ran the top from its floorplan or its grid to the final database
on F5's netlist, and was then solved for static drop in the router's own
analyzer with the M9 pins as the only sources and each cell at the power
that F5's sign-off gave it. That estimate read 4.53% (VDD) and 1.86% (VSS)
on F5's database against the sign-off's 4.16% and 1.73%, so it runs about
8% high. Cells that a trial named differently from F5 (repair and clock
buffers) were first left at no power (marked *), and from tx14 on took the
mean power of F5's cells of the same master.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from F5
     - VDD, VSS estimate (%)
     - Flow SS setup after the ECO (ps)
   * - F5
     - none
     - 4.53, 1.86
     - +1.6
   * - tx8
     - three more VDD straps on M9 over the ingress strip
     - 1.89*
     - +1.1
   * - tx9
     - ingress logic 10 um off the west edge
     - 3.57*
     - -27.9
   * - tx10
     - tx9 and two free sites beside each ingress cell
     - 2.05*
     - -17.6
   * - tx11
     - M8 every 25 um for each rail
     - 3.98, 2.05*
     - +3.8
   * - tx12
     - M6 straps 576 nm wide
     - 2.74, 1.94*
     - +0.0
   * - tx13
     - M8 straps run out to the die's edge
     - 4.50, 1.86*
     - +0.2
   * - tx14
     - tx10 and tx12
     - 2.39, 1.75
     - +1.5
   * - tx15
     - tx14 with three free sites, and the ingress region down to the
       south edge
     - 2.06, 1.83
     - -23.5
   * - tx16
     - tx14 with the M8 and M9 mesh from 0.5 um (VSS at the west edge,
       VDD at 25.5 um)
     - 2.04, 1.57
     - -12.9
   * - tx17
     - tx14 with the mesh from 6.5 um (VSS strap at 6.2 um, VDD at 31.2 um)
     - 1.89, 1.72
     - -22.3
   * - tx18
     - tx14 with the ingress logic 15 um off the edge and down to the
       south edge
     - 2.11, 1.95
     - -25.0

tx8 fed the strip best, but its straps are pins where the specification's
bumps stand only every 50 um for each rail, so it claims supply points that
the chip does not have, and it was not kept. Extending M8 (tx13) did
nothing, because the current needs a way in every 5.4 um of height and M8
runs only every 50 um. Wider M6 (tx12) and less current per micron (tx9,
tx10) each took off about a third, and together (tx14) more than half. The
rest of the strip's drop then sat at its west edge, 27 um from the first
VDD strap, and in the centre channel, where the header station stands.
Moving the mesh 6 um west (tx17) brought the first VDD strap over the
ingress logic and a VSS strap to the centre channel's west edge, and left
no square above 1.9% of either rail. The mesh keeps its pitch and its pins,
so it still matches bumps every 50 um for each rail. The flow's setup
after the ECO varies by about 25 ps between these trials, on the header's
fall into its station, whose miss stays open in any case.

The change went in at commit c1842e9: M6 straps 576 nm wide, the M8 and M9
mesh from 6.5 um, the ingress logic 10 um off the west edge, and two free
sites beside every ingress cell. It spreads the ingress over about 240 um
of height rather than 150. The M6 straps now take about 24% of M6 over the
slices, against 13%; global routing ended at 40 tracks of overflow (225 on
F5), and the router at no marker.

Note that the top's drop counts the partitions at no power. Their
configuration entries carry the LEF and the timing views but no GDS, so
the sign-off takes only what the views state, which is nothing. The same
analyzer, with each slice at 174.0 mW and the partition at 227.5 mW,
injects each partition's current at one node and reads 24.75% there, which
says nothing about the grid, while the top's own cells stay at 1.9%. The
partitions' current through the top's M8 and M9 straps to their pins is
therefore not judged.

Sign-off of run F6
------------------

Run F6 is the top that make builds at commit c1842e9. Its final DEF,
netlist and SPEF are identical to tx17's. Its whole sign-off ran with
``--record`` (11 cores, 2 h 25 min) and gave SIGNOFF FAIL only because the
drop row of the pending list had nothing left under it, which is removed
since. The static drop now passes on both rails.

.. list-table::
   :header-rows: 1

   * - Figure
     - F5
     - F6
   * - Static drop, VDD
     - 4.16% (26.2 mV)
     - 1.78% (11.2 mV), at the header station in the centre channel
   * - Static drop, VSS
     - 1.73%
     - 1.60%
   * - Setup, SS functional
     - -64.7 ps, 228 ends
     - -103.8 ps, 368 ends
   * - Setup, TT and FF functional
     - +92.6, +146.8 ps
     - +47.1, +129.6 ps
   * - Hold, SS, TT and FF functional
     - +13.1, +15.5, +9.5 ps
     - +38.2, +26.7, +12.4 ps
   * - Slew over the limit at SS
     - 1,447 pins, worst 623.6 ps
     - 1,386 pins, worst 637.8 ps
   * - Power of the top's own cells
     - 35.4 mW
     - 36.2 mW
   * - SLVT share, top and engine
     - 17.4%, 12.8%
     - 19.6%, 13.3%
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0

The setup miss stays on the header's fall into its station, and grew. On
the worst bit the fall stage from the repeater beside the input register
to the one level with the station takes 233 ps against 163 ps on F5,
because the input registers now stand with the spread ingress logic
further from the fall. The input registers also sit behind the ingress
clock gate, whose branch shares only the top of the tree with the
station's, and they launch 89 ps after the station captures, with derates.
Keeping the input registers out of the padding, and hanging the ingress
gate higher on the tree, are the next steps for this path; neither was run
here. Run F7 later gave the gate a clock branch of its own (run record of
the ingress gate's branch).

The project's own checks on F6 (``make`` targets on the make build): the route check,
the bus plan check, the scan shift simulation, the four-state reset
simulation, equivalence of the final netlist (EQUIVALENT) and the hand-off
check pass. Flat timing misses setup at SS by 22.3 ps on 388 ends of the
top (header station, hdr_out_ready into the output gate, header inputs)
and meets hold at FF in both modes (+1.4 and +2.3 ps), where F5 missed it
by 3.6 and 5.5 ps. The layout targets fail only on the port registers at FF
(-7.8 to +18.3 ps against -12 to +13 ps); every partition's registers now
lie within 15 ps of the top's mean (worst +14.7 ps, F5 up to +38.9 ps).

Release runs
------------

The release run of the top on F5 stopped about 1 h 45 min in, with DRC,
LVS, the grid, power, timing and electrical done, when the trials of this
record filled the build disk. It wrote no verdict. The trials' folders went,
and the release run of the top was made again on run F6.

The release run of the top on F6 (``signoff run --release``, 14 cores, at
commit 5d18bcb on the database of commit c1842e9) ended with:

::

  SIGNOFF FAIL gtpu_top (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the top's misses that the
pending list holds (setup at SS, slew, the die goal) fail here. The
partitions' release runs stand as they were made on runs F1 and F2, whose
databases are unchanged: the encapsulation partition SIGNOFF PASS, the
slice SIGNOFF FAIL on its die goal.

