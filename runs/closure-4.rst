Closure 4: clock gates for the lanes' register groups
=====================================================

Release 1.3 (run eco-1) drew 112.5 mW at TT on the workload. Its power
breakdown (run power-1) showed that every lane register took every edge of
the clock, while most of them change in 1% of the cycles or less. Closure-4
puts nine groups of registers in each lane behind clock gates of their own
(specification, Power) and is a new full layout from the sources, in which
release 1.3 is folded. The flow, the constraints, the outline, the pin plan
and the grid are those of release 1.2.

Runs
----

=========  =================================================  ==============================
Run        RTL                                                Purpose
=========  =================================================  ==============================
control-1  release 1.3 folded into the sources                the same flow without the gates
gates-1    ten groups a lane, the factor words among them     first trial, not measured
closure-4  nine groups a lane                                 the layout of release 1.4
=========  =================================================  ==============================

Control-1 runs the flow of closure-4 on release 1.3's RTL, so that the gain of
the gates is measured against a layout made the same way (design review R38).
Gates-1 gated the starting factor words too. The review (R36) showed that
their enable would reach a lane's gate from the centre in the same cycle, so
they went back on the lane's gate before any power was measured. The DEF of
closure-4 is the same byte for byte in every build of commit 175e3dc and
later (SHA-256 fd82a102...).

Power
-----

Sign-off's power check at TT with the workload's activity, and
``scripts/power_breakdown.py`` on its output, each on its run's routed layout.
The eco-1 column is run power-1. Figures in mW.

===========================  =======  =========  =========
Class                        eco-1    control-1  closure-4
===========================  =======  =========  =========
clock tree                   17.469   16.786     14.615
register clock pins          29.841   29.789     17.225
register data                6.260    6.031      6.233
combinational logic          22.434   22.844     23.423
  repair and hold buffers    3.528    3.780      3.792
leakage                      2.368    2.359      2.367
SRAMs, Liberty view          2.088    2.089      2.087
SRAMs, estimate              32.000   32.000     32.000
total (sign-off power_mw)    112.461  111.898    97.949
===========================  =======  =========  =========

===========  =======  =========  =========
Unit         eco-1    control-1  closure-4
===========  =======  =========  =========
ingress      2.537    2.394      2.655
lane 0       24.882   24.844     20.802
lane 1       25.085   25.242     21.316
lane 2       25.640   25.575     22.009
lane 3       24.913   24.852     21.322
scan unit    5.064    4.911      4.960
egress       1.945    1.880      2.020
control      0.022    0.023      0.023
spare cells  0.686    0.567      0.741
clock tree   1.685    1.610      2.099
===========  =======  =========  =========

A lane's figure includes its four SRAMs' 8 mW estimate. The one fix, the
group gates, took 13.9 mW off control-1, against the 7.5 mW that the goal
needs: 12.6 mW at the registers' clock pins and 2.2 mW in the tree, of which
0.8 mW came back in the logic and the register data. Of the 23,065 registers,
9,625 still take every edge (17,981 on control-1), and the lanes' full-rate
registers are the multipliers, the accumulators, the schedule and the factor
words. The standard cells and clock wires (sign-off's total less its macro
figure) fell from 76.3 mW on eco-1 to 61.8 mW, by 19%.

Control-1 drew 0.6 mW less than eco-1, from a layout that differs in
placement and repair alone, so a layout's own spread is about 0.5% of the
total, far below the gain.

Timing and the tree
-------------------

Flow figures at SS with 5% derates, hold at FF:

===================================  =========  =========
Figure                               control-1  closure-4
===================================  =========  =========
worst setup, placed (ideal clock)    +2.7 ps    +15.6 ps
worst setup, after the tree          +1.2 ps    +0.9 ps
worst setup, global route            +28.4 ps   +27.3 ps
worst setup, routed                  +30.5 ps   +28.9 ps
worst hold, routed                   +7.4 ps    +7.9 ps
clock buffers of the tree            889        2,045
leaf buffers                         776        1,684
hold buffers inserted                11,034     16,482
insertion at SS, mean                472.6 ps   484.3 ps
placed cells                         115,647    116,310
standard cells after routing         127,064    134,348
SLVT share of cells                  not run    17.4%
===================================  =========  =========

The tree builder gives each of the 36 new gates a tree of its own, so the
tree has 1,156 more buffers, most of them below a gate and quiet in most
cycles. Repair added 5,448 more hold buffers than on control-1. They sit on
paths between a register behind a group gate and one behind the lane's gate,
which no longer share the gate and its subtree, and on the scan links between
such registers, where the derate and the skew between the branches count in
full (design review R35). Both kinds of buffer are in the figures above.

The project's checks on closure-4's routed layout, with the wires that the
path-group report extracted:

* Clock report: skew 26.9, 24.9 and 27.2 ps at SS, TT and FF (limit 60); the
  656 port registers within 10.7, 9.2 and 7.8 ps of the mean (limit 35.45);
  mean insertion 421.3, 325.4 and 270.2 ps.
* Path group ``enable_broadcast`` (5,145 endpoints): +84.2 ps setup at SS,
  from the scan unit into a queue entry's gate, and +12.2 ps hold at FF. The
  new gates' enables are not the worst of the group.
