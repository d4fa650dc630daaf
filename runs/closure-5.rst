Closure 5: the 1.502 GHz speed grade
====================================

Closure-5 is the layout of release 1.5. It closes the unit at 666 ps
(1.502 GHz) at SS, 0.63 V, 100 °C, with release 1.4's RTL, the ports' cycle
behaviour, the outline, the pin plan and the power budget. It is a new full
layout from the sources, built by the flow of run speed-3: the flow and the
constraints at 666 ps, and the scan chains stitched gate by gate. The census
and the plan behind it are in :doc:`speed-1`.

The fixes and their gains
-------------------------

==========================================  ===========================================  ============
Fix                                         Gain                                         Measured on
==========================================  ===========================================  ============
synthesis, placement, tree and repair at    setup at SS −8.0 to +12.0 ps, TNS −205.3     speed-1,
666 ps                                      to 0, sizing and Vt (SLVT 17.4% to 23.1%)    speed-2
scan chains ordered by clock gate           scan-link hold buffers 6,530 to 689, all     speed-2,
                                            hold buffers 13,862 to 10,168, overflow at   speed-3
                                            the columns 1 to 0, setup +12.0 to +15.6 ps
==========================================  ===========================================  ============

Both gains are sign-off's or the project's own figures on the runs named.
Speed-2 and speed-3 differ only in the scan order, and closure-5's routed DEF
is speed-3's byte for byte (SHA-256 a4b085ea...).

Census at 666 ps
----------------

``scripts/timing_census.tcl`` on closure-5's DEF with sign-off's extracted
wires, setup at SS, against closure-4 at the same period (run speed-1). The
wires are those of sign-off's timing run on speed-3, whose SPEF equals that of
``make signoff`` on closure-5 but for its date line.

==========================  =============================  =============================
Class                       closure-4: failing, worst      closure-5: worst, within 50 ps
==========================  =============================  =============================
ports                       35, −8.7 ps (TNS −131.7)       +15.8 ps, 654
multiplier stages           54, −8.0 ps (TNS −122.4)       +29.7 ps, 901
other lane logic            0, +0.1 ps                     +29.7 ps, 93
multiplier results          0, +30.1 ps                    +31.1 ps, 5
scan unit and carry chain   0, +14.7 ps                    +32.9 ps, 14
SRAM address and controls   0, +88.9 ps                    +35.0 ps, 1
SRAM write data             0, +32.4 ps                    +41.8 ps, 2
enable and broadcast        0, +37.8 ps                    +43.2 ps, 1
SRAM read path              0, +7.6 ps                     +44.0 ps, 11
other clock gates           0, +35.7 ps                    +49.5 ps, 1
ingress, egress, control    0, +21.4 ps                    +59.0 ps, 0
lane group gates            0, +48.1 ps                    +84.0 ps, 0
==========================  =============================  =============================

No class fails at any corner in either mode. The ports are the limit of the
grade: ``egress_tready`` into the output FIFO reaches its 375 entry
registers through the ``pop`` fan-out with one hold buffer on the trunk and one
on each branch, which the same input's hold at FF needs. Hold at FF is
tightest on the input FIFO (+4.5 ps in the census, +6.0 ps by sign-off), from
``ingress_tdata``; the SRAM write data has +18.4 ps there.

Sign-off
--------

Closure-5 was signed off by ``make signoff SIGNOFF_JOBS=6`` in a clean
checkout of commit aae1752 with an empty build folder. It rebuilt the DEF
byte for byte as the working build of speed-3 (SHA-256 a4b085ea...), ran the
project's own checks, each with its failing case, and the whole sign-off,
which ended::

   figures: ... power_mw=101.5 period_ns=0.666 setup_slack_ns=0.01561 hold_slack_ns=0.00601 ...
   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check judged the period (0.666 ns, at most 0.666), the power
(101.5 mW, at most 105.0), the outline and the throughput, and passed.

