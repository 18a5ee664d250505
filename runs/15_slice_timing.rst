.. ===========================================================================
.. 15_slice_timing.rst : slice setup on the port registers, trial placements
.. ===========================================================================

=====================================================
Run 15: slice setup on the port registers (not kept)
=====================================================

1 Run
=====

Run 13 left the slice 53.3 ps short of setup at SS in the flow's final
report (TNS -3.61 ns), with 10 pins over the 320 ps slew limit on the
descriptor tap registers' nets. Run 15 looked for the cause on run 13's
databases and tried three placements of the port registers from the same
synthesized netlist. Each was judged after the clock tree, and two were
taken through routing. None was kept, and the flow of run 13 stands.

2 Cause
=======

The tap pins stand on the north edge over the SRAM columns (x 1.4 to 91.6
um), while the engines that read every tap bit stand in the logic from x
92.4 um. Run 13 placed the tap registers beside their pins, in the tops of
the two compare channels and at the west edge of the logic (x 18 to 116 um,
y 93 to 169 um). The worst path then carries the whole run to the engines
on the register's output, which repair left on weak cells::

   descriptor_data[109]/QN (SDFHx2) at x 23 um    40.8 fF  183.5 ps
   load_slew7462/Y (BUFx2) at x 67 um             24.8 fF  272.7 ps
   _5721_/Y (INVx1) at x 94 um                     7.4 fF  176.2 ps
   remote_length_held[1]/D at x 109 um             slack  -53.3 ps

The wire of 105 um takes 4,576 ps/mm, against 349 ps/mm for a repeated
wire. The placement's repairs saw no fault there, because placement
estimated wires with the kit's values, which give a third of the routed
capacitance, while the later stages use the extraction rules.

Three more effects add to it:

* The tap registers hang on about 20 leaf nets of their own, whose drivers
  switch at 268 to 280 ps against a median of 258 ps, and the capture
  register stands behind the digest's clock gate at about 225 ps, so the
  path loses 44 ps to skew after pessimism removal.
* 308 tap inputs missed setup by up to 31 ps (TNS -2.79 ns of the -3.61
  ns) under hold buffers of up to 122 ps, while the same inputs met hold at
  FF by 25 ps and more. The route stage reads the constraints before any
  parasitics, so the reference pin of the port delays is chosen from wire
  free arrivals. On run 13's tree that pin reads 7 ps early at FF against
  the mean of the estimated arrivals, and every input was padded for it.
* Every port path is charged about 38 ps of skew, since the port delay
  counts from the mean arrival with the late derate and the register
  captures with the early one. The reset (354 ps budget) reaches control
  registers up to 230 um from its pin at the north-west corner, and missed
  by up to 21 ps in run 13.

3 Trials
========

All trials ran ``make slice-final`` from run 13's netlist, 4 threads a
session, and were judged after the clock tree on the estimated wires with
the constraints read again after the estimate.

A. Placement estimates wires with the extraction rules. The placer then
   drew the tap registers towards the engines, and the tap inputs missed by
   up to 44 ps at distances of about 100 um from their pins.

B. As A, with every register of a data port (tap, crossbar, result,
   configuration) fixed beside its pin through global placement in the
   nearest free strip (compare channel between the hold strips, or the
   logic), and ``repair_design -max_wire_length 40`` at placement. After the
   tree only two ports missed, by 4.5 ps. The tap outputs of both channels
   then cross SRAM column 3 on M6 alone: the first global route overflowed
   1.69% of gcells, the router left 1,977 violations, and setup in the
   final report fell to -113 ps.

C. As B, with the tap registers left to the placer and the other port
   registers fixed by their pins. After the tree the reset missed by 24 ps
   on 59 endpoints and 28 tap inputs by up to 14 ps. The first global route
   overflowed 0.66% of gcells. The router left 87 violations (47 shorts on
   M6), and the final report read -135 ps (TNS -3.39 ns) with 9 pins over
   the slew limit.

The results are listed below.

.. table:: Slice trials

   =====  =================================  ==========  ========  ========  =========  ======
   Trial  Change                             Stage       WNS ps    TNS ns    Overflow   DRC
   =====  =================================  ==========  ========  ========  =========  ======
   13     run 13's flow                      final       -53.3     -3.61     0.34%      0
   A      extraction-rule estimates          tree        -44.4     -1.93     ..         ..
   B      A, port registers by their pins    tree        -4.5      -0.01     1.69%      ..
   B      (the same layout)                  final       -113.4    -10.44    1.20%      1,977
   C      B, tap registers left free         tree        -24.0     -0.82     0.66%      ..
   C      (the same layout)                  final       -135.0    -3.39     0.20%      87
   =====  =================================  ==========  ========  ========  =========  ======

The overflow is that of the first global route after placement, and in
the final rows that of the route stage. The cell counts after the
tree were 23,262 (B) and 22,640 (C), against 22,230 in run 13.

4 Open
======

Setup, slew and the clock slew at sign-off stay as run 13 left them, and
stand in the pending list. Trial B shows that the timing closes with the
port registers by their pins and repeated outputs, and that the tap
outputs then need horizontal tracks across column 3 beyond what M6 holds.
The next attempts are to keep the tap registers in the logic with their
inputs repeated along the north edge, or to spread them down the
channels' full height, judged at the first global route. The reference pin
of the port delays should be chosen from estimated wires in the tree and
route stages. The sign-off run with ``--only slack,electrical,clocks`` was
not made, since no layout of this run was better than run 13's.
