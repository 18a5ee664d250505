.. ===========================================================================
.. design.rst : architecture, floorplan, clocking and budgets
.. ===========================================================================

========================================
Yuhina-SUBID design specification
========================================

1 Design
========

Yuhina-SUBID is the IPoE subscriber classifier of an access-edge forwarding
chip. It takes one descriptor a cycle from the packet parser, walks a priority
chain of exact-match lookups for each packet and returns one result a packet
to the policer. The block is built in ASAP7 with the kit's fakeram_256x128
SRAM (16.72 x 84.0 um, pins on one long edge on M4). The core clock runs at
1.41 GHz (709 ps) at the slow corner (SS, 0.63 V, 100 C) and the register ring
at 250 MHz. Ports, registers and every rule seen at them are given in the
interface specification.

The block has two levels. The eight slices are one hardened block placed
eight times. A slice is instantiated with no parameter override, and its
position arrives on the tied input slice_id. Both levels take the number of
engines a slice from SLICE_ENGINES in subid_pkg (3 for the delivered
layout), and the top's ENGINES_PER_SLICE must equal it, so that the
dispatcher's engine numbers and the slices' credit_return bits agree.

.. table:: Levels

   =============  ============  =====================================================  ======
   Level          Module        Contents                                               Copies
   =============  ============  =====================================================  ======
   subid_slice    subid_slice   ENGINES_PER_SLICE lookup engines, one bank of 8 SRAMs  8
   subid_top      subid_top     dispatch, crossbars, result chains and merge, token    1
                                buckets, punt queue, ring node, registers, resets
   =============  ============  =====================================================  ======

2 Units
=======

The RTL units are listed below, one module a file.

.. table:: RTL units

   ==========================  =====================================================================
   Module                      Function
   ==========================  =====================================================================
   subid_engine                slot control, chain walker, request and result offer
   subid_engine_slot           payload registers of one packet slot
   subid_digest                CRC-64/WE over eight 64-bit words, one word a cycle
   subid_bank                  bank input register, way indices, SRAMs, compare select, sweep
   subid_bank_channel          read registers and compares of two ways
   subid_slice                 tap register, engines, response routing, bank
   subid_slice_merge           round-robin merge with credits into a port register
   subid_top                   top level of the block
   subid_dispatch              descriptor input register, engine credits, round-robin dispatch, broadcast
   subid_request_crossbar      one half of the request data bits: per-slice input queues, per-bank
                               arbitration, table-write reservation
   subid_response_crossbar     one half of the response data bits, to the requesting slices
   subid_write_request_stage   one register stage of the table write request
   subid_result_chain          a column's result chain
   subid_result_chain_stage    two-way merge register of one channel
   subid_result_chain_skid     credit buffer of a slice's results
   subid_result_merge          merge of the two chains, token bucket test, result and punt record
   subid_token_buckets         64 per-port token buckets
   subid_punt_queue            16-entry punt record queue
   subid_ring_node             ring slot handling and the ring side of the handshake
   subid_reg_file              core side of the handshake and the register map
   subid_config_stage          one register stage of the configuration bus
   subid_reset                 reset synchronizers, core reset stretch and distribution
   subid_event_counter         32-bit event counter in two halves
   subid_queue                 small register queue
   subid_payload_register      clock-gated payload register
   subid_round_robin           round-robin choice
   subid_sram                  wrapper of fakeram_256x128
   subid_clock_gate            wrapper of the kit's ICG cell
   subid_sync                  two-stage synchronizer
   subid_key_hash              parity hash of template tag and key
   ==========================  =====================================================================

3 Lookup pipeline
=================

A lookup's round trip is counted from the edge that loads the slice's request
register. The registers are listed below. Every slice port is registered
inside the slice at its edge.

.. table:: Round trip of one lookup

   ====  ========================================================  =====================
   Edge  Register loaded                                           Place
   ====  ========================================================  =====================
   0     slice request (next-template decision, key, bank select,  slice, inner edge
         engine merge)
   1     crossbar input queue (transport over the rows)            north and south bands
   2     crossbar output (arbitration, 8-way select)               north and south bands
   3     bank input                                                slice, inner edge
   4     SRAM address latch (four way indices)                     SRAM
   5     read data of the addressed SRAM of each way               compare channels
   6     bank response (four compares, way select)                 slice, inner edge
   7     response crossbar (select by the requesting slice)        north and south bands
   8     slice response                                            slice, inner edge
   9     next request of the same slot                             slice, inner edge
   ====  ========================================================  =====================

