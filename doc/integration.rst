Integration guide
=================

The grand-product unit is delivered as a flat hard block named ``pgu``. It has
one clock, one synchronous reset and one supply pair, and it holds sixteen
fakeram7_64x256 SRAMs. A shorter derivative, ``pgu_deep``, holds four
fakeram7_256x256 with the same ports (Derivative pgu_deep, below). You place sixteen copies on the prover chip, each in a
strip between the NTT array to the north and the hash array to the south, with
tuples coming in on the west edge and results leaving on the east edge.

This page describes run closure-6, a new full layout of the block built from
the sources at commit 4bad56c for a clock period of 666 ps (1.502 GHz). It is
not cut as a release, and release 1.5 (run closure-5) stays the last release.
Closure-6 keeps release 1.5's function, outline and pin plan, except for two
changes at the ports, which Reset and Stalls at the ports give in full: both
ports close at the first edge of a reset, and the ingress stall is raised
only near a pop slot. The netlist, the placement, the clock tree, the
routing and the scan chains are new.

Closure-6 was signed off by ``make signoff`` on a clean checkout of commit
4bad56c, which gave SIGNOFF PASS. Every figure names its run and where it was
read (sign-off, the views or their readback, the placed layout's checks).


Placement and abutment
----------------------

The block is 660.96 × 110.16 µm, a 6:1 rectangle with the long axis east to
west. You place it in R0, so that the ingress faces the trace memory and the
egress faces the commitment pipeline.

Every signal pin is on a short edge, on M4 or M6. The long edges carry no
pins, so the neighbours to the north and south can abut them directly.

The pins are placed from the block's pin plan, so their positions hold for
every layout of this outline, and a new layout of the block does not move
them. Each bus is in index order with bit 0 southmost. Within a group the
pins follow each other at 0.192 µm, alternating between M4 and M6, so each
layer's pins stand 0.384 µm apart. Every M4 pin lies on an M4 track and every
M6 pin on an M6 track. Positions are the y of the pin centre in R0, from the
south edge of the block:

=================  =====  ======  ===========  ===========  ===========  ================================================
Group              Edge   Layers  First (µm)   Last (µm)    Pitch (µm)   Order, south to north
=================  =====  ======  ===========  ===========  ===========  ================================================
reset and scan     west   M4, M6  51.276       53.008       0.192        ``scan_in[0]`` to ``[7]``, ``scan_en``, ``rst_n``
clock              west   M4      55.068       55.068       none         ``clk``
ingress            west   M4, M6  57.036       82.380       0.192        ``ingress_tvalid``, ``ingress_tready``,
                                                                         ``ingress_tlast``, ``ingress_tuser[0]`` and
                                                                         ``[1]``, ``ingress_tdata[0]`` to ``[127]``
scan out           east   M4, M6  39.180       40.528       0.192        ``scan_out[0]`` to ``[7]``
egress             east   M4, M6  42.444       67.600       0.192        ``egress_tdata[0]`` to ``[127]``,
                                                                         ``egress_tuser``, ``egress_tlast``,
                                                                         ``egress_tvalid``, ``egress_tready``
=================  =====  ======  ===========  ===========  ===========  ================================================

The first pin of each group is on M4 and the layers then alternate. An M4 pin
is 0.084 × 0.024 µm and an M6 pin 0.070 × 0.032 µm, and each touches its edge
of the block. ``flow/pin_plan.csv`` gives every pin's edge, layer and
position, and ``pgu.lef`` holds the same pins, which ``make views`` checks
against the plan.

If your M4 and M6 tracks follow the ASAP7 platform's pattern from the chip's
origin, place each copy in R0 at a y that is a multiple of 0.192 µm, and every
pin lies on one of your tracks.

A copy mirrored north to south (MX) keeps the pins on their edges but
reverses their vertical order, so bit 0 of each bus is northmost and a pin
planned at y lies at 110.16 − y from the south edge of the copy (``clk`` at
55.092 µm). Note that no placement of an MX copy puts both layers on your
tracks. Its M4 pins need the copy's origin 0.024 µm past a multiple of
0.048 µm, and its M6 pins need it 0.016 µm past a multiple of 0.064 µm, which
no y meets, so the pins of one layer must be reached off their track. A copy
mirrored east to west (MY) would put the ingress on the east edge, against
the chip's data flow, so you should not use it.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid. The
LEF gives the block's own routed shapes on M1 to M9 as obstructions, not a
blockage over the whole block, so keep chip wiring off the block with a
routing blockage of your own.


Supply
------

The supply pins are the block's M9 straps, 30 of VDD and 31 of VSS. Each is
1.6 µm wide and runs over the full height of the block, and they alternate
every 10.8 µm. You must connect the chip grid to every M9 strap of both nets.

On the workload run of the testbench at 666 ps the block draws 102.0 mW at TT,
of which the SRAMs take 36.3 mW (run closure-6, sign-off power). At the TT
nominal of 0.7 V that is 146 mA, which the chip grid must deliver through the
M9 straps. No power figure was computed at SS (0.63 V). The static drop inside
the block is 0.65% (4.57 mV) on VDD and 0.74% (5.21 mV) on VSS (closure-6,
sign-off IR drop). Because the drops of the levels add, this share must be
counted against the chip's IR budget.


Clock
-----

``clk`` is the only clock. It runs at 666 ps (1.502 GHz) in functional mode
and at 10 ns in scan shift. The tree is balanced over gated and ungated
registers and the SRAM clock pins together, and its skew is 26.3 ps
(closure-6, sign-off). The clock report (``make clock_report``) reads 29.7,
25.1 and 23.4 ps at SS, TT and FF on closure-6.

Your clock tree must reach the block's ``clk`` pin early enough that the
block's port registers are clocked together with your registers that talk to
them. The insertion delay to balance against is the mean clock arrival at the
block's registers, measured from the ``clk`` pin:

======  ===============================  ===================================
Corner  Mean arrival, views' SPEF (ps)   Mean arrival, sign-off's extraction
                                         (ps)
======  ===============================  ===================================
SS      415.8                            430.4
TT      320.7                            335.0
FF      266.0                            279.7
======  ===============================  ===================================

Both columns are for run closure-6 and count the BUFx4_ASAP7_75t_L that
drives ``clk`` in the block's constraints. The first column is measured on the
hand-off SPEF, which the router extracted, and each corner's view SDC holds
its own figure. The second is sign-off's own extraction of the same layout,
which gives the wires more resistance and less capacitance and the clock 13.7
to 14.6 ps more delay. The 657 port registers lie within 11.7 ps of the mean
at SS, 9.6 ps at TT and 8.5 ps at FF (closure-6, sign-off), and within 11.6,
9.1 and 7.8 ps by the clock report, against a limit of 5% of the period
(33.3 ps).

The block leaves little margin at its ports. On closure-6 the worst hold slack
that sign-off reads from an input is 7.8 ps at FF, from ``egress_tready`` into
an entry of the output FIFO (``u_egress.u_fifo.entry[129]``). Sign-off times
the port paths with the outside register clocked together with the block's
register nearest the mean. Every picosecond by which your register that
drives an input is clocked ahead of the block at FF, or by which its path to
the pin is faster than zero, comes directly off these 7.8 ps, so balance your
tree to the FF column, not only to SS. The worst setup slack that sign-off
reads anywhere in the block, 6.3 ps at SS, is also on a port path, from
``ingress_tdata[5]`` into an entry of the input FIFO
(``u_ingress.u_fifo.entry[131]``), and a register of yours that is clocked
late costs that margin in the same way. The block's worst hold slack, 7.5 ps
at FF, is inside it, on a scan link between two flops of a multiplier in
lane 1.

=================================  =========  =========  =========
Slack, func (closure-6, sign-off)  SS (ps)    TT (ps)    FF (ps)
=================================  =========  =========  =========
setup                              6.3        92.9       132.4
hold                               18.1       10.5       7.5
=================================  =========  =========  =========


Port timing
-----------

The specification's port budgets count from the mean clock arrival at the
block's port registers. An input budget is the time from that clock edge to
the signal's arrival at the pin, and an output budget is the time left outside
the block before the next edge. Every input is driven by a BUFx4_ASAP7_75t_L
and every output sees 4 fF.

At 666 ps the block keeps the rest of the cycle, before the 21 ps of setup
uncertainty:

=======================  =====  ============  ===========
Port                     Dir    Outside (ps)  Inside (ps)
=======================  =====  ============  ===========
ingress data and valid   in     285           381
``ingress_tready``       out    320           346
``egress_tready``        in     355           311
egress data and valid    out    320           346
=======================  =====  ============  ===========

The views' SDC files give the same constraints against the ideal clock edge
at the ``clk`` pin, which is what your timer reads. There is one file for each
mode and corner, from ``pgu_func_SS.sdc`` to ``pgu_shift_FF.sdc``, and each
holds its own corner's mean arrival in both its -max and its -min delays. An
input's delay is its budget plus the arrival, and an output's is its budget
less it. Each file states the period as a number (``set period 666``), so
a ``PERIOD_PS`` in your environment does not change it. Read each file only
with the Liberty and SPEF of its own corner, because the arrival moves by
149.8 ps from SS to FF. The functional files of run closure-6 hold these
delays:

===========================================================================  =====  ==========  ==========  ===============  ===============  ===============
Port                                                                         Dir    Budget max  Budget min  SS max / min     TT max / min     FF max / min
                                                                                    (ps)        (ps)        (ps)             (ps)             (ps)
===========================================================================  =====  ==========  ==========  ===============  ===============  ===============
``ingress_tdata``, ``ingress_tuser``, ``ingress_tlast``, ``ingress_tvalid``  in     285         0           700.8 / 415.8    605.7 / 320.7    551.0 / 266.0
``egress_tready``                                                            in     355         0           770.8 / 415.8    675.7 / 320.7    621.0 / 266.0
``ingress_tready``                                                           out    320         0           -95.8 / -415.8   -0.7 / -320.7    54.0 / -266.0
``egress_tdata``, ``egress_tuser``, ``egress_tlast``, ``egress_tvalid``      out    320         0           -95.8 / -415.8   -0.7 / -320.7    54.0 / -266.0
``rst_n``, ``scan_en``, ``scan_in``                                          in     285         0           700.8 / 415.8    605.7 / 320.7    551.0 / 266.0
``scan_out``                                                                 out    320         0           -95.8 / -415.8   -0.7 / -320.7    54.0 / -266.0
===========================================================================  =====  ==========  ==========  ===============  ===============  ===============

In scan shift every input has 3 ns and every output 3 ns against the 10 ns
period, counted the same way. The arrival is the same as in functional mode,
so the shift files of closure-6 hold these delays:

==============  ==========  ==========  =================  =================  =================
Ports           Budget max  Budget min  SS max / min       TT max / min       FF max / min
                (ps)        (ps)        (ps)               (ps)               (ps)
==============  ==========  ==========  =================  =================  =================
every input     3000        0           3415.8 / 415.8     3320.7 / 320.7     3266.0 / 266.0
every output    3000        0           2584.2 / -415.8    2679.3 / -320.7    2734.0 / -266.0
==============  ==========  ==========  =================  =================  =================

Each file rounds the sum of the budget and the unrounded arrival (320.74 ps
at TT), so a delay can differ by 0.1 ps from the sum of the rounded figures.
On closure-6 none does.

The kit's clock gates carry a condition on their clock arc that OpenSTA does
not pass while ``scan_en`` holds the test enable high. With the kit's Liberty
it therefore clocks only the ungated registers in shift mode. The view checks
read the sequential Liberty from a copy without that condition, and with it
the readback of closure-6 clocks all 23,082 register and SRAM clock pins in
both modes (22,981 registers, 85 spare flops and 16 SRAMs).

``make views`` reads each file back at its own corner on the views. On
closure-6 no path from or to a port is below zero, and the worst port slack
of the readback on the views' SPEF is:

=====  ======  ===============  ================  ==============  ===============
Mode   Corner  Setup, in (ps)   Setup, out (ps)   Hold, in (ps)   Hold, out (ps)
=====  ======  ===============  ================  ==============  ===============
func   SS      36.9             68.1              52.6            85.0
func   TT      116.7            132.6             37.2            52.7
func   FF      149.6            169.5             28.3            34.3
shift  SS      6655.9           6717.0            52.6            85.0
shift  TT      6748.9           6786.6            37.2            52.7
shift  FF      6797.7           6823.5            28.3            34.3
=====  ======  ===============  ================  ==============  ===============

In functional mode the worst input setup is ``ingress_tdata[17]`` into the
input FIFO (``u_ingress.u_fifo.entry[131]``, the endpoint of sign-off's worst
setup) at SS and ``egress_tready`` into the output FIFO at TT and FF. The
worst output setup is ``egress_tuser`` at every corner, from the output
FIFO's valid flop (``u_egress.u_fifo.valid[0]``). The worst input hold is
``egress_tready`` into the output FIFO, and the worst output hold is
``egress_tdata[3]``, both at every corner.

These differ from sign-off's port slack, because sign-off clocks the outside
register with the register nearest the mean, at its late arrival for setup
and its early arrival for hold, where the files count from the midpoint. On
the views' SPEF at SS that register is clocked 28.1 ps after the mean on the
late side and 33.5 ps before it on the early side (closure-6, ``make views``,
which times ``ingress_tvalid`` and ``egress_tvalid`` against both clocks). The
two extractions also time the port paths a little differently. At SS, on the
four endpoints where the readback finds its worst port slack, sign-off's input
slack is 30.6 ps lower for setup and 34.5 ps lower for hold, and its output
slack 29.5 ps higher for setup and 29.9 ps higher for hold (closure-6,
sign-off against the readback). At FF sign-off's worst hold from an input is
7.8 ps, at ``egress_tready``, and to an output 52.1 ps, at
``egress_tdata[3]`` (closure-6, sign-off). Over all paths the readback's
worst hold is 21.1, 12.5 and 7.5 ps at SS, TT and FF, against sign-off's
18.1, 10.5 and 7.5 ps (closure-6).


Egress beats
------------

The egress sends one result beat per tuple, in tuple order, and one total
beat after the last result of each product. ``egress_tuser`` is 1 on the
first result beat of each product, the single result of a product of one
tuple included, and 0 on every other result and on the total.
``egress_tlast`` alone marks the total, so take TLAST, not TUSER, as the end
of a product. TUSER is held with TDATA and TLAST while a beat waits for
``egress_tready``. The interface specification (Beat formats) gives the rule
in full.


Reset
-----

``rst_n`` is synchronous and active low. You must hold it low for at least 8
rising edges of ``clk`` with the clock running. Counting the first edge that
samples ``rst_n`` low as edge 1, ``ingress_tready`` and ``egress_tvalid`` are
low from edge 1, so neither port takes or offers a beat while the logic behind
it is in reset. A beat can still be transferred at edge 1 itself, because both signals
are registered. An ingress beat taken there is discarded, and an egress beat
sent there is a result from before the reset. The block registers ``rst_n``
at the west edge and takes it to every region on the third edge, so counting
the first edge that samples it high as edge 1, ``ingress_tready`` rises at
edge 3 and the first beat is taken at edge 4. Hold a beat that you offer
during the reset until then. Everything held in the block is lost, so you
must resend any product that had not fully left the egress. ``egress_tuser``
stays low with ``egress_tvalid`` through the reset, and the first result after
it has ``egress_tuser`` 1 even if the reset cut a product. A result with
TUSER 1 right behind a result, with no total between them, therefore shows
you that a reset cut the product before it.

If a neighbour shares ``rst_n``, allow for the block's three-edge delay at
the end of the reset.


Stalls at the ports
-------------------

Both ports follow AXI4-Stream. You can hold ``egress_tready`` low for as long
as you like. The block freezes three edges after the first cycle in which
``egress_tvalid`` is high and ``egress_tready`` low, and it loses, repeats or
reorders nothing. The output FIFO holds the results that are still in flight.

On the ingress, once a product has started, the block waits for its tuples.
If your source stops in the middle of a product, the whole block freezes at
the first pop slot that finds no tuple (one slot per tick, 10 cycles at four
lanes), and results of earlier products wait with it until the tuples resume.
β, γ and dropped beats are still taken during a freeze. Every product must end
with a tuple that carries ``ingress_tlast``.


Scan
----

Every register is a scan flop. Eight chains run from ``scan_in[k]`` on the
west edge to ``scan_out[k]`` on the east edge, balanced to within one flop. In
shift mode you hold ``scan_en`` high and run ``clk`` at 10 ns (100 MHz).
``scan_en`` also drives the test enable of every clock gate, so every gated
register shifts. The scan flops have an inverted output only, so a chain
inverts once per flop, and a chain of odd length returns the complement of
what was shifted in.

=====  =====================
Chain  Flops (closure-6)
=====  =====================
0      2,872
1      2,873
2      2,872
3      2,873
4      2,873
5      2,872
6      2,873
7      2,873
total  22,981
=====  =====================

The lengths are traced from ``scan_in`` to ``scan_out`` on the placed layout
(closure-6, ``make check_floorplan``). Chains 1, 3, 4, 6 and 7 have odd length
and return the complement of what was shifted in. On closure-6 the scan flush
(``make scan_flush``) shifts a pattern through every chain and finds each
chain's length and inversion as above. The chains are stitched gate by gate.
Each chain takes a band of the strip, the flops of one clock gate form a run
of their own, and the runs follow each other from west to east. The netlist
of closure-6 has one register more than release 1.5's and its chains were
stitched anew, so scan patterns made for an earlier layout do not apply, and
you must generate them again from closure-6's netlist.

Each ``scan_out`` is gated with ``scan_en``, so it stays at 0 in functional
mode. In functional mode ``scan_en`` must be held at 0.

When you change ``scan_en``, it must reach its new value at its pin at least
2.5 ns before the next rising edge of ``clk`` and must not change within
0.45 ns after a rising edge, so change it only while ``clk`` is stopped or in a
10 ns shift cycle, never between two capture edges at 666 ps. On run
closure-6 these figures are 2,113.8 ps and 432.3 ps at SS (``make
scan_enable``).

Connect the chains to the chip's test controller directly, or in series with
other blocks' chains.


Spare cells
-----------

The block holds 85 groups of spare cells in its base layers, so that you can
make a fix in the metal layers alone. Each group holds two INVx1, two BUFx2,
two NAND2x1, one each of NOR2x1, AND2x2, AOI21x1, OAI21x1, AO32x1 and XOR2x2,
a scan flop (SDFHx1), a clock gate (ICGx1) and two TIELOx1 tie cells. The
groups stand on a grid of five rows in each unit's region:

=========  ======  =====
Unit       Groups  Cells
=========  ======  =====
ingress    5       80
lane 0     15      240
lane 1     15      240
lane 2     15      240
lane 3     15      240
scan unit  14      224
control    1       16
egress     5       80
total      85      1,360
=========  ======  =====

Every spare of run closure-6 is free, as its spare check finds (``make
check_spares``). Counted without the tie cells, that is 1,190 logic spares
(14 in each group).

``doc/spare_map.csv`` lists every spare cell with its master, unit, group and
lower-left corner in µm. The spares stand where they stood on release 1.5,
and the map written from closure-6's routed layout equals it. After a
metal-only change, ``make spare_map`` writes the map again from the ECO
layout and its patch, with a column ``use`` that is ``used`` or ``free``. For a used cell the column ``became`` gives the register
that it became, or its master and the net that it drives.

Every input of a spare is tied low by one of the two tie cells of its group,
on the nets ``<group>_low0`` and ``<group>_low1``, and every output is open.
The clock pins of the flop and the clock gate are on a leaf of the clock
tree. To use a spare, you choose a group near the logic to be changed, cut
the inputs that the fix needs from the tie net and connect them, and connect
the output to its loads. The inputs that the fix does not use stay tied. A
free spare flop is on no scan chain, and its SI and SE are tied low. A fix
that needs the flop in a chain must connect SI, SE and QN as well. Once a
metal-only change has been made, take only spares whose map row says
``free``.


Reference model
---------------

``model/pgu_model.py`` is the bit-exact reference model, for Python 3.11 or
later with the standard library only. It takes ingress beats in order and
returns the egress beats in order. It has no cycle timing. To get the expected
egress beats for a beat file, run:

.. code-block:: sh

   python3 model/pgu_model.py tests/cases/hand_telescope.in expected.out

A beat file holds one beat per line as ``TUSER TLAST TDATA``, with TDATA as 32
hex digits, as described in the specification. To check the model against the
project's cases, run ``python3 tests/model/test_model.py``.


Hand-off views
--------------

``make views`` builds the views from the routed layout into ``build/views``,
here from run closure-6. It fails unless ``pgu.lef`` has release 1.3's size
and pins and equals it in every statement outside the obstructions, so the
block's place and its pin connections in your floorplan stay as they are.
The obstructions are drawn from the routed shapes and differ, so you must
replace the LEF of an earlier layout with closure-6's. The router
writes the abstract, the netlist, the parasitics and one timing view per
corner, each corner in a session of its own, because with several corners
loaded the fast view gets the slow clock-to-output. The timing views are
written from the functional constraints with the SRAM scales of their own
corner and without the port driving cell, which would otherwise be counted
into every arc.

The target then writes the six SDC files. It measures the mean clock arrival
of each mode at SS, TT and FF in OpenROAD, on the routed layout with the
view's SPEF, and writes the period and each port budget as a number, so the
files source nothing. It reads each SDC back with OpenSTA at its own corner
only, on that corner's Liberty, the netlist and that corner's SPEF, one corner
in a session. The readback prints the worst setup and hold slack from the
inputs and to the outputs. It fails on any message from ``read_sdc``, on a
register without a clock arrival and on any port path below zero. The only
message that it lets pass is the timer's warning on a derate above 2, and only
on the two lines of the SS files that scale the SRAM's setup and hold checks,
which it prints as a note. Sign-off passes a layout only with every path at
zero or above, so such a path is one that sign-off of the same layout does not
show. In functional mode the readback also times one input and one output
against a clock that arrives at the mean, which must agree with the written
delays within 1 ps (within 0.04 ps on closure-6). Finally the target checks
the LEF against the routed layout (size, pin edges and supply straps) and its
signal pins against the pin plan, runs ``tests/views/bad_sdc.sh``,
``tests/views/bad_corner.sh``, ``tests/views/bad_derate.sh`` and
``tests/views/bad_pins.sh``, holds the abstract to release 1.3's
(``scripts/lef_compare.py``, with ``tests/views/bad_lef.sh`` as its failing
case), and prints what each view holds.

===================  ====================================  =================================
View                 File                                  Contents (closure-6)
===================  ====================================  =================================
Layout               ``pgu.gds``                           183 MB, cells merged, SRAMs as their abstract
Abstract             ``pgu.lef``                           660.96 × 110.16 µm, 284 signal pins, VDD and VSS on M9
Timing               ``pgu_SS.lib``, ``pgu_TT.lib``,       544 timing arcs at each corner
                     ``pgu_FF.lib``
Netlist              ``pgu.v``                             275,039 instances, 147,687 of them fillers, decaps and taps
Parasitics           ``pgu_SS.spef`` and the others        136,348 nets at each corner
Constraints          ``pgu_func_SS.sdc`` and the others    one file per mode and corner, budgets resolved
Model                ``model/pgu_model.py``                bit-exact at the ports
===================  ====================================  =================================

Every arc of the timing views includes the block's own clock insertion delay,
so setup times at the inputs are negative and clock-to-output times are long.
The kit has one set of extraction rules, so the three SPEF files differ only
in rounding, and the corners differ in their cells alone.


Estimates
---------

The SRAM's Liberty view is typical only. The constraints scale its arcs at
each corner by the spread that the kit's own cells show between TT and that
corner (specification, SRAM corners). Its delays are scaled by 1.71 late at SS
and by 0.62 early at FF, and its setup and hold checks by 2.02 and 2.25 at SS
and by 1.53 and 1.40 at FF. At TT each side takes a 10% margin (1.10, or 0.90
for early delays), as do the early delays at SS and the late delays at FF.
Each hand-off SDC holds the row of its own corner. The scales rest on the
kit's cells and not on the SRAM, so every timing figure that involves an SRAM
is still an estimate. The power figure and the drop analysis add 2 mW of
internal power for each active SRAM, which is also an estimate. With every
SRAM clock gated, each access costs the SRAM clock pin 2.69 pJ by the Liberty
view.


Derivative pgu_deep
-------------------

``pgu_deep`` is the same unit in a shorter strip, for a prover chip that needs
less area. It is meant as release 1.6 and is not released yet (see the
release notes), so its figures here are those of its candidate layout. It holds each lane's four chunk slots in one
fakeram7_256x256 in place of four fakeram7_64x256. Its ports, their protocol,
the clock, the modes, the reset and the scan interface are those of ``pgu``,
and everything above applies to it except the figures given here and the two
changes at the ports. Every figure is from run deep-closure-1.

Run deep-closure-1 was built from release 1.5's sources (commit ef57048),
before those changes. On its layout ``ingress_tready`` and ``egress_tvalid``
still fall at edge 3 of a reset, and every β, γ or dropped beat inside a
product freezes the block for one edge. The derivative's sources have the new
behaviour, but its layout has not been rebuilt from them.

=========================  ==============================  ==============================
Item                       ``pgu`` (closure-6)             ``pgu_deep`` (deep-closure-1)
=========================  ==============================  ==============================
outline                    660.96 × 110.16 µm, 72,811 µm²  434.484 × 110.16 µm, 47,863 µm²
SRAMs                      16 fakeram7_64x256              4 fakeram7_256x256
supply straps on M9        30 VDD, 31 VSS                  20 VDD, 20 VSS
power at TT, workload      102.0 mW                        97.5 mW (99.0 mW with the SRAM
                                                           leakage counted as ``pgu``'s)
static drop                0.65% VDD, 0.74% VSS            0.76% VDD, 0.65% VSS (own
                                                           analysis)
mean clock arrival, views  415.8, 320.7, 266.0 ps          317.3, 247.2, 207.7 ps
(SS, TT, FF)
scan chains                3 × 2,872 and 5 × 2,873         4 × 2,871 and 4 × 2,872
spare cells                85 groups, 1,360 cells          73 groups, 1,168 cells
=========================  ==============================  ==============================

The derivative keeps the strip's height of 110.16 µm and is 3.9:1 rather than
the requirements' 6:1. A 6:1 outline at the utilization that sizes it would be
89.7 µm high with a core of 85.4 µm, less than the 86 µm that the 84 µm SRAM
and its halo need, and 110.16 µm is the height that the chip's strip gives.
Every signal pin keeps its name, edge, layer, size and y position. The west
pins are where ``pgu`` has them, and the east pins stand on the east edge at
x = 434.484 µm. The abstract is held to release 1.3's (and so ``pgu``'s) height
and signal pins with the east pins moved by −226.476 µm
(``scripts/lef_compare.py --width``). The supply straps follow the grid's
pitch, so there are fewer of them.

The views carry the derivative's name in their file names: ``pgu_deep.gds``,
``pgu_deep.lef``, ``pgu_deep_SS.lib`` (and TT and FF), ``pgu_deep.v``,
``pgu_deep_SS.spef`` (and the others) and ``pgu_deep_func_SS.sdc`` (and the
other modes and corners), which ``make views DESIGN=pgu_deep`` writes to
``build/deep/views``. The cell inside them is still named ``pgu``: the GDS top
cell, the LEF macro, the Liberty cell and the netlist module. The locked
testbench instantiates ``pgu``, and sign-off reads the layout under the
design's top name, so the derivative's RTL top stays ``pgu``. A chip that uses
both designs must rename one of them in its own libraries.

The derivative's power and drop figures are the project's own. Sign-off's
power and IR checks stop on it, because its configuration includes the unit's
locked limits, which name only the shallow SRAM's estimate, and those items
stay open in ``signoff/pending`` as faults of sign-off. The power figure is
sign-off's own table of every instance's power with 8.0 mW added for each deep
SRAM, and the drop is solved from the same powers by ``make ir_drop``, which
gives sign-off's own figures on ``pgu``'s layout. At 0.7 V the 97.5 mW are
139 mA. The SRAM estimate of 8.0 mW per deep SRAM is the 2 mW of each of the
four shallow SRAMs that it replaces, since the lane's accesses are the same,
and like them it is an estimate. The deep SRAM's timing view has the same
typical delays as the shallow one's and is scaled to the corners in the same
way, so every figure that involves it is an estimate too.
