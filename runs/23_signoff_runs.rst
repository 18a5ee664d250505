.. ===========================================================================
.. 23_signoff_runs.rst : the routed top's timing audit, both revisions judged
.. ===========================================================================

======================================================================
Run 23: the routed top's timing audit and the ECO revision's sign-off
======================================================================

1 Run
=====

Run 22 left the routed top's constraint, SDC, exception and clock checks
unjudged, because the timing audit that they share ran past its time-out,
and did not judge the ECO revision on run 22's layouts. Run 23 builds
nothing new: it runs the sign-off command on the layouts of run 22 (built
at commit 014146e, the ECO slice on that base), with the sign-off
configurations of commit 8e50a0e, in parts side by side on 15 cores. The
ECO top's layout, timing and DRC runs began while its frozen table (section
3) still stood, which touches no other check. Times below are wall times
under that load.

2 The timing audit
==================

The configurations of both tops now set patience 8 (160 minutes for the
audit). ``signoff run signoff/subid_top.toml --only
sdc,constrained,exceptions,clocks -j 4`` ran the audit in func at SS from
08:12 to 09:35 (83 minutes) and then in shift at SS, 13,044 s for the
whole run. Run 22's reading that the audit had stopped near its last
endpoint was wrong: the file it had written (46,038 lines) held the data
pins, the SDC and part of a pass over the 942 ports; a whole audit in func
at SS writes 95,108 lines, 46,808 of them for the timed endpoints. The
audit in shift at SS took 82 minutes.

All four checks pass; each failed only on its pending row, which then had
nothing under it::

   FAIL  exceptions   3 of 4 items passed, 13044 s
         fail pending/*: nothing fails under the pending row
         subid_top:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 13046 s
   FAIL  constrained  19 of 20 items passed, 13046 s
         note: timed by set_max_delay alone, with no port budget:
         core_rst_n, ring_rst_n
   FAIL  sdc          21 of 22 items passed, 13048 s
   figures: timed_endpoints=93536 exceptions=8 excepted_endpoints=384
   max_delays_ns=0.709

The four rows are removed. The clock check reads a port-register spread of
13.9 ps at SS against 35.45 ps, clock slew 25.3 ps at TT, and 20,214 clock
pins in each mode. The ECO revision's top (below) gives the same figures.

3 The ECO revision
==================

The ECO slice's whole run (``signoff run signoff/subid_slice_eco.toml -j
4``)::

   SIGNOFF FAIL subid_slice_eco (not signed off): 28 passed; failed:
   record; open: slack; not applicable: antenna, rebuilt, levels, faults

Setup at SS reads -8.9 ps on 9 of 13,278 endpoints, the figures of run 16
(its pending row). Record failed because runs/signoff.csv had no row for
the ECO slice; ``--only bench,size,placement,routing,power,slack,
constrained,exceptions --record`` wrote its 20 figures (power 59.43 mW,
setup -8.857 ps, hold +3.47 ps, 27,126 timed endpoints, 2 exceptions).
A second whole run of the ECO slice, with the row in place, was started
afterwards; its result is in section 5.

The top's ECO revision is the base top's routed DEF with the ECO slice
inside. Its configuration had a frozen table against the base's DEF, which
the command refused (``error run: frozen.start is the final layout
itself``), since the two are one file's copies. The table is removed; the
ECO slice's frozen table judges what the ECOs change (6 of 6 items pass),
and make's LEF check holds the ECO slice's abstract equal to the base's.

The ECO top was judged in parts:

.. table:: Sign-off of the ECO revision's top

   ======================================  ===================================================
   Checks (``--only``)                     Result
   ======================================  ===================================================
   placement, grid, macros, routing, lvs   pass (antenna not applicable; frozen refused, as
                                           above)
   drc, ``-j 8``                           pass, 555 of 2,772 windows, 334,523 markers in 14
                                           stock rules, 8,174 s
   corners, parasitics                     pass
   slack                                   the base top's misses (setup at SS -482.6 ps on
                                           3,157 endpoints, hold at FF -11.7 ps on 371), and
                                           min_period at SS -13.4 ps at each of the 8 slices
   electrical                              the base top's: 3,918 pins over the slew limit at
                                           SS, 16 scan outputs without a port buffer
   sdc, constrained, exceptions, clocks    pass, 13,020 s; the figures of the base top
   lock, size, structure, design, equiv,   pass; power 513 mW, IR drop 1.31% on VSS
   crossings, rtl, bench, placement,
   power, ir (``--record``)
   coverage, mutants                       pass: lines 99.8%, branches 99.7%; mutants 96.7%
                                           and 95.0%, survivors u_reg_file.armed and slice
                                           7's result merge pointer, those of run 04 that no
                                           port shows
   ======================================  ===================================================

The ECO slice's timing view gives the slice a minimum period of 722.4 ps at
SS, where the base slice's gives 707.9 ps. The view is written by the flow,
whose final report on the ECO slice reads -13.4 ps on the path from a
slot's strict register through ECO A's mask into the request merge; the
sign-off command reads -1.9 ps on the same path inside the slice. The miss
stands on the pending row of the ECO top's slack.

4 The base top's other checks and the records
==============================================

``signoff run signoff/subid_top.toml --only lock,size,structure,crossings,
equiv,rtl,placement,routing,power,bench,slack,levels,goals,faults,rebuilt
--record -j 3``: lock, size, structure, equivalence to the synthesized
netlist (313 s) and to the RTL (660 s), crossings, bench (15 items),
placement and power passed, and slack was open on its pending row. Then,
about two hours in, while five sign-off runs stood side by side, the
machine's out-of-memory killer stopped the run (7.9 GB) in its routing
check. Its routing, levels and goals checks did not end, it wrote no report
and recorded no figure. The routing check had passed on this top in run 22.
The runs side by side had asked more than the machine's 47 GB.

``signoff run signoff/subid_top.toml --only coverage -j 2`` passes at 99.8%
of lines and 99.7% of branches (983 of 985, 386 of 387; the misses in
subid_event_counter, as before).

The sign-off command's record check holds a block's main figures within 2%
of ``runs/signoff.csv``. The top's rows were those of an older layout (cell
area 16,569 um2, die 257,167 um2, against 12,933 and 274,521 now), and the
ECO revision had none. The ECO slice's 20 figures and the ECO top's 17 were
recorded by the runs above. For the base top, after the run above was
killed, ``--only size,placement,bench --record`` was run again and wrote
12 figures (48,269 synthesized cells, cell area 12,933 um2, core 273,443
um2, die 274,521 um2, and the bench's windows, which now start at 16,088
ns, where the old rows read 14,888 ns). Its record check failed on the
pending row of the top's record, since a run that records compares
nothing. The top's power, slack and wire length (an older layout's
2,693,250 um in the file, 2,608,420 um now) were not recorded.

The figures of the constraint and exception checks (timed endpoints 93,536,
8 exceptions, 384 excepted endpoints, a max delay of 0.709 ns) are measured
by the timing audit alone. Its runs of section 2 were made without
``--record``, and the command takes no ``--record`` with ``--early``, whose
audit on the placed top gave the same four figures in 545 s. What is not
recorded stands on the pending rows of both tops' record checks.

5 Not run or not ended
======================

The ECO slice's second whole run (``--out`` of its own) had passed 26
checks, gate-level runs, DRC, IR drop and coverage among them, with slack
open on its pending row, and its mutants and record checks had not ended
when this record was written. The tops' gate-level simulation (gatesim) was not run,
and neither top ran whole in one call; ``make signoff`` was not run from a
clean checkout. No layout was built in this run.
