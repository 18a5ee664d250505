.. ===========================================================================
.. 17_top_routing.rst : top detailed routing, spine and upper layers
.. ===========================================================================

==========================================================
Run 17: the top's detailed route, spine and upper layers
==========================================================

1 Run
=====

Run 14 left the top's first detailed pass with 166,895 violations although
the global route after the tree overflowed only 0.03% of its gcells. Run 17
looked for the cause on that build (commit 656c760 sources, rebuilt on
commit 9280d2a with the same figures) and judged each change by the
router's own routability check on the placed design, then by the route
stage's first detailed pass on the tree of the same change. All trials ran
at 4 threads. The flow kept in commit 6d92048 combines the changes of
trials A and A2.

2 Cause
=======

The layout tool's routability check, which routes a copy of the placed
design in detail without timing, foretold 799,104 violations on run 14's
placement, 54% of them in the 12 um spine beside the slice rows, where no
cell of the plan stands. Its tightest area asked for 1.47 times what
detailed routing fills with ease.

The global route's guides showed why. The planned stretches of the
crossbar nets ran up the spine on M3 and M5 for the whole height of a row,
for example a response bit from the south lane at x 166.7 um to its
repeater at the spine end of the next channel (y 34 to 234 um on M5 and
M3). Three things put them there:

* The per-net layer range that place.tcl gives the stretches (M6 and M7)
  is not kept in the saved design, and a global route in the same session
  with the range set gave the same overflow, track for track, and the same
  guides in the spine, so the range does not steer the global route.
* A response stretch took the x of its driver, a crossbar cell at the
  spine, until the strip of its loads, and the slices' request and
  response pins stood in name order, so the lookup request and bank
  response buses ended at the spine side of each slice. Of the launch
  buffers in the channels, 438 stood within 8 um of the die's centre line.
* The timing repairs after placement moved launch buffers up to 20 um
  along the channels towards the crossbar cells at the spine (for example
  the launch of u_slice6/lookup_req_data[33] from x 143.7 to 157.2 um).

The global route also counted the die's 0.43 um margins beside the rows at
their full lower-layer tracks. Most of the 99,879 violations that the
check found beside the rows away from the spine lay in those margins.

Where the spine was relieved, the detailed router's violations lay on M6,
M7 and V6: 87,962, 35,638 and 18,020 of 193,724 in trial A, mostly
shorts and end-of-line keep-outs on the stretches' via stacks. The global
route, which chooses layers by resistance, gives the long stretches to M6
and M7 first, and with a tenth of their tracks kept back it fills them
beyond what the router can wire around the grid's straps and the via
stacks of every repeater.

3 Changes
=========

* Trial A: the slice's crossbar pins of each half are interleaved, each
  bus spread over the whole span, and keep 6 um off the slice's edge at
  the spine. A stretch that leaves a band takes the x of its next loads
  from the first channel on, so that it turns in the band. The planned
  repeaters are legalized and fixed before the repairs. The global route
  keeps a fifth of M2 to M6 in the spine beside the rows and none in the
  die's margins there.
* Trial B: as A, with the repeaters of a channel spread over its rows,
  seven rows apart, and the launch of a net that leaves a band standing at
  the band's edge below its loads.
* Trials A1 and A2: as A, with more of the upper layers kept back in the
  global route (A1: M6 0.35, M7 0.25; A2: M5 0.20, M6 0.50, M7 0.35,
  against 0.10 on all three before).

4 Results
=========

The figures of each trial are listed below. The routability check ran on
the placed design with the spine and margin limits (A and B) or without
them (run 14's placement). The global route and the detailed router's
counts are those of the route stage, whose detailed route stops after its
first optimization pass.

.. table:: Top routing trials

   ======  ============  ================  ==============  ============  =========
   Trial   Routability   Global route      Detailed,       Detailed,     WNS after
           check         after the tree    initial route   first pass    the pass
                         (tracks, gcells)                                (ps)
   ======  ============  ================  ==============  ============  =========
   run 14  799,104       257, 0.03%        1,363,940       166,895       -469
   A       471,098       855, 0.09%        557,607         193,724       -466
   B       451,521       5,828, 0.53%      407,225         166,396       ..
   A1      ..            21,757, 1.70%     312,106         34,736        -369
   A2      ..            46,632, 2.91%     309,036         31,615        -403
   ======  ============  ================  ==============  ============  =========

The limits beside the rows alone took the check's count on run 14's
placement from 799,104 to 484,478 and trial A's rows from 25,446 router
violations to 8,804. The upper-layer margins of A2 then cut the first
pass's count by a factor of six. The global route's overflow grows with
those margins, because it is counted against the reduced capacity.

A2's violations after the first pass lie in the bands (16,067 in the
north band, 9,571 in the south band), most within 10 um of the spine where
the crossbar lanes cross it, and still mostly on M6.

5 Further passes
================

A second call of the detailed router on A2's route went from 31,615 to
15,537 violations in its first iteration and then up to 95,457 over the
next four, and repeated single-iteration calls ended at 43,208 each. The
route does not converge with these settings, so the stage still stops
after its first optimization pass.

The flow of commit 6d92048 rebuilt both levels from synthesis and
reproduced trial A2's counts exactly (309,036 violations after the initial
route and 31,615 after the first pass). Its global route of the route stage
is shown in ``pictures/17_top_congestion_route.png``: the spine beside the
rows shows red because its overflow is counted against the fifth of its
tracks that the limits leave, while the detailed router left only 375
violations beside the rows. The stopped route is shown in
``pictures/17_top_final.png``.

5.1 With the slice of run 18
----------------------------

The slice of run 18 (commit ad0d0ad) changed the slices' timing views:
their clock arrives about 30 ps later. The top built on them took 86,599
cells after the route stage's repairs (77,126 before), its hold repair
stopped at its buffer limit, and the first pass left 175,008 violations.
Of these, 73,434 lay in the die's 0.43 um margins beside the slice rows,
on the result chain's stretches, which the global route had run down them
on M5 and M6 although its capacity there was cut to nothing. The margins
are therefore closed below M7 by routing obstructions in the floorplan
(commit 076ffdc), and the first pass then left 98,270 violations with
82,305 cells. The count of the first pass thus moves by a factor of three
with the repairs that fill the channels and bands, and 31,615 is not a
stable figure of the flow.

6 Not checked
=============

* Timing on the stopped route is dirty-route timing. The worst paths are
  those of run 14 (the reset input's detour, bank requests to the lower
  rows).
* Trial B was not taken with A2's margins to the end of its route; its
  global route had not finished when the flow was chosen.
