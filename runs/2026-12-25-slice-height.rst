Slice at 62%: taking the area out of the height
================================================

The slice misses its die-area goal (56,456 um2 against 54,700 um2) because
it stays at 60% utilization. Every earlier attempt at 62% (run record Slice
at 62% utilization, and SLVT recovery) narrowed the core and with it the
channels and streets that carry the wires across the memory columns, and
the best of them (A6) ended 131.9 ps short of setup. These trials keep the
width of run R6 and take the area out of the height instead: a die of
243.7 um by 224.1 um meets the goal, which needs about 7.6 um less height
than R6. Each trial ran the committed flow in its own build folder, at four
threads, on R6's netlist unless noted, with one or two settings changed.

Where the height can come from
------------------------------

R6's core is 239.4 um by 227.3 um: memory columns of 186.2 um (the uplink
column of four memories with three 6 um streets is the tallest, the others
174.1 um), a 15 um band of logic under the north edge and a 26.1 um band
along the south edge, which holds the interface logic and every pin. R6's
global routing is crowded in the south band and in the street rows between
the downlink and uplink columns, and nearly idle in the north band (32
congested gcells above y = 205 um).

.. list-table:: Trials at 60% of the core (about 62% once routed)
   :header-rows: 1

   * - Trial
     - Change against R6
     - Die (um2)
     - Global route overflow (tracks, edges short)
     - Tightest, share above 100%
     - Outcome
   * - R6
     - reference, synthesized netlist at 58% of the core
     - 56,456
     - 3,965, 437
     - 137%, 3.6%
     - routed, +2.1 ps at sign-off
   * - A8
     - south band 18.6 um
     - 54,577
     - 7,756, 1,803
     - 142% at (59, 21) um, 4.8%
     - global routing fails in the south band
   * - A9
     - uplink ways in two abutting pairs, one street lined up with the
       others, 12 um less column height
     - 54,617
     - 11,571, 6,635
     - 203% at (136, 109) um, 5.2%
     - global routing fails in the single street row
   * - A10
     - north band 7.4 um
     - 54,602
     - 5,530, 893
     - 136% at (173, 128) um, 4.0%
     - routed with 0 markers, 62.2% utilization; ECO -16.5 ps
   * - A11
     - A10 with the cfg_req\_ pins packed into 14 um
     - 54,602
     - 5,442, 663
     - 137%, 4.0%
     - ECO -30.6 ps on 55 ends
   * - A12
     - A10 with a cfg_req\_ input budget of 420 ps
     - 54,602
     - 3,229, 56
     - 126% near (171, 124) um, 6.1%
     - global routing stops (the router judges it unlikely to close)
   * - A13
     - A12 with 22% of the tracks kept for detailed routing
     - 54,602
     - 6,643, 1,215
     - 140%, 7.1%
     - routed with 0 markers; ECO -49.7 ps, -30.6 ps after a second
       repair (112 ends)
   * - A14
     - A12 with 1 um of the north band moved to the south band
     - 54,602
     - not judged
     - not judged
     - global routing stops
   * - A16
     - A10 with the configuration request registers clocked one BUFx2 late
     - 54,602
     - about as A10
     - 137%, 3.9%
     - routed with 0 markers; ECO -34.5 ps on 31 ends after a second
       repair
   * - A17
     - A16 with a 50 ps minimum input delay on cfg_req\_
     - 54,602
     - not read
     - not read
     - routed with 0 markers; ECO -59.5 ps on 12 ends after a second
       repair, none of them on the configuration request registers

A8 and A9 show that the south band and the spread street rows are what
carries the slice's east-west wires: 7.5 um less south band, or one street
row instead of three in the uplink column, overflows global routing. The
north band can give up half its height.

A10
---

A10 routes with 0 router markers at 62.2% utilization in a 243.7 um by
224.1 um die. Global routing reads setup at -238.6 ps (190 ends, R6
-139.8 ps), and the ECO stage ends at -16.5 ps at SS (16 ends) with hold at
FF at +2.1 ps and 14.3% SLVT cells. Two more repairs of the routed database,
each with every gain taken (the router's option that also reroutes late
nets that go round and moves the clocks of late registers), reached -10.9 ps
(8 ends) and -9.9 ps (6 ends)::

    u_config.req_write$_DFFE_PP_/D       870.62  881.55  -10.93 (VIOLATED)
    u_qos.match_qfi[3]$_DFF_P_/D         908.25  914.96   -6.71 (VIOLATED)
    u_config.req_addr[5]$_DFFE_PP_/D     870.10  874.89   -4.79 (VIOLATED)
    u_config.req_wdata[16]$_DFFE_PP_/D   868.82  870.21   -1.39 (VIOLATED)