* SRAM paths at FF: +296.5 ps setup read, +4.2 ps hold into an SRAM write-data
  pin (an estimate, since the SRAM's view is typical only).
* SLVT share 17.4% of 134,348 standard cells (limit 32%).
* Equivalence of the routed netlist to the RTL: proved, 34 s.
* Scan flush: every chain shifts, four of 2,872 and four of 2,873 flops.
* Stall test on RTL and netlist: passes, with 265 clock gates probed.
* Four-state reset check and word-group resets on the netlist: pass.

Global route left no overflowed cell at the SRAM columns and 2 elsewhere,
each one track over, so design review R7 is met again (closure-3 had one at a
column). Detailed routing ended with no violation.

Equivalence with release 1.3
----------------------------

The RTL change must leave every register with release 1.3's value in every
cycle. The port-trace check compares every output port in every cycle of all
twelve testbench runs with release 1.3's traces and passes. The assertions
``write_data_held`` and ``result_held`` hold in every RTL run. An equivalence
run of closure-4's netlist against release 1.3's RTL was also tried, once with
closure-4's synthesis hints and once with control-1's. Both ended
NOT-EQUIVALENT at the SRAM write-data pins: the register pairing left 4,546
registers without a partner, and the checker found no trace that shows a
difference at a port. A check that pairs registers and compares their next
values cannot take the write data's zero reload, which rests on a reachable
state, so this run does not stand as a proof, and the port traces stand in.

Sign-off
--------

Closure-4 was signed off by ``make signoff SIGNOFF_JOBS=6`` in a clean
checkout of commit cc0120b with an empty build folder. It rebuilt the DEF
byte for byte as the working build (SHA-256 fd82a102...), ran the project's
own checks, each with its failing case, and the whole sign-off, which
ended::

   figures: ... power_mw=97.949 period_ns=0.709 setup_slack_ns=0.034957 hold_slack_ns=0.006746 ...
   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power goal of 105.0 mW was judged by the goals check and met.

=====================================  ======================  ======================
Sign-off figure                        eco-1                   closure-4
=====================================  ======================  ======================
setup slack, func SS, TT, FF (ps)      +35.2, +121.7, +161.5   +35.0, +116.4, +156.6
hold slack, func SS, TT, FF (ps)       +19.0, +11.6, +6.2      +22.1, +13.4, +6.7
TNS (ps)                               0                       0
clock skew (ps)                        30.2                    29.7
port registers from the mean (ps)      13.7, 9.9, 8.8          10.6, 8.9, 7.6
clock slew at TT (ps)                  37.2                    27.2
mean clock arrival SS, TT, FF (ps)     423.5, 329.4, 275.4     435.4, 339.6, 284.6
IR drop, VDD and VSS                   0.62%, 0.64%            0.64%, 0.53%
power at TT (mW)                       112.5                   97.9
placed cells                           127,228                 134,348
standard-cell area (µm²)               19,338                  20,149
utilization (sign-off)                 63.8%                   64.9%
wire length (m)                        1.2951                  1.2933
router violations, DRC markers         0, 0                    0, 0
synthesized cells (sign-off's count)   106,695                 107,372
=====================================  ======================  ======================

The worst paths at sign-off:

=====================  ==========  ==================================================================
Check                  Slack (ps)  Path
=====================  ==========  ==================================================================
setup, func SS         +35.0       ``region[3].u_lane.u_multiplier_a.shifted_high[0]`` to
                                   ``folded[35]``, inside a multiplier
setup, func TT and FF  +116.4,     ``egress_tready`` into the output FIFO
                       +156.6
hold, func FF          +6.7        ``region[2].u_lane.write_high[57]`` into an SRAM's write data
                                   (an estimate, the SRAM's view is typical only)
hold, func SS          +22.1       a multiplier register into the next one's scan input
output setup, SS       +147.8      ``u_egress.u_fifo.valid[0]`` to ``egress_tuser``
=====================  ==========  ==================================================================

The worst setup path is in a multiplier, as on eco-1, and the new gates take
no part in it. The worst hold at FF is now into an SRAM: the write data
leaves a register behind a group gate, whose clock arrives a gate delay
apart from the SRAM's own gated clock. The IR drop peaks at a clock leaf
buffer at the east end, as before; lower average power left it where it was
on VDD and lowered it on VSS.

The rtl check rests 2,262 of 73,328 compare points in the multipliers on
random cycles, as on eco-1, and says so. Sign-off's drc check drew 161 of the
die's 804 windows again, with 110,888 markers in the 12 stock rules and none
judged, so the pending row ``drc_coverage`` stays.

After the sign-off run, ``make signoff`` broke sign-off's power down
(``make power_breakdown``, the same figures as above, agreeing to 0.0%) and
showed the breakdown failing on a table with one SRAM removed (2.3% short).
It then ran the whole-die DRC in 32.9 min at 10 windows at once and 4.8 GB,
and its test on a planted spacing fault, which the check refused.
``make signoff`` took 1 h 44 min in all, held at most 14.8 GB in one process
and ended with exit 0::

   drc_full: PASS, 804 of 804 windows through the kit's deck, 385873 markers, all in rules that sign-off does not judge

The release run (``signoff run signoff/pgu.toml --release -j 5 --out
build/signoff/release``) on the same build ended with SIGNOFF PASS (29
passed, the lock and record checks included) in 49.4 min at 14.6 GB.

The layout
----------

.. image:: layout_units.png

The routed layout of closure-4, coloured by unit as in the README
(``make picture``).
