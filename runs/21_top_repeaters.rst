.. ===========================================================================
.. 21_top_repeaters.rst : routed top's equivalence, repeaters, scan enable, ports
.. ===========================================================================

====================================================================
Run 21: the routed top's equivalence, repeaters, scan enable, ports
====================================================================

1 Run
=====

Run 20 left the routed top of commit a04ae79 not equivalent to the RTL,
with setup at SS missing by 449.8 ps at sign-off on 3,748 endpoints, 4,607
pins over the slew limit and 68 ports meeting logic with no buffer. Run 21
found the cause of the difference, read the worst paths and slews, and
built two trials of the top from its floorplan (commits 1b99cb7 and
e43e525, the slice of run 19 unchanged). Both trials ran side by side at
4 threads each: trial B in the make build, trial A in a folder of its own
with the same scripts and one setting changed. Trial A is kept; its stage
databases were taken into the make build, where each stage's key, written
from the files' contents, matched them, and only the GDS was made again.

2 Causes
========

2.1 The routed top's difference
-------------------------------

The placed netlist of commit a04ae79 is equal to the RTL. Proven against
the placed netlist instead of the RTL, the routed netlist gave "not
equivalent" in 172 s with a single differing point, the data input of
u_result_merge.u_out.q[69]. Its NOR2 took its input through
load_slew140283 from u_result_merge.u_punt_queue.u_queue.head_data[42]
instead of u_result_merge.u_skid.q[69]. The buffer was right in the
placed database and wrong after the clock tree stage. A copy of that stage
that printed the buffer's input net after each step found the change at
the core chain's restitch.

The restitch keeps the chain's end: it walks back from scan_out[0] through
buffers and moves the first buffer's input onto the new last flip-flop.
The placement's repair had buffered the old last flip-flop's output for its
functional loads as well (load_slew140283 fed both the NOR2 and the buffers
to scan_out[0]), and the walk went through it, so the NOR2 got the new last
flip-flop's value. The scan shift test passed, since the chain itself was
whole. The walk now stops at a buffer whose output net has any other load
(``flow/subid_top/cts.tcl``).

2.2 Long stretches
------------------

At SS, 3,748 endpoints missed setup, most of them crossbar queue inputs
fed by a slice in the far row (u_slice0 to u_slice3 into the south request
crossbar: 768 endpoints; u_slice4 to u_slice7 into the north one: 653),
responses into the response crossbars, and the top's reset copies. The
worst path::

   u_slice3/lookup_req_data[75] (subid_slice)        0.808 ns
   _04661__launch/Y (BUFx4f, 118.9 fF)               0.867 ns
   ...g_queue[3]...q[35]$_DFF_P_/D  slew 1.670 ns    1.427 ns  (+560 ps wire)
   slack                                            -0.450 ns

The net is a planned stretch of 552 um from the launch buffer in the
channel by slice 3 to the queue in the south band, with no repeater
between, since the plan gives a repeater at least every second row where a
net only crosses. The planned nets are kept from the repairs, so no later
step buffers them. The reset copies took the same kind of stretch
(response_reset_north: 457 ps in one BUFx4f stretch of 148 fF).

2.3 Scan enable and ports
-------------------------

The top's scan enable tree had no branch buffers: the port drove the five
upper buffers across the die (4.15 ns of slew at scan_en_buffer_2_0/A).
The functional constraints hold scan_en low, and the repair leaves the
nets of a constant port with all their loads. Sign-off's port check asks
that every port that switches meets a buffer or an inverter: 68 ports
(ring inputs, punt and result outputs and handshakes) met logic.

3 Changes
=========

* The core chain's restitch leaves a buffer that also feeds functional
  loads with its flip-flop (section 2.1).
* The planned repeaters are BUFx6f in place of BUFx4f.
* In the build of commit e43e525 the scan enable tree took BUFx12f branch
  buffers with six loads and one beside the port, as in the slice, and the
  repairs after placement and after the tree ran with the scan enable's
  case lifted. The repairs then merged levels of the tree, up to 81 loads
  on a net against the plan's 16, and the floorplan check (``make check``)
  fails that build on it (scan_enable_tree). With the branch buffers and
  without the lifted case, a placement still gave 31 loads. The routed
  tree's top net reached 3.95 ns of slew either way (section 5). The
  scripts after that build make the tree as in run 20.
* Each signal port whose net meets a cell other than a buffer or inverter
  gets a BUFx4f beside its pin (``flow/subid_top/ports.tcl``): 685 ports at
  placement.
* ``make equivalence`` proves the top's routed netlist equal to its placed
  netlist, which is proven equal to the RTL (doc/checks.rst, section 6).

4 Trials
========

Trial B gave every channel that a planned net crosses a repeater; trial A
kept one at least every second row. Both have the changes of section 3.

.. table:: Trials from the top's floorplan

   ==========================================  ================  ================
   Figure                                      A (every second   B (every
                                               row, kept)        channel)
   ==========================================  ================  ================
   planned stretches                           6,596             7,726
   first global route, overflow                18,462 (1.84%)    28,144 (2.55%)
   placement WNS, TNS at SS (estimates)        -72.1 ps,         +4.8 ps, 0
                                               -0.08 ns
   after the tree: WNS, TNS at SS              -149.5 ps,        -127.9 ps,
                                               -83.6 ns          -45.8 ns
   route stage global route, overflow          46,869 (3.01%)    43,877 (2.64%)
   detailed route, first optimization pass     22,418            149,189
   detailed route, end                         0 (first call)    13,392 (router
                                                                 stopped)
   ==========================================  ================  ================

