.. ===========================================================================
.. 18_slice_closure.rst : slice sign-off misses in setup, slew, clock slew
.. ===========================================================================

====================================================
Run 18: the slice's enable tree, SRAM clocks, setup
====================================================

1 Run
=====

The slice of commit 9280d2a was judged by ``signoff run
signoff/subid_slice.toml --only slack,electrical,clocks -j 4`` before any
change, and gave the figures of the pending list (build of commit 656c760)
to the digit. Three sign-off items failed: setup at SS, the 320 ps slew
limit on the scan enable tree, and the 60 ps clock slew limit at TT. The
causes were read on that build's routed database with its extracted
parasitics. Two flow changes were kept, and 13 layouts were tried for
setup.

Each layout ran ``make LAYOUT_THREADS=4 slice-final`` from the same
synthesized netlist and floorplan, the trials in build folders of their
own. The kept flow was then built with ``make LAYOUT_THREADS=4 slice-views
slice-gds`` twice, and gave the same DEF and netlist both times. It was
judged by the same sign-off command with ``--out build/so_fix``.

2 Causes
========

2.1 Scan enable tree
--------------------

The tree took 16 loads a buffer at every level. Its 24 buffers above the
leaves were split by height into two groups of 12, so that each buffer of
the top level drove 12 loads across the slice's width, and the port drove
both of those from the north-west corner. At sign-off the worst pin was
the input of one of those 12 loads::

   slew/shift/SS: 7 pins over; worst scan_en_buffer_1_12/A 0.4138 ns (at most 0.32)

2.2 Clock slew at the SRAM leaf
-------------------------------

The eight pins hang on one leaf. After the tree, the flow hung each SRAM
clock pin on the ungated leaf whose driver was nearest, at most two SRAMs to
a leaf. The first compare channel has no ungated leaf near its SRAM pins,
since its registers stand behind the channel's clock gate, so SRAM 0 and
SRAM 1 (pins at x 17.1 and 29.4 um) went to a leaf driven from the second
channel at x 63.8 um, 49 and 37 um away. That leaf then carried 50 fF of
SRAM pins beside its registers in both channels. The flow's final report
gave these slews at SS::

   credit_return[0]$_SDFF_PP0_/CLK      130.3 ps  at x 18.3 um
   spare_channel0_flop1/CLK             126.7 ps  at x 22.0 um
   u_bank.address_half[0]$_DFF_P_/CLK   122.6 ps  at x 23.6 um
   u_bank.read_word[28]$_DFF_P_/CLK      86.1 ps  at x 66.3 um

2.3 Setup at SS
---------------

The worst path in the flow's final report runs from tap_data[407] into its
tap register, not from a tap register to an engine. Of the 555 descriptor
tap registers, 179 missed setup. Each input carries the top's driver over
the wire from its pin above the SRAM columns, and then hold buffers at the
register::

   tap_data[407] (in)                    18.4 fF  148.3 ps   58.0 ps
   hold3721/Y (BUFx4)                                        90.1 ps
   hold6354/Y (BUFx2)                                        30.8 ps
   descriptor_data[407]$_DFF_P_/D        setup slack -50.3 ps, hold slack +47.0 ps at FF

Less the delays of their hold buffers, 17 of the 555 inputs would miss
setup and 534 would miss hold (by up to 44 ps, found by subtraction with
the slews as routed). The inputs need padding, but it was sized too large
in two steps.

* The tree stage estimated the net of tap_data[407] at 8.5 fF with the
  extraction rules. It was extracted at 17.9 fF, 10.2 fF of which is
  coupling to the neighbouring tap wires in the band under the north edge.
  Over the 532 tap nets found in both files the extraction reads 1.56
  times the estimate, up to 4.6 times, and 1.07 over about 9,000 nets of
  the slice. The kit's wire values read 1.79 and 1.16. The gap is the
  crowding of the band, not the third of the routed capacitance that run
  15 found at placement. The padding was sized at the tree for a fast
  wire, and its buffers then switched from a slow edge.
