Layout runs
===========

Each row is one run of the flow at full size (LANES = 4, sixteen SRAMs, or
four deep SRAMs for the derivative's runs deep-N) on 8 threads. Slack is the flow's own figure at SS with 5% derates and 21 ps of
setup uncertainty (hold at the fast corner). Overflow is the count of
overflowed global-route cells, and area is the standard-cell and SRAM area
with the utilization of the core. The record of each run that decided
something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (µm²)
     - Record
   * - trial-1
     - scan unit as a stand-in
     - detail place
     - −2.2
     - −2.2
     - not run
     - not run
     - not run
     - 41,600, 70%
     - none
   * - trial-2
     - trial netlist
     - detail route
     - +7.0
     - 0
     - +6.3
     - 357 at SRAM columns, 156 elsewhere
     - 0
     - 45,902, 77%
     - none
   * - trial-3
     - trial netlist
     - GDS, sign-off layout checks
     - +3.7
     - 0
     - +5.8
     - 414 at SRAM columns, 85 elsewhere
     - 0
     - 45,424, 77%
     - :doc:`trial-3`
   * - freeze-1
     - frozen (commit 7eca74c)
     - GDS, full sign-off
     - +26.4
     - 0
     - +5.6
     - 405 at SRAM columns, 136 elsewhere
     - 3
     - 45,466, 65%
     - :doc:`freeze-1`
   * - freeze-2
     - frozen (commit 7eca74c)
     - GDS, full sign-off
     - +20.7
     - 0
     - +7.5
     - 22 at SRAM columns, 16 elsewhere
     - 3, 0 after ECO route
     - 45,301, 65%
     - :doc:`freeze-4`
   * - freeze-3
     - frozen (commit 7eca74c)
     - GDS
     - +23.5
     - 0
     - +7.3
     - 33 at SRAM columns, 28 elsewhere
     - 3, 0 after ECO route
     - 45,199, 65%
     - :doc:`freeze-4`
   * - freeze-4
     - frozen (commit 7eca74c)
     - GDS, full sign-off
     - +20.7
     - 0
     - +7.3
     - 17 at SRAM columns, 29 elsewhere
     - 3, 0 after ECO route
     - 45,244, 65%
     - :doc:`freeze-4`
   * - floor-1
     - frozen (commit 7eca74c)
     - global route
     - +20.0
     - 0
     - +6.1
     - 34 at SRAM columns, 26 elsewhere
     - not run
     - 45,367, 65%
     - :doc:`freeze-5`
   * - floor-2
     - frozen (commit 7eca74c)
     - global route
     - +22.6
     - 0
     - +5.6
     - 26 at SRAM columns, 13 elsewhere
     - not run
     - 45,055, 64%
     - :doc:`freeze-5`
   * - floor-3
     - frozen (commit 7eca74c)
     - global route
     - +27.0
     - 0
     - +5.7
     - 52 at SRAM columns, 19 elsewhere
     - not run
     - 46,328, 66%
     - :doc:`freeze-5`
   * - floor-4
     - frozen (commit 7eca74c)
     - global route
     - +22.3
     - 0
     - +6.1
     - 5 at SRAM columns, 12 elsewhere
     - not run
     - 45,394, 65%
     - :doc:`freeze-5`
   * - floor-5
     - frozen (commit 7eca74c)
     - global route
     - +27.0
     - 0
     - +5.4
     - 4 at SRAM columns, 8 elsewhere
     - not run
     - 45,192, 65%
     - :doc:`freeze-5`
   * - floor-6
     - frozen (commit 7eca74c)
     - GDS
     - +27.6
     - 0
     - +7.5
     - 2 at SRAM columns, 13 elsewhere
     - 0
     - 45,257, 65%
     - :doc:`freeze-5`
   * - floor-7
     - frozen (commit 7eca74c)
     - global route
     - −15.1
     - −680
     - +6.7
     - 4 at SRAM columns, 4 elsewhere
     - not run
     - 45,689, 65%
     - :doc:`freeze-5`
   * - floor-8
     - frozen (commit 7eca74c)
     - global route
     - +22.4
     - 0
     - +7.2
     - 11 at SRAM columns, 10 elsewhere
     - not run
     - 44,711, 64%
     - :doc:`freeze-5`
   * - floor-9
     - frozen (commit 7eca74c)
     - global route
     - +15.3
     - 0
     - +5.1
     - 49 at SRAM columns, 22 elsewhere
     - not run
     - 45,598, 65%
     - :doc:`freeze-5`
   * - floor-10
     - frozen (commit 7eca74c)
     - global route
     - +26.1
     - 0
     - +4.7
     - 3 at SRAM columns, 21 elsewhere
     - not run
     - 45,130, 64%
     - :doc:`freeze-5`
   * - floor-11
     - frozen (commit 7eca74c)
     - global route
     - −71.6
     - −27,534
     - +6.2
     - 5 at SRAM columns, 4 elsewhere
     - not run
     - 45,439, 65%
     - :doc:`freeze-5`
   * - freeze-5
     - frozen (commit 7eca74c)
     - GDS, full sign-off
     - +34.0
     - 0
     - +7.5
     - 6 at SRAM columns, 3 elsewhere
     - 0, 0 after ECO route
     - 45,425, 65%
     - :doc:`freeze-5`
   * - outline-1
     - frozen (commit 7eca74c)
     - global route
     - +22.9
     - 0
     - +5.0
     - 5 at SRAM columns, 10 elsewhere
     - not run
     - 45,476, 65%
     - :doc:`closure-1`
   * - serial-1
     - β and γ in word groups (commit 880fb3f)
     - global route
     - +22.1
     - 0
     - +5.8
     - 2 at SRAM columns, 1 elsewhere
     - not run
     - 44,394, 64%
     - :doc:`closure-1`
   * - queue-1
     - total queue in the egress (not kept)
     - global route
     - +19.7
     - 0
     - +6.8
     - 17 at SRAM columns, 2 elsewhere
     - not run
     - 44,581, 64%
     - :doc:`closure-1`
   * - queue-2
     - total queue in the egress (not kept)
     - global route
     - −28.1
     - −1,856
     - +6.3
     - 11 at SRAM columns, 9 elsewhere
     - not run
     - 44,483, 64%
     - :doc:`closure-1`
   * - queue-3
     - total queue in the egress (not kept)
     - global place (failed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`closure-1`
   * - queue-4
     - total queue in the egress (not kept)
     - global route
     - +25.2
     - 0
     - +6.1
     - 2 at SRAM columns, 16 elsewhere
     - not run
     - 44,244, 63%
     - :doc:`closure-1`
   * - serial-3
     - β and γ in word groups (commit 880fb3f)
     - global route
     - +21.5
     - 0
     - +5.2
     - 0 at SRAM columns, 1 elsewhere
     - not run
     - 44,131, 63%
     - :doc:`closure-1`
   * - closure-1
     - β and γ in word groups (commit 880fb3f)
     - GDS, full sign-off
     - +21.4
     - 0
     - +7.2
     - 0 at SRAM columns, 1 elsewhere
     - 0, 0 after ECO route
     - 44,131, 63%
     - :doc:`closure-1`
   * - pins-1
     - as closure-1, pins from the plan
     - GDS, full sign-off, whole-die DRC
     - +21.8
     - 0
     - +7.6
     - 0 at SRAM columns, 5 elsewhere
     - 0, 0 after ECO route
     - 44,131, 63%
     - :doc:`closure-2`
   * - closure-2
     - as pins-1, AO211x2 barred
     - GDS, full sign-off, whole-die DRC
     - +21.4
     - 0
     - +6.9
     - 0 at SRAM columns, 5 elsewhere
     - 0, 0 after ECO route
     - 44,336, 64%
     - :doc:`closure-2`
   * - scale-1
     - as closure-2, SRAM scaled at its corners
     - ECO route
     - +29.1
     - 0
     - +7.4
     - 0 at SRAM columns, 6 elsewhere
     - 0, 0 after ECO route
     - 44,121, 63%
     - :doc:`closure-3`
   * - closure-3
     - as scale-1, 85 spare groups
     - GDS, full sign-off, whole-die DRC
     - +31.7
     - 0
     - +6.2
     - 1 at SRAM columns, 0 elsewhere
     - 0, 0 after ECO route
     - 44,453, 64%
     - :doc:`closure-3`
   * - eco-1
     - closure-3's frozen RTL with ``eco/egress_tuser.patch``, in 8 spare cells
     - metal-only ECO, GDS, full sign-off, whole-die DRC
     - +31.7
     - 0
     - +6.2
     - not run again (21 nets rerouted incrementally)
     - 0
     - 44,453, 64%
     - :doc:`eco-1`
   * - control-1
     - release 1.3 folded into the sources (commit 6326432)
     - GDS, sign-off power check
     - +30.5
     - 0
     - +7.4
     - 0 at SRAM columns, 4 elsewhere
     - 0, 0 after ECO route
     - 44,502, 64%
     - :doc:`closure-4`
   * - gates-1
     - ten gated register groups a lane, the factor words among them
     - ECO route
     - +20.7
     - 0
     - +5.8
     - 0 at SRAM columns, 3 elsewhere
     - 0, 0 after ECO route
     - 45,070, 65%
     - :doc:`closure-4`
   * - closure-4
     - nine gated register groups a lane (commit 175e3dc)
     - GDS, full sign-off, whole-die DRC
     - +28.9
     - 0
     - +7.9
     - 0 at SRAM columns, 2 elsewhere
     - 0, 0 after ECO route
     - 45,264, 65%
     - :doc:`closure-4`
   * - speed-1
     - closure-4's layout timed at 666 ps (commit c6de86c)
     - sign-off timing group
     - −8.0 (sign-off)
     - −205.3
     - +6.7
     - as closure-4
     - as closure-4
     - as closure-4
     - :doc:`speed-1`
   * - speed-2
     - as closure-4, flow at 666 ps (commit c6de86c)
     - ECO route, sign-off timing group
     - +14.8
     - 0
     - +5.3
     - 1 at SRAM columns, 21 elsewhere
     - 0, 0 after ECO route
     - 45,019, 65%
     - :doc:`speed-1`
   * - speed-3
     - as closure-4, flow at 666 ps, scan order by gate (commit 9d7e2bc)
     - ECO route, sign-off timing, power and IR
     - +14.8
     - 0
     - +5.6
     - 0 at SRAM columns, 3 elsewhere
     - 0, 0 after ECO route
     - 44,802, 64%
     - :doc:`speed-1`
   * - closure-5
     - as closure-4, flow at 666 ps, scan order by gate (commit aae1752)
     - GDS, full sign-off, whole-die DRC
     - +14.8
     - 0
     - +5.6
     - 0 at SRAM columns, 3 elsewhere
     - 0, 0 after ECO route
     - 44,802, 64%
     - :doc:`closure-5`
   * - deep-1
     - derivative RTL of commit be7acf1 with the SDCs before review R46, core of 8,000 sites
     - ECO route
     - +25.6
     - 0
     - +5.9
     - 0
     - 0, 0 after ECO route
     - 29,726, 65%
     - :doc:`deep-1`
   * - deep-2
     - as deep-1, core of 8,006 sites (frozen outline)
     - ECO route, sign-off timing, power and IR
     - +23.4
     - 0
     - +7.2
     - 0
     - 0, 0 after ECO route
     - 29,729, 65%
     - :doc:`deep-1`
   * - deep-3
     - SRAM scales on the deep SRAM (commits be7acf1 and 00ba3c4)
     - ECO route
     - +29.1
     - 0
     - +5.4
     - 2 at SRAM columns, 0 elsewhere
     - 0, 0 after ECO route
     - 29,878, 65%
     - :doc:`deep-1`
   * - deep-4
     - as deep-3, grid stacks cleared at the SRAMs' north edges
     - ECO route
     - +22.3
     - 0
     - +5.4
     - 4 at SRAM columns, 1 elsewhere
     - 0, 0 after ECO route
     - 29,762, 65%
     - :doc:`deep-1`
   * - deep-5
     - as deep-4, soft blockages over the channel (commit b3bdb25)
     - ECO route, sign-off timing, power and IR
     - +21.6
     - 0
     - +5.7
     - 0 at SRAM columns, 2 elsewhere
     - 0, 0 after ECO route
     - 29,905, 65%
     - :doc:`deep-1`
   * - deep-closure-1
     - as deep-5 (commit ef57048), rebuilt by make signoff DESIGN=pgu_deep
     - GDS, full sign-off (power and ir open), whole-die DRC
     - +21.6
     - 0
     - +5.7
     - 0 at SRAM columns, 2 elsewhere
     - 0, 0 after ECO route
     - 29,905, 65%
     - :doc:`deep-closure-1`
   * - deep-6
     - as deep-closure-1, one more halo row north of each SRAM (working copy, not committed)
     - ECO route, targeted DRC
     - +13.5
     - 0
     - +6.2
     - 0 at SRAM columns, 2 elsewhere
     - 0, 0 after ECO route
     - 29,959, 65%
     - :doc:`deep-closure-1`
   * - ports-1
     - ports closed at edge 1 of a reset, stall raised only near a pop slot, every clock gate in the path group (commit add631f)
     - GDS, full sign-off (all but the record passed), project's checks up to the SRAM path check
     - +5.9
     - 0
     - +5.4
     - 0 at SRAM columns, 12 elsewhere
     - 0, 0 after ECO route
     - 44,626, 64%
     - :doc:`closure-6`
   * - closure-6
     - as ports-1, 8 ps more hold margin at the SRAM clock pins in the repair (commit 4bad56c)
     - GDS, full sign-off, whole-die DRC
     - +6.5
     - 0
     - +7.5
     - 0 at SRAM columns, 19 elsewhere
     - 0, 0 after ECO route
     - 44,709, 64%
     - :doc:`closure-6`

Placement figures of freeze-1: WNS −101.8 ps and TNS −2,260 ps at detailed
placement with ideal clocks, all inside the multipliers, repaired after the
clock tree to +8.0 ps. Cells: 108,047 synthesized, 117,985 placed, 136,099
after routing (fill, taps and decaps left out).

Placement figures of the later runs, at detailed placement with ideal clocks
and after the clock tree: freeze-2 (flow of commit d1c0759) −33.4 ps and
+6.2 ps, freeze-3 −26.2 ps and +17.1 ps, freeze-4 (flow of commit 79f4272)
−232.7 ps (TNS −3,568 ps) and +3.1 ps. The placed slack moves by up to 200 ps
between runs whose placement inputs differ only in the grid or in two cells
per chain, and the repairs after the tree close it every time. Cells of
freeze-4: 108,047 synthesized, 117,540 placed.

The floor runs tried the pins, the centre and the grid against the overflow
at the SRAM columns, each from the frozen netlist, and the figures of those
that stopped at global route are that stage's. Freeze-5 (flow of commit
86d8192) placed at −23.9 ps (TNS −109 ps) with ideal clocks and reached
+8.7 ps after the tree. Cells of freeze-5: 108,047 synthesized, 117,677
placed.

The outline, serial, queue and closure runs have the 660.96 × 110.16 µm die
(core 658.8 × 105.84 µm). Outline-1 placed the frozen netlist on it. At
detailed placement with ideal clocks, outline-1 reached −669.3 ps, serial-1
−90.0 ps, queue-1 −403.3 ps and queue-2 −70.6 ps, each repaired after the
tree, while queue-4, serial-3 and closure-1, which place every unit in its
region first, reached +13.5, +10.8 and +10.8 ps with no negative slack at all, and
pins-1 and closure-2, with the pins from the plan, +7.4 and +15.6 ps.
Queue-3 stopped at global placement, because the router's regions admit no
cell from outside, and serial-2 stopped in the same way. Cells of closure-1:
106,830 synthesized, 114,669 placed; of pins-1, 106,830 and 114,015; of
closure-2, 106,740 and 113,540.

Scale-1 and closure-3 come from the same netlist, synthesized with the SRAM
scaled at its corners (105,661 cells), and differ only in the spare cells.
They placed at +16.3 and +12.0 ps with ideal clocks and reached +2.4 and
+5.3 ps after the tree. Placed cells: 113,755 and 115,463, the 1,360 spares
included in the second.

Control-1, gates-1 and closure-4 use the flow of release 1.2 unchanged. They
placed at +2.7, +15.6 and +15.6 ps with ideal clocks and reached +1.2, +0.8
and +0.9 ps after the tree. At global route gates-1 read −9.5 ps on one path
(``egress_tready`` into the output FIFO, whose clock comes 66 ps before the
mean) and control-1 and closure-4 +28.4 and +27.3 ps. Cells of control-1:
106,711 synthesized, 115,647 placed; of gates-1, 109,818 and 118,897; of
closure-4, 107,388 and 116,310, the 1,360 spares included in each.

Closure-5 is speed-3's flow with 666 ps as the default, and its routed DEF is
speed-3's byte for byte. Speed-1 is no layout run: it is sign-off's timing of closure-4's routed layout
at 666 ps, and its slack and TNS are sign-off's. Speed-2 and speed-3 are the
flow at 666 ps. They placed at +9.2 and +13.6 ps with ideal clocks, read
−39.4 and −23.1 ps after the tree (against repair's target of +20 ps) and
−13.8 and −18.4 ps at global route (TNS −22.3 and −1,227.2 ps), and ended at
+14.8 ps after routing. Sign-off read +12.0 and +15.6 ps at SS on them. Cells
of speed-2: 108,458 synthesized, 117,393 placed; of speed-3, 108,458 and
118,055, the 1,360 spares included in each.

Ports-1 and closure-6 come from one netlist (104,420 synthesized cells,
114,139 placed, the 1,360 spares included) and the same stages up to the
clock tree. They placed at −12.2 ps with ideal clocks, read −46.1 ps after
the tree and −8.5 ps at global route (TNS −13.8 ps). Sign-off read +10.7 and
+6.3 ps at SS on them.
