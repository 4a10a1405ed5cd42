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
placed on its designed floorplan. Clock trees, routing, GDS and the whole
sign-off run are the next work; the open items are in `signoff/pending` and
below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 680 ps (1.47 GHz) at SS | placed setup slack: slice +8.2 ps, partition +28.3 ps, top see runs/ | runs/2026-12-23-placement.rst |
| Latency, input to output | at most 27 cycles | 24 cycles | bench, test=latency |
| Throughput with one slice at its rated share | 1.47 headers per ns | 1.4706 (share 0.75) | bench, test=workload |
| One slice at its pipes' peak | 1.47 headers per ns | 1.4706 | bench, test=peak |
| Slice size | about 60,000 cells | 46,337 synthesized, 55,116 placed (SESSION_PIPES 2) | runs/2026-12-23-placement.rst |
| Partition size | about 45,000 cells | 32,231 synthesized, 39,395 placed | runs/2026-12-23-placement.rst |
| Partition utilization | 62% | slice 63.0%, partition 63.6% (placed) | runs/2026-12-23-placement.rst |
| SLVT share | at most 25% of cells | slice 16.4%, partition 4.6% (placed) | runs/2026-12-23-placement.rst |
| Mutants | 26 of 30 and 14 of 20 | partition 26 and 16; slice 25 and 17; top 21 and 19 | signoff mutants |
| Setup, hold, IR drop, DRC, LVS | sign-off | not yet run | |

Figures come from the runs recorded in `runs/`. The testbench figures are
from the sign-off command's bench check on the RTL.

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

The pending list `signoff/pending` holds each miss of the sign-off command
with its figure. The slice and the top do not yet reach the mutant bar of 26
of 30.
