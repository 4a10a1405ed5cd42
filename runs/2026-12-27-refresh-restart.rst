The refresh's window command rule and the slice laid out again: runs F21 and F22
================================================================================

Design review row R-27 showed that a usage poll could keep a stale session
from ever being refreshed. Any operation of the session in flight at the
refresh's probe, or issued between the probe and the write, ended the
refresh and moved the refresh index on, so the session waited a whole pass,
and in traffic that leaves its pair no two adjacent idle cycles the next try
came only after the next forced wait. A window read of word 1 every 2 ms
then cancelled every refresh, and after about 47 s last lay 2^32 units
behind.

The session pipe now tells the operations apart (commit d3753bf). A header
of the session still ends the refresh without a write, since the header
brings last up to date. A window write of the session ends only the try:
the refresh keeps its session and deadline and probes again, and a
registered flag of the session's window writes in stages 1 to 7 keeps it
from writing until the command has written back. Window reads and end
markers no longer touch a refresh. The Murphi model of the pipe follows the
rule (38,003,708 states in 235 s, faults 14 to 18 new and caught), and bench
cases RF-3, RF-8, RF-9 and CP-15 to CP-18 check it. Each of them fails on the
pipe of c601e94 and passes now.

Rows R-25 and R-26, the slots and latency that a forced refresh costs, stay
open. A pipe that sends four or more sessions of one bank pair in turn at one
header every two cycles reads or writes both banks of that pair in every
cycle, since each header reads both words at issue and writes both at
write-back, so no refresh can reach the pair without taking a slot. A bound
on the lag without a slot would need per-session state outside the banks,
2,048 scan flops a slice, and the slice's die goal has less than 100 um2 left.

The slice's draw and placement
------------------------------

The new refresh logic changes the netlist, so the slice was synthesized and
placed again, and none of F17's placement could be kept. Sixteen draws of
synthesis gave 47,131 to 49,341 cells. Only eight of them keep the die under
its 54,700 um2 goal at the floorplan's 60.25%, and each of those was tried.

.. list-table:: Slice trials on the refresh's new rule (placement density 0.65 unless named)
   :header-rows: 1

   * - Trial
     - Draw
     - Result
   * - n0, n9
     - 0, 9
     - global routing short of tracks (226% near (55.9, 124.3) um; 1 edge)
   * - d1, d3, d13, d4
     - 1, 3, 13, 4
     - global routing short of tracks (4 to 406 edges)
   * - n6, d6
     - 6
     - detailed routing ended with 73 markers, extraction stopped on 85 faults
   * - d12
     - 12
     - detailed routing ended with 52 markers
   * - n15 (main)
     - 15
     - routed clean; flow -220.90 ps at SS, and -87.90 ps once the later-clock
       stage was made to drop a worse result (below)
   * - density 0.60, 0.62, 0.68, 0.72
     - 15
     - global routing short of tracks (3 to 515 edges)
   * - density 0.75
     - 15
     - routed clean; the routed ECO started from -189.84 ps, stopped
   * - density 0.70 (F21)
     - 15
     - routed clean, no gcell edge short, 1,527 tracks over 115%; flow -80.07
       ps at SS on 204 ends

Every trial that routed has the same crowded spot, where the downlink
column's street meets the uplink column's (55.9, 124.3 um). East-west wires
between the downlink ways' channel and the rest of the slice cross the
memory columns only through those two streets, because the memories close
M2 to M4 over them. At eco_setup3 draw 15 had 239 nets with more than 2.5
times their bounding box in wire, up to 374 um, against 139 on F17's
placement.

On draw 15 the later-clock stage's rounds took setup from -87.86 to -79.49
ps on the input's wires, but the routing that made room for its 98 clock
buffers took a detoured data net from 265 to 371 um, and the routed result
read -227.57 ps. The stage now drops a routed result that is worse than its
input (commit 553e733); on F17's placement the routed result was better and
is kept.

