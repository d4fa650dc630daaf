Freezes 2 to 4: the power grid, the scan outputs and the recorded sign-off
=========================================================================

Freeze 1 left the static drop over its limit (2.36% on VDD and 3.06% on VSS),
two DRC rules broken at the grid's via stacks, scan_out unknown after reset in
the routed netlist, and 405 overflowed global-route cells at the SRAM columns.
The RTL stayed frozen at commit 7eca74c. Three layout runs followed, each on
8 threads from synthesis to GDS in about 5 minutes, and the whole
``signoff run signoff/pgu.toml`` ran on freeze-2 and on freeze-4
(``-D flow=FOLDER``, 3 cores), the second time with ``--record``.

Diagnosis and fixes
-------------------

A via stack from the M5 straps to M8 leaves an M6 pad as tall as the M8
strap. With 1.6 µm straps the pads were 1.54 µm tall, against the M6 limit of
0.64 µm (M6.W.2), and the V6 and V7 arrays inside them did not line up, so the
last V7 of some stacks had no M7 enclosure (V7.M7.EN.1). The M8 straps are now
0.544 µm wide and alternate VDD and VSS every 5.4 µm, with M9 feeding them
every 10.8 µm. Both arrays now sit in a pad of 0.52 µm, and sign-off's drc
check passed on freeze-2 and freeze-4.

The drop on freeze-1 was worst at the north edge, 18 µm of M5 strap from the
last M8 strap. With the closer M8 straps sign-off read 2.16% on VDD on
freeze-2, now at a clock buffer beside an SRAM halo. The M5 straps stop at the
halo, and the rails fed that buffer from the next M5 strap, 4 µm away. A drop
analysis of freeze-2's own layout and power with M5 pairs every 2.7 µm, in
place of 5.4 µm, read 1.00% on VDD and 0.83% on VSS, and that pitch went into
freeze-4.

Each chain ends on a data flop without a reset, so scan_out was unknown after
reset. An AND with scan_en now holds each scan_out at 0 outside shift, as the
RTL ties it, and a BUFx2 between the AND and the port keeps sign-off's
electrical check satisfied; freeze-2 had the AND alone and failed that check
on the 8 scan_out ports. The four-state reset check passes on the routed
netlist of freeze-4.

Global route reserves a quarter of every layer's tracks. M6 is the only
horizontal layer over the SRAM columns, and no pin needs room there, so it now
keeps 0.1. The overflow fell from 405 cells at the columns and 136 elsewhere
to 17 and 29, each cell one track over the reserved capacity with free tracks
left. Detailed routing leaves 3 markers, which the ECO route stage clears.

Flow figures
------------

=============================  ==============  ==============  ==============
Item                           freeze-2        freeze-3        freeze-4
=============================  ==============  ==============  ==============
flow commit                    d1c0759         not committed   79f4272
grid                           M5 5.4 µm       M5 5.4 µm       M5 2.7 µm
scan_out                       AND             AND and buffer  AND and buffer
placed WNS (ideal clock)       −33.4 ps        −26.2 ps        −232.7 ps
after the clock tree           +6.2 / +5.0 ps  +17.1 / +5.5    +3.1 / +5.1 ps
global route                   +9.4 ps         +21.7 ps        +20.4 ps
overflow, columns / elsewhere  22 / 16         33 / 28         17 / 29
detailed route, setup / hold   +20.7 / +7.5    +23.5 / +7.3    +20.7 / +7.3
router markers, after ECO      3, then 0       3, then 0       3, then 0
area, utilization              45,301 µm², 65%  45,199 µm², 65%  45,244 µm², 65%
=============================  ==============  ==============  ==============

Freeze-3 had the buffered scan_out on the old M5 pitch. It was superseded by
freeze-4 before sign-off ran on it, and its flow was not committed as such.

Own checks on freeze-4
----------------------

=============================  ============================================
Check                          Result
=============================  ============================================
floorplan and scan check       pass: 16 SRAMs, utilization 62.3%, 8 chains
                               of 2,995 and 2,996 flops ending at scan_out
scan flush                     pass: every chain shifts its pattern
reset check (routed netlist)   pass: no control output unknown, scan_out
                               included
stall test                     pass on the RTL and the routed netlist, 0 of
                               2,393, 2,297 and 2,035 frozen cycles with an
                               open gate
equivalence                    pass, scan_en held at 0
SLVT share                     18.1% (24,147 of 133,536 cells)
clock report (estimated        skew 45.5 ps SS, 44.6 ps TT, 45.6 ps FF; port
wires)                         registers within 11.2, 13.2 and 14.1 ps of
                               the mean
enable_broadcast (extracted)   setup +77.5 ps SS, +338.8 ps FF; hold +23.4 ps
                               SS, +8.8 ps FF
=============================  ============================================

Each of these checks was also run on its bad input in the same session and
failed as it should.

Sign-off
--------

The run on freeze-4 ended with SIGNOFF PASS: 28 checks passed in both modes
at SS, TT and FF, and rebuilt, frozen, antenna, levels, faults and record had
nothing to judge (record wrote runs/signoff.csv). It took 90 minutes.

==============  ====================================================================
Check           Result on freeze-4
==============  ====================================================================
slack           pass: worst setup +23.7 ps (func, SS), worst hold +7.2 ps (FF, both
                modes); shift setup +6.60 ns
clocks          pass: port registers within 15.3 ps of the mean at SS (13.5 ps TT,
                13.9 ps FF, limit 35.45 ps); skew 53.6 ps; clock slew 34.2 ps
electrical      pass, 13 of 13 items, port buffers on scan_out included
power           pass, 118.0 mW at TT on the workload, of which the SRAMs 36.2 mW
                (31%), clock 18.7 mW, leakage 2.4 mW (estimate: typical-only SRAM
                view and 2 mW a SRAM)
ir              pass: VDD 1.06% (7.4 mV), VSS 0.84% (5.9 mV), against 2%
drc             pass: 0 judged markers in the 159 windows drawn
routing, grid,  pass
placement
equiv, rtl,     pass (scan_en held at 0)
structure,
crossings
bench,          pass; coverage 100% of lines and branches; mutants 29 of 30 (all)
coverage,       and 18 of 20 (control)
mutants
gatesim         pass, 24 of 24
==============  ====================================================================

The report's lines::

   PASS  ir           2 of 2 items passed, 2586 s
   PASS  slack        36 of 36 items passed, 2083 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On freeze-2 the same run ended with SIGNOFF FAIL on two checks: ir (VDD
2.16%, VSS 1.68%) and electrical (the 8 scan_out ports driven straight by the
AND). Its drc check passed, which settled the M8 strap width.

Not run or not finished
-----------------------

The drc check draws 159 of 792 windows, so most of the die was not checked
by the deck in either run. The clock report reads estimated wires. The
overflow at the SRAM columns, the placed slack and the cell count stay in the
pending list, as does the netlist stall probe, which starts only from egress
stalls.
