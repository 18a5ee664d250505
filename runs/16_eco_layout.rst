.. ===========================================================================
.. 16_eco_layout.rst : layout ECO of the slice for ECO A and ECO B
.. ===========================================================================

=========================================
Run 16: layout ECO of the slice for ECO A
=========================================

1 Run
=====

The ECO revision's slice is built by ``make slice-eco`` from the base's
routed database (run 13's slice, ``build/subid_slice/final.odb``). The
script ``flow/subid_slice/eco.tcl`` finds every object by register name and
query, adds the gates of ECO A, locks every base cell around the legalizer,
removes the wires of the touched nets alone, and runs the incremental global
route and the detailed router. The base's final step then writes the
database, DEF, netlist, SPEF and reports into ``build/subid_slice_eco``, and
``make slice-eco-gds`` writes its GDS. The figures below are from the tree
at commit ed8ed30.

ECO B is not part of this run. Its present patch does not apply to the base
with the configuration bus, and its bank-only rewrite had not landed. The
layout carries the patches named by ``ECO_LAYOUT_PATCHES`` in the Makefile,
which is ``eco/eco_a.patch`` alone for now.

2 The change
============

The strict-interface patch was rewritten so that its change stands at
register outputs. Its function and the interface specification (section
12.1) are unchanged. For each slot, the stop term is

``stop = strict & (step == digest)``

and it masks the two fallback enables (``mac_vlans_enable`` and
``vlans_enable``) where the miss decision reads them. The reason register
keeps the base's unknown-subscriber code at a strict stop, and the result
reads bit 0 as ``reason[0] | (reason[1] & stop)``. The slot keeps its step
and strict bit until the result leaves, so the read gives reason 3 exactly
for a digest miss under a strict interface.

The ECO RTL was synthesized with the base's script. Its registers are the
base's, all 6,180 by name, so the difference lies in the combinational
logic alone. In the routed netlist, each slot takes the gates listed below.

.. table:: Gates of ECO A in one slot

   ======================  =======  ==============================================
   Gate                    Cell     Function
   ======================  =======  ==============================================
   stop                    AND3     strict, step[0], inverted step[1]
   enable masks (two)      NOR2     QN of the enable, stop
   reason read             AO22     reason[1] and stop, or reason[0]
   inverters (0 to 3)      INV      for loads that synthesis reads from QN
   ======================  =======  ==============================================

Loads of a register move to the new gate, except the gate that feeds the
register's own D pin (its hold path) and scan inputs. Where synthesis reads a
register from QN, those loads get an inverter of the new gate's output.

3 Spares and placement
======================

The first run took a spare wherever one was left in the engine's group (18
spares, 55 new cells). The spares stand spread over the whole engine, and
each x1 gate then drove 17 to 23 fF of wire. Setup in the final report fell
to -629.8 ps on a path through a strict stop:

::

   3   22.6  352.6  181.4  574.7 ^ eco_a_engine0_slot1_stop/Y (AND3x1_ASAP7_75t_R)
   1   16.8  262.2  218.6  793.3 v eco_a_engine0_slot1_mac_vlans_enable_go/Y (NOR2x1_ASAP7_75t_R)
   3   16.5  299.5  226.7 1020.0 ^ spare_engine0_inv1/Y (INVx1_ASAP7_75t_R)

The script now takes a spare only within 12 um of the register it serves.
No spare lies that close, so every gate is a new cell, placed at its
register and legalized with every base cell locked. The same path then
reads -84.0 ps, with the stop gate at 3.3 fF. The spares stay tied and
unused, and remain for ECO B.

4 Results
=========

The counts of ``tests/eco_counts.py`` on the base and ECO DEFs are given
below. The top has no ECO gates, so it is left out of the counts.

::

   subid_slice  base cells   24118  added   73  removed    0  moved     0  resized    0
   PASS added: 73 cells, at most 150
   PASS moved: 0 of 24118 slice cells (0.00%), at most 1.0%

The figures of the flow's final report, before and after the ECO, are
listed below.

.. table:: Base and ECO revision of the slice

   ======================  ==========  ==========
   Figure                  Base        ECO
   ======================  ==========  ==========
   cells                   24,110      24,183
   cell area (um2)         4,257.05    4,262.87
   setup WNS at SS (ps)    -53.27      -83.98
   setup TNS at SS (ps)    -3,612      -7,412
   hold WNS (ps)           5.43        5.43
   router violations       0           0
   nets routed again       ..          115
   ======================  ==========  ==========

