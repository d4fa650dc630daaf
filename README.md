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

The picture is the routed layout of run `closure-5`, release 1.5, with the
cells coloured by unit: the ingress in orange, lanes 0 to 3 in blue, green,
purple and red (their SRAMs in light tints of the same colours), the scan unit
in black in the centre, the egress in cyan, the enable and reset control in
pink and the spare cell groups in yellow. Fill, decap and tap cells are left
blank. `make picture` draws it.

## Status

Release 1.5 stays the released design. The derivative `pgu_deep`, meant as
release 1.6, is laid out and checked but not released, for the two reasons
below, and the unit is as release 1.5 made it. The unit is still run
`closure-5` of
[runs/runs.rst](runs/runs.rst): `make signoff` on a clean checkout of commit
6aa59ea, with an empty build folder, rebuilt closure-5's routed DEF byte for
byte (`make base_check` against `eco/base_def.sha256`), passed the project's
own checks, each with its failing case, and ended with SIGNOFF PASS (28
checks in both modes at SS, TT and FF, with the period, power, outline and
throughput goals). Its release run (`signoff run signoff/pgu.toml --release`)
passed again (29 checks), as [doc/release.rst](doc/release.rst) gives with
the whole-die DRC.

The derivative's layout is run `deep-closure-1`
([runs/deep-closure-1.rst](runs/deep-closure-1.rst)), whose routed DEF is run
deep-5's byte for byte ([runs/deep-1.rst](runs/deep-1.rst)). It meets every
timing limit at 666 ps in both modes at every corner, and its power, outline,
pins, drop and the project's other own checks meet their targets. It is not
signed off, and release 1.6 is not cut:

- The project's whole-die DRC (`make drc_full DESIGN=pgu_deep`) finds 55
  markers of GATE.S.1, a rule that sign-off judges, at five cells of the
  first row above the SRAMs' halos (row 319, flipped), which sign-off's own
  drc check did not draw. It is listed in `signoff/pending` as `deep_drc_full`
  with its cause. A first attempt that takes that row out over the SRAMs
  (run deep-6, not committed) left no judged marker in the 84 windows along
  that row, and waits for a full DRC and sign-off.
- Sign-off's power and ir checks stop on the derivative, because its
  configuration must include the unit's locked limits, whose SRAM power
  estimate names only the shallow SRAM, and included files cannot override
  one another. Those two checks and the power goal stay open in
  `signoff/pending` as faults of sign-off, and the project's own power
  breakdown and drop analysis stand in for them (review R47).

The unit, release 1.5's figures, which the rebuild from today's sources
repeats:

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Clock period | 666 ps (709 ps in the requirements) | 666 ps, every check at that period | sign-off goals, closure-5 |
| Power at TT, workload, 666 ps | 105.0 mW | 101.5 mW, SRAMs 36.3 mW (estimate); 676.0 pJ per tuple (694.5 on release 1.4) | sign-off power, closure-5 |
| Port traces | equal to release 1.3 | equal in every cycle of all 12 testbench runs | `make test_trace`, commit 175e3dc on |
| Throughput | 10.0 cycles per tuple | 10.000 (20, 13.33 and 8 at 2, 3 and 5 lanes) | bench `+test=workload`, `make test_lanes` |
| Outline | 6:1, sized from 62% | 660.96 × 110.16 µm (6.000:1), 72,811 µm² | sign-off placement, closure-5 |
| Pins | west and east edges, fixed | 284 pins as `flow/pin_plan.csv` plans; abstract size and pins equal to releases 1.3 and 1.4 | floorplan check, views check and `lef_compare`, closure-5 |
| Setup slack, both modes, all corners | ≥ 0 | +15.6 ps (func, SS) | sign-off, closure-5 |
| Hold slack, both modes, all corners | ≥ 0 | +6.0 ps (FF) | sign-off, closure-5 |
| TNS | 0 | 0 | sign-off, closure-5 |
| Static IR drop per rail | ≤ 2% | 0.77% VDD, 0.56% VSS (estimate) | sign-off ir, closure-5 |
| Router violations and DRC markers | 0 | 0 and 0 judged in sign-off's 161 windows; 0 outside the 13 unjudged stock rules in all 804 windows | sign-off drc and `make drc_full`, closure-5 |
| Clock skew | 60 ps | 27.4 ps (sign-off); 28.0, 22.2 and 23.8 ps at SS, TT and FF (clock report) | sign-off clocks and clock report, closure-5 |
| Port registers from the mean | 5% of the period, 33.3 ps | within 13.1, 12.9 and 11.9 ps at SS, TT and FF | sign-off clocks, closure-5 |
| SLVT share of cells | ≤ 32% | 22.6% | `vt_share`, closure-5 |
| Utilization at placement | 62% sizing | 62.4% | floorplan check, closure-5 |
| Spare cells | about 1% | 1,360 in 85 groups (1.1% of placed cells), all free | `check_spares`, closure-5 |
| Scan chains | eight, balanced | 4 of 2,872 and 4 of 2,873 flops, every chain flushed | scan flush, closure-5 |
| Overflow at the SRAM columns | none (design review R7) | 0, and 3 elsewhere | flow global route, closure-5 |
| Stall test, RTL and netlist | passes | passes, 3 profiles each, 265 clock gates probed | `tests/stall/run.sh`, closure-5 |
| Resets at the word groups, RTL and netlist | passes | passes, 65 resets each | `tests/reset/word_groups.sh`, closure-5 |
| Enable and broadcast group | reported | +47.2 ps setup SS, +14.9 ps hold FF | `path_group_report`, closure-5 |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage, closure-5 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% | sign-off mutants, closure-5 |

