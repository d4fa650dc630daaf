Deep 1 to 5: the derivative's first layouts
===========================================

The derivative ``pgu_deep`` holds each lane's four chunk slots in one
fakeram7_256x256 and is laid out in a strip of 110.16 µm, the unit's height,
with a length from 62% utilization at its freeze (specification, Derivative
pgu_deep). These runs took it from its first synthesis to a layout that meets
every timing limit at 666 ps and leaves no global-route overflow at the SRAMs.
Each ran the whole flow on 8 threads (``make route gds DESIGN=pgu_deep``).

Runs
----

========  ==============================================  ==========  ==========  ===================  ===========
Run       Change                                          Setup (ps)  Hold (ps)   GR overflow          Router DRC
========  ==============================================  ==========  ==========  ===================  ===========
deep-1    first synthesis, trial core of 8,000 sites      +25.6       +5.9        0                    0
deep-2    core of 8,006 sites, the frozen outline         +23.4       +7.2        0                    0
deep-3    SRAM scales reach the deep SRAM (R46)           +29.1       +5.4        2 at an SRAM         0
deep-4    grid stacks cleared at each SRAM's north edge   +22.3       +5.4        4 at SRAMs, 1 else   0
deep-5    soft blockages over the channel                 +21.6       +5.7        0 at SRAMs, 2 else   0
========  ==============================================  ==========  ==========  ===================  ===========

Slack is the flow's own after ECO routing, setup at SS and hold at FF. The
derivative's synthesized netlist has 102,698 cells (deep-3 on; 102,746 in
deep-1 and deep-2, synthesized with the SRAM unscaled), against 108,458 for
``pgu``.

Outline
-------

Run deep-1 placed the first synthesis in a trial core of 8,000 sites. Its
netlist after the scan swap, with taps and spare cells, measures 28,369.2 µm²
of cells and SRAM, and deep-3's 28,366.2 µm². At 62% both ask for 8,006 sites
(432.32 µm of core), which the derivative's settings took from deep-2 on. The
die is 434.484 × 110.16 µm, 47,863 µm², 34.3% less than ``pgu``'s 72,811 µm².

SRAM scales
-----------

Sign-off's timing group on deep-2 passed at every corner (setup +28.8 ps at
SS, hold +6.9 ps at FF), but with the deep SRAM timed at its typical view,
since both SDCs scaled only ``fakeram7_64x256`` (design review R46). Its
worst SRAM-input hold slack at FF read +16.1 ps against a check that the
scales make 20 ps larger. The SDCs now scale every fakeram7 cell and stop
when none is loaded. Synthesis at the scaled SRAM gave 48 fewer cells, and
deep-3's layout met timing in the flow, but global route left two overflowed
cells at the north-east corner of lane 2's SRAM::

   global route: overflowed gcells at SRAM columns 2, elsewhere 0
   bbox = (324.9000, 85.5000) - (325.4700, 86.0700)   capacity:1 usage:2
   bbox = (327.7500, 85.5000) - (328.3200, 86.0700)   capacity:1 usage:2

Channel
-------

The overflowed cells lie inside the SRAM's top edge, where M6 is the only
horizontal layer and the stacks from the M5 straps to M8 take M6 tracks with
their pads. Run deep-4 cleared the stacks along each SRAM's north edge, as
``pgu`` does at the mouths of its column gaps, and global route then
overflowed in four cells beside lane 2's SRAM and one over lane 3's. The nets
through them were lane 2's result-bus registers and multiplier cells, which
the placer had put into the channel above lane 2's SRAM and across into lane
3, so the channel that every wire between the lanes must take was also full
of logic:

========================================  ===================================================
Net (deep-4)                              Pins
========================================  ===================================================
``region[2].result_data_q[13]``, QN       (303, 89), a buffer at (340, 88), (317, 89)
``_010964_``                              (328, 88) to lane 2's multiplier A at (341, 86)
``_044741_``                              (288, 88) to ``region[2].result_data_q[54]`` at (351, 88)
========================================  ===================================================

Run deep-5 keeps the placer out of the channel above each SRAM with a soft
blockage, so that the lanes' logic stays in their logic columns and repair
and the tree may still put buffers there. Global route then left no overflow
at the SRAMs and two cells in lane 2's logic column, at (270.8, 90.1) and
(270.8, 92.9), where the router cleared both (0 violations). The logic
columns run denser: 2.3% of the die is above 100% of what detailed routing can
fill, against 0.9% in deep-4.

Sign-off timing on deep-5
-------------------------

``signoff run signoff/pgu_deep.toml --only timing`` (own output folder,
1,126 s) passed every item:

============  =========  =========  =========  =========================================================
Mode, corner  Setup      Hold       Port skew  Worst setup path
============  =========  =========  =========  =========================================================
func, SS      +21.4 ps   +19.6 ps   10.0 ps    ``ingress_tdata[68]`` to an input FIFO entry
func, TT      +99.3 ps   +10.2 ps   11.0 ps    ``egress_tready`` to an output FIFO entry
func, FF      +138.0 ps  +5.3 ps    11.4 ps    ``egress_tready`` to an output FIFO entry
shift, SS     +6,640 ps  +19.6 ps
============  =========  =========  =========  =========================================================

The worst hold at FF is a scan link inside lane 3's multiplier B. Skew is
21.6 ps against the limit of 60 ps, and the clock slew 34.2 ps at TT. The
notes say that paths through the deep SRAM are estimates.

Power and drop
--------------

Sign-off's power and ir checks stop on the derivative (design review R47),
after its power check has written the table of every instance's power at TT
on the workload. That table gives 65.467 mW for the cells and the SRAMs'
Liberty power, 2.785 mW of it in the four deep SRAMs, so the total with 8 mW a
deep SRAM is 97.467 mW. With each deep SRAM's leakage counted four times, as
for the four shallow SRAMs that it replaces (R51), it is 99.014 mW, against
the goal of 101.5 mW.

Not run on these layouts: the rest of sign-off, the project's own checks and
the whole-die DRC, which the derivative's sign-off run gives (run
deep-closure-1).
