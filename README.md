# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F16](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from commit 3f574e4 and later: the slice of
run F14, the encapsulation partition of run F15 and the top of run F16.
Every level is routed to GDS with no router marker.

- gtpu_slice: **SIGNOFF OPEN** in its whole sign-off run (F14): 27 checks
  pass and setup at SS misses by 24.3 ps on 80 ends, at 62.1% utilization
  and a 54,530 um2 die against the 54,700 um2 goal. Run F11, before the
  session pipes refreshed idle sessions, passed.
- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run (F15), at 62.5%
  utilization and a 29,002 um2 die against 29,400 um2.
- gtpu_top: **SIGNOFF FAIL** in its whole sign-off run (F16): 25 checks
  pass, DRC and LVS among them. Setup at SS misses by 59.1 ps on 108 ends,
  all but one on the header's slice crossings, and the slew limit at
  1,767 pins on the same crossings (both listed). The slices' clock pins
  read a minimum period 31.8 ps over the clock, which is the slice's own
  miss. The static drop reads 28.9% of VDD and 32.7% of VSS at the
  partitions' centres, where the analysis draws each copy's whole current
  from one node; the drop of the grid with the partitions' current is not
  measured. The rows of those two failures were added to the pending list
  after the run, which took 1 h 50 min. Hold passes in every mode and
  corner, and the die (441,583 um2) is under the 445,000 um2 goal.

Release 1.0 is commit ea2313d. It records the release runs
(`signoff run --release`) on the databases of that time: the slice of run
F1 (60% utilization, SIGNOFF FAIL on its die goal), F2 (PASS) and the top of
run F7 (FAIL on the open items). No release run was made on F14, F15 or
F16.

This pass mended four faults that bench tests showed, each with its test
(run record of the fault pass): hdr_in_ready and the AXI4-Lite readies
close as rst_n asserts, the partition's window ignores address bits 1:0, a
read that has waited while a write was answered goes before the next
write, and each session pipe refreshes idle sessions so that the meter's
32-bit elapsed time never wraps. The refresh issues only into an empty
pipe and writes back only where the last update lies 2^31 time units or
more back. Its logic sits beside the slice's context banks, where the
slice's routing is tightest at 62%; of the synthesis draws laid out, one
routed clean, and it ends 24.3 ps short of setup. The AXI4-Lite and irq
budgets count from clk_axi_out at its pin, the top's static drop gives each
hardened copy its own run's power, and the top's electrical pending row
covers only slew.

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
| Latency, input to output | at most 27 cycles | 25 cycles at most (24 on every slice and direction but slice 3 uplink), also on the final netlists | bench test=latency |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706, each slice in turn | bench test=peak |
| Path switch order | end marker first, no half switch | 0 order faults, 0 half-switch faults | bench test=switch, test=counterexamples |
| Setup at SS, sign-off | 0 ps | slice -24.3 (80 ends, the window's response path; -31.8 in the flow), partition +14.3, top -59.1 (108 ends: about 105 on the header's slice crossings, one header input path at -3.5; -4.7 in the flow) | runs F14, F15, F16 |
| Hold at FF, sign-off | 0 ps | slice +2.3, partition +7.9, top +5.9 (shift) and +7.2 (functional) | runs F14, F15, F16 |
| Slice size | about 60,000 cells | 59,922 routed, SESSION_PIPES 2 | run F14 |
| Partition size | about 45,000 cells | 48,754 routed | run F15 |
| Partition utilization | 62% | slice 62.1%, partition 62.5% | runs F14, F15, `make layout-targets` |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 54,530, partition 29,002, top 441,583 | runs F14, F15, F16 |
| SLVT share | at most 25% of cells | slice 17.8%, partition 2.2%, top 17.6%, engine 15.8% | `make layout-targets` on F14, F15, F16 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.74%, partition 0.83%; top not measured with the partitions' current: the sign-off reads 28.9% of VDD and 32.7% of VSS at the partitions' centres, where it draws each copy's current from one node (run record of the fault pass); 1.52% and 0.83% on run F13 with the partitions at no power | runs F14, F15, F16 |
| Power at SS | | slice 174.2 mW, partition 227.5 mW, top 37.6 mW of its own cells; engine 961.8 mW in the top's sign-off, each copy at its own run's power (memories at their Liberty powers, an estimate) | runs F14, F15, F16 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass on the slice and the partition; DRC (903 windows, 397,239 markers in 17 stock-block rules) and LVS pass on the top | runs F14, F15, F16 |
| Mutants | 26 of 30 and 14 of 20 | slice 28/30 and 19/20, partition 26/30 (25/30 by the engine's bench alone) and 18/20, top 27/30 and 19/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves all three levels on F14, F15 and F16; rtl and equiv of the sign-off pass at every level | runs F14, F15, F16 |
| Flat timing, extracted, SS and FF | met | misses SS functional setup by 31.8 ps on 113 ends, all inside the slices (the slice's own miss); FF hold +10.05 ps in both modes; SS shift met; every partition interface and port path met | run F16, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -8.6 to +9.6 ps; partitions' registers within 10.8 ps of the top's mean | run F16, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,258 to 10,554 flops | run F16, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of every level | `make reset-sim` |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 3 of 22 hops: both header hops (273 and 287 um against 180 um on M6) and configuration station to station (147 um against 145 um on M2); lengths, stations, exact partition origins and pins on tracks pass | run F16, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases (F14, F15, F16), `make handoff-check` passes (manifest of commit 5149443 on a clean tree) | run F16 |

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

- The slice's setup at SS (-24.3 ps on 80 ends in its sign-off, F14). The
  session pipes' refresh adds about 70 flops and their logic beside the
  context banks, and at 62% only the lightest synthesis draws route; the
  draw that routed clean ends short of setup. The top's sign-off reads the
  same miss as a minimum period at the slices' clock pins, and flat timing
  as -31.8 ps inside the slices.
- The header's two slice crossings (273 and 287 um between repeaters on
  run F16), which no minimum-width stage can span at the slew limit. They
  give all but one of the top's setup ends (-59.1 ps) and all of its
  1,767 slew pins in the sign-off, and the bus plan check's header misses.
  A wider wire is not credited by the sign-off's extraction
  (specification, section Repeater spacing). The fix is a repeater inside
  every slice, an architecture change that is not made.
- The configuration stations' hop, 2 um over the M2 repeater spacing even
  with a repeater halfway, because the stations' regions reach 20 um past
  the crossings.
- The top's static drop with the partitions' current. The sign-off gives
  each copy its own run's power but draws it from one node at the copy's
  centre, where the top has no metal, and the router's analyzer does the
  same, so neither reads the grid as it is (28.9% of VDD and 32.7% of VSS
  at those nodes in the sign-off). The pending row starts with "tool:", and
  no check of the project's own that spreads a copy's current over its
  supply pins stands in for it yet.
Weaknesses known from the work:

- Mutants that still survive are slice 29, 30 and 95, partition 3, 12, 15,
  21, 90 and 98, and top 4, 24, 26 and 90 (runs F14, F15 and F16). Top 90 holds a pipe's
  context request on where no header is ready, which repeats the last
  window command in idle slots; no bench run yet writes a session's
  context through the window and then counts its traffic before reading it
  back, which would show it. Slice 29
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
