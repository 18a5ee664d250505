.. ===========================================================================
.. checks.rst : own checks of targets, logic and netlists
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
check_routed.tcl           both         no signal or clock net of two or more pins without
                                        a wire, no open, dead end or ring in the wiring,
                                        and no violation in the router's own rule check
                                        of the final wires
flat_timing.tcl            flat         setup slack at SS, hold slack at FF, not negative,
                                        and every driver annotated
clock_skew.tcl             flat         every core_clk register and SRAM clock pin within
                                        35 ps of the mean arrival, and on every crossing of
                                        a slice's edge at most 709 ps of clock delay that
                                        the two ends do not share
=========================  ===========  =====================================================

2 Flat timing
=============

``make flat-timing`` links the top's netlist with the slice's netlist, which
defines every copy, and reads the top's SPEF and the slice's SPEF once for
each copy (by its instance path). The top's functional constraints are read
with propagated clocks, and read again once the parasitics are in, with
the flag that takes the port budgets from the mean clock arrival at the
registers, as the top's final stage does. Before run 21 they were read
without it, so the port inputs counted from the clock's source, and a port
input missed hold by 385 ps that the top's own timing met; the flat hold
figures of runs 11 and 12 below carry that error. Each corner runs in its own session, setup at the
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
of these arrivals is the skew. The port-register rule of the sign-off
command allows a register on a port path 5% of the period or 30 ps from the
mean arrival on ASAP7, and the larger is 35.45 ps at 709 ps. A slice's port
registers talk to the top's registers, so the rule is applied to every
register of the flat design, which bounds the skew to 70.9 ps.

The second bound is on the clock delay that the two ends of a path across a
slice boundary do not share. The launch and capture clocks of such a path
run together from the core_clk port to their last shared pin, which in the
top's clock plan is the output of the trunk buffer where they part, and
then apart, for a delay A to the launching register and B to the capturing
one. Sign-off applies the late derate of 1.05 to the launch clock and the
early derate of 0.95 to the capture clock, and removes the common-path
pessimism, so the shared part costs nothing and the path is charged
0.05 x (A + B). Hold at FF is charged the same, with the two derates the
other way round. This charge takes slack from a crossing just as a
register's distance from the mean arrival does, so it is allowed the same
share of the period as the port-register rule allows that distance, 5%, or
35.45 ps at 709 ps. A + B must therefore be at most 709 ps, one period, at
both corners. A crossing at every bound then loses 106.35 ps to the clock,
15% of the period, of which 70.9 ps are the distances of its two registers
from the mean arrival.

The skew bound is kept as it was. The latest arrival, which was bounded at
300 ps before, is still written to the figures file for information and is
no longer bounded, because the derates charge only the part of it that the
two ends do not share.

The crossings are found from the slices' data ports. Scan ports are left
out, since they carry data only in shift mode at 10 ns. Every path through
a port starts at a register clock pin in the port's fan-in and ends at a
register, SRAM or clock gate in its fan-out, and every such pair of clock
pins is checked. The clock path of each end is followed back through the
netlist, from the driver of its clock net through that cell's clock input,
up to the core_clk port, and the last pin on both paths is the shared pin.
A and B are the late rising arrivals at the two clock pins less the arrival
at the shared pin, with the derates removed. Without derates the early
arrivals are a few percent below the late ones, 1,074 against 1,109 ps at
the capture pin of the worst pair below at SS. The check fails when A + B
of any pair exceeds 709 ps, and prints the worst pair: launch pin, capture
pin, shared pin, A and B. The figures file of each corner lists the worst
pair of each slice copy and direction, with the number of pairs and how
many exceed the bound, and the pairs by shared pin.

The results on the routed databases of run 12 (commit 796ada6) are listed
below. They were measured with the script of commit b6400c3.

================================  ====================  ====================
Figure                            SS                    FF
================================  ====================  ====================
data ports with a crossing        9,016                 9,016
register pairs                    31,696                31,696
pairs over 709 ps                 31,696                19,472
least A + B                       758 ps                431 ps
worst A + B                       1,945 ps              1,127 ps
worst A, B                        1,141 ps, 805 ps      440 ps, 687 ps
================================  ====================  ====================

