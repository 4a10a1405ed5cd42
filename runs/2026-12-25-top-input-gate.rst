Top: the ingress clock gate's branch and the clock trim at the ECO
==================================================================

Run F6 left three of the top's own targets open on the clock: flat timing
missed by 22.3 ps at SS on the header's fall into its station, the header
input registers came 18.3 ps after the top's mean at FF against the +13 ps
of the port window, and the sign-off's worst setup path started at one of
those registers 89 ps after the station captured (run record of the top's
drop, sign-off of F6).

Cause
-----

The input registers stand behind the ingress clock gate
(u_ingress.u_input_gate.u_gate), which takes the port's ready on its enable.
The tree builder hangs a gate on a leaf as if it were a register, so the
gate's own subtree (108 ps at SS, three buffer levels over 1,094 registers)
came on top of a full-depth leaf:

::

  F6, sign-off SS, launch clock of u_ingress.in_data_q[549]
  clkbuf_leaf_3_clk/Y           0.5101   (fanout 1: the gate alone)
  u_input_gate.u_gate/GCLK      0.5375
  clkbuf_leaf_17_u_ingress.../Y 0.6324
  in_data_q[549]/CLK            0.6340   station's capture 0.5447

A late input register needs hold padding at FF on every header input
(eight hold buffers on the worst bit, 250 ps at SS), which also left the
input side at -4.3 ps in the sign-off.

Fix
---

The gate's clock pin now leaves the leaf after the tree is built and gets a
branch of its own like a partition's clock pin: the latest tree buffer that
is early enough for the mean less the gate's subtree, repeaters on the way,
and delay buffers at the pin. The partitions' branches and the gate's came
out 4 to 43 ps off their tree-stage estimates once routed, in either
direction, depending on the layers that the router gave the trunks. Every
branch is therefore aimed early at the tree stage (12 ps at SS, 8 ps at
FF) and ends on delay buffers, and the ECO counts those buffers again on
the extracted clock: each pin gets the number that brings its registers
nearest the top's mean at the worse corner. The header's bus repeaters
become BUFx6f LVT once placement is done, the repeater that the
specification's spacing is derived for.

Trials
------

