Partitions routed and signed off whole
======================================

Runs R1 and R2 took the slice and the encapsulation partition from placement
through clock tree, routing, fill and GDS, wrote their views for the top, and
ran the sign-off command whole on each, one after the other. Both verdicts
are FAIL. Excerpts of the reports are in ``excerpts/``, and the routed
layouts in ``pictures/``.

At 62% utilization global routing of the slice overflowed in the QoS
channel, which had to carry 1,410 nets through a 20 um mouth of 841 tracks,
and then in the context channels. A logic band under the north edge, so that
each channel drains at both ends, channels sized from their pin counts, and
2 um gaps between stacked memories did not bring 60 to 62% through, so the
slice core is sized at 58%. The partition was rebuilt wide as planned (213 x
134 um), which its park beside the endpoint banks leaves at 56%. Memory
placement had put pin edges rather than pin centres on the M4 tracks, so no
memory pin could be reached until that was fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - gtpu_slice
     - gtpu_encap
   * - setup at SS, flow after the tree
     - +0.3 ps
     - +6.9 ps
   * - setup at SS, sign-off
     - -265 ps (refill product in pipe 1)
     - -98 ps (hin_data to the park write data)
   * - hold, sign-off, worst corner
     - -34 ps at FF (two scan inputs in the pipe)
     - +7 ps at FF
   * - clock latency and skew, sign-off
     - 279 ps, 122 ps
     - 178 ps, 35 ps
   * - static drop on VDD against 1.0%
     - 1.09%
     - 1.03% (2.6% before the park got its own M5 straps)
   * - router markers, DRC, LVS
     - 1 M4 short, DRC and LVS pass
     - 0, DRC and LVS pass
   * - equivalence and RTL comparison
     - pass
     - pass

The slice's refill product stage lost 265 ps between the tree and
extraction, to detours through the routed context channels. It moved between
+21 and -41 ps at placement with small floorplan changes, so an added
pipeline stage in the RTL is the robust fix. The partition's header input
registers stand by the park while the header pins span the west edge. The
denser M5 grid that cured its drop took tracks from those wires. Both
gate-simulation failures came from causes fixed since in the RTL and the
bench (the epoch after power-up, and a bench model that dropped an allowed
meter state). No whole run was made after those fixes. The failures stand
in the pending list.
