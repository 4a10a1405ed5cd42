Conesus-GTPU interface
======================

This document gives what is seen at the ports and registers of the engine and
of its partitions. Field positions count from bit 0. Window byte ``i`` is
``data[1023-8*i -: 8]``, so byte 0 is the first byte on the wire and sits in
the most significant bits. Multi-byte fields in the window are in network
order.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 1.47 GHz (680 ps)
   * - clk_axi_out
     - out
     - 1
     -
     - AXI4-Lite clock, clk divided by two; the management bridge runs on it
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - axi_aresetn
     - in
     - 1
     - async
     - AXI reset, active low
   * - hdr_in_valid, hdr_in_ready
     - in, out
     - 1, 1
     - clk
     - header input handshake; hdr_in_ready is registered, and falls as rst_n
       asserts
   * - hdr_in_data, hdr_in_meta
     - in
     - 1024, 64
     - clk
     - header window and input metadata
   * - hdr_out_valid, hdr_out_ready
     - out, in
     - 1, 1
     - clk
     - header output handshake
   * - hdr_out_data, hdr_out_meta
     - out
     - 1024, 64
     - clk
     - rewritten window and output metadata
   * - s_axi_awvalid, s_axi_awready, s_axi_awaddr[15:0], s_axi_awprot[2:0]
     - in, out, in, in
     -
     - clk_axi
     - write address channel
   * - s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in, out, in, in
     -
     - clk_axi
     - write data channel
   * - s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0]
     - out, in, out
     -
     - clk_axi
     - write response channel
   * - s_axi_arvalid, s_axi_arready, s_axi_araddr[15:0], s_axi_arprot[2:0]
     - in, out, in, in
     -
     - clk_axi
     - read address channel
   * - s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out, in, out, out
     -
     - clk_axi
     - read data channel
   * - irq
     - out
     - 1
     - clk_axi
     - interrupt, active high, level
   * - scan_en, test_mode
     - in
     - 1, 1
     - clk
     - scan shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk
     - scan chains

A header transfers on a rising edge of clk where valid and ready are both
high. hdr_in_valid, hdr_in_data and hdr_in_meta must be held while
hdr_in_valid is high and hdr_in_ready is low. The engine holds hdr_out_valid,
hdr_out_data and hdr_out_meta while hdr_out_valid is high and hdr_out_ready is
low. awprot, arprot and wstrb are ignored, and every write writes the whole
32-bit word.

Input metadata
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - dir
     - 0 for downlink (an inner IPv4 packet to encapsulate), 1 for uplink (a
       G-PDU to strip)
   * - 7:1
     - reserved
     - 0
   * - 15:8
     - win_bytes
     - valid bytes in the window, 20 to 128; at most 84 for downlink
   * - 31:16
     - pkt_len
     - length in bytes of the whole packet that starts at window byte 0
   * - 38:32
     - l3_offset
     - byte offset of the inner IPv4 header; 0 for downlink
   * - 39
     - reserved
     - 0
   * - 46:40
     - l4_offset
     - byte offset of the inner transport header
   * - 47
     - reserved
     - 0
   * - 54:48
     - gtp_offset
     - uplink: byte offset of the GTP-U header; downlink: 0
   * - 55
     - reserved
     - 0
   * - 63:56
     - handle
     - opaque to the engine and returned in the output metadata

The parser sends only IPv4 headers, and on uplink only G-PDUs (message type
255) to UDP port 2152. The window must hold every byte up to l4_offset + 4.
A downlink window holds at most 84 bytes so that the 44 bytes of outer
headers fit; the traffic manager joins the rest of the packet to the output
window at the output win_bytes. A downlink header with win_bytes above 84
breaks this rule. It is looked up, metered and counted as usual, and then
leaves unchanged with status 5.

Lookup key and inner 5-tuple
----------------------------

