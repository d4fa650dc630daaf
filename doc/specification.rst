Permutation grand-product unit
==============================

The permutation grand-product unit (PGU) takes a stream of tuples (w, id, σ)
and returns, for every tuple, the running product of n/d over the product so
far, where n = w + β·id + γ and d = w + β·σ + γ. Sixteen of these units sit on
the prover chip, each in a 6:1 strip between the NTT array to the north and
the hash array to the south. Tuples come in from trace memory on the west edge
and results leave on the east edge for the commitment pipeline.

The unit is built in ASAP7 for 1.502 GHz (666 ps) at the slow corner (SS,
0.63 V, 100 C), a speed grade above the 1.41 GHz (709 ps) that the
requirements set as the longest period. It has about 90,000 placed standard
cells and sixteen
fakeram7_64x256 SRAMs at the default of four lanes, and it takes one tuple
every 10 cycles sustained. You set the number of lanes with the parameter
``LANES`` (2 to 5, default 4), and the throughput scales with it.

The ports, beat formats and handshake rules are given in the interface
specification.


Function
--------

Field and extension
~~~~~~~~~~~~~~~~~~~

Base-field values are taken modulo p = 2^31 − 2^27 + 1 = 2013265921
(0x78000001). β, γ, n, d and every result are elements of the extension
F_p[x]/(x^4 − 11), written c0 + c1·x + c2·x^2 + c3·x^3. Because 11 is not a
square modulo p, x^4 − 11 is irreducible and the extension is a field. A
product folds the terms of degree 4 to 6 back with a factor of 11:

    c_k = Σ_{i+j=k} a_i·b_j + 11·Σ_{i+j=k+4} a_i·b_j,  k = 0 to 3

A product of two elements takes 16 base multiplications. The tuple words w,
id and σ are base-field values, so β·id and β·σ take four each.

Results
~~~~~~~

A product is the group of tuples from the first tuple after reset, or after
the tuple that carried TLAST, up to and including the next tuple that carries
TLAST. For tuple k of a product (k from 0), the unit sends the exclusive
running product, and after the last tuple it sends the product total:

=====================  ===============================================
Beat                   Value
=====================  ===============================================
result of tuple 0      1
result of tuple k      Π n_t/d_t over t = 0 to k − 1
total (after tuple m)  Π n_t/d_t over t = 0 to m
=====================  ===============================================

The results are exact. The model and the hardware compute the same elements,
and the testbench compares them bit for bit.

Zero denominators
~~~~~~~~~~~~~~~~~

1/0 is taken as 0, so a tuple whose d is zero contributes the factor 0. Every
result up to and including that tuple's own result is exact, and every later
result of the product and its total are zero. The next product is not
affected. A zero d is legal and is not reported.

The lanes do this by replacing a zero-d tuple's (n, d) by (0, 1) in the
forward pass, so no chunk total that reaches the batch inversion is ever zero.

Port words
~~~~~~~~~~

Every 32-bit word of a tuple or of a β or γ beat is reduced modulo p on entry.
A word of p or more is accepted, and since 2^32 < 3p at most two subtractions
are needed (0xFFFFFFFF becomes 0x0FFFFFFD). Every word that the unit sends is
canonical, below p, so bit 31 of each egress word is always 0.

β and γ
~~~~~~~

A β or γ beat writes the next-product register. A product uses the values that
the next-product registers hold when its first tuple is taken, which is the
last value of each written before that tuple in stream order. A write between
two tuples of a product takes effect at the next product. A beat taken from
the input FIFO head in one cycle is in its register at the edge that ends
that cycle, so a tuple right behind it already sees it. The next-product
registers and the active registers, which the ingress loads from them when a
product opens, are 0 after reset.

Reference model
~~~~~~~~~~~~~~~

``model/pgu_model.py`` is the bit-exact reference model (Python 3.11, standard
library only). It contains the field and extension arithmetic (multiply,
inverse and power) and the unit's behaviour at the ports. It takes the ingress
beats in order and returns the egress beats in order.

The model works on the order of beats only. It does not model cycle timing,
chunks, neutral positions, null chunks or stalls, because none of them changes
what is seen at the ports. The testbench checks timing against this document.

To get the expected egress beats for an ingress beat file, run:

.. code-block:: sh

   python3 model/pgu_model.py tests/cases/hand_telescope.in expected.out

A beat file holds one beat per line as ``TUSER TLAST TDATA``, with TUSER and
TLAST in decimal and TDATA as exactly 32 hex digits (bit 127 first). ``#``
starts a comment. ``tests/cases/`` contains hand-worked cases (``hand_*``,
arithmetic in their comments) and generated cases (``gen_*``, written by
``model/make_cases.py``). Every case file writes β and γ before its first tuple
and ends with a closed product, so the files can be replayed back to back
without a reset between them. To check the model against the case files and
against field identities, run ``python3 tests/model/test_model.py``. After a
change to the generator, run ``python3 model/make_cases.py`` to rewrite the
generated cases.


Units
-----

The unit is one clocked pipeline under a single global enable, run on a fixed
schedule. Only the two ports wait on data.

=====================  ===================  =========================================================
Unit                   Module               Contents
=====================  ===================  =========================================================
Ingress                ``pgu_ingress``      AXI4-Stream slave, input FIFO, next and active β and γ,
                                            product tracking, pop slots, tuple bus, its own
                                            enable and reset copies
Lane (``LANES``)       ``pgu_lane``         four chunk slots, two modular multipliers, forward and
                                            backward sequencers
Scan unit              ``pgu_carry``        batch inversion of chunk totals, carry chain, starting
                                            factors, product total queue
Egress                 ``pgu_egress``       result capture, output FIFO, total beat, first-result
                                            flag, AXI4-Stream master, its own enable and reset
                                            copies
Enable and reset       ``pgu_control``      enable registers of the lanes and the centre, reset
                                            pipeline
Multiplier             ``pgu_modmul``       31-bit modular multiplier, one product per cycle
SRAM wrapper           ``pgu_sram``         fakeram7_64x256 with its own clock gate
Clock gate wrapper     ``pgu_clock_gate``   ICG cell with the test enable
=====================  ===================  =========================================================

The multiplier returns a·b (or 11·a·b when its scale input is set) modulo p,
canonical. Its operands are sampled at one edge and the product is valid
after the seventh edge counting that one (``MUL_LATENCY`` = 7). It reduces by
folding with 2^31 ≡ 2^27 − 1 (mod p).

The egress marks the first result of each product on ``egress_tuser`` with
one register, ``product_start``. Release 1.3 added it by a metal-only change
(see `Metal-only changes`_), and from release 1.4 it is part of the sources.
The register is clocked by ``clk``
directly, like the output FIFO, and not through the egress clock gate,
because it must follow the beats that leave the FIFO during an ingress
freeze.

=================  ===========  ==================================================
Register           Reset value  Update
=================  ===========  ==================================================
``product_start``  1            at each transfer at the egress (``egress_tvalid``
                                and ``egress_tready`` high), loads the total bit
                                of the beat that leaves (FIFO head bit 124)
=================  ===========  ==================================================

A total leaving sets the flag and a result leaving clears it, and
``egress_tuser`` is the FIFO head's valid AND ``product_start``. The assertion
``start_before_total`` holds the flag at 0 whenever a total is at the FIFO
head, because a product has at least one result and the FIFO keeps stream
order. The rule seen at the port is given in the interface specification.


Schedule
--------

Frames and ticks
~~~~~~~~~~~~~~~~

Every lane works in frames of 40 cycles and does one forward step and one
backward step in each frame. A frame holds ``LANES`` ticks, and tick k of a
frame starts at frame cycle floor(40·k/LANES). One tuple enters and at most one
result leaves per tick.

========  ====================  ================
LANES     Tick lengths          Cycles per tuple
========  ====================  ================
2         20, 20                20
3         13, 13, 14            13.3
4         10, 10, 10, 10        10
5         8, 8, 8, 8, 8         8
========  ====================  ================

The frame stays at 40 cycles for every value of ``LANES``, so a lane always
does one step of each pass per 40 cycles, and the throughput is 40/LANES
cycles per tuple.

Ticks are counted from reset as T = 0, 1, 2 and so on, and they advance only
in cycles in which the block runs. Tick T is position j = T mod 64 of chunk
c = T div 64, and chunk c belongs to lane c mod ``LANES``, whatever product it
carries. Every unit keeps its own copy of the frame and tick counters. The
copies reset together and advance under the same enable.

Chunks and neutral positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress has one pop slot per tick, at the first cycle of the tick, and
sends one strobe on the tuple bus for every tick. A product always starts at
position 0 of a chunk.

==========  =======================================================================
Chunk       When
==========  =======================================================================
data        at position 0 no product is open and a tuple is at the FIFO head, or
            a product is open. The chunk is the first of a product in the first case.
null        at position 0 no product is open and no tuple is at the FIFO head.
            All 64 positions are neutral.
==========  =======================================================================

