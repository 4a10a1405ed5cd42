Slice at 62%: further ECO passes, the scan enable's slew, and the top on it
==========================================================================

Trial A10 (run record Slice at 62%: taking the area out of the height) met
the slice's die goal with a 7.4 um north band, but ended 9.9 ps short of
setup after the ECO and two more repairs of the routed database. This
record closes that gap, lands the 62% outline, and rebuilds the top on it.
Runs F8 to F11 are the slice as ``make`` builds it at successive commits,
and F12 is the top on F11.

Clock tree repair on the routed slice (trial A18)
-------------------------------------------------

All six ends that A10 missed were configuration request registers, whose
clock arrived about 30 ps before the slice's mean while their 460 ps input
budget counts from the mean. The routed tree had 66.9 ps of skew against
its 30 ps bound. On A10's database after the third repair we evened out
the routed clock tree with up to 20 ps of useful skew, judged by the worst
slack (the router's own command for a standing tree), and then repaired
setup once more:

.. list-table:: A10's routed database, flow timing at SS (setup) and FF (hold)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Ends
     - Hold SS (ps)
     - Hold FF (ps)
     - Tree skew (ps)
   * - ECO
     - -16.49
     - 16
     - +5.0
     - +2.1
     - 66.9
   * - second repair
     - -10.93
     - 8
     - +5.1
     - +2.1
     -
   * - third repair
     - -9.85
     - 6
     - +5.1
     - +2.1
     - 66.9
   * - clock tree evened out
     - -6.15
     - 13
     - -6.7
     - -4.0
     - 49.3
   * - fourth repair
     - +1.77
     - 0
     - +8.5
     - +3.3
     -

The tree's repair moves the mean, so the output ports that count from it
(res_data, cfg_rsp_rdata) became the worst ends, and hold missed at 8 ends,
which the fourth repair padded. The flow now runs these steps as passes
after the ECO stage (``flow/eco_pass.tcl``), each a stage with its own
database, and a level that needs no pass takes its input unchanged. Run F8
is A10's settings through ``make``: it reproduced every figure of the
table.

The scan enable's slew
----------------------

The sign-off of F8 passed slack (36 of 36 items) and failed electrical on
12 pins, all on the scan enable's tree::

    fail slew/func/SS: 12 pins over; worst rebuffer64/A 0.3585 ns (at most 0.32)
    fail slew/shift/SS: 12 pins over; worst rebuffer64/A 0.3585 ns (at most 0.32)

rebuffer780, an INVx2 from placement's design repair, drives 21 scan
enable pins and a branch 50 um away. Mission mode holds scan_en at 0, and
the flow's timer then gives the whole tree no slew at all (0.0 ps at
rebuffer780/Y), so no repair after placement ever saw it. With the enable
freed, the flow reads 338.2 ps there and 378.2 ps at rebuffer64/A, and
OpenROAD reads 319.2 ps and 358.5 ps on the sign-off's own SPEF. The same
blindness explains the 59 scan enable pins of the top's east arm that
sign-off found on run F7 and the flow did not.

A pass (``scan``) therefore frees the enable, keeps its paths untimed, and
repairs where a pin of the enable's tree is over the ECO's 270 ps
transition limit. The top's ECO ends with the same repair. The
encapsulation partition's tree has no such pin, so its database goes
through every pass unchanged: its final DEF, netlist and SPEF are
byte-identical to run F2's, checked after each change of the passes.

The last tenth of a point (trial A19, run F9)
---------------------------------------------