The key is the inner destination address (window bytes l3_offset + 16 to
l3_offset + 19) for downlink and the TEID (bytes gtp_offset + 4 to
gtp_offset + 7) for uplink. The 5-tuple is read from the inner packet: source
address at l3_offset + 12, destination address at l3_offset + 16, protocol at
l3_offset + 9, source port at l4_offset and destination port at
l4_offset + 2. Ports are taken as 0 unless the protocol is 6 (TCP) or 17
(UDP). The inner length used for metering and counting is pkt_len -
l3_offset.

Output metadata
---------------

Every input header leaves once, forwarded or marked as dropped, so that the
traffic manager can release its payload. A path switch also sends one end
marker that has no input header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - dir
     - copied from the input; 0 for an end marker
   * - 3:1
     - status
     - see the status table
   * - 5:4
     - color
     - 0 green, 1 yellow, 2 red; 0 where no session was found
   * - 7:6
     - slice
     - slice that served the header
   * - 15:8
     - win_bytes
     - valid bytes in the output window
   * - 31:16
     - pkt_len
     - length of the output packet
   * - 37:32
     - qfi
     - QoS flow identifier; 0 where no session was found
   * - 47:38
     - session
     - session index in the slice; 0 where no session was found
   * - 55:48
     - reserved
     - 0
   * - 63:56
     - handle
     - copied from the input; 0 for an end marker

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Meaning
     - Window
   * - 0
     - forwarded
     - rewritten
   * - 1
     - dropped, no entry for the key
     - input window, win_bytes and pkt_len unchanged
   * - 2
     - dropped, meter red
     - unchanged
   * - 3
     - dropped, gate closed by the matching QoS filter
     - unchanged
   * - 4
     - end marker
     - end marker packet
   * - 5
     - dropped, downlink window over 84 bytes
     - unchanged
   * - 6
     - dropped, downlink endpoint entry not valid
     - unchanged

Output bytes past win_bytes are undefined. Status 5 and 6 replace only a
forwarding outcome, status 5 before 6: a header that missed, was red or was
gated keeps its own status. A header that leaves with status 5 or 6 was
metered, counted and numbered as forwarded. The inner length and the output
pkt_len wrap at 16 bits.

Downlink rewrite
^^^^^^^^^^^^^^^^

Output bytes 44 to 127 are input bytes 0 to 83. Bytes 0 to 43 are the outer
headers below, with ``L`` the input pkt_len. The output win_bytes is the input
win_bytes + 44 and pkt_len is L + 44.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 19
     - IPv4
     - version 4, IHL 5, DSCP from the endpoint entry, ECN 0, total length
       L + 44, identification 0, flags DF (0x4000), TTL from the endpoint
       entry, protocol 17, header checksum, source and destination from the
       endpoint entry
   * - 20 to 27
     - UDP
     - source port from the endpoint entry, destination port 2152, length
       L + 24, checksum 0
   * - 28 to 39
     - GTP-U
     - flags 0x36 (version 1, PT, E and S set), type 255, length L + 8, TEID
       the session's remote TEID, sequence number, N-PDU number 0, next
       extension type 0x85
   * - 40 to 43
     - PDU session container
     - length 1, 0x00 (downlink PDU session information), QFI in bits 5:0,
       next extension type 0

The sequence number is the session's count before this packet; it advances
for every forwarded downlink packet of the session.

Uplink rewrite
^^^^^^^^^^^^^^

The outer IPv4, UDP and GTP-U headers with their extensions are removed:
output byte ``i`` is input byte ``l3_offset + i``, win_bytes becomes win_bytes
- l3_offset and pkt_len becomes pkt_len - l3_offset.

End marker
^^^^^^^^^^

An end marker is 36 bytes: an IPv4 header as for downlink with total length
36, a UDP header with length 16, and a GTP-U header with flags 0x30, type 254,
length 0 and the old remote TEID. The addresses, ports, TTL and DSCP come from
the old endpoint entry. Its metadata has dir 0, status 4, color 0, win_bytes
36, pkt_len 36, the slice, qfi 0, the session index and handle 0.

Ordering
^^^^^^^^

Headers of one session leave in the order in which they entered. Headers of
different sessions, and headers that found no entry, can leave in any order.
An end marker leaves after every downlink header of its session that was
looked up before the commit, and before every one looked up after it.