The round trip is therefore 9 cycles without contention, against the limit
of 10. The tenth cycle is kept in reserve for a stage that fails timing.

The banks of the MAC-plus-VLANs and VLANs-alone keys are hashed from the
descriptor tap into registers of each engine, and a slot takes them one cycle
after the descriptor's fields. This stage was added because the hash in the
capture cycle was the slice's worst setup path at SS in run 12 (-126 ps from
a tap register to a slot's bank register), since each tap bit fans out over
the twelve slots of the slice. A slot first needs these banks when its
access-interface response arrives at edge 8, so the stage adds no cycle to
the round trip and costs no throughput.

A table write reserves its bank's slot in the request crossbar. In that
cycle no lookup is granted to the bank, and the write travels on the bank
request port. Once a lookup is granted, its latency to the bank and back is
fixed, so two responses never reach one slice in the same cycle and the
response crossbar needs no queue.

The write's data reach the banks ahead of the request, on a configuration
bus of 19 wires (cfg_valid, a 2-bit command and 16 data bits) that every
slice receives. Command 0 shifts the 16 data bits into a 139-bit write
register in every bank. Command 1 carries a GENERATION write (bank and
bit), which the register file keeps for read-back and answers once the
command has passed the bus, and which the base bank ignores. Commands 2 and
3 are never sent. The register file sends the entry and location in 9 beats of
command 0, waits 7 cycles, and then raises the crossbar's write request. The
bank that the request names commits its write register to the SRAM. The bus
passes one register stage in the south band beside the register file, and
one stage for each row of slices (u_config_stage_file, then
u_config_stage_row4 up to u_config_stage_row1), each a cycle. The slice
registers the bus at its edge and shifts the write register in the next
cycle, so a beat reaches the write registers of row 1 after 7 cycles, which
is the wait. The table write bus of 139 wires no longer runs to the
crossbars or over the rows.

The digest fold takes 8 cycles, one message word a cycle, and runs while the
access-interface lookup is under way. The access-interface response arrives
at edge 8, so the digest is ready before the digest step needs it. Because
an engine folds one message at a time, the dispatcher gives an engine at most
one descriptor in any 8 consecutive cycles. Twenty-four engines then accept
up to three descriptors a cycle, three times the target. The dispatcher's
credit and spacing tests are registered a cycle ahead of the 24-way
round-robin choice, which keeps that choice within the period.

4 Throughput
============

Each descriptor needs at most four lookups. At one descriptor a cycle the
eight banks see four lookups a cycle, 0.5 a bank, and each slice port sends
0.5 a cycle. A packet spends 4 x 9 cycles in lookups, and with dispatch, the
result chain and the merge a four-lookup chain takes 46 to 49 cycles in an
idle block with one engine a slice. By Little's law one descriptor a cycle
needs about that many packets in flight. Sixteen engines of four slots hold
64, so contention may add about 15 cycles a packet before the input stalls.
With one engine a slice, 32 slots give 32 / 47, about 0.68 descriptors a
cycle, as measured. The block is built with three engines a slice (96
slots), the value whose slice comes nearest the planned size, so contention
may add about 50 cycles.

Traffic that repeats a key whose three lookups after the access interface
share one bank runs at about 0.33 descriptors a cycle, since that bank
serves one lookup a cycle (interface specification, section 11).

5 Clocks and resets
===================

The clocks of the two modes are listed below. The two clocks are
asynchronous.

.. table:: Clocks

   ==========  ========  =======
   Clock       func      shift
   ==========  ========  =======
   core_clk    709 ps    10 ns
   ring_clk    4 ns      10 ns
   ==========  ========  =======

Every register that holds control state has a synchronous reset, because the
kit's scan flip-flops have no asynchronous one. Payload registers that a valid
bit qualifies have none. Each reset input is synchronized in its own domain
by the synchronizer wrapper. The core reset is stretched to at least 32 core
cycles, longer than its two-stage distribution to the slices and longer than
five ring cycles (20 ns = 28 core cycles), so that a short pulse reaches every
slice and the ring domain.

The core domain crosses to the ring domain only in the ring node, through a
four-phase handshake with held data. The request, the acknowledge, the
table-ready flag and each domain's reset cross through the synchronizer
wrapper. The request and response payloads are held stable by the handshake
and are not reset.

