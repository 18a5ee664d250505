.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

========================================
Yuhina-SUBID design review
========================================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The table below lists each fault that was
shown, its severity, the fix that the plan carries, and the test or run that
covers it. Findings R1 to R10 come from the first review and D1 to D5 from a
second review of the plan. The last column names the test or run that
covers each finding in this revision; runs are recorded in ``runs/``, and
section 2 gives the state of each.

.. table:: Review findings

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix or reason for none                        Test or run that covers it
   ====  ========  ============================================  ============================================  ============================================
   R1    high      Crossbar registers in the 12 um centre        Crossbar ports on every slice's inner edge,   First global route of the top, congestion
                   channel: some 1,300 to 2,100 east-west wires  so traffic between the columns crosses the    map and overflow figure (runs/).
                   would cross in a channel with about 750       spine; each slice merges its engines'
                   tracks, since M7 runs north-south.            requests into one port, so the crossbars are
                                                                 8 by 8 with 289 wires a slice port.
   R2    high      One fixed hash into 4,096 four-way buckets    A bank hash, then an index hash for each way  Reference-model fill test (usable capacity
                   fills about 80% of 16,384 entries; a          with cuckoo insertion by software. The        figure); bench run ``test=fill_bank``,
                   broadcast write at 50% load finds a free way  specification states the usable capacity.     which fills a bank to its share of that
                   in all eight banks 29% of the time.           Interface entries are inserted first.         capacity and looks every entry up.
   R3    medium    Packets without option 82 fold to one         The digest step is taken only with the        Bench run ``test=workload``, window B
                   digest and load one bucket, so one port's     option-82 flag set, and is otherwise skipped  (option-82-free traffic on one port).
                   traffic holds throughput to 800 per 1,000     with no lookup.
                   cycles.
   R4    high      A ring table write during the reset sweep is  A table-ready flag synchronized into the      Bench run ``test=ring``: a write during the
                   zeroed by the sweep while software sees a     ring domain; every access gets status error   sweep is answered with error, one in the
                   good status.                                  until it is set.                              first cycle after ready takes effect.
   R5    high      A core reset between the core's acknowledge   Four-phase handshake; the core side takes a   Bench run ``test=ring``: core reset in the
                   and the ring side seeing it leaves the        request only after it has seen the request    middle of a ring write, the write happens at
                   request raised, and the access runs twice.    low since its own reset.                      most once.
   R6    medium    A one- or two-cycle core reset ends in the    The core reset is stretched to at least 32    Bench run ``test=pulse``: one-cycle core
                   top before the slices see it; credits are     cycles; desc_ready waits for every done flag  reset in mid-traffic, then full throughput
                   lost.                                         seen low and then high.                       with all 64 slots.
   R7    medium    Spare flip-flops with dont_touch stop the     Spare flip-flops are scan flip-flops without  Clock-tree run of the slice with spares, and
                   clock-tree builder, and plain flip-flops      dont_touch; only combinational spares carry   the ECO's scan shift run.
                   cannot join scan chains in the ECO.           it.
   R8    low       A core reset clears 64 packets in flight,     The specification states that descriptors     Bench run ``test=reset``.
                   whose tags never get a result.                accepted before a core reset produce no
                                                                 result, and that result_valid and punt_valid
                                                                 drop.
   R9    medium    Results carried in the spine: 16 x 130 wires  Each slice merges its engines' results, and   First global route of the top.
                   against about 770 vertical tracks.            each column carries one result chain on M7
                                                                 with a merge register in each channel.
   R10   medium    Transport and 16-way arbitration in one       A transport register at the crossbar input,   Placed timing of the top at SS (runs/), and
                   cycle need about 730 ps at SS against 709.    arbitration in the next cycle, 8-way after    the bench's round-trip check
                                                                 the slice merge.                              (``test=latency``).
   D1    high      A table write delays a granted lookup by one  A write reserves its bank's slot in the       Bench run ``test=race``: writes during heavy
                   cycle, so two responses reach one slice in    request-crossbar arbiter (all banks for a     lookup traffic on the written bank; every
                   the same cycle and one is lost with its       broadcast) and takes that empty slot, so a    tag gets one result. An assertion in the
                   credit.                                       granted lookup never waits.                   response crossbar flags two responses for
                                                                                                               one slice in one cycle.
   D2    high      A rotate-and-XOR fold gives similar circuit   The digest is CRC-64/WE, computed 64 bits a   The model's check value and the bench's
                   IDs one digest: one digit changed in two      cycle over 8 cycles behind the nine-cycle     digest hits with IDs that differ in two
                   words flips one digest bit twice.             access-interface lookup.                      digits (``test=random``).
   D3    medium    ECO A is undefined for packets without        The specification states that a skipped       Bench run ``test=random`` with strict set,
                   option 82 on a strict interface and may punt  digest step is not a miss; strict applies     with and without option 82 (no effect in
                   all data traffic.                             only to a digest lookup that misses.          the base). ECO A itself is not built yet.
   D4    medium    The throughput run mixes three-lookup         The figure comes from a window in which       Bench run ``test=workload``, window A.
                   packets into its figure and can report 1000   every packet has option 82 and runs four
                   while four-lookup traffic misses it.          lookups; option-82-free traffic runs in a
                                                                 second window.
   D5    medium    A core reset clears the core's held read      Held payload registers on both sides of the   Bench run ``test=ring``: core reset during a
                   data while the ring side still sees the       handshake have no reset and are loaded only   ring read.
                   acknowledge, so a read returns zero with      by the handshake.
                   good status.
   ====  ========  ============================================  ============================================  ============================================

