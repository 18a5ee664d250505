.. ===========================================================================
.. 20_top_route.rst : top detailed route, repairs and slice clocks
.. ===========================================================================

=================================================
Run 20: the top's route, repairs and slice clocks
=================================================

1 Run
=====

Run 17 left the top's detailed route stopped after its first optimization
pass with 98,270 violations on the build of commit 076ffdc, and the count
moved by a factor of three with the repair buffers in the channels. Run 20
read the route stage's repairs on that build, tried each change as a
variant of the route stage from the same tree (``build/subid_top/cts.odb``
of commit 076ffdc, with the slice of commit ad0d0ad), and continued the
best route in further calls of the detailed router. All runs used 4
threads. The kept flow was then built by make on the slice of run 19
(commit a8e9b16), whose figures are given in section 5.

2 Causes
========

2.1 Slew repair on global routes
--------------------------------

The route stage added 14,300 cells to the tree's 67,988. The slew and load
repair on the global routes gave 7,282 of them, in 6,319 nets. Its log
counted 1,525 slew violations and 843 long wires, and 5,345 nets that run
into or over the slices, where the router asks for sharper edges. The
global route had led those nets round the closed margins and over the
slices, so the repair buffered detours, which the plan forbids, and put
the buffers into the channels and bands that the crossbar stretches cross.

2.2 Slice clocks ahead of the top's registers
---------------------------------------------

The hold repairs of the route stage added the rest: 2,501 buffers inside
the setup repair and 6,206 in the hold repair with its 5 ps margin. On the
global route before the repairs, 2,178 ends missed hold by more than the
margin at FF. 1,501 of them took data from a slice output, and 562 were the
descriptor inputs. The tree builder had reached the slices' clock pins so
early that a slice's registers (the pin plus the slice's own tree, 217 to
263 ps at SS by its timing view) ran ahead of the top's registers::

   u_slice7/engine_result_data[10] (subid_slice)    launch 271.5 + 183.3 ps
   ...u_slice_buffer.g_entry[0].u_entry.q[10]$_DFF_P_/D
                                                    capture clock 573.5 ps
                                                    hold slack -44.9 ps (FF)

Measured with the same method at SS, the slices' registers stood 41 ps
ahead of the mean of the top's registers on the placement's estimates and
47 to 123 ps ahead on the global route's. The extracted top of commit
076ffdc gave a hold skew of -132.8 ps from u_slice7/core_clk.

2.3 A route stopped too early
-----------------------------

Run 17 stopped every route after its first optimization pass, because a
second call had risen from 15,537 to 95,457 violations over four
iterations. Continued further, a call on the route of section 3 rose to
77,584 in its fourth iteration and fell to 2,929 by its tenth, when the
router ended it because the count fell too slowly. A further call from
those wires fell to 141. The rise is the router's search, not a divergence.

3 Changes
=========

* The route stage repairs setup and hold on the global routes, and leaves
  slew and load as the tree stage repaired them (``flow/subid_top/route.tcl``).
* After the tree, a chain of BUFx2 cells before each slice's clock pin
  brings the middle of the slice's own tree to the mean arrival of the
  top's registers at SS on a global route of the tree. The chains are sized
  in two rounds and topped up after the route stage's global route
  (``flow/subid_top/block_clocks.tcl``). On the tree of commit 076ffdc they
  took 3 to 7 cells a slice, 39 in all, and left every slice within 17 ps
  of the mean.
* The detailed route runs its first optimization pass, and then up to three
  calls of up to 30 iterations each, each going on from the wires that the
  last left. The route ends when a call gains nothing.

The router's option that lets wires leave the tracks and gives the upper
layers more tracks was tried with the first change (trial A) and gave the
same count to the violation, so it is not used.

4 Trials
========

The trials below started from the tree of commit 076ffdc. Cells are those
after the route stage's repairs, and WNS and hold are the route stage's on
the global routes.

.. table:: Route stage trials on the tree of commit 076ffdc

   =======  ===========================================  ======  =========  ==========  ========  ========
   Trial    Change                                       Cells   Detailed,  Detailed,   WNS (ps)  Hold
                                                                 initial    first pass            (ps)
   =======  ===========================================  ======  =========  ==========  ========  ========
   076ffdc  run 17's flow                                82,305  226,240    98,270      -387      -59.5
   A        no slew repair on global routes, wires off   77,015  242,231    25,790      -466      -38.0
            the tracks
   B        no slew repair on global routes              77,015  242,231    25,790      -466      -38.0
   C        B with the slices' clock chains (tree and    73,429  251,425    26,350      -447      -19.6
            route stage)
   =======  ===========================================  ======  =========  ==========  ========  ========

Trial C's tree took 2,640 hold buffers after it (3,449 before), and its
route stage found 1,083 ends under the hold margin on the global route
before its repairs (2,178 before), of which 411 took data from a slice.
The 562 descriptor inputs still miss hold there, because the north band's
registers arrive 60 to 100 ps after the mean on the global route although
the tree builder placed every unit within 32 ps of each other on its own
estimates (section 6).

Further calls of the detailed router on trial C's route gave the counts
below.

.. table:: Further calls on trial C's route

   ====================================  ==========  ===========  =========
   Call                                  Iterations  Violations   Wall time
   ====================================  ==========  ===========  =========
   first optimization pass (the stage)   1           26,350       4.7 min
   second call, up to 30 iterations      10          2,929        12.3 min
   third call, up to 30 iterations       ..          141          29.3 min
   ====================================  ==========  ===========  =========

