Bench: the switch watchdog, exit-criteria figures and mutant survivors
======================================================================

Without a seed plusarg, ``+test=switch`` hit its watchdog. A scan of seeds 1
to 150 on the earlier bench found five that did (6, 29, 61, 109 and 149).
The fault was the bench's: its two-slice commit phase waited until 20
headers were in flight, and at 70% output ready with short gaps all 400
headers can drain without that ever happening. The bench now waits for a
number of further accepted headers instead, seeds itself with 1 unless
``+seed=`` is given, and prints the seed. ``+test=switch +seed=6`` stays as a
named run. Seeds 1 to 200 pass switch, and 1 to 30 pass reset, config and
counterexamples.

The exit criteria now have named runs with figures, and the sign-off's
gatesim check runs each of them on the final netlists as well (24 of 24
runs pass at every level):

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
   * - test=latency
     - latency_cycles 24, and 24 for every slice and direction (limit 27)
   * - test=workload
     - throughput_gpps 1.4706, hot slice at 0.75 of the traffic
   * - test=peak
     - 1.4706 with each slice in turn at its pipes' peak
   * - test=switch, test=counterexamples
     - marker_order_faults 0, half_switch_faults 0; 377 headers cross a
       commit in the race case

The end-marker check now also catches a marker that leaves before a
downlink header of its session admitted before the commit; it was seen to
fire on a reference model broken on purpose.

Mutants after the new tests (sign-off mutants group, bars 26 of 30 and 14 of
20): slice 29 of 30 and 19 of 20, partition 26 of 30 and 18 of 20, top 27 of
30 and 20 of 20. The survivors and what each changes:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no test kills it yet
   * - slice 28
     - lookup read-valid flop loses its reset
     - the sweep after reset hides the first cycle
   * - slice 95
     - uplink chip enable of one way held outside the commit token
     - the uplink command tests do not reach that way's beat bits
   * - partition 3, 98
     - merge queue 1's write of an arrival during a pop
     - seen 91 to 155 times a run with correct outputs, so the logic looks
       redundant where it is reachable
   * - partition 15
     - queue 3 holding 8 entries when a result arrives
     - 8 credits make the case unreachable
   * - partition 12
     - park 6's read enable held high
     - no observable effect found
   * - partition 21
     - merge's last-slice choice loses its reset
     - changes only the order between slices, which the interface leaves
       free
   * - partition 90
     - endpoint command hold stays high
     - timing only
   * - top 4
     - the key queue's TCP test forced true
     - the slice takes the ports as 0 again for a protocol other than TCP
       or UDP before the QoS match, and nothing else reads the beat's port
       bits, so no port of the engine shows it; the filter test's protocols
       7 and 1 with ports on both sides of every bound pass with the mutant
       in place
   * - top 24
     - park 12's write clock inverted
     - not found by any run
   * - top 26
     - axi_quiet inverted in the clock divider
     - in zero-delay simulation it only moves the core's status one
       clk_axi cycle earlier at the AXI side (a window command answered in
       16 cycles, not 18), which the specification leaves free; the held
       value that it breaks in hardware is a timing matter

Not covered: no run asserts the core reset in each cycle of a COMMIT,
because the interface gives no outcome for a COMMIT cut by a core reset
(noted in its reset table). Coverage was not rerun after these changes.
