# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Routed slice](runs/pictures/gtpu_slice_routed.png)

The design is **not signed off**. The slice is routed to GDS and its last
whole sign-off run failed only on pending rows that nothing failed under
any more (now removed): setup +2.1 ps at SS, hold +6.7 ps at FF. The
encapsulation partition is routed to GDS and misses setup by 14.9 ps, hold
by 1.0 ps and IR drop by 0.03 points. The top is routed to GDS with no
router marker (run T2). Its whole sign-off passes LVS, clocks, crossings and
the constraint checks, and misses setup by 104.1 ps at SS on the header's
fall through the ingress strip, hold by 1.0 ps at FF, the slew limit at
1,589 pins and three DRC rules of its power grid, and its power and drop
checks can't take the memories inside the partitions. Each miss stands in
`signoff/pending` with its figure. The RTL is frozen at the commit named in the specification, section
RTL freeze.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to output | at most 27 cycles | 24 cycles | bench test=latency, ddb937c |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload, ddb937c |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706 | bench test=peak, ddb937c |
| Placed setup slack at SS | -34 ps (5% of 680 ps) | slice +8.9, partition -6.5, top +19.1 | runs P8 to P10 |
| Setup at SS, sign-off | 0 ps | slice +2.1, partition -14.9, top -104.1 | runs R3, R4, T2 |
| Hold at FF, sign-off | 0 ps | slice +6.7, partition -1.0, top -1.0 | runs R3, R4, T2 |
| Slice size | about 60,000 cells | 45,920 synthesized, 59,637 routed, SESSION_PIPES 2 | run R3 |
| Partition size | about 45,000 cells | 49,076 routed | run R4 |
| Partition utilization | 62% | slice 60.0%, partition 60.0% | runs R3, R4 |
| SLVT share | at most 25% of cells | slice 28.5%, partition 6.4%, top 20.9% | runs R3, R4, T2 |
| Static drop per partition | 1.0% | slice passes, partition 1.03% | runs R3, R4 |
| DRC, LVS, router markers | clean | slice and partition pass; top LVS passes, DRC misses 3 grid rules; 0 router markers at every level | runs R3, R4, T2 |
| Mutants | 26 of 30 and 14 of 20 | pass at every level; top 26 of 30 | runs R3, R4, 35e4298 |
| Coverage | 90% of lines and branches | passes at every level | runs R3, R4 |
| Equivalence of the last netlists | proved | slice and partition proved, top proved at its clock tree | `make equiv` |
| Flat timing, extracted, SS and FF | met | SS func setup -110.1 ps, FF func hold -20.7 ps, FF shift hold -20.3 ps; the rest met | run T2, `make flat-timing` |
| Scan shift through every chain | every chain | passes at every level | `make scan-sim` |
| Bus plan against the routed top | lengths and stations | every hop and station matches; u_encap 0.14 um and 0.23 um off its planned origin | run T2, `make top-check-bus-plan TOP_STAGE=final` |

Run names refer to the table in `runs/README.rst`, and commits to this
repository's history. The bench figures come from the sign-off command's
bench check on the RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, memory, clock and reset wrappers), `slice/`, `encap/`, `top/` |
| `tb/` | self-checking testbench, memory models, scan shift and reset simulations |
| `model/` | Python reference model, software procedures, vector generator |
| `tests/` | reference model tests (`tests/model/`) and bench inputs (`tests/cases/`) |
| `formal/` | Murphi models of the path switch and the context pipe |
| `constraints/` | SDC of each level by mode, and the top's bus plan |
| `flow/` | layout scripts, one a stage, their make rules and the own checks |
| `tools/` | the synthesis script, the tool commands and versions; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command, written by `designs/make_designs.py` |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | table of runs, run records, pictures, report excerpts and `signoff.csv` |

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence run on the team's tools, named with their versions and steps in
`tools/README.rst`. Verilator, OpenROAD (checks and pictures), KLayout,
Python 3 with pytest, and Rumur (`make model` only) are also used.

## Use

    make test          # reference model tests, RTL lint, and the bench at every level
    make mutants       # mutants at every level
    make coverage      # coverage at every level
    make place         # every level to a placed database, with the floorplan checks
    make route         # every level through routing (the partitions with their ECO), held to the pending list
    make early         # early sign-off of every placed level
    make equiv         # the last netlist of every level against its RTL
    make scan-sim      # scan shift through every chain
    make reset-sim     # four-state reset simulation
    make flat-timing   # timing of the whole hierarchy at SS and FF, both modes
    make layout-targets  # utilization, SLVT share, skew, insertion delay, layers
    make signoff       # every level to GDS, the sign-off command and the checks above
    make model         # Murphi models (outside CI)

`make test` is the test command that CI runs. CI (`.ci/run`) also runs the
mutants, coverage, the layout of every level through routing with the
floorplan and route checks, early sign-off, equivalence and the scan shift
simulation.

## Open items

One item is open because the sign-off command can't serve the design: at the
top, the scan join feeds u_slice0's scan inputs from top flops, and the
command's list of inserted scan takes only ports, so its rtl and equiv
checks count those eight macro inputs as differences. They stand in
`signoff/pending` as `tool:` rows, and `make equiv` stands in: it ties every
partition's scan inputs to 0 in both designs and proves the top equal to
its RTL.

The routed top, with the header falling through the ingress strip and
crossing the southern slices straight, is in
`runs/pictures/gtpu_top_routed.png`.

The pending list `signoff/pending` holds each miss with its figure: those of
the sign-off command under `LEVEL:CHECK`, and those of the project's own
checks (utilization, SLVT share, the bus plan, flat timing) under keys
without a colon. The top's port timing is the main open item: its port
registers' clock arrivals spread over 124 ps at SS, and its bus repeaters
leave 768 pins over the slew limit.