Tables and entries
------------------

Each slice holds a downlink table and an uplink table of four ways with 256
rows each, session contexts for 1,024 sessions and 64 QoS rule sets. The
partition holds 1,024 endpoint entries. A core reset clears every entry.

Hashes
^^^^^^

Each hash bit is the parity of the 32-bit key ANDed with a mask. The slice
number has bit 0 from mask 0x6c127106 and bit 1 from 0xfa764d46. The row in way
``k`` has bit ``i`` from the mask in column ``i`` below.

.. list-table:: Downlink row masks
   :header-rows: 1

   * - Way
     - bit 0
     - bit 1
     - bit 2
     - bit 3
     - bit 4
     - bit 5
     - bit 6
     - bit 7
   * - 0
     - 831b050c
     - ac148f05
     - 50643f29
     - 875a89ea
     - a1df1990
     - be24fee9
     - 7360dacd
     - ff049869
   * - 1
     - 58a998c5
     - 2a3f58a8
     - 65f79a92
     - 34f051ad
     - fe3f0388
     - 9da26a2b
     - 03319a7b
     - 67c41b0e
   * - 2
     - 1da7ba54
     - 60dea57d
     - 688ac826
     - 150bf6a3
     - e4007f15
     - e13f202d
     - 400d2d40
     - 2b50a26c
   * - 3
     - 84e5e2ec
     - b9111dfb
     - 24ca631a
     - 069630ba
     - ac9d535a
     - 46c3b50d
     - 56f50f1f
     - 212bc549

.. list-table:: Uplink row masks
   :header-rows: 1

   * - Way
     - bit 0
     - bit 1
     - bit 2
     - bit 3
     - bit 4
     - bit 5
     - bit 6
     - bit 7
   * - 0
     - badf37aa
     - 654b2d2d
     - a354b9c0
     - 7619a50e
     - 541d22bc
     - 8af9bf45
     - 5ebc46cf
     - fd0ed99e
   * - 1
     - 8e0d3069
     - 833d2fe2
     - 5d160bbe
     - 001920f9
     - faf3f00a
     - c8e602ab
     - 91e7dea5
     - 888481ee
   * - 2
     - e1a2081e
     - 8488b7ba
     - 988e9f3c
     - 154b6288
     - c56b6045
     - 05d748d5
     - e20a2242
     - 192dce64
   * - 3
     - f21b47b1
     - 9f8d233f
     - 49611f9e
     - 6d1a1e5b
     - ee08cbc3
     - d88a2ee9
     - 7ea2d04f
     - 425f6390

A key hits when a way's row holds a valid entry with that key. Software keeps
at most one valid entry of a key in a table, except during a move, when both
copies are equal; the lowest way that hits is used.

Downlink entry, 128 bits
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - UE address (the key)
   * - 41:32
     - session index
   * - 47:42
     - QoS rule set
   * - 53:48
     - default QFI
   * - 63:54
     - endpoint index
   * - 95:64
     - remote TEID
   * - 126:96
     - reserved, 0
   * - 127
     - valid

Uplink entry, 64 bits
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - local TEID (the key)
   * - 41:32
     - session index
   * - 47:42
     - QoS rule set
   * - 53:48
     - default QFI
   * - 62:54
     - reserved, 0
   * - 63
     - valid

Session context
^^^^^^^^^^^^^^^

A session has two 128-bit words. Token counts are in 1/64 byte, rates in
1/1024 byte per time unit, and the time unit is 16 clk cycles.

.. list-table:: Word 0, meter
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - Tc, committed tokens
   * - 55:28
     - Tp, peak tokens
   * - 87:56
     - last update time, in time units
   * - 103:88
     - CIR
   * - 119:104
     - PIR
   * - 123:120
     - CBS exponent: the committed bucket holds 2^(e+7) bytes; 15 turns the
       meter off
   * - 127:124
     - PBS exponent, likewise for the peak bucket; 15 gives the largest
       count, 2^28 - 1 tokens

