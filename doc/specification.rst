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
bridge runs on our phase. The AXI4-Lite and irq port delays are written
against clk_axi_out, so they count from that clock at its pin rather than
from the mean arrival at our clk_axi registers. On run F16 the pin's clock
arrives 19.9 ps before that mean at SS (569.4 against 589.3 ps) and 12.4 ps
before it at FF (371.1 against 383.5 ps). The rising edges of clk_axi
fall on rising edges of clk, so every transfer between the two domains is timed as an ordinary synchronous path. A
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
hdr_out_valid, hdr_in_ready and the AXI4-Lite readies are gated by
synchronizer outputs of rst_n, which fall without a clock edge, because a
port register cleared on the next edge would still take or offer a transfer
at that edge. The readies have a synchronizer of their own, clocked by
clk_axi, so that their paths stay within that domain.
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
header that it admits, and the ingress's own reset synchronizer gates it so
that it falls as rst_n asserts. It is high only while at least two tags and two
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

Each pipe also refreshes its own sessions in turn, so that the 32-bit
elapsed time never wraps however long a session stays idle. A refresh uses
only cycles in which the pipe neither reads nor writes the session's bank
pair, so it takes no issue slot. A probe reads word 0, and the top eight bits of its
last-update time are registered and compared with now's in the next cycle.
Only if now's are ahead by more than 128, so that last lies more than 2^31
units behind, is word 0 read again and, in the
next cycle if the pair is still idle, written back with last advanced by 2^31
units and the refill of those units (rate times 2^27 tokens, clamped to the
bucket), which needs no multiplier. Word 1 is never written. Splitting the
refill this way is exact, because 2^31 units refill a whole number of tokens,
so a header after a refresh gets what it would have got without it. Memory
outputs are used only in the cycle after their read, as the pipe's own reads
are. A header of the session in flight at the probe, or issued at any time
after it, ends the refresh without a write, because the header's own
write-back brings last up to date and a later write of the refresh would
undo it. A window write of the session at those times ends only the try.
The refresh goes on probing the same session with the same deadline, and a
try whose probe still finds the command in flight ends in the same way, so
the refresh writes only after the command's write-back and window commands
never make a session wait for another turn. Window reads and end markers
write nothing back and are ignored.

With headers spread at random over the bank pairs, a pipe at its peak leaves
each pair idle in about half its cycles, and a refresh ends within a few
cycles of being due. A refresh that writes needs two adjacent idle cycles of
its pair, which some orders of headers never leave (three in one pair and
four in the other, repeated), and a pipe whose operations all go to one bank
pair leaves that pair no idle cycle at all. So a refresh that has been due while
bit 18 of now changed twice (2^22 to 2^23 cycles) holds the headers back until
it ends, while the write-backs already in flight drain. A pass over a pipe's sessions therefore takes less than 2^28 + 2^12
time units with two pipes and 2^29 + 2^13 with one, and last lags now by
less than 2^31 + 2^30 + 2^25 units from the session's last window write of
word 0 on.

Rates
^^^^^

A slice is rated at three quarters of the engine's traffic with two pipes and
three eighths with one. That is three quarters of its pipes' peak, and the
rest covers uneven loading of its two pipes by sessions. Full rate holds
while no pipe is offered more than one header in any two cycles. The refresh
of idle sessions takes no issue slot from it, except where a pipe leaves a
stale session's bank pair no two adjacent idle cycles for 2^22 to 2^23
cycles, as all its headers in one pair do, and so do some orders of headers
in both. There a forced refresh takes up to four slots, or seven if a window
command waits, and the slots are not made up (design review, rows R-25 and
R-26). With the pipe of each header drawn at random, a slice at three quarters takes about
0.96 of full rate (0.94 to 0.97 in the testbench's workload test with
``+random_pipe``, seeds 1 to 8). Each pipe has a queue behind the lookup. A full
queue stops the lookup front end, which stops returning credits.

Encapsulation partition
-----------------------

The park is 17 two-port 64x64 register files side by side, one 64-bit slice
of the 1,088-bit header in each, addressed by tag. A header is registered at
the partition's west pins and again beside the park, and written two cycles
after it arrives. The 1,095 pins span the west edge while the park lies in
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

The session refresh uses only cycles in which a pipe leaves the bank pair
idle, so it adds no cycle to a header unless it is forced (section Session
pipes). A forced refresh can hold a header for up to 8 cycles, which would
take it to 32 cycles (design review, row R-26).

The limit is 27. The plan had 22 cycles. The two cycles of the refill
product are the first entry taken from the five spare cycles, which are kept
for stages that timing closure adds. Each one is entered in this table.

Floorplan
---------