=====================================  ======================  ======================
Sign-off figure                        closure-4 (709 ps)      closure-5 (666 ps)
=====================================  ======================  ======================
setup slack, func SS, TT, FF (ps)      +35.0, +116.4, +156.6   +15.6, +85.5, +123.0
hold slack, func SS, TT, FF (ps)       +22.1, +13.4, +6.7      +21.7, +13.2, +6.0
TNS (ps)                               0                       0
clock skew (ps)                        29.7                    27.4
port registers from the mean (ps)      10.6, 8.9, 7.6          13.1, 12.9, 11.9
clock slew at TT (ps)                  27.2                    35.9
mean clock arrival SS, TT, FF (ps)     435.4, 339.6, 284.6     431.1, 341.5, 289.8
IR drop, VDD and VSS                   0.64%, 0.53%            0.77%, 0.56%
power at TT (mW)                       97.9                    101.5
placed cells                           134,348                 129,002
standard-cell area (µm²)               20,149                  19,687
utilization (sign-off)                 64.9%                   64.3%
wire length (m)                        1.2933                  1.2750
router violations, DRC markers         0, 0                    0, 0
synthesized cells (sign-off's count)   107,372                 108,442
mutants, all and control               96.7%, 95%              96.7%, 95%
line and branch coverage               100%, 100%              100%, 100%
=====================================  ======================  ======================

The IR drop peaks at a clock buffer at the west end on VDD (5.41 mV) and at a
leaf buffer in lane 1 on VSS (3.94 mV). The higher clock raised both
by the activity it adds. The rtl check rests 2,271 of 73,328 compare points in
the multipliers on random cycles, as before, and says so. The same two
ingress mutants survive (27 and 106, argued in ``signoff/pending``). Sign-off's
drc check drew 161 of the die's 804 windows again, with 109,826 markers in the
13 stock rules that it does not judge and none judged, so the pending row
``drc_coverage`` stays.

After the sign-off run, ``make signoff`` broke sign-off's power down (``make
power_breakdown``, agreeing to 0.0%) and showed the breakdown failing on a
table with one SRAM removed (2.26% short). It then ran the whole-die DRC in
32.2 min at 10 windows at once and 4.9 GB, and its test on a planted spacing
fault, which the check refused. ``make signoff`` took 1 h 54 min in all, held
at most 14.8 GB in one process and ended with exit 0::

   drc_full: exit 0
   windows run: 804 of 804
   markers: 385169 in 13 rule(s), 385169 in rules that sign-off does not judge, 0 judged

The release run then judged the same build against the release bars, on five
jobs and with an output folder of its own, started while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits and testbench beside the checkout, the lock check
passed, the goals passed again, and the record check found every figure
within 2% of ``runs/signoff.csv`` as ``make signoff`` had written it. The run
took 49.8 min and held at most 10.9 GB in one process.

Timing and the tree
-------------------

===================================  =======================  =======================
Figure                               closure-4 (709 ps)       closure-5 (666 ps)
===================================  =======================  =======================
setup, func SS, TT, FF (ps)          +35.0, +116.4, +156.6    +15.6, +85.5, +123.0
hold, func SS, TT, FF (ps)           +22.1, +13.4, +6.7       +21.7, +13.2, +6.0
TNS (ps)                             0                        0
setup, shift SS, TT, FF (ps)         +6,613.1, +6,716.0,      +6,636.2, +6,736.9,
                                     +6,772.6                 +6,787.8
hold, shift SS, TT, FF (ps)          as func                  as func
skew, clock report SS, TT, FF (ps)   26.9, 24.9, 27.2         28.0, 22.2, 23.8
insertion mean SS, TT, FF (ps)       421.3, 325.4, 270.2      416.2, 326.8, 275.1
port registers from the mean (ps)    10.7, 9.2, 7.8           12.6, 12.5, 11.7
  limit                              35.45                    33.3
clock buffers                        2,045                    993
===================================  =======================  =======================

The clock report reads the wires that the path-group report extracted. No
clock arrival was scheduled: the SRAM clock pins arrive inside the registers'
spread at every corner (409.2 to 427.5 ps at SS against 402.9 to 430.9 ps).
At 666 ps the tree builder made 993 buffers against 2,045 at 709 ps, with the
same settings.