Scan chains stay inside one clock domain and never end on a synchronizer's
first stage. Each slice has four chains, and the top has one core chain and
one ring chain. Clock gates are the kit's ICG cell behind a wrapper, with the
test enable driven by scan_en.

The top's core clock enters on the west edge at the centre channel. A root
buffer at the port drives the centre channel to the spine, and a trunk of
buffers runs up and down the spine on M6 and M7, one buffer in each band and
channel. Each band and channel has a tap, whose tree the tree builder makes
inside that strip, with a copy of each clock gate in every fence that it
serves. The slices' clock pins face the spine at mid-height and are fed from
the trunk in the channels between rows 1 and 2 and between rows 3 and 4. A
slice's registers see the pin's arrival plus the slice's own tree, 203 to 245
ps at SS, so each tap carries a chain of delay buffers that brings the mean
arrival at its registers to the slices' pin arrival plus 225 ps.

6 Floorplan
===========

The slices stand in two columns of four, as drawn below. The left column is
placed R0 and the right column MY, so that every slice's inner edge faces the
central spine. Each crossbar stands as two halves of its data bits, one in
the north band and one in the south band, and each slice's crossbar pins
stand on its north and south edges over its inner side.

::

   north band: desc_* pins, input register, dispatcher, crossbar north half
   +---------+ spine +---------+
   | slice 0 |  12   | slice 1 |   row 1      R0 | MY
   +---------+  um   +---------+   channel 12 um, result merge registers
   | slice 2 |       | slice 3 |   row 2
   +---------+       +---------+   centre channel 12 um
   | slice 4 |       | slice 5 |   row 3
   +---------+       +---------+   channel 12 um
   | slice 6 |       | slice 7 |   row 4
   +---------+       +---------+
   south band: crossbar south half, merge, token buckets, punt queue,
               result_* punt_* pins
   west edge: ring_* and scan_* pins, ring node at the south band's west end

The SRAMs of a slice stand in four columns of two on the slice's outer side.
Column w holds the two SRAMs of way w (SRAM w below SRAM 4 + w). The columns
face each other in pairs (MY, channel, R0), so that the read registers and
comparators of ways 0 and 1, and of ways 2 and 3, sit in two channels against
the SRAM pins. The engines and the bank control take the inner side. The
descriptor tap is on the slice's north edge and the engine result port on its
south edge.

The slice's size follows from its contents. Eight SRAMs take
8 x 16.72 x 84.0 = 11,236 um2. Two stacked SRAMs set the height, 0.96 um
apart so that the router reaches the lower SRAM's top pins without touching
the upper one. The slice's outline is chosen so that cells and macros fill
56% of its core. With three engines a slice this gives 157.68 x 170.10 um
(26,505 um2 of core, of which 11,236 um2 SRAM and 3,844 um2 cells after
placement, 56.9%). Two columns with the 12 um spine, and four rows with three
12 um channels and the two bands, give the die of the top.

Slices route on M1 to M6 and the top on M1 to M7. The top crosses a slice
only on M7, which runs north-south, and places its repeaters in the channels,
bands and spine. The descriptor bus is carried on M7 over each column, one
copy a column, and drops into each slice from the channel above it. The
result chain of each column also runs on M7 over the slices.

The request and the response crossbar are each split by data bit into a
north half in the north band (u_request_crossbar_north,
u_response_crossbar_north) and a south half in the south band
(u_request_crossbar_south, u_response_crossbar_south). The table write bus
no longer runs in the crossbars (section 3), and the channels carry no
crossbar. The request carries key bits 87 to 10 alone, since bits 9 to 0
are zero for every template, and the bank ties them to zero. The data bits
of each half are listed below. The north half of the request takes key bits
49 to 10, and the south half the rest of the key, the template and the
lookup identifier. The split (REQ_NORTH_W, 40 bits) is chosen so that the
two halves have equal pin counts a slice, within one.

.. table:: Data bits of the crossbar halves

   ========  ==================================  ======================================
   Half      Request data bits                   Response data bits
   ========  ==================================  ======================================
   north     [39:0]: key[49:10]                  [20:0]: subscriber[4:0], profile, spare
   south     [84:40]: id, template, key[87:50]   [40:21]: id, hit, subscriber[19:5]
   ========  ==================================  ======================================

