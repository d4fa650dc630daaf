Trial 3: first routed layout and its sign-off layout checks
============================================================

The trial netlist (LANES = 4, the scan unit in place) was taken through every
stage to GDS on the 596 x 99 um outline of the plan, and sign-off's layout,
deck, structure and crossing checks were run on a copy of its results
(``signoff run signoff/pgu.toml -D flow=build/snap1 --only
layout,decks,structure,crossings``). Timing, gate simulation and equivalence
were not part of that run.

Results
-------

==========================  ============================================
Item                        Result
==========================  ============================================
synth_cells, registers      110,165 and 23,961, 16 SRAMs
placed cells                118,673 (SLVT 14%)
setup at SS after routing   +3.7 ps (flow's extraction)
hold after routing          +5.8 ps
global route overflow       414 gcells at the SRAM column pin edges, 85 elsewhere
router violations           0
utilization                 77% of a 59,234 um2 core
placement, grid, macros     pass
routing, lvs, crossings     pass
power                       117.7 mW at TT on the workload (estimate)
ir                          fail: 2.68% on VDD, 2.75% on VSS against 2%
drc                         fail: M6.W.2 (258 markers), V7.M7.EN.1 (66)
structure                   fail: four constant egress bits not listed
==========================  ============================================

The report's lines::

   FAIL  ir           0 of 2 items passed, 1106 s
           fail drop/VDD: 2.6823 % (at most 2), 18.8 mV at clkbuf_3_6__f__027962_ (580.554, 42.93)
   FAIL  drc          3 of 5 items passed, 1910 s
           fail rule/M6.W.2: 258 of 'Max. vertical width of M6 : 640nm' at (400.98, 70.96) in pgu ...
           fail rule/V7.M7.EN.1: 66 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Diagnosis and fixes
-------------------

The four constant egress bits are the top bits of canonical words, which are
always 0, so they are listed under ``[[allow]]`` in the sign-off
configuration.

The drop is worst at the east end, where the grid is fed only over its M9 pin
shapes and the egress and lane 3 draw their current furthest from them. The
drc markers sit on the grid's via stacks from the M5 straps up to M8, where
the stacked M6 and M7 landing shapes are wider than M6 allows and enclose V7
too narrowly. Both are grid faults and stay listed in ``signoff/pending``
until the grid is reworked. The outline was resized at RTL freeze.

The clock-tree report on this layout read 70.6 ps of skew at SS, over the
60 ps target, because one gated word of the scan unit ran 20 ps late. The
next tree of the same flow measured 42.7 ps.
