Rebuild, the top's scan pins and chains, and the header's wide rule alone
=========================================================================

Rebuild
-------

Every level was built again from the committed scripts (commit 7904986) on
a new machine, with four threads a run as the make include sets. The
partitions came out as runs R6 and R5 had left them, so their views and the
clock insertion files (slice 258.5 and 172.2 ps, partition 190.1 and
126.2 ps at SS and FF) are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flow SS setup (ps)
     - Flow FF hold (ps)
     - Router markers
   * - F1
     - gtpu_slice
     - +2.3
     - +9.0
     - 0
   * - F2
     - gtpu_encap
     - +14.7
     - +10.4
     - 0
   * - F3
     - gtpu_top, run I13's scripts
     - -181.5 (1,175 ends)
     - -32.0 (SS hold -20.5)
     - 0

Run I13 had been built by hand at five threads and read -146.7 ps and
+6.5 ps. At four threads the same scripts give F3, so I13's figures do not
repeat, and the top of record must be one that make builds.

The placed top of F3 showed where the time goes:

::

  scan_in[5] (VIOLATED) -319.7
  scan_in[6] (VIOLATED) -294.7
  scan_in[7] (VIOLATED) -239.3
  u_encap (VIOLATED) -130.0
  u_ingress.in_data_q[403]$_DFF_P_ (VIOLATED) -118.6

The scan inputs stood in strips along the south edge, so scan_in[7] ran up
to 900 um to u_slice0's pin. The u_encap path is a scan hop:

::

  u_encap/scan_out[1] (gtpu_encap)            178.3
  load_slew24123/Y (BUFx2_ASAP7_75t_SL)  208.7  459.2
  rebuffer25546/Y (BUFx4f_ASAP7_75t_SL)  216.3  713.1
  u_ingress.u_key_queue.entry_beat_q[0][36]$_DFFE_PP_/SI   742.4
  -129.4 slack (VIOLATED)

The functional mode times a scan flop's SI setup whatever scan_en is, and
chain 1 went from u_encap's scan output across the die to its strip of the
ingress and back again to the south edge.

Trials
------

Each trial started from the floorplan on F1's and F2's views, with F3's
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Tree stage
     - Outcome
   * - tx1
     - scan inputs on the west edge by the spine, input port buffers held
     - -206.5 (TNS -443 against -4,582)
     - -246.7: u_ingress key queue credit into the AXI slave's SI, a 986 um
       scan hop
     - stopped after the tree stage
   * - tx2
     - tx1 with the header's 2,190 crossing nets at double width and
       spacing on M6 and M7
     - as tx1
     - as tx1
     - global routing overflow of 878,627 tracks at the first routes and
       98,197 after 20 extra rounds; stopped
   * - tx4
     - tx1 with chains 0 to 2 through the channel stations and the ingress
       strip out to the west edge, 3 to 7 through the east arm
     - -55.9 (TNS -72)
     - -59.0
     - routed, 0 markers, SS setup -76.4 ps, FF hold +8.5 ps
   * - tx5
     - tx4 with the output stage in a placement region beside the partition
     - \-
     - \-
     - legalizing failed, 262 sites short (DPL-0036)
   * - tx6
     - tx4 with the partition branches aimed 30 ps (SS) and 22 ps (FF)
       early
     - as tx4
     - -58.6
     - routed, SS setup -101.7 ps, FF hold +3.2 ps

tx2 is the header's wide rule tried alone, as the header rework record
asked. At two M6 tracks a wire, the 1,095 header bits need about 140 um of
M6 across a slice, and the station's channel region is 107 um tall, so the
rule cannot fit the present route. The header's slew at the partition's
pins stays open (gtpu_top:electrical).

tx4 cut the longest hop between two scan flops at the stitch, before
placement, from 986 um to 355 um (a chain stepping from the channel
stations into the ingress strip). The joins between the partitions, from
u_slice3's scan output to u_encap's scan input, are 359 to 372 um pin to
pin, as before. The
output stage then went into the bus plan without a region (tx5). tx6 aimed
the partition branches earlier by the middle of the offsets that tx4 showed
between the tree stage and the routed top. The partitions then came within
15 ps of the top's mean but for u_slice0 and u_slice2 (+17.3 and +20.7 ps
at SS), and the input port registers came out later still (up to +47.2 ps
at SS and +34.7 ps at FF against +26.2 and +18.6 in tx4). Hold repair padded
the header inputs further and their setup fell to -101.7 ps, so the change
was not kept.