While a product is open, every pop slot takes a tuple, and the block freezes
until one is there (see `Global enable and stalls`_). A tuple with TLAST
closes the product, and the rest of that chunk is neutral. A neutral position
has n = d = 1 and gives no egress beat. A product whose length is a multiple
of 64 uses no neutral positions.

The schedule runs whether or not data arrives. Null chunks let every scan
round close on time, so the last product of a stream drains without further
input.

Tuple bus
~~~~~~~~~

The tuple bus carries every tick's position to the lanes, and every chunk's β
and γ on the same wires. It has three 31-bit word fields and these control
fields:

==============  ====  ===========================================================
Field           Bits  Meaning
==============  ====  ===========================================================
valid           1     the words are a tick's position (the strobe)
lane            3     the lane of the chunk
position        6     the position in the chunk
real            1     the position holds a tuple, not a neutral position
first           1     the chunk is the first of a product
last            1     the tuple carries TLAST
group           2     the words are β and γ word group 1, 2 or 3, or none (0)
==============  ====  ===========================================================

In the run cycle after each pop slot, the ingress register shows the strobe
with the tuple's w, id and σ, which no lane reads at a neutral position. After the
strobe of position 0 of every chunk, data or null, the ingress sends that
chunk's β and γ in the next three run cycles as three word groups:

=====  ============  ============  ============
Group  First word    Second word   Third word
=====  ============  ============  ============
1      β c0          β c1          β c2
2      β c3          γ c0          γ c1
3      γ c2          γ c3          0
=====  ============  ============  ============

The lane and position fields keep the strobe's values through the three
groups, so the lane that owns the chunk takes them. The values sent are the
active β and γ. The ingress loads them from the next-product registers at the
pop slot that opens a product, so the first chunk of a product carries its
own values and every later chunk of it carries the same. A null chunk carries
the last product's values, which no lane uses. The groups end four or more run
cycles before the next strobe, because a tick is at least 8 cycles at every
value of ``LANES``.

A lane assembles the three groups into its next-chunk β and γ and copies them
into the multipliers' operand registers at the chunk's first forward step, two
frames after the strobe of position 0. The lane's next chunk comes 64 frames
later, so the copy is never overwritten before it is used. The bus registers
and the lanes' capture registers run under the global enable, so a freeze holds
a group on the bus and in the lane, and no group is lost or taken twice.

Forward pass
~~~~~~~~~~~~

Chunk c starts in frame floor(64·c/``LANES``), counted from reset, and the lane
runs forward step i in frame floor(64·c/``LANES``) + 2 + i. The fill, at one
position per tick, is always ahead of it. For a real tuple
the lane forms n_i and d_i (four multiplications each), replaces (n_i, d_i) by
(0, 1) if d_i is zero, and then forms

    P_i = P_(i−1)·n_i,  Q_i = Q_(i−1)·d_i

(16 multiplications each), with P_(−1) = Q_(−1) = 1. It writes (P_i, d_i) over
the raw tuple in slot word i. A neutral position takes n = d = 1. In frame
cycles 12 to 19 of the frame after step 63, the lane sends the chunk totals
N = P_63 and D = Q_63 to the scan unit as eight 31-bit words (N c0 to c3, then
D c0 to c3), with the chunk's first and last flags. A null chunk sends
N = D = 1 with the first flag set.

Each lane has one chunk in its forward pass at a time, since a lane receives a
new chunk every 64 frames and a forward pass takes 64 frames.

Scan unit
~~~~~~~~~

The scan unit works in rounds. Round r holds chunks r·LANES to
r·LANES + LANES − 1, one per lane, null chunks included. When the round's last
total has arrived, it inverts the round's D totals with one field inversion
(Montgomery's batch inversion):

#. Form the prefix products a_0 = D_0, a_k = a_(k−1)·D_k (``LANES`` − 1
   products).
#. Invert a_(LANES−1) once.
#. Walk back, D_k^(−1) = a_(k−1)·inv and inv = inv·D_k, down to k = 1, and
   take D_0^(−1) = inv (2·(``LANES`` − 1) products).

Along the chunks in order it keeps the carry, which is 1 for the first chunk
of a product and carry_(c−1)·N_(c−1)·D_(c−1)^(−1) otherwise. For chunk c it
forms the starting factor S_c = carry_c·D_c^(−1) and the next carry as S_c·N_c.
It sends S_c (c0 to c3) and then carry_c (c0 to c3) to the chunk's lane as
eight words on eight consecutive run cycles. When chunk c is the last of its
product, the next carry is the product total, and the scan unit puts it on the
total queue (16 entries) for the egress.

A round costs 5·``LANES`` − 3 extension products (17 at four lanes) and one
inversion, which goes through the norm to the base field and takes a^(p−2)
there. The scan unit has one multiplier of the lanes' design. It sends the
factors of a round only after the round's last chunk total word, and it must send
all of them within 1,600 run cycles of that word (``FACTOR_DEADLINE``), which it
asserts. A new round arrives every 2,560 cycles.

========  =============================================
LANES     Last chunk total word to last factor word (cycles)
========  =============================================
2         755
3         910
4         1,065
5         1,220
========  =============================================

Backward pass
~~~~~~~~~~~~~

From R_63 = S_c, for i = 63 down to 0, the lane reads word i and computes

    R_(i−1) = R_i·d_i,  z_(i+1) = P_i·R_i  (for i < 63)

(16 multiplications each) and writes z_(i+1) into word i+1, which step i+1 has
already read. After step 0 has read word 0, it writes z_0 = carry_c there.
Then z_j is the exclusive running product at position j, counted from the
start of the product. No step ever addresses a word 64, which the 6-bit
address would wrap onto word 0.

The backward pass takes one step per frame, 64 frames in all, and each lane
has at most one chunk in it at a time.

Drain
~~~~~

A lane drains chunk c position j at global tick 64·c + ``DRAIN_OFFSET_TICKS`` + j,
the same offset for every chunk, so results reach the egress in global
order at one per tick. The lane marks each result as real or neutral, and
marks the last real result of a product's last chunk. The egress pushes the
real results into its FIFO and pushes the product total from the scan unit's
queue in the run cycle after the marked result.

Both buses run east with one register per lane region. Counting run cycles, the
ingress register shows a tick's tuple one cycle after its pop slot, and lane k
(0 at the west) sees it 2 + k cycles after the slot. A result that lane k
sends reaches the egress capture register ``LANES`` − k + 1 cycles later. The
chunk totals and the starting factors each pass one register at the centre.
The head of the product total queue and its pop strobe each pass one register
at the centre and one at the egress, so a total must be queued at least two
run cycles before the egress pushes its product's last result. The tightest
case is a product that ends in the first chunk of a round whose factors take
the full ``FACTOR_DEADLINE``, which still queues its total about 3,860, 3,410,
3,230 and 3,100 run cycles early at 2, 3, 4 and 5 lanes. An assertion in the
egress holds the rule.

The total queue has 16 entries. From a round's inverse to the drain of its
last chunk's results takes at most 190 frames at the longest offset, and
rounds come every 64 frames, so the totals of at most three rounds wait at
once. That is at most 3·``LANES`` entries, 15 at five lanes, and the scan
unit asserts that the queue never overflows.

The offset must leave room for the longest wait, which is the first chunk of
a round. Counted in frames from the start of its fill, that chunk needs 64 for
its own forward pass, 64·(LANES − 1)/LANES until the round's last forward pass
has ended, 40 (1,600 cycles) for the scan unit and 64 for its backward pass,
which is 168 + 64·(LANES − 1)/LANES frames. A slot is refilled 4·LANES chunks
later, 256 frames after its fill started, so the drain must end by then.

The shortest offsets leave 24 frames (960 cycles) at every value of ``LANES``
for the lane's own pipeline offsets. The lane takes

    ``DRAIN_OFFSET_TICKS`` = ``LANES``·(floor(64·(``LANES`` − 1)/``LANES``) + 2 + 64 + 42 + 64)

which allows 2 frames from a chunk's start to its first forward step and 42
frames (40 for the scan unit and 2 for the total and factor transfers) between
the round's last forward step and the first backward step. Every lane of a
round starts its backward pass in the same frame, and lane 0 drains as soon as
its pass ends.

========  ==========================  ==========================  ==================
LANES     Shortest drain offset       Longest drain offset        Chosen offset
          (ticks)                     (256·LANES − 64 ticks)      (ticks)
========  ==========================  ==========================  ==================
2         400                         448                         408
3         632                         704                         642
4         864                         960                         880
5         1,096                       1,216                       1,115
========  ==========================  ==========================  ==================

Slot life
~~~~~~~~~

A slot holds one chunk from its fill to its drain: fill and forward pass, wait
for the starting factor, backward pass, drain. With the shortest offset that is
232 frames (9,280 cycles) at every value of ``LANES``, and with the chosen
offset about 236 frames (9,440 cycles), against a new chunk in the lane every
64 frames. A lane therefore needs 3.7 slots and has four. Chunk c uses slot
(c div ``LANES``) mod 4 of its lane, and the lane refuses to build if a slot
would be refilled before its drain ends.

The schedule at each accepted lane count is summarized below. The scan unit
has 1,600 of the 2,560 cycles between rounds at every lane count.

