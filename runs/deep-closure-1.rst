Deep closure 1: the derivative pgu_deep
=======================================

Deep-closure-1 is the derivative's layout meant for release 1.6, which is not
cut, because its whole-die DRC fails and sign-off's power and ir checks cannot
run on it (DRC and release runs, below). It holds each
lane's four chunk slots in one fakeram7_256x256 and closes at 666 ps at SS,
0.63 V, 100 °C, with the unit's function, ports, cycle behaviour, limits and
pin plan, in a strip of 434.484 × 110.16 µm. Its routed DEF is run deep-5's
byte for byte (SHA-256 3b4919fd...), whose runs are in :doc:`deep-1`.

Floorplan
---------

Each lane's SRAM stands flush with the south core edge at the outer end of
its lane, mirrored in the two lanes west of the centre, so every SRAM faces
its pins into its own lane's logic column and the logic columns of lanes 1
and 2 border the centre. The 19.8 µm of rows north of the SRAMs form one
channel along the strip, which soft blockages keep clear of the lanes' logic
above each SRAM (specification, Floorplan of the derivative). The regions, in
µm of the 432.324 µm core:

=========  ==============  ==============================================
Region     From, to        Contents
=========  ==============  ==============================================
ingress    1.08, 20.16     as in ``pgu``
lane 0     20.16, 103.70   SRAM (MY) at the west end, logic column
lane 1     103.70, 187.24  SRAM (MY) at the west end, logic column
centre     187.24, 247.24  scan unit, enable registers, reset fan-out
lane 2     247.24, 330.78  logic column, SRAM (R0) at the east end
lane 3     330.78, 414.32  logic column, SRAM (R0) at the east end
egress     414.32, 433.40  as in ``pgu``
=========  ==============  ==============================================

Each fix with its gain
----------------------

===============================================  =====================================  ==============
Fix                                              Gain                                   Measured on
===============================================  =====================================  ==============
SRAM scales on the deep SRAM (review R46)        the SRAM timed at its corner; worst    deep-2, deep-3
                                                 SRAM-input hold at FF from +16.1 ps
                                                 against too small a check to +12.9 ps
                                                 against the scaled one
grid stacks cleared at the SRAMs' north edges    none alone (overflow at the SRAMs 2    deep-3, deep-4
                                                 to 4)
soft blockages over the channel                  overflow at the SRAMs 4 to 0           deep-4, deep-5
===============================================  =====================================  ==============

Census
------

``scripts/timing_census.tcl`` on deep-5's DEF (this DEF) with the wires that
sign-off's timing run extracted on it, setup at SS and hold at FF, against
closure-5. No class fails in either mode at any corner:

==========================  ================  ================  ================
Class                       closure-5, SS     deep, SS setup    deep, FF hold
                            setup
==========================  ================  ================  ================
ports                       +15.8 ps          +22.7 ps          +8.2 ps
multiplier stages           +29.7 ps          +26.9 ps          +5.3 ps
other lane logic            +29.7 ps          +28.4 ps          +6.8 ps
scan unit and carry chain   +32.9 ps          +46.4 ps          +10.5 ps
ingress, egress, control    +59.0 ps          +58.0 ps          +10.9 ps
other clock gates           +49.5 ps          +63.3 ps          beyond 20 ps
enable and broadcast        +43.2 ps          +64.2 ps          +13.0 ps
SRAM read path              +44.0 ps          +82.1 ps          beyond 20 ps
SRAM write data             +41.8 ps          beyond 100 ps     +12.9 ps
SRAM address and controls   +35.0 ps          beyond 100 ps     +16.5 ps
endpoints within the band   5,627             3,617             3,138
==========================  ================  ================  ================

The read path gains about 40 ps from the slot multiplexer that is gone, and
the write data and address from driving one SRAM pin each instead of four.
The ports and the multipliers are the limit, as in ``pgu``.

Sign-off
--------

