The refresh in idle cycles of its bank pair: runs F17 and F18
============================================================

A slice at its pipes' peak lost 13 to 16 cycles of hdr_in_ready in 200,000.
The refresh of run F14 issued into the pipe, and one that had waited 65,536
cycles held the headers back until the pipe drained. A pipe offered one
header every two cycles issues in every second cycle and writes back in the
others, so it never has an idle slot and never makes up a lost one. The
bench's new sustained case (``make bench-idle``, test ``sustain``) shows it:
on the pipe of commit abfb241 it stalls 13 cycles, the first 131,055 cycles
into the run.

A header reads and writes one bank pair of its pipe. The refresh now runs
beside the issue in cycles in which the pipe leaves the session's pair idle
(commit 83156b4). A probe reads word 0, the top eight bits of last are tested
a cycle later, and a stale word is read again and written back with last
moved on by 2^31 units and the refill of those units, which is rate times
2^27 tokens and needs no multiplier. Any operation of the session in flight
at the probe, or issued after it, ends the refresh without a write. With
headers in both pairs a refresh ends within a few cycles of being due. Only
a pipe whose headers all go to one pair leaves no idle cycle, and there a
refresh that has been due for 2^22 to 2^23 cycles holds the headers for at
most four slots. On the pipe of 83156b4 the sustained case takes 200,000
headers in 200,000 cycles with no stall, and an idle stale session of the
loaded slice is aged once during the run.

The first version registered the whole word 0 for the write and computed
the stale test from the memory's output. Placed at the clock tree it missed
by 115 to 150 ps on the memory output through the 32-bit subtract into the
refresh's state, and by 122 to 190 ps on the select of the 128 write-data
muxes, which came from the issue logic. The test now reads only the top
eight bits of last from a register, the write data are chosen from
registers alone, and the word is read a second time instead of being held,
which keeps 256 flops out of the slice.

The header input's accept term
------------------------------

The path from hdr_in_valid into the tag pool's count flags missed by 3.5 ps
in run F16's sign-off. It passed the port's reset gate, the accept AND and
the OR with the token's allocation before it selected the flags. The pool now
takes the allocation for both values of the valid from registers, and the
pin only selects between them (commit d271bda).

The slice at 62%
----------------

The new refresh adds no flop to F14's count (13,741 registers), but every
draw of the synthesizer gives 0.3% to 0.9% more cell area than F14's draw 1
(29,866 to 30,033 um2 against 29,775 um2). The outline grows with the
netlist, and at the netlist utilization of F14 (60.15%) only draw 7 stayed
within the 54,700 um2 die goal. Global routing overflowed on most netlists
and detailed routing left markers on the rest, at the same few places: where
a street between two stacked memories ends against the back of the next
column. The downlink ways' street and the uplink ways' middle street met
only at one corner, through which the lookup's results cross to the uplink
channel, and that corner held up to 135 markers.

.. list-table:: Slice trials of this pass (four threads each, RTL of 83156b4)
   :header-rows: 1

   * - Trial
     - Draw
     - Floorplan
     - Global route
     - Detailed route
     - Setup at SS (flow)
   * - D7
     - 7
     - as F14 (netlist at 60.15%)
     - passes
     - 154 markers at the downlink-uplink and QoS-context column edges
     - \-
   * - D0, D1
     - 0, 1
     - as F14, die over the goal
     - 33 and 42 edges short
     - \-
     - \-
   * - B7, B13
     - 7, 13
     - soft placement blockages in the last 4 um of streets that end
       against another column
     - 32 and 42 edges short, in the context banks' street
     - \-
     - \-
   * - V4
     - 7
     - QoS filters' street widened to reach the context banks' street
     - 204% at the context column's edge
     - \-
     - \-
   * - U0, U9, U13
     - 0, 9, 13
     - netlist at 60.25%, blockages
     - U0 passes, U9 and U13 short
     - U0: 550 markers, 135 at the downlink-uplink corner
     - \-
   * - S0, S7, S9
     - 0, 7, 9
     - as U, downlink ways' street 12 um, so that the uplink ways' middle
       street opens into it
     - S7 passes, S0 and S9 short
     - S7: 0 markers
     - S7: -70.36 after the further passes (130 ends)
   * - T0, T9
     - 0, 9
     - as S, downlink street 15 um and uplink streets 3, 12 and 3 um
     - passes
     - T0: 49 markers, T9: 0
     - T9: -79.85 (326 ends)

Global placement with ``-routability_driven`` gave the same placement as
without it, and it was not kept.

S7 is the slice of this pass, built again by ``make`` as run F17 with the
same figures. Its worst ends in the flow are the downlink ways' write data
and the lookup's session select, which the 12 um street moved 6 um further
from the channel, and the window's request registers at their input budget.

Run F17's sign-off
------------------