========  ================  ===================  =====================  ==============
LANES     Cycles per tuple  Chunk fill (cycles)  Scan products a round  Slot life
                                                                        (of 256 frames)
========  ================  ===================  =====================  ==============
2         20                1,280                7                      236 frames
3         13.3              853                  12                     235 frames
4         10                640                  17                     236 frames
5         8                 512                  22                     236 frames
========  ================  ===================  =====================  ==============

Multiplier load
~~~~~~~~~~~~~~~

Each frame a lane does one forward step (40 products) and one backward step
(32 products), 72 base products against the 80 issue slots of its two
multipliers. Multiplier A forms n, P and z and multiplier B forms d, Q and R,
36 products each, so neither chain waits for the other. Both multipliers
issue in the same frame cycles:

=============  ==============================  ==============================
Frame cycles   Multiplier A                    Multiplier B
=============  ==============================  ==============================
4 to 7         β_k·id (for n)                  β_k·σ (for d)
8 to 23        z_(i+1) = P_i·R_i               R_(i−1) = R_i·d_i
24 to 39       P_i = P_(i−1)·n_i               Q_i = Q_(i−1)·d_i
=============  ==============================  ==============================

The lane delays every product to a fixed 8 cycles, so the frame holds for any
multiplier latency from 4 to 8. Four issues make one coefficient, and a
16-product step lands about 10 cycles after its last issue, which is before
the same step's next issue one frame later.

Memories
--------

Each lane has four fakeram7_64x256 SRAMs (64 words of 256 bits, single port),
one per chunk slot. Word i of a slot holds position i of the chunk:

================  ===============  ================================
Phase             Bits [251:128]   Bits [123:0]
================  ===============  ================================
fill              0                w [30:0], id [62:32], σ [94:64]
forward pass      d_i              P_i
backward pass     d_i (stale)      z_i
================  ===============  ================================

An element is stored as four 31-bit coefficients, with c_k in bits
[31k+30:31k] of its field. The other bits are written as 0. The SRAM's
read data holds until the next read, so a freeze between a read and its
capture loses nothing. The schedule gives every access a fixed cycle within
its tick or frame. A lane makes at most one access per cycle over its four
SRAMs, which share the address and write data.

==================  ======================  ======================================
Access              Cycle                   Word
==================  ======================  ======================================
fill write          first cycle of a tick   the tuple taken in the previous tick
drain read          second cycle of a tick  position j of the draining chunk
forward read        frame cycle 2           word i of step i
backward read       frame cycle 3           word i of step i
forward write       frame cycle 12          (P_i, d_i) of the previous frame's step
backward write      frame cycle 35          z_(i+1) into word i+1 (i below 63)
first word write    frame cycle 36          z_0 = carry_c into word 0 (step 0)
==================  ======================  ======================================

The SRAM is clocked at the end of the cycle given, and its read data is
captured one cycle later. Ticks start at frame cycles 0, 8, 10, 13, 16, 20,
24, 26, 30 and 32 for the accepted lane counts, so the tick accesses never
fall on cycles 2, 3, 12, 35 or 36.
The PDK ships no simulation model for this macro, so the project keeps its
own, which asserts that no address is above 63 and that read data holds until
the next read.

Each SRAM has its own clock gate behind ``pgu_sram``, opened only for an
access under the global enable. By its Liberty view the SRAM clock pin takes
1.345 pJ on each rising and each falling edge, so an ungated SRAM clock would
cost 3.8 mW per macro.

SRAM corners
~~~~~~~~~~~~

The SRAM's Liberty view is typical only (0.7 V, 25 C), with 218 ps from clock
to output and 50 ps setup and hold. You time it at SS and FF by scaling its
arcs with the spread that the kit's own cells show between TT and that
corner. Delays are scaled late at SS and early at FF, and the setup and hold
checks are scaled on their pessimistic side. Every figure that rests on the
SRAM view remains an estimate.

The spread is read from cells of the kind that a memory's periphery is built
from, in RVT, LVT and SLVT, because the Vt of the macro's own periphery is not
known.

==============================  ==========================================
Cells                           Stand for
==============================  ==========================================
INVx1, INVx2, INVx4, INVx8      word line and column drivers
BUFx2, BUFx4, BUFx8             address and data input buffers
NAND2x1, NAND2x2, NOR2x1,       address decoders
NOR2x2
AO22x1                          column select
DFFHQNx1, SDFHx1                input and output registers (clock to QN,
                                and setup and hold of D)
==============================  ==========================================

Every delay arc is compared with TT at each point of its ``cell_rise`` and
``cell_fall`` tables, and each table must have the same slew and load index at
both corners. A point counts where the TT delay is at least half the input
slew. Below that the delay is mostly the input ramp reaching a threshold that
moves with the supply, and single-stage cells give ratios from −16 to 20
there. The checks are compared on the setup and hold tables of D, at points
where the TT value is at least 10 ps. Smaller and negative values carry
little of the check, and their ratios swing both ways.

=========  =============================================  =======  =======  =====
Spread     Worst point                                    TT ps    Corner   Ratio
=========  =============================================  =======  =======  =====
SS delay   NOR2x1 RVT, B to Y rising, 5 ps slew, 46 fF    184.7    300.3    1.626
FF delay   NOR2x1 RVT, A to Y rising, 5 ps slew, 46 fF    185.9    122.8    0.661
SS setup   SDFHx1 RVT, D falling, 10 ps data slew,        10.3     20.7     2.016
           20 ps clock slew
SS hold    SDFHx1 RVT, D falling, 320 ps data slew,       14.6     32.9     2.248
           320 ps clock slew
FF setup   DFFHQNx1 SLVT, D falling, 20 ps data slew,     11.3     17.2     1.520
           320 ps clock slew
FF hold    SDFHx1 SLVT, D falling, 320 ps data slew,      10.6     14.8     1.400
           5 ps clock slew
=========  =============================================  =======  =======  =====

The worst ratio of each cell lies between 1.58 and 1.63 at SS and between 0.66
and 0.69 at FF. The SRAM's own derate replaces the global 5% derate, so the delay
spread is multiplied by 1.05 at SS and by 0.95 at FF. Each factor is rounded
away from optimism to two decimals and is never less pessimistic than 10%.
Both SDCs hold the result in ``sram_scales``:

=====  ===========  ==========  ===========  ==========
Row    Early delay  Late delay  Setup check  Hold check
=====  ===========  ==========  ===========  ==========
SS     0.90         1.71        2.02         2.25
TT     0.90         1.10        1.10         1.10
FF     0.62         1.10        1.53         1.40
all    0.62         1.71        2.02         1.40
=====  ===========  ==========  ===========  ==========

At SS the SRAM thus reads out in 373 ps and needs 101 ps of setup and
112.5 ps of hold. At FF its output can change after 135 ps, and it needs 70 ps
of hold and 76.5 ps of setup. The row is chosen from ``SIGNOFF_CORNER``, which
sign-off sets for each corner, and each hand-off SDC holds the row of its own
corner. A session without it, such as the layout flow or the path-group report
with SS and FF loaded together, takes the ``all`` row. That row holds the late
side of SS and the early side of FF, where setup and hold bind, so those
sessions time setup at SS and hold at FF exactly as sign-off does. Hold at SS
and setup at FF are judged only by sign-off and by ``make sram_paths``, each
at its own corner. ``make check_sram_scale`` derives the factors again from
the kit and fails if either SDC differs from them.


Global enable and stalls
------------------------

If either port cannot advance, the whole block holds. The stall conditions
are:

==============  =================================================================
Condition       Definition
==============  =================================================================
ingress stall   a product is open, the frame is at a pop slot or one of the two
                cycles before it, no tuple is at the input FIFO head, and no tuple
                (TUSER 0) is being transferred at the ingress
egress stall    ``egress_tvalid`` is high and ``egress_tready`` is low
==============  =================================================================

A β, γ or dropped beat at the ingress does not lift the ingress stall. With no
product open there is no ingress stall, and the schedule runs on with null
chunks.

The freeze lands on the third edge after the condition (below), so the cycle
two before a pop slot is the latest in which the condition can be raised and
still hold the slot. A tuple that is at the FIFO head in that cycle, or is
taken at the port in it, is at the head by the slot. Only a pop slot takes a
tuple out of the FIFO, and every β, γ or dropped beat leaves the head in the
cycle in which it reaches it. Because ``ingress_tready`` is low while the FIFO
holds two beats, a tuple taken at the port has at most one beat ahead of it.
A slot that finds no tuple is therefore always frozen, and the three-edge rule
below holds for both conditions. At the pins, the ingress stall is the absence
of the tuple that the next pop slot needs, so a source that stops in the
middle of a product freezes the block at the next pop slot, at most one tick
later, while the FIFO and the handshake keep running.

A stall condition in cycle t takes effect as follows:

=======  ====================================================================
Edge     Effect
=======  ====================================================================
1        the condition is sampled into the stall flag at its own port
2        the enable registers take the inverse of the OR of both flags. The
         lane and centre copies sit near the middle of the strip, and each
         port's copy sits at its own port
