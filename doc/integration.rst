Integration notes
=================

These notes are for the chip team that places Conesus-GTPU beside the parser,
the egress traffic manager and the management fabric. The engine is one hard
macro, built from four copies of the hardened slice, one hardened
encapsulation partition and the top's own logic. The ports and registers are
in the interface document (Conesus-GTPU interface), and the floorplan,
clocking and budgets in the specification (Conesus-GTPU specification).
Figures below come from the routed top of run F24 and the routed partitions
of runs F21 and F15 in the runs table, unless another run is named.

Placement and pins
------------------

The block is L-shaped, 960.876 um by 460.080 um, with the egress traffic
manager's notch in the northeast corner from x = 576.504 um and
y = 253.260 um. The traffic manager needs its buffer beside our output, so
the header output row lies on the north-facing edge beneath the notch, and
the parser abuts the west edge of the north arm, where the header input
pins are. The block uses M1 to M7 for signals and M8 and M9 for power.

.. list-table:: Pins of the routed top
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - west, north arm
     - hdr_in_ready, hdr_in_valid, hdr_in_data[1023:0] upwards from bit 0,
       hdr_in_meta[63:0]
     - M4
     - y = 301.3 to 458.1
   * - notch floor, facing north
     - hdr_out_ready, hdr_out_valid, hdr_out_meta, hdr_out_data from the last
       bit in the west to bit 0 in the east
     - M5
     - x = 786.8 to 943.6, at y = 253.1
   * - west, below the north arm
     - scan_in[7:0] level with the spine, scan_out[2:0] below them
     - M4
     - scan_in at y = 235.4 to 236.7, scan_out at y = 184.3 to 184.7
   * - south
     - test_mode (x = 297.3), scan_en (x = 297.5), clk (x = 297.6), rst_n
       (x = 359.8)
     - M3
     -
   * - south, east arm
     - axi_aresetn, clk_axi_out, irq, the AXI4-Lite channels and
       scan_out[7:3]
     - M3
     - x = 790.0 to 806.8; awprot, arprot and wstrb at x = 952.2 to 954.7
   * - top face
     - VDD and VSS
     - M9
     - straps every 50 um for each rail, VSS from x = 11.2 um and VDD
       from x = 36.2 um

The output pins are placed 100 nm back from the notch's edge, because the router
counts the notch as an obstruction. The header port delays assume that both
neighbours abut the block: 306 ps of the 680 ps period for inputs and
272 ps for outputs, counted from the mean clock arrival at the port
registers.

Clocks
------

clk is the only clock input. The engine divides it by two in u_clkdiv for
its AXI4-Lite domain (clk_axi, 1,360 ps), which is defined on the buffer
after the divider register, and sends that clock out through the clock mux
u_clkmux on clk_axi_out. The management fabric's bridge must run on
clk_axi_out, because the AXI4-Lite port delays (748 ps each way) are counted
from it at its pin. In shift mode the mux passes clk, and clk_axi_out
carries clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - clk
     - port clk
     - 680 ps
     - functional
   * - clk_axi
     - u_clkdiv, clk divided by two
     - 1,360 ps
     - functional
   * - clk_axi_out
     - u_clkmux, clk_axi (functional) or clk (shift)
     - as its source
     - both
   * - clk in shift mode
     - port clk
     - 10 ns
     - shift

Resets
------

rst_n and axi_aresetn are asynchronous, active low, and may be asserted in
any order, but both must be asserted together at power-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - rst_n
     - 16 clk cycles
     - Stops clk_axi and clk_axi_out, low, within 4 clk cycles of asserting
       and keeps them stopped while it lasts. After it every slice and the
       partition clear their tables in a 256-cycle sweep, and hdr_in_ready,
       awready, wready and arready stay low until STATUS bit 0 is set.
   * - axi_aresetn
     - 8 clk_axi cycles, counted while clk_axi runs
     - The AXI4-Lite handshakes, both response codes and irq are low from
       the moment it asserts.

