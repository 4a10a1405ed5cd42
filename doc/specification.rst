Conesus-GTPU specification
==========================

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers from the parser, looks up each packet's session,
meters, counts and numbers it, and hands the rewritten header to the egress
traffic manager. Downlink headers get an outer IPv4, UDP and GTP-U header
with a PDU session container. Uplink headers lose theirs. One engine holds
3,072 sessions and takes one header per cycle of a 1.47 GHz clock. The chip
carries four engines, one per 800 GbE port group.

What is seen at the ports and registers, the field layouts and the rules for
requests that meet on one resource are in the interface document (Conesus-GTPU
interface). This document describes how the engine is built and why its sizes
are what they are.

Levels
------

The engine is built on ASAP7 as three levels. The slice and the
encapsulation partition are hardened once and placed as blocks in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
     - Routing layers
   * - slice
     - gtpu_slice
     - u_slice0 to u_slice3
     - 12 fakeram_256x128, 4 fakeram_256x64, 2 fakeram7_64x256
     - M1 to M5
   * - encapsulation partition
     - gtpu_encap
     - u_encap
     - 17 fakeregfile_64x64, 4 fakeram_256x128
     - M1 to M6
   * - top
     - gtpu_top
     -
     - none of its own
     - M1 to M7, M8 and M9 for power

The 93 memories are 72 in the slices and 21 in the partition. The slice's
only parameter is SESSION_PIPES (1 or 2). Its default is the value in use,
because a hardened block is instantiated without overrides, and the window
register CAP reports it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk
     - port clk
     - 680 ps
     - everything but the AXI4-Lite slave and its registers
   * - clk_axi
     - clk divided by two in the top
     - 1,360 ps
     - AXI4-Lite slave, register file, interrupt
   * - clk in shift mode
     - port clk
     - 10 ns
     - every scan flop

There are two modes. In func mode test_mode is 0. In shift mode test_mode is
1, scan_en is 1, a clock mux feeds clk straight into the clk_axi network and
every flop shifts on clk. The partitions see clk alone.

The divider is a register in the top that toggles every clk cycle. clk_axi
is defined on the output of a cell after that register, not on the register
itself, and leaves the block on clk_axi_out so that the management fabric's
bridge runs on our phase. The AXI4-Lite port delays are written against
clk_axi. The rising edges of clk_axi fall on rising edges of clk, so every
transfer between the two domains is timed as an ordinary synchronous path. A
value that the clk side hands to the clk_axi side is held for two clk cycles.

Resets
------

Every flop has a synchronous reset, or none, because no ASAP7 scan flop has
an asynchronous one. The reset synchronizers are the exception and sit in
their own wrappers. test_mode holds their outputs inactive in shift mode.

The core reset rst_n asserts asynchronously into its synchronizer and
releases synchronously. It reaches each partition as a registered reset on
the partition's rst_n port, a few cycles later. It also clears the divider,
so clk_axi stops while rst_n is asserted and restarts with a known phase.
After a core reset each slice writes zeros into every row of its tables,
contexts and QoS rule sets, one row of every memory per cycle for 256 cycles,
and the partition does the same to its endpoint table. hdr_in_ready stays low
until both have finished, and the STATUS ready bit then rises.

The AXI reset axi_aresetn clears a two-flop synchronizer without a clock
edge, and nothing else. The reset that the AXI logic sees comes from a plain
clk_axi flop behind it, so it both asserts and releases on a clk_axi edge. An asynchronous assertion straight into synchronous
resets could clear some staging bits and miss the commit request in the same
edge, and send a partly cleared entry into live traffic. A counter holds
the reset until clk_axi has run for the minimum length, so an AXI reset that
arrives during a core reset, while clk_axi is stopped, still lasts long
enough. A port gate, low with the synchronizer's output and so without a
clock edge, holds every AXI4-Lite output handshake, both response codes and
irq low until one edge after the logic's reset has released. At power-up both resets are asserted and clk_axi is
stopped, so without it these outputs would show the flops' random state
until the AXI logic had been reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - What it must cover
   * - rst_n
     - 16 clk cycles
     - 3 synchronizer stages, the reset pipeline to the partitions (up to 4
       stages), one clock edge in every partition, and the credit and tag
       counters at both ends of every bus, which are cleared in the same
       window
   * - axi_aresetn
     - 8 clk_axi cycles
     - capture and 2 synchronizer stages, one edge of the AXI logic, and the
       4-cycle hold-off after release in which no address is accepted

