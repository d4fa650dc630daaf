# Zamosc-PGU: permutation grand-product unit

The permutation grand-product unit (PGU) is one block of a STARK prover chip. It
takes a stream of tuples (w, id, σ) and returns, for each tuple, the running
product of n/d with n = w + β·id + γ and d = w + β·σ + γ, in the extension
field F_p[x]/(x^4 − 11) over p = 2^31 − 2^27 + 1. Four chunk lanes take 64-tuple
chunks in turn, each with two modular multipliers and four fakeram7_64x256 slot
memories, and a scan unit batch-inverts the chunk totals and runs the carry
chain across chunks. The block is built flat in ASAP7 for 1.502 GHz (666 ps)
at the slow corner (SS, 0.63 V, 100 C), a speed grade above the 1.41 GHz
(709 ps) that the requirements set, in a 6:1 strip of 660.96 × 110.16 µm with
the ingress on the west edge and the egress on the east.

The same sources also build the derivative `pgu_deep` (`DESIGN=pgu_deep` on
any make target), which holds each lane's four chunk slots in one
fakeram7_256x256 and fits a strip of 434.484 × 110.16 µm, 34.3% less area,
with the same ports and cycle behaviour (specification, Derivative pgu_deep;
its layout is in [runs/layout_units_deep.png](runs/layout_units_deep.png)).

![Layout coloured by unit](runs/layout_units.png)

The picture is the routed layout of run `closure-6` with the cells coloured by
unit: the ingress in orange, lanes 0 to 3 in blue, green, purple and red
(their SRAMs in light tints of the same colours), the scan unit in black in
the centre, the egress in cyan, the enable and reset control in pink and the
spare cell groups in yellow. Fill, decap and tap cells are left blank. `make
picture` draws it.

## Status

The unit is run `closure-6` of [runs/runs.rst](runs/runs.rst)
([runs/closure-6.rst](runs/closure-6.rst)), a new full layout from the
sources. `make signoff` on a clean checkout of commit 4bad56c, with an empty
build folder, built it (routed DEF e8f9cbbf..., which `make base_check` holds
to `eco/base_def.sha256`), passed the project's own checks, each with its
failing case, and ended with SIGNOFF PASS (27 checks in both modes at
SS, TT and FF, with the period, power, outline and throughput goals), followed
by the whole-die DRC. `make views` on a working build with the same routed
DEF passed its readbacks, and the abstract keeps release 1.3's size and pins.

