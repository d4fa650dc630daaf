Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases
through it. Every finding below was shown with a failing case, and the plan
and the specification were changed as stated. No requirement was eased.

The bench runs are named by their plusargs, and the model test is
``tests/model/test_model.py``. A status of planned means that the run or stage
does not exist yet or has not been seen to pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One 64-tuple product and then no more input. The scan round never
       fills, so the chunk's starting factor, its 64 results and its total
       never come. At three or five lanes the 2,048-tuple stall test (32
       chunks) loses its last two chunks, and a later product lands in a chunk
       whose frames have already run.
     - high
     - The schedule runs whether or not data arrives. A chunk that starts with
       no product open and no tuple queued is a null chunk, so every round
       closes on time.
     - ``+test=short_products`` (one short product, then idle),
       ``+test=stall``, ``+test=throttle`` (idle gaps of random length),
       each also at 2, 3 and 5 lanes by ``make test_lanes``.
     - passes on the RTL
   * - R2
     - Backward step 63 writes z_64 to word 64, which the 6-bit address wraps
       onto word 0, destroying (P_0, d_0) before step 0 reads it. A single
       total register per lane is overwritten by the next product's total
       before it is sent.
     - medium
     - No step writes a word 64. The scan unit forms each product total and
       queues it for the egress (16 entries).
     - ``+test=back_to_back`` (256-tuple products back to back), the SRAM
       model's assertion on addresses above 63 in every run.
     - passes on the RTL
   * - R3
     - A zero d (β = 0, γ = p − 5, w = 5 on tuple 40) makes the chunk's D zero,
       so all later results of the chunk are zero, including those that do
       not involve that tuple.
     - medium
     - 1/0 is taken as 0. The forward pass replaces a zero-d tuple's (n, d) by
       (0, 1), so no chunk total is zero.
     - ``+test=zero_d`` (first, middle and last position of a chunk, and a
       product that shares a round), ``+test=cases``, the model test.
     - passes on the RTL and in the model test
   * - R4
     - At three lanes a tick of ceil(40/3) = 14 cycles gives 14 cycles per
       tuple against the 13.3 that 40 cycles per lane allows.
     - low
     - The frame is 40 cycles at every lane count, with ticks of 13, 13 and
       14 cycles at three lanes.
     - ``+test=workload`` (``bench_cycles_per_tuple`` at four lanes), the
       schedule arithmetic for two to five lanes in the specification, the
       port and scan-unit unit tests at two to five lanes.
     - passes: 10.000 cycles per tuple at four lanes
   * - R5
     - Mid-product the input FIFO runs out of tuples while the source sends β,
       γ and dropped beats for eight cycles and then drops TVALID. A stall
       defined as FIFO empty and TVALID low is false in those cycles, the pop
       slot finds no tuple and the chunk framing slips by one.
     - medium
     - An ingress stall is a product open and no tuple at the FIFO head,
       whatever TVALID shows. Parameter and dropped beats are taken from the
       head in order, outside the pop slots.
     - ``+test=param_bursts``, ``+test=stall``, the ingress assertion that a
       pop slot of an open product finds a tuple.
     - passes on the RTL
   * - R6
     - TLAST on tuple 99, then the stream ends. If a TLAST off a chunk
       boundary is ignored, the product stays open, the ingress stall holds
       the block for good, and earlier results never leave.
     - medium
     - TLAST always ends the product. The rest of the chunk is neutral
       (n = d = 1), and neutral positions send no result.
     - ``+test=short_products`` (1, 63, 65 and 100 tuples among normal
       products), ``+test=cases``, the model test.
     - passes on the RTL and in the model test
   * - R7
     - Turned by 90 degrees, the SRAM's 521 M4 pins lie 0.048 µm apart on a
       horizontal layer. A via landing comes within 0.013 µm of the next pin
       against 0.024 µm spacing, and the macro blocks M1 to M4, so its pins
       cannot be reached.
     - high
     - The SRAMs stay unturned, two per column flush with the north and south
       edges, with the west column MY and the east column R0 so the pins face
       the lane's logic. Buses cross the columns on M6 and through the gap,
       with totals and factors serialized.
     - Floorplan check (orientation and pin side), global route (no
       pin-access errors, no overflow at the columns).
     - passes on closure-2: the floorplan check passes, global route leaves
       no overflowed cell at the columns and 5 elsewhere (0 and 1 on
       closure-1, 6 and 3 on freeze-5, 405 and 136 on freeze-1), and the
       router leaves no marker
   * - R8
     - The ungated port registers clock about one ICG delay (37 to 52 ps at
       SS) ahead of the mean arrival, over the 35 ps bar. A separate trunk
       leaves the gated branches unbalanced (84 ps of skew with 72 gates).
     - medium
     - The tree builder balances gated and ungated sinks together, with the
       SRAM clock pins on the register tree.
     - Clock-tree skew script at SS, TT and FF (skew and port-register
       arrival), sign-off clocks check.
     - passes on closure-2: sign-off reads the port registers within
       12.8 ps of the mean at every corner (35 ps allowed) and 24.8 ps of
       skew; the clock report reads 30.2 ps of skew at most on extracted
       wires
   * - R9
     - An SRAM clock toggling every cycle costs 1.345 pJ per edge, 3.8 mW per
       macro, on top of the 2 mW estimate. A grid sized for 32 mW would see
       about 93 mW on the SRAM straps.
     - medium
     - Each SRAM clock has its own clock gate, opened only for an access under
       the global enable. The grid is sized for the Liberty power plus 2 mW
       per SRAM.
     - Sign-off power and ir on the first routed layout, with the SRAM power
       read from the report.
     - passes on closure-2: 113.3 mW at TT, of which the SRAMs 36.1 mW;
       static drop 0.65% on VDD and 0.65% on VSS
   * - R10
     - A product is open and the input FIFO runs out of tuples, so the block
       freezes. The source then sends β for the next product. If the
       next-product register is frozen, the write is lost when the FIFO pops
       the beat, or, if the pop waits, parameter beats fill the FIFO, TREADY
       falls, no tuple can enter and the freeze never ends.
     - high
     - The logic that takes parameter and dropped beats, and the next β and γ
       registers, keep running during a freeze.
     - ``+test=params`` (β and γ written during freezes from either port),
       ``+test=param_bursts``, ``+test=stall``.
     - passes on the RTL
   * - R11
     - β and γ are sent as their own packet with TLAST on γ, after tuple 64
       of a 128-tuple product. Read literally, the product ends at 64 tuples.
       A TLAST on a dropped beat either ends the product or is lost with the
       beat.
     - medium
     - TLAST counts only on tuple beats and is ignored on all others. The last
       tuple of a product must carry it.
     - ``+test=cases`` (TLAST on β, γ and dropped beats), ``+test=params``,
       the model test.
     - passes on the RTL and in the model test

