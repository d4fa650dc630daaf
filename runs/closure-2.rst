Closure 2: a fixed pin plan
===========================

Closure-1 left the pins to the pin placer, which set the order within each
group, so the bits of a bus were not in index order and a new layout could
move them. Sixteen copies of the block abut on the chip, and the chip's buses
are routed to fixed places, so the pin positions must be part of the block's
contract. Closure-2 places every pin from a committed plan and is otherwise
the flow of closure-1 on the same netlist.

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

===============================  ===============  ===============
Figure (flow)                    closure-1        closure-2
===============================  ===============  ===============
placed WNS, ideal clocks (ps)    +10.8            +7.4
WNS after the tree (ps)          +0.2             +1.7
global-route WNS (ps)            +21.5            +18.8
overflow, columns and elsewhere  0 and 1          0 and 5
global-route wire length (µm)    1,552,110        1,542,671
detailed-route WNS, hold (ps)    +21.4, +7.2      +21.8, +7.6
routed wire length (µm)          1,288,570        1,282,856
router violations                0                0
===============================  ===============  ===============

The ordered buses cost 3.4 ps at placement and 2.7 ps at global route, and
nothing once routed. The worst port path at global route is ``egress_tready``
into the output FIFO at +18.8 ps. The plan puts ``egress_tready`` at the
north end of the egress group (67.6 µm), where the pin placer had put it at
35.3 µm beside the FIFO's south half, so its net reaches further. Wire length
fell by 0.6% at global route and 0.4% once routed, because each bus now
leaves its edge as one run at the height of the unit that it serves. The
five cells that overflow lie in lane 3's logic column, each one track over
its capacity, and none at the SRAM columns. Detailed routing left no
violation, and the ECO stage had nothing to reroute.

Sign-off
--------

The whole sign-off ran on three jobs in the working build, with its own
output folder, and ended::

   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================================  ===================  ===================
Figure                                      closure-1            closure-2
==========================================  ===================  ===================
setup slack, func SS (ps)                   +19.4                +16.6
hold slack, FF, both modes (ps)             +6.9                 +7.4
TNS (ps)                                    0                    0
router violations                           0                    0
clock skew (ps)                             35.0                 26.2
port registers from the mean, SS/TT/FF      11.8, 7.6, 7.7       14.6, 10.4, 8.4
clock slew (ps)                             30.5                 36.0
IR drop, VDD and VSS                        0.72%, 0.82%         0.71%, 0.66%
power at TT on the workload (mW)            111.5                111.3
placed cells (sign-off's count)             122,734              123,450
wire length (m)                             1.29                 1.28
SLVT share (own check)                      12.5%                16.8%
DRC judged markers, stock markers           0, 112,094           0, 110,067
mutants caught, all and control             28 of 30, 19 of 20   28 of 30, 19 of 20
==========================================  ===================  ===================

The power and drop figures rest on the typical-only SRAM view and on 2 mW
per active SRAM, so they are estimates. The rtl check rests 2,255 of 73,325
compare points in the multipliers' folding registers on 20,000 random cycles
rather than a proof, and the project's own equivalence run on the routed
netlist passed.

Worst paths
-----------

Setup, func at SS, +16.6 ps: from ``egress_tready`` (input delay 355 ps from
the reference register's clock at 458.2 ps) to ``u_egress.u_fifo.valid[0]``.
The data path is the input buffer, the AND that forms the pop, a hold buffer,
an AND3, an OA21, an AO221 and a second hold buffer, seven stages in 239 ps.
The capture register is clocked at 399.4 ps, 58.8 ps before the reference
register, so the cause is that of closure-1: the 355 ps input budget and an
early capture clock. The next step is still to take that skew out of the tree
for the egress port registers, or to let the hold buffers go by giving
``egress_tready`` its real minimum delay.

::

   0.8132 v input external delay
   0.8187 v egress_tready (in)
   0.8417 v input10494/Y (BUFx6f_ASAP7_75t_SL)
   0.8773 v _132182_/Y (AND2x2_ASAP7_75t_R)
   0.9058 v hold25219/Y (BUFx2_ASAP7_75t_R)
   0.9374 v _149302_/Y (AND3x1_ASAP7_75t_R)
   0.9571 v _167109_/Y (OA21x2_ASAP7_75t_SL)
   1.0085 v _167110_/Y (AO221x1_ASAP7_75t_R)
   1.0524 v hold16211/Y (BUFx4_ASAP7_75t_R)
   1.0690   data required time
   0.0166   slack (MET)

Hold, func and shift at FF, +7.4 ps: from
``region[0].u_lane.u_multiplier_a.a_aligned[14]`` to the scan input of
``region[0].u_lane.capture_w[22]``, a direct wire of a scan chain in lane 0.
Launch and capture hang on the same leaf buffer of lane 0's gated tree, whose
64 loads spread the capture clock 40.5 ps after the launch clock at the late
edge. Stitching the chains in the order of the tree's leaves would remove
such paths.

The enable and broadcast group reads +71.4 ps setup at SS and +7.7 ps hold
at FF in the project's own path-group report.

Own checks
----------

``make own_checks`` ran on closure-2 in the working build. Each check passed,
and each failed on its bad input in the same run.

==========================  ===========================================================
Check                       Result on closure-2
==========================  ===========================================================
floorplan and scan          pass: 6.000:1, utilization 61.8%, pins as planned, 8 chains
                            of 2,872 and 2,873
scan flush                  pass: every chain shifts its pattern from scan_in to scan_out
four-state reset            pass on the routed netlist
stall test                  pass on the RTL and the routed netlist, 3 profiles each
word-group resets           pass on the RTL and the routed netlist, 65 resets
SLVT share                  16.8% (limit 32%)
clock report                skew 36.9, 28.5, 24.8 ps at SS, TT, FF; port registers
                            within 16.2, 12.2, 9.6 ps of the mean
enable_broadcast report     setup +71.4 ps at SS, hold +7.7 ps at FF
equivalence                 pass, routed netlist against the RTL with scan_en at 0
==========================  ===========================================================

Views
-----

``make views`` on closure-2 wrote the six SDC files, one per mode and
corner, and read each back at its own corner with one corner loaded. The
arrivals are 413.5, 320.0 and 266.0 ps at SS, TT and FF. No port path was
below zero:

=====  ======  ===========  ============  ==========  ===========
Mode   Corner  Setup in     Setup out     Hold in     Hold out
=====  ======  ===========  ============  ==========  ===========
func   SS      +44.9        +113.1        +78.8       +93.0
func   TT      +129.3       +189.3        +53.8       +57.3
func   FF      +171.8       +232.0        +41.0       +37.3
shift  SS      +6,620.9     +6,708.3      +78.8       +89.4
shift  TT      +6,727.8     +6,798.8      +53.8       +56.7
shift  FF      +6,785.4     +6,843.0      +41.0       +37.3
=====  ======  ===========  ============  ==========  ===========

The LEF's 284 signal pins match the plan with no difference.
