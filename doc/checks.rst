.. ===========================================================================
.. checks.rst : target checks, flat timing, clock arrival, four-state reset
.. ===========================================================================

==========================
Yuhina-SUBID target checks
==========================

1 Checks
========

The sign-off command measures most targets. The scripts below cover the
targets that it does not measure, on each level's last database: final.odb
where it exists, else the stage named by the make variable ``CHECK_STAGE``
(``place`` by default). A missing database, an unread report or an empty
result fails. ``make -k checks`` runs them all, and each writes its log and
result to ``build/checks/``.

The checks and their bounds are listed in the table below.

=========================  ===========  =====================================================
Script                     Levels       Bound
=========================  ===========  =====================================================
check_slvt.tcl             both         SLVT cells at most 35% of the level's own cells
check_utilization.tcl      slice        die and core rectangular, cells and macros at least
                                        56% of the core (taps aside)
check_channels.tcl         top          spine and the three channels between slice rows
                                        above 0 and at most 12 um
check_pin_sides.tcl        both         every signal port on its edge and layer
check_routing_layers.tcl   both         router limit at M6 (slice) or M7 (top), and no wire,
                                        via or port shape above it; a database without
                                        wires fails
flat_timing.tcl            flat         setup slack at SS, hold slack at FF, not negative,
                                        and every driver annotated
clock_skew.tcl             flat         every core_clk register and SRAM clock pin within
                                        35 ps of the mean arrival, none later than 300 ps
=========================  ===========  =====================================================

2 Flat timing
=============

``make flat-timing`` links the top's netlist with the slice's netlist, which
defines every copy, and reads the top's SPEF and the slice's SPEF once for
each copy (by its instance path). The top's functional constraints are read
with propagated clocks. Each corner runs in its own session, setup at the
slow corner and hold at the fast one. The netlists and SPEFs default to each
level's ``final.v`` and ``final_CORNER.spef``, and the run fails while they
are missing. A figures file (worst and total slack, violating endpoints and
unannotated drivers) and the worst endpoints and paths are written to
``build/checks/flat/``.

3 Clock arrival across the levels
=================================

``make clock-skew`` loads the same flat design and takes the late rising
arrival of core_clk at every register clock pin of the top and of every
slice copy, and at the clock pin of every SRAM, at SS and at FF. The spread
of these arrivals is the skew, and the latest is the insertion delay.

The bounds are derived as follows. The port-register rule of the sign-off
command allows a register on a port path 5% of the period or 30 ps from the
mean arrival on ASAP7, and the larger is 35.45 ps at 709 ps. A slice's port
registers talk to the top's registers, so the rule is applied to every
register of the flat design, which bounds the skew to 70.9 ps. Insertion
delay is bounded at 300 ps because the 5% early and late derates cost a path
about a tenth of the clock delay that its two ends do not share, and 300 ps
keeps that charge within the rule's 30 ps.

4 Bad inputs
============

Each check was seen to fail once on a spoiled copy of a placed database.
``tests/cases/bad_database.tcl`` writes the copy from ``FLOW_DATABASE`` to
``FLOW_OUT`` for the fault that ``FLOW_CASE`` names, and the check is then
run with ``FLOW_DATABASE`` set to the copy. The runs and their results are
listed in the table below.

=================  ====================  ==========================================
Case               Check                 Result
=================  ====================  ==========================================
slvt_heavy         check_slvt            FAIL slvt_share, 100.0% SLVT
large_core         check_utilization     FAIL utilization, 45.10%
wide_channel       check_channels        FAIL channels, 11.958 11.958 13.958 um
pin_moved          check_pin_sides       FAIL pin_sides, desc_data[0] on south M5
(placed database)  check_routing_layers  FAIL routed, no signal or clock wires
(no routed views)  flat_timing           FAIL setup, no final.v                    
(no clock tree)    clock_skew            FAIL skew, arrivals up to 121,824 ps from
                                         the mean
=================  ====================  ==========================================

5 Figures on the placed databases
=================================

The figures below were measured on the placed databases of commit 41e04cc,
with SPEFs estimated from the placement. They are estimates. The placed
designs have no clock tree, so flat timing used ideal clocks, and the clock
arrival run shows only an unbuffered clock net.

======================================  ==============  ==============
Figure                                  subid_slice     subid_top
======================================  ==============  ==============
SLVT share                              14.2%           14.1%
utilization (cells and macros)          56.88%          (not a target)
spine, channels                         (not a target)  11.976, 11.958 um
pins on a wrong edge                    0 of 1148       0 of 961
flat setup WNS at SS, ideal clocks      -1.35 ps, one endpoint
flat hold WNS at FF, ideal clocks       -6.79 ps, 558 endpoints
unannotated drivers in the flat design  8,931
======================================  ==============  ==============

Note that the top's SPEF names its nets' pins on the slices by the block's
pin, which the hierarchical link does not find, so those nets of the top
lose their parasitics and are counted as unannotated. The routed SPEFs must
be checked for the same fault.

6 Four-state simulation after reset
===================================

6.1 What is checked
-------------------

``make fourstate`` simulates each level in the four-state simulator, with
every register and SRAM word unknown at the start, and fails unless its last
line is a pass and the simulator exits cleanly. Each run checks, at every
clock, that no control output is unknown from shortly after the reset pins
fall to the end of the run. The benches are
``tests/fourstate/fourstate_slice_tb.sv`` and
``tests/fourstate/fourstate_top_tb.sv``, with their file lists beside them.