What each reset clears and keeps is listed in the interface document,
section Resets. The epoch bit that every configuration request carries lives
in the core domain. It toggles when the AXI reset asserts and is cleared by
the core reset. A response whose epoch differs from the current one is
dropped, so a response from before an AXI reset never answers a later
request.

Data flow
---------

The top registers each input header, extracts the key (the inner destination
address for downlink, the TEID for uplink) and the inner 5-tuple at the
offsets in the metadata, hashes the key to a slice number, and allocates one
of 64 tags. The key enters a short key queue, whose head leaves when its
slice has a dispatch credit. The 1,088-bit header, its tag and a valid (1,095
wires) go over the header bus to the partition's park. The key, with the tag,
direction, inner length and 5-tuple, goes over the dispatch bus to its slice.

The slice hashes the key again, once for each way, and reads one row of every
way memory. A hit gives the session index, the QoS rule set, the default QFI
and, for downlink, the remote TEID and endpoint index. The session pipe
chosen by the session index reads the context, meters, counts and numbers the
packet, and writes the context back. In parallel the two filters of the rule
set are read and matched against the 5-tuple. The result goes over the result
bus to the partition.

The partition takes the four result buses on its west edge, merges them in
order within each slice, reads the parked header and the endpoint, builds or
strips the outer headers, and sends the header to the top's output stage. The
tag is freed as the header leaves the partition.

Tags and credits
^^^^^^^^^^^^^^^^

The 64 tags limit the headers in flight, and a header is accepted only with a
free tag and a free key-queue entry, so the park never overflows and no
back-pressure signal fans out across a wide datapath in one cycle. Every bus
between levels uses credits, because a ready cannot cross a station in the
same cycle. Each receiver's queue holds as many entries as it gives credits.

.. list-table::
   :header-rows: 1

   * - Bus
     - Credits
     - Round trip
   * - dispatch, per slice
     - 8
     - dispatch register, station, slice input register, queue, credit
       register, station, credit input register, counter: 7 cycles at most
   * - result, per slice
     - 8
     - slice output register, station, merge queue, credit register,
       station, counter: 6 cycles at most
   * - partition output
     - 8
     - merge choice, memory read, three rewrite stages, output register,
       output queue, credit register: 8 cycles

hdr_in_ready comes from a register, so it is computed one cycle before the
header that it admits. It is high only while at least two tags and two
key-queue entries are free beyond those already promised, which covers the
header accepted in the cycle in which ready falls.

Slice
-----

Lookup tables
^^^^^^^^^^^^^

Each way of a table has its own hash, so a table is a four-choice cuckoo
table with one entry in each row of each way. A slice holds 1,024 entries in
each table. With 3,072 sessions hashed over four slices the fullest slice
needs about 82% of its entries. One hashed bucket of four would not do: at a
mean of three keys a bucket, Poisson statistics put a fifth key into 18.5% of
buckets and leave about 327 sessions without a place.

Configuration slots
^^^^^^^^^^^^^^^^^^^

The lookup front end takes one key per cycle and reads every way memory for
it. A table command from the window waits for a cycle in which the front end
takes no key. If none comes within 16 cycles, the front end holds its next
key for one cycle. Context commands join the session pipe's issue like a
header and win the issue slot after 16 cycles of waiting. With the station
and window registers this keeps every command within the 32 cycles that the
interface document promises, whatever the traffic. Traffic that is stopped by
the egress leaves every slot idle, so a command never waits on hdr_out_ready.

Session pipes
^^^^^^^^^^^^^

Each session pipe takes at most one header every two cycles, because its
context memories are single-ported and every header needs a read slot and a
write slot. With two pipes, session index bit 0 chooses the pipe and each
pipe owns four 256x128 banks (two bank pairs). With one pipe it owns all
eight. A session's two words sit at one row of a bank pair, so a slice holds
1,024 sessions and an engine 4,096.

From the context read to its write-back a header spends seven cycles, so up
to three older operations of the same session can still be in flight when a
new one issues. The distance is odd so that reads and write-backs of one
pipe fall in alternate cycles at one header every two cycles. The product
of a 16-bit rate and a 32-bit elapsed time after a registered memory output
takes two stages, which is why the loop is seven cycles rather than the five
first planned. At issue the pipe compares the session index with every older header
in flight and takes the youngest match. The match's issue time gives the
elapsed time for the refill, and its updated words are forwarded into the new
header's dependent stage. Without this a header would read the state written
two headers earlier, count four cycles instead of two, and get twice its
refill. The product of rate and elapsed time is computed before the dependent
stage, and the dependent part of the update (refill add and clamp, two
compares, two subtracts, counter and sequence increments) fits in the two
cycles between headers of one pipe. A counter read from the window goes
through the same compare.

