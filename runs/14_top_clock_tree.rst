.. ===========================================================================
.. 14_top_clock_tree.rst : top clock tree without fences, first full route
.. ===========================================================================

========================================================
Run 14: the top's clock tree without fences, and routing
========================================================

1 Run
=====

Run 13 left the top after the clock tree with 13,284 hold buffers, latency
from 510 to 1,060 ps and a global route that overflowed 8.09% of gcells.
This run found the cause in the fences, rebuilt the tree stage, and took
the top to detailed routing once for the first time with a clean global
route. The slice and the synthesis were run 13's (commit 23395b0 sources).
Each tree run was ``make top-cts`` in a worktree of its own at 4 threads
(3 to 8 minutes), the global route was the route stage's first command
run alone (1.5 to 3 minutes), and the route was ``make top-route`` at 8
threads.

2 Cause
=======

Every unit of the top is placed in an exclusive fence (a region whose
type keeps all other cells out). The tree builder's new buffers belong to
no fence, so its legalizer moved them out of the fences, to the nearest
free rows, which are at the spine and between the units. The tree of one
token bucket's level register (24 flip-flops within 16 um) showed it::

   fences kept      1 gate, 30 buffers, leaves at (158.8, 67.8), 1,929 um of wire, 233 ps
   fences removed   1 gate, 1 buffer at (143.4, 9.4), 36 um of wire, 60 ps

Over the whole top the tree had 9,239 buffers and 541 mm of wire. The
south band's gated registers, whose leaves stood furthest from them, came
out latest (gated_0 in run 13), and every other tap was delayed to them.
The long leaves also crossed the slices on every layer, which is the
overflow over the slices in run 13's global route after the tree.

3 Fix
=====

The tree stage now removes the fences before the tree, because they have
done their work at placement. It builds the trees behind the clock gates
first and the tree from the root after them, so that the builder knows
the delay behind each gate. The slices are sinks of the same tree, and the
builder balances them by the clock tree delay in their timing views. The
trunk, the taps and the delay chains of run 13 are gone, and the gates use
a three-times cell (ICGx3). The runs below compare these steps.

.. table:: Top after the clock tree, stage figures at SS

   ====  ===================================  ========  ========  =======  =======  ======  ===========
   Tree  Change                               WNS ps    TNS ns    Hold ps  Hold     Cells   Overflow
                                                                           buffers          after tree
   ====  ===================================  ========  ========  =======  =======  ======  ===========
   13    trunk and taps, fences kept          -203      -57.5     -142     13,284   86,556  8.09%
   a     gates first, root after, fences      -167      -77.1     -11.7    9,719    83,295  8.96%
         kept
   b     as a, fences removed                 -96.3     -25.2     -4.6     2,701    68,363  0.24%
   c     as b, one pass from the root         -120      -37.5     -4.5     4,038    70,072  ..
   d     as b, result chain stages at 30%     -110      -40.9     -2.0     3,860    ..      0.00%
   e     as d, buffers up to 160 um apart     -69.9     -26.2     -2.8     4,446    70,138  0.03%
   ====  ===================================  ========  ========  =======  =======  ======  ===========

Tree e is the one kept (commit 051c5e9). Its registers arrive between 580
and 616 ps at SS, and the slices' registers, taken as their pins plus
235 ps, between 546 and 561 ps. Run 13's tree spread from 510 to 1,060 ps.

The overflow of tree b lay at the outer ends of the upper channels and
over the slices' outer edges, on the result chain stages' launch and
repeater nets (3,807 tracks). With the stages at 30% of their fences, the
global route after placement overflows 164 tracks (0.02%) and the one after
tree e 289 tracks (0.03%), none at the spine.

Picture: ``pictures/14_top_congestion_cts.png`` (global route after tree
e).

4 Timing after the tree
=======================

