Top: the header off the spine, and the first detailed route
=============================================================

The top's global routing had overflowed on 7.3% of the die (run T1). We
counted the nets that cross north-south lines through the placed top and
traced each back through its buffers to the register or partition pin that
drives it. At every cut from x = 100 to 530 um about 1,700 to 2,100 nets
crossed, and every one of them had all its pins within 45 um of the spine:

.. list-table::
   :header-rows: 1

   * - Cut (x, um)
     - Nets crossing
     - From the ingress (header and dispatch)
     - From the header station
     - Configuration
   * - 160
     - 1,976
     - 1,468
     - 140
     - 287
   * - 350
     - 1,700
     - \-
     - 1,090
     - 315
   * - 530
     - 1,873
     - \-
     - 1,095
     - 317

Timing repair had buffered the header where its Steiner tree crossed the
slices, and legalizing then moved each buffer to the nearest free row, which
was in the spine. The header, dispatch, result and configuration buses all
met there, against about 580 east-west tracks in the 12 um spine.

The header now has a planned route. Its input pins run upwards from bit 0 in
the order of the partition's header pins, and each bit gets a repeater beside
its input register and a second one level with its station register, so
that it falls through the ingress strip and crosses u_slice2 on its own M6
track. The station registers, with the inverters and buffers between them
and the partition, stand in the pins' order in a region of the centre
channel south of the spine, and each drives the partition through one more
repeater straight over u_slice3. The repeaters and the nets between them are
not touched by repair. The fall first ran through the ingress logic, which
then overflowed (trial b below), so the ingress strip grew from 40 to 64 um
and the fall has its east 24 um. Inverters that placement had left beside
the partition sent a bit out and back along the slice (801 um for one bit
of trial c), and they now move with their register and join its region.
M6 and M7 keep 10% of their tracks in global routing in place of 25%,
since over the partitions they reach no pins.

Global routing without repair, on the placed top:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tracks over capacity
     - Tightest gcell
     - Die above 100%
   * - T1, header repeated by timing repair
     - 206,354 (after the clock tree and repair)
     - 304%
     - 7.3%
   * - a, planned header, fall at the middle of a 40 um strip
     - 113,502
     - 191%, ingress
     - 10.5%
   * - b, pins in the partition's order, two repeaters a bit
     - 87,760
     - 172%, ingress
     - 6.5%
   * - c, 64 um ingress strip, fall in its east 24 um
     - 1,053
     - 133%, header station
     - 3.3%
   * - d, inverters beside their registers
     - 92
     - 122%
     - 1.4%

Trial d (placed WNS -50.2 ps) went on through the clock tree and global
routing, which ended with 241 tracks over capacity, and the router left
4,370 markers after 19 rounds in 6 minutes. 2,180 of them were the header
output pins, which touched the notch that the router counts as an
obstruction, and 4 more were south pins on M5 under the grid's straps,
which stopped extraction. The output pins now stand 100 nm back from the
notch, and the south pins are on M3.

Run T2 (commit ecff91b) is that layout from the floorplan, at 8 threads from
the clock tree on. The router left no marker after its rounds (5 minutes),
antenna checking found no violation, and extraction and the GDS merge ran
clean:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Failing
     - Hold SS / FF (ps)
   * - placed
     - -41.0
     - 1
     - \-
   * - clock tree
     - -75.5
     - 1,113
     - +27.7 / +8.5
   * - global route, before repair
     - -133.6
     - 1,229
     - -19.9 / -42.1
   * - global route, repaired
     - -68.0
     - 159
     - +25.5 / +1.4
   * - routed, extracted (flow)
     - -63.7
     - 88
     - +12.9 / +5.5

The worst setup paths on the routed top run from hdr_out_ready into the
output stage's head pointers and from the header inputs into their
registers. Those registers are clocked up to 77 ps before the mean arrival
that the port budgets count from, and hold buffers for the 0 ps minimum
input delay at FF lengthen the same paths at SS. 768 pins break the 320 ps
slew limit, most of them the partition's header pins at the end of a 290 um
wire from one BUFx6f repeater, and the repeaters at the foot of the fall
through the ingress strip (up to 457 ps). A trial with BUFx16f as the bus
repeater stopped in legalizing, 11,136 sites short, since the station region
in the 12 um centre channel can't hold 1,095 of them beside the registers.
A repeater between the two sizes, or the station region spread over more
of the channel, and the port registers' clock arrival are the next changes.

Whole sign-off of T2
--------------------

The command's whole run of the routed top (signoff 1.6d, excerpt in
``excerpts/gtpu_top_signoff.txt``) took 2 h 16 min at 12 cores. Routing, LVS,
clocks, crossings, placement, grid, macros, the constraint checks, gatesim,
mutants and coverage pass. The open items, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func, SS
     - -104.1 ps, 631 ends
     - the header's fall through the ingress strip, with up to 457 ps of slew
   * - hold, FF
     - -1.0 ps, 1 end
     - hdr_in_data[917] into its input register
   * - slew
     - 1,589 pins at SS, worst 654.5 ps
     - the header's last stage into the partition's M2 and M4 pins
   * - DRC
     - V6.S.1-2-3 24,966, M7.W.2 387, M6.W.2 306 on 922 windows
     - the top grid's via stacks and merged strap shapes
   * - power, IR drop
     - not run
     - the memory powers name memories inside the partitions
   * - rtl, equiv
     - 8 macro inputs, 3 registers undecided
     - the scan join into u_slice0 (make equiv proves the routed top)
