# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F7](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from commit 4e5203a and later: the slice of
run F1 and the encapsulation partition of run F2, unchanged since commit
7904986, and the top of run F7 (commit 68d1f00). A rebuild in a fresh
folder at 4e5203a gives the same DEF, netlist and SPEF at every level.
Every level is routed to GDS with no router marker.

Release 1.0 is commit ea2313d. It records the release runs
(`signoff run --release`) on these databases: F1 and F2 (runs table, rows
F1 and F2) and F7 (row F7 release).
The encapsulation partition passes the release bars. The slice and the top
fail them on the items that the pending list in `signoff/` holds, since a
release run fails every open item. Release 1.0 replaces the earlier
candidate 5b8abb8, whose top was run F6.

- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run and in its release
  run, at 62.6% utilization and a 29,017 um2 die against the 29,400 um2
  goal.
- gtpu_slice: SIGNOFF OPEN in its whole run, FAIL in its release run. Every
  check passes but its die area goal (56,456 um2 against 54,700), because
  the slice stays at 60.0% utilization. The 62% layouts missed setup by
  132 ps with a narrower core (trial A6) and by 9.9 ps with the height
  taken from the north band (trial A10, whose 54,602 um2 die meets the
  goal).
- gtpu_top: SIGNOFF OPEN in its whole run (F7), FAIL in its release run.
  In the release run 26 of the 29 checks that apply pass, among them rtl,
  equiv, the bench and gatesim, DRC, LVS, the grid, power, the static drop,
  crossings and hold in every mode and corner. It misses setup at SS by 62.7 ps on the header's slice
  crossings, the slew limit at 1,728 pins (1,669 of them on those
  crossings) and its die area goal (456,772 um2 against 445,000). The
  project's own flat timing and layout targets pass on it.

Run F7 gives the ingress clock gate, behind which the header's input
registers are placed, a clock branch of its own. Every clock branch is
aimed early, and the ECO counts each branch's delay buffers again on the
extracted clock (run record of the ingress gate's branch). That met flat
timing (SS setup from -22.3 to +1.9 ps) and the port registers' clock
window at FF (from +18.3 to +11.1 ps), and took the sign-off's setup miss
from 103.8 to 62.7 ps.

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
| Setup at SS, sign-off | 0 ps | slice +2.1, partition +17.0, top -62.7 (253 ends on the header's slice crossings; +8.7 in the flow) | runs F1, F2, F7 |
| Hold at FF, sign-off | 0 ps | slice +8.8, partition +9.3, top +9.0 | runs F1, F2, F7 |
| Slice size | about 60,000 cells | 59,637 routed, SESSION_PIPES 2 | run F1 |
| Partition size | about 45,000 cells | 48,640 routed | run F2 |
| Partition utilization | 62% | slice 60.0%, partition 62.6% | runs F1, F2 |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 56,456, partition 29,017, top 456,772 | runs F1, F2, F7 |
| SLVT share | at most 25% of cells | slice 13.4%, partition 2.5%, top 20.2%, engine 13.5% | `make layout-targets` on F1, F2, F7 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.75%, partition 0.83%; top 1.75% (VDD) and 1.72% (VSS), so at most 2.58% in all (the top counts the partitions at no power) | runs F1, F2, F7 |
| Power at SS | | slice 174.0 mW, partition 227.5 mW, top 36.4 mW of its own cells; engine about 960 mW with four slices (estimate: memories at their Liberty powers) | runs F1, F2, F7 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass at every level (the top's grid rules at zero) | runs F1, F2, F7 |
| Mutants | 26 of 30 and 14 of 20 | slice 29/30 and 19/20, partition 26/30 and 18/20, top 27/30 and 20/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves all three levels; rtl and equiv of the sign-off pass at every level | runs F1, F2, F7 |
| Flat timing, extracted, SS and FF | met | met: SS func setup +1.9 ps; FF hold +10.0 ps (func) and +9.4 ps (shift); SS shift met; every partition interface met | run F7, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -8.3 to +11.1 ps; partitions' registers within 9.1 ps of the top's mean | run F7, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,226 to 10,522 flops | run F7, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of every level | `make reset-sim` |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 4 of 22 hops: both header hops (296 and 288 um against 180 um on M6), result station into res0_ (147 um) and configuration station to station (158 um, both against 145 um on M2); lengths, stations, exact partition origins and pins on tracks pass | run F7, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases, `make handoff-check` passes (manifest of commit d7fef5f, made again after release 1.0 from the same databases) | run F7 |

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
the sign-off command are listed under `LEVEL:CHECK`, and those of the project's
own checks (slice utilization, bus plan) under keys without a colon. The
main open items are:

- The header's two slice crossings (296 and 288 um between repeaters),
  which no minimum-width stage can span at the slew limit. They give the
  top's setup miss (-62.7 ps at SS), 1,669 of its 1,728 slew pins and the
  bus plan check's header misses. A wider wire is not credited by the
  sign-off's extraction, and 2W2S would not fit the M6 tracks over a slice
  anyway (specification, section Repeater spacing). The fix is a repeater
  inside every slice, an architecture change that is not made.
- 59 pins of the scan enable's buffer tree in the east arm, over the slew
  limit by up to 69 ps in the sign-off. The flow's own extraction reads
  them within it.
- Two hops of the result and configuration buses, 2 and 13 um over the M2
  repeater spacing in the bus plan check.
- The slice's 62% outline, and with it both die area goals. Trial A10
  meets the slice's goal but ends 9.9 ps short of setup on the
  configuration request registers, and a slice of its height would also
  bring the top under its goal (run record Slice at 62%: taking the area
  out of the height).

Weaknesses known from the work:

- Mutants that still survive are slice 28 and 95, partition 3, 12, 15, 21,
  90 and 98, and top 4, 24 and 26. The run record on the bench names what
  each changes. For top 4 and 26 the specification gives no outcome at the
  ports that differs. The slice zeroes the ports of a packet that is
  neither TCP nor UDP again, and an inverted quiet indication only moves a
  status bit by one AXI cycle in simulation.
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