No requirement was eased in either round.

The plan's crossbar pins and lanes were changed after runs 10 and 11, and
the changed plan was reviewed in the same way. Its findings are listed
below. Lane figures count the request data (95 bits), the response data
(41 bits) and the table write bus (139 bits) that cross the spine once in
each lane for every slice port.

.. table:: Review findings on the changed pins and lanes

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix or reason for none                        Test or run that covers it
   ====  ========  ============================================  ============================================  ============================================
   P1    high      Crossbar pins on the spine edge: at each      The crossbar pins stand on M5 on the slice's  First global route of the top, overflow
                   channel's mouth about 430 wires a side of     north and south edges over its inner side,    figure and congestion map (run 12).
                   two rows leave the spine, against about 585   lanes 0 and 1 north and lanes 2 and 3 south,
                   horizontal tracks; beside rows 2 and 3 the    so that each wire enters its band or channel
                   spine also carries both columns' exits.       at its own x. The clock stays on the spine
                                                                 edge.
   P2    high      Three lanes in the channels: each lane's      Four lanes, the first in a 18 um fence along  First global route of the top (run 12).
                   switch crosses the spine with at least 8 x    the north band's south edge, the centre
                   32 request bits, 8 x 14 response bits and 46  channel's with the control. A lane then
                   table write bits, about 410 wires against     crosses with about 8 x 24 + 8 x 10 + 35,
                   about 570 tracks, before any wire of its      about 310 wires.
                   own cells.
   P3    medium    A wire that crosses a channel without loads   A channel that a net only crosses gets a      First global route of the top (run 12).
                   there gets a repeater in it, with two via     repeater only where the trunk would
                   stacks from M7 to the cells: about 430 such   otherwise cross more than two rows, about
                   repeaters a side in the first channel, all    364 um of M7 and 100 ps at SS.
                   within 65 um of the spine.
   P4    medium    M7 over the inner side of a row-2 slice       None in the plan: about 870 M7 tracks over    M7 overflow at the first global route
                   carries about 640 crossing wires per column   the inner 63 um after the straps, and the     (run 12).
                   (rows 1, 3 and 4 passing and its own lane-1   router may spread over the SRAM side.
                   wires).
   P5    medium    A lane-0 wire from a row-4 slice crosses      None in the plan: about 160 ps of wire and    Placed and routed timing of the top at SS
                   three rows, about 560 um of M7, within the    repeaters at SS; the control's selects to     (run 12).
                   496 ps that the slice's budget leaves the     the north band cross two rows within the
                   top, and the control lane's selects reach     loop, and are judged by timing.
                   the north band over two rows inside the
                   crossbar's one-cycle loop.
   ====  ========  ============================================  ============================================  ============================================

