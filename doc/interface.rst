Permutation grand-product unit interface
========================================

The unit has one AXI4-Stream slave on the west edge, which takes tuples and
parameter beats, and one AXI4-Stream master on the east edge, which sends one
result per tuple and one total per product. Both run on ``clk``, and the unit
has no other functional interface. The arithmetic behind the results is given
in the specification, and ``model/pgu_model.py`` gives the expected egress
beats for any ingress stream.

Everything on this page holds for both designs, the unit ``pgu`` and its
derivative ``pgu_deep``, which differ only in their slot memories and
outline. The derivative's port traces equal the unit's in every cycle of all
12 testbench runs (``make test_trace DESIGN=pgu_deep``).


Ports
-----

========================  ====  =====  =====  ==============================================================
Port                      Dir   Width  Edge   Description
========================  ====  =====  =====  ==============================================================
``clk``                   in    1      west   core clock, 666 ps in func mode, 10 ns in shift mode
``rst_n``                 in    1      west   synchronous reset, active low
``ingress_tdata``         in    128    west   tuple or parameter beat
``ingress_tuser``         in    2      west   beat kind
``ingress_tlast``         in    1      west   on a tuple beat, the last tuple of a product
``ingress_tvalid``        in    1      west   beat valid
``ingress_tready``        out   1      west   beat taken, registered
``egress_tdata``          out   128    east   result or total, registered
``egress_tuser``          out   1      east   1 on the first result beat of a product, registered
``egress_tlast``          out   1      east   1 on a total beat, registered
``egress_tvalid``         out   1      east   beat valid, registered
``egress_tready``         in    1      east   beat taken
``scan_en``               in    1      west   scan shift enable and clock-gate test enable, 0 in func mode
``scan_in``               in    8      west   scan chain inputs
``scan_out``              out   8      east   scan chain outputs
========================  ====  =====  =====  ==============================================================

There is no TKEEP, TSTRB, TID or TDEST. Every beat carries all 16 bytes.


Beat formats
------------

Ingress
~~~~~~~

=================  ================================  ================================================
``ingress_tuser``  Kind                              ``ingress_tdata``
=================  ================================  ================================================
0                  tuple                             w [31:0], id [63:32], σ [95:64], tag [127:96]
1                  write next β                      c0 [31:0], c1 [63:32], c2 [95:64], c3 [127:96]
2                  write next γ                      c0 [31:0], c1 [63:32], c2 [95:64], c3 [127:96]
3                  dropped                           ignored
=================  ================================  ================================================

The tag is ignored. Every other word is reduced modulo p on entry, so any
32-bit value is accepted.

``ingress_tlast`` counts only on a tuple beat, where it marks the last tuple of
a product. On a β, γ or dropped beat it is ignored. The last tuple of every
product must carry it. A product can have any length from 1 tuple up, and the
unit runs at full rate when the length is a multiple of 64.

Egress
~~~~~~

============  ================  ================  =============================================
Beat          ``egress_tuser``  ``egress_tlast``  ``egress_tdata``
============  ================  ================  =============================================
first result  1                 0                 c0 [31:0], c1 [63:32], c2 [95:64], c3 [127:96]
other result  0                 0                 c0 [31:0], c1 [63:32], c2 [95:64], c3 [127:96]
total         0                 1                 c0 [31:0], c1 [63:32], c2 [95:64], c3 [127:96]
============  ================  ================  =============================================

Every word is canonical (below p), so bits 31, 63, 95 and 127 are 0. A product
of m tuples gives m result beats in tuple order, the first of which has the
value 1, followed by one total beat. Products leave in the order in which they
came in, and beats of two products never interleave.

``egress_tuser`` is 1 on a result beat when no beat has been transferred at
the egress since reset, or when the beat transferred before it was a total.
It is 0 on every other beat, totals included. Because every product has at
least one result, this marks the first result of each product, the single
result of a product of one tuple included. ``egress_tlast`` alone marks the
total beat. Both are 0 while ``egress_tvalid`` is low.


Handshake
---------

A beat is transferred at a rising edge of ``clk`` at which both TVALID and
TREADY are high. The usual AXI4-Stream rules hold at both ports:

* A source that has raised TVALID holds it and the beat's TDATA, TUSER and
  TLAST unchanged until the beat is transferred.
* TVALID never waits for TREADY.
* TREADY can rise or fall in any cycle, with or without TVALID.

``ingress_tready`` is a register output and does not depend on any input in the
same cycle. It is high when the input FIFO (two entries) has room and the unit
is not in reset. It falls at edge 1 of a reset and rises at edge 3 after the
reset ends (see Reset). β, γ and dropped beats are taken at up to one per
cycle, so a burst of them never lowers ``ingress_tready`` by itself. Tuples are
taken at one per tick (40/``LANES`` cycles), so a source that sends tuples
faster sees ``ingress_tready`` low once two beats are queued.