The detailed router began with 9 violations on the new wires and ended with
none. Its warning on metal near the die's edge (12 places) is the base's
own.

The ECO netlist is proven in two steps by ``make equivalence-eco``. The
direct proof against the patched RTL, with the hints of the ECO RTL's
synthesis, had no answer after 444 s, since the layout's gates come from the
base's synthesis and the hints do not fit them.

::

   PASS subid_slice build/synth/subid_slice_eco/synth.v: equivalent, 9 s, 0.55 GB peak
   PASS subid_slice build/subid_slice_eco/final.v: equivalent, 14 s, 0.50 GB peak (scan_en held low, scan_out off)

The first line proves the ECO RTL's synthesis equal to the patched RTL, and
the second proves the ECO layout's netlist equal to that synthesis. As a bad
input, ``make equivalence-eco-bad`` proves the ECO layout against the base's
synthesis and ends in "not equivalent" (exit 1), with a difference at
``lookup_req_bank_north[1]``.

No flip-flop was added, so the clock tree and the scan chains are the base's
(6,105 scan flip-flops in both), and ``chains.txt`` is copied from the base.

5 Sign-off
==========

``signoff run signoff/subid_slice_eco.toml --only frozen,slack,electrical``
on the ECO revision (commit ed8ed30 with the first [frozen] table) gave
the lines below.

::

   FAIL  frozen       6 of 7 items passed, 140 s
           fail listed: 2 frozen.except names that match no change: eco_*, FILLER*
   FAIL  electrical   7 of 13 items passed, 314 s
           fail slew/func/SS: 12 pins over; worst _5754_/A 0.5083 ns (at most 0.32), load_slew7462/A 0.4709 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 316 s
           fail setup/func/SS: -0.072102 ns (at least 0), g_engine[0].u_engine.g_slot[1].u_slot.strict$_DFF_P_/QN
           to u_request_merge.merged_data[99]$_DFF_P_/D; 409 of 13347 endpoints miss, by 5.159 ns in all
   figures: period_ns=0.709 setup_slack_ns=-0.072102 hold_slack_ns=0.003981

Every kept part of the frozen table passed: ports, pins, pin order,
outline, placement and clock tree are the base's. Its one failure was the
exception list, which matched no change, and the exceptions were taken out.
The table without them was not judged again: a run of the frozen group
alone (and with macros) stops before its check, on the SRAM's library,
which only the runs with the timing groups load.
The slew misses are the base's descriptor tap nets (the flow's final report
lists the same pins before and after the ECO). Setup misses by 72 ps, worst
through the new gates, and hold is met (4 ps). Both misses stand in
``signoff/pending``.

6 Not run or open
=================

* The ECO bench (``signoff run signoff/subid_slice_eco.toml --only
  lock,design,bench``): ``eco/tb.patch`` does not apply to the base (two
  hunks of its test list fail), and the ECO design description lists
  neither ``subid_config_stage.sv`` nor ``subid_write_request_stage.sv``.
  The rewritten strict patch has therefore not been simulated.
* The scan shift on the ECO netlist was not run.
* Setup is 31 ps worse than the base, on paths from a slot's strict and
  step registers through the new gates into the request merge.
* ECO B. Once its bank-only patch applies, it joins ``ECO_LAYOUT_PATCHES``
  and its gates join the script's ECO B section. The generation register is
  a spare flip-flop of a compare channel, which is already a clock leaf and
  in a scan chain. Its D pin takes the hold term of configuration command 1
  from the slice's configuration register, and each way's match takes one
  more term, the XNOR of the entry's bit 0 and the register, which the
  channel's XNOR spares serve. The proof and counts then run as above.

7 New base and ECO B
====================

7.1 Run
-------

The base slice was routed again from the RTL with the 85-bit request
ports, in which the base sends GENERATION writes as configuration command
1. ECO B's patch is now a change of the bank alone (section 12 of the
interface specification), and ``ECO_LAYOUT_PATCHES`` lists both patches.
The figures below are from the tree at commit 2b1131b.

ECO A was first rebuilt on the new base with the script as it stood. The
counts and timing changed as listed below, because the new base places the
engines' slot registers apart from run 13's.

.. table:: ECO A on the old and new base

   ======================  ==============  ==============
   Figure                  Run 13 base     New base
   ======================  ==============  ==============
   cells added             73              79
   nets routed again       115             114
   setup WNS at SS (ps)    -83.98          -68.79
   setup TNS at SS (ps)    -7,412          -5,396
   hold WNS (ps)           5.43            9.08
   router violations       0               0
   ======================  ==============  ==============