Rates
^^^^^

A slice is rated at three quarters of the engine's traffic with two pipes and
three eighths with one. That is three quarters of its pipes' peak, and the
rest covers uneven loading of its two pipes by sessions. Each pipe has a
queue behind the lookup. A full queue stops the lookup front end, which stops
returning credits.

Encapsulation partition
-----------------------

The park is 17 two-port 64x64 register files side by side, one 64-bit slice
of the 1,088-bit header in each, addressed by tag. A header is registered at
the partition's west pins and again beside the park, and written two cycles
after it arrives. The 1,095 pins span the west edge while the park stands in
a row, so each of the two registers gets a cycle of wire. The header is
still written more than ten cycles before its result can reach the merge, and
it is read when its result is chosen by the merge. The merge takes at
most one result per cycle and only with an output credit. The endpoint table
has 1,024 entries of 128 bits in four 256x128 banks, and each header reads one
bank. Downlink headers move 44 bytes towards the end of the window and get the
outer headers. Uplink headers move towards the start by l3_offset bytes. The
shift and the IPv4 checksum take three pipeline stages. An end-marker result
has no parked header, and the partition builds a GTP-U end marker to the old
endpoint in its place.

Path switch
-----------

A path switch replaces both of a session's entries at one commit and sends an
end marker down the old path. The staging registers are in the top's register
file. The commit copies both entries with their ways and rows into a commit
token in the core domain and sets the slice's commit_busy. The top inserts
the token into the ingress stream as two dispatch beats, taking two ingress
slots and one tag. At the slice's lookup front end the token reads the old
downlink entry and then writes both new entries in one cycle, so every packet
is looked up wholly before or wholly after the switch. The token then follows
the old entry's session into its pipe and leaves as an end-marker result
carrying the old remote TEID and endpoint. Every later downlink packet of the
session takes the same pipe and merge queue behind it.

commit_busy is kept in the core domain, where only the end marker leaving
hdr_out or a core reset clears it. The register file only reads it, so it
survives an AXI reset and always stands for the commit that is in flight.
While it is set, staging, commit and table writes to that slice get SLVERR. A
table write could otherwise move another session into the row that the
waiting token is about to read and overwrite.

Software procedures
-------------------

Insertion. To insert a key, software computes its slice and its row in each
of the four ways, reads those rows, and writes the entry into the first free
one. When all four are taken, it looks for an occupant that can move to a
free row of its own, breadth first up to a bounded depth, and moves it by
writing the copy before invalidating the original. A lookup between the two
writes finds the same entry in either place.

Deletion. Software invalidates the entry. Headers already looked up still
carry the session's endpoint index. Before an endpoint entry released by a
deletion is rewritten, software writes DRAIN and waits for drain_busy to
clear, so that every header admitted before the deletion has read its
endpoint.

Path switch. Software finishes any cuckoo move of the session, waits for
the slice's commit_busy to be clear, writes DL_POS, DL_ENTRY, UL_POS and
UL_ENTRY of that slice, and writes COMMIT. The new entries keep the session
index of the old ones. The end marker follows the old entry's session through
its pipe, so a new entry in another pipe would let new-path packets overtake
it. Software stages again before every commit, also after an AXI reset, which
clears the staging. The
new downlink entry may name any endpoint index that already holds the new
peer's address. A free index is needed only when the entry itself must be
written, and it must be written before the commit. An endpoint entry that the
switch released is rewritten only after commit_busy has cleared, which the
interrupt reports.

The two beats of a token are sent in consecutive cycles with nothing
between them, and a token still waiting for a tag counts as issued, so an AXI
reset keeps it. The context pipe issues a window command like a header. A
context write is a full read-modify-write of both words and counts as a match
for later headers. A context read writes nothing back and is no match. No
command issues in a cycle in which an older one writes back. The models and
what they leave out are described in the model-checking report (Model
checking, in this documentation).

Software assigns TEIDs so that both directions of a session hash to one
slice, because the commit writes both entries in that slice.

Latency
-------

