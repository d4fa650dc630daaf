# Zamosc-PGU: permutation grand-product unit

The permutation grand-product unit (PGU) is one block of a STARK prover chip. It
takes a stream of tuples (w, id, σ) and returns, for each tuple, the running
product of n/d with n = w + β·id + γ and d = w + β·σ + γ, in the extension
field F_p[x]/(x^4 − 11) over p = 2^31 − 2^27 + 1. Four chunk lanes take 64-tuple
chunks in turn, each with two modular multipliers and four fakeram7_64x256 slot
memories, and a scan unit batch-inverts the chunk totals and runs the carry
chain across chunks. The block is built flat in ASAP7 for 1.41 GHz (709 ps) at
the slow corner (SS, 0.63 V, 100 C), in a 6:1 strip of 660.96 × 110.16 µm with
the ingress on the west edge and the egress on the east.

![Layout coloured by unit](runs/layout_units.png)

The picture is the routed layout of run `closure-2`, with the cells coloured by
unit: the ingress in orange, lanes 0 to 3 in blue, green, purple and red (their
SRAMs in light tints of the same colours), the scan unit in black in the
centre, the egress in cyan and the enable and reset control in pink. Fill,
decap and tap cells are left blank. `make picture` draws it.

## Status

The block is signed off on run `closure-2` of [runs/runs.rst](runs/runs.rst),
released as 1.1. `make signoff` on a clean checkout of commit a9da4cf, with
an empty build folder, rebuilt every result to GDS, passed the project's own
checks, ended with SIGNOFF PASS (28 checks passed in both modes at SS, TT and
FF), and then ran the kit's DRC deck over all 804 windows of the die with no
marker outside the rules that sign-off does not judge. Its figures are
recorded in `runs/signoff.csv`. The release run
(`signoff run signoff/pgu.toml --release`) on the same build also ended with
SIGNOFF PASS, and [doc/release.rst](doc/release.rst) describes release 1.1
and what changed from 1.0. The RTL is the frozen design with one change after
the freeze (β and γ in word groups on the tuple bus, commit 880fb3f), made
for the column overflow that global route reported on freeze-5. Closure-2
places every pin from the committed pin plan (`flow/pin_plan.csv`), so the
pin positions hold for every layout of this outline. The record
[runs/closure-2.rst](runs/closure-2.rst) gives the worst paths and the pin
plan's cost, and [runs/closure-1.rst](runs/closure-1.rst) the runs behind
the floorplan.

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Throughput | 10.0 cycles per tuple | 10.000 (20, 13.33 and 8 at 2, 3 and 5 lanes) | bench `+test=workload`, `make test_lanes` |
| Outline | 6:1, sized from 62% | 660.96 × 110.16 µm (6.000:1), 72,811 µm² | sign-off placement, closure-2 |
| Pins | west and east edges, fixed | 284 pins as `flow/pin_plan.csv` plans, 0 differences | floorplan check and views check, closure-2 |
| Setup slack, both modes, all corners | ≥ 0 | +23.2 ps (func, SS) | sign-off, closure-2 |
| Hold slack, both modes, all corners | ≥ 0 | +4.6 ps (FF, into an SRAM input, estimate) | sign-off, closure-2 |
| TNS | 0 | 0 | sign-off, closure-2 |
| Clock skew | 60 ps | 24.8 ps (sign-off); 22.7 to 30.2 ps | sign-off clocks and clock report, closure-2 |
| Port registers from the mean | 35.45 ps | within 12.8, 9.1 and 7.6 ps at SS, TT, FF | sign-off clocks, closure-2 |
| SLVT share of cells | ≤ 32% | 18.1% | `vt_share`, closure-2 |
| Static IR drop per rail | ≤ 2% | 0.65% VDD, 0.65% VSS (estimate) | sign-off ir, closure-2 |
| Utilization at placement | 62% sizing | 61.8% | floorplan check, closure-2 |
| Overflow at the SRAM columns | none (design review R7) | 0, and 5 cells elsewhere | flow, closure-2 |
| Router violations | 0 | 0 | flow and sign-off routing, closure-2 |
| DRC markers | 0 | 0 judged in sign-off's 161 windows; 0 outside the 12 unjudged stock rules in all 804 windows | sign-off drc and `make drc_full`, closure-2 |
| Stall test, RTL and netlist | passes | passes, 3 profiles each | `tests/stall/run.sh`, closure-2 |
| Resets at the word groups, RTL and netlist | passes | passes, 65 resets each | `tests/reset/word_groups.sh`, closure-2 |
| Enable and broadcast group | reported | +101.3 ps setup SS, +7.9 ps hold FF | `path_group_report`, closure-2 |
| Power at TT, workload | none | 113.3 mW, SRAMs 36.1 mW (estimate) | sign-off power, closure-2 |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage, closure-2 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% | sign-off mutants, closure-2 |

Every figure that involves the SRAMs is an estimate, because the SRAM's timing
view is typical only and its power is the 2 mW per active SRAM of the
requirements.

The requirements estimated about 90,000 placed cells. The block is larger:
its synthesized netlist has 106,740 cells with 22,979 registers, and
closure-2 places 113,540 cells. Each lane keeps sixteen 124-bit element
registers and two pipelined multipliers, and the scan unit keeps a file of 25
elements and a 16-entry total queue; four lanes are what sixteen SRAMs and 10
cycles per tuple need. The specification gives the size of each unit under
Size by unit, and nothing was cut or added to reach the estimate.

What stays open is listed in `signoff/pending`: three mutants that survive
because they cannot change a port (each argued there), and the row
`drc_coverage`, whose reason starts with 'tool:' because sign-off's drc check
draws 161 of the die's 804 windows and cannot reach the rest. The project's
own whole-die run of the same deck (`make drc_full`, part of `make signoff`)
stands in for it. It checks every window of the die and fails on any marker
of a rule that sign-off's report of the same layout does not list as
unjudged. The rtl check rests 2,258 of 73,325 compare points in the
multipliers on random cycles rather than a proof, which its note says; the
project's own equivalence run on the routed netlist passes.

## Using it

The test command, which CI runs, is:

    make test

It runs the model test, the unit tests, the top testbench at 2, 3 and 5
lanes, the resets aimed at the word groups on the tuple bus, sign-off's
function checks (lock, design, testbench, coverage and mutants), the layout
flow at full size through detailed and ECO routing with
the project's own checks, the early sign-off run on the placed design and the
equivalence check of the routed netlist. `make signoff` rebuilds every result
from a clean checkout to GDS, runs the project's own checks and the whole
sign-off, records its figures in `runs/signoff.csv`, and then runs the kit's
DRC deck over every window of the die against sign-off's report of the same
layout. `make views` builds
the hand-off views (GDS, LEF, Liberty, netlist, SPEF and one SDC per mode and
corner) and checks them; [doc/integration.rst](doc/integration.rst) describes
them.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every result;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions and
  which of them runs each step;
- Verilator, OpenROAD, OpenSTA, KLayout and Python 3.11 or later, with the
  ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, schedule,
  memories, stalls, reset, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports and what is seen at them.
- [doc/integration.rst](doc/integration.rst): how the block goes into the
  chip, and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the runs that cover them.
- [doc/release.rst](doc/release.rst): releases 1.1 and 1.0, their figures,
  views and open items.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records,
  [runs/closure-2.rst](runs/closure-2.rst) for the layout handed off.
