Closure 2: a fixed pin plan and DRC over the whole die
======================================================

Closure-1 left the pins to the pin placer, which set the order within each
group, so the bits of a bus were not in index order and a new layout could
move them. Sixteen copies of the block abut on the chip, and the chip's buses
are routed to fixed places, so the pin positions must be part of the block's
contract. Run pins-1 placed every pin from a committed plan and was otherwise
the flow of closure-1 on the same netlist. It passed sign-off, but the new
whole-die DRC run found two markers in a cell that sign-off had not drawn, so
closure-2 repeats pins-1 with that cell barred.

Pin plan
--------

``scripts/pin_plan.py`` writes ``flow/pin_plan.csv`` from the port list, the
die height and the platform's tracks, and the floorplan places all 284 signal
pins from it as FIXED. The specification derives the rule under Pin plan:
each bus in index order with bit 0 southmost, consecutive pins 0.192 µm apart
and alternating between M4 and M6, so that each layer's pins stand 0.384 µm
apart and every pin lies on a track of its layer.

==============  =====  ====  ==========  ==========  =========
Group           Edge   Pins  First (µm)  Last (µm)   Span (µm)
==============  =====  ====  ==========  ==========  =========
reset and scan  west   10    51.276      53.008      1.732
clk             west   1     55.068      55.068      0
ingress         west   133   57.036      82.380      25.344
scan out        east   8     39.180      40.528      1.348
egress          east   132   42.444      67.600      25.156
==============  =====  ====  ==========  ==========  =========

Closure-1's pin placer had put ``ingress_tdata`` over 66.2 to 83.6 µm and
``egress_tdata`` over 18.6 to 59.3 µm, both layers mixed. The floorplan and
scan check now compares every pin with the plan. On closure-1's placed DEF
it fails on every pin::

   check_floorplan: FAIL pin_plan: 284 planned pins, differences: 284

and on closure-2 it passes with 0 differences. ``tests/floorplan/bad_pins.sh``
(two data bits swapped and one pin moved a track) and
``tests/floorplan/bad_plan.sh`` (an edited plan) fail it too. The views check
holds the LEF's pins to the same plan, and fails on closure-1's LEF with 284
differences.

Global route
------------

The plan was judged at global route against closure-1, with the same netlist
and flow settings on 8 threads.

===============================  ===========  ===========  ===========
Figure (flow)                    closure-1    pins-1       closure-2
===============================  ===========  ===========  ===========
placed WNS, ideal clocks (ps)    +10.8        +7.4         +15.6
WNS after the tree (ps)          +0.2         +1.7         +0.2
global-route WNS (ps)            +21.5        +18.8        +21.7
overflow, columns and elsewhere  0 and 1      0 and 5      0 and 5
global-route wire length (µm)    1,552,110    1,542,671    1,541,649
detailed-route WNS, hold (ps)    +21.4, +7.2  +21.8, +7.6  +21.4, +6.9
routed wire length (µm)          1,288,570    1,282,856    1,278,692
router violations                0            0            0
===============================  ===========  ===========  ===========

On pins-1, which differs from closure-1 only in its pins, the ordered buses
cost 3.4 ps at placement and 2.7 ps at global route, and nothing once
routed. The worst port path at global route is ``egress_tready`` into the
output FIFO at +18.8 ps. The plan puts ``egress_tready`` at the
north end of the egress group (67.6 µm), where the pin placer had put it at
35.3 µm beside the FIFO's south half, so its net reaches further. Wire length
fell by 0.6% at global route and 0.4% once routed, because each bus now
leaves its edge as one run at the height of the unit that it serves. The
five cells that overflow lie in lane 3's logic column, each one track over
its capacity, and none at the SRAM columns. Detailed routing left no
violation, and the ECO stage had nothing to reroute. Closure-2's own netlist
(below) placed 8.2 ps better than pins-1 and routed within 0.4 ps of it,
which is the spread between placements of one flow.

DRC over the whole die
----------------------

Sign-off's drc check runs the kit's deck on 161 of the die's 804 windows,
and seven draws on closure-1 had reached only 437 of them. ``make drc_full``
now runs the same deck, flat, on every window with a 1 µm margin, and lists
every marker by rule and place. A marker of a rule that sign-off's report of
the same layout shows but does not judge is counted under that rule, and any
other marker fails the check. On pins-1, with sign-off's report of that
layout, it ran in 44.1 min at 8 windows at once and 4.0 GB, and failed::

   drc_full: markers: 384410 in 13 rule(s), 384408 in rules that sign-off does not judge, 2 judged
   GATE.ACTIVE.S.4            2  JUDGED: (564.931 98.172 564.936 98.253), (582.805 104.112 582.810 104.193)

