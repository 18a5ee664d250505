.. ===========================================================================
.. 13_crossbar_halves.rst : crossbar halves in the bands, configuration bus
.. ===========================================================================

==============================================================
Run 13: crossbar halves in the bands and the configuration bus
==============================================================

1 Run
=====

Run 12 left the top overflowing after the clock tree by 101,298 tracks
(6.51% of gcells), at the spine in every channel and in the north band's
lane. About 1,230 wires crossed the spine, about 310 a lane, against about
570 horizontal tracks in a 12 um channel. The plan was changed and reviewed
(design review, findings Q1 to Q6):

* table writes reach the banks over a 19-wire configuration bus with a
  register stage ahead of each row, and the crossbars carry only the
  write's reserved slot;
* each crossbar is split by data bit into a north half in the north band
  and a south half in the south band, each with its own queues and
  arbiters, and the channels carry no crossbar;
* each band grows by a lane sized from the wires that cross the spine in
  it (design specification, section 6);
* the slice hashes the banks of the MAC-plus-VLANs and VLANs-alone
  templates in a register stage after its descriptor tap (section 3).

Both levels were built from commit 23395b0 (the merged sources) with
``make slice-gds slice-views top-place`` (8.5 minutes) and ``make top-cts``
(6 minutes), 4 threads a session. The testbench passed all its runs at
the top on the merged sources (``signoff run signoff/subid_top.toml --only
lock,design,bench``: 14 of 14 bench items, 1000 descriptors per 1,000
cycles in both windows, round trip 9 cycles).

2 Slice
=======

The slice routed with no violation. Its setup at SS moved from -126 ps to
-53 ps in the flow's final report. The bank-hash path of run 12 is gone, and
the worst path now runs from a descriptor tap register to the digest unit
of an engine, through the tap register's wire across the slice::

   descriptor_data[109]$_DFF_P_/QN   40.8 fF  283.3   183.5   458.3
   load_slew7462/Y (BUFx2)           24.8 fF  163.2   272.7   731.1
   _5721_/Y (INVx1)                                    176.2   907.3
   remote_length_held[1]/D                                     912.9
   slack (VIOLATED)                                            -53.3

The same tap registers drive the pins over the 320 ps slew limit (worst
540.6 ps at ``_5754_/A``). Their launch clock also comes 60 ps later than
the capture clock. Both are open.

.. table:: Slice, flow final report at SS

   ======  =====================================  ========  =========  ======  ======
   Run     Change                                 WNS ps    TNS ns     Hold    Cells
   ======  =====================================  ========  =========  ======  ======
   12      four lanes                             -126      -4.96      met     23,867
   13      bank hash stage, configuration bus,    -53.3     -3.61      +5.4    24,110
           control copies
   ======  =====================================  ========  =========  ======  ======

3 Top placement
===============

The floorplan counted 152 and 143 slice pins at the north and south half,
so 608 wires cross the spine in the north lane, and made both lanes 29.97
um tall. The die grew to 328.21 x 843.48 um (276,840 um2, limit 277,000).
The halves fill their lanes to 38% and 36%. The first global route after
placement overflowed 11,086 tracks (0.50%). None of it lay at the spine:
it lay in the outer halves of the channels between rows 1 and 2 and rows 2
and 3 (x 20 to 80 um and 240 to 300 um), where the result chain stages
stand. The nets through the worst gcells were the stages' own entries and
clock gates, their launch nets, planned repeater stretches and scan nets,
and the stages filled their fences to 60%. With the stages at 45% the
overflow fell to 4,501 tracks (0.24%), in the same places.

.. table:: Top, first global route after placement

   ==========================================  ========  =======  ================  ======
   Layout                                      WNS ps    Hold ps  Overflow          Cells
   ==========================================  ========  =======  ================  ======
   run 12, four lanes                          -52.2     -7.5     62,581, 2.57%     61,995
   run 13, halves in the bands, stages 60%     ..        ..       11,086, 0.50%     ..
   run 13, halves in the bands, stages 45%     -22.3     -0.3     4,501, 0.24%      63,413
   ==========================================  ========  =======  ================  ======

