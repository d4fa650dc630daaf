Closure 3: the SRAM timed at its corners, and spare cells
========================================================

Closure-2 timed the SRAM with its typical-only view and a 10% derate at every
corner. The kit's own cells move far more than that between corners, so the
SRAM's read paths at SS and its paths at FF were timed optimistically. The
block also held no spare cells, so any fix after tape-out would have needed new
base masks. Closure-3 scales the SRAM at each corner (specification, SRAM
corners) and places 85 groups of spare cells (specification, Spare cells). The
RTL, the outline, the pins and the pin plan are those of closure-2.

Closure-2 under the scale
-------------------------

Before any new layout, closure-2 was timed with the new constraints: sign-off's
timing group (``--only timing``, its own output folder) and
``scripts/sram_paths.tcl`` on sign-off's extracted wires, one corner a session.
The ``sdc`` check accepted the new derates, and the slack check failed on two
items::

   fail setup/func/SS: -0.036294 ns, ...slots[0].u_sram.u_ram/rd_out[80] to ...result_data[80]$_DFF_P_/D; 102 of 50186 endpoints miss, by 0.8118 ns in all
   fail hold/func/FF: -0.015438 ns, ...write_low[13]$_DFF_P_/QN to ...slots[3].u_sram.u_ram/wd_in[13]; 51 of 50186 endpoints miss, by 0.1918 ns in all

The worst SRAM paths, in ps:

=================================  =========  ==========  =========  ==========
Worst slack (ps)                   closure-2  closure-2   closure-3  closure-3
                                   10%        scale       10%        scale
=================================  =========  ==========  =========  ==========
setup at SS, launched by an SRAM   +96.7      −36.3       +191.9     +58.9
setup at SS, captured by an SRAM   +96.1      +45.1       +123.4     +72.4
hold at FF, launched by an SRAM    +181.9     +120.8      +181.6     +120.5
hold at FF, captured by an SRAM    +4.6       −15.4       +28.8      +8.8
=================================  =========  ==========  =========  ==========

Closure-3 with the scale also holds hold at SS (+37.0 ps into an SRAM input,
+182.4 ps from an SRAM output) and setup at FF (+289.3 and +365.1 ps), which
closure-2 was not timed for under the final rows.

On closure-2 the read path at SS ran from the SRAM's clock pin at 463.4 ps,
behind its own clock gate, through 372.8 ps of scaled clock to output and
three RVT gates (AO32x1 112.7 ps with 175.6 ps of slew, AO221x1 96.8 ps, AND2x2
58.4 ps) to a register clocked at 404.5 ps. The hold miss at FF was a write
data bit with 85 ps of path (an INVx6 that drives the same bit of all four
SRAMs of the lane) against the SRAM's clock 45 ps late and a hold of 70 ps.

Fix
---

The layout flow reads the same constraints with SS and FF loaded together and
therefore takes the ``all`` row, the late side of SS and the early side of FF.
Its repair after the clock tree and at global route then sees the scaled
SRAM. The cause of each miss is fixed where it lies:

- The read path at SS: repair put the gates after the SRAM into SLVT and a
  size up. The worst read path of closure-3 (``rd_out[67]`` of lane 2's slot
  0 into ``stored_p[67]``) takes 181 ps over its three gates (AO32x2 63.8 ps,
  AO221x1 75.3 ps, AO32x1 42.3 ps), where closure-2's worst took 268 ps. The
  SRAM's clock still comes 83 ps after the capture register's, 26.5 ps of it
  on the common path. The SLVT share rose from 18.1% to 19.3%.
- The write data at FF: hold repair buffered the SRAM inputs to the 70 ps
  hold. Closure-3 holds 10,393 hold buffers, against 9,155 on closure-2 and
  9,101 on scale-1.

No factor was lowered. The spare cells are placed with the floorplan as fixed
groups, before any other cell, so placement, the tree and routing work around
them.

A fresh review of the scale and the spare plan (design review, R20 to R25)
was made on a first build of closure-3. Its fixes derived hold at SS and setup
at FF as well, which changed the SS and FF rows of the SDCs but not the
``all`` row that synthesis and the layout flow read, and the rebuilt layout
was the same byte for byte.

Global route
------------

The change was judged at global route against closure-2. Run scale-1 is
closure-3 without the spares, from the same netlist, so that the two changes
can be told apart.

===============================  ===========  ===========  ===========
Figure (flow)                    closure-2    scale-1      closure-3
===============================  ===========  ===========  ===========
synthesized cells                106,740      105,661      105,661
placed cells                     113,540      113,755      115,463
placed WNS, ideal clocks (ps)    +15.6        +16.3        +12.0
WNS after the tree (ps)          +0.2         +2.4         +5.3
global-route WNS (ps)            +21.7        +27.1        +27.5
overflow, columns and elsewhere  0 and 5      0 and 6      1 and 0
global-route wire length (µm)    1,541,649    1,517,890    1,568,608
detailed-route WNS, hold (ps)    +21.4, +6.9  +29.1, +7.4  +31.7, +6.2
routed wire length (µm)          1,278,692    1,256,016    1,294,889
utilization after routing        64%          63%          64%
router violations                0            0            0
===============================  ===========  ===========  ===========