7.2 ECO B gates
---------------

The generation register is a spare flip-flop of a compare channel, the one
nearest the bank's configuration register (``spare_channel1_flop1``). It is
already a clock leaf and on chain 0, so only its D pin changes. Its load
term is the AND of the registered command valid, command 1 and the three
bits of cfg_data[2:0] equal to the position register, and a select takes
cfg_data[3] or the old value. The reset gate ANDs in rst_n, taken behind
the port's buffer and buffered again at its side.

Each way's match takes the generation term at the entry's valid bit. The
compare word holds a constant 1 against bit 127, so the loads of that
register move to valid & (spare == generation), which changes the match
alone. Each way takes one XNOR and one NOR, placed by the valid bit.

Four timing repairs followed, each after one run of the ECO.

.. table:: Timing repairs of ECO B

   =============================================  =================  ==========
   Cause                                          Fix                WNS (ps)
   =============================================  =================  ==========
   x1 flip-flop drives 28 fF to both channels     x6 inverter by it  -240.6
   x1 load gates drive 22 fF to the flip-flop     select x2, by the  -113.7
                                                  configuration
   XNOR by the spare bit, 80 um from the valid    by the valid bit   -129.9
   bit (9 fF on an x1 output)
   reset tapped at the port's buffer (33 fF)      own x4 buffer      -72.3
   =============================================  =================  ==========

The last column gives the final report's setup before each fix. After the
last, the worst path at SS reads as below.

::

   2    4.2   78.3  115.8  389.9 ^ spare_channel1_flop1/QN (SDFHx1_ASAP7_75t_R)
   5   41.6   96.7   61.5  451.4 v eco_b_generation_value/Y (INVx6_ASAP7_75t_R)
   1    3.4   58.1   74.4  525.8 v spare_channel1_xnor1/Y (XNOR2x1_ASAP7_75t_R)

7.3 Scan chains
---------------

The first ECO netlist failed the scan shift on three of the four chains:

::

   FAIL chain0, 745 of 3048 bits wrong, first in cycle 1519
   FAIL chain2, 182 of 3048 bits wrong, first in cycle 1518
   FAIL chain3, 173 of 3050 bits wrong, first in cycle 1518

A chain passes from a register through hold buffers to the next scan
input, and the script moved those buffers with the register's other loads
to the new gates. The breaks on chains 2 and 3 lie at ECO A's gates and
the one on chain 0 at ECO B's, so the ECO A layout of section 4, whose
shift was not run, is likely to have carried the same fault. The script
now keeps a
scan input, and a buffer that feeds scan inputs alone, on the register's
own net. ``make scan-shift-eco`` then gives:

::

   PASS chain0, 1516 flip-flops, 3048 bits shifted, not inverted
   PASS chain1, 1516 flip-flops, 3048 bits shifted, not inverted
   PASS chain2, 1516 flip-flops, 3048 bits shifted, not inverted
   PASS chain3, 1517 flip-flops, 3050 bits shifted, inverted
   PASS scan shift, 4 chains

7.4 Results
-----------

The counts of ``tests/eco_counts.py`` on the base and ECO DEFs are given
below. ECO A adds 79 cells, ECO B adds 16 and takes four spares (the
flip-flop, one XNOR and two NOR gates).

::

   subid_slice  base cells   23863  added   95  removed    0  moved     0  resized    0
   PASS added: 95 cells, at most 150
   PASS moved: 0 of 23863 slice cells (0.00%), at most 1.0%

The flow's final report before and after the ECO is listed below.

.. table:: New base and its ECO revision

   ======================  ==========  ==========  ==========
   Figure                  Base        ECO A       ECO A, B
   ======================  ==========  ==========  ==========
   cells                   23,855      23,934      23,949
   cell area (um2)         4,230.08    4,236.16    4,238.13
   setup WNS at SS (ps)    -50.26      -68.79      -69.99
   setup TNS at SS (ps)    -2,686      -5,396      -6,583
   hold WNS (ps)           8.98        9.08        9.16
   router violations       0           0           0
   nets routed again       ..          114         142
   ======================  ==========  ==========  ==========

The ECO A column is from before the scan fix of section 7.3.

7.5 Equivalence
---------------

