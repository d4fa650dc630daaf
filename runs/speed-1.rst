Speed 1: where 666 ps fails, and why
====================================

Release 1.5 closes the unit at 666 ps (1.502 GHz) at SS, 0.63 V, 100 °C. Its
port budgets stay in picoseconds, so every input and output keeps the delay
outside the block that it had at 709 ps and loses 43 ps inside it. This record
gives the census of release 1.4's layout at the new period, the plan that
followed from it, and the two trials that measured the plan.

Census of closure-4 at 666 ps
-----------------------------

Run speed-1 is sign-off's timing group on closure-4's routed layout, unchanged,
with the period set to 666 ps (``signoff run signoff/pgu.toml --only timing
-D period=666``, own output folder). Parasitics were extracted afresh by
sign-off. Setup failed at SS and passed elsewhere::

   FAIL  slack   setup/func/SS: worst -8.0 ps, 76 endpoints, TNS -205.3 ps

``scripts/timing_census.tcl`` then timed the same layout on sign-off's SPEF,
one mode and corner in a session of its own, and sorted every endpoint within
100 ps of failing by the class of its worst path. Its slacks agree with
sign-off's within 1.8 ps for every endpoint. It counts 89 failing endpoints,
because 13 port endpoints lie within 1.8 ps of zero and fall on the other side
of it. Setup at SS:

==========================  =======  =======  ========  =======  ========  ====================================================
Class                       Failing  Worst    TNS       0-50 ps  50-100    Worst path
==========================  =======  =======  ========  =======  ========  ====================================================
ports                       35       −8.7     −131.7    562      64        ``egress_tready`` into an output FIFO entry, 8 cells
multiplier stages           54       −8.0     −122.4    1,769    874       fold stage, 19 cells, 537 ps, 9 of them LVT
other lane logic            0        +0.1     0         337      752       18 cells, 539 ps
SRAM read path              0        +7.6     0         272      1,557     3 cells, 174 ps
scan unit and carry chain   0        +14.7    0         18       35        21 cells, 532 ps
ingress, egress, control    0        +21.4    0         17       127       9 cells, 42 ps of wire
multiplier results          0        +30.1    0         38       6         19 cells
SRAM write data             0        +32.4    0         1        12        7 cells, six of them hold buffers
other clock gates           0        +35.7    0         8        13        scan-unit queue gate, captured 143 ps early
enable and broadcast        0        +37.8    0         2        20        SRAM ``ce_in`` from the centre
lane group gates            0        +48.1    0         2        10        8 cells, captured 139 ps early
SRAM address and controls   0        +88.9    0         0        1         7 cells
==========================  =======  =======  ========  =======  ========  ====================================================

TT and FF met setup (+73.4 and +113.6 ps), and hold does not depend on the
period (+22.1, +13.4 and +6.7 ps at SS, TT and FF, the last into an SRAM
write-data pin). Shift mode met both.

Of the 54 failing multiplier endpoints, 49 are partial-product registers, 3
are the fold register and 2 a shifted sum. Of the 35 failing port endpoints, 26
are output FIFO entries behind ``egress_tready`` and 9 input FIFO entries
behind ``ingress_tvalid`` and the data pins. What limits each class:

* Ports. The input delay counts from the mean clock arrival at the registers,
  taken late, and the capturing register's clock is taken early, so the 5%
  derates on about 450 ps of insertion cost some 45 ps that no logic can
  recover. The same paths must hold at FF against an input delay of 0, so
  repair put hold buffers on each branch of the ``tready`` fan-out (two of
  about 27 ps each on the worst path) after the 375-register fan-out tree.
* Multiplier stages. Logic depth: 19 cells and 537 ps in the fold stage and
  about as many in the 11 × 18 bit partial products, with LVT cells left on the
  worst paths. The clock arrivals are those of one subtree (launch 468.8 ps
  late, capture 406.6 ps early, the difference being the derates).
* SRAM write data and ``ce_in``. Four to six hold buffers on each input, put
  there for the SRAM's 70 ps hold check at FF, take 150 to 370 ps at SS.
* Clock gates. Their clock comes some 140 ps before the registers', one gate
  and its subtree earlier, so an enable gets that much less of the cycle. Both
  gate classes still had 36 ps or more.

