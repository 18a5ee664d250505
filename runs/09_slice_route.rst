.. ===========================================================================
.. 09_slice_route.rst : slice clock tree, routing and hand-off views
.. ===========================================================================

=====================================
Run 09: slice clock tree and routing
=====================================

1 Run
=====

The slice was taken from placement through the clock tree, global and
detailed routing, fill, extraction, the GDS merge and the hand-off views
(``make slice-views slice-gds``), with three engines a slice. Sign-off was
run on the routed DEF and GDS with the groups slack, electrical, clocks,
routing, antenna, macros and grid: on the first routed layout (A), after
the fixes below (B), and once in between, without the last slew repair. Timing, DRC, LVS, power and IR drop of the whole
command were not run.

The clock tree takes the eight SRAM clock pins off core_clk before it is
built and hangs each on the nearest ungated leaf of the register tree, at
most two SRAMs a leaf, with that leaf's driver sized up to BUFx12f, since an
SRAM clock pin loads 25 fF. Skew is bounded at 20 ps. The tree builder
reported::

   [INFO CTS-0901]  Latency 257.0 - 264.7 ps, skew 7.7 ps, largest slew at a register 42.1 ps

2 Results
=========

The table below lists the figures of the slice's own flow (extracted
parasitics, both corners in one session) and of the sign-off runs.

.. table:: Routed slice, before and after

   ================================  ====================  ====================
   Figure                            A (first route)       B (after fixes)
   ================================  ====================  ====================
   setup WNS at SS, flow             -53.4 ps              -48.4 ps
   setup TNS at SS, flow             -7.01 ns              -7.86 ns
   hold WNS, flow                    -2.7 ps               +1.5 ps
   setup WNS at SS, sign-off         -50.4 ps (401 ends)   -45.7 ps (377 ends)
   setup misses summed, sign-off     6.17 ns               6.62 ns
   hold WNS at FF, sign-off          -1.3 ps (3 ends)      -0.3 ps (1 end)
   ports without a buffer            12                    0
   slew over 320 ps at SS            4 pins                none
   global-route overflow             55 tracks             37 tracks
   router violations                 8                     8
   cells                             22,575                24,488
   cell area                         4,150 um2             4,306 um2
   SLVT share                        12.7%                 12.6%
   ================================  ====================  ====================

The clocks, grid and macros groups passed in both runs, and electrical in
B. Sign-off's clock figures are listed below.

.. table:: Clock figures from sign-off

   ==============================  ==========  ==========
   Figure                          A           B
   ==============================  ==========  ==========
   mean arrival at SS / FF         234 / 139   251 / 149
   clock skew                      38 ps       28 ps
   port skew                       24 ps       16 ps
   clock slew at registers         54 ps       58 ps
   ==============================  ==========  ==========

The verdict of B, with the groups named above, was::

   SIGNOFF FAIL subid_slice (not signed off): 4 passed; failed: routing, slack; not applicable: antenna

3 Diagnosis
===========

The failing setup paths are almost all data inputs into their edge
registers, above all tap_data into descriptor_data. An input's delay counts
from the mean clock arrival with the late derate, and its register captures
with the early one, so about 35 ps of the 213 ps left inside the slice go to
derates. The tap pins stand over the SRAM columns, where there are no rows,
and each routed wire from pin to register is up to 18 fF (tap_data[499]:
55 ps and 146 ps of slew at SS). The same inputs need about 35 ps of hold
padding at FF, which costs about 80 ps at SS. The window is therefore
closed by 20 to 45 ps on about 350 inputs::

   tap_data[499]  input external delay 496.0  port 54.9  hold buffers 133.4
   library setup time -28.0  slack -46.5 (A, flow)

The kit's wire values put that same wire at 5.9 fF, a third of its routed
capacitance, so hold repair at the clock tree padded the inputs for wire
that was not there, and setup repair could not take the padding back.

The eight router violations and two shorts lie where the upper SRAM of each
column abuts the lower one. The lowest pin of an upper SRAM (rd_out[0], 48
nm above the lower SRAM's M4 obstruction) cannot be reached without breaking
M4 spacing to that obstruction, and in the R0 columns the access wire also
touches the upper SRAM's ground. Extraction keeps its result despite these
two faults (``-allow_connection_faults``). Global-route adjustments of 0.25
on every layer had left 438 tracks of M6 overflow along the north edge,
where the descriptor bits run east from their pins. M6 now keeps back 0.10
and M2 0.45, which left 18 tracks on the same tree.

4 Fix that followed
===================

The layout stages now estimate wires with the kit's extraction rules, the
25 inputs that still met logic directly get a buffer amid their loads, and
slew and hold are repaired once more on the extracted wires before fill,
after which the router mends the changed nets. Repair changes only the cells
of failing paths, since sizing the whole slice took 38% of its cells to
SLVT. The run in between, without the last slew repair, met hold at
sign-off by 0.016 ps and left six pins over the slew limit. A trial in which
that last hold repair could take setup slack read +3.5 ps of hold and
-58 ps of setup in the flow and left six slew misses, and was not kept.

5 Open
======

The following remain open after run B.

* Setup misses by up to 46 ps, almost all on input paths. The input window
  needs the tap pins over the logic rather than over the SRAM columns, or a
  larger share of the period inside the slice.
* Hold misses by 0.3 ps at one input register (tap_data[1]), where the flow
  read +1.5 ps. The 6 ps margin for flat timing is not reached on the
  inputs.
* The eight router violations and two shorts need a gap of at least one row
  between the two SRAMs of a column in the floorplan.
* The GDS merge was seen to fail on ``tests/cases/gds_empty_cell.def`` when
  the SRAM is not allowed to stay empty. DRC and LVS of the merged GDS were
  not run.
