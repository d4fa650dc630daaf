Freeze 5: the grid's stacks at the SRAM pins and column gaps
=============================================================

Freeze-4 passed sign-off but left 17 overflowed global-route cells at the
SRAM columns and 29 elsewhere, against the review's demand of none at the
columns (R7). Each cell was one track over the reserved capacity. The RTL
stayed frozen at commit 7eca74c. Eleven runs to global route, each on 6 to 8
threads in about 3 minutes, tried the pins, the centre and the grid, and
freeze-5 took the grid change through GDS and the whole sign-off.

Diagnosis
---------

Nearly every overflowed cell of freeze-4 lay within 2 µm of an M5 strap near
an SRAM's pin edge, or at the mouth of a column gap. Where an M5 strap crosses
an M8 strap of its net, the via stack from M5 to M8 leaves an M6 pad 0.544 µm
tall, which takes about eight of the nine M6 tracks of a 0.57 µm cell. A
cell over an SRAM that holds a pad keeps two tracks (``capacity:2`` in the
congestion report of floor-9), and the wires that it turns away crowd the
cells beside it. At a pin edge the SRAM's pins take M2 and M4, and over the
SRAMs M6 is the only free horizontal layer, so these pads fall exactly where
the wires need M6.

The cells that were not at a pad sat over the double column between lanes 2
and 3, near the south edge. The scan unit is pulled towards the egress by its
total queue, and the placer spreads it over the logic of lanes 2 and 3 (its
register file in lane 2, its multiplier in lane 3), so its internal buses
cross that double column beside the result bus, which runs along the south
edge to the egress. The crossing nets there were counted from the placed
design::

   column 345 to 378 um: 1150 crossing nets, 236 of them in the south 9.4 um
   column 454 to 521 um: 1334 crossing nets, 239 of them in the south 9.4 um

Attempts
--------

Each attempt was judged at global route against freeze-4's 17 and 29. Two
changes to the floorplan came first.

* The pins were spread evenly along both short edges, in bit order, with each
  scan pin in the band of its chain (floor-1). The result bus still ran along
  the south edge, and the overflow rose to 34 and 26.
* The centre was widened from 40 to 64.8 µm (floor-2), which gave 26 and 13,
  and the scan unit's registers and the gates that feed only them were then
  held to it (floor-3). That gave 52 and 19, and its clock tree put the port
  registers 50.1 ps from the mean arrival at SS, over the 35 ps bar. Three
  earlier set-ups of floor-3 decided nothing: two held the cells before the
  scan swap, which builds the scan flops anew and so left them free, and one
  let the total queue's read multiplexer go, which dragged 1,721 queue bits
  across lane 2's west column.

The grid was then changed. Leaving the stacks out from 3.5 µm inside each pin
edge to the end of the halo took the overflow to 5 and 12 (floor-4), and
clearing the gaps as well took it to 4 and 8 (floor-5), or to 2 and 13 with
3 µm of the SRAMs beside each gap (floor-6). Floor-6 routed without a marker,
but a drop analysis of it stopped on 14 M5 straps in the pin-side halos that
had lost their only vias, since no rails run in a halo. Freeze-5 removes such
straps and checks every supply shape at the floorplan stage. The same check
fails on floor-6's floorplan (``PSM-0069``, 7 loose straps a net).

The cleared grid was then combined with the other changes: spread pins
(floor-7), spread pins and the wider centre (floor-8), spread pins with the
scan unit held to the wider centre and the pin edges cleared (floor-9), and
pins within 20 µm of the gap height (floor-10) or inside it (floor-11), so
that the buses would cross through the gaps. None of them left fewer cells at
the columns than floor-6, and floor-7 and floor-11 lost setup slack at global
route (−15.1 and −71.6 ps).

Flow figures
------------

=============================  ==================  ==================
Item                           freeze-4            freeze-5
=============================  ==================  ==================
flow commit                    79f4272             86d8192
placed WNS (ideal clock)       −232.7 ps           −23.9 ps (TNS −109)
after the clock tree           +3.1 / +5.1 ps      +8.7 / +5.2 ps
global route                   +20.4 / +5.4 ps     +22.7 / +6.7 ps
overflow, columns / elsewhere  17 / 29             6 / 3
detailed route, setup / hold   +20.7 / +7.3 ps     +34.0 / +7.5 ps
router markers, after ECO      3, then 0           0, then 0
area, utilization              45,244 µm², 65%     45,425 µm², 65%
=============================  ==================  ==================