hdr_out_valid, hdr_in_ready and the AXI4-Lite readies fall without a clock
edge when rst_n asserts, so the traffic manager, the parser and the
management bridge must each be reset with rst_n or take that fall as
asynchronous. A response already offered on the AXI4-Lite port stays valid
across a core reset.

Partition port budgets
----------------------

Every partition input goes into a register and every output comes straight
from one, so a hop between levels is a register, the top's wire with any
station, and a register, sharing 660 ps (680 ps less 20 ps of uncertainty).
A partition keeps 200 ps from an input pin to its register and 230 ps from a
register to an output pin. Its ports are therefore budgeted at 460 ps of
input delay and 430 ps of output delay against the mean clock arrival at
its registers, with 0 ps as the minimum, in both modes. The partitions'
constraints and sign-off configurations give every port these figures, with a
BUFx4 driver and 4 fF of load. The top has 460 ps from its register to a
partition pin, 430 ps from a partition pin to its register, and 230 ps for a
wire from one partition straight to another.

Every slice's pins face the spine (R0 slices on their south edge, MX slices
on their north edge after mirroring), so the placements differ only in which
hops have a station. The near slices (u_slice0, u_slice2) take dispatch
straight from the ingress and send results through the result station, and
the far slices (u_slice1, u_slice3) take dispatch through the dispatch
station and send results straight into the partition. The longest routed
bits, from the bus plan check of run F16 (``make top-check-bus-plan
TOP_STAGE=final``), are:

.. list-table:: Longest routed bit of each partition hop
   :header-rows: 1

   * - Hop
     - u_slice0 (R0, near)
     - u_slice1 (R0, far)
     - u_slice2 (MX, near)
     - u_slice3 (MX, far)
     - Top's share
   * - dispatch into key\_
     - 174 um from the ingress
     - 94 um from the station
     - 183 um from the ingress
     - 104 um from the station
     - 460 ps
   * - configuration into cfg_req\_
     - 177 um
     - 179 um
     - 167 um
     - 170 um
     - 460 ps
   * - res\_ to the result station
     - 79 um
     -
     - 73 um
     -
     - 430 ps
   * - res\_ straight into the partition
     -
     - 116 um
     -
     - 101 um
     - 230 ps
   * - result station into res0\_ and res2\_
     - 314 um
     -
     - 294 um
     -
     - 460 ps

The partition's own hops are 304 um from the header station into hin\_,
349 um from tag\_ back to the station and 153 um from the configuration
bridge into its cfg_req\_. At about 0.85 ps a micron for repeated
minimum-width M6 and 1.07 ps for M2 at SS with derates, the longest,
349 um, costs about 295 ps of the top's 460 ps, and the straight result hops
about 100 ps of their 230 ps, so the wire fits every budget in all four
placements.

Flat timing of runs F21, F15 and F24 (``make flat-timing`` with extracted
wires at every level) confirms both sides of every partition interface. The
figures below are the worst path through each interface's partition pins, in
ps, as ``make flat-timing`` writes them for each session (file
``CORNER_MODE_interfaces.txt`` of its report folder), and the tables are
written from those files by ``flow/interface_tables.py``.

.. include:: flat_timing_tables.rst