* The route stage mends hold once more on the extracted wires with a 6 ps
  margin. It started from +3.1 ps, added 1,175 buffers to reach +6.4 ps, and
  left 1,249 nets to the router again. Setup, which the repair before it had
  taken to -26.4 ps, read -50.3 ps once those nets were routed. Over the
  trials below this last reroute moved setup by +9 to -132 ps.

3 Fixes
=======

Both fixes are in the flow, with no change to the ports, pins, die,
constraints or RTL.

* Scan enable tree (``flow/common/scan.tcl``, ``flow/subid_slice/place.tcl``).
  The leaves keep 16 loads on a BUFx4f. The levels above take BUFx12f with
  six loads each, and one more BUFx12f beside the port drives the top
  level, so the top's driver sees one load at its pin. The top level's call
  is unchanged.
* SRAM clocks (``flow/subid_slice/cts.tcl``). Each SRAM gets a BUFx8 of its
  own beside its clock pin, fed from the net that feeds the ungated leaf
  driver nearest to the pin (2.8 to 18.1 um away). The SRAM stands at a
  leaf's depth as before, and no register's leaf carries an SRAM or has its
  driver resized.

The setup repair at placement sees no timing on the constant enable nets.
It took out 40 of the 64 buffers on the level above the leaves and 5 of the
11 on the next, and resized ten. The tree's worst slew in the flow was
then 184 ps at SS in shift mode. Trial L below held the tree whole, which
moved the placement and cost setup, so the tree is left to the repair.

4 Trials on setup
=================

The trials below tried the remaining causes. Pin buffers are BUFx8 cells,
unless named, placed in the row nearest to each input pin over the SRAM
columns. Tree gives the setup WNS after the clock tree on estimated wires,
and the other columns the flow's final report.

.. table:: Setup trials

   =====  ===============================================  ========  ========  =======  ========  =====
   Trial  Change                                           Tree      Final     TNS      Hold      DRC
                                                           WNS ps    WNS ps    ns       ps
   =====  ===============================================  ========  ========  =======  ========  =====
   13     run 13's flow                                    -18.2     -50.3     -2.69    +9.0      0
   18     both fixes                                       -24.5     -26.0     -1.14    +2.3      0
   A      pin buffers (BUFx4) before global placement      -19.1     -138.4    -3.17    +8.2      0
   B      A with BUFx8                                     -27.7     -110.2    -1.47    +7.4      0
   C      B, placement on extraction-rule estimates        -37.2     -196.6    -5.75    +3.2      68
   D      B, pin buffers held, placement repairs on        -46.4     -83.4     -8.94    +7.9      0
          extraction-rule estimates
   E      B, channel tap registers moved to the logic      -47.9     -576.9    -46.13   +6.5      0
   F      B, repair_design -max_wire_length 60             -81.7     ..        ..       ..        ..
   G      B, pin buffers held from repairs                 -90.1     -99.3     -10.50   +9.1      0
   H      pin buffers after the clock tree                 -14.4     -136.9    -1.78    +4.1      0
   I      H, the pins' own wires kept from repairs         -9.1      -45.9     -3.49    +3.3      0
   J      I, hold on extracted wires mended where it       -9.1      -35.0     -3.62    +3.5      0
          fails, without the margin
   K      18, leaves at most 20 um across                  -28.0     -35.2     -4.21    +6.1      0
   L      18, enable tree held from repairs                -32.9     -116.5    -6.33    +4.9      0
   M      L, slew repair on extracted wires without        -32.9     -41.1     -5.25    +5.3      0
          BUFx2 and BUFx3
   =====  ===============================================  ========  ========  =======  ========  =====

Pin buffers removed the hold padding of the tap inputs, whose hold then
read +40 to +57 ps with no hold buffer, and took the tree stage to -9 ps
(trial I). In every trial the route stage lost it again. Its worst paths
were a tap register's output across the SRAM columns, left on a BUFx2 by
the slew repair on extracted wires and routed far longer than estimated
(trials A, B, L), or a hold buffer put on the pin's own wire ahead of the
pin buffer (trial H). Trial E moved the registers without the gates that
they drive and overflowed 2.22% of gcells at placement. Trial F stopped in
the detailed router after 25 minutes and was ended. Trial C agrees with
run 15's trial A.

