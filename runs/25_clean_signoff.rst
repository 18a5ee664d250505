.. ===========================================================================
.. 25_clean_signoff.rst : make signoff from an empty build folder
.. ===========================================================================

=================================================================
Run 25: make signoff from an empty build folder
=================================================================

1 Run
=====

``make signoff SIGNOFF_THREADS=3`` was started at 20:32 UTC on an empty
build folder with the Makefile of commit 65b4e2a, whose layout scripts,
RTL and sign-off configurations are those of commit 0d686af. Times below
are wall times on this machine. Beside it, the routed top's LVS and DRC
checks ran in a sign-off run of their own (section 4).

2 What failed from a clean checkout
===================================

From a clean checkout at commit 0d686af, ``make signoff`` failed on items
that no pending row lists:

* every check of the ECO slice that reads its design files or its
  synthesized netlist (design, rtl, bench, coverage, gatesim, power, ir,
  macros, size, equiv), because the ECO sources in ``build/eco`` and the
  ECO synthesis were no prerequisite of its sign-off run. The ECO top's run
  depends on the ECO slice's, so it did not run;
* the top's LVS and DRC, on ``gds/cells`` (``subid_slice is not drawn as in
  its library``), because the top's GDS took the slice's GDS only where
  that file existed as make started. On an empty build folder the slices
  were merged as empty cells.

Three more faults of the same kind were found in the Makefile while these
were traced. The ECO synthesis key held the ECO sources as found when make
started (none on an empty folder) rather than the base RTL and the
patches. The project's own checks had no layout prerequisite, and those
that pick each level's last netlist when make starts would have taken the
placed netlists.

3 Fix
=====

* The top's GDS always depends on the slice's GDS and LEF.
* Both ECO sign-off runs depend on the ECO synthesis, whose rule writes
  the ECO sources first. Its key holds the base RTL and the ECO patches.
* The own checks run in a make of their own once the hand-off files and
  every view are built (target ``signoff-checks``), so they take the
  routed netlists.

4 Results
=========

Every layout and the hand-off were built again from nothing in 50
minutes: the slice's GDS at 20:37, the ECO slice's at 20:38, the top's and
the ECO top's at 21:21 and the hand-off of both revisions at 21:22. The
layouts are those of run 22. The flow's final figures are the same (slice
21,742 cells and setup -8.88 ps; top 67,033 cells, setup -329.52 ps, hold
-8.82 ps and a global route 2.76% over against its margins; ECO slice
21,860 cells and setup -13.39 ps), and the feed points equal the committed
set.

The own checks ended at 21:24:

.. table:: Own checks in run 25

   ======================  =================================================
   Check                   Result
   ======================  =================================================
   targets                 pass at both levels, routed check 0, 0 and 0
   equivalence             every netlist equivalent, the routed top's
                           through its placed netlist (67 s)
   scan shift              4 slice chains and 34 top chains pass
   four-state              pass at both levels
   ECO counts              118 added, 0 moved
   flat timing             fail, as listed (setup -328.49 ps on 2,347
                           endpoints, hold -6.43 ps on 16, 3,771 drivers
                           without parasitics)
   clock arrival           fail, as listed (75.10 ps and 42.04 ps from the
                           mean, 1,061.06 ps unshared at SS)
   ======================  =================================================

The slices' whole runs::

   signoff: subid_slice ended 21:50: SIGNOFF OPEN subid_slice (not signed
   off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults
   signoff: subid_slice_eco ended 21:56: SIGNOFF OPEN subid_slice_eco (not
   signed off): 29 passed; open: slack; not applicable: antenna, rebuilt,
   levels, faults

Each misses setup at SS by the figures of its pending row (-8.1 ps on 4
endpoints, -8.9 ps on 9). In the ECO slice's run the ten checks that had
failed for want of files pass, and its record check passes against
``runs/signoff.csv``.

The separate run ``signoff run signoff/subid_top.toml --only lvs,drc -j 6``
on the routed top::

   PASS  lvs          7 of 7 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 5649 s
         note: the deck ran on 555 of the die's 2772 windows; --seed draws others
         note: 334446 markers lie in 14 rules that stock blocks break too, and are not judged

The GDS's cells now match the database, the connections were traced, and
the DRC markers are those of run 22.

The tops' whole runs in ``make signoff`` started at 21:50 (base) and 21:56
(ECO). At 01:50, when this record was written, each had passed 18 checks
(lock, size, structure, design, equiv, rtl, crossings, placement, grid,
macros, lvs, bench, coverage, gatesim, parasitics, corners, power and
mutants) and was open on slack and electrical with the figures of their
pending rows (base top setup at SS -482.55 ps on 3,156 of 46,490
endpoints; ECO top also min_period -13.4 ps at each slice; 3,918 pins over
the slew limit at SS). The ECO top's LVS passes with the ECO slice drawn.
Their IR drop, routing, DRC, timing audit (sdc, constrained, exceptions,
clocks), record, levels and goals checks had not ended, and the runs were
stopped at 01:50, so ``make signoff`` did not reach its end and
printed no wall time.
