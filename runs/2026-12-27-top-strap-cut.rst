The top's strap beside a slice, and the slice with a registered queue key: runs F23, F24 and trials k1 to k15
=============================================================================================================

The continuous integration run on run F22's scripts failed in the top's
routed check, which the records of F22 had not run:

.. code-block:: text

   FAIL gtpu_top:routing:rules/Metal/M5: 1 router markers
   FAIL gtpu_top: 1 misses that signoff/pending does not list

The marker was an M5 spacing fault between the top's VDD strap in the east
channel (x = 564.80 to 564.92 um) and u_slice3, whose abstract closes M1 to
M5 up to its outline. The strap ran 50 nm east of the slice's northeast
corner for 0.36 um, where the layer's spacing table asks 72 nm. F21's slice
is 244.35 um wide, so its east edge moved onto the strap's pitch. The
sign-off's DRC on the merged GDS passed on F22, because the slice's real
M5 there is empty, but the routed check reads the router's report.

The first mend gave the slices' macro grid a halo of 0.2 um (run F23). It
moved all 91 VDD straps of the spine 0.2 um away from the slices, and the
top's placement and routing changed with them. The flow then read +5.46 ps
at SS and +10.50 ps hold at FF, flat timing met every path at the top's
ports, and the port registers lay from -11.1 to +10.8 ps of the mean at FF.
The sign-off, stopped after its slack and electrical checks, read the
header's slice crossings much worse than on F22:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 3795 s
         fail slew/func/SS: 1654 pins over; worst u_encap/hin_data[399] 0.6282 ns (at most 0.3198) ...
   OPEN  slack        40 of 42 items passed, 3799 s
         fail setup/func/SS: -0.07625 ns (at least 0), u_header_station.header_data_q[159]$_DFF_P_/QN to u_encap/hin_data[159]; 314 of 36940 endpoints miss, by 5.25 ns in all [open]

So the halo was taken back (commit 4cb8ae3) and the one strap is cut on the
routed database instead (commit 12916c9, run F24). The top's ECO finds each
strap of its grid on a layer that a partition closes whose end lies within
that layer's spacing of the partition, and shortens it until its end clears
the outline by the spacing. On F22's database that is the one strap:

.. code-block:: text

   eco: VDD strap on M5 at 564.800 to 564.920 um cut to 224.152-234.653 um beside u_slice3

Every stage before the ECO is F22's, so the ECO's routing differs from F22's
only around the cut and in the repair that follows it.