The six cells left at the columns are one track over the reserve with free
tracks left. Two lie in the die margin below lane 2's west column, one over
lane 2's east column and one over lane 3's west column near the pin edges
(M6 with no pad, capacity 8 and usage 9), and two at gap mouths. They are the
crossing demand of the double column between lanes 2 and 3 described above.
Serializing β and γ on the tuple bus, which the specification keeps as the
remedy for congestion at the columns, would take about 240 wires off each
crossing, but it is an RTL change and was not made after the freeze.

Own checks on freeze-5
----------------------

=============================  ============================================
Check                          Result
=============================  ============================================
floorplan and scan check       pass: 16 SRAMs, utilization 62.3%, 8 chains
                               of 2,995 and 2,996 flops ending at scan_out
scan flush                     pass: every chain shifts its pattern
reset check (routed netlist)   pass: no control output unknown
stall test                     pass on the RTL and the routed netlist. The
                               netlist probe checked 1,306, 2,857 and 1,054
                               ingress-stall cycles and 2,393, 2,297 and
                               2,035 egress-stall cycles, none with an open
                               gate or SRAM enable
equivalence                    pass, scan_en held at 0
SLVT share                     20.1% (27,183 of 135,230 cells)
clock report (extracted        skew 46.3 ps SS, 40.7 ps TT, 37.3 ps FF; port
wires)                         registers within 6.0, 6.0 and 7.5 ps of the
                               mean
enable_broadcast (extracted)   setup +54.0 ps SS, +316.7 ps FF; hold +26.4 ps
                               SS, +11.2 ps FF
=============================  ============================================

Each of these checks was also run on its bad input in the same session and
failed as it should. The clock report now reads the wires that the
path-group report extracts; on freeze-4 it read 47.2, 42.3 and 39.5 ps of skew
at SS, TT and FF that way, against 45.5, 44.6 and 45.6 ps from estimated
wires.

Sign-off
--------

The run on freeze-5 (``-D flow=build/freeze5``, 3 cores, ``--record``)
ended with SIGNOFF PASS in 79 minutes: 28 checks passed in both modes at SS,
TT and FF, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge (record wrote runs/signoff.csv).

==============  ====================================================================
Check           Result on freeze-5
==============  ====================================================================
slack           pass: worst setup +29.7 ps (func, SS), worst hold +4.6 ps (FF, both
                modes); shift setup +6.61 ns
clocks          pass: port registers within 6.9 ps of the mean at SS (7.7 ps TT,
                9.6 ps FF, limit 35.45 ps); skew 50.5 ps; clock slew 33.5 ps
electrical      pass, 13 of 13 items
power           pass, 119.2 mW at TT on the workload, of which the SRAMs 36.2 mW
                (30%), clock 19.5 mW, leakage 2.4 mW (estimate: typical-only SRAM
                view and 2 mW a SRAM)
ir              pass: VDD 0.92% (6.45 mV), VSS 0.85% (5.94 mV), against 2%
grid            pass, 7 of 7 items, with the cleared bands
drc             pass: 0 judged markers in the 159 windows drawn
routing,        pass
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

   PASS  ir           2 of 2 items passed, 2745 s
   PASS  slack        36 of 36 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 4668 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check was run twice more on the same GDS with other draws
(``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``), and
both passed with 0 judged markers. Each draw is 159 of the 792
windows, and the three draws were not compared for overlap::

   PASS  drc          3 of 3 items passed, 1526 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others

Against freeze-4, setup rose from +23.7 to +29.7 ps and the worst hold fell
from +7.2 to +4.6 ps at FF (the flow read +7.5 ps). The drop fell from 1.06%
to 0.92% on VDD, now at a hold buffer in lane 3, and went from 0.84% to
0.85% on VSS, at a clock buffer beside the gap of lane 2's west column.

The continuous-integration script (``.ci/run``) ran from a clean clone of the
flow commit with an empty HOME in 19.6 minutes and passed. Its flow printed
the same stage figures as freeze-5, line for line.

Not run or not finished
-----------------------

The drc check draws windows, so even three draws leave part of the die
unchecked by the deck. The rtl check rests 2,260 of 76,271 compare points
(multiplier registers) on 20,000 random cycles rather than a proof, as on
freeze-4; the project's own equivalence check of the routed netlist ended
with a checked certificate. Timing and power that involve the SRAMs rest on
their typical-only view and the 2 mW estimate. The column overflow and the
cell count stay in the pending list. The floor runs were judged at global
route only, apart from floor-6, and their flow changes were not committed
except the one that freeze-5 carries.