.. list-table:: Word 1, usage
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - downlink sequence number
   * - 39:16
     - downlink packets
   * - 71:40
     - downlink bytes
   * - 95:72
     - uplink packets
   * - 127:96
     - uplink bytes

Each header that finds its session updates the context as follows, with ``B``
the inner length in 1/64 byte, ``now`` the time of the cycle in which the
header issues into its session pipe, and all counters modulo their width.

1. elapsed = (now - last) mod 2^32, which is the time since the session's
   last update by a header or a refresh however long the session was idle,
   because the refresh below keeps last less than 2^32 units behind now
   within the limits that it gives;
   Tc1 = min(Tc + (CIR * elapsed) / 16, CBS); Tp1 = min(Tp + (PIR *
   elapsed) / 16, PBS), with integer division and CBS and PBS in 1/64 byte;
   last = now. The refill is exact for every elapsed time, so a bucket is
   full only when its sum reaches its size.
2. Meter: with the meter off the color is green and Tc and Tp are not
   changed. Otherwise the color is red if Tp1 < B, else yellow if Tc1 < B,
   else green.
3. Gate: the QoS match below may close the gate.
4. A green or yellow header with the gate open is forwarded. It takes B from
   Tp1, and a green one also from Tc1. It adds 1 and the inner length in bytes
   to its direction's packet and byte counters, and a downlink header takes
   the sequence number and advances it.
5. A red header leaves with status 2 and a gated one with status 3, and one
   that is both leaves with status 2. Neither takes tokens or counts. Every header that finds its session writes the
   last update time and keeps its refill, whatever its outcome.

Because ``now`` is the issue cycle, the exact refill depends on queueing. The
bench bounds it by the cycles in which the header entered and left.

Each session pipe also refreshes its own sessions in turn, in session index
order. A refresh is due 64 clk cycles after the previous one ended. It reads
word 0 of the session in a cycle in which the pipe neither reads nor writes
that session's bank pair, so it takes no issue slot from headers or window
commands, and it ends two cycles later unless it has to write. An idle slice
refreshes every session within 34,400 clk cycles with two pipes and 68,700
with one when no session needs a write, and within 35,400 and 70,700 when
every session does.

The refresh compares the top eight bits of now and last. When now's are
ahead by more than 128 (mod 256), which happens only while last lies more
than 2^31 units behind, and always while it lies 2^31 + 2^24 to
2^32 - 2^24 units behind, the refresh writes word 0 back, again in a cycle
in which the pair is idle. last
is advanced by 2^31 units, and the tokens get what those units refill:
Tc = min(Tc + CIR * 2^27, CBS) and Tp = min(Tp + PIR * 2^27, PBS). With the
meter off only last moves. Word 1 is never written, and a refresh produces no
result and counts nothing. A header after a refresh therefore gets exactly
the tokens that it would have got without it. A window read of word 0 can
show a refresh's update.

A header of the session that is in flight at the refresh's probe, or that
issues after it and before the refresh writes, ends the refresh without a
write, since the header brings last up to date itself. A window write of the
session (word 0 or word 1) at those times ends only that try. The refresh
then probes the same session again in the next cycle in which it is still
due and the pair is idle, with the same deadline, and it never writes while
such a command is in flight, so the command's write-back is never undone.
Window reads and end markers write nothing back and never affect a
refresh, so window commands can delay a session's refresh but never make it
wait for another turn. A probe that finds last up to date, or a header of
the session in flight, still ends the refresh at its decision even while a
window write of the session is in flight. A window write of word 0 sets
last as written, and the refresh tests it in the same way.