Each half is a whole switch for its bits, with its own input queues and its
own round-robin arbiters, so no control signal passes between the bands.
Each half takes the core reset through one register of its own, placed with
the half, so both halves leave reset in the same cycle.
Each slice drives its request valid and bank twice, from two registers, and
each bank drives its response valid and slice index twice, one copy for each
half. Synthesis keeps equal registers apart, so both copies survive at both
levels. The table write request reaches each half through two register
stages of its own (u_write_request_north1 and 2, u_write_request_south1 and
2), so both halves reserve a write's slot in the same cycle. With equal
inputs in the same cycle the two halves hold the same queues and give the
same grants, which an assertion in the top checks in every cycle in which
both halves are out of reset. The slice
takes the credit and the response valid from the north half, and the bank
takes valid, write and slice index from it. The register file takes the
write's done from the south half, which stands beside it in the south band.
The south half's own controls serve the assertion alone and are removed by
synthesis.

The wires of each half at one slice port are listed below. Eight slice
ports give 1,096 wires at the north half and 1,104 at the south half.

.. table:: Wires of one slice port by half

   ========  ==============  ==============  ===========  ======
   Half      Request data    Response data   Control      Total
             (out and in)    (out and in)
   ========  ==============  ==============  ===========  ======
   north     40 + 40         21 + 21         15           137
   south     45 + 45         20 + 20         8            138
   ========  ==============  ==============  ===========  ======

The north half's control at a slice port is lookup_req_valid_north,
lookup_req_bank_north (3), lookup_req_credit, lookup_rsp_valid,
bank_req_valid, bank_req_write, bank_req_slice (3), bank_rsp_valid_north and
bank_rsp_slice_north (3). The south half's is lookup_req_valid_south,
lookup_req_bank_south (3), bank_rsp_valid_south and bank_rsp_slice_south
(3). The configuration bus adds 19 wires to every slice from its row's
stage.

Each half stands in a lane of its own along its band's edge next to the
slice rows, 70 um into each column on both sides of the spine, with the
last stage of its table write request and its reset registers.

A slice's pins of the north half and its configuration bus stand on M5 on
its north edge, and those of the south half on its south edge, over the
inner side between the SRAM columns and the spine, ending 6 um short of
the spine. The buses of a half are interleaved, each spread over the whole
span, so that no bus's repeaters crowd one end of it. Each wire then
enters its band at its own x and crosses the rows between on M7. A net
that reaches a band or channel has a repeater there, and a net that leaves
a band turns in the band and runs straight at the x of its loads. A
channel that a net only crosses gets one only where the wire would
otherwise cross more than two rows, since each repeater brings two via
stacks from M7 into the channel. The planned repeaters are fixed once
legal, and the global route keeps a fifth of M2 to M6 in the spine beside
the rows, none in the die's margins there, and half of M6 and a third of
M7 everywhere, for the via stacks of the repeaters (run 17).
The slice's clock pin stays on its inner edge at mid-height.

The horizontal tracks of each strip are counted below at 37 free tracks a
micron on M2, M4 and M6, after rails, straps and the router's margin. At
the spine a half's lane is crossed by half of the wires between that half
and the eight slices, the other column's share. These may take at most 55%
of the lane's tracks, which sets the lane's height, so that the half's own
cells keep room for their wiring. In run 13, with the 95-bit request split
at bit 48, the floorplan counted 152 pins a slice at the north half, so 608
wires crossed the spine, and the lanes were 29.97 um tall. The figures below
are from that run. With the 85-bit request split at bit 40 the halves have
137 and 138 pins a slice, and the lanes follow when the floorplan takes the
new split. The bands grow by one
lane each, and the die becomes 328.21 x 843.48 um (276,840 um2), within its
outline limit of 277,000 um2.

.. table:: Horizontal demand at the spine, strip by strip

   ==============  ======  ========================================  =====  ======
   Strip           Height  Wires across the spine                    Wires  Tracks
   ==============  ======  ========================================  =====  ======
   north band      lane    crossbar north half                       608    1,109
                   rest    descriptor copies to the west column      ~570   ~1,130
   channel 1 to 3  12 um   configuration bus, resets, scan, clock    < 60   ~440
   south band      lane    crossbar south half                       572    1,109
                   rest    result merge, registers, buckets          local  ~1,280
   ==============  ======  ========================================  =====  ======