3 on     while either flag is set, no pipeline register, clock gate or SRAM
         changes state
=======  ====================================================================

The release takes the same two edges. Each enable copy drives only its own
region's clock-gate enables and SRAM enables. For the lane and centre copies
one cycle carries a flag across half the strip and the next carries the enable
across half again. A port's copy takes the other port's flag across the whole
strip (about 600 µm) in one cycle and drives only its own region.

These keep running during a freeze:

* the input and output FIFOs, the egress's first-result flag and the port
  handshakes,
* the stall flags, the enable registers and the reset pipeline,
* the logic that takes β, γ and dropped beats from the input FIFO head, and
  the next-product β and γ registers.

Parameter and dropped beats are taken from the FIFO head in stream order, at
most one per cycle, whether or not the block is frozen. A tuple leaves the
head only at a pop slot, which is frozen with the schedule. A β or γ beat that
arrives during a freeze is therefore never lost and never holds up the tuple
behind it.

The first-result flag changes only when a beat is transferred at the egress,
so it holds through an egress stall. During an ingress freeze the output FIFO
keeps draining, and the flag follows the beats that leave.

FIFO depths
~~~~~~~~~~~

=======  ======  ==============================================================
FIFO     Depth   Reason
=======  ======  ==============================================================
input    2       ``ingress_tready`` is registered from the occupancy after each
                 edge, and a beat can leave at the earliest in the cycle after
                 it arrived. At one beat per cycle in and out, one entry is
                 always held, so the second keeps ``ingress_tready`` high
                 without a bubble. The FIFO keeps running in a freeze, so the
                 freeze adds nothing.
output   3       an egress stall is raised with the head held, and edges 1 and
                 2 can still push. Results come at most one per tick (8 cycles
                 or more), so the densest pushes are a result and its product
                 total on two consecutive edges. After a release, pushes resume
                 only after two cycles without a stall, in which the FIFO has
                 sent two beats.
=======  ======  ==============================================================

The FIFOs assert that they never overflow or underflow, and the ingress
asserts that a pop slot of an open product always finds a tuple.


Reset
-----

The unit has a single clock and a single reset domain. ``rst_n`` is
synchronous and active low. It is registered at the west edge, carried to the
middle of the strip on the second edge, and given to every region from one
register copy each on the third edge, so every region enters and leaves reset
on the same edge.

While a region is in reset, every clock gate in it is open, because a gated
register would otherwise miss a synchronous reset. A reset does the following:

* The input and output FIFOs are emptied. ``ingress_tready`` and
  ``egress_tvalid`` are low from edge 1 of the reset (below) until the regions
  leave it.
* The next and active β and γ are set to 0, and no product is open.
* The frame and tick counters, the chunk count and the lane sequencers return
  to tick 0 of chunk 0.
* The control fields of the tuple and result buses are cleared, the tuple
  bus's valid and group among them, so no lane takes a tuple or a word group
  from before the reset.
* The scan unit's round, carry and total queue are cleared.
* The stall flags are cleared and the enable registers are set.
* The egress's first-result flag is set, so the next result to leave is
  marked as the first of a product, even when the reset cut a product.

The SRAMs, the multiplier pipelines and the data registers are not reset.
Every SRAM word is written before it is read in a chunk's life, and no data
register is used before a reset control register marks it valid.

``rst_n`` must be held low for at least 8 rising edges of ``clk``. Every
region then stays in reset for as many edges as ``rst_n`` was sampled low, and
since its clock gates open for the first of them, every register with a reset
is cleared on the first. The other edges flush the seven-stage multiplier
pipelines and the bus registers between regions, which have no reset, while
the control state is held, so that a reset from any start state leaves no
stale value in flight. Every control register of a lane (schedule counters,
slot pointers, chunk bookkeeping, SRAM access strobes and bus outputs) has its
own reset.

Counting the edge that first samples ``rst_n`` low as edge 1,
``ingress_tready`` falls and the output FIFO is emptied at edge 1, ahead of
the regions, so neither port takes or offers a beat while the logic behind it
is in reset. ``ingress_tready`` is registered from ``rst_n`` as sampled at each
edge, and from the middle stage (``reset_ahead``) and the FIFO. The output
FIFO is cleared from the ``rst_n`` pin itself, then from ``reset_ahead`` and
the region's reset copy. Counting the edge that first samples ``rst_n`` high
as edge 1, the regions leave reset and ``ingress_tready`` rises at edge 3, so
the first beat can be taken at edge 4.

The cycle after edge 3 is frame cycle 0 of tick 0, so tick 0's pop slot is at
edge 4. A beat taken at edge 4 reaches the FIFO head after that slot, and
chunk 0 is always null. The first product's first tuple is therefore taken
from the FIFO at the pop slot of tick 64 at the earliest, which is edge
4 + floor(2560/``LANES``):

========  ==========================================
LANES     First tuple from the FIFO, earliest (edge)
========  ==========================================
2         1,284
3         857
4         644
5         516
========  ==========================================

The reset behaviour at the ports is given in the interface specification.


Clocks and modes
----------------

``clk`` is the only clock, named ``core_clk`` in the constraints.

=======  ========  ===========  =====================================================
Mode     Period    ``scan_en``  Use
=======  ========  ===========  =====================================================
func     666 ps    0            normal operation, and scan capture
shift    10 ns     1            scan shift
=======  ========  ===========  =====================================================

Every register is a scan flop (SDFH, which has QN only, so the chains invert).
Eight chains run from ``scan_in`` on the west edge to ``scan_out`` on the east.
They are stitched after the first global placement and balanced to within one
flop. Each chain takes a band of the strip, south to north, and links the flops
of one clock gate in a run of their own, runs ordered west to east by their
mean position. A link between two gates' subtrees sees the skew and derates
of two unshared branches in shift mode, where every gate is open, and needs
hold buffers. Ordering by gate took the scan links' hold buffers from 6,530
to 689 at 666 ps (runs speed-2 and speed-3). In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread.
A register that a metal-only change adds on a spare flop is stitched to the end
of the nearest of the shortest chains, in front of its ``scan_en`` gate, so the
balance holds. The chain lengths are given in the integration guide (Scan).

Clock gates are ICG cells behind ``pgu_clock_gate``, with the test enable on
``scan_en``. Each region gates its pipeline registers with its enable copy
(OR its reset), each SRAM has its own gate, and each lane has nine more for
groups of registers that load in few cycles (see `Power`_). Every register is
behind one gate at most.


Floorplan
---------

Core size
~~~~~~~~~

The core is sized at RTL freeze from 62% utilization, counted as standard-cell
and macro area over the core area.

At RTL freeze the netlist with scan flops holds 17,829 µm² of standard cells
(taps included) beside the 24,898 µm² of SRAM, 42,727 µm² in all. At 62% that
asks for 68,915 µm² of core. The outline is the die, so the die is made 6:1
and the core is what the margins leave inside it. With margins of 1.08 µm east
and west and 2.16 µm north and south, a die of height H has a core of
(6H − 2.16) × (H − 4.32), which reaches 68,915 µm² at H = 109.5 µm, or 389.7
rows of 0.27 µm. The row count is rounded up to 392, because a multiple of 8
rows puts both SRAMs of a column on the M4 track grid. That makes the die
110.16 µm high and 660.96 µm wide, and the core 12,200 sites of 0.054 µm by
392 rows:

===========  ========================  ===========
Outline      Size (µm)                 Area (µm²)
===========  ========================  ===========
die          660.96 × 110.16 (6:1)     72,811
core         658.80 × 105.84           69,727
===========  ========================  ===========

The frozen netlist then fills 61.3% of the core. The gap between the two SRAMs
of a column is 105.84 − 2 × 46.8 = 12.24 µm.

Size by unit
~~~~~~~~~~~~

The requirements estimated about 90,000 placed cells, and the plan counted
about 14,000 scan flops in them. The synthesized netlist of run closure-1 (β
and γ in word groups, before the scan swap) measures as follows, with cell
area from the cells' LEF sizes and each lane's four SRAMs left out:

==========  =======  =========  =================
Unit        Cells    Registers  Cell area (µm²)
==========  =======  =========  =================
ingress     3,364    897        486.4
lane 0      21,136   3,813      2,930.0
lane 1      21,754   3,813      2,988.0
lane 2      22,115   3,813      3,023.0
lane 3      20,161   3,813      2,905.4
scan unit   16,196   6,183      2,997.5
egress      2,078    635        327.3
control     17       12         3.9
other       9        0          0.6
total       106,830  22,979     15,662.1
==========  =======  =========  =================

The ``other`` row holds the tie cells and the scan_out drivers. A lane holds 16
element registers of 124 bits (P, Q, R, z, n, d, β, γ and their next-chunk,
stored and write copies, 1,984 flops) and two multipliers of 524 flops each.
The scan unit holds its element file of 5·``LANES`` + 5 elements (3,100 flops)
and the product total queue of 16 entries (1,984 flops). These registers are
what the schedule needs at four lanes, and four lanes are what sixteen SRAMs
and 10 cycles per tuple need, so the block is larger than the estimate and
was neither cut nor padded to meet it. Run closure-1 places the figures given
in its run record.