The sessions of a bank pair are those of the pipe whose index agrees in bit 1
with two pipes, and in bits 1 and 0 with one. A pipe whose operations all go
to sessions of one bank pair leaves that pair no idle cycle at one header
every two cycles. A refresh that has been due while bit 18 of now changed
twice (2^22 to 2^23 cycles) therefore holds the headers back until it ends,
which costs at most four header slots. While a window command waits, the
refresh holds nothing, and headers and the command issue as usual until the
command has gone, so with a command the hold can cost seven. A refresh that
writes also needs two adjacent idle cycles of its pair, which some orders of
headers in both pairs never leave, and it is then forced as well. A forced
refresh that a window write of its session restarts writes only after the
command's write-back, and it ends before the slice can take its next
context command, which waits for the response to this one. A pass over a pipe's sessions
thus takes less than 2^28 + 2^12 time units with two pipes and 2^29 + 2^13
with one, and last is never more than 2^31 + 2^30 + 2^25 units behind now
from the session's last window write of word 0 on. A session
that stays idle long enough for its refill to reach the bucket sizes
therefore finds both buckets full, however long the silence.

QoS filter, 256 bits
^^^^^^^^^^^^^^^^^^^^

A rule set has filter 0 in the first QoS memory and filter 1 in the second.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32
     - source address and its mask
   * - 95:64, 127:96
     - destination address and its mask
   * - 143:128, 159:144
     - lowest and highest source port
   * - 175:160, 191:176
     - lowest and highest destination port
   * - 199:192, 207:200
     - protocol and its mask
   * - 213:208
     - QFI
   * - 214
     - gate closed
   * - 254:215
     - reserved, 0
   * - 255
     - valid

A filter matches when it is valid, every address and protocol field of the
packet equals the filter's under the filter's mask (both sides masked), and both ports lie within their ranges, bounds included.
Filter 0 is tried before filter 1. The first match gives the QFI and the gate.
With no match the QFI is the entry's default and the gate is open.

Endpoint entry, 128 bits
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - remote address (outer destination)
   * - 63:32
     - local address (outer source)
   * - 79:64
     - UDP source port
   * - 87:80
     - TTL
   * - 93:88
     - DSCP
   * - 126:94
     - reserved, 0
   * - 127
     - valid

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Bits 1:0 of every
address are ignored, in the windows too, so a register answers at any
address whose bits 15:2 match its own. Reserved bits read 0. An address that
no table lists gets SLVERR. A write to a read-only register gets OKAY and
changes nothing, and a read of a write-only register returns 0.

.. list-table:: Engine registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x47545055
   * - 0x0004
     - CAP
     - RO
     - bits 3:0 slices (4), bits 15:8 tags (64), bits 23:16 version (1)
   * - 0x0008
     - STATUS
     - RO
     - bit 0 ready (core out of reset and every sweep done), bits 7:4
       commit_busy of slices 0 to 3, bit 8 drain_busy, bit 9 epoch
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - bits 3:0 commit done of slices 0 to 3
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - bits 3:0
   * - 0x0014
     - DRAIN
     - WO
     - any write sets drain_busy until every header admitted before the write
       has left the encapsulation partition; with none in flight it stays
       clear. Its write response comes after drain_busy is set.
   * - 0x0100 + 0x40 s
     - DL_POS
     - RW
     - staging for slice s: bits 1:0 way, bits 15:8 row of the downlink entry
   * - 0x0104 to 0x0110 + 0x40 s
     - DL_ENTRY0 to 3
     - RW
     - new downlink entry, word 0 holding bits 31:0
   * - 0x0114 + 0x40 s
     - UL_POS
     - RW
     - bits 1:0 way, bits 15:8 row of the uplink entry
   * - 0x0118, 0x011C + 0x40 s
     - UL_ENTRY0, 1
     - RW
     - new uplink entry
   * - 0x0120 + 0x40 s
     - COMMIT
     - WO
     - writing 1 to bit 0 commits the staged entries. A write with bit 0
       clear does nothing and gets OKAY, or SLVERR while commit_busy is set.
   * - 0x1000 + 0x1000 s
     - slice window
     - see below
     - slice s, 4 KB
   * - 0x5000
     - partition window
     - see below
     - encapsulation partition, 4 KB

irq is high while IRQ_STATUS AND IRQ_ENABLE is not zero.