.. list-table:: The slice's flow at SS (setup in ps, ends)
   :header-rows: 1

   * - Stage
     - F19 (F17's placement)
     - n15 (density 0.65)
     - F21 (density 0.70)
   * - routed ECO
     - -191.13, 213
     - -125.85
     - -129.48
   * - setup passes
     - -73.06, 95
     - -87.86, 283
     - -81.48, 276
   * - later clocks
     - -66.41, 48
     - dropped (-227.57)
     - -79.92, 206
   * - scan and port passes, final
     - -8.27, 12
     - -87.90, 249
     - -80.07, 204

F21 ends on the pipes' issue logic into the context banks' addresses (the
queue's read pointer through the session's pair into the refresh's bank
select), then the lookup's read data into cmd_table_rdata and the lookup's
issue into the downlink ways.

Sign-off of run F21
-------------------

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 295 s
         fail setup/func/SS: -0.077236 ns (at least 0), g_two_pipes.g_pipe[1].u_pipe.u_queue.read_ptr[1]$_DFFE_PP_/QN to u_ctx_bank6.g_256x128.u_mem/addr_in[0]; 226 of 29950 endpoints miss, by 8.718 ns in all [open]

   FAIL  mutants      1 of 2 items passed, 1551 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL gtpu_slice (not signed off): 26 passed; failed: mutants; open: slack

The six survivors of the mutant check's main group all lie in the session
refresh: the header compare at the probe (1, 21, 25, 28), the probe
condition (14) and the forced wait (12). The sign-off's bench has no case
that makes a session stale, because the refresh cases of the idle run
reach into the design and do not compile on netlists. The credit test now
writes four idle sessions' word 0 far enough behind the bench's count of
now and expects each aged once by the next pass (commit 45f4124); on copies
of the RTL it fails with mutants 14, 21 and 28 and passes with 1, 12 and 25.
The mutant check alone, run again on the same database after that commit
(``--only bench,mutants``), passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 428 s
         note: survivor 1 (all): ... 'kind == OP_UPLINK', in the logic of ... refresh_header_in_flight
         note: survivor 12 (all): ... 'refresh_due && (now[18] != refresh_epoch)' stuck at 0 ...
         note: survivor 25 (all): ... bit 1 of a constant inverted in 'stage[age]', in the logic of ... refresh_match

That is 27 of 30 in the main group and 16 of 20 in the control group. The
slice's whole sign-off, run again after the top's, then reads the same
slack and gives SIGNOFF OPEN with 27 passed (open: slack).

.. list-table:: The slice before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F19
     - F21
   * - setup at SS
     - -25.1 ps, 10 ends, -48 ps in all
     - -77.2 ps, 226 ends, -8,718 ps in all
   * - setup at TT, FF
     - +30.0, +41.4 ps
     - +31.6, +54.3 ps
   * - hold at SS, FF
     - +3.6, +4.4 ps
     - +15.8, +4.2 ps
   * - port registers from the mean
     - 25.8 ps
     - 28.2 ps (at most 34)
   * - cells, die, utilization
     - 62,988, 54,603 um2, 62.5%
     - 60,666, 54,627 um2, 62.4%
   * - SLVT share, drop, power
     - 19.2%, 0.73%, 174.3 mW
     - 20.0%, 0.82%, 174.2 mW
   * - DRC, mutants
     - 0, 28/30 and 16/20
     - 0 (37,467 stock-block markers), 24/30 and 16/20

The top on F21's slices
-----------------------

Run F20's top had lost flat timing, the port clock window and part of its
header crossings against run F16. On F20's database and sign-off files the
causes were traced as follows. Flat timing counts the port budgets from the
mean of every register of the engine, and the partitions' registers arrive
3.4 to 4.1 ps later there than the pin's arrival plus the view's insertion
says. The ingress gate's branch came out 24 ps late after routing with two
delay buffers at its pin, which the ECO could take out only one of. The
fall had no repeater between its turn and the slice, because its hop stepped
at about 320 um. And the sign-off's extraction lumps a straight run into one
resistor with the run's capacitance on its far node, where the flow's cuts
it into 50 ohm pieces, so the same totals give 183 ps against 100 ps on the
last stage of bit 629.

Scripts for all four (commit 013c5f5) were tried on F19's and F15's views.

.. list-table:: The top's trials (flow at SS and FF, flat timing and the sign-off's timing)
   :header-rows: 1

   * - Trial
     - Flow setup SS, hold FF
     - Flat SS setup
     - Port window FF
     - Sign-off setup SS, slew pins
   * - F20
     - +4.85, +8.91 ps
     - -5.65 ps, 372 ends
     - -10.8 to +18.4 ps (fail)
     - -69.2 ps, 296 ends; 2,103
   * - t2
     - +9.06, +4.87 ps
     - -5.31 ps, 33 ends
     - -7.5 to +10.6 ps
     - -44.7 ps, 113 ends; 1,389
   * - t4
     - +14.35, +5.31 ps
     - -5.31 ps, 28 ends (slices only)
     - within the window
     - -40.9 ps, 51 ends; 1,389
   * - F22a (t4's scripts on F21's views)
     - -4.77 ps (294 ends, output ports), +2.89 ps
     - not run
     - -10.2 to +29.1 ps (fail)
     - not run
   * - F22 (F20's scripts on F21's views)
     - +2.96, +8.49 ps
     - -80.07 ps, 712 ends (8 at the top's ports)
     - -10.7 to +11.8 ps
     - -35.5 ps, 67 ends; 1,775

On F21's views, whose insertion is 7.8 ps longer at SS than F19's, the ECO
of 013c5f5 aimed the partitions early and the output gate's registers late,
and the routed result put the output port registers 73 to 82 ps after the
registers' mean at SS, beyond the sign-off's 34 ps, so F22 was laid out with
F20's scripts (commit e39fd84).

Sign-off of run F22
-------------------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2457 s
         fail slew/func/SS: 1775 pins over; worst u_encap/hin_data[211] 0.6336 ns (at most 0.3198) [open]
   OPEN  slack        40 of 42 items passed, 2461 s
         fail setup/func/SS: -0.035487 ns (at least 0), u_ingress.in_data_q[713]$_DFF_P_/QN to u_header_station.header_data_q[713]$_DFF_P_/D; 67 of 36940 endpoints miss, by 0.6592 ns in all [open]
         fail min_period/func/SS: -0.080073 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.3203 ns in all [open]
   PASS  clocks       13 of 13 items passed, 5109 s
   OPEN  ir           0 of 2 items passed, 6674 s
   PASS  drc          3 of 3 items passed, 6316 s
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF OPEN gtpu_top (not signed off): 25 passed; open: ir, slack, electrical, levels

The run took 2 h 6 min. Of the 67 late ends, 27 end in the header station
(worst -35.5 ps) and 37 at u_encap's hin\_ pins (worst -26.3 ps), and 3 are
at the header ports: hdr_out_ready into the output gate's enable (-7.9 ps),
which is checked at the gate's own clock pin, and two ends under 1 ps. Hold
is +8.9 ps at FF in both modes, and the mutants reach 27 of 30 and 18 of 20.

.. list-table:: The top before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F16
     - F20
     - F22
   * - setup at SS
     - -59.1 ps, 108 ends
     - -69.2 ps, 296 ends
     - -35.5 ps, 67 ends
   * - slew pins at SS, worst
     - 1,767, 611.6 ps
     - 2,103, 638.1 ps
     - 1,775, 633.6 ps
   * - minimum period at the slices' pins
     - -31.8 ps (F14's slices)
     - -5.3 ps
     - -80.1 ps
   * - hold at FF
     - +7.2 ps
     - +4.4 ps
     - +8.9 ps
   * - port window at FF (layout targets)
     - pass
     - -10.8 to +18.4 ps (fail)
     - -10.7 to +11.8 ps
   * - flat timing at SS, ends at the top's ports
     - 0
     - 344, worst -5.65 ps
     - 8, worst -12.05 ps
   * - bus plan hops over their spacing
     - 3
     - 3
     - 5

The crossings read better than on F20 with the same scripts and the same
placement rules; why was not traced.

What went unchecked
-------------------

- The refresh's forced case (a pipe at its peak into one pair for 2^22 to
  2^23 cycles) is still covered by steered bench cases only.
- No run measures how fast software can send window writes to one session;
  RF-9 sends them as fast as the bench's AXI4-Lite master does, about 42
  cycles apart.
- The trials at densities other than 0.70 were judged at global routing or
  at the routed ECO and not carried further.
