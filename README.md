# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed top, run F20](runs/pictures/gtpu_top_routed.png)

The design is **not signed off**. The figures below come from the
databases that `make` builds from the main branch: the slice of run F19,
the encapsulation partition of run F15 and the top of run F20, built on
them. Every level is routed to GDS with no router marker.

- gtpu_slice: **SIGNOFF OPEN** in its whole sign-off run (F19): 27 checks
  pass, and setup at SS misses by 25.1 ps on 10 ends (listed); TT and FF
  meet. F19 is F17's placement and routing with three stages after the
  routed ECO: the supply vias at the memories' pin edges come out, the flops
  at the ends of late paths take SLVT, and late ends whose own paths have
  slack take a later clock (run record of the routed slice's later clocks).
  The die is 54,603 um2 against the 54,700 um2 goal at 62.5% utilization.
  The slice passed on run F11, before the session pipes refreshed idle
  sessions.
- gtpu_encap: **SIGNOFF PASS** in its whole sign-off run (F15), at 62.5%
  utilization and a 29,002 um2 die against 29,400 um2. Its layout is
  unchanged, and its whole sign-off run again on this pass's RTL, whose
  engine bench it runs, gives SIGNOFF PASS (28 passed).
- gtpu_top: **SIGNOFF OPEN** in its whole sign-off run (F20): 25 checks
  pass, DRC, LVS, routing and hold among them; DRC now covers the slices'
  uplink pin edges with no marker. Open: setup at SS (-69.2 ps on 296 ends,
  all on the header's two slice crossings, +4.85 ps in the flow), slew on
  the same crossings (2,103 pins), the slices' minimum period at SS (their
  own register miss, 5.3 ps), the static drop at the partitions' centre
  nodes and the levels check, since the slice's report is OPEN.
  hdr_in_valid into the ingress's accept registers now meets. The die
  (442,080 um2) is under the 445,000 um2 goal.

Each session pipe refreshes its idle sessions in cycles in which it leaves
their bank pair idle, so the meter's 32-bit elapsed time does not wrap and a
pipe keeps one header every two cycles while its headers leave a pair two
adjacent idle cycles. A review of this refresh (design review, rows R-25 to
R-28) found orders of headers that leave none, where a forced refresh costs
slots and up to 8 cycles of latency. These stay open, because such a pipe
reads or writes the pair's banks in every cycle, so no refresh can reach
them without state outside the banks that the slice's die goal has no room
for. Window commands delay a refresh but no longer skip it. The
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
| Latency, input to output | at most 27 cycles | 24 cycles on every slice and direction, also on the final netlists; a refresh adds none unless it is forced, and a forced one can add 8 (design review, R-26) | bench test=latency, sign-off bench and gatesim of F19 |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706, each slice in turn; 200,000 headers in 200,000 cycles on one slice with no stalled cycle | bench test=peak, `make bench-idle` test=sustain |
| Path switch order | end marker first, no half switch | 0 order faults, 0 half-switch faults | bench test=switch, test=counterexamples |
| Setup at SS, sign-off | 0 ps | slice -25.1 (10 ends; -8.27 in the flow), +30.0 at TT; partition +14.3; top -69.2 (296 ends, all on the header's two slice crossings; +4.85 in the flow); hdr_in_valid into the ingress's accept registers meets | runs F19, F15, F20 |
| Hold at FF, sign-off | 0 ps | slice +4.4, partition +7.9, top +4.4 (functional and shift) | runs F19, F15, F20 |
| Slice size | about 60,000 cells | 62,988 routed, SESSION_PIPES 2 | run F19 |
| Partition size | about 45,000 cells | 48,754 routed | run F15 |
| Partition utilization | 62% | slice 62.5%, partition 62.5% | runs F19, F15, `make layout-targets` |
| Die area goal | slice 54,700, partition 29,400, top 445,000 um2 | slice 54,603, partition 29,002, top 442,080 | runs F19, F15, F20 |
| SLVT share | at most 25% of cells | slice 19.2%, partition 2.2%, top 21.4%, engine 17.5% | `make layout-targets` on F19, F15, F20 |
| Static drop at SS | partition 1.0%, top 2.0%, 3% in all | slice 0.73%, partition 0.83%; top not measured with the partitions' current: the sign-off reads 28.9% of VDD and 33.1% of VSS at the partitions' centres, where it draws each copy's current from one node (listed with a reason that starts with tool:); 1.52% and 0.83% on run F13 with the partitions at no power | runs F19, F15, F20 |
| Power at SS | | slice 174.3 mW, partition 227.4 mW, top 961.7 mW for the engine in its sign-off, each copy at its own run's power (memories at their Liberty powers, an estimate) | runs F19, F15, F20 |
| DRC, LVS, router markers | clean | 0 router markers at every level; DRC and LVS pass on the slice and the partition; DRC passes on the top (912 of 4,559 windows; 398,716 markers in 15 stock-block rules not judged), and LVS passes | runs F19, F15, F20 |
| Mutants | 26 of 30 and 14 of 20 | slice 28/30 and 16/20, partition 26/30 (25/30 by the engine's bench alone) and 18/20, top 27/30 and 17/20 | sign-off mutants groups |
| Equivalence of the last netlists | proved | `make equiv` proves all three levels on F19, F15 and F20; rtl and equiv of the sign-off pass at every level | runs F19, F15, F20 |
| Flat timing, extracted, SS and FF | met | misses SS functional setup by 5.65 ps on 372 ends: 344 at the top's header input registers, which the top's own flow meets by 4.9 ps but flat timing counts from the engine's mean clock, which the slices' registers move 2 to 7 ps later, and 28 inside the slices (the slice's own miss); hold met at both corners in both modes (+5.62 ps at FF); SS shift met; every partition interface met | run F20, `make flat-timing` |
| Port registers' clock window | -12 to +13 ps of the mean at FF | -10.8 to +18.4 ps, the late ends being the header's input registers behind the ingress clock gate (listed) | run F20, `make layout-targets` |
| Scan shift through every chain | every chain | passes, chains of 10,258 to 10,554 flops | run F20, `make scan-sim` |
| Four-state reset simulation | no unknown control output | passes on RTL, synthesized and routed netlists of every level | `make reset-sim` on F19, F15, F20 |
| Bus plan against the routed top | lengths, stations and the derived repeater spacing | fails on 3 of 22 hops: both header hops (273 and 289 um against 180 um on M6) and configuration station to station (150 um against 145 um on M2); lengths, stations, exact partition origins and pins on tracks pass | run F20, `make top-check-bus-plan TOP_STAGE=final` |
| Hand-off views from one database | every view | 27 views from the three final databases (F19, F15, F20), `make handoff-check` passes (manifest of commit ab0c4fa on a clean tree) | run F20 |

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

- The slice's setup: -25.1 ps at SS on 10 ends in its sign-off (F19),
  -8.27 ps in its flow. The worst, the sweep's row address into u_ul_way0,
  reads 21 ps worse in sign-off than in the flow, on two long nets; the
  rest are the window's request registers at their input budget and the
  downlink ways' ports from the lookup's issue logic. At 62% within the die
  goal the memory columns make the lookup's and the window's wires run
  round them, and this is what is left after the routed ECO's later clocks
  and SLVT flops. A change of the lookup's RTL
  that took the pipes' room flags off the memory ports grew the netlist
  past the die goal and was not kept (run record of the routed slice's
  later clocks). The top's sign-off reads the slice's own register miss as
  a minimum period at the slices' clock pins, 5.3 ps over the clock.
- The header's two slice crossings (273 and 289 um between repeaters on
  run F20), which no minimum-width stage can span at the slew limit. They
  give all 296 of the top's setup ends (-69.2 ps, against -23.2 ps on run
  F18's layout) and all of its 2,103 slew pins in the sign-off, and the bus
  plan check's header misses. A wider wire is not credited by the
  sign-off's extraction (specification, section Repeater spacing). The fix
  is a repeater inside every slice, an architecture change that is not
  made.
- The configuration stations' hop (150 um), over the 145 um M2 repeater
  spacing, because the stations' regions reach 20 um past the crossings
  (run F20).
- The top's port registers' clock window at FF, -10.8 to +18.4 ps against
  -12/+13 ps on run F20: the header's input registers behind the ingress
  clock gate come out late at FF.
- Flat timing: -5.65 ps at the top's header input registers, which flat
  timing times from the engine's mean clock, and the slice's own miss
  inside the slices (run F20).
- The top's static drop with the partitions' current. The sign-off gives
  each copy its own run's power but draws it from one node at the copy's
  centre, where the top has no metal, and the router's analyzer does the
  same, so neither reads the grid as it is (28.9% of VDD and 32.7% of VSS
  at those nodes in the sign-off). The pending row starts with "tool:", and
  no check of the project's own that spreads a copy's current over its
  supply pins stands in for it yet.

Weaknesses known from the work:

- Mutants that still survive the sign-off's bench are slice 11, 13, 90,
  93, 96 and 100 (run F19), partition 3, 12, 15, 21, 90 and 98 (F15), and
  top 4, 24, 26, 90, 100 and 104 (F20). Top 90, 100 and 104 are terms of
  the slices' refresh, which the sign-off's bench does not steer, and the
  refresh cases of `make bench-idle` drive slice 0 only. The five slice survivors in the refresh are
  caught by `make bench-idle` when the change is in both pipes, and 11 in
  pipe 0 alone by its case RF-7, which runs the forced refresh in pipe 0 as
  RF-5 does in pipe 1.
  Slice 100 needs a commit's second dispatch beat without its first, which
  the dispatch rules never send (run record of the refresh in idle
  cycles). The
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
- The slice's cell count and area move with the synthesizer's draw, and at
  62% within the die goal few draws route clean: of the four tried on the
  current RTL only draw 15, the one with the fewest cells, did, and the
  synthesis script fixes it. Any change of the slice's netlist or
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
