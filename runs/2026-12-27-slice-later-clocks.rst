The routed slice's later clocks, its M4 spacing and the ingress's accept term: runs F19 and F20
================================================================================================

Run F17's slice missed setup at SS by 91.8 ps on 132 ends in sign-off
(-74.69 ps in the flow). Its layout was placed with 4.5 ps of setup to spare
at the clock tree stage, and global routing took that to -394 ps before
repair: the memory columns leave M4, the slice's only east-west layer above
M2, closed over every memory, so the wires of the lookup and the window that
cross a column run round it through the bands and the streets between
stacked memories, where global routing reports up to 138% of the tracks.
Reading the late ends showed that most of them are registers and memories
whose own paths out have slack to spare: the lookup's session select (240 ps),
its table read data (270 to 385 ps), the window's read data (269 ps) and the
uplink ways (97 to 149 ps).

Two stages now follow the slice's routed ECO (commits f502d5f, 5b030b1).
The first gives every flop at either end of a late path its SLVT twin of the
same footprint, because repair never resizes a scan flop and every flop
kept the RVT of synthesis; it moved 178 flops and kept 14 for hold, and the
level's SLVT share went from 18.9% to 19.2%. After the further setup passes
the second puts a buffer in front of the clock pin of each late end whose
own paths out keep 15 ps, in rounds, while its paths in keep the hold margin
at FF. An end without room pushes the end of its worst path out, up to three
registers on, port registers move only while they stay within 20 ps of the
registers' mean arrival, and the registers that start the paths still late
take their clock one stage earlier where their own paths in allow. On F19 it
delayed 42 ends by 74 stages and advanced 2 starts. The scan and port passes
after it repair the hold that the later clocks took.

.. list-table:: The slice's flow at SS, F17's layout (setup in ps, ends, total in ps)
   :header-rows: 1

   * - Stage
     - F17
     - F19
   * - routed ECO
     - -191.13, 213, -10,913
     - -191.13, 213, -10,913
   * - SLVT flops
     - \-
     - -189.44, 176, -8,880
   * - first and second setup pass
     - -76.31, 137, -4,390
     - -73.06, 91, -3,179
   * - later clocks
     - \-
     - -66.41, 48, -1,335 (before repair)
   * - scan pass
     - -74.66, 146, -4,283
     - -21.74, 34, -314
   * - port pass, final
     - -74.69, 132, -3,829
     - -8.27, 12, -42

Placement and routing are F17's, since both stages come after the routed
ECO. The flow ends on the window's request registers at their input budget
(cfg_req_valid into u_config.req_addr and req_wdata, -8.27 ps), the window's
response from u_config.req_addr and the downlink ways' ports from the
lookup's issue logic (-1 to -5 ps).

.. list-table:: Trials of the later clocks on F17's layout (flow at SS)
   :header-rows: 1

   * - Trial
     - Change
     - Final setup
   * - t1b
     - port registers left on the tree
     - -15.08 ps, 6 ends, all cfg_req_valid into the window's port registers
   * - F19 (t1c, made again by make)
     - port registers within 20 ps of the mean
     - -8.27 ps, 12 ends
   * - t1d
     - every end under 20 ps counted as late: 587 ends delayed by 647 stages
     - -31.68 ps, 27 ends
   * - t1e
     - late paths judged with wire delays at 1.3 times (the constraints give 1.05)
     - -23.21 ps, 26 ends

The RTL was also tried. Taking the pipes' room flags off the lookup's memory
port muxes (a command takes the slot by the room seen a cycle earlier),
copies of the sweep flag for each way memory and a copy of the time beside
each pipe's refresh passed the bench, bench-idle and lint on a branch, but
the synthesized slice came out 164.5 um2 (0.55%) larger, which puts the die
at 54,893 um2 over its 54,700 um2 goal, and global routing of its layout
ended with edges short of tracks. It was not kept.

Sign-off of run F19
-------------------

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 323 s
         fail setup/func/SS: -0.025091 ns (at least 0), u_sweep.sweep_row[2]$_DFFE_PP_/QN to u_ul_way0.g_256x64.u_mem/addr_in[2]; 10 of 29938 endpoints miss, by 0.0483 ns in all [open]
   PASS  clocks       10 of 10 items passed
   SIGNOFF OPEN gtpu_slice (not signed off): 27 passed; open: slack

