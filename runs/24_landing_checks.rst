.. ===========================================================================
.. 24_landing_checks.rst : routed checks of the landing, top records
.. ===========================================================================

===================================================================
Run 24: the landing judges both routed levels; the tops recorded
===================================================================

1 Run
=====

Run 24 builds no layout. It works on the layouts of run 22 (built at
commit 014146e) with the scripts of commit 1bc290c. Times below are wall
times on this machine, with up to three sign-off runs side by side.

2 The routed top in the landing
===============================

Before this run, the landing routed the top but failed on nothing that the
route left. The top's route stage ends after its last router call with
whatever violations remain, the top's sign-off run in the landing was the
early run on the placed DEF, and the routing-layer check counts only the
layers that wires use. The routed slice was already held to the sign-off
command's routing and slack checks.

Two steps now judge the routed databases:

* ``tests/check_routed.tcl``, one of the target checks of both levels
  (``make targets``), fails on a signal or clock net of two or more pins
  without a wire, on an open, dead end or ring of the wiring, and on any
  violation of the router's own rule check (``drt::check_drc``, run as the
  router checks) on the final wires. It reads final.odb, so a mend made
  after the last routing call counts;
* ``tests/ci.sh`` runs ``signoff run signoff/subid_top.toml --only slack``
  on the routed top beside the top's target and equivalence checks. The
  step passes only on a verdict line with exit code 0, so a miss that
  ``signoff/pending`` does not list fails the landing.

On run 22's layouts both levels pass the new check::

   check: subid_slice/routed
   PASS wired: 0 of 23453 nets with two or more pins have no wire
   PASS connected: 0 opens, dead ends or rings in the wiring
   PASS router_violations: 0 violations () in routed.drc.rpt
   check: subid_top/routed
   PASS wired: 0 of 69976 nets with two or more pins have no wire
   PASS connected: 0 opens, dead ends or rings in the wiring
   PASS router_violations: 0 violations () in routed.drc.rpt

Note that the slice's last detailed-route report (route.drc.rpt) still
lists one cut-spacing violation on V5. The router's clean-up after that
call mended it ("1 markers left; solved"), and the check on the final
wires finds none. ``make targets`` took 18 s for both levels.

The check was seen to fail on a copy of the routed slice written by
``tests/cases/bad_database.tcl`` with case ``open_and_short``, which takes
the wire off net _0001_ and moves one BUFx2 cell a site east::

   FAIL wired: 1 of 23453 nets with two or more pins have no wire _0001_
   FAIL connected: 31 opens, dead ends or rings in the wiring
   FAIL router_violations: 4 violations ({Metal Spacing} 2 {Min Area} 2)

On the placed top it fails with all 64,638 nets unwired.

The sign-off slack check of the routed top took 3,307 s (55 minutes wall,
one core busy, 6.3 GB at most) with ``-j 3``, which ran one timing run at a
time. It ends open on the listed setup and hold misses::

   OPEN  slack        28 of 36 items passed, 3307 s
   figures: period_ns=0.709 setup_slack_ns=-0.48255 hold_slack_ns=-0.011705

The sign-off command's routing check of the top took 60 to 170 minutes on
one core and about 8 GB in runs 22 and 23, which is too long for a
landing. It stays out of it and is listed as ``ci_top_routing`` in
``signoff/pending``; ``make signoff`` runs it.

3 One engine a slice
====================

The interface specification promised at least 0.60 descriptors a cycle
with one engine a slice, and the testbench checked 600 per 1,000 cycles,
14% below the requirements' figure of about 0.7. Both now state 0.66
(660). ``make bench-engines`` reads 680 and 1000, as before. A copy of the
testbench with the minimum at 690 ended ``BENCH FAIL`` on the same 680.

4 Records
=========

Two runs set out to write the figures that ``runs/signoff.csv`` lacked for
both tops, one run for each top, side by side from 15:12:

* ``signoff run signoff/subid_top.toml --only
  power,slack,routing,constrained,exceptions --record -j 4``;
* ``signoff run signoff/subid_top_eco.toml --only constrained,exceptions
  --record -j 2``.

Each run timed one mode and corner at a time, about 10 minutes each, before
its timing audit began (16:24 and 16:29). The base top's slack check ended
open after 4,322 s with the figures of section 2.

The ECO top's run ended at 18:50 after 12,676 s. Both checks pass, the
four figures went into ``runs/signoff.csv``, and the record check failed
only on its pending row, which is removed::

   PASS  exceptions   3 of 3 items passed, 12676 s
   PASS  constrained  19 of 19 items passed, 12676 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row
         subid_top_eco:record: remove the row
         note: 4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=93536 exceptions=8 excepted_endpoints=384
   max_delays_ns=0.709

The base top's run ended at 19:25 after 15,084 s. Its checks pass but for
the listed slack, nine figures went into ``runs/signoff.csv`` (among them
the wire length of run 22's top, 2,608,420 um, in place of an older
layout's 2,693,250 um), and the record check failed only on its pending
row, which is removed::

   OPEN  slack        28 of 36 items passed, 4322 s
   PASS  exceptions   3 of 3 items passed, 13651 s
   PASS  constrained  19 of 19 items passed, 13652 s
   PASS  power        4 of 4 items passed, 14500 s
   PASS  routing      6 of 6 items passed, 15084 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row
         subid_top:record: remove the row
   figures: wire_length_um=2.6084e+06 power_mw=512.86 period_ns=0.709
   setup_slack_ns=-0.48255 hold_slack_ns=-0.011705 timed_endpoints=93536
   exceptions=8 excepted_endpoints=384 max_delays_ns=0.709

The routing check ended last, 15,084 s after the run began; the run gives
no separate time for it.

5 Gate-level runs of the tops
=============================

The sign-off command's gate-level check had not been run on the tops of
run 22. ``signoff run signoff/subid_top.toml --only gatesim`` and the same
for the ECO top ran beside the record runs. Each runs the testbench's tests
on the synthesized and the routed netlist, from three random starts and
from all ones::

   PASS  gatesim      22 of 22 items passed, 3413 s      (subid_top)
   PASS  gatesim      24 of 24 items passed, 3276 s      (subid_top_eco)
