.. ===========================================================================
.. 10_top_congestion.rst : top congestion at the spine and first clock tree
.. ===========================================================================

=====================================================
Run 10: top congestion at the spine, first clock tree
=====================================================

1 Run
=====

The series started from the committed flow of run 03 (commit 87821b1),
rebuilt by ``make top-place``. Each placement step was judged at the first
global route of ``flow/subid_top/place.tcl`` (4 threads, about 8 minutes a
step), and each clock tree step by the tree builder's report on one
placement. Steps up to c use the placed slice's views. The last run
(``make top-route``) takes the routed slice's LEF, Liberty and GDS from the
slice's own flow (its commit c59673d), with the top synthesized again
against them. Pictures:
``pictures/10_top_congestion_before.png`` (the committed flow),
``pictures/10_top_congestion_after.png`` (step a) and
``pictures/10_top_congestion_trunks.png`` (step b) and
``pictures/10_top_congestion_cts.png`` (global route after the clock tree,
last run), drawn by the congestion map of ``flow/common/stage.tcl``.

2 Cause
=======

Every crossbar pin of a slice (428 a slice: request and response ports and
the table write bus) stands on M4 on the slice's spine edge, in lane order
from north to south. In the committed flow each wire ran along the spine to
the channel of its lane. Beside rows 2 and 3 a cut through the spine then
carried about 1,280 wires: those of rows 1 and 4 on their way past, half of
the row's own, and the lane 0 wires of row 3 on their way to the channel
above row 2. The spine holds about 640 vertical tracks on M3, M5 and M7
after the margins. The global router put the rest beside the spine over the
slices, where M2 to M6 are blocked, which shows as horizontal streaks in
the map::

   M3   overflow      12818 tracks  gcells over     6422
   M6   overflow      31019 tracks  gcells over    29284
   M7   overflow      12787 tracks  gcells over    12778
   all  overflow     112145 tracks  gcells over  5.66% of 790704

3 Fix
=====

Each pin on a spine edge now leaves the spine at the nearer of the two
strips (channel or band) above and below its slice. A wire to another strip
turns out of the spine there and crosses the slices between on M7, through
a repeater in each strip at the far end's x, kept at least 6 um off the
spine and spread over 32 um (``plan_detours`` in
``flow/common/repeaters.tcl``). A row's own wires then fill at most about
430 tracks at either end of its spine segment, and no wire runs past a row
in the spine. The placement gave 2,443 nets such turns, with 1,597 drops
over the slices. The core clock moved from the north edge to the west edge
at the centre channel, since its root wire alone had taken 500 ps.

The placement steps are listed below. Setup is at SS on estimated wires.

.. table:: Placement steps, first global route

   ====  ===================================================  ========  =========  ===============  ======
   Step  Change                                               WNS ps    TNS ns     Overflow         Cells
   ====  ===================================================  ========  =========  ===============  ======
   --    committed flow (commit 87821b1)                      -93.3     -3.18      112,145, 5.66%   64,763
   a     pins leave the spine at the nearest strip and        -1.6      -0.002     86,394, 4.25%    63,470
         cross the slices on M7; core clock west
   b     a, and also the other trunks and the last hop of     -74.7     -8.27      108,614, 4.78%   --
         each turn kept off the spine
   c     a, and no rows in the spine beside the slices        -791.9    -0.82      105,298, 5.09%   63,672
   d     a, routed slice views, top synthesized again         +11.3     0.0        84,088, 4.21%    62,657
   ====  ===================================================  ========  =========  ===============  ======

The overflow of steps before and a is split by layer below.

.. table:: Overflow by layer, tracks

   =====  =======  ======  =======  ======  =======  =======
   Step   M2       M3      M4       M5      M6       M7
   =====  =======  ======  =======  ======  =======  =======
   --     26,579   12,818  24,691   4,251   31,019   12,787
   a      26,804   6,413   23,171   1,759   19,234   9,013
   b      37,666   1,024   30,908   239     34,869   3,908
   =====  =======  ======  =======  ======  =======  =======

Step a is committed (commit 7164e20). Step b emptied the spine (M3 and M5
nearly clear) but moved the load into the channels next to it, where the
turns and hops crossed the same x, and the router again spilled sideways
over the slices. Step c kept the legalizer from parking about 500 repeaters
in the spine, which then stood at the slices' edges instead and lost the
spine's M3 and M5 tracks without relief elsewhere.

4 What remains
==============

What still overflows lies at the channels' crossing with the spine and in
the spine beside rows 2 and 3 (``pictures/10_top_congestion_after.png``).
With every crossbar pin on the spine edge, each wire must cross a vertical
cut through a channel next to the spine. Each channel takes the exits of
two rows, about 430 wires a side, and each lane's switch adds its own
wires between the two sides, against about 585 horizontal tracks a side
after the margins (M2 0.35, M4 0.2, M6 0.1). No placement of the top's
own cells removes this load.

