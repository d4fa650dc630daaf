Layout runs
===========

Each row is one run of the flow at full size (LANES = 4, sixteen SRAMs) on
8 threads. Slack is the flow's own figure at SS with 5% derates and 21 ps of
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