Serial β and γ
--------------

Run freeze-5 left 6 overflowed global-route cells at the SRAM columns, over
the double column between lanes 2 and 3, where every bus to the east half
crosses. β and γ then crossed as 248 wires beside every tuple. They now
travel once per chunk in three word groups on the tuple bus's own words (see
the specification, Tuple bus). The change was reviewed from the requirements
and the changed part of the specification alone, by working the cases in the
table through it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R12
     - Reset while an ingress stall holds the block, with group 1 of a chunk
       taken by its lane and group 2 held on the bus. If reset cannot act on
       frozen registers, the open product, the bus and the lane's groups
       survive the reset, the next stream's first tuple joins the old
       product and the lane takes the old groups 2 and 3.
     - high
     - Reset already acts on a frozen block: a region in reset opens its clock
       gates, and the reset clears the stall flags and sets the enable
       registers (specification, Reset). The Reset section now also names the
       bus control fields, the group field among them, and the active β and
       γ.
     - ``+test=reset`` (resets at random points of throttled traffic), the
       four-state reset check, and ``tests/reset/word_groups.sh``, which
       aims 65 resets of the minimum length at the cycles in which a group
       is on the bus, running and with the block frozen by either port or
       both, and checks a new product after each.
     - passes on the RTL and on the routed netlist of closure-2. At four
       lanes a freeze can hold only two bus states with a group on it, so
       group 3 and the groups in lane regions 1 to 3 are reset only
       while running
   * - R13
     - The first chunk after reset is null, and its groups carry the active β
       and γ, which are unknown if only the next-product registers are reset.
     - low
     - The active β and γ are reset to 0 with the next-product registers.
     - The four-state reset check, the ports unit test (groups of a null
       chunk before any product carry 0).
     - passes on the RTL
   * - R14
     - The channel table gave the buses about 40% of the usable tracks over
       a column, and named the serialization of β and γ as the remedy
       although the change makes it. With 108 tuple-bus wires the buses take
       about 443 wires, 32%.
     - low
     - The channel table and its text give 32% and name the product total
       queue head as the next remedy.
     - Global route at the columns.
     - see R16
   * - R15
     - No fault was found for freezes from either port starting or ending in
       each group cycle, β and γ beats back to back or between tuples of one
       product, a product opening right after a γ beat, null chunks,
       one-chunk products back to back on neighbouring lanes, and 2 to 5
       lanes (the groups end at least four cycles before the next strobe,
       and a lane's copy is used two frames after it arrives and rewritten
       64 frames later).
     - none
     - None needed. The specification now states that a parameter beat is
       in its register at the edge that ends the cycle in which it is taken.
     - ``+test=params``, ``+test=param_bursts``, ``+test=stall``,
       ``+test=throttle``; the lane unit test (groups for another lane,
       freezes in each group cycle) and the ports unit test (groups
       reassembled for every chunk) at 2 to 5 lanes.
     - passes on the RTL
   * - R16
     - On run serial-1, with β and γ in word groups, global route still left 2
       overflowed cells at the SRAM columns and 1 elsewhere. The placer had
       moved lanes 2 and 3 up to a column east of their SRAMs and pulled 655
       of the scan unit's 1,984 total-queue flops east of lane 2.
     - medium
     - Global placement first holds every cell to its unit's region, then
       frees the cells and refines for timing (specification, Regions).
     - Global route at the columns on run closure-1.
     - passes on closure-1: no overflowed cell at the columns