``egress_tvalid``, ``egress_tdata``, ``egress_tuser`` and ``egress_tlast`` are
driven from the head of the output FIFO (three entries), and ``egress_tuser``
also from the first-result flag, which changes only when a beat is
transferred. None of them depends on ``egress_tready`` in the same cycle. The
consumer can hold ``egress_tready`` low for as long as it likes. The block
freezes three edges after the first cycle in which ``egress_tvalid`` is high
and ``egress_tready`` low, and no result is lost, duplicated or reordered.
``egress_tready`` low while ``egress_tvalid`` is low has no effect.


Throughput and latency
----------------------

With ``ingress_tvalid`` always high, ``egress_tready`` always high and products
whose lengths are multiples of 64, the unit takes one tuple and sends one
result per tick, 40/``LANES`` cycles (10 cycles at four lanes). The workload
run of the testbench measures this as the number of cycles between the first
and the last result beat of a long product, divided by the number of results
less one, and prints it as ``FIGURE cycles_per_tuple``. It must be at most 10.0
at four lanes.

A product always starts at the beginning of a 64-tuple chunk. After a product
whose length is not a multiple of 64, the rest of its last chunk is unused, and
the next product's first tuple waits at the input FIFO head for up to 64 ticks.
The same holds for a first tuple that arrives while no product is open. The
first chunk after reset is always empty, so the first product starts at tick
64 at the earliest (see Reset).

Between two tuples of one product, the unit takes up to
floor(40/``LANES``) − 2 β, γ or dropped beats without losing a cycle (8 at
four lanes, 18 at two, 11 at three and 6 at five). Each further beat in that
gap holds the whole block for one cycle and so delays the product. At three
lanes a gap in a 14-cycle tick takes one beat more. Between two products,
up to floor(40/``LANES``) − 1 such beats cost nothing (9 at four lanes, 19 at
two, 12 at three and 7 at five). After the last tuple of a product leaves the
input FIFO at its pop slot, the beats behind it leave one per cycle, so with
more of them the next product's first tuple can reach the FIFO head after the
next chunk's pop slot. That chunk is then empty, and the product starts 64
ticks later.

A tuple is taken from the input FIFO at the edge that ends the pop slot of its
tick T. Without stalls, and with ``egress_tready`` high, its result is
transferred ``LANES`` + 5 cycles (nine at four lanes) after the edge that ends
the pop slot of tick T + ``DRAIN_OFFSET_TICKS``, whichever lane holds it. The
offset is 880 ticks (8,800 cycles) at four lanes. The offsets at the other
lane counts are given in the specification.

The block runs on only while a product is open and tuples keep coming. If the
source stops in the middle of a product, the whole block freezes, and results
of earlier products that have not reached the output FIFO wait with it. They
leave once the product's tuples resume. With no product open, the block runs
on and drains every result and total without further input.


State seen at the ports
-----------------------

No register can be read. These registers shape what the egress sends:

=================  ===========  ==============================================================
Register           Reset value  Behaviour
=================  ===========  ==============================================================
next β             0            written by every β beat
next γ             0            written by every γ beat
active β, γ        0            copied from next β and γ when a product's first tuple is taken
product open       0            set by the first tuple of a product, cleared by a tuple with TLAST
first result       1            set when a total beat is transferred at the egress, cleared
                                when a result beat is transferred. ``egress_tuser`` shows it
                                while ``egress_tvalid`` is high.
=================  ===========  ==============================================================


Where requests meet
-------------------

The outcome of each case below is fixed unless it says that the order is free.
All of them are covered by ``model/pgu_model.py`` where they change what the
egress sends.

Ingress stream
~~~~~~~~~~~~~~

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
β or γ beat before the first tuple of a        used by that product
product, in stream order
β or γ beat between two tuples of one product  takes effect at the next product. The open product keeps its
                                               values.
two writes of the same register before a       the later one is used
product
β or γ beat while the block is frozen by       taken from the FIFO head as soon as it gets there, written to the
either port                                    next-product register, never lost, and it does not end the
                                               freeze. The tuple behind it is taken at the next pop slot.
TLAST on a β, γ or dropped beat                ignored. The beat is taken as usual, and an open product stays open.
TLAST on a tuple before the 64th tuple of a    ends the product. Its results and total are exact. The next product
chunk (early TLAST)                            starts at the next chunk.
product never closed (the stream stops after   the product stays open and the block freezes until the next tuple
a tuple without TLAST)                         arrives. No total is sent for it until its last tuple has TLAST.
dropped beat (TUSER 3)                         taken and discarded, data and TLAST alike
a tuple whose d is zero                        contributes the factor 0. Its own result is exact, and every later
                                               result of the product and the total are 0.
