.. ===========================================================================
.. integration.rst : fitting the block into the chip
.. ===========================================================================

==============================
Yuhina-SUBID integration notes
==============================

1 Design
========

Yuhina-SUBID is the IPoE subscriber classifier of the access-edge forwarding
chip. It takes one 576-bit descriptor a cycle from the packet parser, looks
each packet up in a 16,384-entry exact-match table held in 64 SRAMs, and
returns one 80-bit result a packet to the policer. Packets of unknown
subscribers are punted to the host path behind 64 per-port token buckets.
Software reaches the registers and the table over the chip's register ring.
The block is built in the ASAP7 PDK for a core clock of 1.41 GHz (709 ps)
at SS, 0.63 V, 100 C, and hold is checked at FF.

The block is delivered as the two levels listed below. The chip
instantiates the top, which contains eight copies of the hardened slice.
The outlines are those of the present layout (section 10).

.. table:: Levels

   ===========  ======  =============================================================  ===============  ========
   Level        Copies  Contents                                                       Die (um)         Layers
   ===========  ======  =============================================================  ===============  ========
   subid_slice  8       three lookup engines, one bank of eight fakeram_256x128 SRAMs  157.25 x 170.10  M1 to M6
   subid_top    1       dispatch, crossbars, result chains and merge, token buckets,   327.35 x 838.62  M1 to M7
                        punt queue, ring node, registers, reset unit
   ===========  ======  =============================================================  ===============  ========