The scale cost nothing at global route: synthesis and repair, which see it,
closed the SRAM paths, and synthesis gave 1,079 fewer cells. The spares cost
4.3 ps at placement and nothing after the tree. They added 3.3% of global-route
wire over scale-1 (1.7% over closure-2), in part the clock to the 170 spare
clock pins and in part a placement that works around 85 fixed groups.

Global route left one overflowed cell, one track over its capacity of 8, at
the east (pin) edge of lane 2's west SRAM column at 395.0 µm, 1.5 µm north of
the column gap, where the design review (R7) asks for none. Its nets are lane
2's tuple bus captures, an SRAM read bit and the scan chain and data of
scan-unit total-queue flops: 457 of the scan unit's 6,001 cells stand east of
the centre, in lane 2's logic column, where the timing-driven passes moved
them once the regions were freed. Scale-1 had no overflow at the columns and 6
cells elsewhere, closure-2 none and 5. Detailed routing left no violation on
any of them, and the ECO stage had nothing to reroute. The spill of the total
queue is the same as R16's, and holding the queue in the centre through the
timing-driven passes is the next step if the columns must be clear at global
route too.

Spare cells
-----------

``make check_spares`` on closure-3's placed and routed layouts::

   check_spares: 125719 logic cells, farthest rebuffer2561 is 15.78 um from spare_lane1_0_0 (at most 20 um)
   check_spares: PASS 85 groups of 16 cells, 1360 spare cells, largest distance 15.78 um (at most 20 um)

==========  ======  =====
Unit        Groups  Cells
==========  ======  =====
ingress     5       80
lane 0      15      240
lane 1      15      240
lane 2      15      240
lane 3      15      240
scan unit   14      224
control     1       16
egress      5       80
total       85      1,360
==========  ======  =====

The farthest logic cell stands in the south-west corner of lane 1's logic
column, half a grid column across and half a band south of the nearest group.
``tests/floorplan/bad_spares.sh`` removes ``spare_lane1_1_2`` and the check
fails on the missing group and on a cell 20.98 µm from the nearest other
group. Sign-off's structure check, which fails on constant outputs and unread
inputs that are not listed, passed on closure-3 without an entry for the
spares, and so did its equiv and rtl checks (``--only logic``). The project's
own equivalence run, the scan flush, the four-state reset check and the clock
report pass with the spares in place. The 85 spare flops are clock sinks, and
the clock report counts them among 23,064 sinks.

Sign-off
--------

Closure-3 was signed off by ``make signoff`` in a clean checkout of commit
022a31b with an empty build folder, on six sign-off jobs
(``SIGNOFF_JOBS=6``). It rebuilt the DEF byte for byte as the working build,
and the GDS differs only in its time stamps. Its sign-off run ended::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After the sign-off run, ``make signoff`` ran the whole-die DRC in 40.1 min
at 10 windows at once and 4.8 GB, and its test on a planted spacing fault,
which the check refused. ``make signoff`` took 1 h 52 min in all, held at most
15.1 GB in one process and ended with exit 0::

   drc_full: PASS, 804 of 804 windows through the kit's deck, 387179 markers, all in rules that sign-off does not judge

Sign-off's own drc check again drew 161 of the 804 windows (the pending row
``drc_coverage``, tried again here), with 113,593 markers in the 12 stock
rules and none judged. Against closure-2 the whole-die run found 684 more
markers of LIG.LISD.S.7 (1,276) and 256 more of V0.S.1 (548), both rules that
sign-off shows but does not judge. Of them, 680 LIG.LISD.S.7 and 170 V0.S.1
markers lie in the spare groups' 170 TIELOx1 cells, four and one to a cell,
for example at (7.771, 12.744) µm in ``spare_ingress_0_0_tie0``, so they come
from the tie cell's own drawing. The other 596 and 378 lie outside the tie
cells, against 592 and 292 on closure-2.

The release run (``--release``) on the same build, on five jobs with its own
output folder and started while the whole-die DRC was still running, ended
with SIGNOFF PASS (29 passed, the lock and record checks included) in 58 min::

   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ===================  ===================