Against release 1.5 (run closure-5), both ports close at the first edge that
samples `rst_n` low, the ingress freezes the block only when the tuple of the
next pop slot is not there two cycles before it, so β, γ and dropped beats
inside a product cost no cycle, every clock-gate enable is in the enable and
broadcast path group, and the settling time of `scan_en` is timed on the
layout (interface, Handshake and Reset; specification, Global enable and
stalls; integration guide, Scan). `tests/trace/port_traces.txt` holds the
port traces of the current RTL. No
release run (`signoff run --release`) was made of closure-6, so release 1.5
stays the last release cut, and the derivative `pgu_deep`, meant as release
1.6, is not released either (below).

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Clock period | 666 ps (709 ps in the requirements) | 666 ps, every check at that period | sign-off goals, closure-6 |
| Power at TT, workload, 666 ps | 105.0 mW | 102.0 mW, SRAMs 36.3 mW (estimate); 679.2 pJ per tuple (676.0 on release 1.5) | sign-off power, closure-6 |
| Port traces | equal to the record | equal in every cycle of all 12 testbench runs to the record of the new RTL | `make test_trace` |
| Throughput | 10.0 cycles per tuple | 10.000 (20, 13.33 and 8 at 2, 3 and 5 lanes) | bench `+test=workload`, `make test_lanes` |
| Throughput with β, γ or dropped beats between the tuples of a product | no cycle lost | 10.000 with up to 8 beats between tuples at four lanes (18, 11 and 6 at 2, 3 and 5) | `tests/throughput/run.sh` |
| Ports in reset | closed from the first edge that samples `rst_n` low | closed from edge 1 to edge 3 after the release, in 4 aimed and 32 random-start resets | `tests/port_reset/run.sh`, ports unit test |
| Outline | 6:1, sized from 62% | 660.96 × 110.16 µm (6.000:1), 72,811 µm² | sign-off placement, closure-6 |
| Pins | west and east edges, fixed | 284 pins as `flow/pin_plan.csv` plans; abstract size and pins equal to release 1.3's | floorplan check, views check and `lef_compare`, closure-6 |
| Setup slack, both modes, all corners | ≥ 0 | +6.3 ps (func, SS); +92.9 and +132.4 ps at TT and FF | sign-off, closure-6 |
| Hold slack, both modes, all corners | ≥ 0 | +7.5 ps (FF); +18.1 and +10.5 ps at SS and TT | sign-off, closure-6 |
| TNS | 0 | 0 | sign-off, closure-6 |
| Static IR drop per rail | ≤ 2% | 0.65% VDD, 0.74% VSS (estimate) | sign-off ir, closure-6 |
| Router violations and DRC markers | 0 | 0 and 0 judged in sign-off's 161 windows; 0 outside the 12 unjudged stock rules in all 804 windows | sign-off drc and `make drc_full`, closure-6 |
| Clock skew | 60 ps | 26.3 ps (sign-off); 29.7, 25.1 and 23.4 ps at SS, TT and FF (clock report) | sign-off clocks and clock report, closure-6 |
| Port registers from the mean | 5% of the period, 33.3 ps | within 11.7, 9.6 and 8.5 ps at SS, TT and FF | sign-off clocks, closure-6 |
| SLVT share of cells | ≤ 32% | 30.2% | `vt_share`, closure-6 |
| Utilization at placement | 62% sizing | 61.9% | floorplan check, closure-6 |
| Spare cells | about 1% | 1,360 in 85 groups, all free | `check_spares`, closure-6 |
| Scan chains | eight, balanced | 5 of 2,873 and 3 of 2,872 flops, every chain flushed | floorplan check and scan flush, closure-6 |
| Overflow at the SRAM columns | none (design review R7) | 0, and 19 elsewhere | flow global route, closure-6 |
| Stall test, RTL and netlist | passes | passes, 3 profiles each, 265 clock gates (the scan unit's among them) and 16 SRAM enables probed | `tests/stall/run.sh`, closure-6 |
| Resets at the word groups, RTL and netlist | passes | passes, 65 resets each | `tests/reset/word_groups.sh`, closure-6 |
| Enable and broadcast group, every clock-gate enable in it | reported | +52.0 ps setup SS, +8.9 ps hold FF; the scan unit's gate +186.6 and +135.4 ps | `path_group_report`, closure-6 |
| Settling time of `scan_en` | given in the integration guide (2.5 ns) | stable 2,113.8 ps before and 432.3 ps after a rising edge of `clk` at SS | `make scan_enable`, closure-6 |
| SRAM paths (estimate) | ≥ 0 | setup +23.4 ps at SS, hold +5.2 ps at FF | `sram_paths`, closure-6 |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage, closure-6 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% | sign-off mutants, closure-6 |

Every figure that involves the SRAMs is an estimate, because the SRAM's timing
view is typical only (scaled to each corner from the kit's own cells) and its
power is the 2 mW per active SRAM of the requirements.

The port budgets stay in picoseconds, so at 666 ps the block keeps 311 ps of
each cycle for `egress_tready` and 381 ps for the ingress inputs, less the
uncertainty, and `rst_n` now crosses the whole strip in its 381 ps to clear
the output FIFO, with more than 100 ps of setup slack at SS on closure-6
(timing census). The ports are the limit of the grade: the worst setup path
at SS runs from `ingress_tdata` into the input FIFO.

The block is larger than the requirements' estimate of about 90,000 placed
cells: its synthesized netlist has 104,420 cells with 22,981 registers, and
closure-6 holds 127,336 standard cells after routing, 1,360 of them spares.
The specification gives the size of each unit under Size by unit (counted on
release 1.5's netlist), and nothing was cut or added to reach the estimate.

The derivative's layout, run deep-closure-1, was built from release 1.5's
sources (commit ef57048) and has not been laid out again with closure-6's
changes. Its figures below are that run's (sign-off's own where it gives them,
else the project's scripts named). On today's sources its function tests pass
in `make test`: the port reset and throughput tests, the testbench at 2, 3 and
5 lanes, the port traces against the new record, sign-off's function checks
and its flow through routing with the floorplan and early checks.

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Clock period | 666 ps | 666 ps, every timing check at that period | sign-off, deep-closure-1 |
| Power at TT, workload, 666 ps | 101.5 mW (release 1.5's) | 97.5 mW with 8 mW per deep SRAM (estimate); 99.0 mW with each deep SRAM's leakage counted four times, the figure held to the goal; 649.1 pJ per tuple (659.4 held; 676.0 on release 1.5) | `make power_breakdown DESIGN=pgu_deep` on sign-off's power table (sign-off's own check cannot run) |
| Port traces | equal to the record | equal in every cycle of all 12 testbench runs, against release 1.3's record on deep-closure-1's sources and against the new record on today's | `make test_trace DESIGN=pgu_deep` |
| Throughput | 10.0 cycles per tuple | 10.000 (20, 13.33 and 8 at 2, 3 and 5 lanes) | sign-off bench, `make test_lanes DESIGN=pgu_deep` |
| Outline | 110.16 µm high, length from 62% | 434.484 × 110.16 µm (3.94:1), 47,863 µm², 34.3% less than 72,811 µm² | sign-off goals (at most 47,900 µm²), floorplan check |
| Pins | release 1.5's plan, east pins at the new length | 284 pins as planned; abstract height and signal pins equal release 1.3's, east pins moved by −226.476 µm | floorplan and views checks, `lef_compare --width` |
| Setup slack, both modes, all corners | ≥ 0 | +21.4 ps (func, SS) | sign-off, deep-closure-1 |
| Hold slack, both modes, all corners | ≥ 0 | +5.3 ps (FF) | sign-off, deep-closure-1 |
| TNS | 0 | 0 | sign-off, deep-closure-1 |
| Static IR drop per rail, 8 mW per deep SRAM | ≤ 2% | 0.76% VDD, 0.65% VSS (estimate) | `make ir_drop DESIGN=pgu_deep` (sign-off's own check cannot run) |
| Clock skew | 60 ps | 21.6 ps (sign-off); 22.3, 17.1 and 18.3 ps at SS, TT and FF (clock report) | sign-off and clock report, deep-closure-1 |
| Port registers from the mean | 33.3 ps | within 10.0, 11.0 and 11.4 ps at SS, TT and FF | sign-off clocks, deep-closure-1 |
| SLVT share of cells | ≤ 32% | 24.9% | `vt_share`, deep-closure-1 |
| Spare cells | about 1% | 1,168 in 73 groups (0.99% of placed cells), all free | `check_spares`, deep-closure-1 |
| Scan chains | eight, balanced | 4 of 2,871 and 4 of 2,872 flops, every chain flushed | scan flush, deep-closure-1 |
| Overflow at the SRAMs | none (design review R7) | 0, and 2 elsewhere | flow global route, deep-closure-1 |
| Stall test, RTL and netlist | passes | passes, 3 profiles each, 241 clock gates and 4 SRAM enables probed | `tests/stall/run.sh`, deep-closure-1 |
| Four-state reset and word-group resets, netlist | passes | pass, 65 word-group resets | `tests/reset`, deep-closure-1 |
| Equivalence of the routed netlist to the RTL | proved | proved (own run), and sign-off's equiv and rtl | `make equiv`, sign-off, deep-closure-1 |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage, deep-closure-1 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% | sign-off mutants, deep-closure-1 |

What stays open is listed in `signoff/pending`: two mutants that survive
because they cannot change a port (each argued there, the same two ingress
mutants as in releases 1.3 to 1.5, drawn again in the derivative), the rows
`pgu_deep:power`, `pgu_deep:ir` and `pgu_deep:goals:power_mw`, whose reasons
start with 'tool:' as above (tried again with sign-off 1.6d on the
derivative's layout from today's sources, with the same message), the row
`deep_drc_full` of the derivative, and the row `drc_coverage`, whose reason
starts with 'tool:' because sign-off's drc check draws 161 of the die's 804
windows and cannot reach the rest (tried again on closure-6). The project's own whole-die
run of the same deck (`make drc_full`, part of `make signoff`) stands in for
it. The rtl check rests 2,271 of 73,331 compare points in the multipliers on
random cycles rather than a proof, which its note says; the project's own
equivalence run on the routed netlist passes.

Two weaknesses are known and not mended. The ingress stall is the absence of
the next pop slot's tuple two cycles before the slot, so a source that stops
in the middle of a product freezes the block up to one tick later rather than
three edges after the pins go quiet (design review R53); this reading of the
requirements' three-edge rule is the project's, and the customer has not
confirmed it. An ingress freeze holds a word group on the tuple bus only at
five lanes, so the word-group reset test catches a lane region's clock gate
that does not open for a reset only in its five-lane run, which `make
test_word_groups` includes (tests/reset/README.rst). The held-back fixes of the
plan (an output FIFO with a read pointer, a retimed partial-product stage, SRAM
clocks scheduled early) were not needed and not tried.

## Using it

The test command, which CI runs, is:

    make test

It checks the SRAM's corner scales in both SDCs against the kit's libraries,
holds both SRAM bench models to the kit's views of the macros, and runs the
model test, the unit tests, the tests of the ports at reset and of the rate
with beats between tuples, the top testbench at 2, 3 and 5 lanes, the resets
aimed at the word groups on the tuple bus at four and five lanes, the
port-trace check against the record, the metal-only ECO stage up to the spare mapping on a test patch,
and sign-off's function checks (lock, design, testbench, coverage and
mutants). It then runs the layout flow at full size through detailed and ECO
routing, the floorplan and scan checks on the placed design, the early
sign-off run, the equivalence check of the routed netlist against the RTL,
the SLVT share and the path-group report. It then does the same for the
derivative (`make test_deep`): its port reset and rate tests, its testbench at
2, 3 and 5 lanes, its port traces, its function checks and its flow with the
same checks. `make test_port_faults_old` runs the port, port reset and rate
tests on release 1.5's RTL, read from the history, where each of them must
fail; it is outside CI and passed at commit 1b08cd2.

Every make target takes `DESIGN=pgu_deep` for the derivative, which builds
from `design_deep.json` into `build/deep` and is judged by
`signoff/pgu_deep.toml`. `make signoff DESIGN=pgu_deep` also runs the
project's own drop analysis (`make ir_drop`), which stands in for sign-off's
ir check there.

The clock period is a variable of the constraints, the flow and sign-off. Its
default is 666 ps, and `make PERIOD_PS=709 ...` builds and signs off the block
at another period (sign-off takes it as `-D period=709`), where the period
goal of release 1.5 then fails by design.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the
project's own checks on the routed layout (among them `make scan_enable`, the
settling time of `scan_en` at each corner) and the whole sign-off, records its
figures in `runs/signoff.csv`, breaks sign-off's power down by class and unit,
and then runs the kit's DRC deck over every window of the die against
sign-off's report of the same layout. `make views` builds the hand-off views
(GDS, LEF, Liberty, netlist, SPEF and one SDC per mode and corner), checks
them and holds the abstract's size and pins to release 1.3's, which release 1.4
kept;
[doc/integration.rst](doc/integration.rst) describes them.

After a release the sources and flow stay frozen, and a later change can be
made in the metal layers alone on the spare cells. You write the change as a
patch in `eco/` and run `make eco ECO_PATCH=eco/NAME.patch`. The flow rebuilds
the base routed layout in `build/flow` and holds its DEF to
`eco/base_def.sha256` (closure-6). The patch is applied to a copy of the
sources, the copy is synthesized, and the changed cones are found against the
released netlist, mapped onto the spare masters, bound to free spares and
wired into the routed layout, with only the nets that they touch rerouted.
`ECO_BASE_DIR` names another base folder and `ECO_BASE_HASH` another hash
file. `make check_eco_spares` and `make test_eco_spares` hold the result to
the patch, and `make signoff_eco` signs it off with `signoff/pgu_eco.toml`,
whose `[frozen]` table keeps the base layers, pins, outline, clock tree and M8
and M9 wires; each change lists there the cells that it renames. Release 1.3's
change is kept as `eco/egress_tuser.patch`; it is now part of the sources, no
longer applies, and runs on a checkout of commit 4256167 (run eco-1). An ECO
on release 1.5's layout runs on a checkout of commit 6aa59ea, whose base hash
names closure-5.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every result;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions and
  which of them runs each step;
- Verilator, OpenROAD, OpenSTA, KLayout and Python 3.11 or later, with the
  ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, schedule,
  memories, stalls, reset, floorplan, clocking and power.
- [doc/interface.rst](doc/interface.rst): ports and what is seen at them.
- [doc/integration.rst](doc/integration.rst): how the block goes into the
  chip, and the hand-off views.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the runs that cover them.
- [doc/release.rst](doc/release.rst): releases 1.5 back to 1.0, their
  figures, views and open items, and the derivative meant as release 1.6.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records,
  [runs/closure-6.rst](runs/closure-6.rst) for the unit's current layout,
  [runs/closure-5.rst](runs/closure-5.rst) for release 1.5's,
  [runs/deep-closure-1.rst](runs/deep-closure-1.rst) and
  [runs/deep-1.rst](runs/deep-1.rst) for the derivative's,
  [runs/speed-1.rst](runs/speed-1.rst) for the census at 666 ps behind it and
  [runs/power-1.rst](runs/power-1.rst) for the power breakdown of release 1.3.