Deep-closure-1 was built by ``make signoff DESIGN=pgu_deep SIGNOFF_JOBS=6`` in
a clean checkout with an empty build folder, which went on at commit ef57048
after two mends of the project's own checks (release notes, 1.6). The
project's own checks passed, each with its failing case, and sign-off ended::

   figures: bench_cycles_per_tuple=10 synth_cells=1.0269e+05 die_area_um2=47863 core_area_um2=45757 cell_area_um2=18580 ...
   SIGNOFF OPEN pgu_deep (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and ir stop with "power.macro_mw: fakeram7_64x256 must be a macro of
the layout", and the power goal has no figure, which the three 'tool:' rows of
``signoff/pending`` list (review R47). The other goals passed: the period,
the outline (at most 47,900 µm² and the locked 73,030 µm²) and the
throughput.

=====================================  ========================  ========================
Figure                                 closure-5 (``pgu``)       deep-closure-1
=====================================  ========================  ========================
setup slack, func SS, TT, FF (ps)      +15.6, +85.5, +123.0      +21.4, +99.3, +138.0
hold slack, func SS, TT, FF (ps)       +21.7, +13.2, +6.0        +19.6, +10.2, +5.3
setup slack, shift SS, TT, FF (ps)     +6,636.2, +6,736.9,       +6,640.4, +6,740.5,
                                       +6,787.8                  +6,793.1
TNS (ps)                               0                         0
clock skew (ps)                        27.4                      21.6
port registers from the mean (ps)      13.1, 12.9, 11.9          10.0, 11.0, 11.4
clock slew at TT (ps)                  35.9                      34.2
mean clock arrival SS, TT, FF (ps)     431.1, 341.5, 289.8       320.8, 250.5, 210.7
die area (µm²)                         72,811                    47,863
SRAM area (µm²)                        24,898                    11,172
standard-cell area (µm²)               19,687                    18,580
utilization (sign-off)                 64.3%                     65.4%
placed cells                           129,002                   118,020
wire length (m)                        1.2750                    0.8885
router violations, DRC markers         0, 0                      0, 0
synthesized cells (sign-off's count)   108,442                   102,694
mutants, all and control               96.7%, 95%                96.7%, 95%
line and branch coverage               100%, 100%                100%, 100%
=====================================  ========================  ========================

The worst setup path at SS is ``ingress_tdata[68]`` into an input FIFO entry,
and at TT and FF ``egress_tready`` into an output FIFO entry; the worst hold
at FF is a scan link in lane 3's multiplier B, and at TT ``egress_tready``
into an output FIFO entry. The rtl check rests 2,274 of 70,120 compare points
in the multipliers on random cycles and says so, and sign-off's drc check
drew 106 of the die's 528 windows, with 70,399 markers in the 12 stock rules
that it does not judge and none judged. The same two ingress mutants survive
as in ``pgu`` (27 and 106).

Clock tree
----------

The clock report (``make clock_report``, on the path-group report's extracted
wires) against closure-5's:

======  ==============================  ==============================
Corner  closure-5: skew, mean, ports    deep-closure-1: skew, mean, ports
======  ==============================  ==============================
SS      28.0, 416.2, 12.6 ps            22.3, 311.1, 9.2 ps
TT      22.2, 326.8, 12.5 ps            17.1, 240.8, 9.6 ps
FF      23.8, 275.1, 11.7 ps            18.3, 200.9, 10.0 ps
======  ==============================  ==============================

The tree has 1,022 buffers (993 in closure-5). Its insertion is about 105 ps
shorter at SS, because the strip is a third shorter and the clock enters at
the middle of the west edge.

Hold buffers
------------

``make hold_kinds`` on the routed netlist:

======================  =========  ==============
Kind                    closure-5  deep-closure-1
======================  =========  ==============
scan links              689        481
into an SRAM            7,321      1,305
same clock gate         59         14
across clock gates      1,026      3,603
ports                   1,073      256
total                   10,168     5,659
======================  =========  ==============

An SRAM input now has one pin to drive instead of four, so the SRAM inputs
take 6,016 fewer. The paths across clock gates take 2,577 more, most of them
between lane registers in the denser logic columns.

Power and drop
--------------

``make power_breakdown DESIGN=pgu_deep`` took sign-off's table of every
instance's power at TT on the workload at 666 ps (written before sign-off's
power check stopped), added 8.0 mW to each deep SRAM, and split the total by
class and unit. It reproduced sign-off's register power exactly, and held the
total, with each deep SRAM's leakage counted four times, to the goal::

   power_breakdown: cells 65.467 mW + 4 SRAMs x 8.0 mW = 97.467 mW; sign-off gives no power figure; with each SRAM's leakage counted 4 times 99.014 mW against the goal of 101.5 mW

==========================  =========  ==============
Class (mW)                  closure-5  deep-closure-1
==========================  =========  ==============
clock tree                  13.868     13.429
register clock pins         18.688     18.597
register data               6.752      6.711
combinational logic         25.547     23.590
  repair and hold buffers   4.251      3.471
leakage                     2.428      0.872
  SRAM leakage              2.062      0.516
SRAM, Liberty view          2.223      2.269
SRAM, estimate              32.000     32.000
total                       101.505    97.467
==========================  =========  ==============

==========  =========  ==============
Unit (mW)   closure-5  deep-closure-1
==========  =========  ==============
ingress     2.833      2.583
lane 0      21.911     20.972
lane 1      22.140     21.253
lane 2      22.601     21.222
lane 3      21.881     21.434
scan unit   5.097      5.428
egress      2.050      1.910
control     0.026      0.024
spares      0.637      0.696
clock tree  2.328      1.945
==========  =========  ==============

Each lane holds its 8.0 mW SRAM estimate. The standard cells and their wires
draw 62.7 mW against 65.2 mW, most of the saving in the combinational logic
(1.96 mW, of it 0.78 mW of repair and hold buffers) and the clock tree
(0.44 mW). With 10.000 cycles per tuple at 666 ps the energy per tuple is
649.1 pJ, 659.4 pJ with the leakage counted as ``pgu``'s, against release
1.5's 676.0 pJ. No power figure was computed at SS.

``make ir_drop DESIGN=pgu_deep`` solved each rail from the same table with
8.0 mW on each deep SRAM, fed from the M9 straps, with M8 and M9 at M7's
resistance per square. On closure-5 the same analysis gives sign-off's own
5.41 mV and 3.94 mV.

=====  ==========  =====================================================================
Rail   Drop        Where it peaks
=====  ==========  =====================================================================
VDD    5.32 mV,    ``_154762_`` at (371.7, 4.6), lane 3's logic column beside its SRAM's
       0.76%       pin edge, at the south edge, where the stacks are cleared
VSS    4.57 mV,    ``clkbuf_leaf_48__024035_`` at (331.3, 7.6), lane 3's logic column
       0.65%       east of lane 2's SRAM, at the south edge
=====  ==========  =====================================================================

``tests/ir/bad_grid.sh`` raises the SRAMs to 200 mW each, and the analysis
then fails both rails.

Own checks
----------

Each passed on deep-closure-1 and refused its bad input: the floorplan and
scan check (die 434.484 × 110.160 µm as frozen, utilization 63.2% at
placement, SRAMs flush south, MY west of the centre and R0 east, halos clear,
284 pins as planned, eight chains of 2,871 and 2,872 flops), the spare check
(73 groups, 1,168 cells, every logic cell within 18.33 µm of a group), the
four-state reset and the word-group resets on the netlist (65 resets), the
stall test on RTL and netlist (3 profiles, 241 clock gates and 4 SRAM
enables probed, none open in a frozen cycle), the equivalence of the routed
netlist with the RTL at ``PGU_DEEP`` (proved), the SLVT share (24.9%), the
path-group report (enable and broadcast +68.6 ps setup at SS and +13.6 ps
hold at FF), the SRAM paths (+68.6 ps setup into an SRAM enable at SS, +12.2
ps hold into its write data at FF), the clock report, the scan flush and the
hold kinds.

Whole-die DRC and release run
-----------------------------

``make drc_full DESIGN=pgu_deep`` ran the kit's deck over all 528 windows of
the die in 28.3 min and failed::

   windows run: 528 of 528
   markers: 292610 in 13 rule(s), 292555 in rules that sign-off does not judge, 55 judged
     GATE.S.1                  55  JUDGED: (40.375 88.275 40.463 88.310), ...

The 55 markers are 11 at each of five places, x = 40.4, 43.7, 127.6, 384.8
and 390.6 µm, all in row 319 (y 88.29 to 88.56 µm), the first row above the
halo of an SRAM. Row 319 is flipped (FS), and the row below it, row 318, is cut
over the SRAM by the halo, so its cells there have no row beneath them. The
cells beside the markers are an OA332x1 at three places and a BUFx2 or INVx1
beside a filler at the other two. In ``pgu`` no row stands above an SRAM,
since the column gaps are blocked. Sign-off's drc check drew 106 of the 528
windows, none of these. The planted-fault case (``make test_drc_full``) was
run on its own after the failure and refused its wire as on ``pgu``.

The release run (``signoff run signoff/pgu_deep.toml --release -j 5``, own
output folder, 43.5 min) failed on the three open items alone, which the
release bars do not allow::

   SIGNOFF FAIL pgu_deep (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Attempt at the DRC markers (run deep-6)
---------------------------------------

The markers lie only where a flipped row has no row beneath it, and ``pgu``
never places a row over an SRAM. Run deep-6 therefore took one more row into
the halo north of each SRAM (``tapcell -halo_width_y`` of 2.27 µm instead of
2.0), so that row 319 is cut over the SRAMs too and the first row above them
is row 320, an unflipped one. It was run on a working copy of the flow and is
not committed, because its layout has not been signed off. The flow met
timing with less margin (+13.5 ps setup at SS and +6.2 ps hold, against +21.6
and +5.7 ps) and left no overflow at the SRAMs and no router violation.
The whole-die DRC on the 84 windows that touch the band from 86 to 92 µm
across the whole die, which hold all five places of deep-closure-1's markers,
found no judged marker::

   drc_full: only the 84 windows that touch (20,86;430,92)
   drc_full: PASS, 84 of 528 windows through the kit's deck, 53256 markers, all in rules that sign-off does not judge

The other 444 windows and the rest of sign-off were not run on deep-6, so the
change waits for its own full sign-off before it is committed.

