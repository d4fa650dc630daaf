Freeze 1: the frozen RTL through GDS and the whole sign-off
============================================================

The RTL was frozen at commit 7eca74c, after the first routed layouts asked for
two changes: the product total and its pop now pass two registers each way
between the scan unit and the egress, and each port keeps its own enable copy.
The outline was then sized from the frozen netlist with scan (42,727 µm² of
cells and SRAMs at 62%), which gave a core of 648 × 108 µm and a die of
650.16 × 112.32 µm. The flow ran from synthesis to GDS on 8 threads in about
7 minutes, and the whole ``signoff run signoff/pgu.toml`` ran on a copy of its
results (``-D flow=build/release1``, 3 cores) in both modes at SS, TT and FF.
That copy was taken before the ECO route stage existed, so sign-off read the
detailed-route database with its 3 router markers.

Flow figures
------------

=============================  ==========================================
Item                           Result
=============================  ==========================================
synthesized cells, registers   108,047 and 23,961, 16 SRAMs
placed cells                   117,985 (SLVT 12.4%, LVT 28.4%)
placed WNS, TNS (ideal clock)  −101.8 ps, −2,260 ps, all in the multipliers
after the clock tree           +8.0 ps setup, +5.2 ps hold
insertion at SS                494 to 526 ps, skew 31.5 ps
port registers from the mean   −8.2 to +12.6 ps at SS
global route                   +22.6 ps, 405 overflowed cells at the SRAM
                               column pin edges, 136 elsewhere
detailed route                 +26.4 ps, hold +5.6 ps, 3 router markers
ECO route                      0 router markers, slack unchanged
utilization at placement       62.3%
SLVT share after routing       18.9% (25,675 of 136,099 cells)
=============================  ==========================================

Sign-off
--------

==============  ====================================================================
Check           Result
==============  ====================================================================
slack           pass in both modes at SS, TT and FF: worst setup +23.8 ps,
                hold +7.1 ps (FF); shift hold +6.0 ps (FF)
electrical      pass
corners,        pass
parasitics
equiv, rtl      pass (scan_en held at 0)
structure,      pass
crossings
bench,          pass; coverage 100% of lines and branches
coverage
gatesim         pass, 24 of 24: every bench run on the synthesized and the final
                netlist, from three random starts and from all ones
placement,      pass
macros, lvs
power           pass, 119.6 mW at TT on the workload (estimate: typical-only SRAM
                view and 2 mW a SRAM)
clocks, sdc,    pass
constrained,
exceptions
routing         fail on the 3 router markers of the detailed-route database; the
                same check on the ECO database passes 6 of 6 items
grid            fail: 288,554 supply pins of fill cells on no net
ir              fail: VDD 2.36%, VSS 3.06% against 2%
drc             fail: M6.W.2 (274 markers) and V7.M7.EN.1 (92) at the grid's via
                stacks, in the windows that the deck samples
==============  ====================================================================

The report's lines::

   FAIL  grid         6 of 7 items passed, 494 s
           fail pins: 288554 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_10014/VDD, ...
   FAIL  ir ...
           fail drop/VDD: 2.3614 % (at most 2), 16.5 mV at rebuffer7719 (380.619, 108.81)
           fail drop/VSS: 3.0553 % (at most 2), 21.4 mV at region[0].u_lane.u_multiplier_a.partial_0_1[27]$_DFF_P_ (57.267, 108.54)
   PASS  slack        36 of 36 items passed, 2028 s

Diagnosis and fixes
-------------------

Placement marks every port net do-not-touch so that later repair leaves the
port buffers alone, and that includes VDD and VSS. global_connect then skips
both supplies, so the fill cells that routing adds stay unconnected. The
routing stage now releases the supplies and declares the connection rules
again before global_connect. Sign-off's grid check on the rerun's ECO
database (``--only grid,routing -D flow=build/release2``) passes 7 of 7
items.

The drop grew from the trial's 2.68% and 2.75% because the die is taller and
the worst points moved to the north edge, furthest from the M9 pins. The grid
is not changed in this run, so the miss stays in the pending list.

The router's 3 end-of-line markers on M4 beside lane 1's west SRAM column are
cleared by the ECO route stage, which rereads the affected nets from the
router's report and reroutes them. Sign-off's routing check on the ECO
database passes; its drc check has not been run on it.

Not run or not finished
-----------------------

The run ended with SIGNOFF FAIL: 24 checks passed (mutants, gatesim and
goals among them), grid and record failed, and routing, ir and drc were open
on the pending list. runs/signoff.csv has no row yet, because recording needs
another whole run.
