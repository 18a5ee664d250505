.. ===========================================================================
.. 22_engines_rebuild.rst : engines a slice, rebuilt layout, top sign-off
.. ===========================================================================

====================================================================
Run 22: engines a slice, the rebuilt layout and the top's sign-off
====================================================================

1 Run
=====

A top built with one or two engines a slice lost descriptors, because the
slices kept their own default of three engines while the dispatcher, the
engine numbers and the slices of credit_return used the top's parameter.
Run 22 mends that, and builds both levels again from an empty build folder
with the scripts of commit 014146e on (the top's scripts unchanged since
commit c916b78, which had been judged through placement only). The sign-off
command then judged the routed top's timing, constraints, IR drop and DRC,
which run 21 had left unjudged, and the slice ran whole again.

2 Engines a slice
=================

The first mend (commit 9fa8d6e) passed the top's ENGINES_PER_SLICE to each
slice as a parameter override. The sign-off command takes a hardened block
only without one. On the slice's whole run its design check failed::

   fail bench/parameters: 8 overrides of the design's parameters:
     rtl/subid_top.sv:514 subid_slice #, ...

and its power, IR, gate-level and mutant runs could not build the
testbench, whose slices are then the slice's netlist, which has no
parameter (``Parameter not found: 'ENGINES_PER_SLICE'``).

The count now comes from one constant, SLICE_ENGINES in subid_pkg (3, or
the macro SUBID_ENGINES_PER_SLICE where it is defined). The slice's
parameter and the top's parameter default to it, and a top whose
ENGINES_PER_SLICE differs stops at elaboration: synthesis with
ENGINES_PER_SLICE = 1 stopped on the mismatch as an error at
rtl/subid_top.sv line 513, the simulator stops on it with the same line,
and Verilator's lint reports it as a user error.

``make bench-engines`` builds both levels and the testbench with the macro
set to 1 and to 2, and runs 10,000 cycles of window-A traffic (four lookups
a chain) after 1,000 cycles of warm-up, then drains.

.. table:: make bench-engines

   ===================  ==========================  =========================
   Engines a slice      RTL of commit 81192f6       This run's RTL
   ===================  ==========================  =========================
   1                    fails: assertion in         passes: 680 a kcycle,
                        u_slice0.g_engine[2], tag   7,488 descriptors, 7,488
                        0x21 without a result, 87   four-lookup forwards
                        a kcycle
   2                    fails: results mismatch,    passes: 1000 a kcycle,
                        one result twice, 174 a     11,000 descriptors, 11,000
                        kcycle                      forwards
   ===================  ==========================  =========================

The old RTL was run with the top's parameter overridden, since it has no
SLICE_ENGINES. At the default both levels' synthesized netlists are
byte-identical to those of the RTL of commit 81192f6, so the mend needs no
new layout. ``make equivalence`` proves the layouts of this run equal to
the mended RTL (section 4).

3 Rebuild
=========

The build folder was empty, so both levels were built again. The slice's
figures equal run 19's (21,742 cells, flow setup -8.88 ps at SS). Two builds
of the slice from the same inputs, in two folders, gave byte-identical
databases, DEF, netlist, SPEF and views. Their GDS files differ, which was
not examined further.

The top is the first route of the scripts of commit c916b78, which build
the scan enable tree as in run 20 and repair in the functional mode only.
The route stage took 63 minutes and the whole top flow 76 minutes at 4
threads. The detailed route needed two calls (2,076 violations after the
first, 0 after the second).

.. table:: Top, against run 21's trial A

   ==========================================  ================  ================
   Figure                                      Run 21 (e43e525)  Run 22
   ==========================================  ================  ================
   cells after the tree                        66,324            66,394
   cells routed                                66,400            67,033
   SLVT share                                  8.8%              11.1%
   global route at the route stage             46,869 (3.01%)    44,381 (2.76%)
   router violations, first pass               22,418            135,786
   router calls to 0 violations                1                 2
   setup WNS at SS, flow's final report        -273.5 ps         -329.5 ps
   setup TNS at SS, flow's final report        -180.6 ns         -185.3 ns
   hold WNS, flow's final report               -4.9 ps           -8.8 ps
   floorplan check, scan enable tree           81 loads, fails   16 loads, passes
   ==========================================  ================  ================

The scan enable tree passes the floorplan check again, and setup and hold
are worse than trial A's. The paths were not read again in this run.

4 Checks of the routed top
==========================

