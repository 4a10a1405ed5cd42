Header crossings: what the sign-off's extraction gives a wide wire
==================================================================

The header's two slice crossings are the top's remaining slew and setup
misses (1,386 pins over 320 ps at SS on run F6, worst 637.8 ps at
u_encap/hin_data[306]). The specification then proposed the double-width,
double-spacing rule (2W2S) on M6, whose 305 um stage rests on half the
minimum-width resistance (section Repeater spacing). Design review row R-12
asked whether the sign-off's
extraction gives a wide wire that lower resistance at all, since its rules
file holds one width a layer. We tried it before spending more routing
runs on the rule.

Trial
-----

Two BUFx6f drivers, each with a BUFx4f load 279.5 um away, were placed on
an empty ASAP7 block. One net got a non-default rule of twice the width and
spacing on M4 to M7, and both were routed by the router. Where the router
tapered the whole run to the default width (TAPER in the DEF), the DEF was
edited so that the run takes the rule, and in a second pair both runs were
moved to M6 the same way. Each DEF was then extracted as the
sign-off does it: OpenROAD's extract_parasitics with the kit's
rcx_patterns.rules, and the sign-off's via resistances set on the cut
layers.

.. list-table:: Resistance of the 279.5 um run in the SPEF
   :header-rows: 1

   * - Layer
     - Minimum width
     - Twice the width
   * - M4 (24 nm, 48 nm)
     - 5,041.7 ohm
     - 5,042.1 ohm
   * - M6 (32 nm, 64 nm)
     - 3,320.8 ohm
     - 3,321.1 ohm

The extraction reads the width for capacitance but takes the resistance
per micron from the rules' one width entry (11.9 ohm/um on M6, as the
extraction of run T2 measured on the routed top), whatever the wire's width.
A 2W2S crossing would therefore be timed with the minimum-width resistance
and more ground capacitance, which puts its far pin above the 637.8 ps of
F6's minimum-width stage, as R-12 feared.

What it decides
---------------

No wire rule can bring a slice crossing under the slew limit in the
sign-off: minimum width allows 180 um (section Repeater spacing of the
specification), the crossings are 243.7 um of slice plus the fall or the
pin access, and a wider wire is not credited. Wider spacing is credited,
but at two tracks a wire it takes as many M6 tracks as 2W2S (2,190, which
do not fit over a row of slices with the supply straps and the other
buses), and by the specification's coupling figures it cuts the
capacitance to about 0.6 times, which would still leave the worst stage
near 380 ps (an estimate, not routed). The header's slice crossings can only meet the
limit with a repeater inside each slice, which needs a feedthrough band
through the slice's memory columns on M2 and M4 (the slice routes on M1 to
M5, and its memories block M1 to M4 over their whole height), or with a
floorplan in which the header does not cross a slice. Both are
architecture changes, not made here. The rows gtpu_top:electrical and
gtpu_top:slack:setup/func/SS stay in the pending list with this cause.

The trial's block and scripts were made for the trial and are not kept in
the repository. The sign-off's own extraction was not changed or rerun
with other settings.