Regions
~~~~~~~

=================  ============  ======================================================
Region             Width (µm)    Contents
=================  ============  ======================================================
ingress            19.1          port registers, input FIFO, β and γ, enable and reset copies
lane 0             139.2         SRAM column (MY), logic column, SRAM column (R0)
lane 1             139.2         same as lane 0
centre             64            scan unit, enable registers, reset fan-out
lane 2             139.2         same as lane 0
lane 3             139.2         same as lane 0
egress             19.1          output FIFO, port registers, enable and reset copies
=================  ============  ======================================================

The widths are those of the 658.8 µm core. A lane is two SRAM
columns of 33.25 µm and a logic column of about 72.7 µm between them. The
centre is 64 µm wide, so that the scan unit (about 3,900 µm² of cells after
the scan swap and repair) fits at the placement density of 62%. Each SRAM
column holds two SRAMs flush with the north and south core edges. Two SRAMs
take 2 × 46.8 = 93.6 µm of the 105.84 µm height, which leaves a gap of 12.24 µm
between them. The gap is a routing channel with a placement blockage, because
rows beside a macro get no taps there.

The SRAMs stay unturned. Turned by 90 degrees, their M4 pins would lie side by
side on a horizontal layer at 0.048 µm pitch, with no legal via landing. The
west column of a lane is mirrored (MY) and the east column is not (R0), so all
four SRAMs of a lane face their pins into the lane's logic column.

Global placement first holds every cell to its unit's region: the ingress and
egress regions, each lane's logic column between the halos of its SRAM
columns, and the centre. A cell whose name gives no unit goes with the
registers that it feeds, or else with those that drive it. The regions are
then removed, and placement refines for timing, so that repair and the clock
tree can put buffers anywhere. Without the regions the placer moved whole
lanes and the scan unit's total queue up to a column east of their own (runs
serial-1 and queue-2 in the run records).

Spare cells
~~~~~~~~~~~

Spare cells are placed in the base layers with the floorplan, so that a later
fix can be made in the metal layers alone. They stand in groups of 14 logic
cells and two tie cells. The logic cells follow the design's own cell mix:
the inverter, NAND2, NOR2, AND2, AOI21, OAI21, AO32 and XOR2 that the netlist
uses most, a buffer, the scan flop of the registers (SDFHx1) and the clock
gate of the clock-gate wrapper. AO32x1 alone has about 10,000 instances. The
logic cells are RVT, and the clock gate and the ties are the LVT cells that
the design already uses.

=============  ================
Cell           Copies per group
=============  ================
INVx1          2
BUFx2          2
NAND2x1        2
NOR2x1         1
AND2x2         1
AOI21x1        1
OAI21x1        1
AO32x1         1
XOR2x2         1
SDFHx1         1
ICGx1          1
TIELOx1        2
=============  ================

The groups stand on a grid in every unit's region, so that each unit has
spares of its own close to its logic. The 392 core rows are split into five
bands of 78 rows, and a group takes the two rows at the middle of its band. A
region W wide gets round(W / 20 µm) columns, at least one, with a group at the
middle of each column. A group is named
``spare_<unit>_<column>_<row>``. The enable and reset control has no region
of its own. Its 12 registers and their logic are held to the centre in the
first placement and then move towards what they drive, so on run closure-3
only ``reset_centre`` and ``run_centre`` stay in the centre, and the lane
copies of the reset and the enable stand in lane logic columns from 104.5 to
541.4 µm. The middle group of the centre (column 1, row 2) is named for the
control, beside its central registers, and the lane copies are served by the
lanes' groups, within the same distance bound as every other cell.

==================  ===========  =======  ======  =====
Unit                Width (µm)   Columns  Groups  Cells
==================  ===========  =======  ======  =====
ingress             17.2         1        5       80
each lane           68.2         3        15      240
scan unit           60.8         3        14      224
control             (centre)              1       16
egress              17.2         1        5       80
total                                     85      1,360
==================  ===========  =======  ======  =====

The widths are those of the regions between the SRAM halos. On run closure-5
the 1,360 spares are 1.1% of the 129,002 standard cells after routing.

Every input of a spare is tied low by one of its group's two tie cells, on
the nets ``<group>_low0`` and ``<group>_low1``. The clock pins of the flop
and the clock gate are on the clock, and every output is left open. A fix
then cuts a pin from its group's tie and connects it, and no net of the
design is touched except those that the fix needs.

The floorplan adds the spares to the synthesized netlist, so synthesis never
sees them. They are placed FIXED, so placement, legalization and repair leave
them where they are. The logic cells, the ties and the tie nets are
``dont_touch``, so repair neither resizes nor removes them and puts no buffer
on a tie net. The flop and the clock gate are not, because the tree builder
must move their clock pins from the clock root to a leaf of the tree, and
sign-off times every register clock pin. A free spare flop is stitched into no
chain, and its SI and SE are tied low, so the scan checks leave the free spare
flops out of their counts. A spare flop that a fix turns into a register is
stitched into a chain and counted like every other register.

``make check_floorplan`` runs ``make check_spares``, which holds the placed
layout to this plan. It computes the grid from the SRAM placement and the
settings, and it fails unless every group is present and complete, every
spare is FIXED and inside its unit's region, every input is on its group's
tie net or on the clock, every output is open and no spare flop is on a
chain. It also measures from the centre of every logic cell to the centre of
the nearest group, and fails above 20 µm. The grid puts the farthest cells at
the corners of a lane's columns, half a column (11.4 µm) across and half a
band (about 10.8 µm) north or south of a group, about 15.7 µm away. On run
closure-5 the farthest is ``rebuffer3660``, 15.78 µm from
``spare_lane3_0_4``.
``tests/floorplan/bad_spares.sh`` removes one group from a placed layout and
expects the check to fail on that group.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after a release can be made on the release's routed layout in the
metal layers alone, on the spare cells. The frozen RTL and flow stay as they
are, so that make still rebuilds the release's routed layout, and the RTL
change is kept as a patch in ``eco/``. ``make eco ECO_PATCH=eco/NAME.patch``
applies it to a copy of the sources in ``build/eco/source`` and then runs
these steps:

#. The patched RTL is synthesized as the frozen RTL was.
#. ``scripts/eco_patch.py`` compares the new netlist with the frozen one by
   random simulation over the registers and ports that both share. It finds
   the new registers and the outputs whose function changed, and writes their
   logic cones.
#. Synthesis maps the cones onto the spare masters alone, with every other
   cell barred.
#. ``scripts/eco_patch.py`` binds each mapped cell, and each new register, to
   the nearest free spare of its master in the unit.
#. ``flow/eco_spare.tcl`` cuts the used pins from their ties, wires the patch
   into the routed layout, stitches each new flop into a chain, gives it the
   name of its RTL register and reroutes only the nets that it touched.

The base is the flow's own folder unless ``ECO_BASE_DIR`` names another, and
its routed DEF must equal the base layout's byte for byte
(``eco/base_def.sha256``, which names run closure-6; ``ECO_BASE_HASH`` names
another file).
``scripts/eco_patch.py`` refuses a new register that no spare flop can stand
for, such as one on the falling edge, and a register whose next state changes
keeps its cell and has its pin moved. ``make signoff_eco`` checks the ECO
layout with the same limits (``signoff/pgu_eco.toml``), and that
configuration holds a ``[frozen]`` table that starts from the base and keeps
its base layers, pins, outline, clock tree and M8 and M9 wires. Each change
lists there the cells that it renames. ``make test_eco`` runs the steps up to
the mapping on a test patch, with no layout, and shows the stage refusing a
patch that does not apply and a falling-edge register.

``make check_eco_spares`` holds the ECO layout to the patch. It fails unless
every spare is placed exactly as in the base, every spare that the patch names
has the patch's master, is off its ties and is wired as the patch says, every
used flop is on a chain, and every free spare is tied as in the base. It
counts the free and used spares of each unit. ``tests/floorplan/bad_used_spares.sh`` gives it
seven faulty copies and expects each to be refused: a used input put back on
its tie, a free input taken off its tie, the used flop's scan input left
open, a used cell moved by one site, a patch that names a spare left on its
ties, a patch with a wrong master and one with a wrong register name.

Release 1.3 (run eco-1) added ``product_start`` and its logic to release
1.2's layout this way, with ``eco/egress_tuser.patch``, which is now part of
the sources and no longer applies. They took eight spare cells from three
groups of the egress:

==============================  =========  ===================================
Spare                           Master     Becomes
==============================  =========  ===================================
``spare_egress_0_2_sdfhx1_0``   SDFHx1     ``u_egress.product_start``, under
                                           that name
``spare_egress_0_2_nor2x1_0``   NOR2x1     ``egress_tuser``, into its output
                                           buffer
``spare_egress_0_1_and2x2_0``   AND2x2     next state of the flag
``spare_egress_0_2_and2x2_0``   AND2x2     next state of the flag
``spare_egress_0_3_and2x2_0``   AND2x2     next state of the flag
``spare_egress_0_2_invx1_0``    INVx1      next state of the flag
``spare_egress_0_2_invx1_1``    INVx1      next state of the flag
``spare_egress_0_2_oai21x1_0``  OAI21x1    next state of the flag
==============================  =========  ===================================

