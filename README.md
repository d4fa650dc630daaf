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

The picture is the routed layout of run `eco-1`, release 1.3, with the cells
coloured by unit: the ingress in orange, lanes 0 to 3 in blue, green, purple
and red (their SRAMs in light tints of the same colours), the scan unit in
black in the centre, the egress in cyan, the enable and reset control in pink
and the spare cell groups in yellow. Fill, decap and tap cells are left blank.
`make picture` draws it.

## Status

Release 1.3 is run `eco-1` of [runs/runs.rst](runs/runs.rst): release 1.2's
routed layout (run `closure-3`) with one functional change made in the metal
layers alone. `egress_tuser` now marks the first result of each product
([doc/interface.rst](doc/interface.rst)), where 1.2 sent the same bit as
`egress_tlast`. The frozen RTL and flow in `rtl/` and `flow/` rebuild
closure-3's routed DEF byte for byte, and the change is the patch
`eco/egress_tuser.patch` (RTL, model, cases and benches), applied to a copy of
the sources. `make eco` synthesizes the copy, finds the changed cones, maps
them onto the egress's spare cells and wires them into the routed layout
(specification, Metal-only changes). It used 8 of the 1,360 spares and
rerouted 21 nets. No cell was placed, moved, sized or removed; sign-off counts
the spare flop, which takes the new register's name, once as added and once
as removed. The record
[runs/eco-1.rst](runs/eco-1.rst) gives the patch, the nets and the timing
before and after.