The outline is L-shaped. The egress traffic manager, which needs its buffer
beside our output, fills a northeast notch of 40% of the width and 45% of the
height. The header input is on the west edge of the north arm, the header
output on the north-facing edge beneath the notch, and the AXI4-Lite port and
the interrupt on the south edge. The target partition utilization is 62%, and channels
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
tracks there. The partition's hout pins therefore lie along its whole east
edge, the output stage lies in the east arm beside the partition, and the header output row spans the notch's edge over it. The
bit order turns with the wires, so the row runs from the last bit in the
west to the first in the east. Its 1,090 pins take two M5 tracks each,
104.6 um, which the first outline's 107 um arm could not hold with its ends;
the built outline gives the row 128 um or more.

The outline follows the partitions' real sizes. The routed slice is
240.0 um by 219.2 um, in a 244.4 um by 223.6 um die (54,627 um2 against the
54,700 um2 goal, run F21), with the netlist placed at 60.25% of the core. A
narrower core at 62%
crowds the streets between stacked memories, and global routing then leads
the wires that cross the memory columns round, so setup missed by 132 ps (run record Slice at 62%
utilization, and SLVT recovery). The slice therefore keeps the channels'
widths of the 60% layout and takes the area out of the north band, which
carries few wires (run records Slice at 62%: taking the area out of the
height, and Slice at 62%: further ECO passes).

The routed partition is 209.0 um by 138.8 um at 62.5% (29,002 um2 against
the 29,400 um2 goal, run F15). With the ingress strip at 64 um and the 62%
slice, the routed top (run F16) is 959.8 um by 460.1 um (441,583 um2 against
the 445,000 um2 goal) with the notch from x = 575.9 um and y = 253.3 um, at
72.4% utilization of the L-shaped core. The ingress logic takes the strip's
west 40 um, and the header runs down through its east 24 um from the input
pins to the level of the partition's header pins (section Bus plan). We call
that vertical run the fall.

An SRAM's pins are all on one side edge, so inside a slice the 18 memories,
1,269.6 um of column height in all, are placed in vertical columns: a single
column on each outer side edge with its pins facing inward, and back-to-back
pairs between them, with a channel of about 20 um in front of every pin edge.
Pins on the north edge could only face the neighbouring memory, and the two
side edges alone give 488 um of height.

Wires cross a column through the streets between its stacked memories. Where
two columns stand back to back, a street that ends against the other
column's back leaves its wires only a turn along that edge, so global
placement keeps cells out of the last 4 um of such a street. The lookup's
results cross from the downlink channel to the uplink one at mid-height, so
the downlink ways' street is 12 um and the uplink ways' middle street opens
into it along its whole height. With 6 um the two met at a corner, which
held up to 135 router markers (run record The refresh in idle cycles of its
bank pair).

Those detours make the lookup's and the window's paths long, but most of the
registers and memories that end them have slack on their own paths out.
After the routed ECO the slice therefore gives the flops at both ends of a
late path their SLVT twin, and then clocks each late end whose paths out
keep 15 ps later by a buffer in front of its clock pin, in rounds, while its
paths in keep the hold margin at FF. Port registers move only while they stay
within 20 ps of the registers' mean arrival, from which the port budgets
count. A routed result of this stage that misses setup by more than its
input did is dropped, because making room for the buffers can send the
router round the crowded street with data wires that were short. The same
stage list takes out the supply vias at the memories' pin edges, whose M4
enclosure came within 27 nm of the signal pins' wires there.

Only a few synthesis draws of the slice route at 62% within the die goal,
and the layout's timing depends on the draw's placement. F17's placement,
with these stages, ended at -8.27 ps of setup at SS in the flow and -25.1 ps
in sign-off (run F19). The current netlist routes only as draw 15, placed at
a target density of 0.70, and ends at -80.07 ps in the flow and -77.2 ps in
sign-off (run F21, run record The refresh's window command rule and the
slice laid out again). Every layout that routed crowds the street where the
downlink and uplink columns meet.

The partition's park is placed in two rows of four columns, two register files
high, with a 21 um band of logic between the rows. Columns pair back to back
as in the slice, so each 20 um channel faces eight register files, 1,664
pins, and the first channel along the west edge also holds the header's and
the results' pin registers. Every header bit crosses the park from west to
east, once as write data and once as read data. Over a register file only M6
runs east, so in a single row 134 um tall the crossing overflowed M6 in
global routing. The band between the rows gives the crossing M2, M4 and M6
within 57 um of every pin. The channel width is set by its cells and its
turns: the cells of the first channel need 16 um at the placement density of
0.68 and those of a park channel 12 um, and the rest takes the pin wires'
turns from M4 onto M5. The 17th register file is placed on the west endpoint
bank. The four banks are placed along the south edge east of a 24 um logic column,
with their pin edges facing the logic column, a channel between the middle
pair and a 20 um channel along the east edge, which holds the output
registers beside the hout pins.