No cell was added, removed, moved or resized. Only wires changed, on 21 nets
rerouted on M1 to M7. The flop joined the chain of ``scan_out[4]`` before that
chain's ``scan_en`` gate, so ``scan_out`` stayed 0 in functional mode.
Release 1.4 is a new layout from the sources, and all 1,360 of its spare cells
are free.

Channels
~~~~~~~~

The SRAMs block M1 to M4 over their footprint, so east-west wires cross an SRAM
column on M6 over the macros and on M2, M4 and M6 through the gap. The wires
that cross a column are:

=============================================  ========
Bus                                            Wires
=============================================  ========
tuple bus, β and γ in three word groups        108
result bus                                     130
product total queue head and its pop strobe    126
chunk totals (32-bit serial)                   34
starting factors (serial)                      35
enables and resets                             about 10
total                                          about 440
=============================================  ========

M6 has a pitch of 0.064 µm, which gives about 1,550 tracks over the 100 µm
height, and the gap adds about 160 tracks on M2 and 120 on M4. After the vias
from the grid to the M5 straps, about 1,400 tracks are usable, so the buses
take about 32% of them. Until run freeze-5, β and γ crossed as 248 wires
beside every tuple, and global route overflowed at the columns, so they now
travel in three word groups on the tuple words. Moving the product total queue
to the egress, which would take another 93 wires off the east half, was tried
and not kept, because with the placement regions the columns no longer
overflow and the move left more overflow elsewhere (runs queue-1 to queue-4).

Pins
~~~~

Pins are on the short edges only, because the long edges abut the neighbours.
``clk``, ``rst_n``, the ingress port, ``scan_en`` and ``scan_in`` are on the
west edge, with ``clk`` at its middle. The egress port and ``scan_out`` are on
the east edge. Pins are on M4 and M6, and signals use M1 to M7.

Pin plan
~~~~~~~~

The chip routes its buses to fixed places on each copy of the block, so the
pins do not move from one layout to the next. ``scripts/pin_plan.py`` writes
every pin's edge, layer and position into ``flow/pin_plan.csv`` from the
port list of ``rtl/pgu.sv``, the die height and the platform's tracks, and
the floorplan places every pin from that file as FIXED. ``make pin_plan``
rewrites the file, and ``make check_floorplan`` fails when the committed
file differs from what the script would write.

The horizontal pin layers are M4 (tracks at 0.012 + k·0.048 µm) and M6
(0.016 + k·0.064 µm). Their least common multiple is 0.192 µm, so the pins of
a group follow each other at 0.192 µm, alternating between M4 and M6. Each
layer's pins then stand 0.384 µm apart, which is 8 M4 tracks or 6 M6 tracks,
and leaves 7 and 5 free tracks between them for the wires that leave the
pins. A group starts with an M4 pin on a track of the 0.192 µm grid
(0.012 + k·0.192 µm), so every M4 pin of a group lies on that grid, and every
M6 pin lies on the M6 track 4 nm north of it. A group of n pins therefore
spans (n − 1) × 0.192 µm, plus 4 nm when its last pin is on M6.

The groups are placed as follows:

* ``clk`` on the M4 track nearest the middle of the west edge (55.08 µm),
* the ingress group starting about 2 µm north of ``clk``,
* the reset and scan group ending about 2 µm south of ``clk``,
* the egress group centred on the middle of the east edge,
* ``scan_out`` ending about 2 µm south of the egress group.

Each bus is in index order with bit 0 southmost. In the ingress group the
handshake, ``ingress_tlast`` and ``ingress_tuser`` come first, next to
``clk``, so the 128 data bits follow as one run. The gaps are rounded to the
0.192 µm grid, so they lie between 1.9 and 2.1 µm.

=====================  =====  ====  ==============================================  ==========  ==========  ==========================
Group                  Edge   Pins  Order, south to north                           First (µm)  Last (µm)   Span (µm)
=====================  =====  ====  ==============================================  ==========  ==========  ==========================
reset and scan         west   10    ``scan_in[0]`` to ``[7]``, ``scan_en``,         51.276      53.008      9 × 0.192 + 0.004 = 1.732
                                    ``rst_n``
clock                  west   1     ``clk``                                         55.068      55.068      0
ingress                west   133   ``ingress_tvalid``, ``ingress_tready``,         57.036      82.380      132 × 0.192 = 25.344
                                    ``ingress_tlast``, ``ingress_tuser[0]`` and
                                    ``[1]``, ``ingress_tdata[0]`` to ``[127]``
scan out               east   8     ``scan_out[0]`` to ``[7]``                      39.180      40.528      7 × 0.192 + 0.004 = 1.348
egress                 east   132   ``egress_tdata[0]`` to ``[127]``,               42.444      67.600      131 × 0.192 + 0.004 = 25.156
                                    ``egress_tuser``, ``egress_tlast``,
                                    ``egress_tvalid``, ``egress_tready``
=====================  =====  ====  ==============================================  ==========  ==========  ==========================

Positions are the y of the pin centre from the south edge of the die. Each
pin is as wide as its layer's wire and as long as the layer's minimum area
needs, 0.084 × 0.024 µm on M4 and 0.070 × 0.032 µm on M6, and it touches its
edge of the die. The two port groups take about 25 µm each, a quarter of the
edge, and the power grid stays at least 1.08 µm inside the short edges, so no
grid shape meets a pin. ``make check_floorplan`` fails a layout whose pins
differ from the plan in edge, layer or centre by more than 1 nm, and
``make views`` holds the LEF's pins to the same plan.


Clocking
--------

The clock enters at the middle of the west edge. The tree builder balances
gated and ungated sinks together in one tree, with the SRAM clock pins on the
register tree. A separate trunk for the ungated sinks would leave the port
registers, which are mostly ungated, about one ICG delay (37 to 52 ps at SS)
ahead of the gated registers.

========================================  =======================
Target                                    Limit
========================================  =======================
skew over all sinks                       60 ps
port-register arrival against the mean    within 5% of the period (33.3 ps), every corner
setup uncertainty                         21 ps
hold uncertainty                          8 ps
========================================  =======================

The port-register arrival is measured after the tree at SS, TT and FF.


Power grid
----------

M8 and M9 carry the grid, and straps on M5 reach the SRAMs' M4 supply pins.
The standard-cell rails are on M1 and M2. Static IR drop must stay within 2%
per rail (12.6 mV at 0.63 V).

=====  ===========  ======================  ===============================
Layer  Width (µm)   Pitch of one net (µm)   Direction
=====  ===========  ======================  ===============================
M1/M2  0.018        every row               horizontal
M5     0.12         2.7                     vertical, VDD and VSS in pairs
M8     0.544        10.8                    horizontal, VDD and VSS alternate
M9     1.6          21.6                    vertical, VDD and VSS alternate
=====  ===========  ======================  ===============================

The M8 straps are narrow because a via stack from M5 to M8 leaves an M6 pad
as tall as the M8 strap, and an M6 shape may be at most 0.64 µm tall and not
a multiple of 64 nm. They are placed close instead, with one near each long
edge, so no cell is more than about 5.4 µm of M5 strap from the M8 strap of
its net. The block's supply pins are its M9 straps. The largest drop is on
the rails of the rows beside the SRAM halos, where the M5 straps stop. With
M5 pairs 5.4 µm apart, a clock buffer there was fed over 4 µm of rail, and sign-off read 2.16% of
drop on run freeze-2, so the pairs stand 2.7 µm apart.

Each via stack from M5 to M8 takes about eight M6 tracks with its pad. At an
SRAM's pin edge the pins take M2 and M4, and over the SRAMs M6 is the only
free horizontal layer, so the grid leaves its stacks out in two kinds of band:

* from 3.5 µm inside each SRAM's pin edge to the end of its halo, over the
  full height of the SRAM,
* over each column gap with its halos, and 3 µm into the SRAMs above and
  below it.

The M5 straps in these bands stay. Over an SRAM they are fed along M5 and
through the SRAM's own M4 supply rails from the stacks over the rest of the
macro. The straps inside a halo have no rails or pins to serve and would be
left without a via, so they are removed, and the floorplan stage checks that
every supply shape is connected. The bands took the overflowed global-route
cells at the columns from 17 to 6 on run freeze-5 (see the run record).

The grid is sized for 2 mW per active SRAM (32 mW for sixteen) plus the SRAM
clock power by the Liberty view, plus the standard cells. With every SRAM
clock gated, a lane makes about six SRAM accesses per frame (one fill, two
forward, two backward and one drain on average), which at 2.69 pJ per clock
pulse adds about 0.6 mW per lane. Ungated, the sixteen SRAM clocks would add
61 mW.


Power
-----