The crossbars were planned again after run 12, as two halves in the bands
with table writes on a narrow configuration bus (design specification,
sections 3 and 6), and the changed plan was reviewed in the same way, from
the requirements and the plan alone. Its findings are listed below. Wire
counts are for one slice port, with the request data at 95 bits and the
response data at 41.

.. table:: Review findings on the crossbar halves and the configuration bus

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix or reason for none                        Test or run that covers it
   ====  ========  ============================================  ============================================  ============================================
   Q1    high      The north half carries 153 wires a slice,     The lanes are sized from the slice's pins of  Floorplan's lane figures and the global
                   not 143, so 612 cross the spine in its lane,  each half, and key bits 9 to 0, which are     route after the clock tree, overflow at the
                   59% of the tracks of a 28 um lane against     zero for every template, are not carried on   spine in each lane.
                   the 55% that sets its height.                 the request and bank request ports.
   Q2    medium    A row-4 bank response reaches the north       None in the plan: judged by placed timing;    Placed and routed timing of the top at SS
                   lane over 560 um of rows and 138 um along     a one-hot destination from the bank is the    on bank responses from rows 1 and 4;
                   the lane, and with the slice-index decode     fix if it misses.                             ``test=latency``.
                   and select needs about 599 ps against 593.
   Q3    medium    The register file drives only the load        A GENERATION write sends the per-bank         A bench run that writes GENERATION during
                   command, so the reserved codes never occur    command with bank and bit, and the base       lookups and checks that results do not
                   and no test shows that the base ignores       bank ignores it; the register file keeps the  change; mutants on the command decode.
                   them.                                         value for read-back.
   Q4    low       The halves stand about 760 um apart. A core   Each half takes the core reset through        ``test=pulse`` and ``test=reset`` with the
                   reset that reaches one half a stage earlier   pipelines of equal depth, and the lockstep    lockstep assertion enabled.
                   empties its queues a cycle early, and the     assertion holds only while both are out of
                   lockstep assertion fires.                     reset.
   Q5    low       A table write takes about 16 cycles from      The stream and its counter take the core      A ring reset during a table write's
                   TABLE_WRITE to its slot. If the stream's      reset alone; the specification says so.       stream, then a lookup of the entry.
                   counter took the ring reset, a ring reset in
                   that window would drop a write in flight.
   Q6    low       The slice's port table still lists            The port tables and the table-write section   Pin-side check of the placed slice; the
                   cfg_entry and cfg_location and one copy of    give the new ports, the beat order and the    bench on the new ports.
                   each control port.                            command codes.
   ====  ========  ============================================  ============================================  ============================================

The areas found sound in this round were the outline (275,874 um2 against
277,000), the slice's area and pins, M7 over the slices (at most 459 wires
against about 870 tracks), the channels, the other one-cycle transfers
(156 to 200 ps to spare by estimate), table-write ordering, the halves'
lockstep apart from resets, credits, and the ECO budget.

2 State in this revision
========================

The state of each finding is listed below.

