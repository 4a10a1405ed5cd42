# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F24](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from the main branch: the slice of run F21,
the encapsulation partition of run F15 and the top of run F24, built on
them. Every level is routed to GDS with no router marker.

- gtpu_slice: **SIGNOFF OPEN** in its whole sign-off run (F21): 27 checks
  pass, mutants 27 of 30 and 16 of 20 among them, and setup at SS misses by
  77.2 ps on 226 ends (listed); TT and FF meet, and hold meets. The die is
  54,627 um2 against the 54,700 um2 goal at 62.4% utilization.
- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run (F15, on the
  current RTL): 28 checks pass, at 62.5% utilization and a 29,002 um2 die
  against 29,400 um2.
- gtpu_top: **SIGNOFF OPEN** in its whole sign-off run (F24), on F21's slices
  and F15's partition: 25 checks pass, DRC, LVS, routing, clocks,
  hold and mutants among them, and the port registers' clock window at FF
  passes. Open: setup at SS (-35.4 ps on 65 ends, 63 on the header's two
  slice crossings and 2 at the header ports, +3.03 ps in the flow), slew on
  the crossings (1,775 pins, worst 633.6 ps), the slices' minimum period at
  SS (their own register miss, 80.07 ps), the static drop at the
  partitions' centre nodes and the levels check, since the slice's report
  is not a pass. The die (442,229 um2) is under the 445,000 um2 goal.

Each session pipe refreshes its idle sessions in cycles in which it leaves
their bank pair idle, so the meter's 32-bit elapsed time does not wrap and a
pipe keeps one header every two cycles while its headers leave a pair two
adjacent idle cycles. A review of this refresh (design review, rows R-25 to
R-28) found orders of headers that leave none, where a forced refresh costs
slots and up to 8 cycles of latency. These stay open, because such a pipe
reads or writes the pair's banks in every cycle, so no refresh can reach
them without state outside the banks that the slice's die goal has no room
for. Window commands can delay a refresh but never skip it. The
header's two slice crossings need a repeater inside every slice, which is
an architecture change that is not made (run record of the header crossings
and wide wires). Each miss is listed with its figure in the pending list.
The RTL is frozen at the commit named in the specification, section RTL
freeze.