F8 measured 61.9% utilization in the layout targets (32,579 um2 of a
52,600 um2 core), 0.1 points under the specification's 62%. The 62.2% that
A10's record gave was the detailed placer's own figure. Trial A19 sets the
netlist at 60.15% of the core and takes two more rows out of the north
band (6.86 um), which keeps the core's width:

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Die (um2)
     - ECO setup at SS (flow)
     - Utilization
   * - F8 (A10's settings)
     - 239.33 x 219.78
     - 54,602
     - -16.49, +1.77 after the passes
     - 61.9%
   * - A19, F9
     - 239.27 x 219.24
     - 54,458
     - +6.05
     - 62.0%

Run F9 is A19 through ``make``. Its scan pass repaired design rules alone
(setup and hold margins at zero) and took setup from +6.05 to +1.15 ps in
the flow. Sign-off then failed slack alone::

    fail setup/func/SS: -0.006947 ns (at least 0), cfg_req_addr[6] to u_config.req_addr[6]$_DFFE_PP_/D; 75 of 29806 endpoints miss, by 0.1279 ns in all

All 75 ends are input port paths. The port budgets count from a register
at the mean clock arrival (the sign-off's helper that the SDC sources),
and the two timers pick different registers: on cfg_req_addr[6] the flow
launches at 281.4 ps and sign-off at 289.2 ps, while the capture clock
(247.0 and 246.2 ps) and the data path (147.1 and 146.7 ps) agree. Input
ports therefore need about 8 ps of setup in the flow. The setup passes now
run until setup keeps the ECO's 10 ps margin, and the scan pass repairs
with the ECO's margins. Run F10 reached +6.6 ps in the flow, and sign-off
missed by 0.8 ps on two ends (key_data[149] into u_input.in_beat[149]).

That path carried three hold buffers and kept 16.8 ps of hold at FF in the
flow, because an input's budget lets data change from the mean arrival on
(minimum input delay 0). Sign-off reads these ports' hold 3 to 4 ps better
than the flow (key_data[0] at +9.6 ps against +5.9 ps on F10), and flat
timing reads them against the top's own arrival. A last stage
(``flow/eco_ports.tcl``) takes hold buffers out of the input port paths
that keep less than 10 ps of setup, largest first and down to no hold
slack in the flow, as the top's ECO already does on its failing ends. On
F11 it took 24 buffers out of 24 such paths: setup +8.39 ps and hold at FF
+0.35 ps in the flow.

.. list-table:: The slice by run
   :header-rows: 1

   * - Run
     - Flow setup SS
     - Flow hold FF
     - Sign-off
   * - F8
     - +1.77
     - +3.3
     - slack passed; electrical failed (12 scan enable pins)
   * - F9
     - +1.15
     - +6.5
     - slack failed (-6.9 ps, 75 input ends), electrical passed
   * - F10
     - +6.59
     - +4.8
     - slack failed (-0.8 ps, 2 input ends)
   * - F11
     - +8.39
     - +0.35
     - SIGNOFF PASS: setup +2.7 ps (SS), hold +4.3 ps (FF)

The top on the new slice
------------------------

The top's synthesis reads the slice's timing view, so a new slice gives a
new top netlist, and its clock tree came out different each time.

- On F8's views the ingress clock gate's branch started at a tree buffer
  666 um away (clkbuf_4_1_0_clk, 205.7 ps) with seven repeaters, because no
  nearer buffer was early enough for the gate's aim. Design repair's
  resizing of the tree then left its registers 39.4 ps late at SS, and the
  routed ECO found them 60.3 ps late at FF with no delay buffer that the
  trims could take away. Every header input was padded for hold by 12
  buffers, and the flow ended at -75.4 ps on 1,092 ends. With the gate's
  branch started 40 ps early (trial t1, same placement) it started 203 um
  away, the ECO found the gate's registers +0.1 ps (SS) and +2.4 ps (FF)
  from the mean, and the flow ended at +10.5 ps of setup and +10.2 ps of
  hold at FF.
- On F9's views the tree came out with 16 levels instead of 19 and a mean
  of 465 ps, and no tree buffer within 400 um, or 700 um, could reach
  u_slice0's clock pin by the mean less the slice's insertion (202.6 ps).
  Delay buffers now go in front of the tree's root, one at a time, until
  every branch can start in time (one was enough there, and three once
  every branch started early as below). u_encap's branch (391 um, four repeaters) then came out
  43 ps late after design repair: legalization moves repeaters that fall
  on a partition off it, which left one stage of 259 um. Every branch now
  starts 40 ps early and ends on delay buffers that the trims and the ECO
  take away where it comes out late. With these changes the top on F9's
  views ended the ECO at +2.4 ps of setup and +11.0 ps of hold at FF.

Sign-off of F11
---------------

``signoff run signoff/gtpu_slice.toml --record -j 8`` on F11 (commit
4c2ab87) gives SIGNOFF PASS with 28 checks passed (excerpt in
``excerpts/gtpu_slice_signoff.txt``)::

    setup/func/SS   0.00274 ns, cfg_req_addr[8] to u_config.req_addr[8]$_DFFE_PP_/D
    hold/func/FF    0.004278 ns, key_data[149] to u_input.in_beat[149]$_DFF_P_/D
    drop/VDD        0.73079 % (at most 1)
    drop/VSS        0.69651 % (at most 1)
    slew/func/SS    0 pins over; worst rebuffer9615/A 0.2192 ns (at most 0.32)
    SIGNOFF PASS gtpu_slice: 28 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - F1 (60%)
     - F11 (62%)
   * - Die (um2), goal 54,700
     - 56,456
     - 54,458
   * - Utilization (layout targets)
     - 60.0%
     - 62.0%
   * - Setup SS, sign-off (ps)
     - +2.1
     - +2.7
   * - Hold FF, sign-off (ps)
     - +8.8
     - +4.3
   * - Drop VDD, VSS
     - 0.75%, 0.72%
     - 0.73%, 0.70%
   * - SLVT share
     - 13.4%
     - 13.5%
   * - Power at SS (mW)
     - 174.0
     - 173.6

The DRC deck's 38,451 markers are in the rule classes of a stock block, as
on F1, and the check passes. The project's own checks pass on F11: layout
targets (62.0%, SLVT 13.5%), the route check (0 router markers), the
floorplan check, scan shift through the eight chains, the four-state
reset simulation and equivalence (eqcheck, EQUIVALENT).

The top of run F12
------------------

F12 is the top that ``make`` builds on F11's views at eb0c592: one delay
buffer in front of the tree's root, every branch started 40 ps early, and
the ECO's scan enable repair. Its outline is 958.7 um by 460.1 um
(441,087 um2 against the 445,000 um2 goal). The flow's final stage reads
setup at SS at -10.3 ps on 3 ends and hold at FF at +10.1 ps. The three
ends are hdr_out_ready into the output stage (head_q[6][0] and its clock
gate), and flat timing reads the same paths at -9.0 ps. The ECO's own
closing report had read +0.5 ps.

That gap has one cause. The port budgets count from a reference register
at the mean clock arrival, and the SDC picks it when it is read, at the
start of the ECO. The ECO then changes the partitions' and the ingress
gate's branch delay buffers, which moves the mean, and its repair works
against the old reference. The final stage reads the SDC anew. Trials
from F12's fill database, each through the final stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the top's ECO
     - ECO report, setup SS
     - Final stage, setup SS
   * - F12
     - none
     - +0.53
     - -10.34 (3 ends)
   * - t2
     - on F12's ECO database, hold buffers out again at the failing ends,
       then a repair
     - \-
     - -0.42 (1 end)
   * - t3
     - the same inside the ECO, before the scan enable's repair
     - +0.52
     - -7.87 (8 ends)
   * - t4
     - the scan enable's repair without hold repair
     - +1.61
     - -11.52 (3 ends)
   * - t5
     - the SDC read again after the branch changes, before the repair
     - +0.25
     - +0.25, hold at FF +10.06

t5 removes the gap, but it came after F12's sign-off had started, and a
second sign-off of the top did not fit in the session, so the flow keeps
F12's ECO and t5 is the next step. F12's own checks: flat timing misses
as above; the layout targets fail on the port registers' window at FF
(-12.5 to +19.3 ps against -12 to +13 ps) and on u_encap's registers
(+16.2 ps at FF against 15 ps), since its branch now starts 372 um away
near the root and ends 10 ps later at FF than at SS; the bus plan check
fails on 3 of 22 hops (the two header hops and the configuration hop by
3 um); the route check, scan shift (chains of 10,226 to 10,522 flops),
the four-state reset simulation and equivalence (EQUIVALENT) pass.

F12's whole sign-off (``--record``) ends SIGNOFF FAIL with 24 checks
passing, among them rtl, equiv, the bench, gatesim, LVS, the grid, routing
and power. It failed ir and goals, and leaves slack and electrical open:

.. list-table:: Run F12, gtpu_top, sign-off figures
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - -47.2 (148 ends)
     - +88.7
     - +138.8
   * - hold, func (ps)
     - +31.3
     - +20.8
     - +9.0
   * - slew over 320 ps (pins)
     - 1,357
     - 1,306
     - 1,253

Of the 148 setup ends, 101 are the header station's paths into u_encap's
hin_ pins (worst -41.6 ps) and 45 the header input registers' paths into
the station (worst -47.2 ps), both over a slice crossing; one is the
configuration drain (-3.3 ps) and one hdr_out_ready (-0.0 ps). Every slew
pin is on the header (733 at hin_ pins, 574 at the station, 50 at
repeaters), worst 617.6 ps. Shift mode meets setup by 7.52 ns and hold at
FF by 9.0 ps. DRC passes (284,936 markers in the stock block's rules, not
judged) and the die item passes at 441,090 um2. Power is 37.2 mW for the
top's own cells. The static drop fails at 2.51% of VDD and 3.19% of VSS
against 2.0%, worst at gate_clock31356 (309.4, 128.3 um) in the centre
channel: the branches of u_slice0, u_slice2, u_encap and the ingress gate
now start near the root at the channel's south end and run up it, so their
repeaters stand together there (run F7: 1.75% and 1.72%). The goals check
failed only on the die goal's pending row, which was removed from the list
after the run had read it. The run's own report did not survive the
machine it ran on, so no excerpt of it is kept in ``excerpts/``; the
figures above were read from it when it ended.

What was not run
----------------

A18, A19 and t1 to t5 were judged by the flow's own extraction and
timing. F8's sign-off was stopped after its electrical result, and F10's
was overtaken by the next build of the slice, so neither was read beyond
slack and electrical. The tops on F8's and F9's views were not signed off. The trial
folders and their scripts are not kept in the repository.