Figure                                      closure-2            closure-3
==========================================  ===================  ===================
setup slack, func SS (ps)                   +23.2                +35.2
hold slack, FF, both modes (ps)             +4.6                 +6.2
hold slack, SS (ps)                         +20.7                +19.0
TNS (ps)                                    0                    0
router violations                           0                    0
clock skew (ps)                             24.8                 30.2
port registers from the mean, SS/TT/FF      12.8, 9.1, 7.6       13.7, 9.9, 8.8
clock slew (ps)                             28.3                 37.2
IR drop, VDD and VSS                        0.65%, 0.65%         0.62%, 0.64%
power at TT on the workload (mW)            113.3                112.5
SRAM power at TT (mW)                       36.1                 36.2
placed cells (sign-off's count)             124,566              127,228
utilization (sign-off's count)              63.6%                63.8%
wire length (m)                             1.28                 1.29
SLVT share (own check)                      18.1%                19.3%
DRC judged markers, stock markers           0, 110,226           0, 113,593
mutants caught, all and control             28 of 30, 19 of 20   28 of 30, 19 of 20
==========================================  ===================  ===================

Closure-2's hold and setup are those of its own constraints, with the SRAM at
10%. The power and drop figures rest on the typical-only SRAM view and on 2 mW
per active SRAM, and every SRAM path figure rests on the scaled typical view,
so they are estimates. The rtl check rests 2,249 of 73,325 compare points in
the multipliers' folding registers on 20,000 random cycles rather than a
proof, and the project's own equivalence run on the routed netlist passed.

Worst paths
-----------

Setup, func at SS, +35.2 ps: from ``region[1].u_lane.u_multiplier_b.b_scaled[20]``
to ``partial_2_1[20]`` of the same multiplier, 22 gates with four full adders,
all but the last in SLVT, 615.5 ps from the launch clock at 455.7 ps. The
capture register is clocked at 393.8 ps, 61.9 ps before the launching one, on
another branch behind the same lane clock gate, and 50.6 ps of common path is
credited back. No SRAM path is among the worst: the worst read path at SS has
+58.9 ps.

Hold, func and shift at FF, +6.2 ps: a scan wire in lane 1, from the QN of
``u_multiplier_a.a_aligned[8]`` straight to the SI of ``n[68]``, both on the
same leaf buffer. The capture clock comes 3.9 ps later on that leaf, and the
0.5 ps of wire leaves 6.2 ps over the flop's 9.2 ps hold and 8 ps of
uncertainty. Closure-2's worst hold, an SRAM write data input, is now at
+8.8 ps under the 1.40 hold scale.

The enable and broadcast group reads +89.8 ps setup at SS and +10.1 ps hold
at FF in the project's own path-group report (+101.3 and +7.9 on closure-2).

Own checks
----------

``make signoff`` ran every own check on closure-3 in the release checkout,
and each also failed on its bad input in the same run.

==========================  ===========================================================
Check                       Result on closure-3
==========================  ===========================================================
floorplan and scan          pass: 6.000:1, utilization 61.9%, pins as planned, 8 chains
                            of 2,872 and 2,873, 85 spare flops left out
spare cells                 pass: 85 groups of 16 cells, largest distance 15.78 µm
scan flush                  pass: every chain shifts its pattern from scan_in to scan_out
four-state reset            pass on the routed netlist
stall test                  pass on the RTL and the routed netlist, 3 profiles each
word-group resets           pass on the RTL and the routed netlist, 65 resets
SLVT share                  19.3% (limit 32%)
clock report                skew 33.7, 29.6, 28.3 ps at SS, TT, FF; port registers
                            within 15.5, 10.4, 9.3 ps of the mean
enable_broadcast report     setup +89.8 ps at SS, hold +10.1 ps at FF
SRAM paths                  pass at SS and FF on the report's own extraction: setup
                            +63.1 launched, +76.1 captured at SS; hold +122.6 launched
                            and +6.3 captured at FF
equivalence                 pass, routed netlist against the RTL with scan_en at 0
whole-die DRC               pass: 804 of 804 windows, 387,179 markers in the 12 rules that
                            sign-off shows but does not judge, 0 other; 40.1 min, 4.8 GB
==========================  ===========================================================

At TT and FF the clock report's earliest sink is a spare flop
(``spare_scan_0_4_sdfhx1_0``), so its skew counts the spares' leaves.

Views
-----

``make views`` on closure-3 (the working build, the same DEF as the release
build) wrote the six SDC files, each with its own corner's SRAM row
(``set sram_corner SS`` and so on), and read each back at its own corner with
one corner loaded. The arrivals on the views' SPEF are 406.1, 312.6 and
259.2 ps at SS, TT and FF. The timer warns at SS about the SRAM's check scales
above 2, and the readback passes that warning on those two lines only
(``tests/views/bad_derate.sh`` shows it refusing the same warning on another
line). No port path was below zero, and the worst port slack (ps) was:

=====  ======  ===========  ============  ==========  ===========
Mode   Corner  Setup in     Setup out     Hold in     Hold out
=====  ======  ===========  ============  ==========  ===========
func   SS      +65.8        +112.0        +64.5       +78.6
func   TT      +145.5       +193.2        +45.8       +48.9
func   FF      +181.5       +239.6        +34.1       +31.2
shift  SS      +6,641.8     +6,723.0      +64.5       +78.6
shift  TT      +6,742.1     +6,804.2      +45.8       +48.9
shift  FF      +6,794.9     +6,850.5      +34.1       +31.2
=====  ======  ===========  ============  ==========  ===========

The LEF's 284 signal pins match the plan, the bad copies of the SDC and LEF
were refused, and the views hold 280,314 cells (153,070 fill, decap and taps)
and 135,913 nets.
