Release 1.0
===========

Release 1.0 of the permutation grand-product unit is the layout of run
closure-1, built from commit e42bf6c. The later commits add the records and
documents of that build, the figures it recorded and the DRC window count.
Of the files that the build or sign-off reads, they change only
``signoff/pending``, whose rows are the project's own and which sign-off does
not judge. You rebuild every result from a clean checkout with:

.. code-block:: sh

   make signoff
   signoff run signoff/pgu.toml --release
   make views

Release 1.0 stays buildable from its commit. Check it out into a folder of
its own, so that its build folder starts empty, and run the same commands
there:

.. code-block:: sh

   git clone REPOSITORY pgu-1.0
   cd pgu-1.0
   git checkout c6404ed
   make signoff
   signoff run signoff/pgu.toml --release

The flow is deterministic at the thread count that the Makefile sets, so this
rebuilds the closure-1 layout.

Sign-off
--------

``make signoff`` ran on a clean checkout of commit e42bf6c with an empty build
folder. It rebuilt the layout through GDS, ran the project's own checks, each
with its failing case, and ran the whole sign-off, which ended with::

   SIGNOFF PASS pgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in such a checkout, because the locked
limits are kept beside the project rather than in it. The release run then
judged the same build against the release bars:

::

   signoff run signoff/pgu.toml --release -j 3
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits beside it, the lock check passed, and the record check
found every figure within 2% of ``runs/signoff.csv``. The run took 1 h 14 min.
The figures below are those of these two runs on the closure-1 layout.

==========================================  ==============================  ======================
Figure                                      Value                           Run
==========================================  ==============================  ======================
throughput, cycles per tuple                10.000 at 4 lanes; 20.000,      bench ``+test=workload``,
                                            13.333 and 8.000 at 2, 3, 5     ``make test_lanes``
die                                         660.96 × 110.16 µm, 6.000:1     closure-1
setup slack, worst mode and corner          +19.4 ps (func, SS)             closure-1, sign-off
hold slack, worst mode and corner           +6.9 ps (FF)                    closure-1, sign-off
clock skew                                  35.0 ps (limit 60)              closure-1, sign-off
port registers from the mean                11.8 ps at most (limit 35.45)   closure-1, sign-off
SLVT share                                  12.5% (limit 32%)               closure-1, ``vt_share``
static IR drop, VDD and VSS                 0.72% and 0.82% (estimate)      closure-1, sign-off
power at TT on the workload                 111.5 mW (estimate)             closure-1, sign-off
global-route overflow at the SRAM columns   0 (1 cell elsewhere)            closure-1, flow
router and DRC markers                      0 and 0                         closure-1, flow, sign-off
stall test, RTL and routed netlist          pass                            closure-1, own check
enable and broadcast group                  +85.6 ps setup, +6.4 ps hold    closure-1, own check
==========================================  ==============================  ======================

The clock insertion delay that the top must balance to is the mean arrival at
the block's registers, measured from ``clk``:

======  ======================  ===========================
Corner  Views' SPEF (ps)        Sign-off's extraction (ps)
======  ======================  ===========================
SS      417.6                   434.2
TT      322.7                   339.1
FF      268.1                   284.0
======  ======================  ===========================

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed layout
and checks them, as the integration guide describes. On closure-1 they are:

===================  ====================================  ===============================================
View                 File                                  Size or count
===================  ====================================  ===============================================
Layout               ``pgu.gds``                           181 MB, SRAMs as their abstract
Abstract             ``pgu.lef``                           660.96 × 110.16 µm, 284 signal and 2 supply pins
Timing               ``pgu_SS.lib``, ``pgu_TT.lib``,       544 timing arcs at each corner
                     ``pgu_FF.lib``
Netlist              ``pgu.v``                             277,732 cells, 154,982 of them fill, decap, taps
Parasitics           ``pgu_SS.spef``, TT and FF            131,941 nets at each corner
Constraints          ``pgu_func.sdc``, ``pgu_shift.sdc``   12 and 4 port delays, nothing sourced
Model                ``model/pgu_model.py``                bit-exact at the ports
===================  ====================================  ===============================================

The LEF's size equals the die, its signal pins lie on the west and east edges
only, and its supply pins are the 30 VDD and 31 VSS straps on M9. Each SDC was
read back at SS, TT and FF without a message, and the bad copy in
``tests/views/bad_sdc.sh`` was refused.

Open items
----------

``signoff/pending`` holds three rows, each a mutant that survives because it
cannot change a port:

===========  ====================================================================
Row          Reason
===========  ====================================================================
mutant_8     a reset value of the egress capture counter that no result reads
mutant_25    word groups also sent after position 4, carrying the same values
mutant_106   tuple bus fields loaded in every cycle, read only under the strobe
===========  ====================================================================

Not run
-------

DRC covered part of the die. Sign-off's drc check draws 161 of the 804
windows, and the release run's draw with six more draws (``--seed 2`` to
``7``) checked 437 distinct windows without a judged marker: 325 of the 396
outside the SRAM columns and 112 of the 408 over them. The other 367 windows
were not checked. The rtl check rests 2,259 of 73,325 compare points in the
multipliers on 20,000 random cycles rather than a proof, and the project's own
equivalence run of the routed netlist passed. The views were built from the
working build of closure-1, which holds the same DEF as the release build. The
power, drop and SRAM timing figures rest on the typical-only SRAM view and on
2 mW per active SRAM. No run aims a reset at the word-group cycles of a
frozen chunk.