5 Results
=========

The sign-off figures before and after are listed below, both from
``signoff run signoff/subid_slice.toml --only slack,electrical,clocks -j
4``.

.. table:: Sign-off, slack, electrical and clocks

   ==============================  ============================  ============================
   Item                            Run 13's flow                 Run 18
   ==============================  ============================  ============================
   setup at SS                     -47.4 ps, 152 of 13,277       -20.3 ps, 130 of 13,277
                                   endpoints, 1.57 ns            endpoints, 0.87 ns
   hold (worst, FF)                +7.7 ps                       +2.1 ps
   data slew at SS (320 ps)        7 pins over, 413.8 ps         none over, 297.7 ps
   data slew at TT and FF          3 and 2 pins over             none over
   clock slew at TT (60 ps)        116.4 ps, 8 of 6,065 pins     37.5 ps, none over
   port skew at SS (35.45 ps)      32.7 ps                       34.4 ps
   mean clock arrival at SS        248 ps                        280 ps
   ==============================  ============================  ============================

The flow's own figures are listed below, from its final report.

.. table:: Flow, final report

   ==============================  ================  ================
   Figure                          Run 13's flow     Run 18
   ==============================  ================  ================
   setup WNS at SS                 -50.3 ps          -26.0 ps
   setup TNS at SS                 -2.69 ns          -1.14 ns
   hold WNS                        +9.0 ps           +2.3 ps
   cells                           23,855            23,911
   utilization                     58.51%            58.65%
   SLVT share                      11.11%            11.74%
   router violations               0                 0
   route stage overflow            59 tracks         51 tracks
   tree latency at SS, tree stage  249 to 263 ps     281 to 289 ps
   ==============================  ================  ================

The routed netlist was proven equal to the RTL by ``make
build/equivalence/subid_slice/layout.pass`` (equivalent, 14 s).

6 Open
======

Setup at SS still misses at sign-off and stays in the pending list. In the
flow's final report the misses are 81 tap inputs (to -26.0 ps, the worst
over 95 um of the top's wire at 266 ps of slew), 29 paths from
descriptor_engine[2] and tap registers to the engines (to -19.8 ps), 40
reset endpoints (to -14.6 ps) and seven other inputs. The trials point at
the route stage: its repairs on extracted wires, and above all the hold
margin laid there, change hundreds of nets in the crowded band under the
north edge, and the reroute decides the result. The next attempt is to lay
the hold margin before detailed routing, with pin buffers, and to leave
the stage on extracted wires to true violations.

The hold slack at sign-off fell from +7.7 to +2.1 ps, below the 6 ps that
the flow keeps for flat timing of the top. Its worst end is tap_data[534],
whose register's clock comes 53 ps after the reference pin's at FF,
derates included. Over the
trials, with the same hold steps, the final hold ranged from +2.3 to +9.1
ps. The tree's latency followed the placement (245 to 295 ps over the
trials), and the port skew at SS now reads 34.4 ps against 35.45 ps.

Not run on this layout: the whole sign-off run, the gate-level simulations,
DRC and LVS of the new GDS, the ECO revision, whose pending rows were not
judged again, and the top with the new slice views.

7 Flow taken into the project
=============================

The project took the two fixes in the state of trial L, with the enable
tree held from the repairs, and built them on the interleaved crossbar
pins of run 17 (commit ad0d0ad). There the held tree did not cost setup:
the flow's final report read -44.2 ps (TNS -2.68 ns, hold +7.5 ps), against
-145.0 ps for the same pins without either fix, where the worst path ran
from a tap register over a weak inverter to the engines' slot tags. The
whole sign-off run of that build is given in the README's table.
Trial 18's form, with the tree left to the repairs, was not built on the
interleaved pins.