The router's own mending of the markers left took trial C's last route
from 141 to 114 violations in 25 s. It is a command of the layout tool
alone, and a fourth call was tried instead (section 6).

5 Results
=========

The kept flow (commits 04dfa7e and a04ae79, with the slice of run 19)
was built by ``make top-gds`` from the top's floorplan. The chains took 3
to 6 cells a slice, 36 in all, and the second round and the route stage's
top-up found every slice within 21 ps of the mean and added none. The
route stage's figures and the final report on extracted wires are listed
below.

.. table:: Kept flow, build of commit d3a21a8

   =============================================  ====================
   Figure                                         Value
   =============================================  ====================
   cells after the tree, after the route stage     66,407, 72,147
   hold buffers of the route stage                 6,078
   global route of the route stage                 43,250 tracks over,
                                                   2.75% of gcells
   detailed route, first optimization pass         26,735 (5.6 min)
   second call                                     1,391 (17.8 min)
   third call                                      497 (14.2 min)
   fourth call                                     0 (78.5 min)
   setup WNS at SS, final report                   -424.2 ps
   setup TNS at SS, final report                   -331.9 ns
   hold WNS, final report                          +4.0 ps
   =============================================  ====================

The top routes with no violation for the first time. The last call
reached 0 violations after 36 minutes, and the router then spent 42
minutes moving long wires off the slices and away from their neighbours,
which left the count at 0. The routed top is shown in
``pictures/20_top_final.png``: M7 runs north and south over the slices,
and the bands and channels carry the crossbar stretches.

The worst setup paths in the final report run into the south request
crossbar's queues (-424 ps, u_request_crossbar_south.g_queue[3]) and into
the north write request stage (-393 ps).

``signoff run signoff/subid_top.toml --only
routing,macros,grid,placement,lvs -j 3`` judged the routed top. Routing
and LVS failed only on their pending rows, which described the old dirty
routes and had nothing left under them, and are removed::

   PASS  placement    4 of 4 items passed, 1030 s
   PASS  grid         7 of 7 items passed, 1571 s
   FAIL  lvs          7 of 8 items passed, 2060 s
           fail pending/*: nothing fails under the pending row subid_top:lvs: remove the row
   PASS  macros       7 of 7 items passed, 2199 s
   FAIL  routing      6 of 7 items passed, 2876 s
           fail pending/*: nothing fails under the pending row subid_top:routing: remove the row

``signoff run signoff/subid_top.toml --only
slack,electrical,clocks,parasitics -j 3`` gave the lines below; its clock
check and the DRC run of the merged GDS had not ended when this record was
written::

   OPEN  slack        32 of 36 items passed, 4201 s
           fail setup/func/SS: -0.44984 ns (at least 0), u_slice3/lookup_req_data[75] to u_request_crossbar_south.g_queue[3].u_queue.g_entry[0].u_entry.q[35]$_DFF_P_/D; 3748 of 46490 endpoints miss, by 474.5 ns in all
           fail output_setup/func/SS: -0.067583 ns (at least 0), u_slice3/scan_out[3] to scan_out[17]; 6 of 278 endpoints miss, by 0.1883 ns in all
   OPEN  electrical   6 of 13 items passed, 4194 s
           fail slew/func/SS: 4607 pins over; worst scan_en_buffer_2_0/A 4.147 ns (at most 0.32)
           fail port_buffers: 68 ports meet logic with no buffer or pad between: punt_ready, result_ready, ring_in_data[0] and 65 more

Every hold item passes at every corner. The flow's final report
lists 3,662 pins over the 320 ps slew limit at SS (3,333 on the stopped
route of commit 076ffdc), worst the top's scan enable tree (4.55 ns) and
the south request crossbar's queue inputs (1.61 ns), which also carry the
worst setup paths.

6 Open
======

* Setup at SS misses by 424 ps on extracted wires (TNS -331.9 ns), and
  3,662 pins break the slew limit. Slew is no longer repaired on the global
  routes, and no repair on the extracted wires of the routed top follows
  yet; the slice's repair rounds on routed wires (run 19) are the next
  step for the top.
* The 562 descriptor inputs still take hold padding. On the global route
  the north band's registers arrive 60 to 100 ps after the mean of the
  top's registers, although the tree builder placed every unit within 32
  ps on its own estimates, so the tree is balanced on wires that routing
  makes longer in the north band. The clock root and trunk still need to
  be placed by where the sinks are.
* The route stage takes about two hours, 78 minutes of it in the last
  call. The landing checks therefore build the top through its clock tree
  only, and the routed top is built and judged by ``make signoff``.
* The route ran at 4 threads and was not tried at 8.
* The routed top's netlist was found not equivalent to the RTL in 288 s
  (the proof of ``make equivalence`` on ``build/subid_top/final.v``, with
  the slice's slow view as a box), with a difference at result_data[69] in
  frame 95 from an arbitrary start, 9,242 compare points apart and
  u_request_crossbar_north.bank_req_valid[0] named as the suspect
  register. The placed netlist of the same build is equivalent (33 s), and the
  proof of the netlist after the tree gave no answer in 900 s.
  The cause is not found; a real difference made by the tree stage (the
  chains, the core chain stitched again) or by the route stage's repairs
  is not ruled out.
