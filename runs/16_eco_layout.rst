.. ===========================================================================
.. 15_eco_layout.rst : layout ECO of the slice for ECO A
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