Picture: ``pictures/13_top_congestion.png`` (global route after
placement).

4 Top clock tree
================

The tree stage (``make top-cts``) made no copy of a clock gate, since every
gate's registers now stand in one fence. Its balancing, however, aims every
tap at the latest one, and the latest was the tap of the south band's
gated registers, at 789 ps in the first round against 524 and 533 ps for
the slices' registers (their pins plus 225 ps). Every other tap, the
slices' own included, then got a chain of delay buffers, and all came out
between 807 and 830 ps::

   cts: round 1 tap gated_0 at 789.0 ps, 0 delay buffers, 0 wanted
   cts: round 1 tap slices_1 at 523.6 ps, 0 delay buffers, 11 wanted
   cts: round 1 tap 2 at 335.1 ps, 0 delay buffers, 18 wanted
   cts: tap slices_1 at 829.9 ps with 12 delay buffers

Hold repair then found 6,549 endpoints, inserted 13,284 buffers and ran out
of room in the rows (RSZ-9913). The worst hold endpoints are scan inputs of
the south half's queue entries and of a result chain stage (-142 ps). The
worst setup endpoints are the enables of the north half's queue clock gates
and of the punt queue's (-203 ps), timed against the gates' early clock.
The global route at the start of the route stage overflowed 141,863 tracks
(8.09% of gcells), in the outer halves of all three channels, where the
result chain stages and the new buffers stand. The route stage was stopped
there, and the top was not detailed-routed in this run.

.. table:: Top after the clock tree

   ==========  ========  =======  ======  =================  =======
   Run         WNS ps    Hold ps  Cells   Global route       Latency
                                          after the tree     ps
   ==========  ========  =======  ======  =================  =======
   12          -253      -0.4     68,898  101,298, 6.51%     387-762
   13          -203      -142     86,556  141,863, 8.09%     510-1,060
   ==========  ========  =======  ======  =================  =======

A second tree run aimed every tap at the slices' registers instead, with
no chain on the slices' taps and none on a tap later than them. The taps
then spread from 520 ps (the slices and the strips' free registers) to
786 ps (the south band's gated registers), and hold repair found 10,212
endpoints, inserted 15,493 buffers and left -413 ps (setup -226 ps). That
was worse, and the change was not kept.

.. table:: Tree balancing, top after the clock tree

   =================================  =======  ==================  ========  =======
   Balancing                          Taps ps  Hold endpoints,     WNS ps    Hold ps
                                               buffers
   =================================  =======  ==================  ========  =======
   every tap to the latest (kept)     807-830  6,549, 13,284       -203      -142
   every tap to the slices            520-786  10,212, 15,493      -226      -413
   =================================  =======  ==================  ========  =======

The cause to fix next is the tree, not the crossbars: the gated branch of
the south band must reach its registers no later than the slices' target,
so that no tap waits for it, and the slices' taps must keep no delay chain.
Until then hold repair fills the channels.

5 Checks on run 13
==================

On run 13's placed databases, the sign-off command's early runs passed at
both levels (top: placement, exceptions, constrained and sdc), the
floorplan and scan check (``make check``) passed, the target checks passed
on the slice and on the top after the tree but for the routing items (no
wires yet), and the scan shift ran through all 4 slice chains and all 34
top chains (top on its placed netlist). The testbench passed 14 of 14 bench
items at both levels on the merged sources with the new tests (commit
6624e0c). Mutants, coverage and equivalence were not run on these sources.

6 What is open
==============

* The overflow left at placement lies by the result chain stages of the
  channels between rows 1 and 2 and rows 2 and 3 (M2, M4 and M6).
* Findings Q1 (key bits 9 to 0 still on the ports), Q3 (the base's
  GENERATION write over the configuration bus) and Q5 are not built, and
  Q2 and Q4 are not timed.
* The tree's balancing and the hold repair that fills the channels,
  section 4; the global route after the tree overflows 8.09% of gcells.
* The slice's tap-register paths, above.
* No sign-off subset was run on run 13's layouts.