.. list-table:: Window registers, at the window's base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - CAP
     - RO
     - slice: bits 1:0 SESSION_PIPES, bits 7:4 = 1; partition: bits 7:4 = 2
   * - 0x004
     - CMD
     - WO
     - bits 3:0 target, bit 4 write (1) or read (0), bits 25:16 index. Other
       bits are ignored.
   * - 0x008
     - STATUS
     - RO
     - bit 0 the last command had a bad target or index
   * - 0x020 to 0x03C
     - WDATA0 to 7
     - RW
     - 256 bits of write data, WDATA0 holding bits 31:0
   * - 0x040 to 0x05C
     - RDATA0 to 7
     - RO
     - data of the last read command

.. list-table:: Command targets
   :header-rows: 1

   * - Target
     - Where
     - Index
     - Width
   * - 0
     - slice downlink table
     - way in bits 9:8, row in bits 7:0
     - 128
   * - 1
     - slice uplink table
     - way in bits 9:8, row in bits 7:0
     - 64
   * - 2
     - slice context word 0
     - session
     - 128
   * - 3
     - slice context word 1
     - session
     - 128
   * - 4, 5
     - slice QoS filter 0, 1
     - rule set in bits 5:0
     - 256
   * - 0
     - partition endpoint table
     - endpoint
     - 128

RDATA words above the target's width read 0. A rule set index of 64 or more
is a bad index. The write response to CMD comes when the access is done, so a read command's
RDATA is valid once its write response has arrived. A command with another
target sets STATUS bit 0 and does nothing else. A command reaches its memory
within 32 clk cycles of reaching its partition, whatever the traffic and
whether or not hdr_out_ready is low. A context command goes through the
session pipe like a header, so it sees every header of the session that
issued before it and none after. A header uses a QoS filter or endpoint
entry whole: the new one if it entered after the CMD write's response, the
old one if it left before that write was sent, and either otherwise.

Transaction rules
^^^^^^^^^^^^^^^^^

- One AXI4-Lite transaction is served at a time. When a write and a read are
  both waiting, the write is served first, unless a write's response (its B
  handshake) has already been given while that read waited. The read is then
  served before the next write. A write waits from the cycle in which its
  AWVALID is high, and a read from the cycle in which its ARVALID is high,
  each until its address handshake.
- While either reset is asserted or a sweep runs, awready, wready and
  arready stay low. They stay low for 4 clk_axi cycles after the AXI reset is
  released. A transaction whose address is still offered when a reset
  asserts is taken after the reset and the sweep, as a new transaction.
- While a slice's commit_busy is set, a write to its staging registers or
  COMMIT, and a CMD write with bit 4 set and target 0 or 1 in its window, get
  SLVERR and have no effect. Reads and other writes proceed.
- A COMMIT write copies the staged entries of that slice into a commit token
  and sets commit_busy. Its write response comes after commit_busy is set.
  The token and commit_busy are in the core domain: an AXI reset clears
  neither. A COMMIT whose staged downlink entry is not valid (bit 127 clear)
  gets SLVERR and does nothing, so a commit of staging cleared by an AXI
  reset never writes way 0, row 0.
- A COMMIT outstanding when a core reset asserts gets OKAY or SLVERR, and
  nothing of it remains after the sweep.
- When the end marker leaves hdr_out, commit_busy clears, IRQ_STATUS bit s
  is set and irq rises (with IRQ_ENABLE bit s set), all within 6 clk cycles
  of the end marker's handshake. A core reset clears commit_busy without an
  interrupt. A commit that completes while the AXI reset is asserted sets no
  IRQ_STATUS bit, so after an AXI reset software reads commit_busy.

Commit outcomes
^^^^^^^^^^^^^^^

