One layout pass for four port and meter faults: runs F14 to F16
==============================================================

Four faults were found by driving the engine at its ports: a port took a
transfer at the first clock edge after rst_n asserted, the partition's
window answered SLVERR when address bits 1:0 were set, a read waited for as
long as writes kept coming, and a session idle for 2^32 time units or more
was refilled only for the remainder. Three checks were also weaker than the
requirements: the top's drop gave the partitions no current, one pending
row waived every electrical item of the top, and the AXI4-Lite budgets
counted from our own registers instead of clk_axi_out. Each fault got a
bench test that fails on the RTL of commit 12ad5e3 and passes after its
mend (commits 211f1ee, 9dd9cbd, a9495a1, 87920a1 and 3958094). Every level
changed, so each was laid out once more: the slice as run F14, the
partition as F15 and the top as F16.

The slice's refresh at 62%
--------------------------

The meter's elapsed time is 32 bits of time units, and nothing kept an idle
session's last update time within 2^32 units of now. Each session pipe now
refreshes its sessions in turn in idle issue slots. The first version
compared the refreshed session with stages 2 to 6 and rebuilt a lagging
session's tokens through a mux on word 0's write-back, about 500 cells a
pipe beside the context banks. At 62% the slice's routing is tightest
exactly there, and the synthesizer's draw moves the cell count by up to
2,300 cells at the same area (draws 0 to 3 of the RTL of 12ad5e3 give
45,938, 46,288, 48,502 and 47,415 cells). None of the layouts of that
version closed:

.. list-table:: Slice trials of this pass (four threads each)
   :header-rows: 1

   * - Refresh
     - Draw
     - Cells
     - Global route
     - Detailed route
     - Setup at SS (flow)
   * - compare in the issue path
     - 0
     - 48,230
     - overflow 4,235 tracks by pipe 1's context banks
     - \-
     - \-
   * - compare in the issue path
     - 2
     - 46,499
     - 2 edges short
     - stopped
     - -205 (global route), refresh compare to the context banks' enable
   * - compare registered a cycle early
     - 2, 5
     - 46,715, 47,150
     - overflow 6,719 and 5,922 tracks
     - \-
     - \-
   * - compare registered, token mux
     - 5
     - 46,768
     - 10 edges short
     - 1 marker
     - -128.0 after the ECO (153 ends)
   * - compare registered, token mux
     - 10
     - 46,869
     - overflow 3,381 tracks
     - \-
     - \-
   * - empty pipe, token mux
     - 10
     - 47,026
     - 10 edges short
     - 350 markers
     - \-
   * - empty pipe, write back when due (built)
     - 8, 9
     - 46,583, 47,011
     - 8 edges short; overflow 1,764 tracks
     - 150 markers; \-
     - \-
   * - empty pipe, write back when due (built)
     - 1
     - 46,620
     - 10 edges short
     - 0 markers
     - -31.8 after the further ECO passes (25 ends), F14

The placer's routability option was also tried on draw 5; it gave the same
figures as without, since the placer already works that way. The refresh
that was built issues only into an empty pipe, so it needs no compare, and
it goes through the meter as a header of length 0 that is never counted or
answered. It writes back only where the elapsed time's top bit is set, that
is when the last update lies 2^31 units or more back. The synthesis script
takes draw 1 for the slice.

F14's routed ECO ends 31.8 ps short in the flow, and the sign-off reads
-24.3 ps on 80 ends (run F11 without the refresh: +2.7 ps)::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.024311 ns (at least 0), u_config.req_addr[11]$_DFFE_PP_/QN
          to u_config.cfg_rsp_rdata[15]$_DFFE_PP_/D; 80 of 29938 endpoints miss, by 0.4562 ns in all

Every other check passes, hold included (+2.3 ps at FF). The miss stands in
the pending list as gtpu_slice:slack:setup/func/SS, and the sign-off run
made after that row was added reads SIGNOFF OPEN (27 passed).

The partition
-------------

The window now decodes the word offset alone. Its netlist came out smaller,
so the partition is 208.98 um by 138.78 um (29,002 um2, F2: 29,017 um2),
and its flow ends at +10.6 ps setup at SS and +10.4 ps hold at FF. The
first whole sign-off failed gatesim and mutants: the bench's new reset
checks judged the power-up before the reset had acted, and the draw now
holds a mutant that only an end marker of color 2 shows, which the slices
never send. The bench's checks now start at the first release of each pin,
and a bench of the partition alone (registered as an extra bench) sends end
markers of every color, which catches it (26 of 30).

The top
-------

The first build of the top left 116 router markers, all at u_encap's west
edge, at every 5.4 um where an M6 strap of the top's grid ran up to the
edge in front of the header pins::

    violation type: Short
      srcs: net:header_turn_2722_net inst:u_encap
      bbox = (575.8560, 109.4400) - (575.9790, 109.4720) on Layer M6

Rerouting the marked nets left 272. The partition's macro grid now has a
1 um halo on its west side, and the next build routed with 0 markers.