.. list-table:: Partition outline, run F15
   :header-rows: 1

   * - Part
     - Width (um)
     - Note
   * - channel, park pair, channel, park pair
     - 20, 16.7, 20, 16.7
     - rows from the south and north edges, band between
   * - logic column
     - 24.3
     - what the 62% outline leaves
   * - banks and bank channels
     - 16.7 x 2, 20, 16.7 x 2, 20
     - 84 um tall
   * - core
     - 204.7 x 134.5
     - 27,519 um2, die 209.0 x 138.8 um (29,002 um2)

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
   * - header out
     - 1,089 and the credit back
     - partition's east edge into the output stage beside and above it, north
       to the output pins beneath the notch
     - M2 to M7 in the east arm
     - output stage (the hout queue and the output port register), with no
       placement region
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
       each channel, and a repeater for each bit halfway between the two

The 1,095 header wires are 1,024 window bits, 64 metadata bits, the 6-bit tag
and the valid. The header pins lie on the north arm's west edge (y = 301 to
458 um) and the partition's header pins on its west edge below the spine
(y = 108 to 207 um), so the header must cross the spine's level somewhere.
It does so in the ingress strip and then runs straight. Each bit gets a
repeater beside its input register and a second one level with its station
register, and the station registers are placed in the order of the partition's
pins over the height of their channel region. The input pins run upwards
from bit 0 in the same order, so every bit falls between 192 and 252 um.
Every header wire then crosses u_slice2 and u_slice3 on its own M6 track.
Both crossings are longer than the repeater spacing allows on minimum-width
wire (section Repeater spacing), and the sign-off's extraction does not
credit a wider wire, so the layout routes them at minimum width and their
far pins break the slew limit (run record of the header crossings and wide
wires).
An earlier arrangement left the repeaters to timing repair, which put them
in the spine, and the header, dispatch, result and configuration buses
then met there: about 2,000 wires at every cut of a spine that holds about
580 tracks. The partition registers the header at its west pins, so the
hop from the station to those pins, about 290 um, needs no second station.
A second station in the east channel was tried, and its 2,190 wires in and
out overflowed the 12 um channel in global routing. The
header waits in the park for its result, so the station adds no latency.
Freed tags return through the same station and are registered again at the
ingress before the tag pool. The rewritten header leaves the partition's
east edge into the output stage, which fills the east arm beside and above
the partition. A placement region over the arm beside the partition left
262 sites short, so the output stage has no region, and the bus plan check
holds its registers to the whole east arm and the hop to its length and
stages. It does not follow the output stage on to the output pins. Stations on the spine are placed in regions along its arms,
about 20 um either side of the centre crossing, whose distance counts in the
hop lengths. The crossing itself is 144 um2, too small for the roughly 400
flops of the dispatch, result and configuration stations (146 um2 of flops
alone, about 235 um2 at 62%). No bus runs through a partition. Each slice
gets one station on either its dispatch or its result path, so all four
slices have the same latency and results keep the pipe order.

The bus plan check (``make top-check-bus-plan TOP_STAGE=final``) follows
every bit of a hop through its repeaters on the routed top. The plan column
is the farthest corners of the two places apart plus a fifth for detours.
Every stage, from a register or repeater to the next repeater or sink pin
by their distance, is held to the derived spacing of one layer a bus
(section Repeater spacing): M6 (180 um) for the header and the freed tags,
whose long stages cross the slices, and M2 (145 um) for the others, which
may run low in the channels and the spine. Placement and repair still add
repeaters 320 um apart (a slice with the ingress strip and a channel). On
run F16 three hops break the spacing: both header hops (273 and 287 um)
and the configuration station east to centre (147 um), although each of
its bits gets a repeater halfway, in the spine, since the stations'
regions reach 20 um past the crossings and the longest bit runs 301 um.