``make equivalence-eco`` proves the ECO layout in the same two steps as
before, now against the RTL with both patches. The layout's step first had
no answer in 62 s, both for ECO A alone and for both ECOs, with the note
that no relation between the registers was found from an arbitrary
power-up state. The direct proof against the patched RTL with the base's
hints had no answer after 487 s. The layout's step now starts both
netlists from rst_n low for two cycles, and the generation register is
paired with the spare flip-flop by behaviour.

::

   PASS subid_slice build/synth/subid_slice_eco/synth.v: equivalent, 16 s, 0.56 GB peak
   PASS subid_slice build/subid_slice_eco/final.v: equivalent, 667 s, 2.33 GB peak (scan_en held low, scan_out off; from rst_n=0 for 2 cycles)

A proof from reset covers the states that reset reaches, not every
power-up state, which the base's own layout proof still covers without a
reset.

As the bad input, ``make equivalence-eco-bad`` proves the ECO layout from
the same reset against the base's synthesis:

::

   FAIL subid_slice build/subid_slice_eco/final.v: not equivalent, 129 s, 0.56 GB peak (scan_en held low, scan_out off; from rst_n=0 for 2 cycles)

7.6 Sign-off
------------

``signoff run signoff/subid_slice_eco.toml --only
frozen,slack,electrical,clocks`` on commit 2b1131b gave the lines below.
The configuration has both modes, its port budgets and its macro, scan and
allow tables.

::

   PASS  frozen       6 of 6 items passed, 173 s
   OPEN  electrical   7 of 13 items passed, 374 s
           fail slew/func/SS: 7 pins over; worst scan_en_buffer_1_12/A 0.4138 ns (at most 0.32), scan_en_buffer_1_14/A 0.3965 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 374 s
           fail setup/func/SS: -0.061818 ns (at least 0), spare_channel1_flop1/QN to u_bank.bank_rsp_data[19]$_SDFF_PP0_/D; 271 of 13278 endpoints miss, by 4.003 ns in all
   FAIL  clocks       8 of 10 items passed, 1320 s
           fail slew/func/TT: 116.37 ps (at most 60), credit_return[0]$_SDFF_PP0_/CLK; 8 of 6065 pins over
   figures: period_ns=0.709 setup_slack_ns=-0.061818 hold_slack_ns=0.007662

The frozen table now passes in full: ports, pins, pin order, outline,
placement and clock tree are the base's. Setup misses by 62 ps, worst on
ECO B's generation path, and hold is met (7.7 ps). The slew misses are on
the base's scan-enable buffers, in both modes and at every corner (7 pins
at SS, 3 at TT, 2 at FF), and the clock slew miss is at TT on 8 clock pins.
The ECO changes neither: the nets into those scan-enable buffers and every
clock net are routed exactly as in the base's DEF. ``signoff run
signoff/subid_slice.toml --only clocks`` on the base gives the same clock
slew miss (116.37 ps at credit_return[0]$_SDFF_PP0_/CLK, 8 of 6065 pins).
The slack, electrical and clocks misses stand in ``signoff/pending``.

7.7 Rebuild on the base of commit ad0d0ad
-----------------------------------------

The ECO stage was run again on the base of commit ad0d0ad (run 18's slice
on run 17's interleaved pins). It took 4 spares and added 94 cells, moved
none, and left no router violation, and every chain shifted (``make
slice-eco scan-shift-eco``). ``make equivalence-eco`` proved the ECO
synthesis equal to the patched RTL and the ECO layout equal to the ECO
synthesis from reset::

   PASS subid_slice build/subid_slice_eco/final.v: equivalent, 282 s, 2.56 GB peak (scan_en held low, scan_out off; from rst_n=0 for 2 cycles)
   PASS added: 94 cells, at most 150
   PASS moved: 0 of 23858 slice cells (0.00%), at most 1.0%

The ECO revision's sign-off subset (``--only
slack,electrical,clocks,frozen,routing``) passed frozen and routing, read
setup at SS -75 ps (the flow -88 ps, the base -44 ps), and the data and
clock slew items that run 18 closed in the base passed here too. The ECO
revision's mutants and coverage passed at both levels on commit 9280d2a's
sources (slice: 96.7% of mutants, 95.0% of control mutants, 100% of lines
and branches).

7.8 Rebuild on the base of run 19
---------------------------------

The ECO stage was run again on the slice of run 19 (commit a8e9b16), whose
route stage now ends in repair rounds on extracted wires and has 21,742
cells. It took the same 4 spares, added 94 cells, moved none and left no
router violation (``make slice-eco slice-eco-gds slice-eco-views``). The
ECO LEF equals the base's, every chain shifts, and ``make equivalence-eco``
proved the layout equal to the ECO synthesis from reset::

   PASS subid_slice build/subid_slice_eco/final.v: equivalent, 377 s, 2.60 GB peak (scan_en held low, scan_out off; from rst_n=0 for 2 cycles)
   PASS added: 94 cells, at most 150
   PASS moved: 0 of 21750 slice cells (0.00%), at most 1.0%