Release 1.3 draws 112.5 mW at TT on the workload, as sign-off measures it on
the routed layout of run eco-1 with the activity of the testbench's workload
run on the final netlist. Of this, 36.2 mW is the SRAMs (32 mW of it the
estimate of 2 mW per SRAM, the rest their Liberty power and leakage) and
76.3 mW the standard cells and the clock wires. The power goal is 105.0 mW,
which takes 10% off the standard cells with the function, the ports' cycle
behaviour, the outline and the pin plan unchanged.

Breakdown of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits sign-off's per-instance power report by
class and by unit. A second OpenSTA run on the same layout, wires and activity,
with every register's data pins held still, gives the part of each register's
power that its clock pin draws. The classes add up to sign-off's figure.

===========================  ==========
Class                        Power (mW)
===========================  ==========
clock tree                   17.5
register clock pins          29.8
register data                6.3
combinational logic          22.4
leakage (SRAMs 2.1)          2.4
SRAMs, Liberty view          2.1
SRAMs, estimate              32.0
total                        112.5
===========================  ==========

Of the 23,064 registers, 17,980 take every edge of the clock, every lane,
ingress and egress register among them, and their clock pins draw 29.8 mW.
Only the scan unit gates most of its registers. A lane's registers are clocked through the
lane's clock gate, whose enable is the lane's enable copy, so the gate closes
only in a freeze. Most of a lane's 3,813 registers are element registers that
change in 1% of the cycles or less, and each group of 124 bits costs about
0.2 mW in its clock pins alone. The breakdown by unit and the register groups
that draw the most are given in the run record power-1.

Clock gates for register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane puts nine groups of registers behind clock gates of their own:

=====================================  ====  ===================================  =============
Group (per lane)                       Bits  Loads                                Cycles of 40
=====================================  ====  ===================================  =============
tuple capture                          102   a strobe for this lane               1
next β and γ                           248   a word group for this lane           below 1
read capture (w, id, σ, P, d, γ + w)   372   frame cycles 3, 4 and 5              3
β and γ                                248   the first forward step of a chunk    below 1
n and d                                248   base landings and the replacement    5
P and Q                                248   forward landings                     4
z and R                                248   backward landings and the factor     4
SRAM write data                        248   a write and the cycle after it       about 6
lane result                            127   a drain and the cycle after it       about 2
=====================================  ====  ===================================  =============

The cycles are an average over a frame while the lane runs. The groups hold
2,089 of the lane's registers. The multipliers' pipeline registers (1,048 a
lane) and the accumulators work in 36 of every 40 cycles and stay on the
lane's gate, as do the schedule counters and descriptors. The starting factor
words stay there too, because their strobe comes from the centre's factor
register in the same cycle and would have to reach a lane's gate across up to
245 µm.

Every group gate is fed from ``clk``, like the lane's gate, so every register
stays behind exactly one gate. Its enable is

    enable = (run AND load) OR reset

where run is the lane's enable copy, reset the lane's reset copy, and load the
OR of the load conditions of the registers in the group. Every register keeps
its own load condition in the RTL, so a gate only takes away edges at which
its registers held, and each register takes the value that it took in
release 1.3 in every cycle. The SRAM write data and the lane result were
reloaded in every cycle, with zeros outside their use, so their gates also
open in the cycle after their last load, and the assertions
``write_data_held`` and ``result_held`` hold both unchanged while their gates
are closed.

From the third edge of a freeze, every clock-gate enable in the block is 0
unless the region is in reset, the new gates included, because each of them
takes the lane's enable copy. A reset opens every gate on its first edge, so
the minimum reset length and what a reset clears stay as before.

The tree builder places the new gates in the one tree with every other sink.
A lane register behind a group gate and one behind the lane's gate no longer
share the gate and its subtree, so the derate and the skew between branches
count in full on paths between them. Timing repair covers this, and sign-off
judges it in both modes at every corner.

The groups' clock pins drew about 13 mW in release 1.3. Gated, they see about
one edge in thirteen, so the plan expected about 11 mW saved at the registers
and some more in the tree below the gates, against 36 more gates.

On run closure-4 sign-off reads 97.9 mW, 13.9 mW below the same flow on
release 1.3's RTL (run control-1), of which 12.6 mW is at the registers' clock
pins and 2.2 mW in the tree. The run record closure-4 gives the breakdown
before and after.

Power at 666 ps
~~~~~~~~~~~~~~~

The power goal of 105.0 mW holds at 666 ps, so the energy per tuple (power ×
10 cycles × period) falls with the period. At a fixed energy per cycle the
dynamic power of release 1.4 would grow by 709/666, from 63.6 to 67.7 mW, and
the total to about 102 mW. On closure-5 sign-off reads 101.5 mW:

===========================  =========  =========
Class (mW)                   closure-4  closure-5
===========================  =========  =========
clock tree                   14.615     13.868
register clock pins          17.225     18.688
register data                6.233      6.752
combinational logic          23.423     25.547
  repair and hold buffers    3.792      4.251
leakage                      2.367      2.428
SRAMs, Liberty view          2.087      2.223
SRAMs, estimate              32.000     32.000
total                        97.949     101.505
energy per tuple             694.5 pJ   676.0 pJ
===========================  =========  =========

The tree has 993 buffers against 2,045 and draws less, while the logic grew
with the sizing and the SLVT cells that the shorter cycle needed (SLVT 22.6%
of cells against 17.4%). The leakage, at 2.4 mW, stays small beside the
budget.

Timing
------

Every path between modules is register to register, or port to register
through a little logic. The multiplier is pipelined to seven stages to keep each
path to about 15 to 18 gate levels at 666 ps, less 21 ps uncertainty and a 5%
derate.

The port delays are budgets outside the block in picoseconds, counted from the
mean clock arrival at the registers, and they stay as the requirements give
them at any period. At 666 ps the block keeps this much of each cycle, before
the 21 ps of uncertainty:

=======================  ============  ============  ==============
Port                     Input delay   Output delay  Inside at 666
=======================  ============  ============  ==============
ingress data and valid   285 ps                      381 ps
``ingress_tready``                     320 ps        346 ps
``egress_tready``        355 ps                      311 ps
egress data and valid                  320 ps        346 ps
=======================  ============  ============  ==============

Each port is driven by a BUFx4_ASAP7_75t_L and loaded with 4 fF. The input
delay is taken from the mean arrival with the late derate and the capturing
register's clock with the early one, so at SS the 5% derates on about 450 ps
of insertion take about 45 ps more of each input's share. The same inputs must
hold at FF against an input delay of 0, which sets a floor on their delay.
Between the two, ``egress_tready`` into the output FIFO is the tightest path of
the block at 666 ps.

The constraints give ``rst_n`` the 285 ps of the ingress inputs. Besides its
register at the west edge, it drives the clear of the output FIFO at the east
end (see `Reset`_), so that path crosses the whole strip in the remaining
381 ps. On run closure-6 it keeps more than 100 ps of setup slack at SS, and
the tightest path from ``rst_n`` is the west one into its own register
(+82.3 ps), by the timing census on sign-off's wires (``make
timing_census``).

Census at 666 ps
~~~~~~~~~~~~~~~~

``make timing_census`` times each mode and corner on sign-off's extracted
wires and sorts every endpoint within 100 ps of failing (20 ps for hold) by the
class of its worst path. At SS, setup on release 1.4's layout (closure-4)
failed in two classes at 666 ps, and the layout of release 1.5 (closure-5)
fails in none:

==========================  ====================  ====================
Class                       closure-4             closure-5
==========================  ====================  ====================
ports                       35 fail, −8.7 ps      +15.8 ps
multiplier stages           54 fail, −8.0 ps      +29.7 ps
other lane logic            +0.1 ps               +29.7 ps
SRAM read path              +7.6 ps               +44.0 ps
scan unit and carry chain   +14.7 ps              +32.9 ps
ingress, egress, control    +21.4 ps              +59.0 ps
multiplier results          +30.1 ps              +31.1 ps
SRAM write data             +32.4 ps              +41.8 ps
other clock gates           +35.7 ps              +49.5 ps
enable and broadcast        +37.8 ps              +43.2 ps
lane group gates            +48.1 ps              +84.0 ps
SRAM address and controls   +88.9 ps              +35.0 ps
TNS                         −254.1 ps             0
endpoints within 100 ps     6,586                 5,627
==========================  ====================  ====================

Closure-4's failures were the ports, where the derates and the hold buffers
on each branch of the ``egress_tready`` fan-out left too little, and the
multipliers' partial products, where 19 gate levels with LVT cells met the
shorter cycle. Synthesis and repair at 666 ps closed both, with SLVT cells and
larger sizes (SLVT 22.6% of cells against 17.4%). The run records speed-1 and
closure-5 give the census in full.

The global enable and the broadcasts form the path group ``enable_broadcast``:
the enable registers, the clock-gate enables, the SRAM enables, and the lanes'
capture registers for the tuple bus, β, γ and the starting factors. Each of its
two enable cycles carries a signal about 300 µm plus its fan-out, except the
flag into a port's copy, which crosses about 600 µm into one register. Its worst
setup and hold slack is reported at the slow and fast corners.

The SLVT share is at most 32% of cells. The multipliers close mostly in LVT,
and SLVT is kept for repair.