The token reads the downlink entry at the staged position as the old path,
and in one cycle writes the new downlink and uplink entries at their staged
positions. A header whose lookup read its row before that cycle uses the old
entry, and one that read after uses the new one. The end marker is built from
the old entry's remote TEID and endpoint and follows the session index of the
old entry. If the old entry is not valid, the commit still writes both
entries, and the end marker leaves with status 4 and win_bytes 0, which the
traffic manager discards. So does an end marker whose old endpoint entry is
not valid. Its other fields are those of a valid end marker, and its session
field is that of the old entry, valid or not.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - rst_n
     - 16 clk cycles
     - every header and token in flight, tags, credits, commit_busy, the
       epoch bit, the divider (clk_axi_out stops low within 4 clk cycles and
       stays stopped while rst_n lasts), and after it every table, context
       and endpoint entry by a 256-cycle sweep, and the window registers
       WDATA, RDATA and STATUS in the partitions
     - AXI registers and staging, IRQ_STATUS and IRQ_ENABLE
   * - axi_aresetn
     - 8 clk_axi cycles
     - AXI slave state, IRQ_STATUS, IRQ_ENABLE and staging; the epoch bit
       toggles
     - traffic, tokens already issued, commit_busy and every table

Both resets are asserted together at power-up. The AXI reset is seen
asynchronously, so an AXI reset that arrives while clk_axi is stopped still
lasts its minimum length once clk_axi runs. awready, wready, arready, bvalid
and rvalid are low from the moment the AXI reset asserts, without waiting
for a clk_axi edge. hdr_out_valid is low from the moment rst_n asserts,
without waiting for a clk edge, and so are hdr_in_ready, awready, wready and
arready, which stay low until the sweep that follows the core reset is done.
The core reset does not gate bvalid and rvalid, so a response already
offered stays valid. An AXI reset that overlaps a core reset leaves the
epoch clear, so it reads 0 after power-up.

A window request counts as sent two clk cycles after its handshake (for a
write, the later of the AW and W handshakes), and an AXI reset that asserts
within those two cycles drops it. A window transaction whose request was
sent before an AXI reset completes in its partition, and its response is
dropped because its epoch is old. A window transaction whose response has
not been offered by the first clk edge after a core reset asserts gets
SLVERR once clk_axi runs again, and the command may or may not have been
done.

Reset cases and their runs
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every reset case below is checked by a run of the top-level testbench, named
by its plusargs as in the testbench's run list, or by the four-state reset
simulation (make reset-sim). The reset run is ``+test=reset
+verilator+rand+reset+2 +verilator+seed+1``, which starts the design and
its memories from random values, powers up with both resets at the core
reset's minimum length and then takes the cases in turn with traffic and
register accesses going on. The testbench checks every output against its
model throughout. The reset simulation starts every flop and memory at X and
runs on the RTL, the synthesized netlist and the layout netlist of each level.
It checks that the control outputs stay known, that the AXI handshakes are
low while the AXI reset is asserted, and that hdr_in_ready rises after each
reset.

.. list-table::
   :header-rows: 1

   * - Case
     - rst_n
     - axi_aresetn
   * - alone, with no traffic
     - reset simulation of every level
     - reset simulation of gtpu_top, ``+test=crossing``
   * - alone, in mid-traffic
     - reset run (with a commit token waiting, and again with every tag
       taken and the output stopped)
     - reset run (traffic and table commands), ``+test=switch`` and
       ``+test=counterexamples`` (a commit token in flight)
   * - a header and a STATUS read offered in the first cycle after it ends
     - reset run
     - reset run
   * - alone, at its minimum length
     - reset run, ``+test=crossing``, reset simulation
     - reset run, ``+test=crossing``, reset simulation of gtpu_top
   * - both together, at the core reset's minimum length
     - reset run at power-up and in mid-traffic, reset simulation of
       gtpu_top at power-up and again later
     - as for rst_n
   * - the AXI reset wholly inside a core reset, with clk_axi stopped
     - reset run, reset simulation of gtpu_top
     - as for rst_n
   * - the AXI reset outlasting a core reset by less than its length
     - reset run
     - as for rst_n
   * - from a random start state
     - reset run, and the reset simulation from X
     - as for rst_n
   * - in each cycle of a transfer between the clocks
     - ``+test=crossing``, for a window command write and a window read
     - ``+test=crossing``, for a window command write, a window read and a
       COMMIT

The sign-off's gate simulation runs every testbench run on the synthesized
and final netlists from three random starts and from all ones. No run yet
asserts the core reset in each cycle of a COMMIT, or the AXI reset in the
cycle in which a commit done reaches IRQ_STATUS.