.. table:: State of the findings

   ====  ===========  =====================================================================
   Id    State        Evidence
   ====  ===========  =====================================================================
   R1    open         Replaced by P1, P2 and Q1: the crossbars stand as two halves in the
                      bands (run 13), and the first global route after placement
                      overflows 0.24% of gcells, none at the spine.
   R2    covered      Fill test: 14,905 entries with probability 0.99. ``make fill-bank``
                      fills one bank to 1,863 of its 2,048 places (its share of that
                      capacity) and looks each entry up; ``test=fill`` fills 1,100.
   R3    covered      ``test=workload`` window B: 1000 descriptors per 1,000 cycles.
   R4    covered      ``test=ring`` passes.
   R5    covered      ``test=ring`` passes (write of ENTRY_DATA0 cut by core resets).
   R6    covered      ``test=pulse`` passes.
   R7    open         Spares are placed in the slice (design specification, section
                      8.1). Run 11 built the slice's clock tree with the 16 spare
                      flip-flops in place, and the scan shift passes through the chains
                      that hold them. The ECO's scan shift run is not made yet.
   R8    covered      ``test=reset`` passes.
   R9    open         Result chains are placed in their channels (run 03); the top's
                      route is open with R1 (run 11).
   R10   covered      Run 03: crossbar paths meet at placement with 61 to 158 ps to spare;
                      ``test=latency`` measures a 9-cycle round trip.
   D1    fixed        Writes reserve the crossbar slot; ``test=race`` passes and the
                      response crossbar's assertion never fired.
   D2    fixed        CRC-64/WE digest; ``test=random`` looks up IDs that differ in two
                      digits.
   D3    settled      Interface specification 6.7; strict set at random with and without
                      option 82 in ``test=random`` (no effect in the base). ECO A not built.
   D4    fixed        The figure comes from window A of ``test=workload``.
   D5    fixed        Held payloads have no reset; ``test=ring`` reads across core resets.
   P1    fixed        Run 12: the spine carries no crossbar wire; placement's first
                      global route fell from 100,711 to 62,581 tracks over with P2 and
                      P3 (runs 11 and 12).
   P2    open         Run 12: four lanes took the overflow at placement from 128,014 to
                      70,556 tracks; the channels still overflow at the spine.
   P3    fixed        Run 12: 70,556 to 62,581 tracks over at placement.
   P4    open         Run 12: M7 overflows 1,026 tracks after the tree, 1% of the
                      overflow.
   P5    open         Run 12: setup at placement -52 ps on a select from the centre lane;
                      the routed top misses by 470 ps, with the overflow's detours.
                      Run 13: the lanes are gone, setup at placement -22 ps.
   Q1    open         Key bits 9 to 0 are no longer on the request ports (85 bits), an
                      assertion at the slice's request merge checks they are zero, and
                      the split moved to bit 40, so a slice has 137 pins at the north
                      half and 138 at the south half (153 and 142 before). The 11 bench
                      runs pass at the top, and the assertion fires on a copy whose
                      engine sets key bit 9 (checks document, section 4). The
                      floorplan's lanes (run 13, 29.97 um) are not rebuilt from the
                      new split yet.
   Q2    open         Not judged: the top was not timed after the tree in run 13.
   Q3    covered      A GENERATION write sends command 1 with bank and bit, answered
                      after CFG_DEPTH cycles; the register file keeps the value for
                      read-back. ``test=generation`` writes every bank in mid-traffic,
                      reads each value back and sees no result change (7,074 forwards
                      and no unknown result in its two-state run with seed 1 on commit
                      d5a4164), and ``test=ring`` checks the register's width. The run
                      fails on a copy whose read-back is 0. A copy that sends no
                      command passes, because the base shows it at no port, and the
                      ECO revision's run fails on it (checks document, section 4).
   Q4    open         Already so in the RTL: request_reset_north, request_reset_south,
                      response_reset_north and response_reset_south are each one
                      register from the stretched core reset, so both halves leave
                      reset in the same cycle. The lockstep assertion now holds only
                      while all four are low. ``test=pulse`` and ``test=reset`` pass
                      with it in the two-state simulator. In four states its compare
                      of the granted slice fails on the clean RTL after table writes
                      (checks document, section 8.4). The path to the north lane
                      crosses the die in that one cycle and is not timed after the
                      tree yet.
   Q5    covered      The stream, its wait counter and the crossbar request take the
                      core reset alone (interface specification, section 10.2).
                      ``test=reset`` cuts three table writes by a ring reset in
                      mid-traffic and finds each entry without a second write. It
                      fails on a copy whose stream takes the ring reset (checks
                      document, section 4).
   Q6    fixed        The slice's port table lists the configuration bus and the
                      control copies (interface specification, section 2).
   ====  ===========  =====================================================================