Sign-off reads the worst path 21 ps worse than the flow (-3.9 ps). Its two
long nets, from the sweep's row logic to u_ul_way0's address, come to 103 and
86 ps against 89 and 65 ps in the flow. The flow's extraction was not traced
further. The other nine ends read within 3 ps of the flow.

.. list-table:: The slice before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F17
     - F19
   * - setup at SS, TT, FF
     - -91.8, -15.9, +3.9 ps
     - -25.1, +30.0, +41.4 ps
   * - ends missing at SS, total
     - 132, -3,340 ps
     - 10, -48 ps
   * - hold at SS, FF
     - +10.8, +1.9 ps
     - +3.6, +4.4 ps
   * - port registers from the mean
     - 19.5 ps
     - 25.8 ps (at most 34)
   * - cells, die, utilization
     - 62,861, 54,603 um2, 62.5%
     - 62,988, 54,603 um2, 62.5%
   * - SLVT share, drop, power
     - 19.1%, 0.73%, 174.1 mW
     - 19.2%, 0.73%, 174.3 mW
   * - DRC, mutants
     - 0, 28/30 and 16/20
     - 0 (37,511 stock-block markers), 28/30 and 16/20

The M4 spacing markers
----------------------

Run F18's deck found 48 M4.S.2 markers (line-end spacing, 40 nm) inside the
slices, along the uplink ways' pin edge. The memories' M4 supply bars end
51 nm inside the pin edge, 27 nm from the signal pins there, and the M5
strap that runs over the uplink column's pin edge got a via onto each bar
whose M4 enclosure sat 27 nm from the pin's wire. The memory's abstract
blocks the whole area, so the router saw nothing. A stage after the routed
ECO now takes out every supply via whose M4 shape lies within 40 nm of a
memory's signal pin: 100 vias, all on that strap (commit 578dc8a). Taking
them out before placement instead had changed the global placement, and
global routing then ended with two gcell edges short at the downlink and
uplink columns' street corner.

A KLayout space check of the slice's M4 (line ends under 40 nm, no deck)
finds 36 such places on F17's GDS, all at x = 72.6 um, and none on F19's.
The slice's own sign-off runs its deck on part of its windows, so the top's
run F20 is the one whose deck covers every copy.

The ingress's accept term
-------------------------

Run F18's sign-off read -18.9 ps from hdr_in_valid into reserved_q[0] and
-8.6 ps into ready_q. Both next values are now computed for each value of
the valid, resets included, and the pin drives only the final 2:1 select
(commit 9aba3d6). Yosys proved the old and new module equivalent
(equiv_simple and equiv_induct, 15,143 of 15,143 cells), and with the select
swapped on purpose 3 cells stayed unproven.

The top's first build of this pass (F20, first try) ended at -14.75 ps on
hdr_in_valid into ready_q. The routed ECO had left that end at 8.9 ps of hold
at FF, under its own 10 ps margin, and the shift-mode stage then padded it
once more (20.2 ps of hold), which took setup from +13.3 ps to -14.8 ps. The
header ports have the same hold budget in both modes, so the shift stage now
leaves their hold paths out (commit 52dc433). The top's flow then ends at
+4.85 ps of setup at SS and +8.91 ps of hold at FF.

Run F20: the top on F19's slices
--------------------------------

The top was laid out again by ``make`` on the views of F19 and F15 with the
ingress change and the shift stage's change. Its flow ends at +4.85 ps of
setup at SS and +8.91 ps of hold at FF with no router marker, on the same
960.9 um by 460.1 um outline (442,080 um2).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 4038 s
         fail slew/func/SS: 2103 pins over; worst u_encap/hin_data[238] 0.6381 ns (at most 0.3198), u_encap/hin_data[615] 0.6283 ns (at most 0.3198) [open]
   OPEN  slack        40 of 42 items passed, 4046 s
         fail setup/func/SS: -0.069234 ns (at least 0), u_ingress.in_data_q[629]$_DFF_P_/QN to u_header_station.header_data_q[629]$_DFF_P_/D; 296 of 36940 endpoints miss, by 5.488 ns in all [open]
         fail min_period/func/SS: -0.00531 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.02124 ns in all [open]
   OPEN  ir           0 of 2 items passed, 4590 s
   PASS  drc          3 of 3 items passed, 4650 s
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF OPEN gtpu_top (not signed off): 25 passed; open: ir, slack, electrical, levels

