Runs
====

Each row is one run of a level's flow or of the sign-off command that
decided something. Slack is at SS in ps, hold at FF where the run reached a
clock tree. A dash means the run did not reach that figure. Records of the
runs are the other files in this folder, and excerpts of reports stand in
``excerpts/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - gtpu_slice
     - d9752ff
     - placed, ideal clock
     - -67 (first netlist), +8.2
     - 0
     - \-
     - \-
     - \-
     - 32,082 in 230 x 220 core (63%)
   * - P2
     - gtpu_encap
     - d9752ff
     - placed, ideal clock
     - +28.3
     - 0
     - \-
     - \-
     - \-
     - 16,124 in 111 x 228 core (64%)
   * - P3
     - gtpu_top
     - 16b0b1e
     - placed on placed partition views
     - -132.6
     - -11,369
     - \-
     - \-
     - \-
     - 247,930 (63% with partitions)
   * - P4
     - gtpu_top
     - f8314bd
     - placed, units kept by name
     - -112.1
     - -6,662
     - \-
     - \-
     - \-
     - 266,959 (63%)
   * - P5
     - gtpu_top
     - 32d62c8
     - placed, freed tags registered, east header station
     - -130.7
     - -4,380
     - \-
     - \-
     - \-
     - 267,409 (63%)
   * - P6
     - gtpu_slice
     - ec0f17e
     - placed, ideal clock, core at 58%
     - +1.4
     - 0
     - +16.7
     - \-
     - \-
     - 32,031 (58.9%)
   * - P7
     - gtpu_encap
     - ec0f17e
     - placed, ideal clock, core at 56%
     - +27.1
     - 0
     - +20.9
     - \-
     - \-
     - 16,082 (56.2%)
   * - R1
     - gtpu_slice
     - ec0f17e
     - routed, GDS, whole sign-off: FAIL
     - -265
     - -72,510 (flow)
     - -34 (FF)
     - 0
     - 1
     - 59.7% utilization, 60,063 cells
   * - R2
     - gtpu_encap
     - ec0f17e
     - routed, GDS, whole sign-off: FAIL
     - -98
     - -16,786 (flow)
     - +7 (FF)
     - 0
     - 0
     - 58.0% utilization, 44,509 cells
   * - P8
     - gtpu_top
     - ff6cb44
     - placed on routed partition views, one header station, 40 um ingress
     - +19.1
     - 0
     - \-
     - \-
     - \-
     - 267,237 (61%), die 919.0 x 476.3 um
   * - P9
     - gtpu_slice
     - 4a4a7d3
     - placed, 6 um streets, port registers at the pins
     - +8.9
     - 0
     - \-
     - \-
     - \-
     - 58% before repair
   * - P10
     - gtpu_encap
     - ddb937c
     - placed, header out by the east edge
     - -6.5
     - -6.5
     - \-
     - \-
     - \-
     - 56% before repair
   * - R3
     - gtpu_slice
     - 4a4a7d3
     - routed, ECO, GDS, whole sign-off: FAIL on stale pending rows only
     - +2.1
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 60.0% utilization, 59,637 cells
   * - R4
     - gtpu_encap
     - ddb937c
     - routed, ECO, GDS, whole sign-off: FAIL
     - -14.9
     - -493 (sign-off)
     - -1.0 (FF)
     - 0
     - 0
     - 60.0% utilization, 49,076 cells
   * - T1
     - gtpu_top
     - ff6cb44
     - clock tree; global route overflows (7.3% of the die, run of be1e1ef),
       trial detailed route 535,012 markers
     - -109.2 (20 ends, header station to u_encap)
     - -525
     - +22.5 (SS), +10.0 (FF)
     - 7.3% of the die
     - \-
     - \-
   * - P11
     - gtpu_top
     - 291c80b
     - placed with the planned header route, 64 um ingress (trial d)
     - -50.2
     - -54.4
     - \-
     - 92 tracks (global route at placement)
     - \-
     - 267,145 (59%), die 959.0 x 476.3 um
   * - T2
     - gtpu_top
     - ecff91b
     - routed, GDS (built by hand at 8 threads from the clock tree on)
     - -63.7 (flow, 88 ends: hdr_out_ready and header inputs into their registers)
     - -2,980
     - +12.9 (SS), +5.5 (FF)
     - 239 tracks (2.2% of the die)
     - 0
     - 267,152 (59%) placed
   * - R5
     - gtpu_encap
     - c25b34a
     - routed, ECO, GDS, views; sign-off by groups
     - +17.0 (sign-off)
     - 0
     - +9.3 (FF)
     - 2,089 tracks (global route)
     - 0
     - 62.6%, 48,640 cells, die 29,017 um2
   * - R6
     - gtpu_slice
     - c25b34a
     - routed, ECO with SLVT recovery, GDS, views; sign-off by groups
     - +2.1 (sign-off)
     - 0
     - +8.8 (FF)
     - \-
     - 0
     - 60.0%, 59,637 cells, SLVT 13.4%, die 56,456 um2
   * - A6
     - gtpu_slice
     - c25b34a
     - trial at 62%, routed at 3 threads
     - -131.9
     - -11,700
     - +10.0 (FF)
     - 6,135 tracks
     - 2
     - 62.3%, die 54,579 um2
   * - G1
     - gtpu_top
     - 2376345 and the new grid script
     - grid stage, KLayout rules M5 to M9
     - \-
     - \-
     - \-
     - \-
     - 0 judged grid markers (V6.S, M6.W.2, M7.W.2 were 142,356, 1,782, 1,101)
     - \-
   * - S1
     - gtpu_top
     - 2376345 and the new scan join
     - routed at 3 threads; rtl and equiv of the sign-off pass
     - -143.9
     - -12,108
     - +4.6 (FF)
     - \-
     - 0
     - \-
   * - w2, i1 to i8
     - gtpu_top
     - trial scripts between 2376345 and 59f32e3, not kept
     - header rework trials (wide rule, fall steps, output region, snapped origins); none closes detailed routing
     - -64.5 to -254.0 (tree stage)
     - \-
     - \-
     - 5 to 349 tracks
     - 100 to 1,533
     - \-
   * - i9
     - gtpu_top
     - 2376345 and the new scan join
     - routed on views with wires (R3, R4)
     - -168.7
     - -17,269
     - +9.2 (FF)
     - \-
     - 0
     - \-
   * - i12
     - gtpu_top
     - as I13
     - routed on R3, R4 views
     - -115.8
     - -1,077
     - +2.5 (FF)
     - \-
     - 0
     - \-
   * - I13
     - gtpu_top
     - 59f32e3
     - routed, GDS, on the views of R5 and R6 (built by hand at 5 threads)
     - -146.7 (flow, 875 ends)
     - -19,770
     - +30.9 (SS), +6.5 (FF)
     - \-
     - 0
     - 267,815 (71.7% of the L core), die 959.0 x 476.3 um
   * - F1
     - gtpu_slice
     - 7904986
     - rebuilt on a new machine to GDS and views; whole sign-off SIGNOFF OPEN
       (die area goal only), release run SIGNOFF FAIL on that goal
     - +2.1 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - \-
     - 0
     - 60.0%, 59,637 cells, SLVT 13.4%, die 56,456 um2
   * - F2
     - gtpu_encap
     - 7904986
     - rebuilt on a new machine to GDS and views; whole sign-off SIGNOFF
       PASS, release run PASS
     - +17.0 (sign-off), +14.7 (flow)
     - 0
     - +9.3 (FF, sign-off), +10.4 (flow)
     - \-
     - 0
     - 62.6%, 48,640 cells, SLVT 2.5%, die 29,017 um2
   * - F3
     - gtpu_top
     - 7904986
     - run I13's scripts rebuilt by make at 4 threads, routed
     - -181.5 (flow, 1,175 ends)
     - -75,297
     - -20.5 (SS), -32.0 (FF)
     - \-
     - 0
     - \-
   * - tx1, tx2
     - gtpu_top
     - 7904986 with the scan inputs moved (tx2 also the header's wide rule)
     - tree stage (tx1); global route overflow, stopped (tx2)
     - -246.7 (tree stage)
     - \-
     - +5.7 (FF)
     - 98,197 tracks after 20 extra rounds (tx2)
     - \-
     - \-
   * - tx4
     - gtpu_top
     - ccfba8f, built by hand
     - routed
     - -76.4 (flow, 1,070 ends)
     - -23,298
     - +12.8 (SS), +8.5 (FF)
     - \-
     - 0
     - \-
   * - tx5
     - gtpu_top
     - tx4 with an output stage region
     - placement failed, 262 sites short
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tx6
     - gtpu_top
     - tx4 with the partition branches aimed early
     - routed
     - -101.7 (flow)
     - -33,474
     - +10.0 (SS), +3.2 (FF)
     - \-
     - 0
     - \-
   * - F4
     - gtpu_top
     - ccfba8f (rebuilt identical at 6d82cd6)
     - routed by make, identical to tx4; bus plan check passes
     - -76.4 (flow, 1,070 ends)
     - -23,298
     - +12.8 (SS), +8.5 (FF)
     - \-
     - 0
     - 267,545 (71.6% of the L core), die 959.0 x 476.3 um
   * - tx7
     - gtpu_top
     - F4's filled database with the new ECO stage, by hand
     - ECO and final
     - +1.6 (flow)
     - 0
     - +12.8 (SS), +10.2 (FF)
     - \-
     - 0
     - \-
   * - F5
     - gtpu_top
     - 073f29b
     - routed by make with the ECO stage, GDS, views and hand-off; whole sign-off SIGNOFF FAIL (open: setup, slew, drop, die goal)
     - -64.7 (sign-off, 228 ends; +1.6 in the flow)
     - 0
     - +12.8 (SS), +10.2 (FF)
     - \-
     - 0
     - 267,434 (71.6% of the L core), SLVT 17.4%, engine 12.8%, drop 4.16%
   * - tx8 to tx18
     - gtpu_top
     - trials on F5's scripts for the static drop (run record of the top's
       drop)
     - routed
     - +3.8 to -27.9 (flow)
     - \-
     - \-
     - \-
     - 0
     - VDD drop estimates 4.50% (tx13) to 1.89% (tx17) against 4.53% for F5
   * - F5 release
     - gtpu_top
     - 24bc295
     - release run of F5, stopped when the disk filled, no verdict
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - F6
     - gtpu_top
     - c1842e9
     - routed by make (identical to tx17), GDS; whole sign-off SIGNOFF FAIL
       (failed: the stale drop row; open: setup, slew, die goal)
     - -103.8 (sign-off, 368 ends; -22.3 in the flow)
     - -9,523 (sign-off)
     - +38.2 (SS), +12.4 (FF)
     - 40 tracks
     - 0
     - 267,937 (71.8% of the L core), SLVT 19.6%, engine 13.3%, drop
       1.78%
   * - F6 release
     - gtpu_top
     - 5d18bcb
     - release run of F6 (``--release``, 14 cores): SIGNOFF FAIL: 26 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults
     - -103.8 (sign-off)
     - \-
     - +12.4 (FF)
     - \-
     - 0
     - drop 1.78%
   * - wide-wire trial
     - test block
     - \-
     - two 279.5 um nets, one at twice the width and spacing, routed and
       extracted as the sign-off does it (run record of the header crossings
       and wide wires)
     - \-
     - \-
     - \-
     - \-
     - \-
     - M6 3,320.8 ohm at 32 nm and 3,321.1 ohm at 64 nm: the width is not
       credited
   * - g1 to g11
     - gtpu_top
     - trials on F6's netlist for the ingress gate's branch (run record of
       the ingress gate's branch)
     - routed
     - -36.3 to +11.2 (flow); g1 sign-off slack -68.0 (271 ends)
     - \-
     - \-
     - \-
     - 0 on g8 to g11, the others not kept
     - flat timing met on g1, g5 and g10; layout targets met on g2, g4 and
       g10
   * - F7
     - gtpu_top
     - 68d1f00
     - routed by make (identical to trial g10, and again at 4e5203a in a
       fresh folder), GDS; whole sign-off SIGNOFF OPEN (25 passed; open:
       setup, slew, die goal)
     - -62.7 (sign-off, 253 ends; +8.7 in the flow)
     - -4,867 (sign-off)
     - +36.7 (SS), +9.0 (FF)
     - \-
     - 0
     - 267,948 (71.8% of the L core), SLVT 20.2%, engine 13.5%, drop
       1.75%
   * - F7 release
     - gtpu_top
     - 5060a90
     - release run of F7 (``--release``, 10 cores): SIGNOFF FAIL: 26
       passed; failed: slack, electrical, goals; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - -62.7 (sign-off, 253 ends)
     - -4,867 (sign-off)
     - +9.0 (FF)
     - \-
     - 0
     - 456,772 um2 die, drop 1.75%, 1,728 slew pins
   * - A8, A9
     - gtpu_slice
     - 5060a90 with trial settings
     - trials at 62% with the area taken out of the height: south band
       18.6 um (A8), uplink ways in abutting pairs (A9); global routing
       fails (run record Slice at 62%: taking the area out of the height)
     - \-
     - \-
     - \-
     - 7,756 and 11,571 tracks
     - \-
     - die 54,577 and 54,617 um2
   * - A10
     - gtpu_slice
     - 5060a90 with trial settings
     - trial at 62% with a 7.4 um north band, routed, ECO; two more repairs
       of the routed database by hand
     - -16.5 (ECO), -9.9 after the repairs
     - -139.3 (ECO), -21.8
     - +2.1 (FF)
     - 5,530 tracks
     - 0
     - 62.2%, die 54,602 um2
   * - A11 to A14
     - gtpu_slice
     - 5060a90 with trial settings
     - A10 with the cfg_req\_ pins packed (A11), with a 420 ps cfg_req\_
       budget (A12, A13 with a 22% reserve, A14 with a wider south band)
     - -30.6 (A11, A13); A12 and A14 stop in global routing
     - -381.7 (A11), -1,482.6 (A13)
     - +3.6, +10.9 (FF)
     - 5,442 (A11), 6,643 (A13) tracks
     - 0
     - die 54,602 um2
   * - A16
     - gtpu_slice
     - 5060a90 with trial settings
     - A10 with the configuration request registers clocked one buffer
       late, routed, ECO with a second repair
     - -34.5
     - -798.1
     - +5.7 (FF)
     - about as A10
     - 0
     - die 54,602 um2
   * - A17
     - gtpu_slice
     - 5060a90 with trial settings
     - A16 with a 50 ps minimum input delay on cfg_req\_, routed, ECO with
       a second repair
     - -59.5
     - -296.0
     - +7.2 (FF)
     - \-
     - 0
     - die 54,602 um2
   * - top on A10
     - gtpu_top
     - aedccea, F7's netlist, A10's slice views
     - trial through the flow's final stage; no sign-off
     - +1.5 (flow)
     - 0
     - +10.0 (FF, flow)
     - \-
     - 0
     - die 958.9 x 461.2 um, 442,196 um2
   * - A18
     - gtpu_slice
     - 42d7345, A10's routed database
     - trial: the routed clock tree evened out with 20 ps of useful skew,
       then a fourth setup repair (run record Slice at 62%: further ECO
       passes)
     - -6.15 after the tree, +1.77 after the repair (flow)
     - 0
     - +3.3 (FF, flow)
     - \-
     - 0
     - die 54,602 um2
   * - F8
     - gtpu_slice
     - 812023e with A10's outline
     - routed by make with the further ECO passes, which reproduced A10
       and A18; sign-off stopped after slack (pass) and electrical (12 scan
       enable pins over the slew limit, up to 358.5 ps)
     - +1.77 (flow)
     - 0
     - +3.3 (FF, flow)
     - \-
     - 0
     - 61.9%, die 54,602 um2
   * - A19
     - gtpu_slice
     - 812023e with trial settings
     - trial: netlist at 60.15% of the core, north band 6.86 um; the ECO
       meets setup without further passes
     - +6.05 (flow)
     - 0
     - +4.9 (FF, flow)
     - \-
     - 0
     - 62.0%, die 54,457 um2
   * - top on F8
     - gtpu_top
     - 812023e on F8's views
     - routed by make; the ingress gate's branch started 666 um off and
       its registers came 60.3 ps late at FF, so every header input was
       padded for hold
     - -75.4 (flow, 1,092 ends)
     - -74,705 (flow)
     - +10.1 (FF, flow)
     - \-
     - 0
     - \-
   * - t1
     - gtpu_top
     - top on F8's placement, trial settings
     - trial: the ingress gate's branch started 40 ps early (203 um, three
       repeaters), through the final stage
     - +10.5 (flow)
     - 0
     - +10.2 (FF, flow)
     - \-
     - 0
     - \-
   * - F9
     - gtpu_slice
     - dd2cde1
     - A19's outline routed by make; the scan pass repaired design rules
       alone; sign-off SIGNOFF FAIL on slack only (75 input port ends)
     - -6.9 (sign-off), +1.15 (flow)
     - -127.9 (sign-off)
     - +5.8 (FF, sign-off)
     - \-
     - 0
     - 62.0%, die 54,458 um2
   * - top on F9
     - gtpu_top
     - eb0c592 on F9's views
     - routed by make after the tree's reach failed for u_slice0 and
       u_encap's branch came out 43 ps late; delay buffers at the root and
       every branch started 40 ps early; no sign-off
     - +2.4 (flow, ECO)
     - 0
     - +11.0 (FF, flow)
     - \-
     - 0
     - \-
   * - F10
     - gtpu_slice
     - c3c9cd2
     - setup passes to the ECO's 10 ps margin and the scan pass with the
       ECO's margins; sign-off missed slack on 2 input port ends (its run
       was overtaken by the next build, so only slack and electrical were
       read)
     - -0.8 (sign-off), +6.59 (flow)
     - -1.0 (sign-off)
     - +4.8 (FF, flow)
     - \-
     - 0
     - 62.0%, die 54,458 um2
   * - F11
     - gtpu_slice
     - 4c2ab87
     - hold padding out of 24 input port paths short of the setup margin;
       whole sign-off SIGNOFF PASS (28 passed)
     - +2.7 (sign-off), +8.39 (flow)
     - 0
     - +4.3 (FF, sign-off), +0.35 (flow)
     - \-
     - 0
     - 62.0%, 59,211 cells, SLVT 13.5%, die 54,458 um2
   * - F12
     - gtpu_top
     - eb0c592
     - routed by make on F11's and F2's views, GDS; whole sign-off
       SIGNOFF FAIL (24 passed; failed: ir, goals; open: setup, slew)
     - -47.2 (sign-off, 148 ends; -10.3 in the flow)
     - \-
     - +31.3 (SS), +9.0 (FF)
     - \-
     - 0
     - 441,087 um2 die, 72.2% of the L core, SLVT 19.8%, engine 13.5%,
       drop 2.51% (VDD) and 3.19% (VSS)
   * - t2 to t5
     - gtpu_top
     - F12's fill or ECO database, trial settings
     - trials on the gap between the ECO's report and the final stage:
       hold buffers out again (t2, t3), the scan enable's repair without
       hold repair (t4), the SDC read again after the branch changes (t5)
     - -0.42, -7.87, -11.52, +0.25 (flow, final stage)
     - \-
     - +10.1 (FF, flow)
     - \-
     - 0
     - \-
   * - F11 release
     - gtpu_slice
     - 8ceec6f
     - F11 rebuilt by make on a new machine (same flow figures); release
       run (``--release``) SIGNOFF PASS, 29 passed, figures equal to F11's
       whole run
     - +2.7 (sign-off)
     - 0
     - +4.3 (FF, sign-off)
     - \-
     - 0
     - 62.0%, die 54,458 um2
   * - g1 to g4, v0, v1
     - gtpu_top
     - clock tree databases of t6 and F13, trial grids
     - drop estimates in the router's analyzer for channel straps on M7,
       M5 every 5.4 um, M8 every 25 um and the mesh 11.5 um in (record of
       the top's supply at 62%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst estimate 2.62% (F12's grid) to 1.58% (v1)
   * - t6
     - gtpu_top
     - working tree before 9f92097, grid g4
     - routed through the final stage with the ECO's second SDC reading,
       the configuration hop's repeaters and grid g4; flat timing and port
       window met
     - +10.7 (flow)
     - 0
     - +10.2 (FF, flow)
     - 70 edges, all with free tracks
     - 0
     - drop estimate 2.95% (VDD, east arm)
   * - F13
     - gtpu_top
     - 9f92097
     - routed by make on F11's and F2's views, GDS, hand-off; whole
       sign-off killed for lack of memory (17 checks passed, slack and
       electrical open, no verdict); LVS and ir PASS in runs of their own
     - -63.0 (sign-off, 218 ends; +6.7 in the flow)
     - -3,950 (sign-off)
     - +11.1 (SS), +6.3 (FF)
     - 142 edges over the adjusted capacity, all with free tracks
     - 0
     - 441,087 um2 die, 72.1% of the L core, SLVT 22.6%, engine 14.1%,
       drop 1.52% (VDD) and 0.83% (VSS)
   * - S1
     - gtpu_slice
     - working tree after 211f1ee, refresh with its compare in the issue
       path, draws 0 and 2
     - draw 0 (48,230 cells) stopped in global routing by pipe 1's context
       banks; draw 2 (46,499) routed globally and was stopped, its refresh
       compare reaching the context banks' enable
     - -205 (global route, draw 2)
     - \-
     - \-
     - 4,235 tracks (draw 0)
     - \-
     - \-
   * - S2
     - gtpu_slice
     - working trees, compare registered, with and without the token mux
     - draws 2, 5 and 10 stopped in global routing; draw 5 routed with
       1 marker and ended the ECO 128 ps short; the empty-pipe refresh with
       the token mux left 350 markers
     - -128.0 (draw 5, ECO, 153 ends)
     - -2,206.6
     - \-
     - 1,764 to 6,719 tracks where stopped
     - 1 to 350
     - \-
   * - F14
     - gtpu_slice
     - 9dd9cbd (draw 1)
     - refresh into an empty pipe, written back only when due; routed,
       ECO and further passes, views; whole sign-off SIGNOFF OPEN
       (27 passed, open: setup at SS); draws 8 and 9 left 150 markers and
       stopped in global routing
     - -24.3 (sign-off, 80 ends), -31.8 (flow)
     - -456 (sign-off)
     - +2.3 (FF, sign-off), +0.2 (flow)
     - 10 edges with no free track, left to detailed routing
     - 0
     - 62.1%, 59,922 cells, SLVT 17.8%, die 54,530 um2, drop 0.74%
   * - F15
     - gtpu_encap
     - 3958094
     - window decode of the word offset; routed by make, views; whole
       sign-off SIGNOFF PASS (28 passed) with the partition's own bench
     - +14.3 (sign-off), +10.6 (flow)
     - 0
     - +7.9 (FF, sign-off)
     - \-
     - 0
     - 62.5%, 48,754 cells, SLVT 2.2%, die 29,002 um2, drop 0.83%
   * - F16
     - gtpu_top
     - 3f574e4
     - routed by make on F14's and F15's views with the partition's west
       halo of M6 straps and the shift-mode hold stage, GDS, hand-off;
       whole sign-off SIGNOFF FAIL (25 passed; failed: ir at the
       partitions' centre nodes, slack with the slices' minimum period;
       open: electrical, levels)
     - -59.1 (sign-off, 108 ends; -4.7 in the flow)
     - -1,491 (sign-off)
     - +37.2 (SS), +7.2 (FF), +5.9 (FF, shift)
     - 205 edges over the adjusted capacity, all with free tracks
     - 0
     - 441,583 um2 die, 72.4% of the L core, SLVT 17.6%, engine 15.8%,
       power 961.8 mW with the partitions
   * - D7
     - gtpu_slice
     - 83156b4 (draw 7)
     - refresh beside the issue; F14's floorplan at 60.15%; detailed route
       left markers at the memory columns' back edges
     - \-
     - \-
     - \-
     - all edges with free tracks
     - 154
     - die 54,687 um2
   * - B7, B13, V4, U9, U13, S0, S9
     - gtpu_slice
     - 83156b4 (draws 7, 13, 0, 9)
     - floorplan trials (street-end blockages, a wider QoS street, 60.25%,
       12 um downlink street); global routing short of tracks
     - \-
     - \-
     - \-
     - 32 to 42 edges short (204% at the context column in V4)
     - \-
     - \-
   * - U0, T0, T9
     - gtpu_slice
     - 83156b4 (draws 0, 9)
     - 60.25% with blockages (U0), 15 um downlink and 3, 12, 3 um uplink
       streets (T0, T9); T9 through the further passes
     - -79.85 (T9, flow)
     - -16,000 (T9, flow)
     - +1.5 (T9, FF, flow)
     - all edges with free tracks
     - 550 (U0), 49 (T0), 0 (T9)
     - \-
   * - F17
     - gtpu_slice
     - 4e44299 (draw 7, trial S7)
     - 12 um downlink street, street-end blocks, 60.25%; routed, ECO,
       further passes with 10 ps of hold kept at the input ports, views;
       whole sign-off SIGNOFF OPEN (27 passed, open: setup at SS and TT).
       Before the port change a first sign-off read hold at FF -7.6 ps on
       120 key_data ports (+0.6 ps in the flow) and was stopped
     - -91.8 (sign-off, 132 ends), -15.9 (TT, 5 ends), -74.69 (flow)
     - -3,340 (sign-off)
     - +1.9 (FF, sign-off), +10.0 (flow)
     - all edges with free tracks
     - 0
     - 62.5%, 62,861 cells, SLVT 19.1%, die 54,603 um2, drop 0.73%
   * - F18
     - gtpu_top
     - 4e44299
     - routed by make on F17's and F15's views with the tag pool's change,
       GDS, hand-off; whole sign-off SIGNOFF FAIL (24 passed; failed: drc
       with 48 M4 spacing markers inside the slices' layout, slack with the
       slices' minimum period at TT, levels with the partition's sign-off
       older than the RTL; open: ir, electrical)
     - -23.2 (sign-off, 39 ends; +0.26 in the flow)
     - -301 (sign-off)
     - +2.1 (FF, sign-off), +10.15 (FF, flow)
     - all edges with free tracks
     - 0
     - 442,080 um2 die, SLVT 22.8%, engine 17.8%, power 961.4 mW with the
       partitions
   * - F15 again
     - gtpu_encap
     - 50ae54c
     - F15's unchanged database signed off again on this pass's RTL
       (its engine bench runs the slice and top RTL); SIGNOFF PASS
       (28 passed)
     - as F15
     - as F15
     - as F15
     - \-
     - 0
     - as F15
   * - T1, T2
     - gtpu_slice
     - f502d5f (T1), a trial branch of RTL (T2)
     - T1: F17 with the memories' pin-edge supply vias taken out before
       placement; T2: the lookup's memory ports from registers alone, sweep
       and time copies (cells +0.55%, die 54,893 um2 over the goal)
     - \-
     - \-
     - \-
     - T1 2, T2 short of tracks at the downlink-uplink street corner
     - \-
     - \-
   * - t1b, t1d, t1e
     - gtpu_slice
     - 5b030b1's stage, settings as named in the run record
     - F17's routed ECO with SLVT flops and later clocks: port registers on
       the tree (t1b), every end under 20 ps late (t1d), wires judged 1.3
       times (t1e)
     - -15.08, -31.68, -23.21 (flow)
     - -45, -370, -284 (flow)
     - +4.1, +0.8, +3.2 (FF, flow)
     - as F17
     - 0
     - as F17
   * - F19
     - gtpu_slice
     - 5b030b1 (draw 7, F17's placement and routing)
     - F17's routed ECO, supply vias off the uplink ways' pin edge, SLVT
       flops and later clocks at late ends, further passes, views; whole
       sign-off SIGNOFF OPEN (27 passed, open: setup at SS)
     - -25.1 (sign-off, 10 ends), +30.0 (TT), -8.27 (flow, 12 ends)
     - -48 (sign-off)
     - +4.4 (FF, sign-off), +4.07 (flow)
     - all edges with free tracks
     - 0
     - 62.5%, 62,988 cells, SLVT 19.2%, die 54,603 um2, drop 0.73%
   * - F15 again (2)
     - gtpu_encap
     - 9aba3d6
     - F15's unchanged database signed off again after the ingress change;
       SIGNOFF PASS (28 passed)
     - as F15
     - as F15
     - as F15
     - \-
     - 0
     - as F15
   * - F20
     - gtpu_top
     - 52dc433
     - routed by make on F19's and F15's views with the ingress change and
       the shift stage leaving the header ports' hold alone, GDS, hand-off;
       whole sign-off SIGNOFF OPEN (25 passed; open: ir, slack, electrical,
       levels). A first build, before the shift stage's change, ended the
       flow at -14.75 ps on hdr_in_valid into ready_q
     - -69.2 (sign-off, 296 ends, all on the header crossings; +4.85 in the
       flow)
     - -5,488 (sign-off)
     - +4.4 (FF, sign-off), +8.91 (FF, flow)
     - all edges with free tracks
     - 0
     - 442,080 um2 die, SLVT 21.4%, engine 17.5%, power 961.7 mW with the
       partitions
   * - n0, n9, d1, d3, d4, d13
     - gtpu_slice
     - c734103's RTL (draws 0, 9, 1, 3, 4, 13)
     - the refresh's window command rule, F17's floorplan at 60.25%, density
       0.65; global routing short of tracks
     - \-
     - \-
     - \-
     - 1 to 406 edges short (226% near the street corner in n0)
     - \-
     - die under the goal for draws 0, 3, 4, 9, 13
   * - n6, d6, d12
     - gtpu_slice
     - c734103's RTL (draws 6, 12)
     - as above; detailed routing ended with markers, extraction stopped
     - \-
     - \-
     - \-
     - 1 (n6), 7 (d12) edges short of free tracks
     - 73 (draw 6), 52 (draw 12)
     - \-
   * - n15
     - gtpu_slice
     - 553e733 (draw 15, density 0.65)
     - routed, ECO, further passes; the later-clock stage's routed result
       (-227.57 ps) dropped for its input
     - -87.90 (flow, 249 ends); -220.90 before the stage dropped its result
     - -10,385 (flow)
     - +0.30 (FF, flow), FF setup -21.23
     - 5 edges short of free tracks
     - 0
     - die 54,627 um2
   * - density 0.60, 0.62, 0.68, 0.72, 0.75
     - gtpu_slice
     - 553e733 (draw 15)
     - placement densities tried on draw 15; 0.75 routed and was stopped
       after the routed ECO (-189.84 ps)
     - \-
     - \-
     - \-
     - 3 to 515 edges short (0.75: 0)
     - 0 (0.75)
     - \-
   * - F21
     - gtpu_slice
     - 3231ce2 (draw 15, density 0.70)
     - routed, ECO, further passes, views; whole sign-off SIGNOFF FAIL (26
       passed; failed: mutants, 24 of 30; open: setup at SS), and run again
       after the credit test's aging case SIGNOFF OPEN (27 passed, mutants
       27 of 30; open: setup at SS)
     - -77.2 (sign-off, 226 ends), +31.6 (TT), -80.07 (flow, 204 ends)
     - -8,718 (sign-off)
     - +4.2 (FF, sign-off), +1.93 (flow)
     - all edges with free tracks
     - 0
     - 62.4%, 60,666 cells, SLVT 20.0%, die 54,627 um2, drop 0.82%
   * - F15 again (3)
     - gtpu_encap
     - c734103
     - F15's unchanged database signed off again on this pass's RTL;
       SIGNOFF PASS (28 passed)
     - as F15
     - as F15
     - as F15
     - \-
     - 0
     - as F15
   * - t1 to t4
     - gtpu_top
     - c601e94 with 013c5f5's scripts
     - on F19's and F15's views: the header fall stepped at the M3 spacing,
       station scan loads buffered, clock aims by corner; sign-off timing
       on t2 and t4 only
     - t4: -40.9 (sign-off, 51 ends), +14.35 (flow)
     - -481 (t4, sign-off)
     - +7.8 (t4, FF, sign-off), +5.31 (flow)
     - all edges with free tracks
     - 0
     - 1,389 slew pins (t2, t4)
   * - F22a
     - gtpu_top
     - 013c5f5
     - t4's scripts on F21's views; not signed off
     - -4.77 (flow, 294 ends, the output ports)
     - -476 (flow)
     - +2.89 (FF, flow)
     - all edges with free tracks
     - \-
     - port registers -10.2 to +29.1 ps at FF, +73 to +82 ps at SS on the
       outputs
   * - F22
     - gtpu_top
     - 76d3093 (F20's scripts, e39fd84)
     - routed by make on F21's and F15's views, GDS, hand-off; whole
       sign-off SIGNOFF OPEN (25 passed; open: ir, slack, electrical,
       levels)
     - -35.5 (sign-off, 67 ends: 64 on the header crossings, 3 at the
       header ports; +2.96 in the flow), minimum period -80.07 at the
       slices' pins
     - -659 (sign-off)
     - +8.9 (FF, sign-off), +8.49 (FF, flow)
     - all edges with free tracks
     - 1 router marker after the ECO (M5 strap beside u_slice3's corner,
       found by the continuous integration's routed check); sign-off DRC 0
     - 442,229 um2 die, SLVT 19.8%, engine 17.6%, power 960.6 mW with the
       partitions; 1,775 slew pins
   * - k1 to k15
     - gtpu_slice
     - 0735464 with the queue's key register and the fill select
       registered (branch, not kept)
     - nine draws and three street plans; k9 routed after its marker nets
       were routed again, the others failed global or detailed routing
     - placement +4.9 to +19.1 (F21: -17.7); k9 routed ECO -219.77
     - \-
     - \-
     - 4 to 9,489 edges short
     - k9 0 after the second routing, k3 133
     - die 54,651 to 54,771 um2
   * - F23
     - gtpu_top
     - 24f57f9 (halo of 0.2 um on the slices' macro grid)
     - routed on F21's and F15's views, GDS; sign-off stopped after slack
       and electrical
     - -76.25 (sign-off, 314 ends on the header crossings), +5.46 (flow)
     - -5,250 (sign-off)
     - +10.50 (FF, flow)
     - all edges with free tracks
     - 0
     - 1,654 slew pins, flat timing met at the top's ports
   * - F24
     - gtpu_top
     - 12916c9 (F22's stages, the strap cut in the ECO)
     - routed by make on F21's and F15's views, GDS, hand-off; whole
       sign-off SIGNOFF OPEN (25 passed; open: ir, slack, electrical,
       levels)
     - -35.4 (sign-off, 65 ends: 63 on the header crossings, 2 at the
       header ports; +3.03 in the flow), minimum period -80.07 at the
       slices' pins
     - -657 (sign-off)
     - +8.9 (FF, sign-off), +8.47 (FF, flow)
     - all edges with free tracks
     - 0
     - 442,229 um2 die, SLVT 19.8%, engine 17.6%, power 960.6 mW with the
       partitions; 1,775 slew pins