Product total queue in the egress
---------------------------------

The product total queue was also specified in the egress, with the totals
sent as four words from the scan unit, and reviewed in the same way from the
requirements and the changed part of the specification. On runs queue-1 to
queue-4 the move left more overflow than the placement regions alone, so it
was not kept. The findings that hold for the design as built were applied to
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R17
     - A zero d in one product makes the round's batch inversion zero, so
       every chunk of the round, including other products, gets S = 0.
     - high
     - None needed. The lanes replace a zero-d tuple's (n, d) by (0, 1), so
       no chunk total that reaches the inversion is zero (specification,
       Zero denominators). The reviewer did not have that section.
     - ``+test=zero_d``, the hand and generated zero-d cases.
     - passes on the RTL
   * - R18
     - "The round's last total word" can be read as a product total word, in
       which case no factor is ever sent for a round without a product end.
     - low
     - The scan unit section says "chunk total word" in both places.
     - Reading of the specification.
     - done
   * - R19
     - The specification claimed the total's margin before its product's last
       result at four lanes only, and gave no bound for the 16-entry queue.
     - low
     - The Drain section gives the margin at 2 to 5 lanes (about 3,100 run
       cycles at the least) and bounds the queue at 3·LANES entries.
     - Assertions in the egress and the scan unit, ``make test_lanes``.
     - passes on the RTL at 2 to 5 lanes

SRAM corners and spare cells
----------------------------