The run took 2 h 12 min and nothing fails that the pending list does not
name. The levels check is open because the slice's report is OPEN. The accept term meets: with the sign-off's SS parasitics read into the
flow's timer, hdr_in_valid reaches reserved_q[0] with 23.9 ps and ready_q
with 22.9 ps to spare. The deck's 912 windows, which on run F18 found the
48 M4 markers along the slices' uplink pin edges, find none.

The header crossings read far worse than on run F18: -69.2 ps on 296 ends
against -23.2 ps on 37, and 2,103 slew pins against 1,715, while the
flow reads +4.85 ps. On the station's input of bit 629 the flow extracts the
last stage at 100 ps and 322 ps of slew, the sign-off at 183 ps and 564 ps,
on a stage of about 270 um of minimum-width M6 over u_slice2 (273 um in the
bus plan check against 294 um on F18). Why this layout's crossings read
worse than F18's was not traced. The static drop reads the partitions'
centre nodes as before (28.9% of VDD, 33.1% of VSS), the row with a reason
that starts with "tool:".

.. list-table:: The top before and after this pass (sign-off)
   :header-rows: 1

   * - Figure
     - F18
     - F20
   * - verdict
     - FAIL (24 passed; failed drc, slack, levels)
     - OPEN (25 passed; open ir, slack, electrical, levels)
   * - setup at SS
     - -23.2 ps, 39 ends (37 crossings, 2 accept term)
     - -69.2 ps, 296 ends (all crossings)
   * - slices' minimum period at SS, TT
     - -74.7, -10.9 ps
     - -5.3 ps, met
   * - DRC
     - 48 M4.S.2 markers in the slices
     - 0
   * - slew pins at SS
     - 1,715
     - 2,103
   * - hold at FF
     - +2.1 ps
     - +4.4 ps (hdr_in_valid into ready_q)
   * - flow: setup at SS, hold at FF
     - +0.26, +10.15 ps
     - +4.85, +8.91 ps

Own checks on F19, F15 and F20
------------------------------

- Flat timing misses SS functional setup by 5.65 ps on 372 ends. 344 are the
  top's header input registers, which the top's own flow meets by 4.9 ps:
  flat timing counts the port budgets from the mean of every register of
  the engine, and the slices' registers sit 1.9 to 7.4 ps after the top's
  mean at SS. The other 28 are the slice's own miss, seven in each copy.
  Every partition interface meets, and hold meets at both corners in both
  modes (+5.62 ps at FF in shift mode).
- The layout targets fail on the top's port window at FF: -10.8 to
  +18.4 ps against -12/+13 ps. The 633 late ends are the header's input
  registers behind the ingress clock gate. The slice's port registers lie
  from -8.2 to +26.9 ps of its mean at SS, which sign-off's clock check
  takes (25.8 ps against at most 34 ps).
- The bus plan fails on 3 of 22 hops: both header hops (273 and 289 um
  against 180 um on M6) and configuration station to station (150 um against
  145 um on M2). The result station's hop into res0\_ meets at 137 um.
- ``make equiv`` proves all three levels EQUIVALENT, ``make scan-sim``
  passes every chain (top chains of 10,258 to 10,554 flops), ``make
  reset-sim``, ``make early`` and ``make test`` pass, and ``make handoff``
  wrote 27 views from the three final databases (manifest of commit ab0c4fa
  on a clean tree), which ``make handoff-check`` passes.

Not done or not checked
-----------------------

- The slice still misses setup at SS in sign-off, so item 2 of the pass is
  not met. Why sign-off reads the two long nets into u_ul_way0 21 ps slower
  than the flow was not traced.
- The later clocks move the slice's port registers up to 26.9 ps from the
  mean at SS, inside sign-off's 34 ps but over the stage's own aim of 20 ps,
  because a stage's delay varies with its load.
- The slice's DRC deck runs on part of its windows. The KLayout space check
  of the slice's M4 line ends is a probe of this record, not a project check.