Partition ports
---------------

Every partition input goes to a register before any logic, and every output
comes straight from a register. Credits return one per cycle at most.

.. list-table:: gtpu_slice
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk, rst_n
     - in
     - 1, 1
     - core clock and the registered core reset, active low
   * - key_valid, key_data
     - in
     - 1, 160
     - dispatch bus beat
   * - key_credit
     - out
     - 1
     - one dispatch slot freed; the top starts with 8 credits
   * - res_valid, res_data
     - out
     - 1, 85
     - result
   * - res_credit
     - in
     - 1
     - one result slot freed; the slice starts with 8 credits
   * - cfg_req_valid, cfg_req_write, cfg_req_addr, cfg_req_wdata,
       cfg_req_epoch
     - in
     - 1, 1, 12, 32, 1
     - configuration request, one outstanding at a time, with cfg_req_valid
       high for one cycle per request
   * - cfg_rsp_valid, cfg_rsp_rdata, cfg_rsp_err, cfg_rsp_epoch
     - out
     - 1, 32, 1, 1
     - configuration response, echoing the request's epoch
   * - ready
     - out
     - 1
     - reset and sweep done
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

.. list-table:: gtpu_encap
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk, rst_n
     - in
     - 1, 1
     - core clock and registered core reset
   * - hin_valid, hin_tag, hin_data
     - in
     - 1, 6, 1088
     - header to park (window in bits 1023:0, metadata in 1087:1024)
   * - res0_valid to res3_valid, res0_data to res3_data
     - in
     - 1, 85 each
     - results of slices 0 to 3
   * - res0_credit to res3_credit
     - out
     - 1 each
     - result slot freed
   * - hout_valid, hout_data
     - out
     - 1, 1088
     - rewritten header to the output stage
   * - hout_credit
     - in
     - 1
     - output slot freed; the partition starts with 8 credits
   * - tag_valid, tag_id
     - out
     - 1, 6
     - tag freed as its header or end marker leaves on hout
   * - cfg_req_*, cfg_rsp_*
     -
     -
     - as for the slice
   * - ready
     - out
     - 1
     - reset and sweep done
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Dispatch beat
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Lookup beat (kind 0 downlink, 1 uplink)
     - Commit beat 0 (kind 2)
     - Commit beat 1 (kind 3)
   * - 159:158
     - kind
     - kind
     - kind
   * - 157:152
     - tag
     - tag
     - tag
   * - 31:0
     - key
     - new downlink entry bits 31:0
     - new uplink entry bits 31:0
   * - 47:32
     - inner length in bytes
     - entry bits 47:32
     - entry bits 47:32
   * - 79:48
     - source address
     - entry bits 79:48
     - entry bits 63:48; 65:64 way; 73:66 row
   * - 111:80
     - destination address
     - entry bits 111:80
     - 0
   * - 127:112
     - source port
     - entry bits 127:112
     - 0
   * - 143:128
     - destination port
     - 129:128 way; 137:130 row
     - 0
   * - 151:144
     - protocol
     - 0
     - 0

The two beats of a commit are sent in consecutive cycles with one tag.

Result
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - tag
   * - 8:6
     - status (0 forward, 1 miss, 2 red, 3 gated, 4 end marker)
   * - 10:9
     - color; on an end-marker result, 3 means the old downlink entry was not
       valid
   * - 16:11
     - QFI
   * - 26:17
     - session index
   * - 58:27
     - remote TEID (downlink and end marker)
   * - 68:59
     - endpoint index (downlink and end marker)
   * - 84:69
     - sequence number (downlink)

Results of one slice reach the partition in the order of the slice's pipes,
so results of one session keep their order.

Configuration request
^^^^^^^^^^^^^^^^^^^^^

cfg_req_addr is the byte offset in the 4 KB window, and both partitions
ignore its bits 1:0. The response has cfg_rsp_err set for an unmapped
offset. The top sends the next request to a partition only after the
previous response.
