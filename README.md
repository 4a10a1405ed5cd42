# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F13](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from commit 9f92097 and later: the slice of run F11,
the encapsulation partition of run F2 (its final DEF, netlist and SPEF
unchanged since commit 7904986) and the top of run F13. Every level is
routed to GDS with no router marker.

- gtpu_slice: **SIGNOFF PASS** in its whole sign-off run (F11) and in its
  release run on the same database, at 62.0% utilization and a 54,458 um2
  die against the 54,700 um2 goal.
- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run and in its release
  run (F2), at 62.6% utilization and a 29,017 um2 die against 29,400 um2.
- gtpu_top: not signed off. The whole sign-off of run F13 was killed for
  lack of memory before it ended, so it has no verdict (run record of the
  top's supply at 62%). Of its checks rtl, equiv, the bench and gatesim,
  coverage, mutants, crossings, the grid, parasitics, corners, power and
  macros pass, and runs of their own pass LVS and the static drop (1.52% of
  VDD, 0.83% of VSS, against 2.0%). Hold passes in every mode and corner.
  It misses setup at SS by 63.0 ps, on 197 of its 218 ends over the
  header's slice crossings, and the slew limit at 1,665 pins, all on those
  crossings. DRC, routing, exceptions, constraints, clocks, the SDC and the
  goals have no verdict on F13; its die (441,087 um2) is under the
  445,000 um2 goal.

Release 1.0 is commit ea2313d. It records the release runs
(`signoff run --release`) on the databases of that time: the slice of run
F1 (60% utilization, SIGNOFF FAIL on its die goal), F2 (PASS) and the top of
run F7 (FAIL on the open items). Main has since taken the slice to 62%
(run F11, whose release run passes) and rebuilt the top on it (runs F12
and F13), and no release run of the top was made on these databases.

The slice reached 62% with its area taken out of the north band, and with
further passes after the routed ECO: setup repairs that go on until setup
keeps the ECO's 10 ps margin, an even-out of the routed clock tree with
useful skew where that is needed, a repair of the scan enable's tree, and
the removal of hold padding from input port paths short of the margin.
Mission mode holds scan_en at 0, and the flow's timer then gives the whole
enable tree no slew, so no repair after placement had seen it (run record
Slice at 62%: further ECO passes). The top's clock tree now waits where the
new, shorter tree could not reach a partition's clock pin in time, and
every partition branch starts early and ends on delay buffers.

Run F13 rebuilt every level on a new machine and fixed the top's drop at
its cause: a 12 um channel holds at most one M9 strap, and the centre
channel had reached its other rail over a 94 nm sliver and thin rails.
Each channel now has M7 straps of both rails, M5 and M8 are twice as
dense and the mesh moved 5 um east (run record of the top's supply at
62%). The top's ECO also reads the SDC again after its branch changes, so
that its repair and the final stage count from the same reference.

The header's two slice crossings remain. No minimum-width stage spans a
slice at the slew limit, and the sign-off's extraction gives a wider wire
the minimum-width resistance (run record of the header crossings and wide
wires). Only a repeater inside every slice would split them, and that is
an architecture change that is not made. Each miss is listed with its
figure in the pending list. The RTL is frozen at the commit named in the
specification, section RTL freeze.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to output | at most 27 cycles | 24 cycles on every slice and direction, also on the final netlists | bench test=latency |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706, each slice in turn | bench test=peak |
| Path switch order | end marker first, no half switch | 0 order faults, 0 half-switch faults | bench test=switch, test=counterexamples |
| Setup at SS, sign-off | 0 ps | slice +2.7, partition +17.0, top -63.0 (218 ends: 197 on the header's slice crossings, 21 header input ports at -2.4; +6.7 in the flow) | runs F11, F2, F13 |
| Hold at FF, sign-off | 0 ps | slice +4.3, partition +9.3, top +6.3 | runs F11, F2, F13 |
| Slice size | about 60,000 cells | 59,211 routed, SESSION_PIPES 2 | run F11 |
| Partition size | about 45,000 cells | 48,640 routed | run F2 |
| Partition utilization | 62% | slice 62.0%, partition 62.6% | runs F11, F2, `make layout-targets` |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 54,458, partition 29,017, top 441,087 | runs F11, F2, F13 |
| SLVT share | at most 25% of cells | slice 13.5%, partition 2.5%, top 22.6%, engine 14.1% | `make layout-targets` on F11, F2, F13 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.73% (VDD) and 0.70% (VSS), partition 0.83%; top 1.52% (VDD) and 0.83% (VSS) (the top counts the partitions at no power) | runs F11, F2, F13 |
| Power at SS | | slice 173.6 mW, partition 227.5 mW, top 37.5 mW of its own cells; engine about 960 mW with four slices (estimate: memories at their Liberty powers) | runs F11, F2, F13 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass on the slice and the partition; LVS passes on the top, whose DRC has no verdict on F13 (its whole run was killed with 271 of 903 windows done; F12's passed) | runs F11, F2, F13 |
| Mutants | 26 of 30 and 14 of 20 | slice 29/30 and 19/20, partition 26/30 and 18/20, top 27/30 and 20/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves all three levels on F11, F2 and F13; rtl and equiv of the sign-off pass at every level | runs F11, F2, F13 |
| Flat timing, extracted, SS and FF | met | misses SS functional setup by 5.4 ps on 243 header input paths into the input registers; FF hold +9.8 ps (func) and +10.0 ps (shift); SS shift met; every partition interface met | run F13, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -9.4 to +14.4 ps (input and output registers over by up to 1.4 ps); partitions' registers within 9.6 ps of the top's mean | run F13, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,226 to 10,522 flops | run F13, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of every level | `make reset-sim` |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 3 of 22 hops: both header hops (274 and 288 um against 180 um on M6) and configuration station to station (149 um against 145 um on M2); lengths, stations, exact partition origins and pins on tracks pass | run F13, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases (F11, F2, F13), `make handoff-check` passes (manifest of commit 9f92097) | run F13 |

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

    make test          # reference model tests, RTL lint, the bench at every level, and the idle run
    make bench-idle    # the bench's idle and refresh cases, which set the slices' time base from outside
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

- The header's two slice crossings (274 and 288 um between repeaters on
  run F13), which no minimum-width stage can span at the slew limit. They
  give most of the top's setup miss (-63.0 ps) and all of its 1,665 slew
  pins in the sign-off, and the bus plan check's header misses. A wider
  wire is not credited by the sign-off's extraction (specification, section
  Repeater spacing). The fix is a repeater inside every slice, an
  architecture change that is not made.
- On run F13 the header's input registers, behind the ingress clock gate's
  605 um branch, are clocked up to 21.5 ps before the top's mean at SS, and
  their input paths carry up to seven hold buffers. The sign-off reads 21 of
  those paths 2.4 ps short, flat timing 243 of them 5.4 ps short, while the
  flow's final stage reads them at +6.7 ps. The same registers and some
  output registers stand up to 14.4 ps after the mean at FF, 1.4 ps over the
  port window. The first build of the same flow (trial t6) met both, so
  the figures move with the tree that each placement gives.
- The configuration stations' hop, 4 um over the M2 repeater spacing even
  with a repeater halfway, because the stations' regions reach 20 um past
  the crossings.
Weaknesses known from the work:

- Mutants that still survive are slice 29, 30 and 95, partition 3, 12, 15,
  21, 90 and 98, and top 4, 24 and 26 (runs F14, F15 and F13). Slice 29
  lets the refresh issue into a pipe that is not empty; the idle run's
  refresh cases catch it (`make bench-idle`), which the sign-off's bench
  cannot hold, since they set the slice's refresh timer from outside. The
  partition reaches 26 of 30 only with its own bench of the partition
  alone, which catches 28; by the engine's bench alone, which is what a
  release counts, it is 25 of 30. The run record on the bench names what
  each older survivor changes. For top 4 and 26 the specification gives no outcome at the
  ports that differs. The slice zeroes the ports of a packet that is
  neither TCP nor UDP again, and an inverted quiet indication only moves a
  status bit by one AXI cycle in simulation.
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
- The slice's cell count moves by up to 2,300 cells with the synthesizer's
  draw at the same area, and at 62% the slice routes clean only with the
  lighter draws; the synthesis script fixes the slice's draw (run record of
  the fault pass, section The slice's refresh at 62%).
- A window write of a session's word 1 that issues within seven cycles
  after that session's refresh writes back the word 0 from before the
  refresh, so the session waits for the next pass. The bound on the last
  update time's lag assumes this does not repeat at every pass.
- The idle run and the refresh cases drive slice 0 with two session pipes
  only. The idle run starts its registers at 0: started from unknown values
  in the four-state simulator, the bench's AXI4-Lite handshakes stay unknown
  after the resets, on the RTL of 12ad5e3 as now (not investigated; the
  four-state reset simulation of every level passes).
- No scan chain has a lockup element, and chains 3 and 4 step between
  clk_axi and clk flops (design review, row R-24).
- The top's drop counts the partitions at no power, because their
  configuration entries give no GDS, so their current through the top's
  straps is not judged (run record of the top's drop).
