# Zamosc-PGU: permutation grand-product unit

The permutation grand-product unit (PGU) is one block of a STARK prover chip. It
takes a stream of tuples (w, id, σ) and returns, for each tuple, the running
product of n/d with n = w + β·id + γ and d = w + β·σ + γ, in the extension
field F_p[x]/(x^4 − 11) over p = 2^31 − 2^27 + 1. Four chunk lanes take 64-tuple
chunks in turn, each with two modular multipliers and four fakeram7_64x256 slot
memories, and a scan unit batch-inverts the chunk totals and runs the carry
chain across chunks. The block is built flat in ASAP7 for 1.41 GHz (709 ps) at
the slow corner (SS, 0.63 V, 100 C), in a 6:1 strip with the ingress on the west
edge and the egress on the east.

![Routed layout](runs/layout_routed.png)

The picture shows the routed layout of run `freeze-5`: sixteen SRAMs in eight columns, two
per column, flush with the north and south edges, with each lane's logic
between its two columns and the scan unit in the centre.

## Status

The whole sign-off passes: `signoff run signoff/pgu.toml` ended with SIGNOFF
PASS on run `freeze-5` of [runs/runs.rst](runs/runs.rst), with the RTL frozen
at commit 7eca74c and the flow of commit 86d8192, and its figures are recorded
in `runs/signoff.csv`. The die is 650.16 × 112.32 µm (core 648 × 108 µm).
Items that sign-off does not judge and that remain open are listed in
`signoff/pending`: 6 overflowed global-route cells at the SRAM columns, which
the design review asks to be none, and the cell count above the plan.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 10.0 cycles per tuple | 10.000 | bench `+test=workload` |
| Setup slack, worst of both modes and corners | ≥ 0 | +29.7 ps (func, SS) | sign-off, freeze-5 |
| Hold slack, func and shift | ≥ 0 | +4.6 ps (FF) | sign-off, freeze-5 |
| Clock skew | 60 ps | 46.3 ps SS, 37.3 ps FF | clock report, freeze-5 (extracted wires) |
| Port registers from the mean | 35 ps | within 6.9 ps SS, 9.6 ps FF | sign-off clocks, freeze-5 |
| SLVT share of cells | ≤ 32% | 20.1% | `vt_share`, freeze-5 |
| Static IR drop per rail | ≤ 2% | 0.92% VDD, 0.85% VSS | sign-off, freeze-5 (estimate) |
| Utilization at placement | 62% sizing | 62.3% | floorplan check, freeze-5 |
| Placed cells | about 90,000 | 117,677 | flow, freeze-5 |
| Overflow at the SRAM columns | none (design review) | 6 cells, 3 elsewhere | flow, freeze-5 |
| Router violations | 0 | 0 | flow, freeze-5 |
| DRC markers | 0 | 0 in each of 3 draws of 159 windows | sign-off, freeze-5 |
| Power at TT, workload | none | 119.2 mW, SRAMs 36.2 mW (estimate) | sign-off, freeze-5 |
| Line and branch coverage | 90% | 100% and 100% | sign-off, freeze-5 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90% | sign-off, freeze-5 |

The SRAM's timing view is typical only and its power is an estimate, so every
figure that involves the SRAMs is an estimate.

## Using it

The test command, which CI runs, is:

    make test

It runs the model test, the unit tests, the sign-off function checks (lock,
design, testbench, coverage and mutants), the layout flow at full size through
detailed routing with the project's own checks, the early sign-off run on the
placed design and the equivalence check of the routed netlist. `make signoff`
rebuilds every result from a clean checkout to GDS and runs the whole sign-off.
`make views` builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
SDC).

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every result;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also gives their versions and
  which of them runs each step;
- Verilator, OpenROAD, KLayout and Python 3.11 or later, with the ASAP7
  platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, schedule,
  memories, stalls, reset, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports and what is seen at them.
- [doc/integration.rst](doc/integration.rst): how the block goes into the
  chip.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the runs that cover them.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records.