.. list-table:: Hops of the routed top, run F16 (um)
   :header-rows: 1

   * - Bus
     - From
     - To
     - Longest bit
     - Mean
     - Plan
     - Longest stage
   * - header
     - input\_register
     - header\_station
     - 555
     - 519
     - 822
     - 273
   * - header
     - header\_station
     - u\_encap/hin\_*
     - 304
     - 285
     - 512
     - 287
   * - header out
     - u\_encap/hout\_*
     - output\_stage
     - 223
     - 102
     - 542
     - 100
   * - tag return
     - u\_encap/tag\_*
     - tag\_station
     - 349
     - 332
     - 512
     - 110
   * - dispatch
     - dispatch\_register
     - u\_slice0/key\_*
     - 174
     - 105
     - 625
     - 110
   * - dispatch
     - dispatch\_register
     - u\_slice2/key\_*
     - 183
     - 111
     - 639
     - 110
   * - dispatch
     - dispatch\_register
     - dispatch\_station
     - 363
     - 321
     - 678
     - 110
   * - dispatch
     - dispatch\_station
     - u\_slice1/key\_*
     - 94
     - 51
     - 307
     - 63
   * - dispatch
     - dispatch\_station
     - u\_slice3/key\_*
     - 104
     - 53
     - 307
     - 68
   * - result
     - u\_slice0/res\_*
     - result\_station
     - 79
     - 46
     - 307
     - 74
   * - result
     - u\_slice2/res\_*
     - result\_station
     - 73
     - 40
     - 307
     - 73
   * - result
     - result\_station
     - u\_encap/res0\_*
     - 314
     - 296
     - 504
     - 117
   * - result
     - result\_station
     - u\_encap/res2\_*
     - 294
     - 280
     - 504
     - 109
   * - result
     - u\_slice1/res\_*
     - u\_encap/res1\_*
     - 116
     - 74
     - 465
     - 105
   * - result
     - u\_slice3/res\_*
     - u\_encap/res3\_*
     - 101
     - 67
     - 451
     - 83
   * - configuration
     - cfg\_bridge
     - cfg\_station\_east
     - 401
     - 352
     - 781
     - 121
   * - configuration
     - cfg\_station\_east
     - cfg\_station\_centre
     - 301
     - 275
     - 384
     - 147
   * - configuration
     - cfg\_station\_east
     - u\_slice1/cfg\_req\_*
     - 179
     - 160
     - 345
     - 96
   * - configuration
     - cfg\_station\_east
     - u\_slice3/cfg\_req\_*
     - 170
     - 151
     - 345
     - 96
   * - configuration
     - cfg\_station\_centre
     - u\_slice0/cfg\_req\_*
     - 177
     - 155
     - 345
     - 106
   * - configuration
     - cfg\_station\_centre
     - u\_slice2/cfg\_req\_*
     - 167
     - 146
     - 331
     - 106
   * - configuration
     - cfg\_bridge
     - u\_encap/cfg\_req\_*
     - 153
     - 129
     - 584
     - 109

Repeater spacing
^^^^^^^^^^^^^^^^

Every stage of a bus, from a repeater or register to the next repeater or
pin, must meet the 320 ps slew limit at SS as the sign-off extracts it. The
wire per micron was measured on the routed top of run T2, from the
sign-off's own extraction, on the 3,325 two-pin nets that run at least 90%
on one layer for 50 um or more (the header's stages, the repair buffers'
hops in the spine and channels, the AXI and configuration ports). Total
resistance less vias and other layers, and total capacitance (ground and
coupling), were divided by the routed length on the main layer.

.. list-table:: Wire at SS, run T2 extraction
   :header-rows: 1

   * - Layer
     - Nets
     - R (ohm/um), mean and spread
     - C (fF/um), median and 90th percentile
     - Coupling share
   * - M2
     - 316
     - 29.6, 29.2 to 29.8
     - 0.181, 0.209
     - 0.70
   * - M3
     - 184
     - 31.1, 29.5 to 31.3
     - 0.132, 0.181
     - 0.77
   * - M4
     - 286
     - 17.9, 16.8 to 18.2
     - 0.203, 0.238
     - 0.78
   * - M5
     - 78
     - 18.9, 18.0 to 19.1
     - 0.163, 0.236
     - 0.79
   * - M6
     - 2,457
     - 11.9, 11.3 to 12.2
     - 0.200, 0.266
     - 0.89
   * - M7
     - 164
     - 12.5, 11.2 to 12.6
     - 0.237, 0.270
     - 0.83

A wire inside a dense bus has neighbours on both sides, so the stage is
sized with the 90th percentile. Coupling is most of it, and the extraction
keeps a straight run as one resistor with all of its coupling on one end
node. On 39% of the long M6 nets that node is the far end, and the far pin
then sees the whole run's resistance in front of the whole coupling, which
slows the edge by about 1.7 times against a distributed line. That is why
hin_data[526] (279 um, 3.7 kohm, 73.6 fF) is reported at 654.5 ps on run T2. We size
every stage for that far-end case, because the end that the extraction
picks can't be set from the layout.

A double-width, double-spacing rule (2W2S, 64 nm wide at 64 nm, two tracks
a wire) halves the resistance. Its capacitance is derived from the
extraction rules rather than extracted, because the rules hold one width a
layer: coupling falls to 0.55 times between 32 and 64 nm spacing, and the
ground part is taken as doubled for the plate and 1.3 times for the fringe,
which is an upper bound. That gives 0.205 fF/um on M6 and 0.243 fF/um on
M7.

