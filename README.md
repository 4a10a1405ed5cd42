# Conesus-GTPU

Conesus-GTPU is the GTP-U tunnel engine of an edge user-plane gateway. It
takes parsed packet headers, looks up each packet's session in one of four
lookup slices, meters, counts and numbers it, and hands the header on with
its outer IPv4, UDP and GTP-U headers added (downlink) or removed (uplink).
One engine holds 3,072 sessions and takes one header per cycle at 1.47 GHz.
It is built on ASAP7 as four hardened slices, one hardened encapsulation
partition and the top, with 93 SRAM macros.

![Placed top](runs/pictures/gtpu_top_place.png)

The design is **not signed off**. Every level is synthesized at full size and
placed on its designed floorplan, and the bench passes at every level. The
slice and the partition are routed to GDS and have had a whole sign-off run,
which fails on setup, slew and IR drop. The top is placed but not yet
routed and misses its placed timing target, and the partitions sit below 62%
utilization. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to output | at most 27 cycles | 24 cycles | bench test=latency, e698408 |
| Throughput, one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench test=workload, e698408 |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706 | bench test=peak, e698408 |
| Placed setup slack at SS, ideal clocks | -34 ps (5% of 680 ps) | slice +1.4, partition +27.1, top -130.7 | runs P5 to P7 |
| Slice size | about 60,000 cells | 56,602 placed (53,329 without buffers), SESSION_PIPES 2 | run P6 |
| Partition size | about 45,000 cells | 38,983 placed (35,242 without buffers) | run P7 |
| Top's own size | about 30,000 cells | 65,549 placed (44,043 without buffers) | run P5 |
| Partition utilization | 62% | slice 58.9%, partition 56.2% | runs P6, P7 |
| SLVT share | at most 25% of cells | slice 15.8%, partition 2.4%, top 15.8% | runs P5 to P7 |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 19, partition 26 and 18, top 26 and 20 | e698408 |
| Coverage | 90% of lines and branches | 100% of lines at every level, 99.66 to 100% of branches | e698408 |
| Setup at SS after routing | 0 ps | slice -265, partition -98, top not routed | runs R1, R2 |
| Hold at FF after routing | 0 ps | slice -34, partition +7 | runs R1, R2 |
| Static drop per partition | 1.0% | slice 1.09%, partition 1.03% | runs R1, R2 |
| DRC and LVS | clean | slice and partition pass, top not routed | runs R1, R2 |

Run names refer to the table in `runs/README.rst`, and commits to this
repository's history. The bench figures come from the sign-off command's
bench check on the RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, memory, clock and reset wrappers), `slice/`, `encap/`, `top/` |
| `tb/` | self-checking testbench and the behavioural memory models |
| `model/` | Python reference model, software procedures, vector generator |
| `tests/` | reference model tests (`tests/model/`) and bench inputs (`tests/cases/`) |
| `formal/` | Murphi models of the path switch and the context pipe |
| `constraints/` | SDC of each level by mode, and the top's bus plan |
| `flow/` | layout scripts, one a stage, and their make rules |
| `tools/` | the synthesis script, the tool commands and versions; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command, written by `designs/make_designs.py` |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence run on the team's tools, named with their versions in
`tools/README.rst`. Verilator, Yosys, OpenROAD (pictures), KLayout, Python 3
with pytest, and Rumur (`make model` only) are also used.

## Use

    make test      # reference model tests, RTL lint, and the bench at every level
    make mutants   # mutants at every level
    make place     # every level to a placed database, with the floorplan checks
    make early     # early sign-off of every placed level
    make model     # Murphi models (outside CI)

`make test` is the test command that CI runs. CI (`.ci/run`) also runs the
mutants, the layout to placement and the early sign-off at every level.

## Open items

The pending list `signoff/pending` holds each miss with its figure: those of
the sign-off command under `LEVEL:CHECK`, and those of the project's own
checks (utilization, placed timing, bus plan) under keys without a colon.
