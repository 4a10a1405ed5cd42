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

SIGNOFF_SLICE_VERDICT

.. list-table:: The slice before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F19
     - F21
   * - setup at SS
     - -25.1 ps, 10 ends, -48 ps in all
     - -77.2 ps, 226 ends, -8,718 ps in all
SIGNOFF_SLICE_TABLE

What went unchecked
-------------------

- The refresh's forced case (a pipe at its peak into one pair for 2^22 to
  2^23 cycles) is still covered by steered bench cases only.
- No run measures how fast software can send window writes to one session;
  RF-9 sends them as fast as the bench's AXI4-Lite master does, about 42
  cycles apart.
- The trials at densities other than 0.70 were judged at global routing or
  at the routed ECO and not carried further.