The paths that miss after tree e start at the descriptor inputs (562
registers of the input stage and 27 of the dispatcher's next-engine
choice). The inputs have no hold budget beyond the mean clock arrival, so
hold repair puts buffers on them, and the 5% derates on about 600 ps of
latency take about 60 ps from both checks. The scan ports' feed-through
wires to the slices missed by up to 110 ps with 30% of the period outside;
scan enable is held low in the functional mode, so their budget there is
now 10% (commit 8ad3c09). An attempt to clock the descriptor input
registers two tree levels earlier moved the miss to hold on the
dispatcher's own paths into them (-34 ps) and was not kept.

5 Detailed route
================

Tree d was taken to the route stage (``make top-route`` at 8 threads). At
the global route of that stage, setup read -526 ps on a bank request from
the north half to slice 4, and repair added 8,385 hold buffers. The
detailed route then went as follows::

   initial route        226,857 violations
   1st optimization     163,872 violations
   2nd optimization   1,775,242 violations (1,477,147 shorts on M7)
   after cleanup        205,457 violations
     1135 at ( 167.48 599.41 ) - ( 170.35 602.35 ): more nets than tracks
     780 at ( 168.18 425.78 ) - ( 170.28 434.35 ): more nets than tracks

Half of the violations lie within 10 um of the spine, mostly on M7, M6
and V6, on the launch and repeater nets between the slices' crossbar pins
and the bands. The worst places are where the spine meets a channel. The
route was stopped after the second optimization pass, because it did not
converge. A global route with 40% of M6 and M7 kept back, as a measure of
the margin, overflowed 14,134 tracks (0.67%), at the spine in both lanes
and at the channel mouths. The vertical demand along the spine on M7 is
therefore within about a tenth of its tracks, although the global route
with the usual 10% margin shows no overflow there.

6 Rebuild on the Q1 to Q5 sources
=================================

Both levels were built again from commit 656c760, with key bits 9 to 0 off
the request ports, the request split at bit 40, the SDC read again after
the wires are estimated, and the top's route stopped after its first
optimization pass (``make top-cts`` 15 minutes from synthesis, ``make
top-gds pictures`` 9 minutes, 8 and 6 threads). The floorplan counted 136
and 139 pins a slice at the two halves, 556 wires across the spine, and
made the lanes 27.54 um tall, so the die is 327.35 x 838.62 um.

.. table:: Top on the Q1 to Q5 sources

   ===============================  ========  =========  =======  ======  ==================
   Stage                            WNS ps    TNS ns     Hold ps  Cells   Global route or
                                                                          router violations
   ===============================  ========  =========  =======  ======  ==================
   placement                        +3.9      0.0        -0.4     61,916  27 tracks, 0.00%
   clock tree                       -87.1     -39.9      -18.1    69,116  ..
   route, global route              ..        ..         ..       ..      257 tracks, 0.03%
   route, detailed                  -469      -256.0     -0.5     80,422  166,895
   final, extracted                 -400      -139.2     +3.1     80,422  ..
   ===============================  ========  =========  =======  ======  ==================

Repair at the global route added 5,880 hold buffers. The router's initial
route left 1,363,940 violations and its first optimization pass 166,895.
The worst extracted paths are a detour of the reset input to its
synchronizer (-400 ps against its 709 ps bound) and bank requests from the
north half to slices 4 to 7 (-205 ps), whose repeater stretches drive
wires of about 120 fF with up to 980 ps of slew. After the tree the top's
registers arrive between 650 and 685 ps at SS and the slices' registers
(pins plus 235 ps) between 601 and 613 ps.

Pictures: ``pictures/14_top_congestion_route.png`` (global route of the
route stage) and ``pictures/14_top_final.png`` (the stopped route, with M7
over almost every slice).

7 What is open
==============

* Detailed routing of the top: the M7 demand along the spine and at the
  channel mouths, where the configuration stages also stand. Finding Q1
  (key bits 9 to 0 off the ports) removes 20 wires a slice.
* Setup at the descriptor inputs after the tree (-70 ps) and on the
  request paths to the lower slices at the global route (-526 ps).
* The slices' registers stand about 45 ps ahead of the top's.
* The sign-off timing subset on the dirty route is recorded in the
  pending rows of the top.