The worst paths at sign-off:

=====================  ==========  ==================================================================
Check                  Slack (ps)  Path
=====================  ==========  ==================================================================
setup, func SS         +15.6       ``egress_tready`` into ``u_egress.u_fifo.entry[230]``
setup, func TT and FF  +85.5,      ``egress_tready`` into the output FIFO
                       +123.0
hold, func FF          +6.0        ``ingress_tdata`` into ``u_ingress.u_fifo.entry[276]``
hold, func SS          +21.7       a multiplier register into the next one's scan input
output setup, SS       +137.0      to ``egress_tuser``
=====================  ==========  ==================================================================

Path group ``enable_broadcast`` (5,145 endpoints): +47.2 ps setup at SS, from
``u_control.run_lane[0]`` into an SRAM's ``ce_in``, and +14.9 ps hold at FF.
SRAM paths (estimates, the SRAM's view is typical only): setup at SS +49.3 ps
read and +46.8 ps into the address, hold at FF +16.3 ps into the write data.

Cells, hold buffers and area
----------------------------

==========================  =========  =========
Figure                      closure-4  closure-5
==========================  =========  =========
synthesized cells           107,388    108,458
placed cells                116,310    118,055
cells after routing         134,348    129,002
hold buffers                16,392     10,168
  scan links                7,500      689
  into an SRAM              7,162      7,321
  functional, same gate     48         59
  functional, across gates  842        1,026
  ports                     840        1,073
SLVT share of cells         17.4%      22.6%
overflow at the columns     0          0
overflow elsewhere          2          3
==========================  =========  =========

``scripts/hold_kinds.py`` counts the hold buffers (``make hold_kinds``). The
scan order removed the buffers that the group gates of release 1.4 had added
on scan links (design review R35). The SRAM inputs now hold most of the rest,
because the SRAM's 70 ps hold check at FF, grown by its corner scale, meets
write data whose launch and capture clocks carry 5% derates on unshared
branches. They take no area or power that the grade needs: the SLVT share is
22.6% against 32%, and the power 101.5 mW against 105.0.

Power
-----

Sign-off's power check at TT on the workload at 666 ps, broken down by
``scripts/power_breakdown.py`` (agreement with sign-off 0.0%):

===========================  =========  =========
Class (mW)                   closure-4  closure-5
===========================  =========  =========
clock tree                   14.615     13.868
register clock pins          17.225     18.688
register data                6.233      6.752
combinational logic          23.423     25.547
  repair and hold buffers    3.792      4.251
leakage                      2.367      2.428
SRAMs, Liberty view          2.087      2.223
SRAMs, estimate              32.000     32.000
total                        97.949     101.505
===========================  =========  =========

===========  =========  =========
Unit (mW)    closure-4  closure-5
===========  =========  =========
ingress      2.655      2.833
lane 0       20.802     21.911
lane 1       21.316     22.140
lane 2       22.009     22.601
lane 3       21.322     21.881
scan unit    4.960      5.097
egress       2.020      2.050
control      0.023      0.026
spare cells  0.741      0.637
clock tree   2.099      2.328
===========  =========  =========

The energy per tuple (power × 10 cycles × period) is 676.0 pJ against
694.5 pJ on release 1.4. At a fixed energy per cycle, release 1.4's 63.6 mW of
dynamic power would have become 67.7 mW at 666 ps, and closure-5 draws
67.1 mW: the smaller tree gave back most of what the sizing took.

The layout
----------

.. image:: layout_units.png

The routed layout of closure-5, coloured by unit as in the README
(``make picture``).

What was not run
----------------

The held-back fixes of the plan (an output FIFO with a read pointer, a retimed
partial-product stage, SRAM clocks scheduled early) were not tried. The
census covers the endpoints within 100 ps of failing for setup and 20 ps for
hold. An equivalence run against release 1.3's RTL was not repeated; the RTL
did not change, and the port traces and the equivalence of the routed netlist
to the RTL stand.