The SRAM's corner scales (specification, SRAM corners) and the spare cells
(specification, Spare cells) were reviewed in the same way, from the
requirements, the plan and the changed parts of the specification, the
constraints and the flow, with the layout of run closure-3 to measure on.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R20
     - The derivation took setup only at SS and hold only at FF, so the SS
       row's hold check and the FF row's setup check fell to the 10% floor.
       The kit's flops grow their hold by up to 2.248 times from TT to SS
       (SDFHx1 RVT, D falling, 320 ps slews) and their setup by up to 1.520
       times from TT to FF. With hold at 2.25 times, closure-3's worst SRAM
       input hold at SS is 37.0 ps, against 94.5 ps at 1.10.
     - medium
     - Both checks are derived at both corners: SS hold 2.25, FF setup 1.53.
       The ``all`` row of the sessions with SS and FF loaded together keeps
       the late side of SS and the early side of FF, where setup and hold
       bind, and sign-off and ``make sram_paths`` judge the other two sides at
       their own corners.
     - ``make check_sram_scale``, ``tests/sram_scale/bad_table.sh`` (an SS
       hold of 1.10 is refused), ``make sram_paths`` at SS and FF, sign-off's
       slack check.
     - passes on closure-3: hold into an SRAM at SS +37.0 ps, setup from an SRAM at FF +289.3 ps; sign-off slack 36 of 36
   * - R21
     - The SRAM path report had a target and a failing case, but ``make
       checks`` did not run it, so ``make signoff`` never reported the SRAM
       paths of the real layout.
     - medium
     - ``sram_paths`` is one of the checks, and it reports setup and hold
       launched and captured by the SRAMs at SS and at FF.
     - ``make checks`` in ``make signoff``.
     - passes on closure-3 in make signoff, at SS and FF
   * - R22
     - The path-group report and the hand-off views read the SDC with no
       corner named, so each took the ``all`` row. ``pgu_SS.lib`` then held
       FF's early SRAM delays and ``pgu_FF.lib`` held SS's late ones.
     - low
     - The views name their corner before reading the SDC. The specification
       says which row a session with several corners takes, and that it times
       setup at SS and hold at FF as sign-off does.
     - ``make views``, whose SDC per corner carries that corner's row.
     - passes on closure-3: each view SDC holds its own row, six readbacks pass
   * - R23
     - The specification said that the enable and reset control is placed in
       the centre. On closure-3 only 4 of its 17 cells are within 23 µm of the
       group named for it, and its lane copies stand 101 to 227 µm away, in
       the lanes' logic columns.
     - low
     - The specification says where the control's cells go, that the group
       named for it stands beside its central registers, and that the lanes'
       groups serve its lane copies within the same distance bound.
     - ``make check_spares`` (every logic cell within 20 µm of a group).
     - passes on closure-3: every logic cell within 15.78 µm of a group
   * - R24
     - The integration guide cited a spare map and a closure-3 run record
       that did not exist yet.
     - low
     - ``doc/spare_map.csv`` is written by ``make spare_map`` from closure-3's
       routed layout and committed with its generator, beside the run record
       ``runs/closure-3.rst``.
     - Reading of the documents.
     - done
   * - R25
     - The spare check took the top of the core at the origin of the top
       row, 0.27 µm low, so a spare in the top row would have been reported
       outside its region.
     - low
     - The core's top is the top row's origin plus the row pitch.
     - ``make check_spares`` on closure-3.
     - passes on closure-3
   * - R26
     - Release 1.3 makes ``egress_tuser`` mark the first result of each
       product. The testbench, the unit and reset benches, the model and every
       beat file still expect TUSER on the total, so each fails on the first
       result of any product. The tick-grid check took TUSER low as a result
       beat and would judge every total as a result off the grid.
     - high
     - The ECO patch carries the model, the case generator and the beat
       files, and every bench that reads ``egress_tuser``. Results and totals
       are told apart by TLAST, and after every reset the next result is
       expected as a first result.
     - The testbench's runs, ``make test_units``, ``make test_word_groups``
       and ``make test_model`` on the patched sources.
     - passes on the patched sources: the 12 testbench runs, the unit and word-group benches and 48 model checks (eco-1, ``make signoff``)
   * - R27
     - The plan gave the path from ``egress_tready`` into the new flag 330 ps,
       from the port budget alone. Release 1.2's own reports leave 225 to
       247 ps once the clock derate, the earlier capture clock and setup are
       counted, and the reset register that the cone reads stands 110 µm west
       of the egress spares.
     - medium
     - The cone is bound to the egress's own groups, and each input of a
       patch cell takes the copy of its net (behind buffers or inverter pairs)
       driven nearest the cell, so reset is taken from a copy beside the
       egress FIFO.
     - Run eco-1: flow timing after the ECO and sign-off's slack check.
     - passes on eco-1: +69.8 ps setup at SS into the flag, reset taken from the copy ``net8425`` beside the egress FIFO
   * - R28
     - Stitching the new flop's QN to a scan_out port buffer would bypass the
       scan_en gate at the end of the chain, so ``scan_out`` would follow the
       flag in functional mode.
     - medium
     - The flop takes the chain's last bit on SI and drives the chain's
       scan_en gate.
     - ``make check_eco_spares`` (a used flop's QN must reach a flop's SI or
       a scan_en gate) and the scan flush on eco-1.
     - passes on eco-1: chain 4 ends at the new flop before ``scan_out_gate_4``, flushed; the check refuses an open SI
   * - R29
     - All eight scan_out pins lie within 1.35 µm of each other, so the
       nearest pin picks no chain. Three chains already hold 2,873 flops, and
       two of them end at egress FIFO flops, so the nearest end could make a
       chain two flops longer than another.
     - medium
     - The new flop joins the shortest chain, the nearest of those.
     - Scan flush on eco-1, which gives the chain lengths.
     - passes on eco-1: four chains of 2,872 and four of 2,873 flops
   * - R30
     - The spare check and map failed on any layout with a used spare, and
       the map would have listed used cells as free.
     - low
     - The check takes the patch, holds used spares to it and free spares to
       the old rules, and counts both by unit. The map gains the use and what
       each spare became.
     - ``make check_eco_spares`` and ``tests/floorplan/bad_used_spares.sh``
       (seven bad copies).
     - passes on eco-1: 8 used, 1,352 free; seven bad copies refused
   * - R31
     - With ``egress_tuser`` as ``head_valid && !head_data[124] &&
       product_start``, the middle term never changes the port, because the
       flag is always 0 with a total at the head. A mutant of it would
       survive.
     - low
     - ``egress_tuser`` is ``head_valid && product_start``, and an assertion
       holds the flag at 0 while a total is at the head.
     - The assertion ``start_before_total`` in every RTL run, and the mutants.
     - passes: the assertion holds in every RTL run, and both mutants of the flag in sign-off's draw are caught
   * - R32
     - The ECO's sign-off configuration had a frozen table but no targets of
       its own, and the equivalence run had no way to take the patched RTL and
       its synthesis.
     - low
     - Goals bound the frozen figures, and the project's equivalence run
       takes the patched RTL and the stages of its synthesis.
     - Sign-off's goals and ``make equiv`` on eco-1.
     - passes on eco-1: the five goals (after allowing the renamed flop once as added and removed) and ``make equiv``