Hold buffers by kind
--------------------

``scripts/hold_kinds.py`` follows each hold buffer to the endpoint of its
chain and back to the registers that launch it. Closure-4 has 16,392:

=========================  ======  ======
Kind                       Count   Share
=========================  ======  ======
scan link                  7,500   45.8%
into an SRAM               7,162   43.7%
functional, same gate      48      0.3%
functional, across gates   842     5.1%
ports                      840     5.1%
=========================  ======  ======

The chains were stitched in bands, west to east by place alone, so most scan
links joined flops below two different clock gates. In shift mode every gate
is open, and such a link sees the skew and the derates of two unshared
branches (design review R35).

Plan
----

1. Period 666 ps in synthesis, placement, the tree and every repair, with the
   period as a variable of the constraints and flow (``PERIOD_PS``). Expected:
   repair sizes and swaps Vt on the failing multiplier and port paths within the
   SLVT cap, which was at 17.4%.
2. Scan chains ordered by clock gate within each band. Expected: most of the
   scan-link hold buffers go, which frees area and wire at the SRAM pin edges.
3. No global-route overflow at the SRAM columns (design review R7), judged
   again on the run with fix 2.
4. Held back, as the next attempts if a run misses: an output FIFO with a read
   pointer, so that ``egress_tready`` reaches a few registers instead of 375; a
   retimed partial-product stage; and SRAM clocks scheduled early.

No RTL change and no scheduled clock arrival were planned. The plan was
reviewed before the flow changed, and the findings are rows R41 to R45 of the
design review.

Trials
------

Speed-2 is the flow of release 1.4 with ``PERIOD_PS=666`` and nothing else
changed. Speed-3 adds fix 2. Both were timed by sign-off's timing group on
their routed layouts, and the census was run on speed-3.

==================================  =============  =============  =============
Figure                              speed-1        speed-2        speed-3
==================================  =============  =============  =============
layout                              closure-4      new, 666 ps    new, 666 ps
setup SS / TT / FF (ps)             −8.0 / +73.4   +12.0 / +86.7  +15.6 / +85.5
                                    / +113.6       / +122.0       / +123.0
setup TNS at SS (ps)                −205.3         0              0
hold SS / TT / FF (ps)              +22.1 / +13.4  +21.4 / +12.9  +21.7 / +13.2
                                    / +6.7         / +4.7         / +6.0
flow slack at global route (ps)     +27.3 (709)    −13.8          −18.4
overflow at columns / elsewhere     0 / 2          1 / 21         0 / 3
standard cells after routing        134,348        132,109        129,002
clock buffers                       2,045          1,038          993
hold buffers                        16,392         13,862         10,168
  scan links                        7,500          6,530          689
  into an SRAM                      7,162          6,004          7,321
  functional across gates           842            379            1,026
  ports                             840            893            1,073
SLVT share of cells                 17.4%          23.1%          22.6%
==================================  =============  =============  =============

At 666 ps the tree builder made about half as many clock buffers as at 709
ps, with the same settings. Fix 2 took 5,841 buffers off the scan links. Some
of the freed slack went back into SRAM-input and cross-gate hold buffers, so
the total fell by 3,694, and the overflow at the column (one gcell at lane 1's
west column in speed-2) went. The worst path of speed-3 is still
``egress_tready`` into an output FIFO entry, now with one hold buffer on the
trunk and one on the branch. The census of speed-3 at SS has no failing class,
the ports at +15.8 ps and every other class at +29.7 ps or more. Hold at FF is
tightest at the input FIFO (+4.5 ps in the census), and the SRAM write data
has +18.4 ps.

Power at 666 ps was measured on speed-3 with sign-off's power check on a
scratch copy whose ``design.json`` gave the workload the 666 ps period (the
check runs the workload at the SDC's period within 1%): 101.5 mW, of which
69.5 mW in the cells and 32 mW the SRAM estimate.

Closure-5 is speed-3's flow with 666 ps as the default period, rebuilt from the
sources by ``make signoff``; its record is :doc:`closure-5`.

What was not run
----------------

The held-back fixes of the plan were not tried, since speed-3 met every target
without them. The census on speed-2 was not run; its figures above are
sign-off's and the flow's. The census compares endpoints, not paths, so an
endpoint with several failing paths counts once.