The worst pair at SS runs from ``u_dispatch.g_column[0].u_tap.q[204]`` to
``u_slice4/descriptor_data[204]``, and the worst at FF from
``u_slice2/u_request_merge.merged_data[79]`` to
``u_request_crossbar.g_queue[2].u_queue.g_entry[2].u_entry.q[79]``. Both
part at ``clk_trunk_2/Y``, the centre trunk buffer, as do 18,434 pairs,
while 8,556 part at ``clk_trunk_3/Y`` and 4,706 at ``clk_trunk_1/Y``. Every
pair runs between the top and one slice copy, and no path goes from one
copy to another without a register of the top. The timer's own report of
the worst pair at SS, with the derates, names the same shared pin, since its
common-path pessimism credit of 37.51 ps is the late less the early arrival
at ``clk_trunk_2/Y`` (319.33 and 281.83 ps).

Run 12 fails at both corners, so no whole design has yet been seen to pass.
At FF, 12,224 pairs are within the bound and 19,472 exceed it, so one run
sorts pairs to both sides of it.

4 Bad inputs
============

The equivalence check is spoiled differently, on a netlist rather than a
database. ``tests/cases/swap_gate_inputs.py`` copies the slice's layout
netlist and swaps the A1 and B inputs of its first AO21 gate whose two nets
differ, and ``make equivalence-bad`` proves that copy, which must fail.

Each check was seen to fail once on a spoiled copy of a placed database,
or of the routed slice for check_routed.tcl.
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
pin_outer          check_pin_sides,      FAIL pin_sides, bank_req_data[0] on north
                   slice                 M5, inner wanted
(placed database)  check_routing_layers  FAIL routed, no signal or clock wires
open_and_short     check_routed, routed  FAIL wired, 1 of 23,453 nets without a 
                   slice                 wire; FAIL connected, 31 opens; FAIL
                                         router_violations, 4 (metal spacing,
                                         minimum area)
(no routed views)  flat_timing           FAIL setup, no final.v                    
(no clock tree)    clock_skew            FAIL skew, arrivals up to 121,824 ps from
                                         the mean
(run 12, routed)   clock_skew            FAIL unshared, A + B 1,945 ps at SS and
                                         1,127 ps at FF, at most 709 ps
swap_gate_inputs   equivalence, slice    FAIL not equivalent, engine_result_data[98]
                   layout netlist        differs
=================  ====================  ==========================================

The top's assertion that the two crossbar halves hold the same queues and
give the same grants in every cycle was seen to fail once, on a copy of the
top, not committed, whose south request half never saw slice 3's requests.
In the four-state simulator, run ``test=latency`` on that copy failed the
assertion first at 430,563 ps, then the credit bound of slice 3's request
merge, and ended with BENCH FAIL on its watchdog.

The failure at 430,563 ps was not caused by the fault. The clean RTL fails
the same assertion at the same time in the four-state simulator, on its
compare of the granted slice (section 8.4), so that run did not show the
assertion seeing the fault. The copy was made again from commit d5a4164,
with slice 3's request valid held low at the south half's input. Run
``test=latency`` in the four-state simulator now fails the assertion's
compares of grants, queue counts, credits and bank request valids first at
1,759,229 ps, then the credit bound of slice 3's request merge, and ends with
BENCH FAIL. In the two-state simulator, where the clean RTL passes the same
run, the copy stops on the grant compare at 1,759 ns.

The checks that the testbench and the RTL gained for design review findings
Q1, Q3 and Q5 were each seen to fail once on a copy of the RTL of commit
d5a4164, spoiled as the table below says and kept outside the repository.
Each copy was run in the two-state simulator of the sign-off command's bench
check, with seed 1, and in the four-state simulator. On the clean RTL of the
same commit the runs ``test=generation``, ``test=reset`` and
``test=latency`` end with BENCH PASS in the two-state simulator, with no
assertion fired. The four-state runs of the clean RTL fail on the lockstep
assertion of section 8.4 alone, so for that simulator the table gives each
copy's own failing lines.