Seven of the eight are configuration request registers, whose input budget
of 460 ps leaves 200 ps for the pin, the load enable's fanout to about 70
registers and the register's setup, less the clock's derates. The same
registers are R6's tightest paths too (+2.3 ps in the flow). The top's side
of that hop has room: its longest configuration wire into a slice is
182 um, and flat timing of run F7 reads the cfg_req\_ interface at +83.0 ps
or better in every slice placement. With the budget at 420 ps the third
repair's database meets setup in the flow at +6.3 ps (cfg_rsp_rdata[31]),
hold at FF at +2.1 ps.

A11 packed the cfg_req\_ pins closer together to shorten the load enable's
net; the ECO then ended worse, at -30.6 ps on 55 ends, spread over the
pipes. A12 set the 420 ps budget in the slice's constraints, which
synthesis reads too, and its netlist changed more than the budget suggests.

.. list-table:: Synthesis of the slice by the cfg_req\_ budget
   :header-rows: 1

   * - Budget
     - Estimated miss of the clock
     - Cells
     - Area (um2)
   * - 460 ps (R6, A10)
     - 35 ps (5.1%)
     - 45,938
     - 29,736.9
   * - 440 ps (synthesis only)
     - 25 ps (3.7%)
     - 48,706
     - 29,796.1
   * - 420 ps (A12)
     - 5 ps (0.7%)
     - 48,039
     - 29,735.3

We read this as synthesis relaxing the whole clock where one path misses
by more than about 5%, which the committed netlist does on the
configuration path, so a closer budget gives 2,100 to 2,800 more cells.
A12's netlist stopped global routing with crowding in the south band by the
configuration pins, A13 routed it with a smaller reserve and ended far
short (-49.7 ps after the ECO), and A14, with a wider south band, did not
pass global routing.

A16 gave the 44 configuration request registers their clock one buffer
later than their leaves, so that the load enable's fanout has that much
more time while hold repair pads the data pins. The clock tree's repair
left hold misses of up to 53 ps at SS behind it, which later stages
mended, and the routed ECO ended at -34.5 ps on 31 ends spread over the
slice. Each of these changes moves the routed result by 20 ps or more
either way, so A10's -9.9 ps is no reliable margin.

A17 added a minimum input delay of 50 ps on cfg_req\_ to A16, which the
top's side supports (flat timing of run F7 reads hold through that
interface at +122.3 ps or more at FF), so that the late clock needs no
padding on the request registers' data pins. The minimum delay does not
change synthesis (the netlist is the same as A16's). The request registers
then met setup, but the ECO ended at -59.5 ps on 12 other ends (the
lookup's sel_endpoint, the pipes' stages and two output ports), which
again shows the spread of the routed result at this density.

A top built on A10's slice views (trial, the top's flow unchanged, F7's
netlist) has a 958.9 um by 461.2 um die (442,196 um2, under the top's goal
of 445,000 um2), routes with 0 markers and ends the flow's ECO at +1.5 ps
of setup at SS and +10.0 ps of hold at FF. Its sign-off was not run.

What it decides
---------------

The slice's die goal can be met with the north band at 7.4 um, where the
routed ECO comes within 10 ps. Closing it needs the configuration request
budget re-derived from the top's wire (the interface's flat slack of
83.0 ps on F7 would fall to about 43 ps if the slice spent all 40 ps), and a
netlist of that budget that routes in the south band. Neither is in the
flow yet: the slice stays at R6 (60%), and gtpu_slice:goals:die_area_um2
and utilization_gtpu_slice stay in the pending list. A change of the
slice's outline also changes the top's, which stands two slices high: 15.1
um less height would bring it to about 442,300 um2, under its own die goal,
and needs a new top layout and sign-off.

The trial folders and their scripts were not kept in the repository. The
second and third repairs and the 420 ps budget were judged by the flow's
own extraction and timing, not by the sign-off command.