Clock gates for register groups
-------------------------------

The power plan of release 1.4 (specification, Power) was reviewed in the same
way before any RTL was changed, from the requirements, the plan and the
specification, with release 1.3's power report to measure on.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R33
     - Each group's gate enable repeats its registers' own load conditions.
       A mutant that ties a load term to 1 leaves every register loading on
       its own condition, so no port changes and the testbench, which is
       locked, cannot catch it. Forty gates give many such mutants.
     - high
     - The registers keep their own load conditions, so each register's
       next value is release 1.3's whenever its gate is open and the ports
       are unchanged by construction. A mutant that only widens a gate
       enable is a power-saving enable whose extra loads nothing uses, which
       sign-off's mutant check proves and replaces, and one that only drops
       the write data's reload changes an idle SRAM's pins, which it sets
       aside. A survivor is listed. The hold multiplexers stay, at the cost
       of their area.
     - Sign-off mutants on the release 1.4 RTL.
     - passes on the release 1.4 RTL: 29 of 30 and 19 of 20 caught, the two survivors the same ingress mutants as release 1.3's (27 and 106)
   * - R34
     - The claim that every register loads in exactly the cycles in which it
       loaded before is not checked. A load that a gate's decode misses
       leaves a stale value, and the write data and lane result, which were
       reloaded in every cycle, rest on being zero outside their use.
     - medium
     - Each gate's load is the OR of its registers' own load conditions.
       The assertions ``write_data_held`` and ``result_held`` hold the write
       data and the lane result unchanged while their gates are closed. The
       port-trace check compares every output port in every cycle of all
       twelve testbench runs with release 1.3's, and the routed netlist is
       checked for equivalence with release 1.3's RTL.
     - ``make test_trace``, the assertions in every RTL run, and the
       equivalence run of closure-4's netlist against release 1.3's RTL.
     - the port traces equal release 1.3's in all twelve runs and the assertions hold; the equivalence run against release 1.3's RTL ended NOT-EQUIVALENT at the SRAM write data with 4,546 registers unpaired and no trace at a port, so it does not stand as a proof
   * - R35
     - Paths between a group register and a register on the lane's gate no
       longer share the gate and its subtree, so the 5% derate and the skew
       between branches count in full, on setup, on hold and on the scan
       links that cross branches.
     - medium
     - No change of plan. The tree builder balances the new gates with the
       rest of the tree as before, repair covers hold at the fast corner, and
       sign-off judges both modes at every corner.
     - Closure-4: flow and sign-off slack in both modes, hold buffers
       against eco-1.
     - passes on closure-4: sign-off setup +35.0 ps at SS and hold +6.7 ps at FF in both modes, with 5,448 more hold buffers than control-1
   * - R36
     - The starting factor words' enable would start at the centre's factor
       register and reach a lane's clock gate in the same cycle, across up to
       245 µm, against a gate clock that arrives earlier than the registers'.
     - medium
     - The factor words stay on the lane's gate, which gives up about
       0.2 mW per lane.
     - ``enable_broadcast`` report on closure-4.
     - passes on closure-4: enable_broadcast +84.2 ps setup at SS and +12.2 ps hold at FF, the new gates not the worst
   * - R37
     - The stall rule for the new gates is not stated. A group gate built
       without the enable copy keeps its enable high through a freeze that
       lands on one of its load cycles, which no port shows.
     - medium
     - The specification states that from the third edge of a freeze every
       clock-gate enable is 0 unless the region is in reset. The stall test's
       probe holds every ICG cell of the netlist to that, the new gates
       included.
     - ``tests/stall/run.sh`` on closure-4's netlist, and once on a copy
       whose group gate has its enable tied high.
     - passes on closure-4: 265 gates probed in three profiles with no failure; the copy with lane 1's read-capture gate tied high fails every profile
   * - R38
     - The plan does not say how release 1.4 is built. It cannot be a
       metal-only change, and a new layout also moves the clock tree and the
       repairs, so release 1.3's layout is no fair baseline for the gain.
     - medium
     - Release 1.3 is folded into the sources, and closure-4 is a new full
       layout from them. The same flow on release 1.3's RTL (run control-1)
       measures what the new layout alone changes.
     - Sign-off power on control-1 and closure-4.
     - passes: 111.9 mW on control-1 and 97.9 mW on closure-4
   * - R39
     - The plan's figures disagree: its classes do not add up to the 76.3 mW,
       the register count per lane does not match the size by unit, and the
       load column mixes averages and peaks.
     - low
     - The Power section gives the breakdown from the project's breakdown
       script, and the load column gives cycles per frame on average.
     - ``scripts/power_breakdown.py`` on eco-1 and closure-4.
     - done: the Power section gives the script's figures
   * - R40
     - Whether a freeze ever lands on a cycle in which a group loads is left
       to the random throttling, and the testbench is locked.
     - low
     - No change. The stall test's three profiles freeze the block at many
       phases of the frame, and the probe checks every gate in every frozen
       cycle. The count of freezes that meet a load is not measured.
     - ``tests/stall/run.sh``.
     - open: not counted
   * - R41
     - Release 1.5's power goal holds at 666 ps, but the workload would run at
       design.json's 709 ps, and sign-off's power check wants the workload
       within 1% of the SDC's period. At ``-D period=666`` the power and IR
       checks cannot pass. Scaled from release 1.4, 63.5 mW of dynamic power
       becomes 67.6 mW, so about 102 mW is expected against 105.0.
     - medium
     - design.json's period and target move to 666 ps with the default
       period. Trials were measured on a copy with the same change.
     - Sign-off power on speed-3 (copy) and closure-5.
     - passes: 101.5 mW on speed-3 and on closure-5, goal met
   * - R42
     - The plan expects the new scan order to clear the global-route overflow
       at the SRAM columns, but at the SRAM pin edges the trial's hold buffers
       are 5,964 on SRAM inputs against 631 on scan links. The SRAM inputs'
       hold buffers also take 150 to 370 ps of the write data's and
       ``ce_in``'s setup at SS. Clocking the SRAMs about 20 ps earlier would
       cut them.
     - medium
     - Judged by measurement first. With the new scan order (speed-3) global
       route left no overflow at the columns, the SRAM write data had +41.8 ps
       of setup at SS and +18.4 ps of hold at FF, and the SRAM clock pins
       arrived inside the registers' spread at every corner. An earlier SRAM
       clock is bounded by the 60 ps skew limit to about 25 ps and was not
       needed, so it was not taken.
     - Global route and the census on speed-3 and closure-5,
       ``make sram_paths``, ``make clock_report``.
     - done: 0 overflowed gcells at the columns on speed-3 and closure-5;
       SRAM schedule not taken
   * - R43
     - The trial's +12.0 ps rests on a flow that reads up to 20 ps away from
       sign-off, and fix 2 changes the placement, so the released layout is not
       the one that was timed.
     - medium
     - Fixes 1 and 2 were run together (speed-3) and timed by sign-off before
       the default period changed, and ``make signoff`` rebuilds that layout
       from the sources. The held-back fixes stay ready if the rebuilt layout
       misses.
     - Sign-off timing on speed-3 and on closure-5.
     - passes: +15.6 ps at SS on speed-3 and on closure-5, whose DEF is
       speed-3's byte for byte
   * - R44
     - The held-back fixes aim at the wrong cells. Of closure-4's failing
       endpoints at 666 ps, 49 of the 54 in the multipliers are partial-product
       registers (not the fold stage), and 9 of the 35 at the ports are input
       FIFO entries behind ``ingress_tvalid``.
     - low
     - The record names the partial-product stage and the input FIFO's push
       fan-out among the held-back fixes. Speed-3 met setup with no failing
       class, so none was taken.
     - Census on closure-4 and speed-3 (runs speed-1 and closure-5).
     - done
   * - R45
     - The census counts 89 failing endpoints and −254.1 ps where sign-off
       counts 76 and −205.3 ps, and it still ends with PASS.
     - low
     - Both were compared endpoint by endpoint: every slack agrees within
       1.8 ps, and the 13 extra endpoints are input and output FIFO entries
       within 1.8 ps of zero. Only port paths differ, by 1.2 to 1.8 ps, so the
       difference lies in the port budgets' reference arrival, which each
       session finds for itself; it was not traced further. The census now
       ends with ``done`` and the count.
     - The comparison on closure-4 (run speed-1).
     - done