``make equivalence`` on this build: the slice's synthesized and routed
netlists equal to the RTL (12 s, 17 s); the top's synthesized netlist (34
s) and placed netlist (31 s) equal to the RTL, and its routed netlist equal
to the placed one (102 s). ``make scan-shift`` shifts all 4 slice chains
and all 34 top chains on the routed netlists, and ``make targets check``
passes every item.

Flat timing and clock arrival across both levels (``make flat-timing
clock-skew``)::

   FAIL parasitics: 3771 drivers without parasitics
   FAIL setup: worst slack -328.49 ps, 2347 endpoints
   FAIL hold: worst slack -6.43 ps, 16 endpoints
   FAIL skew: an arrival 75.10 ps from the mean, at most 35.45
   FAIL unshared: A + B 1061.06 ps ... at most 709
   FAIL skew: an arrival 42.04 ps from the mean, at most 35.45  (FF)
   PASS unshared: A + B at most 686.73 ps  (FF)

5 Sign-off of the routed top
============================

``signoff run signoff/subid_top.toml --only
sdc,constrained,exceptions,clocks,electrical,slack,corners,parasitics -j 4``:

.. table:: Timing checks of the routed top

   =====================  =================================================
   Item                   Result
   =====================  =================================================
   setup, func, SS        -482.6 ps on 3,156 of 46,490 endpoints (307.9 ns),
                          u_slice7/bank_rsp_data[11] into the north response
                          crossbar
   setup, func, TT, FF    -321.5 ps on 817, -216.8 ps on 214
   output setup, func SS  -1.1 ps on 2 of 278 (u_slice3/scan_out[3] to
                          scan_out[17])
   hold, FF, both modes   -11.7 ps on 371 of 46,434, desc_data[161] into the
                          descriptor input register
   hold, TT, both modes   -3.9 ps on 20, desc_valid into desc_ready's register
   setup, shift           met at every corner
   slew, every mode and   3,918 pins over at SS (3,496 at TT, 3,320 at FF),
   corner                 worst scan_en_buffer_2_0/A 4.08 ns
   port buffers           16 ports meet logic with no buffer (scan_out[10]
                          and 15 more, driven by slice pins)
   parasitics, corners    pass
   =====================  =================================================

``signoff run signoff/subid_top.toml --only power,ir -j 2``: power 37.4 mW
on test=workload at TT, 100% of 288,882 pins annotated; IR drop 0.996% on
VDD and 1.151% on VSS (at most 1.5%). That run found no run of the slice's
own under build/signoff, so each slice counted with no power of its own,
and the drop is too low.

Run again once the slice's whole run stood under build/signoff (the place
where the command looks for a hardened block's own run), the same check
counted each slice with its own power: 512.9 mW in all, 475.5 mW of it in
the eight slices, and an IR drop of 1.1349% on VDD (at u_slice2) and
1.3083% on VSS, at most 1.5%. The pending row of the top's IR drop had
nothing left under it and is removed. ``make signoff`` now runs each top
after its slice for that reason.

The constraint, SDC, exception and clock checks share one timing audit,
which ran past its time-out::

   OPEN  sdc          0 of 1 items passed, 10867 s
         error run: openroad had not finished after 60 minutes
         (patience = 3 triples every time-out)

It stopped in func at SS with 46,038 endpoint lines written of about
46,490, and again in shift at SS. The configuration now sets patience 5,
and no run with it has ended, so these four checks stay unjudged on their
pending rows.

``signoff run signoff/subid_top.toml --only
placement,grid,macros,routing,lvs -j 2``::

   PASS  placement    4 of 4 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 1510 s
   PASS  grid         7 of 7 items passed, 1712 s
   PASS  macros       7 of 7 items passed, 2198 s
   PASS  routing      6 of 6 items passed, 3511 s

``signoff run signoff/subid_top.toml --only drc -j 10`` (a first run at
-j 4 was stopped at 160 windows to give it more jobs)::

   FAIL  drc          3 of 4 items passed, 6726 s
         fail pending/*: nothing fails under the pending row subid_top:drc:
         remove the row
         note: the deck ran on 555 of the die's 2772 windows
         note: 334446 markers lie in 14 rules that stock blocks break too,
         and are not judged

The GDS holds every wire, via and cell of the database, and no marker lies
in a rule beyond a stock block's, so the DRC row is removed.

6 Not run
=========

The constraint, SDC, exception and clock checks with patience 5, the top's
whole sign-off run, the ECO revision's sign-off runs on these layouts, and
``make signoff`` from a clean checkout were not run. The top's worse timing
against run 21's trial A was not traced to its paths.