.. list-table:: The top before and after the cut (flow at SS and FF, flat timing, sign-off)
   :header-rows: 1

   * - Figure
     - F22
     - F23 (halo)
     - F24 (cut)
   * - router markers after the ECO
     - 1 (M5, u_slice3's corner)
     - 0
     - 0
   * - flow setup at SS, hold at FF
     - +2.96, +8.49 ps
     - +5.46, +10.50 ps
     - +3.03, +8.47 ps
   * - flat timing at SS, ends at the top's ports
     - 8 (worst -12.05 ps)
     - 0
     - 6 (worst -13.17 ps)
   * - sign-off setup at SS
     - -35.5 ps, 67 ends
     - -76.25 ps, 314 ends
     - -35.4 ps, 65 ends
   * - sign-off slew over the limit at SS
     - 1,775 pins, worst 633.6 ps
     - 1,654 pins, worst 628.2 ps
     - 1,775 pins, worst 633.6 ps

F24's whole sign-off gives SIGNOFF OPEN with 25 checks passed, as F22's
did. The setup ends are the header crossings (26 into the header station at
-35.4 ps and 37 into u_encap at -26.3 ps), hdr_out_ready into the output
gate's enable (-8.0 ps) and hdr_in_data[53] into its input register
(-0.01 ps). Hold at FF is +8.9 ps, and DRC, LVS, routing, clocks and the
mutants pass. The static drop, the sign-off's row with a reason that starts
with tool:, was tried again and reads as on F22:

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 3548 s
         fail setup/func/SS: -0.035367 ns (at least 0), u_ingress.in_data_q[713]$_DFF_P_/QN to u_header_station.header_data_q[713]$_DFF_P_/D; 65 of 36940 endpoints miss, by 0.6571 ns in all [open]
         fail min_period/func/SS: -0.080073 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.3203 ns in all [open]
   OPEN  ir           0 of 2 items passed, 6009 s
         fail drop/VDD: 28.912 % (at most 2), 182 mV at u_slice3 (441.852, 112.32) [open]
         fail drop/VSS: 33.24 % (at most 2), 209 mV at u_encap (681.21, 173.143) [open]
   PASS  routing      6 of 6 items passed, 6553 s
   SIGNOFF OPEN gtpu_top (not signed off): 25 passed; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

On F24 the top's own checks give: router markers 0, equivalence of the
final netlist with the RTL (``make equiv-gtpu_top``), the scan shift
simulation of every chain, the four-state reset simulation and the layout
targets pass (port registers -10.7 to +11.8 ps of the mean at FF); flat
timing misses as the table above gives, and the bus plan fails on the same
5 of 22 hops as F22.

The slice with a registered queue key (trials, not kept)
---------------------------------------------------------

Run F21's worst paths start at the session pipe's queue read pointer, go
through the queue's read mux to the head's session and op, and from there
through the refresh's pair test into the context banks' enables and
addresses (-80.1 ps in the flow). A second group, 128 ends at -67.8 ps,
runs from stage 7's valid bit through the refresh's choice of word 0
write data into the even banks' write data. Two changes that leave every
cycle of the pipe as it is were tried on a branch: the queue kept its
head's op and session in a register of their own (proved equal to the
head's bits by k-induction in SymbiYosys, and shown to fail with the push
into the next entry left out), and the refresh's fill select was
registered a cycle ahead from stage 6. The bench and the idle runs passed
on the changed RTL.

Placement slack at SS rose on every draw, from -17.7 ps on F21 to between
-11.8 and +19.1 ps, but no draw that fits the die goal routed.

.. list-table:: Slice trials with the registered key and fill select (draws of synthesis, floorplan as F21 unless named)
   :header-rows: 1

   * - Trial
     - Draw
     - Die (um2)
     - Placement slack (ps)
     - Result
   * - k15
     - 15
     - 54,771
     - +13.3
     - over the 54,700 um2 goal, stopped
   * - k7
     - 7
     - 54,663
     - +14.9
     - global routing 5 edges short at (55.9, 124.3) um, detailed routing
       1,811 markers
   * - k14
     - 14
     - 54,663
     - +19.1
     - global routing 4 edges short at (70.7, 120.8) um, -469 ps there
   * - k1, k13
     - 1, 13
     - 54,651, 54,675
     - \-
     - global routing short of tracks
   * - k9
     - 9
     - 54,651
     - +4.9
     - routed with 11 shorts at (56, 119.5 to 124.4) um; cleared by
       routing the 21 nets of the markers again; routed ECO from -219.77 ps
       (F21: -139.41 ps) and -139.64 ps after the first
       setup pass (F21: -89.49 ps), stopped
   * - k3
     - 3
     - 54,687
     - -11.8
     - routed with 114 markers, 70 of them shorts at the uplink street;
       routing the 139 nets again left 133
   * - k7s
     - 7
     - 54,663
     - +15.0
     - the uplink column's streets 3, 12 and 3 um: global routing failed,
       1,782 edges short in the bands at x = 134 to 143 um
   * - k7q
     - 7
     - 54,663
     - +16.2
     - the QoS column's street 43.2 um, so that the context banks' street
       runs through: global routing failed, 9,489 edges short along the
       middle streets
   * - k7sq
     - 7
     - 54,663
     - \-
     - both: global routing failed, 6,202 edges short along the middle
       streets

Every draw crowds the spot where the downlink column's street meets the
uplink column's, as F21 and the draws of the last pass did. Opening a
street through the whole slice at mid-height drew the east-west wires into
it from both bands and overflowed it along its length. The registered key
and fill select therefore wait for a floorplan that gives the east-west
wires more room across the two western columns, and F21 stays the slice's
layout.