.. table:: Bench checks on spoiled copies of the RTL

   ========  ==============================  ================  ==============================================
   Finding   Spoiled copy                    Run               Result on the copy
   ========  ==============================  ================  ==============================================
   Q3        a read of GENERATION[b]         ``generation``    FAIL at core cycle 9,675, register 0207 reads
             returns 0                                         00000000, expected 00000001 (both
                                                               simulators); 26 such reads and BENCH FAIL in
                                                               four states
   Q5        the register file's access      ``reset``         FAIL table write cut by a ring reset (round
             sequence, table stream and                        0), at core cycle 34,812 in two states and
             its counter also reset by the                     34,862 in four; in four states rounds 1 and 2
             ring reset                                        fail as well, then BENCH FAIL
   Q1        the engine sets key bit 9 of    ``latency``       FAIL unsent_key_zero of slice 0, engine 0, at
             every lookup request                              1,415 ns (both simulators); in four states
                                                               it fires 600 times, while every result is
                                                               still right, since the bank ties the bit
   ========  ==============================  ================  ==============================================

Two further copies did not fail, and in the base design they cannot. A copy whose register file sends no bank register command for a
GENERATION write, and a copy whose bank shifts every command, the bank
register command included, into its table-write word, both pass
``test=generation`` in the four-state simulator with the same 7,074
forwards and no unknown result as the clean RTL. The base bank ignores the
command, and a table write's nine beats shift 144 bits into the 139-bit
write word, so a stray shift is overwritten before the write commits. Neither
fault is seen at the ports of the base. The ECO revision's
``test=generation``, whose banks compare the generation bit, does see the
first. On the patched copy of that commit with the command left out, it
fails at core cycle 5,918 on a result mismatch (reason 2 seen, 1 expected)
in both simulators, and ends with BENCH FAIL in four states. The same run
passes on the ECO revision's clean copy (section 9.3).

5 Figures on the placed and routed databases
============================================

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
flat setup WNS at SS, ideal clocks      (flat design)   -1.35 ps, one endpoint
flat hold WNS at FF, ideal clocks       (flat design)   -6.79 ps, 558 endpoints
unannotated drivers in the flat design  (flat design)   8,931
======================================  ==============  ==============

Note that the top's SPEF names its nets' pins on the slices by the block's
pin, which the hierarchical link does not find, so those nets of the top
lose their parasitics and are counted as unannotated. The routed SPEFs must
be checked for the same fault.

Run 11 repeated the checks on the routed databases of commit 0d89e96, with
the SPEFs that each level's final stage extracts. Its figures are listed
below. Flat timing and clock arrival fail there, as the top's own timing
does, and both stand in the pending list.

======================================  ==============  ===================
Figure                                  subid_slice     subid_top
======================================  ==============  ===================
SLVT share                              13.1%           21.9% (final stage)
utilization (cells and macros)          58.58%          (not a target)
nets with wires, none above the top     26,237, M6      98,997, M7
flat setup WNS at SS                    (flat design)   -1,272 ps
flat hold WNS at FF                     (flat design)   -810 ps
drivers without parasitics (flat)       (flat design)   3,634
arrival from the mean, SS and FF        (flat design)   263 ps, 207 ps
latest arrival, SS and FF               (flat design)   1,266 ps, 912 ps
======================================  ==============  ===================

Run 12 repeated them on the routed databases of commit 796ada6, with the
figures below. Flat timing and clock arrival still fail, and stand in the
pending list.

======================================  ==============  ===================
Figure                                  subid_slice     subid_top
======================================  ==============  ===================
SLVT share                              11.8%           24.7%
pins on a wrong edge                    0 of 1148       0 of 961
nets with wires, none above the top     25,709, M6      80,121, M7
flat setup WNS at SS                    (flat design)   -1,353 ps
flat hold WNS at FF                     (flat design)   -770 ps
drivers without parasitics (flat)       (flat design)   3,560
arrival from the mean, SS and FF        (flat design)   337 ps, 259 ps
latest arrival, SS and FF               (flat design)   1,518 ps, 905 ps
======================================  ==============  ===================

Run 22 repeated the flat checks on the routed top and slice of that run.

======================================  ===================
Figure                                  flat design
======================================  ===================
flat setup WNS at SS                    -328.5 ps, 2,347 endpoints
flat hold WNS at FF                     -6.4 ps, 16 endpoints
drivers without parasitics (flat)       3,771
arrival from the mean, SS and FF        75.1 ps, 42.0 ps
unshared clock delay on a crossing,     1,061 ps, 687 ps
SS and FF (bound 709 ps)
======================================  ===================

