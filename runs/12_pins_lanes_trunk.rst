.. ===========================================================================
.. 12_pins_lanes_trunk.rst : crossbar pins, four lanes and clock trunk
.. ===========================================================================

=====================================================
Run 12: crossbar pins, four lanes and the clock trunk
=====================================================

1 Run
=====

The series started from run 11's flow (commit 042c13e) and changed the plan
as reviewed in the design review, findings P1 to P5. Each placement step was
judged at the first global route of ``flow/subid_top/place.tcl`` and each
clock tree step by its stage figures and the tree's latencies, with the
slice rebuilt where its pins changed (``make slice-views top-place``, then
``make top-cts``, 4 threads a session). The last step was taken through
detailed routing and the GDS (``make top-gds``). Overflow is the global
router's, in tracks over capacity, with the margins of run 10. Pictures:
``pictures/12_top_congestion.png`` (global route after the tree, drawn by
the congestion map of ``flow/common/stage.tcl``), ``pictures/top_final.png``
and ``pictures/slice_final.png`` (the routed layouts of this run).

2 Placement
===========

Runs 10 and 11 left every crossbar pin of a slice on its spine edge. Step a
moved the crossbar pins to the slice's north and south edges over its inner
side, lanes 0 and 1 north and lane 2 south, and dropped the detours through
the spine. The spine then emptied, but the channels' horizontal tracks
overflowed within 40 um of the spine, in all three channels alike. A count
of the global route's guides across the spine gave 420 to 480 nets a
channel against about 570 tracks. Each lane's switch alone needs about 410
of them. Step b moved a quarter of every bus into a fourth lane, in an 18 um
fence along the north band's south edge, which the dispatcher used at 9%.
Step c gave that lane a third of the bits in a 24 um fence, and the north
band then overflowed instead. Step d kept step b and gave a net a repeater
only in the channels where it has loads, and in the others every second
row, since each such repeater brings two via stacks from M7 down to the
cells, about 430 a side in the first channel.

.. table:: Placement steps, first global route

   ====  ==============================================  ========  =======  ================  ======
   Step  Change                                          WNS ps    Hold ps  Overflow          Cells
   ====  ==============================================  ========  =======  ================  ======
   --    run 11 (pins on the spine edge, three lanes)    -102.3    +0.2     100,711, 5.39%    63,048
   a     crossbar pins north and south, three lanes      +11.7     -0.6     128,014, 6.02%    63,997
   b     four lanes, the first in the north band         -60.6     -7.8     70,556, 3.06%     62,705
   c     b with shares 0.34, 0.24, 0.18, 0.24 and a      -78.3     -7.7     94,741, 3.53%     --
         24 um fence
   d     b, and repeaters only where a net has loads     -52.2     -7.5     62,581, 2.57%     61,995
         or every second row
   ====  ==============================================  ========  =======  ================  ======

Step d is committed. Dropping the M6 to M7 layer range of the planned
stretches on top of step a moved 2,600 tracks of overflow from M6 to M2 and
M4 and was not kept. The overflow of step d lies at the spine in the three
channels and the north band's lane. The worst path at placement runs from
the centre lane's queue pointers to a lane-1 output register, through the
select's repeaters between the channels.

3 Clock tree
============

The stock tree of runs 10 and 11 reached the slices' clock pins at 562 ps
and the crossbar registers behind clock gates at up to 1,215 ps. Its first
buffers stood at the centre of all sinks, over a slice, and the legalizer
had moved them into the south band: the first two stages each drove about
400 um of wire, for 237 ps a stage. The new tree is a trunk of buffers up
and down the spine, one in each band and channel, fed by the root buffer
at the west port along the centre channel. Each band and channel has a tap,
on which the tree builder makes a tree inside that strip alone, and the
slices take their pins from the trunk in the channels beside rows 1 and 2
and rows 3 and 4. A chain of delay buffers ahead of each tap brings the
mean arrival at its registers to the slices' pin arrival plus 225 ps, the
middle of their own trees. The registers behind a clock gate arrived 130 to
150 ps after the free ones of the same tap, and hold repair put 10,111
buffers into the channels, so each strip's clock gates got a tap of their
own.

.. table:: Clock tree steps, on the placement of step d

   ==========================================  ==============  =========  ========  ============  ======
   Step                                        Latency ps      Setup ps   Hold ps   Hold buffers  Cells
   ==========================================  ==============  =========  ========  ============  ======
   stock tree (runs 10 and 11)                 562 - 1,215     -545.6     -224.9    1,482         75,922
   trunk, a tap a strip, delay chains          409 - 808       -196.2     -39.8     10,111        74,988
   and a separate tap for each strip's gates   387 - 762       -214.2     -42.9     7,299         72,257
   ==========================================  ==============  =========  ========  ============  ======

The latencies are at the top's registers and the slices' pins, before the
slices' own 203 to 245 ps. The taps' mean arrivals, slices' trees included,
lie between 665 and 685 ps. The 7,299 hold buffers of the last step sit
mostly on scan inputs, where a chain passes between registers of one tap
that the builder left up to 80 ps apart.

4 Route
=======

The top was taken through routing and extraction with the placement of
step d, the trunk with separate taps for the clock gates, and the core scan
chain stitched again after the tree leaf by leaf (commit 796ada6). That last
step took the tree stage from 7,299 to about 5,700 hold buffers and 72,257 to
68,898 cells. The global route after the tree still overflows, and the
detailed router ran its two passes, as in run 11. The repair on global
routes inserted 18,764 buffers in 15,538 nets against the detours of the
overflowed wires. The figures below compare the two runs, with the flow's
final timing on extracted wires.

.. table:: Routed top, runs 11 and 12

   ==========================================  ==================  ==================
   Figure                                      Run 11              Run 12
   ==========================================  ==================  ==================
   global route after placement                100,711, 5.39%      62,581, 2.57%
   cells after the tree                        80,670              68,898
   setup after the tree, SS                    -486.8 ps           -253.1 ps
   hold after the tree, FF                     -380.1 ps           -0.4 ps
   global route after the tree                 164,434, 11.69%     101,298, 6.51%
   router violations after two passes          477,868             455,139
   setup, extracted, SS                        -1,272 ps           -470 ps
   hold, extracted, FF                         -336 ps             -366 ps
   cells, routed                               96,285              77,314
   cell area, routed                           16,569 um2          14,986 um2
   SLVT share                                  21.9%               24.7%
   ==========================================  ==================  ==================

The overflow after the tree lies, as at placement, in the channels and the
north band's lane within 40 um of the spine (M2 37,748, M4 31,457, M6
28,789 tracks).

A first route of the trunk without separate taps for the clock gates, and
with the chain as placed (commit c78f0a2), gave 95,265 tracks over (6.17%)
after the tree, 442,094 router violations and 82,507 cells.

5 What remains
==============

The top's channels are full at the spine, and every repair after the tree
adds cells there. The next steps, in order: the registers within a tap still
spread by up to 80 ps (the descriptor input registers take hold buffers
against it), the repair on global routes should not buffer wires that only
the overflow made long, and the spine zone of each channel needs fewer of
the lanes' cells, for example by moving the queue entries of each slice to
its own side of the spine. The slice was rebuilt with its new pins and
signed off in full in both modes (setup -106 ps at SS, see
``signoff/pending``). The whole sign-off run of the top was not repeated on
this layout; the integration run's subsets judge it.
