Closure 6: ports closed at reset, freeze only at a pop slot
===========================================================

Closure-6 is a new full layout of the unit from the sources, at 666 ps, with
the outline, the pin plan and the flow of closure-5. Its RTL closes both ports
at the first edge that samples ``rst_n`` low and raises the ingress stall only
in a pop slot and the two cycles before it. Its constraints put every
clock-gate enable, the scan unit's gate at the top included, in the path group
``enable_broadcast``. Run ports-1 laid out that RTL first and failed the
project's SRAM path check, and closure-6 mends that in the hold repair.

What changed at the layout
--------------------------

``rst_n`` now also clears the output FIFO at the east end within the cycle, so
it crosses the whole strip after its 285 ps input delay. The flow buffered it
with one BUFx12f and a chain of INVx8 along the strip (185 ps from the pin to
the FIFO's valid flops at SS on ports-1), and on closure-6 the timing census
on sign-off's wires finds it above 100 ps of setup slack at SS, outside the
census window.

The synthesized netlist has 104,420 cells with 22,981 registers (one more, the
slot window), against 108,458 for release 1.5. The new path group changes how
synthesis weighs the enable paths: release 1.5's RTL with the new constraints
synthesizes to 111,008 cells, so the count moves with the constraints as much
as with the RTL. Both runs placed at −12.2 ps with ideal clocks, read −46.1 ps
after the tree and −8.5 ps at global route, where closure-5 read +13.6, −23.1
and −18.4 ps.

Ports-1
-------

Ports-1 routed clean with +5.9 ps setup and +5.4 ps hold by the flow's own
figures, and a sign-off run of it passed every check but the record (setup
+10.7 ps at SS, hold +6.5 ps at FF). ``make signoff`` then stopped in the
project's own checks, on the SRAM path check at FF::

   sram_paths: FF hold captured WNS -0.5 ps at region[2].u_lane.slots[2].u_sram.u_ram/wd_in[29] (from region[2].u_lane.write_low[29]$_DFF_P_/QN)
   sram_paths: FAIL, negative slack on 1 of the four SRAM path sets at FF

The same path read +5.4 ps in the flow, which repairs hold with both corners
loaded, and +7.0 ps in sign-off. With the fast corner alone and the wires that
the path-group report extracts, as the check loads them, the four worst SRAM
write-data inputs read −0.5, +2.3, +3.8 and +5.5 ps, so the flow's view of
those paths was about 6 ps better than a single-corner session. The path has
no hold buffer: the write register drives an INVx6 and 39 fF of wire to the
pin, and the SRAM's clock arrives 44 ps after the register's.

The fix gives the SRAM clock pins 8 ps of hold uncertainty over the SDC's 8 ps
while the flow repairs hold after global routing (``flow/global_route.tcl``).
Only global routing and the stages after it ran again.

==========================================  ===========  ===========
Figure                                      ports-1      closure-6
==========================================  ===========  ===========
SRAM path check, hold at FF (ps)            −0.5         +5.2
SRAM path check, setup at SS into SRAMs     +48.3        +23.4
sign-off setup at SS (ps)                   +10.7        +6.3
sign-off hold at FF (ps)                    +6.5         +7.5
flow setup and hold after routing (ps)      +5.9, +5.4   +6.5, +7.5
overflow, SRAM columns and elsewhere        0, 12        0, 19
router violations                           0            0
==========================================  ===========  ===========

The extra buffers on the SRAM write data cost setup margin there (+48.3 to
+23.4 ps) and moved the ports' worst setup path by 4.4 ps, which is within
the spread between runs.

Sign-off
--------

Closure-6 was signed off by ``make signoff SIGNOFF_JOBS=3`` in a clean
checkout of commit 4bad56c with an empty build folder. It rebuilt the routed
DEF that ``eco/base_def.sha256`` names (SHA-256 e8f9cbbf...), ran the
project's own checks, each with its failing case, and the whole sign-off,
which ended::

   figures: ... power_mw=101.98 period_ns=0.666 setup_slack_ns=0.006295 hold_slack_ns=0.007483 ...
   SIGNOFF PASS pgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare beside that checkout; ``signoff lock``
in the working repository passed (0 of 28 locked files changed). The record
check wrote the figures to ``runs/signoff.csv``. The goals check judged the
period (0.666 ns), the power (101.98 mW, at most 105.0), the outline and the
throughput, and passed.

=====================================  ======================  ======================
Sign-off figure                        closure-5               closure-6
=====================================  ======================  ======================
setup slack, func SS, TT, FF (ps)      +15.6, +85.5, +123.0    +6.3, +92.9, +132.4
hold slack, func SS, TT, FF (ps)       +21.7, +13.2, +6.0      +18.1, +10.5, +7.5
TNS (ps)                               0                       0
clock skew (ps)                        27.4                    26.3
port registers from the mean (ps)      13.1, 12.9, 11.9        11.7, 9.6, 8.5
clock slew at TT (ps)                  35.9                    26.1
mean clock arrival SS, TT, FF (ps)     431.1, 341.5, 289.8     430.4, 335.0, 279.7
IR drop, VDD and VSS                   0.77%, 0.56%            0.65%, 0.74%
power at TT (mW)                       101.5                   102.0
placed cells                           129,002                 127,336
standard-cell area (µm²)               19,687                  19,593
wire length (m)                        1.2750                  1.2820
router violations, judged DRC markers  0, 0                    0, 0
synthesized cells (sign-off's count)   108,442                 104,404
mutants, all and control               96.7%, 95%              96.7%, 95%
line and branch coverage               100%, 100%              100%, 100%
=====================================  ======================  ======================

The worst setup path at SS runs from ``ingress_tdata[5]`` into
``u_ingress.u_fifo.entry[131]``, and the worst hold at FF is a scan link in
lane 1's second multiplier. The same two ingress mutants survive (27 and 106,
argued in ``signoff/pending``). The rtl check rests 2,271 of 73,331 compare
points in the multipliers on random cycles and says so. Sign-off's drc check
drew 161 of the die's 804 windows, with 109,798 markers in the 12 stock rules
that it does not judge and none judged, so the pending row ``drc_coverage``
stays.

The project's own checks on the routed layout: the stall test on the RTL and
the netlist (three profiles, 265 clock gates and 16 SRAM enables probed), the
four-state reset check, 65 word-group resets on the netlist, equivalence of
the routed netlist to the RTL, SLVT share 30.2%, the path group (+52.0 ps
setup at SS, +8.9 ps hold at FF, the scan unit's gate +186.6 and +135.4 ps),
SRAM paths (+23.4 ps setup at SS, +5.2 ps hold at FF), the clock report (skew
29.7, 25.1 and 23.4 ps, port registers within 11.6, 9.1 and 7.8 ps at SS, TT
and FF), ``scan_en`` stable 2,113.8 ps before and 432.3 ps after an edge at SS,
and the scan flush of all eight chains (2,872 or 2,873 flops each). Of
10,595 hold buffers, 8,145 drive SRAM inputs (``make hold_kinds``). The power
breakdown agreed with sign-off to 0.0%.

After the sign-off run, ``make signoff`` ran the whole-die DRC in 42.9 min at
10 windows at once and 4.8 GB, and its test on a planted spacing fault, which
the check refused (M5.S.1 at the planted wire). ``make signoff`` took
3 h 3 min in all and ended with exit 0::

   drc_full: windows run: 804 of 804
   drc_full: markers: 381720 in 12 rule(s), 381720 in rules that sign-off does not judge, 0 judged

Not run or not met
------------------

* No release run (``signoff run --release``) was made of closure-6, so it is
  not cut as a release.
* The derivative was not laid out again. Its flow ran through routing in
  ``make test`` with the floorplan and early checks, and its layout of record
  stays deep-closure-1, from release 1.5's sources.
* The ingress stall reads the requirements' three-edge rule from the absence
  of the next pop slot's tuple, not from the pins going quiet (design review
  R53). The customer has not confirmed that reading.
* The SLVT share is 30.2% against the limit of 32% (22.6% on closure-5). It
  was 20.9% at placement (16.8% on closure-5), and the repairs after the tree
  and after global routing added the rest. Why the new netlist needs more
  SLVT cells was not analysed.
* The timing census was run at SS and FF in func mode only.