6 Equivalence to the RTL
========================

``make equivalence`` proves four netlists equal to the RTL: the synthesized
netlist of each level, and the last layout netlist of each level. That is
the routed ``final.v`` where the route has written one as make starts, and
otherwise a netlist written from ``place.odb`` without taps, fillers and
decaps. ``make signoff`` runs this and the other checks of this document in
a make of its own once every layout is built, so it takes the routed
netlists.

The top's routed netlist is proven in two steps: the placed netlist equal
to the RTL, and the routed netlist equal to the placed one, which keeps
every register's name. Proven against the RTL directly, the netlist after
the clock tree gave no answer in 900 s. Both steps must end in "equal".
On the routed top of commit a04ae79 the second step ended in "not
equivalent" in 172 s, at the data input of u_result_merge.u_out.q[69]: the
tree stage's scan restitch had moved a buffer that fed both the chain's
end and that register's logic (run 21). That netlist is the bad input on
which this proof was seen to fail. The
slice is proven with its eight SRAMs compared at their pins. The top is
proven with each slice as a box of the slice's timing view, compared at its
pins, so the slice's contents are covered by the slice's own proofs. Every
proof must end with an answer of equal, and a difference, no answer within
the hour's budget or a job that cannot be prepared fails the target.

Registers are not paired by name. Each power-up state of the netlist has to
act as one of the RTL, and an x of the RTL (the default arms of the top's
unique cases) must be matched whatever value it takes. No list of retimed
or dropped registers is needed. Synthesis removed 10 register bits of the
slice and 11 of the top that nothing reads, such as descriptor_data[22] and
the top bit of some round-robin pointers, and such bits are no compare
points. Synthesis retimes and copies no register.

The layout netlists are proven with scan_en held low, and without
scan_out, which the stitched chains drive and the RTL ties low. The shift
path is left to the scan shift simulation. At the top, the
core_clk and ring_clk registers are proven together, with no check for
pulses on clocks and resets, because the two clocks are asynchronous. The
crossings are left to the sign-off's crossing check.

The results are listed in the table below. They were measured at commit
4aaaf34 on the placed databases (no routed netlist existed), with four
threads. The time and memory are those of the checker alone, and the whole
``make equivalence``, with the two netlist exports and four references, took
67 s.

=============  ======================  ==========  =========  ===========
Level          Netlist                 Result      Time       Peak memory
=============  ======================  ==========  =========  ===========
subid_slice    synthesized             equivalent  8 s        0.56 GB
subid_slice    placed (scan stitched)  equivalent  8 s        0.57 GB
subid_top      synthesized             equivalent  20 s       1.35 GB
subid_top      placed (scan stitched)  equivalent  23 s       1.41 GB
=============  ======================  ==========  =========  ===========

The routed netlists have not been proven yet, since no level was routed at
that commit.

7 Scan shift
============

``make scan-shift`` shifts a pattern through every scan chain of both
levels in the simulator, in shift mode. The placement stage writes each
level's chain list to ``build/LEVEL/chains.txt``, one line a chain with its
name, scan input, scan output, clock and flip-flop count. The test takes each
level's last netlist, ``final.v`` where it exists as make starts, else a
netlist written from ``place.odb``. The top runs with the slice's netlist, so every chain through
a slice is shifted from the top's scan input to the top's scan output.

The testbench holds scan_en high, runs core_clk and ring_clk at 100 MHz
(10 ns) in phase, and holds every other input low, which keeps the resets
asserted. The clock gates pass the clock, because their test enable is
scan_en. A chain of L flip-flops is driven with a pseudo-random pattern of
2L + 16 bits on the falling edge, and scan_out is sampled before each rising
edge. The bit driven in cycle k must appear in cycle k + L, for every bit of
the pattern, and an unknown value counts as wrong. Each scan flip-flop has
only an inverted output, so the bit is expected inverted when the chain's
flip-flops and the inverters on its way add up to an odd number. The
inverters are counted by a trace of the netlist, which is written to
``generate.log`` and does not decide the result.