Every figure that involves the SRAMs is an estimate, because the SRAM's timing
view is typical only (scaled to each corner from the kit's own cells) and its
power is the 2 mW per active SRAM of the requirements.

The port budgets stay in picoseconds, so at 666 ps the block keeps 311 ps of
each cycle for `egress_tready` and 381 ps for the ingress inputs, less the
uncertainty. The ports are now the limit of the grade: the census at 666 ps
has no failing class, the port paths at +15.8 ps and every other class at
+29.7 ps or more (specification, Timing). Release 1.5 draws 3.6 mW more than
release 1.4, at a 6.5% higher clock, so the energy per tuple falls by 2.7%.

The block is larger than the requirements' estimate of about 90,000 placed
cells: its synthesized netlist has 108,458 cells with 22,980 registers, and
closure-5 holds 129,002 standard cells after routing, 1,360 of them spares.
The specification gives the size of each unit under Size by unit, and nothing
was cut or added to reach the estimate.

The derivative, run deep-closure-1 (sign-off's own figures where it gives
them, else the project's scripts named):

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Clock period | 666 ps | 666 ps, every timing check at that period | sign-off, deep-closure-1 |
| Power at TT, workload, 666 ps | 101.5 mW (release 1.5's) | 97.5 mW with 8 mW per deep SRAM (estimate); 99.0 mW with each deep SRAM's leakage counted four times, the figure held to the goal; 649.1 pJ per tuple (659.4 held; 676.0 on release 1.5) | `make power_breakdown DESIGN=pgu_deep` on sign-off's power table (sign-off's own check cannot run) |
| Port traces | equal to release 1.3 | equal in every cycle of all 12 testbench runs | `make test_trace DESIGN=pgu_deep` |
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
mutants as in releases 1.3 and 1.4, drawn again in the derivative), the rows
`pgu_deep:power`, `pgu_deep:ir` and `pgu_deep:goals:power_mw`, whose reasons
start with 'tool:' as above, and the row `drc_coverage`, whose reason
starts with 'tool:' because sign-off's drc check draws 161 of the die's 804
windows and cannot reach the rest (tried again on closure-5). The project's
own whole-die run of the same deck (`make drc_full`, part of `make signoff`)
stands in for it. The rtl check rests 2,271 of 73,328 compare points in the
multipliers on random cycles rather than a proof, which its note says; the
project's own equivalence run on the routed netlist passes. The held-back
fixes of the plan (an output FIFO with a read pointer, a retimed
partial-product stage, SRAM clocks scheduled early) were not needed and not
tried.

## Using it

The test command, which CI runs, is:

    make test

It checks the SRAM's corner scales in both SDCs against the kit's libraries,
holds both SRAM bench models to the kit's views of the macros, and runs the
model test, the unit tests, the top testbench at 2, 3 and 5 lanes, the resets
aimed at the word groups on the tuple bus, the port-trace check against
release 1.3, the metal-only ECO stage up to the spare mapping on a test patch,
and sign-off's function checks (lock, design, testbench, coverage and
mutants). It then runs the layout flow at full size through detailed and ECO
routing, the floorplan and scan checks on the placed design, the early
sign-off run, the equivalence check of the routed netlist against the RTL,
the SLVT share and the path-group report. It then does the same for the
derivative (`make test_deep`): its testbench at 2, 3 and 5 lanes, its port
traces, its function checks and its flow with the same checks.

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
project's own checks on the routed layout and the whole sign-off, records its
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
the released routed layout in `build/flow` and holds its DEF to
`eco/base_def.sha256` (closure-5). The patch is applied to a copy of the
sources, the copy is synthesized, and the changed cones are found against the
released netlist, mapped onto the spare masters, bound to free spares and
wired into the routed layout, with only the nets that they touch rerouted.
`ECO_BASE_DIR` names another base folder and `ECO_BASE_HASH` another hash
file. `make check_eco_spares` and `make test_eco_spares` hold the result to
the patch, and `make signoff_eco` signs it off with `signoff/pgu_eco.toml`,
whose `[frozen]` table keeps the base layers, pins, outline, clock tree and M8
and M9 wires; each change lists there the cells that it renames. Release 1.3's
change is kept as `eco/egress_tuser.patch`; it is now part of the sources and
no longer applies.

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
  [runs/closure-5.rst](runs/closure-5.rst) for the unit's layout handed off,
  [runs/deep-closure-1.rst](runs/deep-closure-1.rst) and
  [runs/deep-1.rst](runs/deep-1.rst) for the derivative's,
  [runs/speed-1.rst](runs/speed-1.rst) for the census at 666 ps behind it and
  [runs/power-1.rst](runs/power-1.rst) for the power breakdown of release 1.3.