Trial B's repeaters put their via stacks from M7 into the channels beside
the spine, and its first detailed pass left 149,189 violations, 7,087 of
them on M6 and 9,232 within 40 um of the spine. The router stopped after
three calls that closed nothing, at 13,392, so B is not kept. Trial A's
route ended with no violation in its first further call: the route stage
and the final stage took 53 minutes together, against about two hours in
run 20.

A third trial repaired slew, setup and hold on the extracted wires of run
20's routed top, in two rounds of the router's repair on routed wires,
each routing the changed nets again. It took about an hour and left setup
at -424.3 ps (-424.2 before), TNS at -364.1 ns (-331.9 before) and 3,461
pins over the slew limit (3,662 before): the misses lie on the planned
stretches, which the repair may not touch. It is not part of the flow.

5 Results
=========

Trial A's final report on extracted wires (build of commit e43e525):

.. table:: Kept flow, final report

   =============================================  ====================
   Figure                                         Value
   =============================================  ====================
   cells after the tree, routed                   66,324, 66,400
   setup WNS at SS, final report                  -273.5 ps
   setup TNS at SS, final report                  -180.6 ns
   hold WNS, final report                         -4.9 ps (punt_ready
                                                  into the punt queue)
   pins over the slew limit at SS                 3,119
   =============================================  ====================

The proofs of ``make equivalence`` on this build: the placed netlist equal
to the RTL in 22 s, the netlist after the tree equal to the placed one in
116 s, and the routed netlist equal to the placed one in 105 s, so the
routed top is equal to the RTL.

``signoff run signoff/subid_top.toml --only
routing,macros,grid,placement,lvs -j 3`` passed every check::

   PASS  lvs          7 of 7 items passed, 1579 s
   PASS  placement    4 of 4 items passed, 1604 s
   PASS  grid         7 of 7 items passed, 2352 s
   PASS  macros       7 of 7 items passed, 2739 s
   PASS  routing      6 of 6 items passed, 3424 s

``signoff run signoff/subid_top.toml --only
slack,electrical,clocks,parasitics,constrained,sdc,exceptions,power,ir -j
3`` had not ended when this record was committed. Its power check had
ended, and failed only on the pending row that described the old build,
which had nothing left under it and is removed::

   FAIL  power        4 of 5 items passed, 3560 s
           fail pending/*: nothing fails under the pending row subid_top:power: remove the row

The timing reports it
had written (``timing/MODE/CORNER/sta.tsv`` and ``max_slew.rpt`` in its
output folder) were read:

.. table:: Sign-off timing reports read before the run ended

   ======================  ==========================  ===================
   Mode and corner         Setup                       Hold
   ======================  ==========================  ===================
   func, SS                -438.7 ps, 3,450 endpoints  met (+20.4 ps)
   func, TT                -274.3 ps, 749 endpoints    met (+8.2 ps)
   func, FF                -173.4 ps, 294 endpoints    -0.2 ps, 3 endpoints
   shift, SS               -66.8 ps, 1 (core_rst_n)    met (+20.4 ps)
   shift, TT               met (+134.2 ps)             met (+8.2 ps)
   shift, FF               not reported                not reported
   ======================  ==========================  ===================

3,998 pins break the slew limit at SS in func mode. The worst setup path
runs from u_slice7/bank_rsp_data[10] through its launch buffer and a
stretch of 111 fF behind one BUFx6f (561 ps at the next repeater) into the
north response crossbar. The flow's final report reads 165 ps less miss on
the same build; in run 20 the two differed by 26 ps. The cause is not
found.

Flat timing across both levels (``make flat-timing clock-skew``, with the
change to the flat checks described in the checks document, section 2):
setup at SS -273.1 ps on 2,650 endpoints, hold at FF -2.4 ps on 6, 3,785
drivers without parasitics, an arrival 73.1 ps from the mean at SS and
40.6 ps at FF, and 1,049 ps of unshared clock delay on a crossing into
u_slice6 at SS (672 ps at FF). Before the change, the same run read a
hold miss of 384.7 ps at punt_ready, whose input delay then counted from
the clock's source.

The scan enable tree still breaks the slew limit: its top net runs 800 um
of its 1,027 um on M5, where the placement's estimate gave 156 to 208 ps
of slew at the upper buffers and the routed wire gives 4.06 ns. The
planned stretches over two rows still reach 1.2 ns of slew at the queue
inputs (launch nets of about 460 um on M6 and M7).

6 Open
======

* Stretches over two rows of slices are too long for the 320 ps slew
  limit and for setup at SS, and a repeater in every channel crossed does
  not route. The next step is a repeater in the crossed channels placed
  away from the spine, or a plan that keeps each request in its own half.
* The scan enable tree's upper nets need a layer range (M6 and M7) or
  planned repeaters like the stretches.
* The build of commit e43e525, whose figures this record gives, fails the
  floorplan check's scan_enable_tree item (81 loads on a net of the tree,
  at most 16). The later scripts build the tree as in run 20, and were
  checked through placement only.
* Hold at FF misses by 4.9 ps on punt_ready in the flow's final report.