The run fails when a chain of the list has no port in the netlist, when a
scan port is in no chain, when a chain gives a wrong bit, and when the
simulator exits non-zero or stops before the testbench's final PASS line.
One PASS or FAIL line a chain is written to ``build/scan_shift/LEVEL/result``.

The results on the placed databases of commit a5f5abe are listed below. No
routed netlist existed, so ``final.v`` was not tested. Every chain in this
run holds an even number of flip-flops and of inverters, the latter in the
pairs that repair inserts, so no chain inverts. The inverted case was tried
once by hand on a copy of the slice's netlist in which one inverter of such
a pair on chain 2 was made a buffer. The trace counted 15 inverters, and the
chain passed with its bits expected inverted.

===========  ======  ===========================================  ======  ========
Level        Chains  Flip-flops a chain                           Result  Run time
===========  ======  ===========================================  ======  ========
subid_slice  4       1,508                                        PASS    3 s
subid_top    34      20,072 (core_clk), 166 (ring_clk), 32 x      PASS    57 s
                     1,508 through the slices
===========  ======  ===========================================  ======  ========

The test was seen to fail on the two bad inputs in the table below.
``make scan-shift-bad`` runs the first and is expected to fail.

=========================  ===========================================  ==========================================
Case                       Input                                        Result
=========================  ===========================================  ==========================================
broken chain               ``tests/cases/break_scan_chain.py`` swaps    FAIL chain2, 1509 of 3032 bits wrong,
                           the scan inputs of the flip-flops a third    first in cycle 1509 (the other three
                           and two thirds along slice chain 2           chains pass)
chain not in the netlist   ``tests/cases/scan_chains_missing.txt``,     FAIL chain4, not in the netlist:
                           the slice's list with a fifth chain          scan_in[4] scan_out[4]
=========================  ===========================================  ==========================================

The netlists carry no delays, so the test checks the connection, enables and
clocking of the chains, and not their timing, which the shift mode of the
sign-off command covers. Capture is not simulated.

8 Four-state simulation after reset
===================================

8.1 What is checked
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

8.2 Results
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

8.3 Bad input
-------------

``make fourstate-bad`` runs the slice bench with
``tests/cases/fourstate_unreset_credits.sv``, a copy of the slice merge whose
credit count has no reset, and must fail. The count stays unknown, and so
does the grant once an engine offers a request. In the run of commit 68b52eb
lookup_req_valid turned unknown at cycle 400, with the first descriptor,
633 checks saw an unknown output, no result came back, and the run failed.

8.4 The testbench in four states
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

The four-state runs no longer pass on commit d5a4164. Runs
``test=generation``, ``test=latency`` and ``test=reset`` and
``make fill-bank`` still print BENCH PASS, but the simulator exits with 1,
because the top's lockstep assertion fails at ``rtl/subid_top.sv`` line 837:
35 times in ``test=latency`` (first at 430,563 ps), 96 times in
``test=generation``, 48 in ``test=reset`` and 40 in the bank fill. That line
compares the two halves' granted slice whenever a bank request is valid. A
table write's reserved cycle sets the request valid without loading the
slice register, a payload register without reset, so until the first lookup
to that bank both halves hold an unknown slice, and a compare of two unknown
values fails in four states. The two-state simulator of the sign-off
command starts every register at zero, which hides it. The compare must be
limited to lookups (valid and not write), a change to the RTL that has not
been made. The fault dates from the split of the crossbars into halves
(commit 4142451), on which ``test=latency`` fails the same way at the same
time.

8.5 Assertions from an arbitrary start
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

9 Testbench runs
================

9.1 Runs
--------

The self-checking testbench (``tb/subid_tb.sv``) drives subid_top at its
ports alone. A scoreboard built on the reference model checks every result,
punt record, ring answer and register read against the interface
specification. The runs that the sign-off command makes (its bench, coverage
and mutants checks) are the plusargs of ``designs/subid_top.json``, and the
slice is tested where it stands by the same runs. Each run and its core
cycles are listed below, with its time in the two-state simulator of the
sign-off command's bench check (seed 1, two runs side by side), before and
after the tests of run 04's survivors were added.

