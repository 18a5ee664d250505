.. ===========================================================================
.. 19_slice_setup.rst : slice setup at SS, tap pins and routed repair
.. ===========================================================================

=====================================================
Run 19: tap pin buffers and repair rounds on routes
=====================================================

1 Run
=====

The slice of commit 67cd3ff, on the interleaved crossbar pins of run 17,
missed setup at SS at sign-off by 45 ps on 178 of 13,277 endpoints (2.15 ns
in all), and its flow's final report read -44.2 ps (TNS -2.68 ns, hold
+7.5 ps). The stages of that build were taken as they stood, since their
keys matched, and ``make LAYOUT_THREADS=4 slice-final`` found nothing to
redo. Nine layouts were then tried, each from the same synthesized
netlist and floorplan with ``make BUILD=DIR LAYOUT_THREADS=4 slice-final``,
and the worst paths of each were read on its final database with the
extracted parasitics (``report_checks`` at SS and FF) before the next
change was chosen. The kept flow and two others were judged by ``signoff
run signoff/subid_slice.toml --only slack,electrical,clocks -j 4``, each
with an ``--out`` folder of its own.

No RTL, port, pin, die or constraint was changed.

2 Causes
========

2.1 Padding on routed wires
---------------------------

The route stage's hold repair on extracted wires pads every end that meets
the margin only narrowly, as well as the ends that miss it. On this build
the worst hold was +6.8 ps before that repair, above its 6 ps margin, and
the repair still put 965 buffers on 1,524 narrow ends and left 1,073 nets
to the router. Trial 18's form (the enable tree left to the repairs) shows
the same step at its worst. Setup read -28.1 ps before the padding, no end
missed hold, and the repair still added 1,185 buffers, whose 1,281 nets
went back to the router. Setup read -86.4 ps after the reroute. The
repair's table gives the same worst hold before and after::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   6.999 |   0.000 | descriptor_data\[462\]$_DFF_P_/D
       final |     212 |    1185 |            0 |    +0.6% |   6.999 |   0.000 | descriptor_data\[462\]$_DFF_P_/D

2.2 Tap inputs driven over the SRAMs
------------------------------------

The tap pins stand over the SRAM columns, where only M5 and M6 pass, and
their registers sit up to 80 um away in the two compare channels and at
the west edge of the logic. The top's driver carried the whole wire, and
the first buffer then switched from a slow edge. On the base the worst
path reads::

   tap_data[65] (in)                      31.6 fF  258.0 ps   87.5 ps
   rebuffer2067/Y (BUFx6f_ASAP7_75t_SL)                       73.7 ps
   descriptor_data[65]$_DFF_P_/D          setup slack -44.2 ps

Of 555 tap inputs, 159 missed setup in the flow's final report, and 127 of
them entered through a hold buffer on the port's own net.

2.3 Reroute of the repaired nets
--------------------------------

