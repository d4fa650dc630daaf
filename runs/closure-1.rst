Closure 1: a 6:1 die, β and γ in word groups, and units held to their columns
==============================================================================

Freeze-5 passed sign-off with two things left that keep it from hand-off. Its
die was 650.16 × 112.32 µm, 5.79:1, around a 6:1 core, and its global route
left 6 overflowed cells at the SRAM columns and 3 elsewhere. Closure-1 makes
the die 6:1, takes β and γ off the column crossings, and places every unit in
its own column. It is the layout that is handed off.

Outline
-------

The die is 660.96 × 110.16 µm (6.000:1, 72,811 µm²), with a core of 392 rows
by 12,200 sites (658.8 × 105.84 µm), sized from the frozen netlist as the
specification derives under Core size. The floorplan and scan check now fails
a die more than one row from 6:1, and ``tests/floorplan/bad_aspect.sh`` shows
it failing on freeze-5's die::

   check_floorplan: FAIL aspect: die 650.16 x 112.32 um is 5.788:1, -23.76 um from 6:1 in width (at most 1.62)

Run outline-1 placed the frozen netlist on the new die, and global route left
5 overflowed cells at the columns and 10 elsewhere, so the outline alone
changes little.

Diagnosis
---------

The freeze-5 record traced the remaining cells to the double column between
lanes 2 and 3, where every bus to the east half crosses. β and γ crossed there
as 248 wires beside every tuple. That congestion report is the reason for the
one RTL change after the freeze: β and γ now travel once per chunk in three
word groups on the tuple bus's own word fields (commit 880fb3f, design review
R12 to R15). Synthesis went from 108,047 to 106,830 cells and from 23,961 to
22,979 registers.

On run serial-1 the overflow fell to 2 cells at the columns and 1 elsewhere,
both column cells in the south margin at a pin edge::

   comment: capacity:28 usage:29 congestion:1
   bbox = (528.3900, 0.5700) - (528.9600, 1.1400) on Layer -

A picture of serial-1 with the cells coloured by unit (``make picture``) and a
count of the registers by place showed why. The lanes' logic sat in their own
columns, but 655 of the scan unit's 1,984 total-queue flops lay east of lane
2, pulled towards the egress by the queue's head, and the queue's traffic ran
along the south edge across the double column. On freeze-5 the same count had
shown lanes 2 and 3 a whole column east of their SRAMs, with the scan unit in
lane 3's column.

Attempts
--------

Two remedies were tried, each judged at global route.

* The product total queue was moved into the egress, with the totals sent as
  four words from the scan unit (reviewed as R17 to R19). On queue-1 the scan
  unit stayed in the centre, but the queue did not fit the 19 µm egress
  region and spilled over lane 3's column into lane 2, which gave 17 cells at
  the columns. With a 27 µm egress region (queue-2) the placer scattered the
  lanes again, 11 and 9, and slack fell to −28.1 ps.
* Every cell was held to a region of its unit for the first global placement:
  the ingress, each lane's logic column between its SRAMs' halos, the centre
  and the egress. Cells without a unit in their name go with the registers
  they feed (``scripts/unit_sizes.py --assign``). The router's regions admit
  no other cell, so the first placement runs on wire length alone, and the
  regions are removed before the timing-driven refinement, which lets repair
  and the tree place buffers anywhere. Queue-3 and serial-2 stopped at global
  placement, because the regions left no rows for the taps and the buffers of
  timing-driven placement, until the taps were given the region they stand
  in and the timing-driven pass was moved after the regions.

With the regions and the queue in the egress (queue-4), global route left 2
and 16. With the regions and the queue in the scan unit (serial-3), it left
none at the columns and 1 elsewhere, so the queue stays in the scan unit and
the regions are kept. The centre is 64 µm wide, so that the scan unit fits at
the placement density.

========  ==========================  ===============  ===============  =============
Run       Change                      Overflow at      Placement WNS    Global route
                                      columns, else    (ps, ideal)      WNS (ps)
