.. ===========================================================================
.. 11_first_pass.rst : both levels routed to GDS and signed off once
.. ===========================================================================

=====================================================
Run 11: first pass of both levels to GDS and sign-off
=====================================================

1 Run
=====

Both levels were built from the RTL by ``make slice-gds slice-views top-gds``
(4 threads a layout session) and judged by the whole sign-off command in
both modes (``signoff run signoff/LEVEL.toml --record``). The slice took
7 minutes from synthesis to its views, and the top 45 minutes, of which
20 went to timing repair on global routes. The slice's views were written
from its routed database and extracted parasitics, one session a corner.
The top was routed while it still overflows, with two passes of the
detailed router, as the first pass asks for a routed top however dirty.
Pictures: ``pictures/11_slice_final.png`` and ``pictures/11_top_final.png``.

2 Slice
=======

The first route of the slice left 8 router violations on M4, where the top
pins of each lower SRAM meet the upper SRAM of its column (4 spacing, 4
shorts, two of them to VSS, which the sign-off LVS check saw as a short of
u_bank._1219_ to VSS). The SRAMs of a column now stand 0.96 um apart, and
the router finishes with none. Two further changes came from the first
sign-off run of the slice: the scan enable tree named a buffer and its net
alike, which the sign-off netlist reader refused, and the earliest arrival
of an edge input was taken as 20 ps, the least that a register of the top
delivers, which took about 80 ps of hold padding off the descriptor inputs.
A last setup repair on the extracted wires halved the negative slack.

The figures of the slice are given below, from its own final timing
(extracted wires) and from the sign-off run.

.. table:: Routed slice

   ================================  =====================================
   Figure                            Value
   ================================  =====================================
   cells, cell area                  24,395, 4,291 um2
   utilization (cells and macros)    58.58% of a 157.68 x 170.10 um die
   SLVT share                        13.1%
   router violations                 0
   clock latency, skew (flow)        217 to 297 ps, 80 ps
   setup WNS at SS (sign-off)        -117 ps, 312 of 13,220 endpoints
   setup TNS at SS (sign-off)        -4.45 ns
   hold at FF (sign-off)             met
   slew at SS (sign-off)             22 pins over 320 ps, worst 492 ps
   static IR drop (sign-off)         passed, SRAMs at 2.5 mW each
   ================================  =====================================

The setup misses start at the descriptor tap. Its pins stand on the north
edge over the SRAM columns, where no rows are, so each bit reaches its three
descriptor registers over up to 100 um of wire::

   fail setup/func/SS: -0.11713 ns (at least 0), tap_data[33] to
   descriptor_data[33]$_DFF_P_/D; 312 of 13220 endpoints miss

The fix is to move the tap pins over the logic, which moves the top's
descriptor copy on M7 too, so it waits for the top's pin plan (below).

3 Top
=====

The top was placed, given its clock tree and routed with the routed slice's
views. Its global route after the tree overflows 164,434 tracks in 11.7% of
the gcells, more than the 4.2% after placement, since the tree and 2,009
hold buffers fill the channels further. The detailed router's two passes
ended with 477,868 violations (108,407 shorts on M6, 95,382 dead ends,
26,759 shorts on M2 and 23,839 on M7). The clock tree missed its aim: the
routed tree reaches the registers between 678 and 1,266 ps, a skew of
589 ps, because the crossbar registers behind their gates sit far out along
the lanes. Setup at SS reads -1,272 ps and hold -336 ps in the flow's own
final timing. The top's netlist named 8,175 detour repeaters and their nets
alike; the final stage now renames such nets before anything is written.

.. table:: Routed top

   ================================  =====================================
   Figure                            Value
   ================================  =====================================
   cells, cell area                  96,285, 16,569 um2
   die                               328.21 x 783.54 um
   SLVT share                        21.9%
   global route overflow             164,434 tracks, 11.69% of gcells
   router violations                 477,868
   clock latency, skew (flow)        678 to 1,266 ps, 589 ps
   setup WNS, TNS at SS (flow)       -1,272 ps, -1,453 ns
   hold WNS at FF (flow)             -336 ps
   ================================  =====================================

4 What follows
==============

The top's congestion is structural (run 10): every crossbar pin of a slice
stands on its spine edge. The next step is the pin plan proposed there,
which moves the slice's crossbar pins to its north and south edges near the
inner corner and the tap pins over the logic, after its design review. The
top's clock tree then needs the crossbar's gated branches balanced against
the rest before timing can be judged. The sign-off figures of both levels
are in ``signoff.csv`` and each miss is listed in ``signoff/pending``.