Both markers lie in an AO211x2 cell (``remap20928``, AO211x2_ASAP7_75t_L, and
``_198933_``, AO211x2_ASAP7_75t_SL), 0.091 µm inside its west edge, and
these are the only two AO211x2 cells of pins-1. Closure-1's sign-off draw had
shown the same rule once, also in an AO211x2, and its report listed the rule
among those that stock blocks break. Sign-off's draw on pins-1 reached no
AO211x2, so its report does not name the rule, and the own check fails it.
The cause is the cell's own drawing, so closure-2 bars AO211x2 in synthesis
and in repair. Synthesis then gives 106,740 cells in place of 106,830.

The same check on closure-1, against the release 1.0 run's report, passed in
86 min at 4 windows at once and 2.3 GB: 386,233 markers, all in the 13 rules
that that report lists as unjudged, with GATE.ACTIVE.S.4 at its three
AO211x2 cells. Every one of the 112,094 markers of sign-off's draw was among
them at the same box.

On closure-2, in ``make signoff`` of the release checkout and against its
sign-off report, the check passed in 36.4 min at 10 windows at once and
4.9 GB. Sign-off's own draw covered 161 of the 804 windows; the check ran
all 804::

   drc_full: markers: 383090 in 12 rule(s), 383090 in rules that sign-off does not judge, 0 judged
   drc_full: PASS, 804 of 804 windows through the kit's deck, 383090 markers, all in rules that sign-off does not judge

===============  =========  ======================
Rule             Markers    Sign-off's 161 windows
===============  =========  ======================
V4.M5.AUX.2      155,868    37,461, not judged
V5.M6.AUX.2      84,244     25,597, not judged
V2.M3.AUX.2      53,857     17,896, not judged
V7.M8.AUX.2      29,386     6,444, not judged
M1.S.2           24,176     9,131, not judged
LIG.S.4-5        22,589     8,467, not judged
M4.S.5           8,686      3,697, not judged
M5.S.5           3,018      1,098, not judged
LIG.LISD.S.7     592        208, not judged
V0.S.1           292        73, not judged
M4.S.3           242        97, not judged
M4.S.4           140        57, not judged
===============  =========  ======================

Sign-off's report of that layout shows 110,226 of these markers in the same
12 rules and judges none of them. The check reads the rule names from the
report's ``drc/violations.txt`` and their count from its note on rules that
stock blocks break.

``tests/drc/bad_spacing.sh`` plants a 24 nm M5 wire 12 nm beside a grid
strap over lane 0's first SRAM, and runs the check on the window that holds
it. The check fails there and names the planted place::

   M5.S.1                     2  JUDGED: (36.732 25.060 36.732 26.060), (36.744 25.060 36.744 26.060)
   drc_full: FAIL, 2 markers in rules that sign-off judges
   bad_spacing: PASS, the check failed on M5.S.1 at the planted wire and on nothing else

Sign-off
--------

The whole sign-off of pins-1 ran on three jobs in the working build, with its
own output folder, and ended with SIGNOFF PASS (29 passed). Closure-2 was
signed off by ``make signoff`` in a clean checkout of commit a9da4cf, which
rebuilt the same DEF byte for byte as the working build. Its sign-off run
ended::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``--release``) on the same build, on six jobs with its own
output folder, ended with SIGNOFF PASS (29 passed, the lock and record
checks included) in 46 min. ``make signoff`` as a whole took 2 h 18 min, and
its largest process held 12.2 GB.