Derivative pgu_deep
-------------------

The derivative ``pgu_deep`` is the same unit in a shorter strip. Each lane
holds its four chunk slots in one fakeram7_256x256 (256 words of 256 bits,
single port, 33.25 × 84.0 µm) in place of four fakeram7_64x256. The function,
the ports, the port protocol and the cycle of every beat are those of ``pgu``,
and so are the clock, the lane count, the modes and the limits. It is built
from the same sources with ``PGU_DEEP`` defined, from its own design file
``design_deep.json``, and is judged by ``signoff/pgu_deep.toml``. You
build it with ``DESIGN=pgu_deep`` on any make target, into ``build/deep``.
Its runs are named deep-N.

Memory map
~~~~~~~~~~

A lane makes at most one SRAM access per cycle over its four slots, and the
slots already share the address, the write enable and the write data. The
slot number therefore becomes the top two bits of the deep SRAM's address, and
no access moves:

============  ==========================================
Address bits  Meaning
============  ==========================================
[7:6]         slot, 0 to 3, from the lane's one-hot access register
[5:0]         word, the chunk position as in ``pgu``
============  ==========================================

Word w of slot s is therefore address 64·s + w, and each word keeps the layout
given under Memories. The lane's access register is one-hot, so the slot bits
are two OR gates after it, and the SRAM's enable is the OR of its four bits
under ``run``. One clock gate serves the SRAM, opened only for an access in a
running cycle, as each slot's gate was. The read data goes straight to the
lane's capture registers, so the slot multiplexer and its select register are
not built. The SRAM's read data holds until its next read, because its clock
is gated off in every cycle without an access, so a freeze between a read and
its capture loses nothing. Every write stores the whole word, as in ``pgu``,
since the macro has no write mask.

``rtl/pgu_sram_deep.sv`` wraps the deep SRAM with its clock gate. The lane
chooses between the two wrappers by the package constant ``DEEP_SLOTS``, which
``PGU_DEEP`` sets, and the shallow build elaborates exactly the logic that it
did before. The bench model of the macro is ``tb/models/fakeram7_256x256.sv``.

Size by unit
~~~~~~~~~~~~

The derivative's synthesis at its freeze (run deep-3, before the scan swap)
against the same synthesis of ``pgu``, with cell area from the cells' LEF
sizes and the SRAMs left out:

==========  ======================  ======================  ======================
Unit        Cells (pgu / deep)      Registers (pgu / deep)  Cell area µm² (pgu / deep)
==========  ======================  ======================  ======================
ingress     3,461 / 3,459           897 / 897               494.8 / 492.7
lane 0      21,492 / 19,890         3,813 / 3,811           2,960.1 / 2,803.8
lane 1      21,780 / 20,868         3,813 / 3,811           2,997.6 / 2,891.7
lane 2      22,547 / 20,306         3,813 / 3,811           3,096.5 / 2,853.3
lane 3      20,659 / 19,297         3,813 / 3,811           2,940.9 / 2,813.7
scan unit   16,407 / 16,846         6,183 / 6,183           3,015.5 / 3,048.1
egress      2,085 / 2,006           636 / 636               328.9 / 326.6
other       27 / 26                 12 / 12                 4.7 / 4.4
total       108,458 / 102,698       22,980 / 22,972         15,839.1 / 15,234.4
==========  ======================  ======================  ======================

Each lane loses its 256-bit slot multiplexer, the fan-out of the address,
write enable and write data to three more SRAMs, three clock gates and the
two flops of the slot select, about 1,500 cells on average. The scan unit
and the ports are those of ``pgu`` within synthesis's spread.

Outline
~~~~~~~

The derivative keeps the strip's height of 110.16 µm, 392 rows and the same
margins, and so departs from the requirements' 6:1. A 6:1 die at 62% would be
89.7 µm high with a core of 85.4 µm, less than the 86 µm that an 84 µm SRAM
and its halo take, and 110.16 µm is also the height of the strip that the
chip gives the unit between the NTT and hash arrays. Only the length is set at
its freeze, from 62% utilization counted as for ``pgu``. The netlist with
scan flops, taps and spare cells holds 17,194.2 µm² of standard cells beside
11,172 µm² of SRAM, 28,366.2 µm² in all (run deep-3). At 62% that asks for
45,751.9 µm² of core, which is 432.27 µm at 105.84 µm, rounded up to 8,006
sites of 0.054 µm:

===========  ========================  ===========  =================
Outline      Size (µm)                 Area (µm²)   Against ``pgu``
===========  ========================  ===========  =================
die          434.484 × 110.16 (3.9:1)  47,863       72,811, −34.3%
core         432.324 × 105.84          45,757       69,727
SRAM         4 × 33.25 × 84.0          11,172       24,898, −55.1%
===========  ========================  ===========  =================

The outline is a goal of the derivative's configuration, a die of at most
47,900 µm².

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ============  ======================================================
Region             Width (µm)    Contents
=================  ============  ======================================================
ingress            19.08         as in ``pgu``
lane 0             83.5          SRAM (MY) at the west end, logic column east of it
lane 1             83.5          same as lane 0
centre             60            scan unit, enable registers, reset fan-out
lane 2             83.5          logic column, SRAM (R0) at the east end
lane 3             83.5          same as lane 2
egress             19.08         as in ``pgu``
=================  ============  ======================================================

Each SRAM stands flush with the south core edge at the outer end of its lane,
with a halo of 2 µm. The SRAMs of the west lanes are mirrored so that their
pins face east, and those of the east lanes are not, so every SRAM faces its
pins into its own lane's logic column and the logic columns of lanes 1 and 2
border the centre, where the chunk totals and starting factors go. The pins
lie on the macro's edge from the read data at the south end (0 to 37 µm) over
the write data (40 to 77 µm) to the address, enables and clock at the north
end (79 to 84 µm), at a pitch of 0.144 µm, three times that of the shallow
SRAM's pins. The logic column beside an SRAM is about 46 µm wide over the full
height.

The 19.8 µm of rows north of the SRAMs form one channel along the whole strip.
The tuple bus, β and γ, the result bus, the enables and the reset pass the
SRAMs there and over them, because the SRAM obstructs only M1 to M4. A soft
placement blockage covers the channel above each SRAM and its halo, so that
global placement keeps the lanes' logic in their logic columns and leaves the
channel to these wires, while repair and the clock tree may still put buffers
there. With the logic placed in it, global route overflowed at the SRAMs'
north corners (runs deep-3 and deep-4). An SRAM
centred in the height would split the channel into two of about 9 µm, and
one at the north edge would serve as well as the south, so the south was
taken. A lane's SRAM control pins then lie next to the channel, where the
enable and the address arrive. The M4 pins of an SRAM flush with the core edge
stand on the M4 track grid, as the south SRAMs of ``pgu`` do.

The grid is that of ``pgu``: rails on M1 and M2, M5 straps every 2.7 µm, and
M8 and M9 above. The M5 straps cross each SRAM and join its M4 supply rails
through the macro grid. The stacks from M5 to M8 are cleared beside the SRAM
pins as in ``pgu``, and along each SRAM's north edge, where the channel meets
the macro as a column gap's mouth does in ``pgu``. Each deep SRAM is estimated at 8.0 mW, the four
shallow SRAMs' 2 mW each, since the lane's accesses are unchanged. That is
12.7 mA at 0.63 V into one macro, where ``pgu`` spread it over four. The
static drop with that estimate is solved by the project's own analysis
(Power of the derivative).

Spare cells stand on the same grid in every region, about 1% of the placed
cells, and a grid point that falls on an SRAM or its halo is left out, so the
lanes' groups sit in the logic columns and in the channel.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The deep SRAM's Liberty view has the same typical delays as the shallow
SRAM's, so its paths are estimates. The constraints scale its arcs at each
corner by the same factors (SRAM corners), which the SDC applies to any
fakeram7 cell. Against ``pgu``, the read data reaches the capture registers
without the slot multiplexer, the write data and address drive one SRAM pin
each in place of four, and the address gains the two OR gates of the slot
bits. The SRAM inputs number 266 a lane against 1,056, which bounds the hold
buffers that the fast corner asks for there. The port regions, the port
registers and the pin positions are those of ``pgu``, and only the east edge
moves to the new length.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Power at TT on the workload at 666 ps is held to release 1.5's 101.5 mW, with
the four deep SRAMs at the 32 mW that the sixteen shallow ones were given.
Any saving therefore comes from the standard cells and the wires. The deep
SRAM's Liberty view gives the leakage of a shallow one (128.9 µW), so four of
them would show 1.5 mW less than sixteen. Its leakage is therefore counted
four times when the total is held to the goal.

Sign-off's power and IR checks cannot run on the derivative, because its
configuration includes the unit's locked limits, which name the shallow
SRAM's estimate. The project's power breakdown takes sign-off's table of each
instance's power, adds 8.0 mW to each deep SRAM and holds the total to the
goal, and its own static drop analysis (``make ir_drop``) solves each rail
with the same powers. On ``pgu``'s layout that analysis gives sign-off's own
figures.