Every interface meets setup at SS and hold at FF in both modes. The whole
flat run meets hold at both corners in both modes (+4.88 ps at FF) and
setup at SS in shift mode, but misses functional setup at SS by 80.07 ps on
710 ends. 704 of them are the slice's own miss, 176 in each copy: the
slice's flow ends 80.07 ps short at SS, and its sign-off reads -77.2 ps on
226 ends (run F21). The other 6 are at the top's ports, hdr_out_ready into
the output gate's enable (-13.17 ps) and hdr_in_data into five input
registers (-4.0 to -0.6 ps), which the top's own flow meets: flat timing
counts the port budgets from the mean clock arrival of every register of
the engine, which the slices' registers move later than the top's mean.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after
global placement, eight chains at every level. Chain i runs as the RTL
connects it, from scan_in[i] through chain i of u_slice0, u_slice1, u_slice2,
u_slice3 and u_encap, and then through the top's own flops to scan_out[i].
The scan inputs are on the west edge level with the spine. Chains 0 to 2
take the top's flops west of the partition and leave on the west edge below
the scan inputs, and chains 3 to 7 take the east arm and leave on the south
edge beside the AXI4-Lite pins. The tester drives test_mode and scan_en high
and shifts at 10 ns, and the functional mode holds both low. The scan shift
simulation of the routed netlists (``make scan-sim``, on the netlists of runs
F21, F15 and F24) passes every chain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Top's own flops
     - Each slice
     - u_encap
     - Whole chain
     - At the top's pins
   * - 0
     - 1,978
     - 1,718
     - 1,412
     - 10,262
     - non-inverting
   * - 1
     - 1,979
     - 1,718
     - 1,412
     - 10,263
     - inverting
   * - 2
     - 1,980
     - 1,719
     - 1,412
     - 10,268
     - non-inverting
   * - 3, 4, 6
     - 2,269
     - 1,718
     - 1,412
     - 10,553
     - inverting
   * - 5
     - 2,269
     - 1,719
     - 1,412
     - 10,557
     - inverting
   * - 7
     - 2,270
     - 1,719
     - 1,412
     - 10,558
     - non-inverting

Loading the longest chain takes 10,558 shift cycles. No chain has a lockup
element. Chains 3 and 4 step between clk_axi and clk flops, which share
clk's tree in shift mode through the clock mux, and flat timing holds those
steps at FF in shift mode.

Power
-----

The top's grid is a mesh of 1.6 um straps on M9, each rail every 50 um,
the first at x = 11.2 um (VSS) and 36.2 um (VDD), and on M8, each rail every
25 um. Under it lie M5 straps every 5.4 um and 576 nm M6 straps in the
channels and arms, and four pairs of 576 nm M7 straps down each channel
between the slices. The slices bring their supply up to M5 straps and the
partition to M6, and the top drops via stacks onto them. The chip must
feed VDD and VSS from bumps on the 50 um grid of each rail, over the M9
straps. The static drop limit of 3% at SS is shared as 2.0% for the top and
1.0% for each partition. The sign-off runs read 0.82% in the slice (F21) and
0.83% in the partition (F15). The top's sign-off gives each partition its
GDS and the power of its own run, but draws each copy's whole current from
one node at the copy's centre, where the top has no metal, so its reading
on run F24 (28.9% of VDD, 33.2% of VSS, at those nodes) is not the drop of
the grid. The top's drop with the partitions' current is therefore not
known. With the partitions at no power, run F13 read 1.52% of VDD and
0.83% of VSS.

Power at SS, as each sign-off run's power check reads it with the bench's
activity, is 174.2 mW for a slice, 227.4 mW for the partition (runs F21 and
F15) and 960.6 mW for the whole engine with each copy at its own run's power
(run F24). Every figure that includes a memory is an
estimate, because the memories' power is only what their Liberty views
state.

Memories
--------

The 93 memories (fakeram_256x128, fakeram_256x64, fakeram7_64x256 and
fakeregfile_64x64) are the kit's abstract macros. They have a LEF view and a
typical-only Liberty view, which is used at every corner with its delays
derated by 0.90 and 1.10, so every SS and FF figure on a memory path is an
estimate. They have no layout, so they are empty cells in the GDS, and the
memory powers of the specification (4 mW for a 256x128 or 64x256, 2.5 mW for
a 256x64, 1.5 mW for a 64x64) are requirements, not figures of a model. The
testbench runs behavioural models of them. The chip must supply every
memory's layout, its timing at each corner and its power, and the memory
paths must be timed again on them.

What the chip supplies
----------------------

* clk at 680 ps on the south pin, and the shift clock at 10 ns in test.
* rst_n and axi_aresetn with their minimum lengths, both asserted at
  power-up.
* The management bridge on clk_axi_out.
* The parser and the traffic manager abutting the header pins, within the
  header port delays.
* Supply bumps on the 50 um grid of each rail on M9.
* test_mode and scan_en held low in mission mode.
* The memories' own views in place of the abstract ones.