Each stage was timed in OpenROAD at SS with derates, as a chain of three
equal repeaters whose wires carry those figures, so that the last stage is
driven by the slew that the chain settles to. Its far pin is a BUFx4f
input, which loads about as much as the partition's hin pins. We hold the
far-end slew to 288 ps, 10% under the limit, because the M6 figure of the
worst nets is 7% above the percentile, and pin access, via stacks and the
detours that the bus plan allows add a few microns to a stage.

.. list-table:: Longest stage at 288 ps far-end slew, and its delay at SS
   :header-rows: 1

   * - Layer, rule
     - BUFx6f RVT
     - BUFx6f LVT
     - BUFx12f RVT
     - BUFx24 RVT
   * - M2, minimum
     - 142 um, 173 ps
     - 145 um, 155 ps
     - 148 um, 172 ps
     - 150 um, 203 ps
   * - M3, minimum
     - 147 um, 171 ps
     - 150 um, 153 ps
     - 153 um, 171 ps
     - 155 um, 203 ps
   * - M4, minimum
     - 163 um, 174 ps
     - 167 um, 154 ps
     - 172 um, 172 ps
     - 176 um, 202 ps
   * - M5, minimum
     - 160 um, 174 ps
     - 163 um, 154 ps
     - 168 um, 171 ps
     - 172 um, 202 ps
   * - M6, minimum
     - 177 um, 173 ps
     - 183 um, 151 ps
     - 192 um, 169 ps
     - 198 um, 201 ps
   * - M7, minimum
     - 175 um, 175 ps
     - 181 um, 153 ps
     - 189 um, 170 ps
     - 195 um, 202 ps
   * - M6, 2W2S
     - 293 um, 184 ps
     - 307 um, 158 ps
     - 326 um, 177 ps
     - 339 um, 205 ps
   * - M7, 2W2S
     - 269 um, 189 ps
     - 283 um, 161 ps
     - 303 um, 180 ps
     - 316 um, 207 ps

A stronger driver hardly helps on minimum-width wire, since the wire's own
resistance sets the edge. No minimum-width stage can cross a slice (243.9 um
wide, 223.6 um high) with the channel beside it. 2W2S would, but the
sign-off's extraction takes its resistance per micron from the rules' one
width a layer, so a 64 nm M6 wire is extracted at the 32 nm wire's
11.9 ohm/um (run record of the header crossings and wide wires). The 2W2S
figures above hold for a width-aware extraction only, and a 2W2S stage
reads slower in the sign-off than a minimum-width one. The bus plan's
repeater spacing is one figure a layer and rule for the bus repeater,
BUFx6f LVT, rounded down to 5 um, and its 2W2S row stands for a
width-aware extraction:

.. list-table:: Repeater spacing
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - minimum width
     - 145 um
     - 150 um
     - 165 um
     - 160 um
     - 180 um
     - 180 um
   * - 2W2S
     -
     -
     -
     -
     - 305 um
     - 280 um

The table below holds each bus's longest stage in the routed top of run T2
against that spacing.

.. list-table:: Stage rule of each bus
   :header-rows: 1

   * - Bus, hop
     - Layers
     - Longest stage allowed
   * - header, input register to station
     - M3 and M7 in the fall, M6 over u_slice2
     - 150 um on M3, 180 um on M6
   * - header, station to partition
     - M6 over u_slice3, M2 and M4 at the pins
     - 180 um
   * - freed tags
     - M6 and M7
     - 180 um
   * - dispatch, result
     - M2 to M6 in the spine
     - 145 um
   * - configuration
     - M2 to M5 in the channels
     - 145 um

