ECO 1: the first-result flag in metal alone
===========================================

Release 1.2 (run closure-3) sent the same bit on ``egress_tuser`` and
``egress_tlast``, so the commitment pipeline had to count results to find
where a product starts. Release 1.3 makes ``egress_tuser`` mark the first
result of each product (interface specification, Egress). The change was made
on release 1.2's routed layout in the metal layers alone, on its spare cells,
as run eco-1. The frozen RTL and flow rebuilt closure-3's routed DEF byte for
byte (``make base_check``, SHA-256 709bebdd...), and the RTL change,
``eco/egress_tuser.patch``, was applied to a copy of the sources.

The patch
---------

``scripts/eco_patch.py`` compared the patched netlist with the frozen one by
random simulation over the 22,979 registers, 16 SRAMs and the ports that both
share. It found one new register and one changed output, and nothing else::

   eco patch: 1 changed, 1 added and 0 removed targets
   eco patch:   changed port:egress_tuser
   eco patch:   added cell:u_egress.product_start$_DFFE_PP_/D
   eco patch: cone of 10 gates from 5 leaves written to build/eco/cone.v

The cone reads the egress reset, the output FIFO's head valid and total bits,
``egress_tready`` and the flag itself. Synthesis mapped it onto the spare
masters in 7 gates, and each gate and the flop were bound to the nearest free
spare of the egress unit. No lane 3 spare was needed.

==========================  =======  ================================  =============================================
Spare                       Master   Becomes                           Inputs
==========================  =======  ================================  =============================================
spare_egress_0_2_sdfhx1_0   SDFHx1   ``u_egress.product_start``        D from the OAI21, SI from chain 4's last flop
spare_egress_0_2_nor2x1_0   NOR2x1   ``egress_tuser`` (to its buffer)  FIFO valid (QN), the flag (QN)
spare_egress_0_2_invx1_1    INVx1    FIFO valid                        FIFO valid (QN)
spare_egress_0_2_and2x2_0   AND2x2   the pop                           ``egress_tready``, FIFO valid
spare_egress_0_1_and2x2_0   AND2x2   pop with a result at the head     head total bit (QN), the pop
spare_egress_0_2_invx1_0    INVx1    no pop                            the pop
spare_egress_0_3_and2x2_0   AND2x2   flag clear and no pop             the flag (QN), no pop
spare_egress_0_2_oai21x1_0  OAI21x1  next state of the flag            both terms, reset (inverted)
==========================  =======  ================================  =============================================

All eight are in three of the egress's five groups, at x = 649.6 to
651.8 µm and y = 34.0, 55.1 and 76.1 µm. The egress keeps 62 of its 70 logic
spares, and no other unit's spare was touched (``make check_eco_spares``).

Each input takes the copy of its net driven nearest the spare. The reset
comes from ``net8425``, the inverted-pair copy of the reset register's QN
beside the egress FIFO, where the register itself stands 110 µm west
(design review R27). ``egress_tready`` comes from behind its input buffer
(``net11430``).

The flop joins chain 4, one of the five shortest, after its last flop
(``u_egress.u_fifo.entry[107]``) and before its scan_en gate, so
``scan_out[4]`` stays 0 in functional mode (R28, R29). The chains now hold
2,872 (chains 0, 1, 3, 6) and 2,873 flops (2, 4, 5, 7). The flop is renamed
``u_egress.product_start$_DFFE_PP_``, the RTL register's name in the
synthesized netlist.

Nets
----

21 nets were rerouted incrementally, and no other net changed
(``scripts/eco_routes.py`` on the two DEFs):

- 8 new nets (``eco_net_0`` to ``eco_net_7``);
- 7 existing nets that gained or lost a pin: the FIFO valid copy
  ``net13865``, the head total bit ``_000125_``, ``net11430``, the reset copy
  ``net8425``, the scan_en copy ``net149``, chain 4's last bit ``_000108_``,
  and ``net11696``, the old TUSER net, which lost ``egress_tuser``'s output
  buffer and still drives ``egress_tlast``'s path;
- the 6 tie nets of the three groups, which lost the used pins.

The router left no violation and moved no other wire. The one other net whose
text differs in the DEF is the clock leaf ``clknet_leaf_178_clk``, and only
because the renamed flop is on it. No cell was placed, moved, sized or
removed, and no fill changed.

Timing before and after
-----------------------

The flow's own figures on extracted wires (SS for setup, FF for hold) did not
move: worst setup +31.7 ps, worst hold +6.2 ps, TNS 0, as on closure-3. The
paths through the patch had +68.0 ps of setup (``egress_tready`` into the
flag) and +14.3 ps of hold there.

Sign-off's extraction and the project's reports on it (``make egress_paths``
and ``make sram_paths``, one corner a session) give, in ps:

==============================================  ===================  ===================
Worst slack (ps)                                closure-3            eco-1
==============================================  ===================  ===================
setup, func SS (sign-off)                       +35.2                +35.2
setup, func TT and FF (sign-off)                +122.2, +162.4       +121.7, +161.5
hold, func SS, TT and FF (sign-off)             +19.0, +11.6, +6.2   +19.0, +11.6, +6.2
TNS (sign-off)                                  0                    0
``egress_tready`` into registers, SS setup      +41.0                +40.4
``egress_tready`` into registers, FF hold       +18.7                +14.5 (the flag)
registers to ``egress_tuser``, SS setup         +169.2               +121.1
registers to ``egress_tuser``, FF hold          +58.2                +70.1
registers to ``egress_tlast``, SS setup         +142.8               +129.5
registers to egress outputs, SS setup, FF hold  +142.8, +43.5        +121.1, +43.5
into the flag, SS setup and FF hold             none                 +69.8, +14.5
SRAM read at SS, hold into an SRAM at FF        +58.9, +8.8          +58.9, +8.8
SRAM write at SS, read hold at FF               +72.4, +120.5        +72.4, +120.5
==============================================  ===================  ===================

The port figures are against the functional SDC with propagated clocks, the
same method before and after. ``egress_tuser`` now runs from the FIFO's
valid flop through the spare NOR2 about 6 µm away, and its setup margin fell
to +121.1 ps at SS. ``egress_tlast`` lost 13.3 ps at SS, because its net
(the old TUSER net) was rerouted after losing the output buffer's pin. The
flag's data input, from ``egress_tready`` through three spare gates, has
+69.8 ps at SS, where the review (R27) expected about 50, and its hold at FF
is the worst hold from ``egress_tready``, +14.5 ps. Every other figure
reads as on closure-3, and the SRAM paths did not move.

The hand-off views' readback (``make views``, the SDC of each corner against
the views' own extraction) shows the same: the worst output is now
``egress_tuser`` at +89.4, +177.3 and +226.7 ps of setup at SS, TT and FF,
and the worst input hold at TT and FF is into the flag (+45.5 and +29.8 ps).
No port path is below zero.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` on a clean checkout of commit 4256167
rebuilt the base (DEF equal to release 1.2's), made the ECO (DEF equal to the
working build's, SHA-256 ae8ec7a0...), passed every own check with its failing
case, and ran the whole sign-off. Every check passed but the ECO's own goals,
which allowed no added or removed cell, while sign-off counts the renamed spare
flop once as each::

   FAIL  goals        5 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0)
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL pgu (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals now allow one of each, with that reason, and ``make signoff`` was
run again on a clean checkout of the commit that changed them (77a8762).
It rebuilt the same base and ECO DEFs (SHA-256 709bebdd... and ae8ec7a0...),
passed every own check, and ended::

   PASS  frozen       7 of 7 items passed, 331 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It then ran the whole-die DRC, which passed on 804 of 804 windows with 387,192
markers, all in the 12 rules that sign-off shows but does not judge (closure-3:
387,179), in 27.0 min, and its planted spacing fault, which it refused.
``make signoff`` took 1 h 28 min, held at most 18.3 GB in one process and
ended with exit 0. Sign-off's own drc check drew 161 of the 804 windows again,
so the ``drc_coverage`` row stays.

The release run then judged the same build against the release bars, on five
jobs and with an output folder of its own, started while the whole-die DRC of
``make signoff`` was still running::

   signoff run signoff/pgu.toml --release -j 5 --out build/signoff/release
   SIGNOFF PASS pgu: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the locked limits beside the checkout, the lock check passed, frozen and
the goals passed again, and the record check found every figure within 2% of
``runs/signoff.csv`` as ``make signoff`` had written it. The run took 45.8 min
and held at most 17.5 GB in one process.

The own checks each failed on their bad input in the same ``make signoff``
(vt_share, path group, SRAM paths, clock report, scan flush, equivalence,
floorplan, the used spares' seven copies). The stall test, the reset check and
the word-group resets were also run on their bad inputs against the ECO
netlist and the patched copy, and each failed::

   stall test:   freeze probe: 819 ingress-stall cycles checked, 819 with an open clock gate or SRAM enable
   ERROR: pgu_reset_tb.sv:54: cycle 0 after reset: ingress_tready x egress_tvalid 0 egress_tuser 0 egress_tlast 0 scan_out 00000000
   word groups: FAIL in 11 s

Sign-off's frozen check compared the final layout with the rebuilt base and
passed every item: base layers, pins, outline and the clock tree with 0
changes (the tree's 2 excepted names are the renamed flop), and M8 and M9
with 0 changes. Its figures: 1 cell added and 1 removed (that flop), 0
resized, 0 moved, 21 nets rerouted. ``equiv`` proved the layout equal to the
resynthesized patched RTL, and ``rtl`` to the patched RTL, with 2,253 of
73,328 compare points in the multipliers resting on random cycles as on
closure-3. The project's own equivalence run on the ECO netlist passed.

What was not run
----------------

The global route of the whole die was not run again, since only the touched
nets were rerouted, so closure-3's one overflowed cell at an SRAM column is
still the last global-route figure. The SRAM's timing stays an estimate
(typical-only view, scaled at each corner). No mutant run beyond sign-off's
draw was made on the new logic. The draw held two of its mutants (the flag
stuck at 1 and inverted), both caught, and the testbench was seen to fail on
three wrong versions of the flag (the 1.2 behaviour, a flag that is never
reset, a flag that changes without a transfer).