Cycles are counted from the input handshake to the output handshake with no
contention, for the farthest slice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
   * - input port register, key extract and hash, key queue and dispatch
       register
     - top
     - 3
   * - dispatch or result station
     - top
     - 1
   * - slice input, way hashes, bucket read, way compare, session select
     - slice
     - 5
   * - context and rule read, forwarding, elapsed time, refill product,
       refill add and clamp, meter and match, slice output
     - slice
     - 7
   * - merge, partition input, park and endpoint read, three rewrite
       stages, output register
     - encap
     - 7
   * - output port register
     - top
     - 1
   * - total
     -
     - 24

The limit is 27. The plan had 22 cycles. The two cycles of the refill
product are the first entry taken from the five spare cycles, which are kept
for stages that timing closure adds. Each one is entered in this table.

Floorplan
---------

The outline is L-shaped. The egress traffic manager, which needs its buffer
beside our output, fills a northeast notch of 40% of the width and 45% of the
height. The header input is on the west edge of the north arm, the header
output on the north-facing edge beneath the notch, and the AXI4-Lite port and
the interrupt on the south edge. Partition utilization is 62%, and channels
between partitions are at most 12 um wide.

.. list-table:: First outline, 765 um by 500 um, notch from x = 459 um and y = 275 um
   :header-rows: 1

   * - Block
     - Origin (um)
     - Size (um)
     - Orientation
     - Signal pins
   * - ingress region
     - 0, 0
     - 24 x 500
     -
     - header input on x = 0 from y = 275
   * - u_slice0
     - 24, 256
     - 205 x 244
     - R0
     - south edge, facing the spine
   * - u_slice1
     - 241, 256
     - 205 x 244
     - R0
     - south edge
   * - u_slice2
     - 24, 0
     - 205 x 244
     - MX
     - north edge after mirroring
   * - u_slice3
     - 241, 0
     - 205 x 244
     - MX
     - north edge
   * - u_encap
     - 458, 137
     - 200 x 128
     - R0
     - west edge in, east edge out, south edge configuration
   * - output region
     - 658, 137
     - 107 x 138
     -
     - header output on y = 275, from x = 658

The 12 um channels are the spine (y = 244 to 256), the centre channel
(x = 229 to 241) and the east channel (x = 446 to 458).

The plan had the partition send the rewritten header north into a 10 um
strip under the notch, with the header output above it. The top's output
stage holds eight 1,088-bit entries and the output port register, about
9,800 flops, which that strip can't hold, and its wires would have run
along it. On the placed top global routing asked for up to 34 times the
tracks there. The partition's hout pins therefore stand on its east edge,
above the endpoint banks, the output stage lies in the east arm beside the
partition, and the header output row spans the notch's edge over it. The
bit order turns with the wires, so the row runs from the last bit in the
west to the first in the east. Its 1,090 pins take two M5 tracks each,
104.6 um, which the first outline's 107 um arm could not hold with its ends;
the built outline gives the row 128 um or more.

The outline follows the partitions' real sizes. The routed slice is 239 um
by 227 um and the routed partition 213 um by 134 um, both at 60%
utilization, below 62% because 62% did not route (section RTL freeze gives
the areas). With the ingress strip at 64 um the placed top (run P11 of the
runs table) is 959.0 um by 476.3 um with the notch from x = 575.4 um and
y = 262.2 um. The ingress logic takes the strip's west 40 um, and the
header falls through its east 24 um (section Bus plan).

An SRAM's pins are all on one side edge, so inside a slice the 18 memories,
1,269.6 um of column height in all, stand in vertical columns: a single
column on each outer side edge with its pins facing inward, and back-to-back
pairs between them, with a channel of about 20 um in front of every pin edge.
Pins on the north edge could only face the neighbouring memory, and the two
side edges alone give 488 um of height.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Route
     - Layers
     - Stations
   * - header
     - 1,095
     - south through the east part of the ingress strip to the level of the
       partition's header pins, east over u_slice2 to the centre channel,
       east over u_slice3 and across the east channel into the partition's
       west edge
     - M3 to M7 in the ingress strip, M6 over the slices
     - input port register (ingress), one station in the centre channel
       south of the spine
   * - dispatch
     - 162 a slice (160 data, valid and credit)
     - ingress region along the slices' spine edges
     - M6 over the slices, M2 to M6 in the spine, M5 down to the pins
     - dispatch register (ingress), a station on the spine for u_slice1 and
       u_slice3
   * - result
     - 87 a slice (85 data, valid and credit)
     - slice pins along the spine into the partition's west edge where the
       spine meets it
     - M6 over the slices, M2 to M6 in the spine
     - a station on the spine for u_slice0 and u_slice2
   * - AXI4-Lite and configuration
     -
     - south edge pins to the east region, up the east channel and west
       along the spine
     - M2 to M5 in the channels
     - AXI port registers, a configuration station where the spine crosses
       each channel