a word of p or more in a tuple or parameter    reduced modulo p. The tag is never looked at.
β, γ or dropped beat at the FIFO head at a     with no product open the chunk is empty and the tuple behind it
chunk boundary                                 starts its product one chunk later. Results are not affected.
=============================================  ================================================================

Egress and stalls
~~~~~~~~~~~~~~~~~

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
``egress_tready`` low during a total beat      the total is held with ``egress_tlast`` high and ``egress_tuser``
                                               low until it is taken, and it is sent once. The block freezes
                                               as for any other beat.
``egress_tready`` low during a result beat     the result is held with its ``egress_tuser`` until it is taken.
                                               The block freezes three edges later and loses nothing.
a product of one tuple                         one result with ``egress_tuser`` 1 and ``egress_tlast`` 0, then
                                               the total with ``egress_tuser`` 0 and ``egress_tlast`` 1
back-to-back products (the next product's      the total leaves with ``egress_tuser`` 0 and the next result
first result behind a total in the output      with 1, whether they leave on consecutive edges or with gaps.
FIFO)                                          The flag follows the beats in the order in which they leave.
beats in the output FIFO while the block is    the FIFO keeps sending, and ``egress_tuser`` follows the beats
frozen by the ingress                          that leave, as without a freeze
egress stall and ingress stall together        the block stays frozen while either lasts. It runs again two
                                               edges after the later of the two ends, in whichever order they end.
stall released and raised again in             every freeze and release takes effect on the third edge. The
consecutive cycles                             output FIFO cannot overflow.
=============================================  ================================================================

Reset
~~~~~

The unit registers ``rst_n`` and takes it to every region on the third edge.
In the table, edge 1 is the first edge that
samples ``rst_n`` low, or high for the end of reset.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
reset asserted during a transfer at either     a beat can still be transferred at edge 1, because
port                                           ``ingress_tready`` and ``egress_tvalid`` are registered. An
                                               ingress beat so taken is discarded. An egress beat so sent is
                                               a result of the stream before reset. After edge 1,
                                               ``ingress_tready`` is low until edge 3 after the reset, and
                                               ``egress_tvalid``, ``egress_tuser`` and ``egress_tlast`` are
                                               low until the first result after it.
reset in the middle of a product (some of its  the product is discarded and no total is sent for it. The first
results sent, no total)                        result after the reset has ``egress_tuser`` 1, although the last
                                               beat before the reset was a result. ``egress_tuser`` is low
                                               with ``egress_tvalid`` from edge 1 until then.
reset asserted during a freeze                 the reset wins. The enable registers are set, every clock gate
                                               opens, and the freeze ends with the reset.
reset shorter than 8 edges                     not allowed. The state after it is not specified.
ingress beat held valid through the end of     taken at edge 4 at the earliest, when ``ingress_tready`` has been
reset, or presented in the first cycle after   high for one cycle. The source holds it until then.
reset
first tuple after reset                        the cycle after edge 3 is frame cycle 0 of tick 0, so tick 0's
                                               pop slot is at edge 4 and chunk 0 is empty. The first tuple is
                                               taken from the input FIFO at the pop slot of tick 64 at the
                                               earliest, edge 4 + floor(2560/``LANES``) (644 at four lanes).
β and γ after reset                            both 0 until written
=============================================  ================================================================

Everything the unit held before a reset is lost: queued beats, results and
totals not yet transferred, open products and the next-product registers. The
egress sends nothing more from the stream before reset after edge 1. The
source must resend any product that was not complete at the egress before
reset.

The ports close at edge 1, the edge at which a neighbour that shares
``rst_n`` enters reset, so no beat is taken or offered while the logic behind
a port is in reset. The AMBA AXI4-Stream Protocol Specification (Reset)
requires this of TVALID. The ports open three edges after ``rst_n`` rises, and
a neighbour that shares ``rst_n`` must allow for that delay.


Scan ports
----------

In func mode ``scan_en`` must be held at 0, and ``scan_in`` is ignored. In
shift mode (``scan_en`` at 1, 10 ns clock) the eight chains shift from
``scan_in`` to ``scan_out``. The scan flops have only a QN output, so a chain
can return a pattern inverted. The functional ports must not be used in shift
mode. After shift mode the state is not specified. Hold ``rst_n`` low for at
least 8 edges with ``scan_en`` at 0 before you use the functional ports.