Derivative pgu_deep
-------------------

The plan of the derivative (specification, Derivative pgu_deep) was reviewed
before its RTL and flow were committed, on the cases that a deep SRAM brings:
the read-data hold and the freeze, the stall, resets with the new address
bits, every lane count, the SRAM paths at SS and FF, the channel, IR with the
SRAM power in four places, the port registers at the new length and the
unchanged build of ``pgu``. The cases that held are the read and its capture
(every read is captured on the next edge, and a freeze stops the SRAM's gate
and the capture gates on the same enable), the stall (the SRAM enable is 0
from the third edge), resets (the address is 0 and the enable off from the
second reset edge, and a pending access writes its own slot), the pins (0.144
µm pitch on the M4 tracks), the channel (about 443 wires across the worst SRAM
against about 1,490 tracks) and the outline's arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R46
     - Both SDCs scale only ``*/fakeram7_64x256``, which matches nothing in
       the derivative, so its SRAM is timed with the typical view. On the
       first layout (deep-2) the worst SRAM-input hold at FF reads +16.1 ps
       against a check that should be 20 ps larger, so at least 16 pins fail
       by up to 3.9 ps, and the read path at SS reads about 144 ps too good.
     - high
     - The SDCs scale every fakeram7 cell and stop with an error when no SRAM
       is loaded. The layout was rebuilt with the scales (deep-3).
     - Sign-off timing on deep-3 and later, ``make sram_paths
       DESIGN=pgu_deep``, and the SDC's error on a session without an SRAM.
     - passes: deep-3 on are timed at the SRAM's corner; on deep-closure-1
       sign-off's hold at FF is +5.3 ps, the SRAM write data +12.9 ps
       (census) and the SRAM inputs +12.2 ps (``make sram_paths``),
       and ``tests/sram_scale/no_sram.sh`` stops both SDCs with no SRAM
   * - R47
     - The derivative's configuration includes the locked limits, whose SRAM
       power names fakeram7_64x256, and included files cannot override one
       another. Sign-off's power and ir checks then stop with
       "power.macro_mw: fakeram7_64x256 must be a macro of the layout", so
       neither the power goal nor the drop at 8 mW a deep SRAM is measured.
     - high
     - The locked limits stay included unchanged. Power and ir stay open for
       the derivative in ``signoff/pending`` as faults of sign-off, and the
       project's own checks stand in: the power breakdown on sign-off's power
       table with 8 mW a deep SRAM, and an own static drop analysis with the
       same powers.
     - ``make power_breakdown`` and ``make ir_drop`` with
       ``DESIGN=pgu_deep``, each seen to fail on a bad input.
     - open: the three rows stay in ``signoff/pending``; own checks on
       deep-closure-1 give 99.0 mW (97.5 mW unadjusted) and 0.76% VDD,
       0.65% VSS, and each fails its bad input
   * - R48
     - The build of ``pgu`` was shown unchanged only for the RTL: the changed
       floorplan, spare, grid and set-up scripts had not been run for ``pgu``,
       and one byte of difference would make ``make eco`` refuse release
       1.5's base.
     - medium
     - ``pgu`` was rebuilt from the changed sources and its routed DEF
       compared with ``eco/base_def.sha256``. ``make signoff`` now runs that
       comparison (``make base_check``) after the layout.
     - ``make base_check`` in ``make signoff``.
     - passes: the base check on ``make signoff`` at commit 6aa59ea found
       closure-5's DEF (a4b085ea...)
   * - R49
     - The plan's reason for the strip's height says a 6:1 outline would be
       about 92 µm high. It would be 89.7 µm with an 85.4 µm core, less than
       the 86 µm of the SRAM and its halo. The derivative's 3.9:1 departs from
       the requirements' 6:1 without a written reason, and run deep-1 has no
       row in the runs table.
     - low
     - The specification gives the correct figures and the reason, the
       integration guide states the outline, and the runs table lists every
       deep run.
     - Specification, Derivative pgu_deep; ``runs/runs.rst``.
     - done
   * - R50
     - The derivative's outline is fixed at 8,006 sites for every lane count.
       At 5 lanes the core would be about 76% full and each lane's logic
       column about 30 µm wide.
     - low
     - No change. As for ``pgu``, only four lanes are laid out, and the other
       lane counts are built and tested on the RTL. A layout at another lane
       count would take its outline from its own freeze.
     - ``make test_lanes DESIGN=pgu_deep``.
     - done: the bench passes at 2, 3 and 5 lanes on the derivative's RTL
   * - R51
     - The deep SRAM's Liberty view has the leakage (128.9 µW) and clock
       energy of the shallow one, so four of them show about 1.5 mW less
       SRAM power than sixteen, a saving that no data supports.
     - low
     - The power record gives the standard cells and wires against release
       1.5's, and the derivative's total is also given with each deep SRAM's
       leakage counted four times, as for the four shallow SRAMs that it
       replaces (its internal power per access already adds up to theirs).
       The goal is judged on that figure.
     - ``make power_breakdown DESIGN=pgu_deep``.
     - done: 97.467 mW becomes 99.014 mW, against 101.5 mW
   * - R52
     - In the derivative the slot select register ``read_slot`` drives
       nothing, which is dead code, and a mutant there would survive.
     - low
     - No change. Moving it into the shallow branch renames ``pgu``'s
       registers and so changes release 1.5's layout. Synthesis removes it
       from the derivative's netlist (no cell remains), and sign-off replaces
       a mutant that changes no output once a proof shows it.
     - The derivative's netlist and sign-off's mutants on it.
     - done: no cell of it in the derivative's netlist (22,972 registers
       against 22,980), and no mutant was drawn there
   * - R53
     - A source that stops sending tuples in the middle of a product, right
       after a pop slot, with the input FIFO empty. With the ingress stall
       raised only in a pop slot and the two cycles before it, the block
       freezes at the next pop slot, 8 to 20 edges after the source stopped
       at five to two lanes, where the condition "open product, no tuple at
       the FIFO head" froze it at the third edge. Read as a condition at the
       pins, the stall then takes longer than the three edges of the
       requirements.
     - medium
     - The ingress stall is the absence, two cycles before a pop slot, of the
       tuple that the slot needs: none at the FIFO head and none taken at the
       port. The three-edge bound holds from that condition, so a pop slot
       that finds no tuple is always frozen, and nothing is lost in the cycles
       before it, because the FIFO and the handshake run through a freeze. The
       specification (Global enable and stalls) states this reading. The
       earlier condition froze the block for a cycle on every β, γ or dropped
       beat inside a product.
     - ``tests/stall/run.sh`` on the RTL and the routed netlist (the probe
       rebuilds the condition from the frame and FIFO flops and the ingress
       pins), the assertions ``freeze_by_third_edge`` and ``tuple_at_slot``,
       ``tests/throughput/run.sh``.
     - passes on the RTL and on run closure-6's netlist; the reading of
       the requirement is the project's and is listed as open to the
       customer
   * - R54
     - The egress must drop ``egress_tvalid`` at the first edge that samples
       ``rst_n`` low, but its region takes the reset two edges later, and
       ``rst_n`` enters 661 µm away on the west edge. A reset copy registered
       at the west edge reaches the egress one edge too late.
     - medium
     - The output FIFO is cleared straight from the ``rst_n`` pin, a path
       that crosses the strip in one cycle after the pin's 285 ps input
       delay, and from the region's copies after that. The path is timed at
       every corner with the port paths.
     - sign-off's timing of closure-6, ``tests/port_reset/run.sh``.
     - passes