=========  ==================================================  ==============  ==============
Run        What it checks                                      Before          After
=========  ==================================================  ==============  ==============
workload   throughput, four lookups a chain (window A) and     42,244, 5.3 s   42,244, 5.0 s
           without option 82 (window B)
random     mixed hits and misses under back-pressure; digest   35,634, 5.3 s   42,737, 6.1 s
           hits at full rate with every digest key in one
           bank and lengths at the fold's word boundaries
race       table writes racing lookups of the same bucket      23,204, 2.9 s   23,204, 2.9 s
reset      each reset alone in mid-traffic                     33,043, 5.1 s   33,043, 4.9 s
pulse      one-cycle core reset, then every slot               24,913, 4.1 s   24,913, 4.1 s
ring       registers, busy, core resets against accesses       24,250, 3.3 s   24,250, 2.7 s
bucket     every bucket, empty buckets, punt queue, refill     47,498, 7.7 s   47,498, 6.5 s
latency    round trip of one more lookup                       17,895, 1.9 s   17,895, 2.7 s
fill       1,100 entries in one bank, each looked up           89,405, 13.6 s  89,405, 12.3 s
table      every SRAM, the engine's own bank, the chain's      44,311, 20.0 s  56,105, 19.9 s
           enables; each enables case in every slot
=========  ==================================================  ==============  ==============

The times come from the testbench of commit b798844 and of the commit that
added the tests, on one build of each, and vary by about a second between
runs on the shared machine. The table run spends most of its time in the
testbench's search for keys that land in each SRAM. All runs together take
about 67 s, over the 40 s that the sign-off command advises. The sign-off
command's bench check at the top passed on the commit that added the bank
fill (14 of 14 items) and reported 94 s for its runs, against 76 s in the
top's last whole sign-off run before the change, on a differently loaded
machine.

9.2 Bank fill to the usable capacity
------------------------------------

``make fill-bank`` runs ``test=fill_bank``, which is not among the sign-off
runs because of its length: 128,096 core cycles, 10 s in the four-state
simulator and 23 s in the two-state one. It fills bank 2 through the ring
to 1,863 of its 2,048 places, the bank's share of the usable capacity of
14,905 entries that the interface specification states. The entries are
placed by the reference model's cuckoo insertion, as software places them,
and lookups of the entries placed so far run while it moves entries. Each
entry is then looked up once more on its own, and every result is checked.
The run of this commit placed 1,859 MAC plus VLANs entries beside the four
access-interface entries with 1,986 table writes, and returned 1,859
forwards for them.

``make fill-bank-bad`` runs the same with ``+fill_corrupt=1000``, which
changes the subscriber index that the testbench expects for entry 1,000. It
must fail, and did::

   ERROR: [89765.981 ns, core cycle 126610] result mismatch for tag 0000f62f
     expected tag f62f action 0 template 2 port 1 subscriber c03e9 profile 1234
     seen     tag f62f action 0 template 2 port 1 subscriber c03e8 profile 1234
   fill_bank: 1858 forwards for 1859 entries looked up
   BENCH FAIL

9.3 ECO revision
----------------

The ECO revision's testbench runs are those of the base with ``test=strict``
added, on the patched copies that ``make eco-sources`` writes. On commit
d5a4164 all three patches applied without fuzz, and the slice's ECO
configuration was judged with
``signoff run signoff/subid_slice_eco.toml --only lock,design,bench``, with
three cores. Its results are listed below.

================================  ==============================================
Item                              Result
================================  ==============================================
verdict                           SIGNOFF PARTIAL (only the checks named)
design                            PASS, 14 of 14 items, 14 s
bench                             PASS, 15 of 15 items (12 runs), 588 s
bench runs alone                  109 s in all, over the advised 40 s
throughput, windows A and B       1000 and 1000 descriptors per 1,000 cycles
lookup round trip                 9 cycles
entries of ``test=fill``          1,100
whole run                         9 min 50 s
================================  ==============================================

Most of the bench check's time is the build, of which the conversion of the
RTL and testbench took 200 s. Run ``test=strict`` saw 681 strict misses in
its mixed traffic and run ``test=generation`` 989 two-lookup and 784
three-lookup chains during its writes, and both ended with BENCH PASS. The
top's ECO configuration was not run on this commit, and the slice's run
judged its design and bench alone.