The 1,095 header wires are 1,024 window bits, 64 metadata bits, the 6-bit tag
and the valid. The header pins lie on the north arm's west edge (y = 264 to
474 um) and the partition's header pins on its west edge below the spine
(y = 118 to 216 um), so the header must cross the spine's level somewhere.
It does so in the ingress strip and then runs straight. Each bit gets a
repeater beside its input register and a second one level with its station
register, and the station registers stand in the order of the partition's
pins over the height of their channel region. The input pins run upwards
from bit 0 in the same order, so every bit falls between 146 and 258 um.
Every header wire then crosses u_slice2 and u_slice3 on its own M6 track,
and the repeaters and station hold each stage within the repeater spacing.
An earlier arrangement left the repeaters to timing repair, which put them
in the spine, and the header, dispatch, result and configuration buses
then met there: about 2,000 wires at every cut of a spine that holds about
580 tracks. The partition registers the header at its west pins, so the
hop from the station to those pins, about 290 um, needs no second station.
A second station in the east channel was tried, and its 2,190 wires in and
out overflowed the 12 um channel in global routing. The
header waits in the park for its result, so the station adds no latency.
Freed tags return through the same station and are registered again at the
ingress before the tag pool. Stations on the spine are placed in regions along its arms,
about 20 um either side of the centre crossing, whose distance counts in the
hop lengths. The crossing itself is 144 um2, too small for the roughly 400
flops of the dispatch, result and configuration stations (146 um2 of flops
alone, about 235 um2 at 62%). No bus runs through a partition. Each slice
gets one station on either its dispatch or its result path, so all four
slices have the same latency and results keep the pipe order.

Port budgets
------------

Every partition input goes into a register and every output comes straight
from one, so each hop between partitions is a register, a top wire with any
station, and a register, sharing 660 ps (680 ps less 20 ps of uncertainty).
A partition takes 200 ps from an input pin to its register and 230 ps from a
register to an output pin, so its ports are budgeted at 460 ps of input delay
and 430 ps of output delay against the mean clock arrival, in both modes.
Repeated M6 or M7 wire costs about 0.53 ps a micron at SS with derates, and
unrepeated M6 over a partition about 106 ps for 200 um. The farthest hops
over the four slice placements are about 285 ps for the header from its
station and 290 ps for the freed tags, within the budgets.

Power and scan
--------------

The top's grid is M8 and M9 straps fed from supply bumps on a 50 um grid for
each rail. The slices bring their supply up to straps on M5 and the partition
to M6, and the top drops vias onto them. The static drop limit of 3% is shared
as 2.0% for the top and 1.0% for each partition, at the SS corner, with each
memory at the power that the requirements give (4 mW for a 256x128 or 64x256,
2.5 mW for a 256x64, 1.5 mW for a 64x64).

Scan flops are swapped in after the floorplan and stitched by location after
global placement, eight chains a level. The top joins each of its chains
through its own flops and then through each partition's chain of the same
number, in floorplan order. SLVT cells are at most 25% of each level's cells.

RTL freeze
----------

The RTL is frozen at commit ddb937c. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
last changes before the freeze each came from a run or a review: the exact
token refill and the elapsed-time copies (the slice's setup at sign-off and
a reading of the refill tree), the output stage's pointer copies, the
drain flag and the credit input registers (the placed top), the header's
pin registers in the partition and the single header station (the
partition's sign-off and the top's global routing), the AXI reset's port
gate (the four-state reset simulation), and the freed tags' own valid
register (review R-7).

After the freeze, commit ff6cb44 changed the AXI reset synchronizer so that
the raw reset clears only its two-flop chain, because the top's sign-off
crossing check found it clearing the length counter and the port gate too.

.. list-table:: Area at the freeze, from the routed partitions and the placed top
   :header-rows: 1

   * - Level
     - Cells and taps (um2)
     - Memories (um2)
     - Core now (um2)
     - Core at 62% (um2)
   * - gtpu_slice
     - 9,862
     - 22,775 (18 memories)
     - 54,421 (60.0%)
     - 52,640
   * - gtpu_encap
     - 7,679
     - 9,598 (21 memories)
     - 28,775 (60.0%)
     - 27,866

The top's outline follows the partitions: the placed top is 919.0 um by
476.3 um with the notch from x = 551.4 um and y = 262.2 um, and holds
62,655 cells of its own, 20,392 of them buffers.
