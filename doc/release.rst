Releases
========

Each release of the permutation grand-product unit is one routed layout,
built from one commit and signed off there. The newest comes first.

Release 1.6, not cut
--------------------

Release 1.6 was to add the derivative ``pgu_deep`` beside the unit ``pgu``. It
is not cut, and release 1.5 stays the released design. The derivative's
layout, run deep-closure-1, meets its timing, power, outline, pin and drop
targets, but the project's whole-die DRC finds 55 markers of a judged rule on
it, and sign-off's power and ir checks cannot run on it (Sign-off, below). The
unit's layout is release 1.5's, run closure-5, rebuilt byte for byte from
today's sources and signed off again. The derivative is built from the same
sources with ``DESIGN=pgu_deep``. The unit was built and signed off at
commit 6aa59ea and the derivative at commit ef57048. The later commits add a
check that the SDCs stop without an SRAM, mend the derivative's make steps and
one failing case, and write the documents.

What was added and why
~~~~~~~~~~~~~~~~~~~~~~

A cost-reduced prover chip asks for the unit in less area. Each lane of the
derivative holds its four chunk slots in one fakeram7_256x256 instead of four
fakeram7_64x256, with the slot number as the top two address bits, so no
access and no port cycle moves (specification, Derivative pgu_deep). The
lane's wrapper is chosen by ``PGU_DEEP``, which leaves the unit's synthesized
netlist byte for byte as it was. The derivative keeps the strip's height and
takes its length from 62% utilization at its own freeze: 434.484 × 110.16 µm,
34.3% less area than the unit.

The plan, the cell count by unit and the outline came first, and a fresh
review (R46 to R52 in the design review) read them before the RTL and flow
were committed. Its two high findings changed the work: the SDCs now scale
every fakeram7 cell (the deep SRAM had been timed at its typical view), and
sign-off cannot measure the derivative's power or drop while its configuration
includes the unit's locked limits.

========================================================  ===================================  ==============
Fix                                                       Gain                                 Measured on
========================================================  ===================================  ==============
SRAM scales reach the deep SRAM (R46)                     the deep SRAM timed at its corner    deep-2, deep-3
grid stacks cleared at each SRAM's north edge             overflow at the SRAMs 2 to 4         deep-3, deep-4
                                                          (no gain alone)
soft blockages over the channel above each SRAM           overflow at the SRAMs 4 to 0         deep-4, deep-5
========================================================  ===================================  ==============

Build of both designs
~~~~~~~~~~~~~~~~~~~~~

You rebuild every result from a clean checkout with:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=6
   signoff run signoff/pgu.toml --release
   make views
   make signoff DESIGN=pgu_deep SIGNOFF_JOBS=6
   signoff run signoff/pgu_deep.toml --release --out build/signoff/release_deep
   make views DESIGN=pgu_deep