The vertical demand over the slices' inner sides is listed below for one
column. On the inner 63 um, M7 holds about 870 free tracks.

.. table:: Wires on M7 over the inner side of each slice row, one column

   =====  ==========================================================  =====
   Row    Crossbar wires passing                                      Wires
   =====  ==========================================================  =====
   1      north half of rows 2, 3 and 4                               459
   2      north half of rows 3 and 4, south half of row 1             448
   3      north half of row 4, south half of rows 1 and 2             437
   4      south half of rows 1, 2 and 3                               426
   =====  ==========================================================  =====

7 Power
=======

Each slice has M1 and M2 rails, M5 and M6 straps, and M5 straps over each
SRAM to its M4 supply pins. Its supply pins are its M6 straps. The top has M7
straps over the whole die, which feed the slices' M6 pins, and its own cells
in the channels and bands take the same M1 to M6 pattern. Each SRAM is taken
at 2.5 mW. The 3% limit on static drop is shared as 1.5% for the slice and
1.5% for the top, since the drops of the two levels add.

The chip's grid meets the top at its M7 straps. Its M8 straps run east to
west, one VDD and one VSS strap in every 40 um, VDD 10 um and VSS 30 um
above each multiple of 40 um from the die's south edge. Each crossing of
such a strap with an M7 strap of the same net is a feed point of the top's
static IR analysis, 651 for VDD and 651 for VSS. The points are written by
``flow/subid_top/power_sources.py`` from the top's DEF into
``signoff/subid_top.sources.toml``, which ``make signoff`` compares with the
DEF. A chip grid with a coarser pitch needs the analysis again.

8 Preparation for the ECOs
==========================

ECO A uses the strict bit of the access-interface profile and changes the
engine's next-template decision. Each slot keeps the strict bit in a
flip-flop in the base, and synthesis keeps every register. ECO B uses the
entry's spare bit as a generation bit, compared in the bank against a
per-bank register written over the ring. The bit positions and the register
addresses (GENERATION at 0x0200 to 0x0207) are reserved in the interface
specification. Each slice carries spare cells placed after global placement
(section 8.1): scan flip-flops, four an engine and two a compare channel,
which stay free for the clock-tree builder, and combinational spares with
inputs tied and dont_touch set.

8.1 Spare cells
---------------

The slice placement adds the spares after global placement and before the
scan chains are stitched, so that the spare flip-flops join the chains by
location, and the legalizer places all spares with the other cells. A spare
is named spare_<group>_<kind><n>, where the group is engine0 to engine2 or
channel0 and channel1, as in spare_engine0_flop0 or spare_channel1_nand0, so
that an ECO script finds it by name. Its tie cell carries the same name with
the suffix _tie.

The spare flip-flops are scan flip-flops clocked by core_clk, with SE on
scan_en and D tied low. They carry no dont_touch, so that the clock-tree
builder takes them as leaves, and each stands in a scan chain. An engine's
four stand by its slot state, template step and strict-bit registers, where
ECO A changes the next-template decision. A channel's two stand by its read
registers, where ECO B adds the generation compare. Every input of a
combinational spare is tied low by a TIELO cell of its own, and both carry
dont_touch. The combinational spares of a group are spread over its cells in
equal shares. The library has no 2:1 multiplexer, so AO22 with a spare
inverter on the select takes its place.

The spare cells of one slice are listed below, with their count in each
engine, in each compare channel and in the slice.

.. table:: Spare cells per slice

   ==============  ===================  ======  =======  =====
   Kind            Cell                 Engine  Channel  Slice
   ==============  ===================  ======  =======  =====
   flop            SDFHx1_ASAP7_75t_R   4       2        16
   nand            NAND2x1_ASAP7_75t_R  2       1        8
   nor             NOR2x1_ASAP7_75t_R   2       1        8
   inv             INVx1_ASAP7_75t_R    2       1        8
   ao              AO22x1_ASAP7_75t_R   2       1        8
   xnor            XNOR2x1_ASAP7_75t_R  1       2        7
   tie             TIELOx1_ASAP7_75t_R  13      8        55
   ==============  ===================  ======  =======  =====

The 110 cells take 12.3 um2, 0.3% of the slice's cell area. With them the
slice has 6,065 scan flip-flops in four chains of 1,516 or 1,517 each.