On run F24 both header hops break the spacing (274 and 287 um, section
Bus plan). The pins over the slew limit in the top's sign-off of run F24 are
on the header (1,775 pins at SS, worst 633.6 ps). The scan enable's tree in
the east arm, with 59 pins over the limit on run F7, is repaired at the end
of the ECO with the enable freed, since mission mode's constant gives it no
slew in the flow's timer (run record Slice at 62%: further ECO passes).
The header's repeaters are BUFx6f LVT, placed as RVT and swapped once
placement is done, because the tree builder followed the placement's small
changes with a different tree (run record of the ingress gate's branch). A
fall stepped at the M3 spacing (150 um) was tried in the same record and
not kept, since each time it moved the top's clock out of a port window
while the crossing behind it still broke the limit. With the top's clocks
also aimed by corner it took the crossings to -40.9 ps on 51 ends in the
sign-off's timing on F19's slices, but on F21's slices the same scripts
put the output port registers 73 to 82 ps after the mean at SS, so they
were taken back (commit 013c5f5, run record of the refresh's window
command rule). The configuration
stations' hop breaks the M2 figure by 2 um on run F16 with a repeater
halfway along it, and the result station's hop into res0\_ keeps it
(117 um).

A row of slices holds 3,619 M6 tracks. The top's M6 supply straps end at
the slices' edges, and over a slice M6 carries only the landings of the
grid's stacks from M8 down to the slices' M5 straps, each 522 nm across
the tracks, so each M8 strap bars 8 tracks for a straight run. With M8 every
25 um for each rail that is about 150 tracks of a row (counted in the grid of
run F13; run record of the top's supply at 62%). The header at minimum
width takes 1,095, and the result, dispatch, configuration and tag wires of
one row take at most 734 if every one of them crosses the slice rather
than the spine, which leaves about 1,640 tracks. In 2W2S the header would
take 2,190, which fits, but the sign-off's extraction gives a wide wire the
minimum width's resistance (section Repeater spacing). A third header
station over a slice is not possible because no bus runs through a
partition, and a station in the east channel overflowed that channel. A
feedthrough repeater in the middle of each slice would allow minimum-width
wire, but it adds 2,190 ports to each of two slices and needs a band across the slice for 1,095
wires on M2 and M4, since the memory columns block M1 to M4 over their
whole height. That is an architecture change and is not made.

Port budgets
------------

Every partition input goes into a register and every output comes straight
from one, so each hop between partitions is a register, a top wire with any
station, and a register, sharing 660 ps (680 ps less 20 ps of uncertainty).
A partition takes 200 ps from an input pin to its register and 230 ps from a
register to an output pin, so its ports are budgeted at 460 ps of input delay
and 430 ps of output delay against the mean clock arrival, in both modes.
Repeated minimum-width M6 or M7 wire costs about 0.85 ps a micron at SS
with derates, and M2 about 1.07 ps. The farthest hops over the four slice
placements, as the bus plan check reads run F16, are 304 um from the header
station into hin\_ (about 260 ps), 349 um for the freed tags (about
295 ps) and 314 um from the result station into res0\_ (about 265 ps), all
within the top's 460 ps. A result bus that runs straight from a far slice
into the partition has a register at both ends, which leaves 230 ps for the
top's wire, and its longest bit (116 um) takes about 100 ps.

Clock arrival at the port registers
-----------------------------------

The port budgets count from the mean clock arrival M of the registers, at
each corner. In the top's own timing that is the mean of the top's registers,
with the partitions seen through their views. In flat timing it is the mean
of every register of the engine, and four fifths of those (66,091 of 82,366)
sit inside the partitions. Both agree only if each partition's registers are
clocked, on average, with the top's. A partition's clock pin must therefore
be reached at M less the partition's own mean insertion delay:

.. list-table:: Mean insertion from the clock pin to the registers, flat timing of run T2
   :header-rows: 1

   * - Partition
     - SS (ps)
     - FF (ps)
   * - gtpu_slice
     - 261.0
     - 173.5
   * - gtpu_encap
     - 187.1
     - 128.4

Note that the views of run T2 were written without wires and give the slice
165 to 236 ps at SS. A tree balanced to them clocked the partitions'
registers 53 to 80 ps after the top's at SS. The top's registers, the
header's port registers among them, then sat 48 ps before the flat mean at
SS and 34 ps at FF, which gives the port misses of flat timing in run T2.

A port register clocked x after M is timed against the reference register
nearest the mean. The 5% derates act on both clock paths, and we count no
credit for the common part (sign-off gives none on input paths), so each
check loses 2 x 5% of M:
53 ps at SS (M = 530 ps) and 37 ps at FF (M = 370 ps). With d the delay from
pin to register or from register to pin, the four checks give:

.. list-table:: Window of a port register's clock arrival
   :header-rows: 1

   * - Register
     - Check
     - Bound on x
     - Figures of run T2's tree
     - Bound
   * - header input
     - setup, SS
     - 0.95 x >= d + setup - (680 - 20 - 306) + 53
     - d = 82 ps to the register and 84 ps of hold padding, setup 35 ps
     - x >= -105 ps
   * - header input
     - hold, FF
     - 1.05 x <= d - hold - 8 - 37
     - d = 35 ps and 40 ps of hold padding, hold 4 ps
     - x <= +25 ps
   * - header output
     - setup, SS
     - 1.05 x <= (680 - 20 - 272) - 53 - d
     - d = 172 ps (clock to output, inverter, output buffer)
     - x <= +155 ps
   * - header output
     - hold, FF
     - 0.95 x >= 8 + 37 - d
     - d = 68 ps
     - x >= -24 ps

We allow the header inputs 40 ps of hold padding at FF. A hold buffer is
about 2.1 times slower at SS, so that padding costs 84 ps of the setup
budget there. A later input register at FF would need more padding and
leave less room at SS.

Each partition's registers must lie within 15 ps of the top's mean at both
corners. A partition's tree scales by 0.665 from SS to FF and the top's by
0.695, so a partition balanced at SS comes out about 11 ps early at FF, and
15 ps covers that. The flat mean then lies within 12 ps of the top's, which
we take off both edges of every window. An input register of clk must
therefore arrive no earlier than -93 ps at SS and no later than +13 ps at
FF, and an output register no later than +143 ps at SS and no earlier than
-12 ps at FF. For the tree as a whole that is a window of -93 to +143 ps at
SS and -12 to +13 ps at FF. The allowed spread is 236 ps at SS and 25 ps at
FF, so the fast corner's hold checks set it. A shorter tree widens the
windows by 0.1 ps for every picosecond less of M.

The tree is built for the top's registers alone, so that its skew limit keeps
the port registers together. On run F16 they lie from -12.1 to +7.6 ps of M
at SS and from -8.6 to +9.6 ps at FF, with M at 578.7 ps and 405.3 ps. Each
partition's clock pin then gets a branch of its own from the tree, ending in delay buffers that bring the partition's
registers to the top's mean. The header's input registers are behind the
ingress clock gate, and the tree builder hangs a gate on a leaf as if it were
a register, so its own subtree (108 ps at SS) came on top and those
registers were clocked up to 18 ps after the mean at FF (run F6). The gate
therefore gets a branch of its own in the same way, aimed at the mean less
its subtree's insertion. Routing moves the branches by 4 to 43 ps against
their tree-stage estimates, so each is aimed 12 ps (SS) and 8 ps (FF) early
and the ECO counts its delay buffers again on the extracted clock (run
record of the ingress gate's branch). The layout targets check both windows
at both corners. The output stage's clock gate takes hdr_out_ready on its enable and
is clocked about 125 ps before M at SS, because it drives eight entries'
subtrees. Its enable check lies outside the window, and only flat timing
judges it.

The tree and routing stages repair hold on estimated clock arrivals, which
read the top's long trunks slower than extraction does. On the routed top
of run F4 the header input registers came out 72 ps after the constraints'
reference at FF, and the hold repair had given a typical input six hold
buffers (140 ps at FF, 337 ps at SS between the pin and the register),
which left 76 ps of hold to spare at FF and a 76 ps setup miss at SS. The
top therefore ends with an ECO on the routed database. At each end that
misses setup it removes hold buffers, largest first, while their delay at
FF stays within the end's hold slack less the 10 ps margin, routes the
merged nets again and repairs setup, hold and limits on extracted wires.
A stage after the ECO repairs hold with the shift mode's constraints,
because the flow's other repairs time the functional mode alone, which left
55 of the AXI4-Lite inputs 46.8 ps short of hold at FF in shift mode (run
record One layout pass for four port and meter faults).

Power and scan
--------------

The top's grid is M8 and M9 straps fed from supply bumps on a 50 um grid for
each rail. M9 carries each rail every 50 um, over the bumps, and M8 every
25 um. The slices bring their supply up to straps on M5 and the partition
to M6 (160 nm straps every 2.7 um, twice the slice's density, because the
drop at a park register file comes mostly from the vias between its M5
straps and the nearest M6 ones), and the top drops a via stack onto them wherever they cross its M8 and
M9 straps of the same net. Every stack passes through M6 and M7, so its V6
cuts keep 45 nm apart (a 78 nm pitch), and its landing on M6 or M7 is at most
640 nm wide across that layer's routing direction. A stack onto an M5 strap
therefore has one column of seven cuts and lands 522 nm of M6. A stack onto
an M6 strap has four rows of up to eight square cuts and lands 578 nm of M7,
where the kit's wide V6 bars would need M7 as wide as the 1.6 um M9 strap.

The top's own cells are fed sideways on M6, whose straps are placed every
5.4 um for each rail, from the M9 straps. Half of the top's power (17.6 of
35.4 mW on run F5) is drawn in the ingress strip, and at 288 nm the M6
straps there dropped 4.2% of VDD at the west edge, 37 um from the first VDD
strap. The M6 straps are therefore 576 nm wide, and the ingress logic keeps
10 um off the west edge with two free sites beside every cell, which
spreads it over about 240 um of height rather than 150 (run record of the
top's drop). The sign-off of run F6 read 1.78% (VDD) and 1.60% (VSS), and
that of run F7 1.75% and 1.72%. The M6 straps stop 1 um short of u_encap's
west edge, a halo of the partition's macro grid. Straps that ran up to the
edge ended in front of the partition's header pins, and the first build of
the top for run F16 left 116 router markers there (run record One layout
pass for four port and meter faults). A partition's abstract closes its
routing layers up to its outline, so a strap of the top that ends beside a
partition must clear the outline by the layer's spacing (72 nm on M5 for
any strap wider than 25 nm). The top's ECO cuts back every strap that does
not. On run F24 that is the east channel's M5 VDD strap beside u_slice3's
northeast corner, which had run 50 nm from the slice for 0.36 um (run record
of the top's strap beside a slice).

The channels between the slices need more. A 12 um channel holds at most one
M9 strap, and its M6 straps end at its edges, so the other rail reaches it
only where M8 crosses it. On run F12 the VSS strap grazed the centre
channel's edge, its stacks met the channel's M6 straps over 94 nm, and the
header station and the clock tree's trunk buffers there dropped 3.19% of VSS
and 2.51% of VDD. Each channel between the slices therefore has four pairs
of 576 nm M7 straps, tied to every M6 strap they cross and to the M8 straps.
The top's M5 straps stand every 5.4 um, so that no cell is more than about
3 um of rail from one, and M8 runs every 25 um for each rail. The mesh starts
11.5 um in: the first VSS strap (x = 11.2 um) and VDD strap (36.2 um) lie
over the ingress logic, the centre channel holds a VSS strap wholly
(311.2 um), and a VDD strap (786.2 um) stands at the west edge of the east arm,
where the output stage had been fed from 45 um away because the M8 straps
stop at u_encap. With the partitions at no power the sign-off of run F13 read 1.52% of
VDD, at the clock tree's trunk buffers in the centre channel, and 0.83% of
VSS, with the 19 M9 straps of each rail as the only sources (run record of
the top's supply at 62%). The top's sign-off gives each partition the power
of its own run, but its analysis draws each copy's whole current from one
node at the copy's centre, where the top has no metal, so its reading on
run F16 (28.9% of VDD at u_slice3, 32.7% of VSS at u_encap) is not the drop
of the grid, and the drop with the partitions' current is not measured
(run record of the fault pass).

The static drop limit of 3% is shared as 2.0% for the top and 1.0% for each
partition, at the SS corner, with each memory at the power that the
requirements give (4 mW for a 256x128 or 64x256, 2.5 mW for a 256x64, 1.5 mW
for a 64x64).

Scan flops are swapped in after the floorplan and stitched by location after
global placement, eight chains a level. Chain i of the top runs as the RTL
connects it, from the port scan_in[i] through chain i of u_slice0, u_slice1,
u_slice2, u_slice3 and u_encap, and then through the top's own flops to the
port scan_out[i]. Only the scan_out ports are rewired, so every partition's
scan input is driven as in the RTL. Because the functional mode times every
scan hop at the full clock (the scan flop's setup check on SI holds whatever
scan_en is), no hop may cross the die. The scan inputs are therefore placed on
the west edge level with the spine, below the header pins, and run along
the spine channel to u_slice0's scan inputs on its south edge. About a third
of the top's flops lie west of the partition (3,884 in the ingress strip and
2,050 in the channel stations, against 11,340 in the east arm). Chains 0 to
2 take them: each runs from u_encap's scan output through an equal share of
the channel stations, in 20 um columns from east to west, and then through
an equal share of the ingress strip, and leaves by its scan_out pin on the
west edge just below the scan inputs. Chains 3 to 7 take the east arm in
strips by x and leave on the south edge beside the AXI4-Lite pins. The
longest hop between two of the top's flops at the stitch is then 355 um,
where a chain steps from the channel stations into the ingress strip (run
F4; 986 um before, when every chain came back to the south edge). The joins
between partitions, from u_slice3's scan output to u_encap's scan input,
are 359 to 372 um.

SLVT cells are at most 25% of each level's cells. Repair takes them where
they gain, and at the end of the routed ECO a recovery pass swaps every
SLVT logic cell whose paths keep the ECO's margins to the RVT or LVT cell of
the same footprint. Repair never resizes a scan flop, so the slice's flops at
the ends of late paths take SLVT in a step of their own (section Floorplan).
The routed slice has 20.0% SLVT cells (run F21), the partition 2.2% (run
F15) and the top 19.8% (run F24), and the engine, with four slices, 17.6%
(``make layout-targets`` on those runs).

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
Commit 211f1ee then mended four faults that bench tests showed: the header
input and the AXI4-Lite readies now close as rst_n asserts, the partition's
window ignores address bits 1:0, a waiting read goes before the next write
once a write has been answered, and the session pipes refresh idle sessions
so that the meter's elapsed time never wraps. The refresh was then made
lighter so that the slice routed (9dd9cbd), moved beside the issue so that a
pipe keeps its peak (83156b4, for the slots that the first refresh took), and made to
restart on a window write of its session instead of skipping it (d3753bf,
design review R-27). The ingress's accept term was rebuilt twice for the
top's sign-off, once in the tag pool (d271bda) and once in the ingress's
ready and reservation registers (9aba3d6).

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

The top's outline follows the partitions. At the freeze, with a 40 um
ingress strip, the placed top was 919.0 um by 476.3 um with the notch from
x = 551.4 um and y = 262.2 um, and held 62,655 cells of its own, 20,392 of
them buffers; the section Floorplan gives the outline since the strip grew
to 64 um.