Each trial ran from F6's placement or clock tree to the final database, at
four threads, and was judged with the project's own flat timing and layout
targets on the final SPEF. Flat timing is the worst of SS functional setup
and the worse FF hold of both modes. Port registers are their window at FF
(limit -12 to +13 ps); partitions the worst of the five at either corner
(limit 15 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow SS setup (ps)
     - Flat timing SS setup, FF hold (ps)
     - Port registers at FF (ps)
     - Worst partition (ps)
   * - F6
     - none
     - -22.3
     - -22.3, +1.4
     - -7.8 to +18.3
     - +14.7
   * - g1
     - gate branch, aimed at the mean
     - +11.2
     - +2.6, +0.6
     - -8.1 to +10.1
     - +16.4 (u_slice3, SS)
   * - g2
     - g1, branches aimed 12 ps (SS) and 8 ps (FF) early
     - -13.2
     - -13.2, +8.0
     - -7.0 to +9.3
     - -12.6
   * - g3
     - g2, bus repeaters placed as LVT
     - -8.4
     - -8.4, +6.5
     - -11.7 to +14.7
     - +30.8 (u_slice3, SS)
   * - g4
     - g1, branches aimed 4 ps and 3 ps early
     - -36.3
     - -36.3, +9.0
     - -6.4 to +8.8
     - +11.3
   * - g5
     - g2, bus repeaters LVT after placement
     - +7.9
     - +0.04, +9.2
     - -8.2 to +10.7
     - -16.7 (u_slice0, SS)
   * - g6
     - g4, the header's fall stepped at 150 um
     - +1.0
     - -3.3, +10.1
     - -9.6 to +19.4
     - +42.7 (u_slice2, SS)
   * - g7
     - g6, bus repeaters LVT after placement
     - -5.6
     - -7.5, +10.1
     - -10.3 to +16.9
     - +42.5
   * - g8
     - g7, delay buffers counted again at the ECO
     - -5.6
     - -4.0, +3.2
     - -10.3 to +16.9
     - -4.7
   * - g9
     - g5 with branches aimed 4 ps and 3 ps early, ECO count
     - +7.2
     - -3.4, +6.0
     - -8.4 to +21.1
     - +9.9
   * - g10
     - g9 with branches and the gate aimed 12 ps and 8 ps early
     - +8.7
     - +1.9, +9.4
     - -8.3 to +11.1
     - +9.1
   * - g11
     - g10 with the fall stepped at 150 um
     - +3.1
     - -3.7, +2.6
     - -7.8 to +14.2
     - +9.6

g3 shows how far the tree builder follows small changes: with the bus
repeaters placed as LVT, it built a tree three levels shallower whose
partition branches started at the first levels and ran up to 475 um, and
their registers split by corner (+29 ps at SS, +6 ps at FF). Swapping the
repeaters after placement (g5) kept F6's tree. The branches' drift after
routing (g1 +4 to +16 ps, g6 and g7 up to +35 ps, when the fall's extra
1,085 repeaters moved the clock trunks to other layers) is what the count
at the ECO takes out; with every branch aimed early there are delay
buffers to remove where a branch comes out late (g10), which g9's gate
lacked. The fall stepped at the M3 spacing (review row R-13) cut the fall's
worst stage, but each time it moved the top's clock enough to break a
window, and the crossing that follows it misses the slew limit anyway, so
it was not kept. The sign-off's slack and electrical groups on g1 read
-68.0 ps at SS on 271 ends (F6 -103.8 ps on 368) and 1,319 pins over the
slew limit at SS.

Run F7
------

g10's configuration is commit 68d1f00. Built by make, it gives the same
final DEF, netlist and SPEF as g10. The partitions, rebuilt on the same
commit with the layout scripts that one file now serves for every level,
came out byte for byte as runs F1 and F2. The project's own checks on F7:

.. list-table::
   :header-rows: 1

   * - Check
     - F6
     - F7
   * - flat timing, SS functional setup
     - -22.3 ps (388 ends)
     - +1.9 ps
   * - flat timing, FF hold, functional and shift
     - +1.4, +2.3 ps
     - +10.0, +9.4 ps
   * - port registers from the mean at FF
     - -7.8 to +18.3 ps (FAIL)
     - -8.3 to +11.1 ps
   * - partitions' registers from the top's mean
     - up to +14.7 ps
     - up to +9.1 ps
   * - SLVT share, top and engine
     - 19.6%, 13.3%
     - 20.2%, 13.5%
   * - scan shift, reset simulation, route check, equivalence
     - pass
     - pass
   * - bus plan
     - pass
     - pass when run; fails on 4 of 22 hops once the check held every
       stage to the derived spacing (commit 4e5203a)

The whole sign-off of F7 (``signoff run --record``, in the excerpt of the
top's sign-off) gives SIGNOFF OPEN: 25 checks pass, and
slack, electrical and the die goal stay open, each under its pending row.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - F6
     - F7
   * - setup, functional, SS / TT / FF (ps)
     - -103.8 (368 ends) / +47.1 / +129.6
     - -62.7 (253 ends) / +85.5 / +141.6
   * - hold, functional, SS / TT / FF (ps)
     - +38.2 / +26.7 / +12.4
     - +36.7 / +22.2 / +9.0
   * - shift, setup at SS / hold at FF
     - +7.49 ns / +12.3 ps
     - +7.47 ns / +9.0 ps
   * - slew over the limit at SS
     - 1,386 pins, worst 637.8 ps
     - 1,728 pins, worst 629.1 ps
   * - static drop, VDD / VSS
     - 1.78% / 1.60%
     - 1.75% / 1.72%
   * - power of the top's own cells
     - 36.2 mW
     - 36.4 mW
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0

The worst setup path now runs from the header station over u_slice3 into
u_encap/hin_data[773] (202 ends), and the fall into the station follows
at -31.1 ps (47 ends). 1,669 of the slew pins lie on the header's slice
crossings, as before, and 59 on the scan enable's buffer tree in the east
arm (up to 389 ps), which the flow's extraction read within the limit after
the ECO, so its repair left them. Both stay in the pending list with their
cause (run record of the header crossings and wide wires).