==========================================  ===================  ===================  ===================
Figure                                      closure-1            pins-1               closure-2
==========================================  ===================  ===================  ===================
setup slack, func SS (ps)                   +19.4                +16.6                +23.2
hold slack, FF, both modes (ps)             +6.9                 +7.4                 +4.6
TNS (ps)                                    0                    0                    0
router violations                           0                    0                    0
clock skew (ps)                             35.0                 26.2                 24.8
port registers from the mean, SS/TT/FF      11.8, 7.6, 7.7       14.6, 10.4, 8.4      12.8, 9.1, 7.6
clock slew (ps)                             30.5                 36.0                 28.3
IR drop, VDD and VSS                        0.72%, 0.82%         0.71%, 0.66%         0.65%, 0.65%
power at TT on the workload (mW)            111.5                111.3                113.3
placed cells (sign-off's count)             122,734              123,450              124,566
wire length (m)                             1.29                 1.28                 1.28
SLVT share (own check)                      12.5%                16.8%                18.1%
DRC judged markers, stock markers           0, 112,094           0, 110,067           0, 110,226
mutants caught, all and control             28 of 30, 19 of 20   28 of 30, 19 of 20   28 of 30, 19 of 20
==========================================  ===================  ===================  ===================

The power and drop figures rest on the typical-only SRAM view and on 2 mW
per active SRAM, so they are estimates. The rtl check rests 2,258 of 73,325
compare points in the multipliers' folding registers on 20,000 random cycles
rather than a proof, and the project's own equivalence run on the routed
netlist passed.

Worst paths
-----------

Setup, func at SS, +23.2 ps: from ``egress_tready`` (input delay 355 ps from
the reference register's clock at 455.3 ps) to ``u_egress.u_fifo.entry[158]``.
The data path is the input buffer, a hold buffer, the NAND and AND that form
the pop, an inverter and a buffer that fan it out, the AO332 of the FIFO's
shift multiplexer and two hold buffers, ten stages in 221 ps. The capture
register is clocked at 389.3 ps, 66.0 ps before the reference register, so
the cause is that of closure-1: the 355 ps input budget and an early capture
clock. The next step is still to take that skew out of the tree for the
egress port registers, or to let the hold buffers go by giving
``egress_tready`` its real minimum delay.

::

   0.8103 v input external delay
   0.8166 v egress_tready (in)
   0.8370 v input10338/Y (BUFx12f_ASAP7_75t_SL)
   0.8546 v hold16020/Y (BUFx6f_ASAP7_75t_SL)
   0.8641 ^ remap12452/Y (NAND2x2_ASAP7_75t_SL)
   0.8867 ^ remap12453/Y (AND2x4_ASAP7_75t_SL)
   0.8981 v rebuffer14563/Y (INVx1_ASAP7_75t_SL)
   0.9305 v rebuffer19617/Y (BUFx10_ASAP7_75t_SL)
   0.9723 v _182532_/Y (AO332x1_ASAP7_75t_SL)
   0.9927 v hold14866/Y (BUFx2_ASAP7_75t_SL)
   1.0311 v hold20396/Y (BUFx4_ASAP7_75t_R)
   1.0543   data required time
   0.0232   slack (MET)

Hold, func and shift at FF, +4.6 ps: from ``region[2].u_lane.write_low[13]``
to ``wd_in[13]`` of lane 2's slot 3 SRAM, an inverter and 85 ps of path. The
SRAM's clock comes 45.5 ps after the register's, behind its own clock gate,
and its 50 ps hold time is the typical-only view's, so this slack is an
estimate. On pins-1 the worst hold was a scan wire in lane 0 at +7.4 ps. The
next step would be to hang the SRAM clock gates nearer the root of each
lane's tree, or to raise the hold margin that repair keeps at the SRAM
inputs.

::

   0.2620 ^ region[2].u_lane.write_low[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.3094 ^ region[2].u_lane.write_low[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.3265 v _132069_/Y (INVx6_ASAP7_75t_R)
   0.3472 v region[2].u_lane.slots[3].u_sram.u_ram/wd_in[13] (fakeram7_64x256)
   0.3075 ^ region[2].u_lane.slots[3].u_sram.u_ram/clk (fakeram7_64x256)
   0.3426   data required time
   0.0046   slack (MET)

The enable and broadcast group reads +101.3 ps setup at SS and +7.9 ps hold
at FF in the project's own path-group report.

Own checks
----------

``make signoff`` ran every own check on closure-2 in the release checkout,
and each also failed on its bad input in the same run.

==========================  ===========================================================
Check                       Result on closure-2
==========================  ===========================================================
floorplan and scan          pass: 6.000:1, utilization 61.8%, pins as planned, 8 chains
                            of 2,872 and 2,873
scan flush                  pass: every chain shifts its pattern from scan_in to scan_out
four-state reset            pass on the routed netlist
stall test                  pass on the RTL and the routed netlist, 3 profiles each
word-group resets           pass on the RTL and the routed netlist, 65 resets
SLVT share                  18.1% (limit 32%)
clock report                skew 30.2, 23.3, 22.7 ps at SS, TT, FF; port registers
                            within 13.5, 10.0, 7.5 ps of the mean
enable_broadcast report     setup +101.3 ps at SS, hold +7.9 ps at FF
equivalence                 pass, routed netlist against the RTL with scan_en at 0
whole-die DRC               pass: 804 of 804 windows, 383,090 markers in the 12 rules that
                            sign-off shows but does not judge, 0 other; 36.4 min, 4.9 GB
==========================  ===========================================================

Views
-----

``make views`` on closure-2 wrote the six SDC files, one per mode and
corner, and read each back at its own corner with one corner loaded. The
arrivals on the views' SPEF are 414.5, 324.4 and 273.1 ps at SS, TT and FF.
No port path was below zero, and the worst port slack (ps) was:

=====  ======  ===========  ============  ==========  ===========
Mode   Corner  Setup in     Setup out     Hold in     Hold out
=====  ======  ===========  ============  ==========  ===========
func   SS      +51.2        +147.5        +76.2       +75.7
func   TT      +130.0       +214.8        +52.6       +49.6
func   FF      +172.1       +250.4        +38.9       +34.0
shift  SS      +6,628.6     +6,658.1      +76.2       +75.7
shift  TT      +6,731.5     +6,762.7      +52.6       +49.6
shift  FF      +6,785.9     +6,822.3      +38.9       +34.0
=====  ======  ===========  ============  ==========  ===========

The LEF's 284 signal pins match the plan with no difference, the bad copies
of the SDC (a missing port, and the 1.0 form with SS setup and FF hold
delays, refused at SS with hold at the inputs 65.2 ps below zero at 623
endpoints) and of the LEF (one pin moved) were refused, and the views hold
278,433 cells (153,851 fill, decap and taps) and 133,760 nets.