Any change on the routed slice sends its nets and the nets around them
back to the router in the crowded north band. In trials N1 to N6 that
reroute moved setup after the last repair by -6 to -106 ps, for example
from -16.2 to -33.7 ps in N2 and from -13.5 to -119.4 ps in N6, where a
tap register's output was left on a BUFx2 of the slew repair and rerouted
to 36 fF::

   descriptor_data[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      114.6 ps
   _5412_/Y (INVx1_ASAP7_75t_SL)           35.8 fF  407.3 ps  122.6 ps
   load_slew4905/Y (BUFx2_ASAP7_75t_R)                        271.6 ps
   g_engine[0].u_engine.g_slot[0].u_slot.mac[25]$_DFF_P_/D  setup slack -119.2 ps

The same reroute left data slew over the 320 ps limit in every trial up to
N6 (412 ps at ``load_slew6095/A`` in N5).

3 Fixes
=======

Three changes were kept, all in the flow.

* Tap pin buffers (``flow/subid_slice/cts.tcl``). After the clock tree and
  before any hold repair, each tap input whose load lies more than 10 um
  from its pin gets a BUFx8 in the top row, at the point of a row segment
  that is nearest the pin on the way to its loads. The port's own net is
  kept from repairs, so that no hold buffer lands ahead of the pin buffer.
  487 inputs are buffered. The tree stage then reads -6.4 ps in place of
  -44.2 ps.
* Hold margin before detailed routing (``flow/subid_slice/route.tcl``,
  ``tools/layout_hooks.tcl``). The repair on global routes puts buffers
  only at ends under the 6 ps margin, without the padding of narrow ends
  (69 buffers in place of 837), and the repairs on extracted wires mend
  only ends that miss the margin. The routed slice holds 1,259 hold
  buffers, against 3,826 in the base.
* Repair rounds on extracted wires (``flow/subid_slice/route.tcl``,
  ``tools/layout_hooks.tcl``). Slew, setup and hold on the routed slice
  are repaired by the router's own command for it, which routes and
  extracts each round again and undoes a round that leaves timing worse.
  Of seven rounds, five were kept and two undone. A last check mends hold
  misses that a reroute might leave, and found none.

4 Trials
========

The trials below were made in order, each change chosen from the worst
paths of the one before. Tree gives the setup WNS after the clock tree on
estimated wires, and the other columns the flow's final report. Base is
the build of commit 67cd3ff.

.. table:: Setup trials

   =====  ===============================================  ========  ========  =======  ========  ======  =====
   Trial  Change                                           Tree      Final     TNS      Hold      Cells   DRC
                                                           WNS ps    WNS ps    ns       ps
   =====  ===============================================  ========  ========  =======  ========  ======  =====
   base   run 18's flow, enable tree held                  -44.2     -44.2     -2.68    +7.5      23,850  0
   18     enable tree left to the repairs                  -36.1     -86.4     -3.54    +7.7      24,064  0
   N1     base, routed hold repair at misses only          -44.2     -74.3     -3.01    +6.8      22,885  0
   N2     N1, tap pin buffers after the tree               -6.4      -33.7     -0.53    +3.2      22,448  0
   N3     N2, placement buffers on taps taken out, pin     -5.9      -59.6     -3.73    +6.0      22,506  0
          buffers held from repairs
   N4     N3, pin buffer in the row nearest the pin        -3.5      ..        ..       ..        ..      47
   N5     N2, hold misses mended after the last reroute    -6.4      -33.6     -0.53    +6.4      22,450  0
   N6     N5, global-route hold without padding            -6.4      -119.4    -2.31    +6.1      21,727  0
   N7     N6, repair rounds on extracted wires             -6.4      -8.9      -0.013   +6.2      21,742  0
   =====  ===============================================  ========  ========  =======  ========  ======  =====

Trial 18's form on the interleaved pins lost to the base: the padding on
routed wires rerouted 1,281 nets, and its worst paths ran into the engines'
bank hash registers. N1 removed that padding, but the reroute of 101 nets
after the routed repairs still cost 37 ps. In N2 the pin buffers took the
tree stage to -6.4 ps, and its misses were tap inputs whose pin stub was
routed 50 to 100 um long for a pin 10 to 30 um from its buffer, because the
stub must find a free M6 track over the SRAMs (median stub 49.6 um on the
misses, 11.3 um on the rest). The route stage had also sized about 115 pin
buffers down to BUFx2 to BUFx4. N3 held them at BUFx8 and read worse, since
a BUFx8 behind a long stub switched no faster. N4 put each buffer in the
row nearest its pin, which sent more buffered wire back over the SRAMs. Its
route stage was stopped after six minutes, with 47 violations left in the
second detailed route, and its routed repair had read -35.8 ps (TNS -1.73
ns). N5 brought hold back to +6.4 ps. N6 took the padding out before
detailed routing too, which left the routed slice at -22.6 ps in place of
-32.5 ps, and its loss came from the reroute alone. N7 keeps N6's start and
undoes the reroutes that lose.

A second build of N7 (trial N8) also let the repair rounds take their
closing steps, which route late nets that went round once more. The one
such net that it rerouted would have taken setup to +1.1 ps but brought
violations or pins over a limit, so the step was undone, and the build
wrote the same DEF and netlist as N7. The kept flow therefore leaves out the closing
steps. It was built once more from the floorplan on, with the scripts as
they stand, and wrote the same DEF as N7, which the sign-off figures below
judge.

5 Results
=========

The sign-off figures are listed below, each from ``signoff run
signoff/subid_slice.toml --only slack,electrical,clocks -j 4``. The base
column is the open item of the pending list, which was not run again.

.. table:: Sign-off, slack, electrical and clocks

   ==============================  ======================  ======================  ======================  ======================
   Item                            Base                    Trial 18's form         N5                      N7
   ==============================  ======================  ======================  ======================  ======================
   setup at SS                     -45 ps, 178 of 13,277   -69.9 ps, 225           -27.2 ps, 46            -8.1 ps, 4 endpoints,
                                   endpoints, 2.15 ns      endpoints, 2.80 ns      endpoints, 0.23 ns      0.011 ns
   hold (worst, FF)                passed                  +5.1 ps                 +6.4 ps                 +3.6 ps
   data slew (320 ps)              passed                  6 pins over at SS,      2 pins over at SS,      none over
                                                           457 ps                  398 ps
   clocks                          passed                  pass, slew 32.0 ps,     pass, slew 37.2 ps,     pass, slew 40.1 ps,
                                                           port skew 27.6 ps       port skew 22.4 ps       port skew 21.4 ps
   ==============================  ======================  ======================  ======================  ======================

The flow's own figures are listed below, from its final report.

.. table:: Flow, final report

   ==============================  ================  ================
   Figure                          Base              N7
   ==============================  ================  ================
   setup WNS at SS                 -44.2 ps          -8.9 ps
   setup TNS at SS                 -2.68 ns          -0.013 ns
   hold WNS                        +7.5 ps           +6.2 ps
   cells                           23,850            21,742
   utilization                     58.59%            58.10%
   SLVT share                      10.21%            11.49%
   router violations               0                 0
   route stage overflow            24 tracks         68 tracks
   slew over the limit             none              none
   ==============================  ================  ================

6 Open
======

Setup at SS still misses at sign-off on four tap inputs, by 8.1 ps at
most, and stays in the pending list with that figure. The worst is
tap_data[212], whose pin stands over the second SRAM column 28 um from its
buffer at the edge of the second compare channel. The stub takes a free
M6 track some way down the SRAMs and reads 16.9 fF, so the top's driver
reaches the buffer with a 139 ps edge::

   tap_data[212] (in)                        16.9 fF  138.7 ps   68.0 ps
   tap_pin_buffer3263/Y (BUFx12f_ASAP7_75t_SL) 20.6 fF   29.8 ps   29.5 ps
   descriptor_data[212]$_DFF_P_/D                       setup slack -8.1 ps

The cause is the pin order over the SRAM columns, where only M6 runs
east-west, and the 555 tap wires that must cross there. The repair
rounds' closing step, which routes such a net again, was tried in N8 and
undone. A cure needs a change of the pins or of the tap registers' places,
which this run did not try.

The flow's hold reads +6.2 ps, just above the 6 ps that the top's flat
timing keeps. Sign-off reads +3.6 ps at FF, against +6.4 ps for N5, and
four of its five worst ends are tap inputs (tap_data[335] the worst), so
the margin for flat timing of the top is not met there. The repair rounds
aim at the flow's own extraction, which reads the worst hold 2.5 ps better
than sign-off.

7 Whole sign-off run
====================

The kept flow was taken into the project in commit a8e9b16, whose build
gave the same DEF, and ``signoff run signoff/subid_slice.toml --record
--out build/so_slice_full -j 4`` judged it in full in about two hours. It
rewrote ``runs/signoff.csv``. Every check but setup passed, DRC, LVS, IR
drop, gate-level runs and mutants among them::

   PASS  electrical   13 of 13 items passed, 1150 s
   OPEN  slack        35 of 36 items passed, 1152 s
           fail setup/func/SS: -0.008075 ns (at least 0), tap_data[212] to descriptor_data[212]$_DFF_P_/D; 4 of 13277 endpoints miss, by 0.01084 ns in all
   PASS  clocks       10 of 10 items passed, 3200 s
   PASS  ir           2 of 2 items passed, 4302 s
   PASS  drc          3 of 3 items passed, 5432 s
   PASS  gatesim      22 of 22 items passed, 6236 s
   PASS  mutants      2 of 2 items passed, 6809 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row subid_slice:record: remove the row
   SIGNOFF FAIL subid_slice (not signed off): 27 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The record item failed only because its pending row had become stale once
the run rewrote the file, and the row is removed. The setup miss stays in
the pending list, so the slice is open on that one item.

The routed netlist was proven equal to the RTL (``make equivalence``, 16
s), and the ECO revision was laid out again on this base (runs/16,
sections 7.8 and 7.9).
