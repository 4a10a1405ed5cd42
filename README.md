# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F12](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from commit eb0c592 and later: the slice of run F11,
the encapsulation partition of run F2 (its final DEF, netlist and SPEF
unchanged since commit 7904986) and the top of run F12. Every level is
routed to GDS with no router marker.

- gtpu_slice: **SIGNOFF PASS** in its whole sign-off run (F11), at 62.0%
  utilization and a 54,458 um2 die against the 54,700 um2 goal.
- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run and in its release
  run (F2), at 62.6% utilization and a 29,017 um2 die against 29,400 um2.
- gtpu_top: SIGNOFF FAIL in its whole run (F12). 24 checks pass, among
  them rtl, equiv, the bench and gatesim, DRC, LVS, the grid, routing,
  power, crossings and hold in every mode and corner, and its die
  (441,090 um2) meets the 445,000 um2 goal. It misses setup at SS by
  47.2 ps on the header's slice crossings, the slew limit at 1,357 pins,
  all on those crossings, and the static drop (2.51% of VDD and 3.19% of
  VSS against 2.0%) at clock branch repeaters in the centre channel. Its
  goals check failed only because the die goal's pending row was removed
  from the list 30 s after the run had read it; its die item passed.

Release 1.0 is commit ea2313d. It records the release runs
(`signoff run --release`) on the databases of that time: the slice of run
F1 (60% utilization, SIGNOFF FAIL on its die goal), F2 (PASS) and the top of
run F7 (FAIL on the open items). Main has since taken the slice to 62%
(run F11) and rebuilt the top on it (run F12), and no release run was made
on these databases yet.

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
| Setup at SS, sign-off | 0 ps | slice +2.7, partition +17.0, top -47.2 (148 ends, 146 on the header's slice crossings; -10.3 in the flow) | runs F11, F2, F12 |
| Hold at FF, sign-off | 0 ps | slice +4.3, partition +9.3, top +9.0 | runs F11, F2, F12 |
| Slice size | about 60,000 cells | 59,211 routed, SESSION_PIPES 2 | run F11 |
| Partition size | about 45,000 cells | 48,640 routed | run F2 |
| Partition utilization | 62% | slice 62.0%, partition 62.6% | runs F11, F2, `make layout-targets` |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 54,458, partition 29,017, top 441,090 | runs F11, F2, F12 |
| SLVT share | at most 25% of cells | slice 13.5%, partition 2.5%, top 19.8%, engine 13.5% | `make layout-targets` on F11, F2, F12 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.73% (VDD) and 0.70% (VSS), partition 0.83%; top 2.51% (VDD) and 3.19% (VSS), over its 2.0% (the top counts the partitions at no power) | runs F11, F2, F12 |
| Power at SS | | slice 173.6 mW, partition 227.5 mW, top 37.2 mW of its own cells; engine about 960 mW with four slices (estimate: memories at their Liberty powers) | runs F11, F2, F12 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass at every level | runs F11, F2, F12 |
| Mutants | 26 of 30 and 14 of 20 | slice 29/30 and 19/20, partition 26/30 and 18/20, top 27/30 and 20/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves all three levels (the slice and the top again on F11 and F12); rtl and equiv of the sign-off pass at every level | runs F11, F2, F12 |
| Flat timing, extracted, SS and FF | met | misses SS functional setup by 9.0 ps on 2 paths from hdr_out_ready into the output stage; FF hold +10.1 ps in both modes; SS shift met; every partition interface met | run F12, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -12.5 to +19.3 ps (input registers over); partitions' registers within 16.2 ps of the top's mean (u_encap at FF, over 15) | run F12, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,226 to 10,522 flops | run F12, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of every level | `make reset-sim` |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 3 of 22 hops: both header hops (282 and 287 um against 180 um on M6) and configuration station to station (148 um against 145 um on M2); lengths, stations, exact partition origins and pins on tracks pass | run F12, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases (F11, F2, F12), `make handoff-check` passes (manifest of commit a8d98c8) | run F12 |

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

    make test          # reference model tests, RTL lint, and the bench at every level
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

- The header's two slice crossings (282 and 287 um between repeaters on
  run F12), which no minimum-width stage can span at the slew limit. They
  give most of the top's setup miss and its slew pins in the sign-off, and
  the bus plan check's header misses. A wider wire is not credited by the
  sign-off's extraction, and 2W2S would not fit the M6 tracks over a slice
  anyway (specification, section Repeater spacing). The fix is a repeater
  inside every slice, an architecture change that is not made.
- On run F12, two paths of the top's own from hdr_out_ready into the output
  stage miss setup by up to 10.3 ps in the flow and 9.0 ps in flat timing,
  after the ECO's hold repair padded them. One more removal of hold
  buffers at the failing ends on a fresh extraction, then a repair, took
  the flow to -0.4 ps (trial t2, not in the flow).
- The port registers' clock window at FF (+19.3 ps against +13 ps) and
  u_encap's registers at FF (+16.2 ps against 15 ps) on run F12, where the
  partitions' branches start far from their pins since the top's tree came
  out shorter. Run F7 met both.
- The top's static drop on run F12 (2.51% of VDD, 3.19% of VSS, against
  2.0%), at the clock branch repeaters that now stand in the centre channel:
  since the top's tree came out shorter, the branches of u_slice0,
  u_slice2, u_encap and the ingress gate start near the root at the
  channel's south end and run up it (run F7: 1.75% and 1.72%).
- The configuration stations' hop, 3 um over the M2 repeater spacing.

Weaknesses known from the work:

- Mutants that still survive are slice 28 and 95, partition 3, 12, 15, 21,
  90 and 98, and top 4, 24 and 26. The run record on the bench names what
  each changes. For top 4 and 26 the specification gives no outcome at the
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
- No run asserts the core reset in each cycle of a COMMIT, for which the
  interface gives no outcome.
- No scan chain has a lockup element, and chains 3 and 4 step between
  clk_axi and clk flops (design review, row R-24).
- The top's drop counts the partitions at no power, because their
  configuration entries give no GDS, so their current through the top's
  straps is not judged (run record of the top's drop).
