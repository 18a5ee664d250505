.. ===========================================================================
.. 03_top_regions.rst : top units in their regions, crossbar lanes
.. ===========================================================================

==================================================
Run 03: top units placed by plan, crossbar lanes
==================================================

1 Run
=====

Run 02 left the top with its logic spread along the whole spine. This run
series, with ENGINES_PER_SLICE = 3 from its sixth step, placed each top unit
in the band or channel that the plan gives it and judged every step at
placement and first global route (4 threads, about 2 to 5 minutes a run).
The last row is the committed flow, built by ``make all``. Pictures:
``pictures/top_place.png``, ``pictures/top_congestion.png``,
``pictures/slice_place.png`` and ``pictures/slice_floorplan.png``.

2 Steps
=======

The main steps and their figures are listed below. Setup is at SS with OCV
on estimated wires.

.. table:: Top placement steps

   ====  ========================================================  ========  ========  ==============  ======
   Step  Change                                                    WNS ps    TNS ns    Overflow        Cells
   ====  ========================================================  ========  ========  ==============  ======
   a     committed flow of run 02, three engines a slice           -350      -367      1.07 M, 33.5%   85,012
   b     a fence for each unit where the plan puts it; repair      -687      -90.0     620 k, 17.5%    68,293
         buffers join the fence they stand in
   c     one planned repeater in each channel on every net that    -571      -60.6     519 k, 14.0%    62,569
         crosses a row of slices, on M6 and M7
   d     crossbars split by bit into three lanes: row 1/2          -322      -8.2      296 k, 9.8%     64,932
         channel, centre channel, row 3/4 channel
   e     lanes of a third each across the channels' width;         -280      -74.0     140 k, 7.2%     63,889
         layer margins M2 0.35, M3 0.25, M4 0.2, M5 to M7 0.1
   f     second repair after legalization                          -138      -2.9      138 k, 7.2%     64,681
   g     slice's inner-edge pins ordered by lane along the whole   -34       -0.26     94 k, 4.9%      64,727
         edge
   h     ``make all``: register file between merge and buckets     -63       -0.24     108 k, 5.7%     64,458
   i     dispatcher's credit tests registered (RTL, commit         -1.4      -0.001    115 k, 5.95%    64,099
         f13e69d)
   ====  ========================================================  ========  ========  ==============  ======

3 Diagnosis
===========

Three causes were found in turn. First, buffers that repair added stayed in
the fence of their driver and were dragged up to 650 um back to it. Second,
the crossbar's switch (8 queue heads of 103 bits into 8 bank selects) needs
about 800 wires across any cut through it, against about 700 horizontal
tracks in one 12 um channel and 770 vertical ones in the spine; splitting the
switch by bit into three lanes spreads it over three channels, with the
arbiters and pointers in the centre lane. Third, with the crossbar pins
bunched on the slice's inner edge, each row's 572 port wires ran half a slice
along the spine; spread along the whole edge and ordered by lane, they reach
their lane directly.

After step h, the six failing ends were all in the dispatcher's engine choice
for 24 engines, 520 to 565 ps of logic on wires under 40 um. The credit and
spacing tests are now registered from the counters' next state and the engine
number is encoded after the choice register, with the same behaviour (the
bench passes unchanged).

4 Result
========

Placed timing at SS meets the aim of about -35 ps at both levels::

   subid_top    setup_wns_ss_ps  -1.35   setup_tns_ss_ps  -1.35   (u_reg_file.bucket_read_port -> u_buckets.read_level)
   subid_slice  setup_wns_ss_ps -12.95   setup_tns_ss_ps -42.73   (u_bank.bank_rsp_data[6] -> bank_rsp_data[6])

The descriptor copies need no extra register stage: with a repeater in each
channel, row 4's descriptor arrived at 519 ps against 638 ps required in
step h, and the crossbar ports had 61 to 158 ps to spare.

The first global route still overflows at the die centre, in the spine
beside rows 2 and 3 and in the three lanes::

   M2   overflow      27725 tracks  gcells over    10393
   M4   overflow      28530 tracks  gcells over    17309
   M6   overflow      32991 tracks  gcells over    31207
   all  overflow     115096 tracks  gcells over  5.95% of 789336

This is open (R1). Detailed routing is not started with this overflow. The
remaining options change the plan and need its review: moving the crossbar
ports of rows 1 and 4 to the slice's north edge, or splitting the crossbar
into two halves that serve four banks each, so that fewer wires meet at the
centre. The 12 um limits on the spine and channels stand.

5 Not checked
=============

Hold is judged with ideal clocks only (-6.8 ps at the top, -6.5 ps in the
slice, before any hold repair). No clock tree, detailed routing or extraction
was run, and the slice's timing views come from its placed database.
