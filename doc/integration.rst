Integration notes
=================

The grand-product unit is delivered as a hard block named ``pgu``. It is built
flat, with one clock, one synchronous reset and no power domains, and it abuts
its neighbours on the two long edges. This page tells you what the hand-off
contains and what the chip level must provide.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views``.

===================  ============================  ====================================================
View                 File                          Notes
===================  ============================  ====================================================
Layout               ``pgu.gds``                   cells merged, SRAMs as their abstract
Abstract             ``pgu.lef``                   signal pins on the west and east edges, VDD and VSS on M9, obstructions on every layer
Timing               ``pgu_SS.lib``, ``_TT``,      one corner a session, written from the functional
                     ``_FF.lib``                   constraints without the port driving cell
Netlist              ``pgu.v``                     routed netlist with scan chains
Parasitics           ``pgu_SS.spef`` and others    extracted from the routed layout, one a corner
Constraints          ``pgu_func.sdc``,             one file per mode
                     ``pgu_shift.sdc``
Model                ``model/pgu_model.py``        bit-exact at the ports, no cycle timing
===================  ============================  ====================================================

Every arc of the timing views includes the block's own clock insertion
delay (about 500 ps at SS), so setup times at the inputs are negative and
clock-to-output times are long. The kit has one set of extraction rules, so
the three parasitics files differ only in rounding and the corners differ in
their cells alone.

The SRAM's Liberty view is typical only and is derated by 10% in every corner,
so every timing figure that involves the SRAMs is an estimate.

Placement in the strip
----------------------

The outline is a rectangle of 6:1 with the long axis east to west. Ingress,
clock, reset, scan enable and scan inputs are on the west short edge and the
egress and scan outputs on the east. The long edges carry no pins, because
the NTT array to the north and the hash array to the south abut them.
``clk`` is at the middle of the west edge.

Signals use M1 to M7. M8 and M9 carry the power grid, and the block's supply
pins are its M9 straps: 30 of VDD and 30 of VSS, 1.6 µm wide and alternating
every 10.8 µm across the full height. The chip grid must connect to every M9
strap of VDD and VSS. The static drop inside the block is counted against the block's own
share of the chip's IR budget, since the drops of the levels add.

Clock and reset
---------------

``clk`` is the only clock: 709 ps in functional mode and 10 ns in scan shift.
The block's tree is balanced for gated and ungated sinks together, and its
insertion delay is given by the Liberty view of each corner, so you balance
the chip's tree against that latency.

``rst_n`` is synchronous and active low. It must be held low for at least
8 cycles with the clock running. The block registers it at the west edge and
carries it through a pipeline, so the reset takes effect 3 edges after
``rst_n`` is first sampled low, and ``ingress_tready`` rises no earlier than
3 edges after ``rst_n`` is sampled high. Any beat offered before then is not
taken.

Port timing
-----------

The port budgets are set against the mean clock arrival at the block's
registers. Inputs are driven by a BUFx4_ASAP7_75t_L and outputs see a 4 fF
load in every corner.

===========================================================================  =========  ==============
Port                                                                         Direction  Budget at SS
===========================================================================  =========  ==============
``ingress_tdata``, ``ingress_tuser``, ``ingress_tlast``, ``ingress_tvalid``  in         arrives 285 ps
``egress_tready``                                                            in         arrives 355 ps
``ingress_tready``                                                           out        320 ps outside
``egress_tdata``, ``egress_tuser``, ``egress_tlast``, ``egress_tvalid``      out        320 ps outside
``rst_n``, ``scan_en``, ``scan_in``                                          in         arrives 285 ps
``scan_out``                                                                 out        320 ps outside
===========================================================================  =========  ==============

In scan shift every port has 3 ns in and 3 ns out against the 10 ns period.

Scan
----

Every register is a scan flop. Eight chains run from ``scan_in[k]`` on the
west edge to ``scan_out[k]`` on the east edge, stitched by location and
balanced to within one flop. The scan flops have an inverted output only, so
a chain inverts once per flop, and a chain of odd length delivers the
complement of what was shifted in. ``scan_en`` also drives the test enable of
every clock gate, so every gated register shifts. In functional mode
``scan_en`` must be held at 0.

Power
-----

Every SRAM is active in steady state. Each SRAM clock has its own clock gate,
opened only for an access, so the SRAM's clock power is paid only on access
cycles. The power figures use the testbench's workload run for activity and
2 mW for each SRAM's estimated internal power, on top of its Liberty figures,
so they are estimates.