The counts now come from ``make eco-counts``, and ``make eco-counts-bad``
fails on a copy of the ECO DEF with 60 cells more and 300 moved. The
flow's final report of the ECO revision reads setup -80.0 ps at SS (TNS
-5.29 ns) and hold +6.18 ps, against -8.9 ps and +6.16 ps for the base.
The worst path ran from a slot's strict register through ECO A's new gates
into the request merge (section 7.9).

7.9 Setup of the ECO gates
--------------------------

On the base of commit de5a495, whose own final report reads -8.7 ps, the
ECO revision read -80.0 ps at SS (TNS -5.29 ns) in the flow's final report.
The worst paths, read with ``report_checks`` on the ECO database and its
SPEF, fell into four groups, each through ECO gates:

::

   3    2.8   49.5   57.7  449.7 ^ eco_a_engine2_slot2_stop/Y (AND3x1_ASAP7_75t_R)
   2    2.4   39.6   35.5  485.2 v eco_a_engine2_slot2_mac_vlans_enable_go/Y (NOR2x1_ASAP7_75t_R)
   3   16.5  264.0  190.9  464.1 ^ u_bank.u_channel0.entry[128]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   3   11.7  131.4  104.5  380.9 ^ position[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)

The enable masks of ECO A sat behind the strict value's x1 inverter and
the stop gate, two levels more than the base, so the MAC plus VLANs enable
reached the base's miss logic 97 ps later than in the base (18.4 ps of
slack on the same endpoint there). The spare bit of ECO B drove its 80 um
wire from an x1 QN, and one x6 inverter drove the generation value to both
channels (36 fF). ECO B's position compare hung a long wire on the QN of
the position registers, which also start the engines' digest paths (43
endpoints of ``u_digest.word``, worst -38.8 ps).

The miss decision reads the MAC plus VLANs enable only at the digest step,
and the VLANs enable only where step[1] is low, so the masks need strict
alone and strict & step[0], not the full stop. Each mask is now one gate
at its enable register (NOR2 and AOI21), fed by an own x3 inverter of the
strict register, and the loads of the enable's QN take a second gate of
the same inputs (OR2 and AO21) in place of an inverter after the first.
The stop gate stays for the reason read, which has slack. In ECO B, a
buffer at each position register and at each spare bit takes the long
wire, each channel has its own inverter of the generation register, and
the compare and mask at the valid bit are new x2 and x1 SLVT gates, not
the x1 spares. The function is unchanged, which ``make equivalence-eco``
proves.

Each trial below is one run of ``make slice-eco`` and the flow's final
report. The first put each mask into one gate with a second gate for the
QN loads, and buffered the position registers and the spare bits. The
second gave the masks their own strict inverter, each channel its own
generation inverter, and moved the compare to the spare bit. The third,
which is kept, fed the QN gates from the strict inverter as well and put
the compare back by the valid bit, behind the spare bit's buffer.

.. table:: Setup repair of the ECO gates

   ========================  =======  ========  ======  =====  ======  =====  ==========
   Trial                     WNS      TNS       Hold    Added  Spares  Moved  Router
                             (ps)     (ps)      (ps)                          violations
   ========================  =======  ========  ======  =====  ======  =====  ==========
   start (commit de5a495)    -80.02   -5,287    6.18    94     4       0      0
   first                     -48.80   -1,119    6.17    100    5       0      0
   second                    -32.33   -404      6.18    113    2       0      0
   third (kept)              -13.38   -76       6.18    118    1       0      0
   ========================  =======  ========  ======  =====  ======  =====  ==========

``signoff run signoff/subid_slice_eco.toml --only slack,frozen,routing``
on the kept form gave the lines below. The two ECO paths miss by 2.6 and
1.9 ps at sign-off, and the worst misses are the base's own tap paths
(the base reads -8.1 ps on 4 endpoints). Hold is met by 3.5 ps.

::

   PASS  frozen       6 of 6 items passed, 265 s
   OPEN  slack        35 of 36 items passed, 551 s
           fail setup/func/SS: -0.008857 ns (at least 0), tap_data[212] to descriptor_data[212]$_DFF_P_/D; 9 of 13278 endpoints miss, by 0.02174 ns in all
   PASS  routing      6 of 6 items passed, 558 s
   figures: wire_length_um=3.4076e+05 period_ns=0.709 setup_slack_ns=-0.008857 hold_slack_ns=0.003468

