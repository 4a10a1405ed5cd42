Placement of the three levels
=============================

Runs P1 to P7 of the table took every level from synthesis to a placed
database on its designed floorplan, at SS with ideal clocks, scan flops,
5% derates and 20 ps of uncertainty.

Slice
-----

The first slice netlist missed by 67 ps in the refill product stage of the
session pipe (``meter3[33]`` to ``committed_sum4[13]``, six levels of full
adders fed by 16 x 32 partial products). Synthesis had charged the ports an
estimated clock tree and no margin for wires. With the clock latency held at
0, so that port budgets count from the mean clock arrival, and 5% more late
derate in synthesis than in layout, the same RTL placed at +14 ps and, after
repair aimed at 15 ps of slack, at +8.2 ps (P1). The worst paths were then
``cfg_rsp_rdata[23]`` at the output port and the refill add and clamp stage.

At 62% utilization global routing later overflowed in the channels of the
context banks in every column arrangement tried, so the slice core is now
sized at 58% (P6, +1.4 ps). The partition's park beside its endpoint banks
sets a core 213 um wide, which leaves it at 56% (P7). Both are below the
specification's 62% and stand in the pending list.

Top
---

P3 placed the top on abstracts written from the placed partitions. Its worst
path, at -132.6 ps, ran from ``u_ingress.in_meta_q`` to
``extract_beat_q``, because synthesis had flattened the ingress and its
logic spread out of its region into the spine. Keeping the names of the
top's units (P4) brought that path inside the budget and showed two long
hops:

.. list-table::
   :header-rows: 1

   * - Path
     - P4
     - Cause
     - Fix
   * - ``u_header_station.tag_valid_q`` to ``u_tag_pool.count_q``
     - -112.1
     - 400 um hop into counter logic
     - freed tags registered at the ingress
   * - ``u_header_station.header_data_q`` to ``u_encap`` (hin)
     - -98.0
     - 600 um hop against the partition's 460 ps input budget
     - second header station where the bus turns into the east channel

Neither stage adds latency, because the header waits in the park for its
result (the bench still measures 24 cycles). In P5 both paths are met and
the worst paths are the output stage's 8-to-1 selection of 1,088 bits
(``head_q`` to ``out_data_q``, -130 ps) and the scan input of u_slice0
from the top's last chain flop, timed at 680 ps in func mode. P5 misses the
5% target (-34 ps) at the top, which stays open.

Bus plan
--------

The bus plan check passed on the top placed before the east header station
(P3's layout, longest hops: header 534 um and 601 um against limits of 593 um
and 725 um, result station to partition 301 um). It was not run again on P5.