========  ==========================  ===============  ===============  =============
freeze-5  frozen RTL, 6:1 core        6, 3             −23.9            +22.7
outline-1 6:1 die                     5, 10            −669.3           +22.9
serial-1  β and γ in word groups      2, 1             −90.0            +22.1
queue-1   queue in the egress         17, 2            −403.3           +19.7
queue-2   and a 27 µm egress          11, 9            −70.6            −28.1
queue-4   and unit regions            2, 16            +13.5            +25.2
serial-3  unit regions                0, 1             +10.8            +21.5
closure-1 as serial-3, on 8 threads   0, 1             +10.8            +21.5
========  ==========================  ===============  ===============  =============

Closure-1 ran the committed flow on 8 threads through GDS. Detailed routing
ended at +21.4 ps setup and +7.2 ps hold with no router violation, and the ECO
stage had nothing to reroute.

Cells by unit
-------------

``make unit_sizes`` counts the routed cells of closure-1 by unit, with each
lane's four SRAMs (6,224.4 µm²) in its area. Repair, the clock tree and the
scan enable tree bring the 106,830 cells of synthesis to the 122,750 of the
table, of which sign-off counts 122,734 as placed cells, and fill, decaps and
taps add 154,982.

==============  =======  =========  ==========
Unit            Cells    Registers  Area (µm²)
==============  =======  =========  ==========
ingress         4,367    897        634.3
lane 0          22,507   3,813      9,577.3
lane 1          23,444   3,813      9,663.4
lane 2          24,565   3,813      9,758.2
lane 3          22,146   3,813      9,588.4
scan unit       19,520   6,183      3,771.8
egress          3,296    635        461.6
control         43       12         6.7
clock tree      1,566    0          335.2
scan enable     1,282    0          116.0
unloaded        14       0          0.8
==============  =======  =========  ==========

The unloaded cells are the eight scan_out drivers that the stitching replaced
and the tie cells that fed them.

Sign-off
--------

``make signoff`` ran on a clean checkout of commit e42bf6c with an empty
build folder. It rebuilt the layout through GDS (the same DEF as closure-1,
byte for byte), ran the project's own checks and then the whole sign-off with
``--record`` on three jobs, in 1 h 34 min and at most 11 GB. The last line was::

   SIGNOFF PASS pgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in that checkout, which has no locked limits
beside it. It passes in the release run below. The figures are in
``runs/signoff.csv``.