Release 1.5 stays buildable from its commit, c52e9b5, whose build is that of
commit aae1752: check it out and follow its release notes below.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_JOBS=6`` ran on a clean checkout of commit 6aa59ea
with an empty build folder. It rebuilt closure-5's routed DEF byte for byte
(``make base_check``: a4b085ea..., release 1.5's), ran the project's own
checks on it, each with its failing case, and the whole sign-off, which ended
as release 1.5's did, with the same figures::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power breakdown agreed with sign-off to 0.0%, and the whole-die DRC passed
on all 804 windows with 385,169 markers, all in the 13 rules that sign-off
does not judge (31.0 min). ``make signoff`` took 1 h 36 min, held at most
12.5 GB and ended with exit 0. The release run on that build, started once the
sign-off run had ended, also passed::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 51.6 min and held at most 12.3 GB. The lock check found the limits and
the testbench equal to the locked copies, and the record check found every
figure as ``runs/signoff.csv`` gives it.

``make signoff DESIGN=pgu_deep SIGNOFF_JOBS=6`` ran on a clean checkout with an
empty build folder. It built deep-closure-1, whose routed DEF is run deep-5's
byte for byte (3b4919fd...). Its first two starts stopped in the project's own
checks: the spare check's failing case named a group that only ``pgu`` has,
and the SRAM path check looked for the path-group report's wires in ``pgu``'s
folder. Both were mended (commits 57034cb and ef57048), and the same build
folder, whose layout stages no input of theirs had changed, went on at commit
ef57048. The project's own checks passed, each with its failing case, and the
whole sign-off ended::

   SIGNOFF OPEN pgu_deep (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open items are the rows of ``signoff/pending`` whose reasons start
with 'tool:': sign-off's power and ir checks stop with "power.macro_mw:
fakeram7_64x256 must be a macro of the layout", because the configuration
includes the unit's locked limits, and the power goal has no figure to judge.
Every other goal passed: the period (0.666 ns), the outline (47,863 µm²,
at most 47,900 and the locked 73,030) and the throughput. The project's own
checks stand in for the open ones: the power breakdown on sign-off's power
table held the total to the goal (99.014 mW against 101.5 mW, 97.467 mW
before the SRAM leakage is counted four times), and the drop analysis gave
0.76% on VDD and 0.65% on VSS, each also seen failing on its bad input.
After the sign-off run, ``make signoff`` stopped in the power breakdown's
failing case, which mistook the power goal's name in sign-off's report for a
power figure (mended in commit 0a25537). The steps that follow the sign-off
run in ``make signoff`` were then run by make in the same checkout, at commits
0a25537 and dabbf87: the power breakdown and its failing case, the drop
analysis and its failing case, and the whole-die DRC and its failing case.
The whole-die DRC then ran the kit's deck over all 528 windows of the
derivative's die in 28.3 min and failed::

   windows run: 528 of 528
   markers: 292610 in 13 rule(s), 292555 in rules that sign-off does not judge, 55 judged

The 55 judged markers are GATE.S.1, 11 at each of five places, every one in
row 319, the first row above an SRAM's halo, which is a flipped row (FS) whose
row below is cut over the SRAM. At three places the cell beside the marker is
an OA332x1, at the others a BUFx2 or an INVx1 beside a filler. Sign-off's own
drc check drew 106 of the 528 windows and none of these five. The row is
``deep_drc_full`` in ``signoff/pending``, and run deep-6 (a working copy with
one more halo row north of each SRAM) left no judged marker in the 84 windows
along that row (run record deep-closure-1). Its failing case, a planted spacing
fault, which make did not reach after the failure, was run on its own
(``make test_drc_full DESIGN=pgu_deep``) and refused as on the unit.

The release run judged the derivative's build against the release bars, on
five jobs and with an output folder of its own, and failed on the three open
items alone, because the release bars allow no open item::

   signoff run signoff/pgu_deep.toml --release -j 5 --out build/signoff/release_deep
   SIGNOFF FAIL pgu_deep (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check found the limits and the testbench equal to the locked copies,
and its record check every figure as ``runs/signoff.csv`` gives it. It took
43.5 min and held at most 13.2 GB.

``make views`` wrote the unit's views in the checkout of its sign-off, with the
scripts of commit 2f2fd52, and ``make views DESIGN=pgu_deep`` the derivative's
on the working build of deep-5, whose DEF deep-closure-1 repeats. Their
readbacks pass at every corner in both modes. The unit's abstract equals
release 1.3's outside its obstructions, and the derivative's holds release
1.3's height and signal pins with its east pins at 434.484 µm.

Figures against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===================  ===================
Figure                                      ``pgu`` (closure-5)  ``pgu_deep``
                                                                 (deep-closure-1)
==========================================  ===================  ===================
die (µm)                                    660.96 × 110.16      434.484 × 110.16
die area (µm²)                              72,811               47,863 (−34.3%)
SRAM footprint (µm²)                        24,898               11,172 (−55.1%)
standard-cell area, sign-off (µm²)          19,687               18,580
synthesized cells                           108,458              102,698
placed cells after routing                  129,002              118,020
hold buffers                                10,168               5,659
  scan links, into SRAMs, same gate         689, 7,321, 59       481, 1,305, 14
  across gates, ports                       1,026, 1,073         3,603, 256
clock-tree buffers                          993                  1,022
setup slack, func SS, TT, FF (ps)           +15.6, +85.5,        +21.4, +99.3,
                                            +123.0               +138.0
hold slack, func SS, TT, FF (ps)            +21.7, +13.2, +6.0   +19.6, +10.2, +5.3
clock skew, sign-off (ps)                   27.4                 21.6
port registers from the mean (ps)           13.1, 12.9, 11.9     10.0, 11.0, 11.4
mean clock arrival, views (ps)              423.5, 334.1, 282.5  317.3, 247.2, 207.7
SLVT share                                  22.6%                24.9%
power at TT, workload (mW)                  101.5                97.5 (99.0 held)
standard cells and clock wires (mW)         65.2                 62.7
energy per tuple (pJ)                       676.0                649.1 (659.4 held)
IR drop, VDD and VSS                        0.77%, 0.56%         0.76%, 0.65% (own)
overflowed global-route cells at SRAMs      0                    0
spare cells                                 1,360 in 85 groups   1,168 in 73 groups
==========================================  ===================  ===================

The unit's figures are those of release 1.5, which the rebuild at release 1.6
repeats. The derivative's power and drop are the project's own (review R47).

What was not run
~~~~~~~~~~~~~~~~

* The derivative is not signed off: sign-off's power and ir checks cannot
  run on it while its configuration includes the unit's locked limits, and
  the project's own power breakdown and drop analysis stand in. Its release
  run fails on those items alone.
* Only four lanes are laid out. The derivative's bench passes at 2, 3 and 5
  lanes on the RTL, as the unit's does, and no layout was made at those
  counts (review R50).
* The derivative's census used the wires of sign-off's timing run on deep-5,
  whose DEF deep-closure-1 repeats byte for byte.
* No power figure was computed at SS. The kit's behavioural view of the SRAMs
  shows the old word on ``rd_out`` after a write and an unknown value after
  an edge with ``ce_in`` low, where the project's models hold the last read
  word; the design never captures read data across either (review, cases
  that held), and ``tests/sram_model/run.sh`` reports both as notes.
* The cell in the derivative's views is named ``pgu``, as the locked bench
  and sign-off need (integration guide, Derivative pgu_deep).
* The unit's own checks ran at commit 6aa59ea. The later commits change the
  checks' scripts for the derivative, and CI ran the unit's floorplan,
  equivalence, SLVT and path-group checks with them.
* The rtl check rests 2,271 (``pgu``) and 2,274 (``pgu_deep``)
  compare points of 73,328 and 70,120 in the multipliers on random cycles, as
  its notes say.
* The held-back fixes of release 1.5 were not tried on the derivative either,
  since it closed without them.

Release 1.5
-----------

Release 1.5 is the layout of run closure-5, built from commit aae1752. It is
a speed grade of release 1.4: the same RTL, the ports' cycle behaviour, the
outline, the pin plan and the power budget, closed at 666 ps (1.502 GHz) at
SS instead of 709 ps.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The next prover chip runs its core clock at 1.5 GHz. The clock period is now a
variable of the constraints, the flow and sign-off (``PERIOD_PS``, ``-D
period``), whose default is 666 ps, and ``design.json`` gives 666 ps as the
period and target. ``signoff/pgu.toml`` has a goal of at most 0.666 ns on the
period, beside the power goal of 105.0 mW, which now holds at 666 ps. The
port budgets stay in picoseconds, so the ports keep less of each cycle inside
the block (specification, Timing).

Before any change, release 1.4's layout was timed at 666 ps (run speed-1). It
failed setup at SS by 8.0 ps (76 endpoints, TNS −205.3 ps), in the port paths
behind ``egress_tready`` and ``ingress_tvalid`` and in the multipliers'
partial products. The census, the plan and a fresh review (R41 to R45 in the
design review) came before the flow changed.

================================================  ===============================  ==============
Fix                                               Gain                             Measured on
================================================  ===============================  ==============
synthesis, placement, tree and repair at 666 ps   setup at SS −8.0 to +12.0 ps     speed-1,
                                                                                   speed-2
scan chains stitched gate by gate                 5,841 fewer scan-link hold       speed-2,
                                                  buffers, setup +12.0 to          speed-3
                                                  +15.6 ps, no overflow at the
                                                  SRAM columns
================================================  ===============================  ==============

No RTL changed, no clock arrival was scheduled and no constraint, budget or
limit was eased. The hand-off SDCs now state the period as a number, and the
metal-only ECO stage's base hash (``eco/base_def.sha256``) names closure-5.

You rebuild every result from a clean checkout of the release commit with:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=6
   signoff run signoff/pgu.toml --release
   make views

Release 1.4 stays buildable from its commit, 07cffe0, whose build is that of
commit cc0120b: check it out and follow its release notes below. Its period
was fixed at 709 ps, so no variable is needed there.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_JOBS=6`` ran on a clean checkout of commit aae1752 with
an empty build folder. It built closure-5 from the sources (its DEF equal byte
for byte to the working build of speed-3), ran the project's own checks on the
routed layout, each with its failing case, and the whole sign-off, which ended
with::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check judged the period goal (0.666 ns against at most 0.666), the
power goal (101.5 mW against 105.0 mW) and the outline and throughput goals,
and passed. After the sign-off run, ``make signoff`` broke the power down by
class and unit (the total agrees with sign-off's to 0.0%), ran the whole-die
DRC, which passed on all 804 windows with 385,169 markers, every one in the
13 rules that sign-off shows but does not judge, in 32.2 min, and its test on
a planted spacing fault. ``make signoff`` took 1 h 54 min in all and ended
with exit 0.

The release run then judged the same build against the release bars, on five
jobs and with an output folder of its own, started while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits and testbench beside the checkout, the lock check
passed, the goals passed again, and the record check found every figure
within 2% of ``runs/signoff.csv`` as ``make signoff`` had written it. The run
took 49.8 min and held at most 10.9 GB in one process.

``make views``, with the scripts of the release commit, wrote the hand-off
views of closure-5 at 666 ps, each SDC with the period as a number. Their
readbacks pass at every corner in both modes, and the abstract's size, pins
and every statement outside its obstructions equal release 1.3's and 1.4's.

Figures that moved
~~~~~~~~~~~~~~~~~~

==========================================  ===================  ===================
Figure                                      1.4 (closure-4)      1.5 (closure-5)
==========================================  ===================  ===================
clock period (ps)                           709                  666
power at TT, workload (mW)                  97.9                 101.5
energy per tuple (pJ)                       694.5                676.0
standard cells and clock wires (mW)         61.8                 65.2
setup slack, func SS, TT, FF (ps)           +35.0, +116.4,       +15.6, +85.5,
                                            +156.6               +123.0
hold slack, func SS, TT, FF (ps)            +22.1, +13.4, +6.7   +21.7, +13.2, +6.0
clock skew, sign-off (ps)                   29.7                 27.4
port registers from the mean (ps)           10.6, 8.9, 7.6       13.1, 12.9, 11.9
mean clock arrival at SS (ps)               435.4                431.1
IR drop                                     0.64%, 0.53%         0.77%, 0.56%
placed cells after routing                  134,348              129,002
hold buffers                                16,392               10,168
clock-tree buffers                          2,045                993
synthesized cells (sign-off's count)        107,372              108,442
SLVT share                                  17.4%                22.6%
overflowed global-route cells at columns    0                    0
==========================================  ===================  ===================

The function, the port traces, the throughput, the outline, the pins, the
grid, the spare cells and their map, the scan chains' lengths and the mutant
and coverage figures did not move. The abstract's size and pins equal
releases 1.3's and 1.4's (``make views``, ``scripts/lef_compare.py``); its
obstructions differ, because the layout is new. The scan chains were stitched
anew, so test patterns of release 1.4 do not apply.

What was not run
~~~~~~~~~~~~~~~~

The held-back fixes (an output FIFO with a read pointer, a retimed
partial-product stage and SRAM clocks scheduled early) were not tried, since
the grade closed without them. The census counts endpoints within 100 ps of
failing for setup and 20 ps for hold. The equivalence run against release
1.3's RTL was not repeated, because the RTL did not change.

Release 1.4
-----------

Release 1.4 is the layout of run closure-4, built from commit cc0120b. It is
a new full layout from the sources, with release 1.3's function, the ports'
cycle behaviour, the outline, the pin plan and the grid unchanged, and it
draws 97.9 mW at TT on the workload against release 1.3's 112.5 mW.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.3's sources existed only as release 1.2's with
``eco/egress_tuser.patch`` applied to a copy. That patch is now folded into
the tree (RTL, model, case generator and cases, testbench, port and
word-group benches), so ``tb/`` and ``tests/cases/`` equal the locked copies,
and the flow builds and signs off from ``rtl/``. The frozen-base stage and the
ECO's frozen table and goals left ``make signoff``. The metal-only ECO stage
stays, with its patch and base as make variables (``make eco
ECO_PATCH=eco/NAME.patch``), its own sign-off configuration
(``signoff/pgu_eco.toml``) and its base hash now naming closure-4.

Before any power change, the port trace of every testbench run on release
1.3's RTL was recorded (``tests/trace/port_traces.txt``), and ``make test``
holds the RTL to it.

The power breakdown of release 1.3 (run power-1) showed that every lane
register took every edge of the clock, although most change in 1% of the
cycles or less. Each lane now gates nine groups of registers with clock gates
of their own (specification, Power). A fresh review of the plan found eight
faults (R33 to R40 in the design review), each answered before the RTL was
changed.

=========================================  =========  ================================
Fix                                        Gain (mW)  Measured on
=========================================  =========  ================================
clock gates for nine register groups        13.9      control-1 (111.9) against
a lane                                                 closure-4 (97.9), sign-off power
=========================================  =========  ================================

Control-1 is the same flow on release 1.3's RTL. The gain is 12.6 mW at the
registers' clock pins and 2.2 mW in the clock tree, less 0.8 mW more in the
logic and register data (runs/closure-4.rst).

You rebuild every result from a clean checkout of the release commit with:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=6
   signoff run signoff/pgu.toml --release
   make views

Release 1.3 stays buildable from its commit, 2cdd1d4, whose build is that of
commit 77a8762: check it out and follow its release notes below. There
``make signoff`` rebuilds release 1.2's layout first and makes the ECO on it.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_JOBS=6`` ran on a clean checkout of commit cc0120b with
an empty build folder. It built closure-4 from the sources, ran the project's
own checks on the routed layout, each with its failing case, and the whole
sign-off, which ended with::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check judged the power goal (97.9 mW against 105.0 mW) and the
outline and throughput goals, and passed. After the sign-off run,
``make signoff`` broke the power down by class and unit (the total agrees
with sign-off's to 0.0%), ran the whole-die DRC, which passed on all 804
windows with 385,873 markers, every one in the 12 rules that sign-off shows
but does not judge, in 32.9 min, and its test on a planted spacing fault.
``make signoff`` took 1 h 44 min in all and ended with exit 0.

The release run then judged the same build against the release bars, on five
jobs and with an output folder of its own, started while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits and testbench beside the checkout, the lock check
passed, the goals passed again, and the record check found every figure
within 2% of ``runs/signoff.csv`` as ``make signoff`` had written it. The run
took 49.4 min and held at most 14.6 GB in one process.

Figures that moved
~~~~~~~~~~~~~~~~~~

==========================================  ===================  ===================
Figure                                      1.3 (eco-1)          1.4 (closure-4)
==========================================  ===================  ===================
power at TT, workload (mW)                  112.5                97.9
standard cells and clock wires (mW)         76.3                 61.8
clock tree, register clock pins (mW)        17.5, 29.8           14.6, 17.2
registers taking every edge                 17,980               9,625
clock gates                                 229                  265
setup slack, func SS, TT, FF (ps)           +35.2, +121.7,       +35.0, +116.4,
                                            +161.5               +156.6
hold slack, func FF (ps)                    +6.2                 +6.7
clock skew (ps)                             30.2                 29.7
mean clock arrival at SS (ps)               423.5                435.4
IR drop, VDD and VSS                        0.62%, 0.64%         0.64%, 0.53%
placed cells                                127,228              134,348
clock-tree buffers                          973                  2,045
synthesized cells (sign-off's count)        106,695              107,372
SLVT share                                  19.3%                17.4%
overflowed global-route cells at columns    1 (closure-3)        0
free spare cells                            1,352                1,360
==========================================  ===================  ===================

The function, the port traces, the throughput, the outline, the pins, the
grid, the scan chains' lengths and the mutant and coverage figures did not
move. The abstract's size and pins equal release 1.3's, and its obstructions
differ, because the layout is new (``make views``,
``scripts/lef_compare.py``).

Open items
~~~~~~~~~~

``signoff/pending`` holds two surviving mutants (27 and 106, the same two
ingress mutants as in release 1.3 under the new draw's numbers) and
``drc_coverage``, whose reason starts with 'tool:'. Sign-off's drc check drew
161 of the 804 windows again on closure-4, so that row stays, and the
project's whole-die run stands in for it. No locked limit misstates the
requirements.

Not run
~~~~~~~

No fix beyond the lanes' group gates was made, since one fix met the goal: the
bus registers between regions, the port FIFOs, the factor words and the
multiplier pipelines stay clocked at every edge (runs/power-1.rst). The
equivalence of closure-4's netlist with release 1.3's RTL was tried and
could not be proved (runs/closure-4.rst), so the port traces stand in. How
often a freeze meets a group's load cycle was not counted (design review
R40). No ECO was made on closure-4's spares.

Release 1.3
-----------

Release 1.3 is the layout of run eco-1, built from commit 77a8762. It is
release 1.2's routed layout with one functional change made in the metal
layers alone, on the spare cells that release 1.2 placed for that purpose.

What changed and why
~~~~~~~~~~~~~~~~~~~~

``egress_tuser`` now marks the first result beat of each product, a product of
one tuple included, and is 0 on every other result and on the total.
``egress_tlast`` alone marks the total, as before. In release 1.2 both ports
carried the same bit, so the commitment pipeline had to count results to find
where a product starts. Data, order, handshake, stall behaviour, throughput
and latency are unchanged. A consumer that took TUSER as the end of a product
must take TLAST (integration guide, Egress beats).

The change is one register in the egress, ``product_start``, on the free clock
like the output FIFO: reset sets it, a total leaving sets it and a result
leaving clears it, and ``egress_tuser`` is the FIFO head's valid AND the flag.
``rtl/`` and ``flow/`` stay as they were frozen for release 1.2, so make still
rebuilds release 1.2's routed layout, and the change with its model, cases and
benches is ``eco/egress_tuser.patch``, applied to a copy of the sources. A
fresh review of the plan found seven faults (R26 to R32 in the design review),
each fixed before the RTL was written.

The spares used
~~~~~~~~~~~~~~~

The ECO took 8 of the egress's 70 logic spares, in three of its five groups at
x = 650 µm: the SDFHx1 of ``spare_egress_0_2`` as the register, AND2x2 of
groups 0_1, 0_2 and 0_3, both INVx1, the NOR2x1 and the OAI21x1 of group 0_2.
No spare of lane 3 or any other unit was needed, and 1,352 stay free. The
flop keeps its place and clock leaf, takes the RTL register's name and joins
chain 4 before its scan_en gate, so chain 4 now holds 2,873 flops.
``doc/spare_map.csv`` marks each used spare and what it became. 21 nets were
rerouted, and no cell was added, moved, sized or removed.

You rebuild every result from a clean checkout of the release commit with:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=6
   signoff run signoff/pgu.toml --release
   make views

Release 1.2's layout is the base that ``make signoff`` builds first
(``build/flow``, held to release 1.2's DEF by ``make base_check``). To rebuild
release 1.2 with its own sign-off configuration, check out commit d397ce3
and follow its release notes below.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_JOBS=6`` ran on a clean checkout of commit 77a8762 with
an empty build folder. It rebuilt release 1.2's routed DEF byte for byte
(``make base_check``), made the ECO, ran the project's own checks on the ECO
layout, each with its failing case, and the whole sign-off, which ended
with::

   SIGNOFF PASS pgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check was judged and passed: base layers, pins, outline, clock
tree (the renamed flop excepted) and the M8 and M9 wires unchanged, with 1
cell added and 1 removed (that flop under its two names), 0 resized, 0 moved
and 21 nets rerouted. ``equiv`` proved the layout equal to the resynthesized
patched RTL and ``rtl`` to the patched RTL. After the sign-off run,
``make signoff`` ran the whole-die DRC in 27.0 min, which passed on all 804
windows with 387,192 markers, every one in the 12 rules that sign-off shows
but does not judge, and its test on a planted spacing fault. ``make signoff``
took 1 h 28 min in all and ended with exit 0.

An earlier ``make signoff`` on commit 4256167 failed only the ECO's own goals,
which then allowed no added or removed cell, while sign-off counts the renamed
spare flop once as each. The goals now allow one of each (runs/eco-1.rst).

The release run then judged the same build against the release bars, on five
jobs and with an output folder of its own, started while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the locked limits beside the checkout, the lock check passed, frozen and
the goals passed again, and the record check found every figure within 2% of
``runs/signoff.csv`` as ``make signoff`` had written it. The run took 45.8 min
and held at most 17.5 GB in one process.

Figures that moved
~~~~~~~~~~~~~~~~~~

==========================================  ===================  ===================
Figure                                      1.2 (closure-3)      1.3 (eco-1)
==========================================  ===================  ===================
setup slack, func SS (ps)                   +35.2                +35.2
setup slack, func TT and FF (ps)            +122.2, +162.4       +121.7, +161.5
hold slack, FF, both modes (ps)             +6.2                 +6.2
egress outputs, SS setup (ps)               +142.8               +121.1 (``egress_tuser``)
``egress_tready``, FF hold (ps)             +18.7                +14.5 (into the flag)
``egress_tlast``, SS setup (ps)             +142.8               +129.5
wire length, routed (m)                     1.2949               1.2951
synthesized cells (sign-off's count)        105,645              106,695 (patched sources)
registers                                   22,979               22,980
scan chains (flops)                         5 of 2,872, 3 of     4 of 2,872, 4 of
                                            2,873                2,873
mutants caught, all and control             28 of 30, 19 of 20   29 of 30, 19 of 20
free spare cells                            1,360                1,352
==========================================  ===================  ===================

The SRAM paths, skew, port registers, clock slew, IR drop, power, SLVT share,
utilization and placed cells did not move. The mutant draw changed with the
egress's text, and both of its mutants of the new logic were caught. The
abstract's size and pins equal release 1.2's byte for byte, and its
obstructions differ on M3 to M7 over the rerouted nets, because the abstract
draws them from the routed shapes (``make views``, ``scripts/lef_compare.py``).

Open items
~~~~~~~~~~

``signoff/pending`` holds two surviving mutants (26 and 106, the same two
ingress mutants as before under the new draw's numbers) and ``drc_coverage``,
whose reason starts with 'tool:'. Sign-off's drc check drew 161 of the 804
windows again on eco-1, so that row stays, and the project's whole-die run
stands in for it. Release 1.2's third surviving mutant was not drawn this time.

Not run
~~~~~~~

The die was not globally routed again, so closure-3's one overflowed cell at
an SRAM column is still the last global-route figure. No mutant run beyond
sign-off's draw was made on the new logic; the testbench was seen to fail on
three wrong versions of the flag. No fix was made on spares outside the
egress, and no ECO on the spare clock gates was tried.

Release 1.2
-----------

Release 1.2 is the layout of run closure-3, built from commit 022a31b. It is
release 1.1's RTL, outline, pins and pin plan, with the SRAM timed at each
corner by a scale derived from the kit's own cells, and with 85 groups of
spare cells in the base layers. The later commits add the view readback's
handling of the SRAM's check scales and its test (read by ``make views``
only), the spare cells' colour in the picture, the records and documents of
that build, the spare map and the figures that it recorded in
``runs/signoff.csv``. They change no step that ``make signoff`` runs and no
file that sign-off reads. You rebuild every result from a clean checkout of
the release commit with:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=6
   signoff run signoff/pgu.toml --release
   make views

``SIGNOFF_JOBS`` only sets how many checks sign-off runs at once.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

The SRAM is now timed at its corners. Its Liberty view is typical only, and
release 1.1 derated it by 10% at SS and FF, while the kit's own cells take
1.58 to 1.63 times their TT delay at SS and 0.66 to 0.69 times it at FF at
their worst table points. ``scripts/sram_scale.py`` derives a factor for each
corner from the kit's cell libraries, and both SDCs hold it in a table: the
SRAM's delays late at SS (1.71) and early at FF (0.62), and its setup and hold
checks on their pessimistic side (2.02 and 2.25 at SS, 1.53 and 1.40 at FF).
``make check_sram_scale`` holds the SDCs to the derivation. The layout flow,
sign-off, the project's reports and the views all read it, each at its own
corner. Under the scale closure-2 failed setup at SS by 36.3 ps on an SRAM read
path and hold at FF by 15.4 ps at an SRAM write data input. On closure-3,
whose repair saw the scale, the worst SRAM paths are +58.9 ps (read at SS)
and +8.8 ps (hold into an SRAM at FF). ``make sram_paths`` reports the SRAM
paths at SS and FF and fails on a negative one.

The block now holds spare cells. Groups of 14 logic cells from the design's
own mix (inverters, buffers, NAND2, NOR2, AND2, AOI21, OAI21, AO32, XOR2, a
scan flop and a clock gate) and two tie cells stand on a grid of five rows in
every unit's region, 1,360 cells in all, 1.1% of the placed cells. Every
logic cell is within 15.78 µm of a group. Their inputs are tied low, their
outputs are open, and they are fixed and kept from repair and fill, so that a
later change can be made in metal alone. ``doc/spare_map.csv`` lists them,
the integration guide gives the count per unit, and ``make check_spares``
holds the layout to the plan. Sign-off's logic checks passed with the spares
in place and needed no entry for them.

A fresh review of both changes found six faults (R20 to R25 in the design
review). The most serious was that the first derivation scaled only setup at
SS and hold at FF, which left hold at SS and setup at FF at 10%. Both checks
are now derived at both corners.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_JOBS=6`` ran on a clean checkout of commit 022a31b with
an empty build folder, and rebuilt the closure-3 DEF byte for byte as the
working build (the GDS differs only in its time stamps). It ran the project's
own checks, each with its failing case, and the whole sign-off, which ended
with::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After the sign-off run, ``make signoff`` ran the whole-die DRC in 40.1 min
at 10 windows at once and 4.8 GB, which passed on all 804 windows with
387,179 markers, every one in the 12 rules that sign-off's report shows but
does not judge, and its test on a planted spacing fault over an SRAM, which
the check refused. ``make signoff`` took 1 h 52 min in all, held at most
15.1 GB in one process, and ended with exit 0.

The release run then judged the same build against the release bars, on
five jobs and with an output folder of its own, while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits beside the checkout, the lock check passed, and the
record check found every figure within 2% of ``runs/signoff.csv`` as
``make signoff`` had written it. The run took 58 min and held at most
14.6 GB in one process.

The figures below are those of these runs on the closure-3 layout, against
release 1.1's on closure-2.

==========================================  ===================  ===================
Figure                                      1.1 (closure-2)      1.2 (closure-3)
==========================================  ===================  ===================
setup slack, func SS (ps)                   +23.2                +35.2
hold slack, FF, both modes (ps)             +4.6                 +6.2
TNS (ps)                                    0                    0
SRAM read at SS, hold into an SRAM at FF    −36.3, −15.4         +58.9, +8.8
(ps, under the scale)
global-route overflow, columns and else     0 and 5              1 and 0
global-route WNS (ps)                       +21.7                +27.5
wire length, routed (m)                     1.28                 1.29
clock skew (ps)                             24.8                 30.2
port registers from the mean, SS/TT/FF      12.8, 9.1, 7.6       13.7, 9.9, 8.8
IR drop, VDD and VSS                        0.65%, 0.65%         0.62%, 0.64%
power at TT on the workload (mW)            113.3                112.5
SLVT share                                  18.1%                19.3%
placed cells (sign-off's count)             124,566              127,228
spare cells                                 0                    1,360 in 85 groups
enable and broadcast group, setup and hold  +101.3, +7.9         +89.8, +10.1
==========================================  ===================  ===================

The power and drop figures rest on the typical-only SRAM view and on 2 mW
per active SRAM, and the SRAM path figures on the scaled typical view, so
they are estimates. Throughput, coverage and mutants did not move: 10.000
cycles per tuple, 100% of lines and branches, 28 of 30 and 19 of 20 mutants
caught. The record of closure-3 gives the worst paths, and the integration
guide gives the views and port delays of this release.

Open items
~~~~~~~~~~

``signoff/pending`` holds the same four rows as release 1.1: the three
surviving mutants and ``drc_coverage``, whose reason starts with 'tool:'.
Sign-off's drc check drew 161 of the 804 windows again on closure-3, so the
row stays, and the project's own whole-die run stands in for it.

Global route of closure-3 leaves one overflowed cell, one track over its
capacity, at the pin edge of lane 2's west SRAM column, where the design
review (R7) asks for none. Its nets include scan-unit total-queue flops that
the timing-driven passes moved into lane 2's logic column. Detailed routing
left no violation there.

Not run
~~~~~~~

The SRAM scale is a ratio taken from the kit's standard cells, not from a
characterization of the macro, so it is an estimate of the macro's own
spread. The check scales rest on constraint-table points of 10 ps and more,
where a few picoseconds of change give large ratios. The layout flow and the
path-group report, with SS and FF loaded together, time setup at SS and hold
at FF; hold at SS and setup at FF are judged by sign-off and
``make sram_paths`` only. No metal-only change was made with the spare cells,
so their use is shown by the check's rules (tied inputs, open outputs, fixed
places), not by an ECO. The whole-die DRC keeps the limits of release 1.1:
two rules reach past its 1 µm margin, the latch-up rule is judged per window,
and the unjudged-rule list comes from one sign-off draw. The rtl check rests
2,249 of 73,325 compare points on 20,000 random cycles rather than a proof,
and the project's own equivalence run of the routed netlist passed. The
views were built from the working build of closure-3, which holds the same
DEF as the release build.

Release 1.1
-----------

Release 1.1 is the layout of run closure-2, built from commit a9da4cf. It is
release 1.0's RTL and flow with the pins placed from a fixed plan and one cell
barred, and it adds a DRC run of the whole die, a view SDC for each mode and
corner, and a run that aims resets at the word groups on the tuple bus. The
later commits add the records and documents of that build and the figures
that it recorded in ``runs/signoff.csv``, and change no other file that the
build or sign-off reads.

Release 1.1 stays buildable from its release commit, d414692. Check it out
into a folder of its own, so that its build folder starts empty, and run the
release's commands there:

.. code-block:: sh

   git clone REPOSITORY pgu-1.1
   cd pgu-1.1
   git checkout d414692
   make signoff
   signoff run signoff/pgu.toml --release
   make views

The flow is deterministic at the thread count that the Makefile sets, so this
rebuilds the closure-2 layout.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

The pins are now part of the block's contract. Sixteen copies of the block
abut on the chip and its buses are routed to fixed places, so the pins must
not move between layouts. ``flow/pin_plan.csv``, written by
``scripts/pin_plan.py`` from a stated rule, gives every pin's edge, layer and
position, each bus in index order and each group beside its unit, and the
floorplan places every pin from it. The floorplan and scan check fails a
layout whose pins differ from the plan, as on closure-1, and the views check
holds the LEF to it. The specification derives the spacing and span of each
group under Pin plan.

DRC now covers the whole die. Sign-off's drc check draws 161 of the 804
windows, weighted to the windows with the most signal wires, and seven draws
on closure-1 had reached only 437 windows. ``make signoff`` now also runs the
kit's deck, the one that sign-off runs, over every window of the die
(``make drc_full``), and lists every marker by rule and place. On closure-2
it ran all 804 windows and found 383,090 markers, every one in the 12 rules
that sign-off's report of the same layout shows but does not judge. Its first run, on run
pins-1, found two markers of GATE.ACTIVE.S.4 inside the two AO211x2 cells of
that layout, a rule that sign-off's draw there had not reached. The cause is
the cell's own drawing, so release 1.1 bars AO211x2 in synthesis and repair,
and its netlist differs from release 1.0's by that alone.

The views' SDC is now written once per mode and corner, each file with its
own corner's mean clock arrival, and read back at its own corner. Release 1.0
had one file per mode, valid for setup at SS and hold at FF only, whose
readback at SS showed hold at the ports failing by 72.4 ps.
``tests/views/bad_corner.sh`` rebuilds such a file and sees it refused. The
shift-mode readback now clocks every register, where the kit's clock gates
had left 917 of 22,995 clocked. On closure-2 all six files read back at their
own corners with no port path below zero, the least margin being 34.0 ps of
hold to the outputs at FF.

``tests/reset/word_groups.sh`` asserts a reset of the minimum length in each
cycle in which a word group is on the tuple bus, 65 resets in all, with the
block running and with it frozen by either port or both, and checks a new
product against the model after each. It passes on the RTL and on the routed
netlist, so the RTL did not change. At four lanes a freeze holds only two bus
states with a group on it, so group 3 and the groups in lane regions 1 to 3
are reset only while the block runs.

Sign-off
~~~~~~~~

``make signoff`` ran on a clean checkout of commit a9da4cf with an empty
build folder, and rebuilt the closure-2 layout byte for byte. It ran the
project's own checks, each with its failing case, and the whole sign-off,
which ended with::

   SIGNOFF PASS pgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After the sign-off run, ``make signoff`` ran the whole-die DRC in 36.4 min
at 10 windows at once and 4.9 GB, which passed on all 804 windows, and its
test on a planted spacing fault over an SRAM, which the check refused.
``make signoff`` took 2 h 18 min in all and ended with exit 0.

The release run then judged the same build against the release bars, on
six jobs and with an output folder of its own, while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 6 --out build/signoff/release
   SIGNOFF PASS pgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits beside the checkout, the lock check passed, and the
record check found every figure within 2% of ``runs/signoff.csv`` as
``make signoff`` had written it. The run took 46 min.

The figures below are those of these runs on the closure-2 layout, against
release 1.0's on closure-1.

==========================================  ===================  ===================
Figure                                      1.0 (closure-1)      1.1 (closure-2)
==========================================  ===================  ===================
setup slack, func SS (ps)                   +19.4                +23.2
hold slack, FF, both modes (ps)             +6.9                 +4.6
TNS (ps)                                    0                    0
global-route overflow, columns and else     0 and 1              0 and 5
wire length, routed (m)                     1.29                 1.28
clock skew (ps)                             35.0                 24.8
port registers from the mean, SS/TT/FF      11.8, 7.6, 7.7       12.8, 9.1, 7.6
IR drop, VDD and VSS                        0.72%, 0.82%         0.65%, 0.65%
power at TT on the workload (mW)            111.5                113.3
SLVT share                                  12.5%                18.1%
placed cells (sign-off's count)             122,734              124,566
enable and broadcast group, setup and hold  +85.6, +6.4          +101.3, +7.9
DRC windows checked                         437 of 804           804 of 804
==========================================  ===================  ===================

The power and drop figures rest on the typical-only SRAM view and on 2 mW
per active SRAM, so they are estimates. Throughput, coverage and mutants did
not move: 10.000 cycles per tuple, 100% of lines and branches, 28 of 30 and
19 of 20 mutants caught. The record of closure-2 gives the worst paths, and
the integration guide gives the views and port delays of this release.

Open items
~~~~~~~~~~

``signoff/pending`` holds the three surviving mutants of release 1.0 and one
new row, ``drc_coverage``. Its reason starts with 'tool:' because sign-off's
draw of 161 windows cannot reach the whole die, and the project's own
whole-die run stands in for it.

Not run
~~~~~~~

The whole-die DRC runs the deck flat on windows of 9.9 × 9.2 µm with a 1 µm
margin, and gives each window the tap cells within 30 µm for the latch-up
rule. Two rules reach further than the margin (ACTIVE.AUX.3, a notch of any
depth, and GATE.AUX.2, which sizes gates by 1 mm), so each window sees them
only within 1 µm, and a window whose devices have no tap within 30 µm would
fail the latch-up rule even where the whole die passes it. The check takes
its list of unjudged rules from sign-off's report of the same layout alone,
so a stock rule that sign-off's draw happens to miss fails the check, as it
did on pins-1. The rtl check rests 2,258 of 73,325 compare points in the
multipliers on 20,000 random cycles rather than a proof, and the project's
own equivalence run of the routed netlist passed. The views were built from
the working build of closure-2, which holds the same DEF as the release
build. The power, drop and SRAM timing figures, and the worst hold path,
which ends at an SRAM input, rest on the typical-only SRAM view and on 2 mW
per active SRAM. At four lanes a freeze holds only two bus states with a word
group on the tuple bus, so the other group cycles are reset only while the
block runs.

Release 1.0
-----------

Release 1.0 of the permutation grand-product unit is the layout of run
closure-1, built from commit e42bf6c. The later commits add the records and
documents of that build, the figures it recorded and the DRC window count.
Of the files that the build or sign-off reads, they change only
``signoff/pending``, whose rows are the project's own and which sign-off does
not judge.

Release 1.0 stays buildable from its commit. Check it out into a folder of
its own, so that its build folder starts empty, and run the release's
commands there:

.. code-block:: sh

   git clone REPOSITORY pgu-1.0
   cd pgu-1.0
   git checkout c6404ed
   make signoff
   signoff run signoff/pgu.toml --release
   make views

The flow is deterministic at the thread count that the Makefile sets, so this
rebuilds the closure-1 layout.

Sign-off
~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~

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