The AXI4-Lite and irq budgets now count from clk_axi_out at its pin. The
pin's clock arrives 19.9 ps before the mean of the clk_axi registers at SS
(569.4 against 589.3 ps) and 12.4 ps before it at FF (371.1 against
383.5 ps). Flat timing then read shift-mode hold 46.8 ps short on 55 of
the AXI4-Lite inputs at FF, because the flow repairs the functional mode
only. A new stage after the ECO repairs hold with the shift mode's
constraints (-54.4 ps at SS and -45.5 ps at FF before, +37.1 and +10.5 ps
after).

The top's flow ends at -4.7 ps setup at SS on one end (hdr_in_valid into
the tag pool's count) and +10.2 ps hold at FF. Its die is 959.8 um by
460.1 um (441,583 um2 against 445,000 um2).

The top's whole sign-off
------------------------

The whole run (``--record -j 10``, build/signoff/gtpu_top, at commit
d234eef with the flow of 3f574e4) ends SIGNOFF FAIL in 1 h 50 min: 25 checks pass, ir and slack fail,
and electrical and levels are open (the slice's run says OPEN). The
pending rows of the drop and of the slices' minimum period were written
after the run, from its report, so the run counts them as failures. DRC passes on
903 windows (397,239 markers in 17 stock-block rules), LVS passes with the
partitions traced to their pins, and mutants, gatesim, the bench,
coverage, equivalence, crossings, the grid, power and the timing audits
pass. The AXI4-Lite and irq ports meet their budgets against clk_axi_out
(the closest, awready, by 308 ps at SS). Setup at SS misses by 59.1 ps on
108 ends. A timing session on the sign-off's SS parasitics puts about 100
of them on the input registers' hop to the header station over the fall
and u_slice2 (worst -59.1 ps), 5 on the station's hop into u_encap's hin
pins (worst -11.6 ps) and one on hdr_in_valid into the tag pool (-3.5 ps).
Slew is over the limit at 1,767 pins at SS, all on the header's slice
crossings (worst 611.6 ps at u_encap/hin_data[626]). The slices' clock
pins read a minimum period 31.8 ps over 680 ps, which is the slice's own
setup miss in its timing view.

The static drop fails at the partitions' centres::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 28.906 % (at most 2), 182 mV at u_slice3 (441.42, 112.32)
          fail drop/VSS: 32.69 % (at most 2), 206 mV at u_encap (680.346, 173.143)

With the partitions' GDS in the top's configuration each copy counts with
its own run's power (the power check's notes: 174.2 mW a slice, 227.5 mW
the partition). The worst points are the copies' centres: the analysis
draws each copy's whole current from one node there, where the top has no
metal, through the nearest rails of the top's cells, while the current
enters a slice over its 45 M5 straps and the partition over its 50 M6
straps. The router's own analyzer, given the same powers and an activity
of 0.15 for the top's cells, attaches the copies the same way: 3.2 to
7.2% of VDD at the slices' nodes and 14.6% at u_encap's, 3.2 to 7.5% and
8.3% of VSS, and 4.3% of VDD and 5.6% of VSS at the top's cells beside
those nodes (u_cfg_station_east at 565.8, 210.3 um, and a configuration turn
repeater at 442.7, 225.7 um). So neither reading gives the drop of the
real grid, which stays unmeasured; it stands in the pending list with a
reason that starts with "tool:".

Project checks
--------------

.. list-table:: Own checks on F14, F15 and F16
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS functional
     - -31.8 ps on 113 ends, all inside the slices' pipes (the slice's own
       miss); every partition interface and every port path met
   * - flat timing, hold and shift
     - FF hold +10.05 ps (both modes), SS shift met
   * - layout targets
     - pass: slice 62.1%, partition 62.5%, top 72.4% of the L core; SLVT
       17.8%, 2.2%, 17.6%, engine 15.8%; port registers -8.6 to +9.6 ps of
       the mean at FF; partitions within 10.8 ps
   * - bus plan
     - fails on 3 of 22 hops, as on F13: the header's two slice crossings
       (273 and 287 um against 180 um) and the configuration hop (147 um
       against 145 um)

.. list-table:: The top's sign-off, run F16 against F13
   :header-rows: 1

   * - Figure
     - F13
     - F16
   * - setup at SS, functional
     - -63.0 ps, 218 ends
     - -59.1 ps, 108 ends
   * - hold at FF, functional and shift
     - +6.3 ps
     - +7.2 and +5.9 ps
   * - slew pins over the limit at SS
     - 1,665
     - 1,767
   * - static drop
     - 1.52% VDD, 0.83% VSS, partitions at no power
     - 28.9% VDD, 32.7% VSS at the partitions' centre nodes
   * - power
     - 37.5 mW, the top's own cells
     - 961.8 mW with each copy at its own run's power
   * - DRC, LVS
     - no verdict (run killed), LVS pass
     - pass, pass
   * - die
     - 441,087 um2
     - 441,583 um2

What was not run: no release run of any level, no further run of the top
after the two pending rows were added, and no check of the project's own
for the top's drop with the partitions' current.