The remaining fix changes the plan and needs its review: the slice's
crossbar pins on M5 along its north and south edges, within about 70 um of
the inner corner, in place of M4 on the spine edge. Each wire would then
enter its channel vertically at its own x, and neither the spine nor the
channel's crossing with it would carry the ports. The slice was not
changed in this run.

5 Clock tree
============

``flow/subid_top/cts.tcl`` builds the core_clk and ring_clk trees, reads the
SDC again with the tree built, repairs setup and hold and legalizes. Each
crossbar queue entry and output register is split by bit over the three
lane channels, 170 um apart, behind one clock gate, and the tree behind
such a gate crossed two slice rows on M7. A copy of the gate in each fence
that it serves (82 copies) removed that. The tree builder's figures for
core_clk are listed below.

.. table:: core_clk tree steps

   ====================================  ===========  ===============  ========  ========
   Step                                  Placement    Latency ps       Skew ps   Wire um
   ====================================  ===========  ===============  ========  ========
   stock tree, clock port north          committed    1,473 - 2,344    871       98,677
   clock port west, centre channel       committed    932 - 1,814      882       98,481
   and a gate copy in each fence         committed    697 - 883        186       68,557
   ``make top-cts``, placed slice views  step a       825 - 1,198      373       71,455
   ``make top-cts``, routed slice views  step d       720 - 1,316      596       65,573
   and a root buffer at the port,        step d       453 - 910        458       68,262
   stages bounded to 80 um
   ====================================  ===========  ===============  ========  ========

The tree builder's latency counts the slices' pins without their own
trees. Counted with them, at SS, the spread is 864 to 1,390 ps before the
root buffer and 615 to 951 ps (335 ps) after it.

With the placed slice's views, each slice's core_clk pin is its whole
unbuffered clock net (975 fF, no insertion delay), and a BUFx24 drives it
with a 740 ps slew. The slices were then clocked 300 to 400 ps after the
top's registers, and the repair after the tree chased that: setup WNS
-490 ps at SS, hold -401 ps, and the global route after the tree overflowed
125,115 tracks (9.01% of gcells).

The routed slice's views give its tree as 201 to 308 ps of insertion delay
behind a 2.5 fF pin, and the slices are now reached early, as they should
be. The tree of the stock settings was still poor on step d. Its latest
register path showed two faults. The clock port's wire ran from the west
edge to a root buffer near the die centre (76 fF, 580 ps slew, and 376 ps
in the root buffer), and single stages crossed a slice row on M7 with no
buffer between (115 to 185 ps each)::

   core_clk (in)                          76.4 fF  582.8  177.3
   clkbuf_0_core_clk/Y     BUFx24                   53.0  376.5
   clkbuf_2_1_0_core_clk/Y BUFx24         54.2 fF   42.0  185.0
   clkbuf_3_2_0_core_clk/Y BUFx12f                  21.2  151.0
   ...
   u_request_crossbar.g_queue[6]...q[24]/CLK               1389.6

A BUFx24 at the port and a bound of 80 um between the tree's cells
(commit d22ecbe) mended both. The figures after the tree and its repair
are listed below.

.. table:: After the tree and its repair, step d, routed slice views

   ==============================  ======================  ======================
   Figure                          Stock settings          Root buffer, 80 um
   ==============================  ======================  ======================
   core_clk latency at SS, with    864 - 1,390 ps          615 - 951 ps
   the slices' trees
   setup WNS / TNS at SS           -342.9 ps / -279.7 ns   -147.5 ps / -44.3 ns
   hold WNS                        -239.0 ps               -125.9 ps
   hold buffers                    12,157                  2,338
   cells                           77,550                  67,073
   global route after the tree     117,940, 8.79%          106,606, 8.27%
   ==============================  ======================  ======================

The skew that is left lies between the crossbar's gated registers, which
come last, and the rest. The worst setup paths are clock gating checks of
the gate copies, whose enables come from the slices' pins. Hold repair
still adds 2,338 buffers, and the clock nets keep double spacing, so the
overflow after the tree is about twice that after placement in gcells
over (``pictures/10_top_congestion_cts.png``). Double spacing on the root
nets alone (``-apply_ndr root_only``) gave 115,399 tracks over in 7.95% of
gcells, no clear gain, and was not kept.

6 Not done
==========

No detailed routing was started, since ``flow/subid_top/route.tcl`` stops
after the global route above 0.1% of gcells over (last run: 8.27%). Extraction, the final
views, the top's GDS and the sign-off run on a routed top were therefore not
reached. Hold was not judged at FF.
