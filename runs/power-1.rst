Power 1: where release 1.3's power goes
=======================================

Release 1.3 (run eco-1) drew 112.5 mW at TT on the workload, against a goal of
105.0 mW for release 1.4. This record breaks that figure down, finds the
causes and gives the plan that the specification (Power) adopted.

What was run
------------

``scripts/power_breakdown.py`` was run on the output folder of sign-off's
power check from the ``make signoff`` build of release 1.3. Every figure comes
from OpenSTA in openroad 26Q2 at TT, on the routed layout of eco-1 with
sign-off's extracted TT parasitics, and with the activity of sign-off's
gate-level run of the testbench's workload on the final netlist, applied to
every pin. Most rows are sums of sign-off's own per-instance report. The
register clock-pin row comes from a second OpenSTA run on the same inputs in
which every register's D, SI, SE and QN pins are held still, so that each
register's internal power is that of its clock pin alone. Before the pins
were held, that run gave every register's power exactly as sign-off did
(36.168 mW for 23,064 registers).

The classes add up to sign-off's figure::

   Agreement: cells 80.461 mW + 16 SRAMs x 2.0 mW = 112.461 mW, sign-off power_mw 112.461 mW, difference -0.0000%.

By class
--------

=========================  ==========
Class                      Power (mW)
=========================  ==========
clock tree                 17.469
  buffers and inverters    16.952
  clock gates              0.517
register clock pins        29.841
register data              6.260
combinational logic        22.434
  repair and hold buffers  3.528
leakage                    2.368
  of the SRAMs             2.062
SRAMs, Liberty view        2.088
SRAMs, estimate            32.000
total                      112.461
=========================  ==========

Sign-off's own split counts 17.439 mW as clock power, 36.168 mW as sequential
and 22.703 mW as combinational. Its macro figure of 36.150 mW holds the SRAMs'
Liberty power and leakage and the estimate, so the standard cells and the
clock wires are 76.3 mW.

By unit
-------

=============  ============  ============  ==========  =========  =============  ===================
Unit           Dynamic (mW)  Leakage (mW)  Total (mW)  Registers  Full-rate CLK  Their CLK pins (mW)
=============  ============  ============  ==========  =========  =============  ===================
ingress        2.532         0.005         2.537       897        897            1.432
lane 0         16.312        0.570         24.882      3,813      3,813          6.333
  multipliers  7.185         0.043         7.228       1,048      1,048          1.885
lane 1         16.508        0.578         25.085      3,813      3,813          6.317
  multipliers  7.392         0.048         7.439       1,048      1,048          1.868
lane 2         17.058        0.582         25.640      3,813      3,813          6.325
  multipliers  7.582         0.049         7.631       1,048      1,048          1.878
lane 3         16.339        0.574         24.913      3,813      3,813          6.309
  multipliers  7.294         0.047         7.341       1,048      1,048          1.860
scan unit      5.018         0.047         5.064       6,183      1,099          1.897
egress         1.933         0.012         1.945       636        636            1.060
control        0.022         0.000         0.022       12         12             0.022
spare cells    0.685         0.000         0.686       84         84             0.144
clock tree     1.685         0.000         1.685       0          0              0.000
total          78.092        2.368         112.461     23,064     17,980         29.839
=============  ============  ============  ==========  =========  =============  ===================

A lane's total includes its four SRAMs' 8 mW estimate. A full-rate register
sees at least 99% of the clock's edges. Clock buffers that drive the
registers of one unit alone are counted with that unit (880 of 1,202), and
the rest stand in the clock tree row. The spare cells' 0.69 mW is mostly the
42 clock buffers that drive only spare flops and clock gates.

Register groups
---------------

The groups that draw the most, summed over the four lanes where the name
repeats, are all clocked at every edge:

=====================================  ====  =============  =================
Group                                  Bits  CLK pins (mW)  Q changes (%)
=====================================  ====  =============  =================
``u_lane.write_low``                   496   0.839          5.11
``result_data_q`` (bus)                496   0.848          4.21
``u_lane.write_high``                  496   0.844          1.65
``u_lane.result_data``                 496   0.841          1.68
``u_lane.d``, ``u_lane.n``             992   1.551          1.39, 1.46
``u_lane.beta``, ``u_lane.gamma``      992   1.584          0.01
``u_lane.beta_next``, ``gamma_next``   992   1.575          0.01
``u_lane.product_p``, ``product_q``    992   1.550          0.85
``u_lane.factor_r``, ``result_z``      992   1.550          0.86, 0.83
``u_lane.stored_p``, ``stored_d``      992   1.547          0.91, 0.80
``u_lane.factor_words``                496   0.779          0.01
multiplier ``full_product`` (A, B)     528   0.922          30
``u_egress.u_fifo.entry``              375   0.642          2.22
``tuple_data_q`` (bus)                 372   0.584          3.58
=====================================  ====  =============  =================

Q changes is the share of cycles in which a bit of the group changes.

Causes and fixes considered
---------------------------

The registers' clock pins are the largest class, and 85% of it is in the lanes.
Every lane register is behind the lane's gate, whose enable is the lane's
enable copy, so in normal running every one takes every edge, while the
element registers change in 1% of the cycles or less. The tree's leaf buffers
that drive them toggle at every edge too.

===================================================  ==========  ===============================================
Cause and fix                                        Gain (mW)   Decision
===================================================  ==========  ===============================================
lane element registers clocked while they hold:      about 11    taken
a gate for each group of registers that loads        and the
together, with the enable copy in its enable         tree below
lane factor words: the same, but their strobe        0.7         not taken: the enable would cross up to
comes from the centre in the same cycle                          245 µm into a gate (design review R36)
bus registers between regions (``tuple_data_q``,     1.4         not taken: they copy the bus in every cycle,
``result_data_q``)                                               so a gate would need the previous region's load
port FIFOs                                           1.1         not taken: they run through a freeze, and the
                                                                 probe holds every gate closed in a freeze
multiplier pipelines: issue valid per stage          below 1     not taken: busy in 36 of 40 cycles
repair and hold buffers                              below 3.5   not taken: set by timing and hold margins
===================================================  ==========  ===============================================

The goal needs 7.5 mW off the standard cells. The groups that the plan gates
draw about 13 mW in their clock pins, and gated they see about one edge in
thirteen, so the one fix was expected to reach the goal with a margin of some
3 mW before any gain in the tree. The plan and its review (R33 to R40) are in
the specification (Power) and the design review.

The measured gain is in the record of closure-4.