Run F4 is tx4 built by make at commit ccfba8f. Its final DEF is identical
to tx4's.

ECO on the routed top
---------------------

The routed top of run F4 still missed setup by 76.4 ps at SS on 1,070 ends,
every one a header input into its input register. The path of the worst
bit on F4's extraction, at both corners:

::

  FF hold, hdr_in_data[256] into u_ingress.in_data_q[256]
    335.9  clock network delay (reference of the port delays)
    hold51656, hold51657, hold51658 (BUFx4, BUFx4, BUFx2)   65.4
    input22074 (BUFx3, the port buffer)                      14.7
    hold39845, hold39846, hold39847 (BUFx4)                  75.0
    408.1  clock network delay at the register
    76.3   slack (MET)

  SS setup, the same bit
    570.5  clock network delay (reference), 306.0 input delay
    the same six hold buffers                               302.9
    523.6  clock network delay at the register
    -76.4  slack (VIOLATED)

The tree and route stages had padded the inputs on estimated clock
arrivals, and on the extracted tree the padding was about twice what hold
needs. A repair of the routed database alone (the partitions' ECO step)
did not touch it: its first trial left the worst slack at -76.4 ps. The ECO
stage of the top (trial tx7, on F4's filled database) first takes hold
buffers out at each end that misses setup, largest first, while their FF
delay stays within the end's hold slack less the 10 ps margin. It removed
1,607 buffers at 1,062 ends, and detailed routing of the merged nets went
from 223 markers to none in eight rounds. The repair on extracted wires
that follows kept four of its rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (before)
     - tx7 (after the ECO)
   * - SS setup
     - -76.4 ps, 1,070 ends
     - +1.6 ps
   * - SS hold
     - +12.8 ps
     - +12.8 ps
   * - FF setup
     - +130.1 ps
     - +157.8 ps
   * - FF hold
     - +8.5 ps
     - +10.2 ps
   * - Router markers
     - 0
     - 0

Pins at or over their slew and capacitance limits stayed at 555, the
header's slice crossings among them. The ECO is now the top's stage between
fill and the final database, and run F5 is the top that make builds with
it at commit 073f29b.

Sign-off of runs F1, F2 and F5
------------------------------

Each level's whole sign-off ran once with ``--record`` on the databases that
make built (slice and partition at 4 cores, the top at 10), and the
partitions' release runs (``--release``) followed on the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - gtpu_slice (F1)
     - gtpu_encap (F2)
     - gtpu_top (F5)
   * - Verdict
     - OPEN (die area goal); release run FAIL on the same goal
     - PASS; release run PASS
     - FAIL: the open misses (setup, slew, drop, die goal) and two stale pending rows, removed since
   * - Setup, func, SS / FF (ps)
     - +2.1 / +76.9
     - +17.0 / +105.7
     - -64.7 (228 ends) / +146.8
   * - Hold, func, SS / FF (ps)
     - +20.6 / +8.8
     - +30.3 / +9.3
     - +13.1 / +9.5
   * - Shift, setup at SS / hold at FF
     - +9.32 ns / +8.8 ps
     - +9.34 ns / +9.3 ps
     - +7.43 ns / +9.5 ps
   * - Static drop, VDD at SS
     - 0.75%
     - 0.83%
     - 4.16% (26.2 mV, a leaf clock buffer of the ingress strip)
   * - DRC, LVS
     - pass
     - pass
     - pass (the top's grid rules at zero on the 922 windows that the deck ran)
   * - Slew
     - pass
     - pass
     - 1,447 pins over at SS, all on the header's crossings (worst 623.6 ps at u_encap/hin_data[283])

The top's setup miss is the header's hop from its input registers over the
fall and u_slice2 into the station (u_ingress.in_data_q[299] to
u_header_station.header_data_q[299]), whose one minimum-width stage of up
to 273 um the sign-off's extraction reads slower than the flow, which had
closed at +1.6 ps. The sign-off found nothing left under the pending rows
for the top's hold and DRC, which are removed.