The kept form gave the results below.

::

   PASS subid_slice build/synth/subid_slice_eco/synth.v: equivalent, 13 s, 0.60 GB peak
   PASS subid_slice build/subid_slice_eco/final.v: equivalent, 450 s, 2.62 GB peak (scan_en held low, scan_out off; from rst_n=0 for 2 cycles)
   PASS added: 118 cells, at most 150
   PASS moved: 0 of 21750 slice cells (0.00%), at most 1.0%
   PASS scan shift, 4 chains

The worst path is still the MAC plus VLANs mask of engine 2, slot 2. The
strict register's QN takes its own load mux, a scan input and the new
inverter (3.4 fF, 112 ps against 93 ps in the base), and the mask arrives
30 ps later than the base's enable value, on an endpoint with 18 ps of
slack in the base:

::

   3    3.4   61.2  111.9  382.3 v g_engine[2].u_engine.g_slot[2].u_slot.strict$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   3    3.3   28.1   18.5  400.7 ^ eco_a_engine2_slot2_strict_value/Y (INVx3_ASAP7_75t_SL)
   2    2.3   36.3   18.7  419.4 v eco_a_engine2_slot2_mac_vlans_enable_go/Y (NOR2x1_ASAP7_75t_SL)
   1    0.7   24.0   63.7  483.2 v _5144_/Y (OA33x2_ASAP7_75t_R)

Closing it needs a base cell of the miss logic changed (the RVT OA33 that
the mask feeds takes 64 ps), which the script does not do. Two smaller
misses remain. The spare bit of way 0 in channel 0 still reaches its
compare at 467 ps, because its QN carries the base's own 12.5 fF to the
response logic (-6.7 ps at ``u_bank.bank_rsp_data[18]``). The reset tap of
the generation register is a second load on the port buffer of rst_n,
and a reset path into a slot state register, about 5 ps slower than in
the base, misses by 2.0 ps.

7.10 Register feedback and the ECO bench sources
------------------------------------------------

The whole sign-off run of the ECO revision of section 7.9 failed its
equivalence and RTL checks on one register::

   FAIL  equiv        5 of 6 items passed, 1431 s
           fail registers: 1 of 6065 registers' next states differ from the synthesised netlist: g_engine[0].u_engine.slot_reason[2][0]

The ECO moves the loads of a register's value to its new gate and leaves
the register's own next-state gate alone. That gate was found as the
driver of D, and on the base of run 19 the D of that register is driven by
an inverter behind its feedback gate, so the feedback took the ECO's
reason value and the register's next state changed. The proof from reset
had not shown it. The ECO stage now follows D back through inverters and
buffers to the first other gate and leaves that path's loads in place.
With the fix the ECO adds the same 118 cells and reads -13.4 ps in the
flow, and the sign-off equivalence item passes::

   PASS  equiv        6 of 6 items passed, 497 s

The same run failed its bench, mutant and coverage items because the ECO
synthesis step had written the ECO sources again with the RTL patches
alone, without the testbench patch, so the ECO bench ran the base's tests
(``unknown test strict``). That step now applies the testbench patch too.

8 Not run or open
=================

* The ECO bench was run afterwards on commit 9280d2a, whose RTL and
  patches are those of this run: ``signoff run
  signoff/subid_slice_eco.toml --only lock,design,bench`` passed 15 of 15
  bench items and ``signoff run signoff/subid_top_eco.toml --only
  lock,design,bench`` 16 of 16, with 1000 descriptors per 1,000 cycles in
  both workload windows and a round trip of 9 cycles::

     PASS  bench        15 of 15 items passed, 583 s
     PASS  bench        16 of 16 items passed, 569 s

  The ECO revision's mutants and coverage were run afterwards (section
  7.7).
* The rest of the ECO revision's sign-off (gates, routing, DRC, LVS, IR
  drop and the others) was not run. ``make slice-eco-gds`` was not run.
* Setup at SS misses by 62 ps (sign-off) and 70 ps (the flow's final
  report, where the base reads -50 ps). The worst ECO B path runs from the
  generation register through ECO B's inverter, XNOR and NOR into the
  base's compare tree.
* The layout proof holds from reset only (section 7.5).
* The top's ECO revision, which places this slice, has not been built.
