.. ===========================================================================
.. 02_first_placement.rst : first placement of both levels
.. ===========================================================================

=================================
Run 02: first placement
=================================

1 Run
=====

Both levels were floorplanned, scanned and placed on the designed floorplan
with ENGINES_PER_SLICE = 2, at 709 ps from the first run, with scan
flip-flops and clock gates in. The top then had a first global route.
Pictures: ``pictures/02_slice_place.png``, ``pictures/02_top_place.png`` and
``pictures/02_top_congestion.png``, drawn by ``flow/common/picture.tcl`` and
the congestion map of ``flow/common/stage.tcl``.

2 Results
=========

The figures of both levels are listed below.

.. table:: Placement figures

   ===========================  ==================  ====================
   Figure                       subid_slice         subid_top
   ===========================  ==================  ====================
   die                          149.04 x 169.29 um  310.93 x 770.31 um
   utilization                  56.65%              90.2% (slices in)
   cells                        14,765              77,100
   scan flip-flops              4,639               20,139
   SLVT share                   12.2%               23.6%
   setup WNS / TNS at SS        -26 ps / -0.19 ns   -219 ps / -111.5 ns
   global-route overflow        768 tracks          790,889 tracks
   gcells over capacity         0.93%               21.5%
   ===========================  ==================  ====================

The slice's worst path ran from the result merge's output register to the
engine_result_data pins on the south edge. A later run of the same flow, on a
newer netlist, reached -4.6 ps.

The top's overflow covers the whole spine from the north band to the south
band and the M7 tracks over the slices next to it, on every layer::

   M6   overflow     134509 tracks  gcells over    94138
   M7   overflow     190777 tracks  gcells over    67569
   all  overflow     790889 tracks  gcells over 21.48% of 736295

The worst setup path runs through the request crossbar's arbitration into a
bank output register (edge 2 of the round trip)::

   u_request_crossbar.g_bank[7].last[0]  ->  u_request_crossbar.g_bank[7].u_output.q[60]
   slack -218.8 ps

3 Diagnosis
===========

The placer spread the top's units along the whole spine, although the plan
puts the crossbars at the die centre, each result-chain stage in its channel
and the dispatcher in the north band. Over a slice only M7 is free to the
top, and M7 runs north-south, so a wire can change its x position only in a
channel or a band. Every crossbar wire that leaves a slice's inner edge is
held in the spine's 12 um (about 770 vertical tracks) until the next channel,
and about 2,800 nets crossed the middle of rows 2 and 3 there. The long
paths are the crossbar's transport to rows 1 and 4 and the descriptor copies
that reach row 4 (about 600 um in one cycle, -210 ps).

4 Fix that followed
===================

Each top unit is given a placement region where the plan puts it (run 03),
the slice's crossbar pins are placed for the shortest route to the centre,
and ENGINES_PER_SLICE = 3 widens each slice, which adds M7 tracks over the
columns.