The outputs checked and the sequence of each level are listed in the table
below.

===========  ==================================  ===============================================
Level        Outputs never unknown               Sequence
===========  ==================================  ===============================================
subid_slice  credit_return, lookup_req_valid,    rst_n low for 40 cycles; sweep; 100 idle
             bank_rsp_valid,                     cycles; two batches of 12 descriptors to the
             engine_result_valid,                three engines, through a loopback of the
             cfg_sweep_done; request, response   crossbars and result chain that returns every
             and result data while valid         credit a cycle later
subid_top    desc_ready, result_valid,           core_rst_n low for 8 core cycles and ring_rst_n
             punt_valid, ring_out_valid, the     for 6 ring cycles; wait for desc_ready; 200
             slices' control ports inside the    idle cycles; ID read and one bucket written
             top; result_data and punt_data      over the ring; 24 descriptors on two ports,
             while valid                         one punting; a 3-cycle core reset in
                                                 mid-traffic; 12 more descriptors; a ring reset
                                                 alone and an ID read
===========  ==================================  ===============================================

The checks start 4 cycles after rst_n falls at the slice, and 8 core cycles
and 5 ring cycles after the pins fall at the top, the time the reset needs to
pass the synchronizers and the distribution registers. They therefore cover
the reset itself, the sweep, idle and traffic. scan_out carries data and is
not checked, nor are payload registers, which hold unknown values until they
are first loaded.

6.2 Results
-----------

The figures below come from ``make fourstate`` on commit 68b52eb. Both
levels pass, and no control output was unknown in any checked cycle.

=====================================  ======================  ==========================
Figure                                 subid_slice             subid_top
=====================================  ======================  ==========================
cycles checked                         4 to 718                core 8 to 2,132,
                                                               ring 5 to 378
unknown control outputs                0                       0
table ready after the reset pin rose   256 cycles (sweep)      296 core cycles
results, punt records                  24 of 24, (none)        24 of 24, 12 of 12
ports low in the mid-traffic reset     (not run)               desc_ready, result_valid,
                                                               punt_valid low
ready after the mid-traffic reset      (not run)               296 core cycles after the
                                                               pin rose, then 12 of 12
                                                               results
ring after the ring reset alone        (not run)               ID read, status ok
=====================================  ======================  ==========================

The runs found no unknown control output, so the design needed no change
for them. A dump of the top's run, taken after the table was ready and
before the traffic, showed unknown values only in payload registers and in
the logic that reads them while their valid bit is low.

6.3 Bad input
-------------

``make fourstate-bad`` runs the slice bench with
``tests/cases/fourstate_unreset_credits.sv``, a copy of the slice merge whose
credit count has no reset, and must fail. The count stays unknown, and so
does the grant once an engine offers a request. In the run of commit 68b52eb
lookup_req_valid turned unknown at cycle 400, with the first descriptor,
633 checks saw an unknown output, no result came back, and the run failed.

6.4 The testbench in four states
--------------------------------

The sign-off testbench also runs in the four-state simulator. Its reset run
failed there before commit 7bb088b: after the mid-traffic core reset, 4,238
results carried unknown bits 16 to 27 (action, template and port), the token
buckets' two assertions fired 68,154 times and 2,803 descriptors had no
result. The cause was in the testbench, not the design. The run empties its
descriptor pool before it loads the table again, with pool traffic still on,
and each draw from the empty pool was all unknown. The design carried the
unknown port into every bucket level through the punt select. In the
two-state simulator the same draw gives known bits, which hid it.
The stimulus now sends nothing while the pool is empty. With that change and
the assertion gate of section 6.5, the sign-off command's design and bench
checks pass at both levels on commit 5d16826 (14 of 14 bench items at the
top, 13 of 13 at the slice).

The ten runs of the testbench, from every register unknown with seed 1 on
commit 244fefb, are listed below. All pass, and no assertion fired.

===========  ===========  =========================================
Run          Result       Core cycles, descriptors
===========  ===========  =========================================
workload     BENCH PASS   42,244, 22,002
random       BENCH PASS   35,634, 9,778
race         BENCH PASS   23,068, 17,749
reset        BENCH PASS   33,127, 20,581
pulse        BENCH PASS   24,907, 15,173
ring         BENCH PASS   24,089, 5,706
bucket       BENCH PASS   47,498, 7,723
latency      BENCH PASS   17,895, 240
table        BENCH PASS   44,195, 4,301
fill         BENCH PASS   89,189, 44,381
===========  ===========  =========================================

6.5 Assertions from an arbitrary start
--------------------------------------

Started from random register values instead of unknown ones, the testbench
set off the design's assertions in the first cycles, before any reset had
acted: in all 8 starts of the pulse run that were tried on commit 7bb088b.
The reset registers themselves start arbitrary and can pulse for a cycle or
two, which leaves the units that feed a module unreset. Each module with
assertions therefore checks only after its reset has been held for eight
cycles, by a reset history and a sticky flag that the assertions alone read
and synthesis removes. Immediate assertions read the flag in their clocked
block, and concurrent ones in the antecedent, so that the flag's value
before the edge counts. On commit 5d16826 none of 24 random starts of the
pulse run set off an assertion. A fault after the first reset still fires
them: a spoiled credit bound and a spoiled dispatcher check each failed at
once in trial runs that were not committed.