The first sign-off of F17 read hold at FF 7.6 ps short on 120 key_data
ports (key_data[88] to u_input.in_beat[88]). The port ECO had taken their
hold buffers out down to +0.6 ps in the flow, as it had on earlier slices
where sign-off read these ports 3 to 4 ps better than the flow. Here the
sign-off's reference register for the input budget had its clock 21 ps
before the port registers', and it read them 8.2 ps worse. The port ECO now
keeps 10 ps of hold on the slice (commit 4e44299), which took 141 buffers
out instead of 210 and moved setup at SS in the flow from -70.36 to -74.69 ps.
That run was stopped once its slack group had reported, and the whole run was
made again on the mended database with the TT row added to the pending list.

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 346 s
         fail setup/func/SS: -0.091822 ns (at least 0), u_sweep.sweep$_DFFE_PP_/QN to u_ul_way0.g_256x64.u_mem/addr_in[2]; 132 of 29938 endpoints miss, by 3.34 ns in all [open]
         fail setup/func/TT: -0.015906 ns (at least 0), u_dl_way2.g_256x128.u_mem/rd_out[45] to u_lookup.cmd_table_rdata[45]$_DFFE_PP_/D; 5 of 29938 endpoints miss, by 0.03349 ns in all [open]
   PASS  mutants      2 of 2 items passed, 1322 s
   SIGNOFF OPEN gtpu_slice (not signed off): 27 passed; open: slack

.. list-table:: The slice before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F14
     - F17
   * - setup at SS, TT, FF
     - -24.3, +43.3, +72.9 ps
     - -91.8, -15.9, +3.9 ps
   * - hold at SS, FF
     - +17.2, +2.3 ps
     - +10.8, +1.9 ps
   * - cells, die, utilization
     - 59,922, 54,530 um2, 62.1%
     - 62,861, 54,603 um2, 62.5%
   * - SLVT share, drop, power
     - 17.8%, 0.74%, 174.2 mW
     - 19.1%, 0.73%, 174.1 mW
   * - DRC, mutants
     - 0, 28/30 and 19/20
     - 0 (37,513 stock-block markers), 28/30 and 16/20

The mutants that survive on F17 are five of the refresh's own terms and one
of the lookup's (11, 13, 90, 93, 96 in the pipe, 100 in the lookup). The
sign-off's bench runs no refresh case, because those steer the pipe from
outside. Each pipe mutant was applied to a copy of the pipe and run through
``make bench-idle``'s three cases: with the change in both pipes each is
caught (13 and 93 by all three runs, 90 by the refresh and sustained cases,
11 and 96 by RF-5's forced refresh). With the change in the named pipe
alone, survivor 11 (pipe 0, the forced wait never counts) is caught by
none, because the forced case runs in pipe 1. Survivor 100 lets the lookup
write an uplink entry for a commit's second beat that arrives with no first
beat, which the dispatch rules never send, and no bench run catches it.

Run F18: the top on F17's slices
--------------------------------

The top was laid out again by ``make`` on the views of F17 and F15 with the
tag pool's change (commit d271bda). Its flow ends at +0.26 ps setup at SS
and +10.15 ps hold at FF with no router marker, on a 960.9 um by 460.1 um
die (442,080 um2).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3577 s
         fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (392.93, 147.53) in gtpu_top, ... stock blocks have none
   OPEN  electrical   7 of 13 items passed, 3586 s
         fail slew/func/SS: 1715 pins over; worst header_turn_2180/A 0.6187 ns (at most 0.32) [open]
   FAIL  slack        39 of 42 items passed, 3589 s
         fail min_period/func/TT: -0.010924 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.0437 ns in all
         fail setup/func/SS: -0.023246 ns (at least 0), u_ingress.in_data_q[704]$_DFF_P_/QN to u_header_station.header_data_q[704]$_DFF_P_/D; 39 of 36940 endpoints miss, by 0.3013 ns in all [open]
         fail min_period/func/SS: -0.074692 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.2988 ns in all [open]
   OPEN  ir           0 of 2 items passed, 6536 s

The header crossings miss by 23.2 ps on 37 ends, against 59.1 ps on about
105 on F16. The tag pool's count flags now meet, but hdr_in_valid still
misses into two other registers of the accept term, reserved_q[0] by 18.9 ps
and ready_q by 8.6 ps, which the flow had met. Item 3 of the pass is
therefore not done.

The slices' timing views give their TT miss as a minimum period 10.9 ps
over the clock, which no pending row named when the run started. The deck
found 48 M4 spacing markers inside the slices' layout, along the pin edge of
the uplink ways at the slice's x = 72.6 um, in every copy that its windows
reached. The slice's own sign-off had run its deck on 115 of 575 windows
and reached none of them, and the router reported no marker there. Both got
pending rows after the run. The static drop reads the partitions' centre
nodes as on F16 (28.9% of VDD, 33.1% of VSS), the row with a reason that
starts with "tool:".

The levels check failed because the partition's sign-off of run F15 is older
than this pass's changes of the slice's and the top's RTL, which the
partition's engine bench runs. Its layout did not change, and its sign-off
was not run again in this pass. The run took 2 h 0 min.

.. code-block:: text

   SIGNOFF FAIL gtpu_top (not signed off): 24 passed; failed: drc, slack, levels; open: ir, electrical