Release 1.0 is commit ea2313d. It records the release runs
(`signoff run --release`) on the databases of that time: the slice of run
F1 (60% utilization, SIGNOFF FAIL on its die goal), F2 (PASS) and the top of
run F7 (FAIL on the open items). No release run was made since.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to output | at most 27 cycles | 24 cycles on every slice and direction, also on the final netlists; a refresh adds none unless it is forced, and a forced one can add 8 (design review, R-26) | bench test=latency, sign-off bench and gatesim of F21 |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706, each slice in turn; 200,000 headers in 200,000 cycles on one slice with no stalled cycle | bench test=peak, `make bench-idle` test=sustain |
| Path switch order | end marker first, no half switch | 0 order faults, 0 half-switch faults | bench test=switch, test=counterexamples |
| Setup at SS, sign-off | 0 ps | slice -77.2 (226 ends; -80.07 in the flow), +31.6 at TT; partition +14.3; top -35.4 (65 ends: 63 on the header's two slice crossings, 2 at the header ports; +3.03 in the flow) | runs F21, F15, F24 |
| Hold at FF, sign-off | 0 ps | slice +4.2, partition +7.9, top +8.9 (functional and shift) | runs F21, F15, F24 |
| Slice size | about 60,000 cells | 60,666 routed, SESSION_PIPES 2 | run F21 |
| Partition size | about 45,000 cells | 48,754 routed | run F15 |
| Partition utilization | 62% | slice 62.4%, partition 62.5% | runs F21, F15, `make layout-targets` |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 54,627, partition 29,002, top 442,229 | runs F21, F15, F24 |
| SLVT share | at most 25% of cells | slice 20.0%, partition 2.2%, top 19.8%, engine 17.6% | `make layout-targets` on F21, F15, F24 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.82%, partition 0.83%; top not measured with the partitions' current: the sign-off reads 28.9% of VDD and 33.2% of VSS at the partitions' centres, where it draws each copy's current from one node (listed with a reason that starts with tool:); 1.52% and 0.83% on run F13 with the partitions at no power | runs F21, F15, F24 |
| Power at SS | | slice 174.2 mW, partition 227.4 mW, top 960.6 mW for the engine in its sign-off, each copy at its own run's power (memories at their Liberty powers, an estimate) | runs F21, F15, F24 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass on the slice and the partition; DRC passes on the top (912 of 4,559 windows; 393,260 markers in 15 stock-block rules not judged), and LVS passes | runs F21, F15, F24 |
| Mutants | 26 of 30 and 14 of 20 | slice 27/30 and 16/20 (F21, run again with the credit test's aging case; 24/30 before it); partition 26/30 (25/30 by the engine's bench alone) and 18/20; top 27/30 and 18/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves the slice on F21 and the top on F24 (the partition's netlist of F15 is unchanged and was proved before); rtl and equiv of the sign-off pass at every level | runs F21, F15, F24 |
| Flat timing, extracted, SS and FF | met | misses SS functional setup by 80.07 ps on 710 ends: 704 inside the slices (the slice's own miss), and 6 at the top's ports, hdr_out_ready into the output gate's enable (-13.17 ps) and hdr_in_data into five input registers (-4.0 to -0.6 ps), which the top's own flow meets but flat timing counts from the engine's mean clock; hold met at both corners in both modes (+4.88 ps at FF); SS shift met; every partition interface met | run F24, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -10.7 to +11.8 ps | run F24, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,262 to 10,558 flops | run F24, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of the slice and the top (the partition's netlist is unchanged) | `make reset-sim` on F21, F24 |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 5 of 22 hops: both header hops (274 and 287 um against 180 um on M6) and three M2 hops by 1 to 5 um (result station into res0_, configuration bridge to the east station, east to centre station, 146 to 150 um against 145 um); lengths, stations, exact partition origins and pins on tracks pass | run F24, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases (F21, F15, F24), `make handoff-check` passes (manifest of commit 03d336d on a clean tree) | run F24 |

Run names refer to the runs table in `runs/`, and commits to this
repository's history. The bench figures come from the sign-off command's
bench and gatesim checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, memory, clock and reset wrappers), `slice/`, `encap/`, `top/` |
| `tb/` | self-checking testbench, memory models, scan shift and reset simulations |
| `model/` | Python reference model, software procedures, vector generator |
| `tests/` | reference model tests (`tests/model/`) and bench inputs (`tests/cases/`) |
| `formal/` | Murphi models of the path switch and the context pipe |
| `constraints/` | SDC of each level by mode, and the top's bus plan |
| `flow/` | layout scripts, one a stage, their make rules and the project's own checks |
| `tools/` | the synthesis script, the tool commands and versions, with a README of its own |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command, written by `designs/make_designs.py` |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | table of runs, run records, pictures, report excerpts and `signoff.csv` |

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/` names with their
versions and steps. Verilator, OpenROAD (checks and pictures), KLayout,
Python 3 with pytest, and Rumur (`make model` only) are also used.

## Use

    make test          # reference model tests, RTL lint, the bench at every level, and the bench-idle runs
    make bench-idle    # the bench's idle, refresh and sustained peak cases, which steer the slices from outside
    make mutants       # mutants at every level
    make coverage      # coverage at every level
    make place         # every level to a placed database, with the floorplan checks
    make route         # every level through routing and its ECO, held to the pending list
    make early         # early sign-off of every placed level
    make equiv         # the last netlist of every level against its RTL
    make scan-sim      # scan shift through every chain
    make reset-sim     # four-state reset simulation
    make flat-timing   # timing of the whole hierarchy at SS and FF, both modes
    make layout-targets  # utilization, SLVT share, skew, insertion delay, layers
    make signoff       # every level to GDS, the sign-off command and the checks above
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of every level, with a manifest
    make handoff-check # every hand-off view against the database it came from
    make model         # Murphi models (outside CI)

`make test` is the test command that CI runs. CI (`.ci/run`) also runs the
mutants, coverage, the layout of every level through routing with the
floorplan and route checks, early sign-off, equivalence and the scan shift
simulation.

## Open items

The pending list in `signoff/` holds each miss with its figure. Those of
the sign-off command are listed under `LEVEL:CHECK`, and those of the
project's own checks (flat timing, layout targets, bus plan) under keys
without a colon. The main open items are:

- The slice's setup: -77.2 ps at SS on 226 ends in its sign-off (F21),
  -80.07 ps in its flow, on the pipes' issue logic into the context banks'
  addresses, the lookup's read data and its issue into the downlink ways.
  The refresh's window command rule changed the netlist, and at 62% within
  the die goal only synthesis draw 15 of the eight that fit routes, with
  every layout crowding the street where the downlink and uplink columns
  meet (run record of the refresh's window command rule). F17's placement
  had ended at -25.1 ps (run F19). Keeping the queue head's op and session
  in a register of their own and registering the refresh's fill select a
  cycle ahead raised the placed slack from -17.7 ps to between -11.8 and
  +19.1 ps, but none of nine draws routed clean within the die goal, and
  wider streets through the western columns overflowed global routing
  (trials k1 to k15, run record of the top's strap beside a slice), so
  those changes are not in the RTL. The top's sign-off reads the slice's
  own register miss as a minimum period at the slices' clock pins.
- The header's two slice crossings (274 and 287 um between repeaters on
  run F24), which no minimum-width stage can span at the slew limit.
  They give 63 of the top's 65 setup ends (-35.4 ps, against -69.2 ps on
  run F20 and -59.1 ps on F16) and all of its 1,775 slew pins in the
  sign-off (worst 633.6 ps), and the bus plan check's header misses. The
  crossings move with any change of the top's placement: a grid that
  moved the spine's straps by 0.2 um took them to -76.25 ps on 314 ends
  (run F23). A wider wire is not credited by the sign-off's extraction,
  which lumps a straight run into one resistor with its capacitance at the
  far end (specification, section Repeater spacing). The fix is a repeater
  inside every slice, an architecture change that is not made. Scripts that
  stepped the fall at the M3 spacing and aimed the top's clocks by corner
  took the crossings to -40.9 ps on 51 ends on F19's views (trial t4), but
  on F21's views they put the output port registers 73 to 82 ps after the
  mean and were taken back (commit 013c5f5).
- Three M2 hops of the bus plan, 1 to 5 um over the 145 um repeater spacing,
  because the stations' regions reach 20 um past the crossings (run F24).
- Flat timing: the slice's own miss inside the slices, and 6 ends at the
  top's ports (hdr_out_ready into the output gate's enable, -13.17 ps),
  which flat timing times from the engine's mean clock (run F24).
- The top's static drop with the partitions' current. The sign-off gives
  each copy its own run's power but draws it from one node at the copy's
  centre, where the top has no metal, and the router's analyzer does the
  same, so neither reads the grid as it is (28.9% of VDD and 33.2% of VSS
  at those nodes in the sign-off of run F24, as on F22). The pending row starts with "tool:", and
  no check of the project's own that spreads a copy's current over its
  supply pins stands in for it yet.

Weaknesses known from the work:

- Mutants that still survive the sign-off's bench are slice 1, 12 and 25
  (F21's sign-off run again with the credit test's aging case),
  partition 3, 12, 15, 21, 90 and 98 (F15), and top 4, 24 and 26 (F24).
  Slice 1 and 25 change the refresh only for a header of the session in a
  given stage at the probe, and 12 only after 2^22 cycles of waiting, which
  the sign-off's bench cannot steer; the steered refresh cases of `make
  bench-idle` were not run on these mutants. The partition reaches 26 of 30
  only with its own bench of the partition alone, which catches 28; by the
  engine's bench alone, which is what a release counts, it is 25 of 30. The
  run record on the bench names what each older survivor changes. For top
  4 and 26 the specification gives no outcome at the ports that differs.
  The slice zeroes the ports of a packet that is neither TCP nor UDP again,
  and an inverted quiet indication only moves a status bit by one AXI cycle
  in simulation.
- The port budgets count from a register at the mean clock arrival, which
  the flow and the sign-off pick with their own timers. On the slice the
  sign-off's reference launched about 8 ps later than the flow's, so the
  flow keeps input ports 10 ps above zero.
- The slice's further ECO passes add about 15 minutes to its flow, and CI
  with them.
- The bus plan check measures a stage as the distance between its pins,
  not its routed length.
- The ECO counts every clock branch's delay buffers at the delay of one
  sampled buffer.
- No run asserts the core reset in each cycle of a COMMIT, whose outcome
  the interface gives (OKAY or SLVERR, and nothing of the commit after the
  sweep).
- The slice's cell count and area move with the synthesizer's draw, and at
  62% within the die goal few draws route clean: of the eight that fit the
  die goal on the current RTL only draw 15 did, and the synthesis script
  fixes it. Any change of the slice's netlist or
  placement is a new draw of its routing: taking 100 supply vias out
  before placement instead of after routing left global routing two edges
  short.
- The slice's later clocks put its port registers up to 26.9 ps from its
  mean at SS (sign-off's clock check allows 34 ps), and sign-off reads the
  slice's two longest nets into u_ul_way0 21 ps slower than the flow, which
  was not traced.
- A forced refresh holds no header while a window command waits.
- A refresh that writes needs two adjacent idle cycles of its bank pair,
  which some orders of headers never leave (R-25); the forced refresh then
  costs up to four slots and 8 cycles of a header's latency (R-26). A
  window write of word 0 can set a last that the refresh never mends (R-28).
- The refresh's forced case (a pipe whose headers all go to one bank pair
  for 2^22 to 2^23 cycles) is covered by steered bench cases only, not by a
  run of that length.
- The idle run, the sustained case and the refresh cases drive slice 0
  with two session pipes only. The idle run starts its registers at 0: started from unknown values
  in the four-state simulator, the bench's AXI4-Lite handshakes stay unknown
  after the resets, on the RTL of 12ad5e3 as now (not investigated; the
  four-state reset simulation of every level passes).
- No scan chain has a lockup element, and chains 3 and 4 step between
  clk_axi and clk flops (design review, row R-24).