Bring-up
--------

1. Release both resets and poll STATUS until bit 0 is set.
2. Read CAP, and each slice window's CAP for SESSION_PIPES.
3. Write the endpoint table through the partition window (target 0).
4. Write the QoS rule sets and each session's two context words, then its
   downlink and uplink entries with the insertion procedure of the
   specification.
5. Set IRQ_ENABLE for the slices whose commits software follows by
   interrupt.

Every table command is a write of WDATA0 to WDATA7 followed by a write of
CMD. The CMD write's response arrives when the memory has been written or
read.

Traffic manager
---------------

Every header that enters leaves once, with its handle, either rewritten or
marked as dropped (status 1, 2, 3, 5 or 6). The traffic manager frees or
forwards the payload it holds for that handle. An end marker (status 4) has
handle 0 and no payload. A downlink window carries at most 84 bytes, and the
traffic manager joins the rest of the packet after the output win_bytes.
Headers of one session stay in order, and headers of different sessions may
be reordered.

Hand-off views
--------------

``make handoff`` writes the views of the routed levels into build/handoff/,
each from the level's final database, and a manifest of them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - GDS
     - gtpu_top.gds, the top with each partition's own GDS in its cell
     - the flow's ``top-gds``, copied
   * - abstracts
     - gtpu_slice.lef, gtpu_encap.lef
     - the partitions' view script, VIEW=layout
   * - timing views
     - NAME_ss.lib, NAME_tt.lib, NAME_ff.lib of both partitions
     - the partitions' view script, one corner a session
   * - netlists
     - gtpu_slice.v, gtpu_encap.v, gtpu_top.v
     - the final stage, copied
   * - parasitics
     - NAME_ss.spef, NAME_tt.spef, NAME_ff.spef of every level
     - the final stage's extraction, copied
   * - constraints
     - NAME_func.sdc, NAME_shift.sdc of every level
     - the hand-off's constraint script
   * - manifest
     - manifest.json
     - the hand-off's manifest script

The timing views are written in a session with one corner loaded, from the
functional constraints without the port drive, which the model would count
into every arc, and with the final stage's SPEF read for the wires. The
views that run T2 was built on were written from an extraction that the
timer never read, so they carry no wire inside the partition. At SS that left the slice's
clock-to-output 92.5 ps short on average and its clock insertion 76.6 ps
short, and the partition's 98.6 ps and 118.4 ps. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same
extraction. The constraints are written on the extracted clock tree, so the
budgets name their reference register and the files need no helper of
their own. The partitions' files keep the port drive of the BUFx4 driver.

The hand-off takes the final databases as they stand and never starts the
layout flow for them (make treats them as old). Each view depends on a
digest of its level's final database and is written again when that digest
moves. A run on unchanged databases writes nothing but the manifest. The
manifest names, for every view, its digest, its level, the writer, the
databases it was written from with their digests, and the checkout's commit
(``git describe``) with the list of changed files where the tree was dirty.
It also names the files that the top's sign-off and flat timing read in
place of a view: the partitions' LEF and Liberty in build/gtpu_top/abstracts,
the top's GDS, and every level's final netlist and SPEF.

``make handoff-check`` computes every digest again and fails on a view that
is missing or changed, on a database that has changed since its views were
written, and on a file read by the top's sign-off or flat timing that is not
the hand-off's own. A rebuilt slice database shows up as follows (a copy of
the hand-off with one filler removed from the slice's database):

.. code-block:: text

   FAIL  gtpu_slice.lef: written from 21e452c7cfcc, but .../gtpu_slice/final/gtpu_slice.odb is now 38d15972322b
   ...
   handoff-check: 27 views, 3 databases, 18 files read by sign-off and flat timing, 11 failures: FAIL

On the databases of runs F21, F15 and F24 every view and database matches, and
the check passes: 27 views from 3 databases, and the 18 files that the
top's sign-off and flat timing read are the hand-off's own. The views of
run T2 had been written without the partitions' wires and failed it.