==========================================  ===================  ===================
Figure                                      freeze-5             closure-1
==========================================  ===================  ===================
die (µm)                                    650.16 × 112.32      660.96 × 110.16
global-route overflow, columns and else     6 and 3              0 and 1
setup slack, func SS (ps)                   +29.7                +19.4
hold slack, FF, both modes (ps)             +4.6                 +6.9
TNS (ps)                                    0                    0
router violations                           0                    0
clock skew (ps)                             50.5                 35.0
port registers from the mean, SS/TT/FF      6.9, 7.7, 9.6        11.8, 7.6, 7.7
clock slew (ps)                             33.5                 30.5
IR drop, VDD and VSS                        0.92%, 0.85%         0.72%, 0.82%
power at TT on the workload (mW)            119.2                111.5
SRAM power, clock power (mW)                36.2, 19.5           36.1, 17.4
placed cells (sign-off's count)             117,677              122,734
wire length (m)                             1.54                 1.29
mutants caught, all and control             29 of 30, 18 of 20   28 of 30, 19 of 20
==========================================  ===================  ===================

The placed cell count of sign-off includes the hold and repair buffers that
the routing stages add; the flow counts 114,669 cells at detailed placement.
The power and drop figures rest on the typical-only SRAM view and on 2 mW per
active SRAM, so they are estimates. The rtl check again rests 2,259 of 73,325
compare points on 20,000 random cycles rather than a proof, all in the
multipliers' folding registers; the project's own equivalence run on the
routed netlist passed.

Worst paths
-----------

Setup, func at SS, +19.4 ps: from ``egress_tready`` (input delay 355 ps from
the reference register's clock at 464.3 ps) to
``u_egress.u_fifo.entry[42]``. The data path is the input buffer, the AND that
forms the pop, two buffers, two AO32 of the FIFO's shift multiplexer and two
hold buffers, eight stages in 231 ps. The output FIFO's registers are clocked
61.5 ps before the reference register, which costs as much as the logic. The
next step would be to take that skew out of the tree for the egress port
registers, or to let the hold buffers go by giving ``egress_tready`` its real
minimum delay, before any change to the FIFO.

::

   0.8193 v input external delay
   0.8239 v egress_tready (in)
   0.8431 v input10630/Y (BUFx12f_ASAP7_75t_SL)
   0.8702 v remap21377/Y (AND2x2_ASAP7_75t_SL)
   0.9605 v _175714_/Y (AO32x1_ASAP7_75t_SL)
   0.9913 v _190327_/Y (AO32x1_ASAP7_75t_SL)
   1.0501 v hold17559/Y (BUFx2_ASAP7_75t_R)
   1.0502 v u_egress.u_fifo.entry[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   1.0696   data required time
   0.0194   slack (MET)

Hold, func and shift at FF, +6.9 ps: from ``region[1].u_lane.addend[12]`` to
the scan input of ``region[1].u_lane.gamma_next[91]``, a direct wire of the
scan chain with no cell between. The capture clock comes 41.5 ps after the
launch clock, through two different leaf buffers of lane 1's gated tree, and
the 29.4 ps clock-to-output barely covers it with the 8 ps uncertainty. The
same path is worst in both modes, since functional mode also times the scan
input. The next step would be to stitch each chain in the order of the
clock-tree leaves, so that neighbours on a chain share a leaf, or to raise the
hold margin of the repair after the tree.

The enable and broadcast group reads +85.6 ps setup at SS and +6.4 ps hold at
FF in the project's own path-group report.

Own checks
----------

Each ran inside ``make signoff`` on the same layout, and each failed on its
bad input in the same run.

==========================  ===========================================================
Check                       Result on closure-1
==========================  ===========================================================
floorplan and scan          pass: 6.000:1, utilization 62.1%, 8 chains of 2,872 and 2,873
scan flush                  pass: every chain shifts its pattern from scan_in to scan_out
four-state reset            pass on the routed netlist
stall test                  pass on the RTL and the routed netlist, 3 profiles each
SLVT share                  12.5% (limit 32%)
clock report                skew 25.7, 29.6, 32.7 ps at SS, TT, FF; port registers
                            within 14.1, 8.7, 7.6 ps of the mean
enable_broadcast report     setup +85.6 ps at SS, hold +6.4 ps at FF
equivalence                 pass, routed netlist against the RTL with scan_en at 0
==========================  ===========================================================

Two own checks had to follow the new repair. The floorplan check lost chain 0
after 1,641 flops, because repair put the egress stall flag's output, which
also feeds the next scan flop, through a tree of inverters deeper than the
eight levels it followed. The scan flush stopped at every scan_out gate,
because repair built part of the scan_en tree from inverter pairs. Both now
follow such trees, and both still fail on their bad inputs.

DRC coverage
------------

Sign-off's drc check draws 161 of the die's 804 windows of 10 µm, and its
report gives only that count. The window layouts it keeps show which windows
were drawn, and ``scripts/drc_windows.py`` places them on the die's grid.
The default draw, in the release run, and the draws of ``--seed 2`` to ``7``,
each with its own output folder, found no judged marker. Together they checked
437 distinct windows of 804. The lines below come from the release checkout,
whose sign-off folder is ``build/signoff/pgu``, with the other draws' folders
beside it::

   drc_windows: build/signoff/pgu: 161 windows, 161 distinct, 161 new, 161 so far
   drc_windows: build/drc_seed2: 161 windows, 161 distinct, 99 new, 260 so far
   drc_windows: build/drc_seed7: 161 windows, 161 distinct, 16 new, 437 so far
   drc_windows: 437 of 804 windows checked in 7 draws

The draws favour the logic: 325 of the 396 windows outside the SRAM columns
were checked, and 112 of the 408 windows over them, where the SRAMs are
abstracts and only the upper metals and the grid are drawn. Each new draw
added fewer windows, from 99 to 16, so the 367 windows left were not reached
in the time of this run, and they have not been through the deck. The
script fails on a run folder without window layouts, as on
``build/nonexistent``.

Not run
-------

The hand-off views were built once, on the closure-1 layout in the working
build, which is the same DEF. No run aims a reset at the word-group cycles of
a frozen chunk (design review R12).