The block is signed off on run `eco-1`, released as 1.3. `make signoff` on a
clean checkout of commit 77a8762, with an empty build folder, rebuilt
closure-3 (DEF equal to release 1.2's), made the ECO, passed the project's own
checks, and ended with SIGNOFF PASS (29 checks passed in both modes at SS, TT
and FF, the frozen comparison with the rebuilt base and the ECO's own goals
among them). It then ran the kit's DRC deck over all 804 windows of the die
with no marker outside the rules that sign-off does not judge. It took 1 h
28 min and ended with exit 0. Its figures are recorded in `runs/signoff.csv`.
The release run (`signoff run signoff/pgu.toml --release`) on the same build
also ended with SIGNOFF PASS (30 checks, lock, frozen and record included),
and [doc/release.rst](doc/release.rst) describes release 1.3 and what changed
from 1.2.

| Target | Limit | Measured | Run and source |
|---|---|---|---|
| Throughput | 10.0 cycles per tuple | 10.000 (20, 13.33 and 8 at 2, 3 and 5 lanes) | bench `+test=workload`, `make test_lanes`, patched sources |
| Outline | 6:1, sized from 62% | 660.96 × 110.16 µm (6.000:1), 72,811 µm² | sign-off placement, eco-1 |
| Pins | west and east edges, fixed | 284 pins as `flow/pin_plan.csv` plans; abstract pins equal to release 1.2's | floorplan check, views check and `lef_compare`, eco-1 |
| Metal-only change | no base-layer change | 0 cells moved or resized, 21 nets rerouted, base layers, pins, outline, clock tree, M8 and M9 unchanged | sign-off frozen, eco-1 |
| Setup slack, both modes, all corners | ≥ 0 | +35.2 ps (func, SS) | sign-off, eco-1 |
| Hold slack, both modes, all corners | ≥ 0 | +6.2 ps (FF) | sign-off, eco-1 |
| Egress ports, SS setup and FF hold | ≥ 0 | +121.1 ps (`egress_tuser`), +14.5 ps (`egress_tready` into the flag) | `egress_paths` on sign-off's wires, eco-1 |
| SRAM paths, SS setup and FF hold | ≥ 0 | +58.9 ps read, +8.8 ps into an SRAM (estimates) | `sram_paths` on sign-off's wires, eco-1 |
| TNS | 0 | 0 | sign-off, eco-1 |
| Clock skew | 60 ps | 30.2 ps (sign-off) | sign-off clocks and clock report, eco-1 |
| Port registers from the mean | 35.45 ps | within 13.7, 9.9 and 8.8 ps at SS, TT, FF | sign-off clocks, eco-1 |
| SLVT share of cells | ≤ 32% | 19.3% | `vt_share`, eco-1 |
| Static IR drop per rail | ≤ 2% | 0.62% VDD, 0.64% VSS (estimate) | sign-off ir, eco-1 |
| Utilization at placement | 62% sizing | 61.9% | floorplan check, closure-3 (unchanged by the ECO) |
| Spare cells | about 1% | 1,360 in 85 groups (1.1%), 8 used by release 1.3, 1,352 free | `check_eco_spares`, eco-1 |
| Scan chains | eight, balanced | 4 of 2,872 and 4 of 2,873 flops, every chain flushed | scan flush, eco-1 |
| Overflow at the SRAM columns | none (design review R7) | 1 cell, one track over, and 0 elsewhere (missed) | flow, closure-3 (not rerun by the ECO) |
| Router violations | 0 | 0 | flow and sign-off routing, eco-1 |
| DRC markers | 0 | 0 judged in sign-off's 161 windows; 0 outside the 12 unjudged stock rules in all 804 windows | sign-off drc and `make drc_full`, eco-1 |
| Stall test, RTL and netlist | passes | passes, 3 profiles each | `tests/stall/run.sh`, eco-1 |
| Resets at the word groups, RTL and netlist | passes | passes, 65 resets each | `tests/reset/word_groups.sh`, eco-1 |
| Enable and broadcast group | reported | +89.8 ps setup SS, +10.1 ps hold FF | `path_group_report`, eco-1 |
| Power at TT, workload | none | 112.5 mW, SRAMs 36.2 mW (estimate) | sign-off power, eco-1 |
| Line and branch coverage | 90% | 100% and 100% | sign-off coverage, eco-1 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% | sign-off mutants, eco-1 |

Every figure that involves the SRAMs is an estimate, because the SRAM's timing
view is typical only (scaled to each corner from the kit's own cells) and its
power is the 2 mW per active SRAM of the requirements.

The requirements estimated about 90,000 placed cells. The block is larger:
its synthesized netlist has 105,661 cells with 22,979 registers (106,695
cells and 22,980 registers for the patched sources), and closure-3 places
115,463 cells, 1,360 of them spares. Each lane keeps sixteen 124-bit element
registers and two pipelined multipliers, and the scan unit keeps a file of 25
elements and a 16-entry total queue; four lanes are what sixteen SRAMs and 10
cycles per tuple need. The specification gives the size of each unit under
Size by unit, and nothing was cut or added to reach the estimate.

What stays open is listed in `signoff/pending`: two mutants that survive
because they cannot change a port (each argued there), and the row
`drc_coverage`, whose reason starts with 'tool:' because sign-off's drc check
draws 161 of the die's 804 windows and cannot reach the rest (tried again on
eco-1, with the same 161). The project's own whole-die run of the same deck
(`make drc_full`, part of `make signoff`) stands in for it. It checks every
window of the die and fails on any marker of a rule that sign-off's report of
the same layout does not list as unjudged. The rtl check rests 2,253 of
73,328 compare points in the multipliers on random cycles rather than a
proof, which its note says; the project's own equivalence run on the ECO
netlist passes. Global route of closure-3 left one overflowed cell at an SRAM
column, one track over, where the design review asks for none; detailed
routing is clean, and the ECO did not route the die globally again. The
abstract of release 1.3 is not byte for byte release 1.2's: its size and pins
are, but its obstructions, which are drawn from the routed shapes, differ on
M3 to M7 over the rerouted nets.

## Using it

The test command, which CI runs, is:

    make test

It checks the SRAM's corner scales in both SDCs against the kit's libraries,
applies `eco/egress_tuser.patch` to a copy of the sources, and runs on that
copy the model test, the unit tests, the top testbench at 2, 3 and 5 lanes,
the resets aimed at the word groups on the tuple bus and sign-off's function
checks (lock, design, testbench, coverage and mutants). It then runs the
layout flow at full size through detailed and ECO routing, which rebuilds
release 1.2's layout, checks that layout against release 1.2's DEF, makes the
metal-only ECO on it, and runs the project's own checks, the early sign-off
run on the placed design and the equivalence check of the ECO netlist against
the patched RTL. `make signoff` rebuilds every result from a clean checkout to
GDS, the ECO included, runs the project's own checks on the ECO layout and the
whole sign-off, records its figures in `runs/signoff.csv`, and then runs the
kit's DRC deck over every window of the die against sign-off's report of the
same layout. `make views` builds the hand-off views of the ECO layout (GDS,
LEF, Liberty, netlist, SPEF and one SDC per mode and corner) and checks them;
[doc/integration.rst](doc/integration.rst) describes them.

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
- [doc/release.rst](doc/release.rst): releases 1.3, 1.2, 1.1 and 1.0, their
  figures, views and open items.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records,
  [runs/eco-1.rst](runs/eco-1.rst) for the layout handed off and
  [runs/closure-3.rst](runs/closure-3.rst) for its base.
