Integration notes
=================

These notes are for the chip team that places Conesus-GTPU beside the parser,
the egress traffic manager and the management fabric. The ports and
registers are in the interface document (Conesus-GTPU interface), and the
floorplan, clocking and budgets in the specification (Conesus-GTPU
specification).

Placement
---------

The block is an L-shaped hard macro. The egress traffic manager sits in the
northeast notch, beside the header output on the north-facing edge beneath
the notch. The parser abuts the west edge of the north arm, where the header
input pins are. The AXI4-Lite port, the interrupt, the clocks, the resets and
the test pins are on the south edge. The block uses M1 to M7 for signals and
M8 and M9 for power. Its supply straps on M8 and M9 follow a 50 um pitch for
each rail and are fed from bumps on that grid.

Clocks
------

clk is the only clock input. The engine divides it by two for its AXI4-Lite
domain and sends that clock out on clk_axi_out. The management fabric's
bridge must run on clk_axi_out, because the AXI4-Lite port delays (748 ps
each way) are counted from it. In shift mode clk_axi_out carries clk.

The header port delays assume that both neighbours abut the block: 306 ps of
the 680 ps period for inputs and 272 ps for outputs, counted from the mean
clock arrival at the port registers.

Resets
------

rst_n and axi_aresetn are asynchronous, active low, and may be asserted in
any order, but both must be asserted together at power-up. rst_n must stay low for at least 16 clk cycles and axi_aresetn for
at least 8 clk_axi cycles while clk_axi runs. clk_axi_out stops while rst_n
is low. After rst_n rises the engine clears its tables for about 256 cycles
and then sets STATUS bit 0, and only then accepts headers and AXI addresses.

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

``make handoff`` writes, for each level, the GDS, the LEF abstract, Liberty
for the slow and fast corners, the netlist, SPEF and the SDC of each mode
into build/handoff/.