The layout is built with the default values of the top's parameters
(ENGINES_PER_SLICE = 3, NODE_ID = 6'h01). A different ring node number
therefore needs a new build of the top. Another number of engines a slice
is set by SLICE_ENGINES in subid_pkg (or the macro SUBID_ENGINES_PER_SLICE),
with ENGINES_PER_SLICE equal to it, and needs new builds of both levels.
Two revisions ship, the base revision and the ECO revision (section 7),
with the same ports, pins and register map.

The block is not signed off. The present layout and the items that are
still open are given in section 10.

2 Pins and sides
================

The top's signal pins are placed on three edges. Vertical pins are on M5
and horizontal pins on M4. Slice rows are counted 1 to 4 from the north,
and slice s is placed in row s/2 + 1. The pins of subid_top are listed
below.

.. table:: Pins of subid_top

   ======  =====  ==========================================  ==============================================
   Edge    Layer  Ports                                       Place along the edge
   ======  =====  ==========================================  ==============================================
   north   M5     desc_*, core_rst_n, scan_en                 anywhere along the edge
   south   M5     result_*, punt_*                            anywhere along the edge
   west    M4     ring_clk, ring_rst_n, ring_in_*,            beside the south band, where the ring node is
                  ring_out_*, scan_in[1:0], scan_out[1:0]     placed
   west    M4     scan_in and scan_out bits 2 + 4s to         beside the band or channel above the row of
                  5 + 4s of slice s                           slice s
   west    M4     core_clk                                    at the centre channel, between rows 2 and 3
   ======  =====  ==========================================  ==============================================

A slice placed R0 has its SRAMs on the west (outer) side. Slices in the
right column are placed MY, which mirrors their pins east to west, and the
inner side of each slice faces the central spine. The pins of a slice
placed R0 are listed below.

.. table:: Pins of subid_slice (R0)

   ======  =====  ===============================================  ==============================
   Edge    Layer  Ports                                            Place along the edge
   ======  =====  ===============================================  ==============================
   north   M5     tap_*, credit_return, rst_n, slice_id, scan_*    over the SRAM columns, in bit
                                                                   order
   north   M5     north crossbar half (request data [39:0],        over the inner side
                  response data [20:0] and their controls), cfg_*
   south   M5     engine_result_*                                  30 um at the outer end of the
                                                                   logic
   south   M5     south crossbar half (request data [84:40],       over the inner side
                  response data [40:21] and the _south copies)
   east    M4     core_clk                                         mid-height, facing the spine
   ======  =====  ===============================================  ==============================

The ports and their widths are given in the interface specification,
section 2.

3 Port budgets
==============

A port budget is the delay taken outside the level. It is counted from the
mean clock arrival at the registers of the level, not from the clock pin.
Each input is driven by a BUFx2_ASAP7_75t_R, and each output drives 5 fF.
The minimum delay is 0 ps unless a table gives another value. The budgets
of subid_top are listed below.

.. table:: Port budgets of subid_top

   ============  =============================  ========  ==========  ===========
   Interface     Ports                          Clock     Input (ps)  Output (ps)
   ============  =============================  ========  ==========  ===========
   descriptor    desc_*                         core_clk  461         461
   result        result_*                       core_clk  320         320
   punt          punt_*                         core_clk  285         285
   ring          ring_in_*, ring_out_*          ring_clk  2,000       2,000
   scan, func    scan_* (chain 1 on ring_clk)   core_clk  71          71
   scan, shift   scan_*                         both      3,000       3,000
   resets        core_rst_n, ring_rst_n         none      709 max     ..
   ============  =============================  ========  ==========  ===========

The descriptor budget is 65% of the period because the last stage of the
parser ends late on the far side of the die. In shift mode the data ports
keep their functional budgets. In functional mode scan_en is held low and
the scan ports carry no data. Their 71 ps budget (10% of the period)
therefore bounds only the top's wires between a port and a slice chain.
The reset pins are asynchronous. The path from each reset pin to its
synchronizer is bounded to 709 ps of data delay, without clock latency,
and has no hold check.

All data ports of the slice are registered at the slice edge. The slice
keeps 213 ps (30%) for its buffer and register and leaves 496 ps to the
top. The earliest input arrival is taken as 20 ps, the least that a
register of the top delivers at FF. The scan ports are given half the
period, because a chain has no register between the top's pins and the
slice's. The budgets of subid_slice are listed below.

.. table:: Port budgets of subid_slice

   ======================================  ==============  ==============
   Ports                                   Input (ps)      Output (ps)
   ======================================  ==============  ==============
   tap_*, lookup_*, bank_*,                496 (min 20)    496
   engine_result_*, cfg_*, credit_return
   rst_n, slice_id                         354             ..
   scan_*, func                            354             354
   scan_*, shift                           5,000           5,000
   ======================================  ==============  ==============

4 Clocks and resets
===================

4.1 Clocks
~~~~~~~~~~

The block has two clocks, which are asynchronous to each other. Their pins,
their periods in functional (func) and shift mode, and their uncertainty
are listed below.

.. table:: Clocks

   ========  ====================  ======  =====  =========================
   Clock     Pin                   func    shift  Uncertainty
   ========  ====================  ======  =====  =========================
   core_clk  west, centre channel  709 ps  10 ns  21 ps setup, 8 ps hold
   ring_clk  west, south band      4 ns    10 ns  21 ps setup, 8 ps hold
   ========  ====================  ======  =====  =========================

All corners are timed with 5% OCV (early 0.95 and late 1.05 on cells and
wires). The two domains meet only in the ring node, through a four-phase
handshake with held data. A signal that crosses between them either enters
a two-stage synchronizer or is held data qualified by a synchronized
handshake. Each crossing path is bounded to 709 ps of data delay, without
clock latency, and has no hold check.

A root buffer at the core_clk pin drives a buffered trunk along the spine.
The trunk feeds the slice clock pins in the channels between rows 1 and 2
and between rows 3 and 4. A tap in each band and channel feeds the
registers of the top. The tree inside a slice adds 203 to 245 ps at SS
(design specification, section 5). A chain of buffers before each slice's
clock pin brings the middle of the slice's tree to the mean arrival at the
top's registers at SS. The spread of the arrivals on the present layout
is given in section 10.

4.2 Resets
~~~~~~~~~~

Both reset pins are asynchronous and active low, and each is synchronized
in its own domain. Registers that hold control state have a synchronous
reset, because the scan flip-flops of the PDK have no asynchronous reset.
The effect of each reset when it is asserted alone is given below.

.. table:: Resets

   ==========  ========  ================================================================================
   Pin         Domain    Effect of this reset alone
   ==========  ========  ================================================================================
   core_rst_n  core_clk  The core state, token buckets, punt queue and all registers are cleared, and
                         desc_ready, result_valid and punt_valid are low. Descriptors accepted before
                         the reset give no result or punt record. The banks then zero all SRAM words
                         (256 cycles). desc_ready rises, and the table becomes ready, only after the
                         done flag of each bank has been seen low and then high. Until then the ring
                         node keeps forwarding flits and answers each request for it with error.
   ring_rst_n  ring_clk  The node forwards no flit (ring_out_valid is low). Classification goes on. The
                         core side of the handshake is cleared by the ring reset synchronized into
                         core_clk. An access in flight is either completed or not, its response is
                         lost, and it is never repeated. A table or GENERATION write that the core has
                         taken is completed.
   ==========  ========  ================================================================================

The core reset is stretched to at least 32 core cycles. This is longer
than its distribution to the slices (two registers of the top, then the
rst_n pin of each slice) and longer than five ring cycles (28 core cycles).
A pulse of at least one core_clk period therefore reaches all slices and
the ring domain. A shorter pulse may be missed. When the core reset arrives
in ring_clk through its synchronizer, a pending ring request is answered
with status error unless its completion has already been seen. Such an
access may or may not have taken effect, and it is not performed twice. In
the four-state simulation after reset, the table was ready 296 core cycles
after core_rst_n rose (target checks, section 8.2).

5 Power
=======

Both levels have one supply pair (VDD and VSS). Their power grids are
listed below.

.. table:: Power grids

   ===========  ============================================================================  ===========
   Level        Rails and straps                                                              Supply pins
   ===========  ============================================================================  ===========
   subid_slice  M1 and M2 rails, M5 and M6 straps at 5.40 um, M5 straps at 2.16 um over each  M6 straps
                SRAM down to its M4 pins
   subid_top    the slice pattern in bands and channels, M7 straps 0.544 um wide at           M7 straps
                10.80 um pitch over the whole die, joined to the M6 pins of each slice
   ===========  ============================================================================  ===========

The chip grid connects to the top at the top's M7 straps. The static IR
analysis of the top assumes chip M8 straps running east to west, with one
VDD and one VSS strap in each 40 um. The VDD strap lies 10 um and the VSS
strap 30 um above each multiple of 40 um from the south edge of the die.
Each crossing of such a strap with an M7 strap of the same net is a feed
point. ``make power-sources`` writes the feed points from the top's layout,
and ``make signoff`` fails when the stored set differs from them. The
stored set matches the present top and covers the whole die
(design specification, section 7). A chip grid with a coarser pitch needs
the analysis to be run again.

Because the drops of the two levels add, the 3% limit on static IR drop
for each rail is divided between them as listed below.

.. table:: Static IR-drop limits

   ===========  =============  ===================  ==========================================
   Level        Limit a rail   Load assumed         State
   ===========  =============  ===================  ==========================================
   subid_slice  1.5%           2.5 mW each SRAM     passes at sign-off (section 10)
   subid_top    1.5%           ..                   passes at sign-off (section 10)
   ===========  =============  ===================  ==========================================

6 Scan
======

Flip-flops are replaced by scan flip-flops (SDFH) at the floorplan stage,
and the chains are stitched after placement. Each chain stays inside one
clock domain and does not end on the first stage of a synchronizer. The
34 chains at the top's ports are listed below.

.. table:: Scan chains at the top's ports

   ===========  ========  =================================  ============================
   Chain        Clock     Contents                           Length
   ===========  ========  =================================  ============================
   0            core_clk  core_clk flip-flops of the top     set by the top's placement
   1            ring_clk  ring_clk flip-flops of the top     set by the top's placement
   2 + 4s + c   core_clk  chain c of slice s (c = 0 to 3)    1,516 or 1,517 flip-flops
   ===========  ========  =================================  ============================

Each slice chain is connected directly to the top's ports, through
repeaters but no register. The top's scan_in[2 + 4s + c] drives scan_in[c]
of slice s, and scan_out[c] of slice s drives the top's
scan_out[2 + 4s + c]. In both revisions the slice chain lengths are those
of run 16 ("layout ECO of the slice for ECO A", section 7.3).

The scan_en pin is on the top's north edge. It is buffered by a tree in the
top and again in each slice, and drives the SE pin of each scan flip-flop
and the test enable of each clock gate. Its use in each mode is given
below.

.. table:: scan_en by mode

   =====  =======  =====================  ============================================
   Mode   scan_en  Clocks                 Behaviour
   =====  =======  =====================  ============================================
   func   0        709 ps and 4 ns        Held low. Flip-flops take their functional
                                          input, and clock gates follow their
                                          enable. Equivalence is proven with scan_en
                                          low.
   shift  1        both at 10 ns          All flip-flops take their scan input, and
                                          all clock gates are open.
   =====  =======  =====================  ============================================

``make scan-shift`` shifts a pattern through all chains of both levels at
100 MHz, and ``make scan-shift-eco`` through those of the ECO slice. Every
chain passes on the present layout (section 10). Capture is not simulated,
and no capture mode is constrained.

7 Revisions
===========

Both revisions ship. The ECO slice is made by the ECO script from the
routed slice of the base, and it is proven against a copy of the RTL with
both ECO patches applied. Both ECOs change the slice alone, which leaves
the logic of the top the same in both revisions. The ECO top is the routed
top of the base with the ECO slice in place of the base slice. In the base
revision the strict bit (profile bit 3 of an access-interface entry) and
the spare bit (bit 0 of each entry) are stored and returned but have no
effect, and reason 3 is never given.

7.1 ECO A
~~~~~~~~~

When the access-interface entry that hit has the strict bit set and the
digest lookup is taken, a digest miss ends the chain as unknown with
reason 3. No later template is looked up. The result carries template 7,
subscriber 0 and profile 0, and the port's token bucket punts or drops the
packet as it does for any unknown subscriber. A digest step that is skipped
because profile bit 0 or the option-82 flag is clear is not a miss
(interface specification, section 12.1).

7.2 ECO B
~~~~~~~~~

A way of bank b matches only when its compare word matches and its bit 0
equals GENERATION[b] (0x0200 + b). This holds for all templates, including
the access interface. Each bank keeps its own copy of the register, and a
core reset clears it (interface specification, section 12.2).

7.3 ECO layout
~~~~~~~~~~~~~~

The ECO slice keeps the ports, pins, pin order, outline, placement and
clock tree of the base, as the frozen check in sign-off confirms. It adds
118 cells and uses one spare cell, the flip-flop that holds the generation
bit, and moves none of the 21,750 base cells (run 16, sections 7.9 and
7.10). The generation register is a spare scan
flip-flop that was already a clock leaf on chain 0, and for this reason no
chain changes length. The ECO layout is proven equivalent to the patched
RTL starting from two cycles with rst_n low. Starting from an arbitrary
power-up state, the proof gave no answer.

8 Software
==========

8.1 Access and status
~~~~~~~~~~~~~~~~~~~~~

The ring node takes one register access at a time. A second request that
arrives while one is pending is answered at once with status busy and has
no effect. While the core is in reset or the table is not ready, each
request for this node is answered with status error and has no effect.
Busy takes precedence over error. STATUS bit 0 shows that the table is
ready, but all accesses are refused until then. Software therefore waits by
repeating a read (ID reads 0x5B1D_0001) until it is answered with status
ok.

A core reset clears all registers, including the bucket rates and burst
sizes, and sweeps the table to zero, which leaves all entries invalid. The
table and the bucket registers are write-only. Software therefore keeps
copies of both and loads them again after each core reset. A register
access whose response was lost to a ring reset may or may not have taken
effect. GENERATION can be read back, but a table write has no read-back
and is written again, including its staging registers. The ID register
reads the same value in both revisions, and no register tells the
revisions apart.

8.2 Strict interfaces
~~~~~~~~~~~~~~~~~~~~~

An interface is made strict by setting profile bits 0 (digest) and 3
(strict) of its access-interface entry. This entry is held in all eight
banks and is written with one broadcast write (ENTRY_LOCATION bit 16). In
the ECO revision a digest miss on a strict interface then gives reason 3 in
the result, and also in the punt record when the packet is punted.

8.3 GENERATION and table swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that software uses for the generation bit are listed below.

.. table:: GENERATION registers

   ===============  ======  =====  ==========================================================
   Address          Access  Reset  Function
   ===============  ======  =====  ==========================================================
   0x0200 + b       RW      0      Bit 0 is the generation of bank b, and bits 31:1 read 0.
   (b = 0 to 7)                    A read returns the value last written. A write is
                                   answered ok after the command has left the configuration
                                   bus (base) or after bank b has applied it (ECO revision).
   ===============  ======  =====  ==========================================================

Software written for the base writes all spare bits as 0 and leaves
GENERATION at its reset value. It then sees the base behaviour in both
revisions. The swap below is for the ECO revision alone, because the base
bank does not compare bit 0, and two valid entries with the same compare
word may be held in one bank only while an entry moves (interface
specification, section 6.5).

In the ECO revision the entries of a bank can be replaced without a lost
or wrong result (interface specification, section 12.3). With g as the
present GENERATION value of the bank, the steps are:

1. Write each entry of the new set with bit 0 equal to not g, into free
   places of its four. These entries miss until the flip. An entry that
   stays the same is written again with the new bit. Bank b's copy of each
   access-interface entry belongs to the set, and is written again by a
   write of bank b alone (broadcast clear) into a free place of its four.
2. Write GENERATION[b] with not g and wait for the ok response. Each
   descriptor accepted after that sees only the new set.
3. Write each place of the old set invalid, or keep it for the next swap.

The bank holds both sets during the swap, and its free places must
therefore hold the new set. A swap of access-interface entries flips all
eight banks with one write each. Between the first flip and the last, a
packet may see the new set in one bank and the old set in another.

9 Hand-off views
================

``make handoff`` collects the views of each level into
``build/handoff/base/LEVEL/`` and ``build/handoff/eco/LEVEL/``, where LEVEL
is subid_slice or subid_top. The views of the base revision are listed
below with the make target that builds each.

.. table:: Base revision views

   ========  ===============================================  ===========================================  =========================
   View      subid_slice                                      subid_top                                    Built by
   ========  ===============================================  ===========================================  =========================
   GDS       routed slice, SRAMs as empty cells               top with the slices' GDS merged in           ``make slice-gds``,
                                                                                                           ``make top-gds``
   LEF       abstract of the routed slice, M1 to M6 closed    abstract of the routed top                   ``make slice-views``,
                                                                                                           ``make top-views``
   Liberty   SS, TT and FF, from the routed slice and its     SS and FF, from the routed top and its       ``make slice-views``,
             extraction, without port drivers                 extraction, without port drivers             ``make top-views``
   netlist   routed netlist without fillers and taps          routed netlist, slices as subid_slice        final stage of each level
                                                              instances
   SPEF      slow, typical and fast                           slow and fast                                final stage of each level
   SDC       func and shift, written from the routed slice    func and shift, written from the routed top  ``make mode-sdc``
             with its extracted clock arrivals                with propagated clocks
   ========  ===============================================  ===========================================  =========================

The PDK has one set of extraction rules, and the SPEF files of one level
therefore hold the same wires under each corner name. ``make handoff``
takes the slow and fast Liberty and SPEF of each level. The views of the
ECO slice are built in the same form from its routed database, and its LEF
must equal the base's. The ECO top takes the netlist, SPEF and constraints
of the base top. Its GDS merges the ECO slice's GDS, and its LEF and
Liberty are written with the ECO slice's views.

Several views are estimates. The table SRAM (fakeram_256x128) is an
abstract model with no layout and a single typical timing view, which is
used at all corners. The slice derates the SRAM delays by 10% either way,
and each Liberty arc and each slack through an SRAM is therefore an estimate,
at SS and FF alike. The GDS of both levels holds the SRAM as an empty
cell, and DRC and LVS do not see inside it. Static IR analysis takes each
SRAM at a fixed 2.5 mW, which makes the IR figures estimates as well. The
top's views come from the present layout, which is not signed off
(section 10).

10 Layout state and open items
==============================

The present layout is made of the slice and the top of run 22 (layouts
built at commit 014146e) and the ECO slice built on that slice by the ECO
stage of run 16. The
block is not signed off. Its figures are listed below, from the sign-off
command unless the flow is named. Each miss stands with its figure in the
project's pending list.

.. table:: State of the present layout

   ==============================  ==========================  ===============================================  =====
   Check                           subid_slice                 subid_top                                        State
   ==============================  ==========================  ===============================================  =====
   detailed route                  0 violations                0 violations                                     met
   placement, supplies, macros,    pass                        pass                                             met
   routing, LVS, power
   equivalence to the RTL          proven                      proven through the placed netlist                met
   scan shift                      4 chains pass               34 chains pass                                   met
   floorplan check                 pass                        pass                                             met
   setup at SS, func               -8.1 ps on 4 endpoints      -482.6 ps on 3,156 endpoints (-329.5 ps in the   open
                                                               flow)
   setup at TT and FF, func        pass                        -321.5 ps at TT, -216.8 ps at FF                 open
   hold, func and shift            pass                        -11.7 ps at FF on 371 descriptor inputs, -3.9    open
                                                               ps at TT on 20
   setup, shift                    pass                        pass                                             met
   slew at SS (320 ps)             pass                        3,918 pins over, worst on the scan enable tree   open
                                                               and the stretches over two rows of slices
   port buffers                    pass                        16 scan outputs driven straight by slice pins    open
   constraint, SDC, exception      pass                        pass                                             met
   and clock checks
   flat timing and clock arrival   (flat design)               setup -328.5 ps, hold -6.4 ps on 16 endpoints,   open
   across both levels                                          an arrival 75.1 ps from the mean at SS
                                                               (limit 35.45 ps)
   static IR drop (1.5%)           0.86%                       1.13% on VDD, 1.31% on VSS, with each slice's    met
                                                               own power (512.9 mW in all)
   DRC                             pass                        pass (555 of 2,772 windows)                      met
   ==============================  ==========================  ===============================================  =====

The ECO revision was judged on these layouts in run 23. The ECO slice
misses setup at SS by 8.9 ps on 9 endpoints and passes every other check of
its whole run but its record, whose row was written afterwards. The ECO
top reads the base top's figures above, with one more miss: its minimum
core clock period at SS is 13.4 ps over 709 ps at each slice, because the
ECO slice's timing view takes an ECO A path from the flow's own timing
(-13.4 ps there, -1.9 ps at the slice's sign-off).
