.. ===========================================================================
.. interface.rst : ports, registers, results and ordering rules
.. ===========================================================================

========================================
Yuhina-SUBID interface specification
========================================

Yuhina-SUBID identifies the subscriber of each upstream IPoE packet. It takes
one 576-bit descriptor per packet from the packet parser, looks the packet up
in a 16,384-entry exact-match table and returns one 80-bit result per packet to
the policer. Packets of unknown subscribers are punted to the host path at a
rate that 64 per-port token buckets limit. Software reaches the registers and
the table over the chip's register ring. This document gives every rule that
is seen at the ports, so that the block can be verified from it.

1 Conventions
=============

Bit 0 is the least significant bit of every field. A field written ``x[a:b]``
takes bits a down to b. Every data port except the ring is a valid/ready
interface on core_clk: a transfer takes place on a rising edge of core_clk at
which valid and ready are both high. Once valid is high, the data and valid are
held until the transfer. Ready may rise and fall freely. "Cycle" means a
core_clk cycle unless the ring is named.

2 Top-level ports
=================

The ports of subid_top are listed in the table below. Parameters:
ENGINES_PER_SLICE (1 to 3, default 3) and NODE_ID (the ring node number,
default 6'h01). ENGINES_PER_SLICE must equal SLICE_ENGINES of subid_pkg,
which the slices are built with, and elaboration stops on any other value.
SLICE_ENGINES is 3, or the value of the macro SUBID_ENGINES_PER_SLICE where
that is defined.

.. table:: Ports of subid_top

   ================  =====  =========  ==========  ===========================================
   Port              Dir    Width      Clock       Function
   ================  =====  =========  ==========  ===========================================
   core_clk          in     1          ..          core clock, 1.41 GHz
   ring_clk          in     1          ..          register ring clock, 250 MHz, asynchronous
   core_rst_n        in     1          async       core reset, active low
   ring_rst_n        in     1          async       ring reset, active low
   desc_valid        in     1          core_clk    descriptor valid
   desc_ready        out    1          core_clk    descriptor ready
   desc_data         in     576        core_clk    descriptor (section 3)
   result_valid      out    1          core_clk    result valid
   result_ready      in     1          core_clk    result ready
   result_data       out    80         core_clk    result (section 4)
   punt_valid        out    1          core_clk    punt record valid
   punt_ready        in     1          core_clk    punt record ready
   punt_data         out    96         core_clk    punt record (section 5)
   ring_in_valid     in     1          ring_clk    a flit occupies the incoming slot
   ring_in_data      in     64         ring_clk    incoming flit (section 8)
   ring_out_valid    out    1          ring_clk    a flit occupies the outgoing slot
   ring_out_data     out    64         ring_clk    outgoing flit
   scan_en           in     1          ..          scan shift enable, 0 in functional mode
   scan_in           in     34         ..          scan chain inputs
   scan_out          out    34         ..          scan chain outputs
   ================  =====  =========  ==========  ===========================================

Scan chain 0 is the top's core_clk chain and chain 1 its ring_clk chain. Chain
2 + 4s + c is chain c of slice s. In the RTL every scan output is driven low.
The chains are stitched in the layout.

2.1 Slice ports
---------------

Each slice (subid_slice) is a hardened block placed eight times. Its ports
are listed below; E is ENGINES_PER_SLICE. Every data port is registered
inside the slice at its edge. The credit ports start with 4 credits after
rst_n. The request and response data bits [39:0] and [20:0] belong to the
north half of the top's crossbars and the others to the south half. The
two copies of a control output come from two registers and are equal in
every cycle. lookup_req_credit, lookup_rsp_valid, bank_req_valid,
bank_req_write and bank_req_slice come from the north half.

.. table:: Ports of subid_slice

   =======================  ===  =====  ============================================================
   Port                     Dir  Width  Function
   =======================  ===  =====  ============================================================
   core_clk                 in   1      core clock
   rst_n                    in   1      reset, synchronous to core_clk, from the top's registers
   slice_id                 in   3      tied position 0 to 7
   tap_valid                in   1      descriptor broadcast valid
   tap_engine               in   5      global engine number, slice_id * E + local engine
   tap_data                 in   562    descriptor bits 561:0
   credit_return            out  E      one-cycle pulse for each freed slot, by local engine
   lookup_req_valid_north   out  1      lookup request to the north half of the request crossbar
   lookup_req_valid_south   out  1      copy of the request valid for the south half
   lookup_req_bank_north    out  3      target bank, to the north half
   lookup_req_bank_south    out  3      copy of the target bank for the south half
   lookup_req_data          out  85     {id[3:0] = {local engine, slot}, template[2:0], key[87:10]}
   lookup_req_credit        in   1      one entry of the slice's crossbar queue freed
   lookup_rsp_valid         in   1      lookup response
   lookup_rsp_data          in   41     {id[3:0], hit, subscriber[19:0], profile[14:0], spare}
   bank_req_valid           in   1      lookup or table write for this slice's bank
   bank_req_write           in   1      with bank_req_valid: commit the bank's write register
   bank_req_slice           in   3      requesting slice
   bank_req_data            in   85     as lookup_req_data
   bank_rsp_valid_north     out  1      bank response, 3 cycles after bank_req is registered
   bank_rsp_valid_south     out  1      copy of the response valid for the south half
   bank_rsp_slice_north     out  3      requesting slice, to the north half
   bank_rsp_slice_south     out  3      copy of the requesting slice for the south half
   bank_rsp_data            out  41     as lookup_rsp_data, of the lowest matching way
   engine_result_valid      out  1      a finished packet
   engine_result_data       out  134    tag, port, VLANs, MAC, known, template, reason,
                                        subscriber, profile
   engine_result_credit     in   1      one entry of the result chain's buffer freed
   cfg_valid                in   1      configuration command valid (section 7.1)
   cfg_command              in   2      configuration command
   cfg_data                 in   16     configuration data
   cfg_sweep_done           out  1      low from reset until every SRAM word is zero
   scan_en                  in   1      scan shift enable
   scan_in                  in   4      scan chain inputs
   scan_out                 out  4      scan chain outputs, driven low in the RTL
   =======================  ===  =====  ============================================================

Key bits 9 to 0 are zero for every template (section 6.2), so the request
ports carry key[87:10] alone. The bank takes the missing bits as zero in its
hashes and compares, and an assertion at the slice's request merge checks
that the engines never offer a key with one of them set.

3 Descriptor
============

The descriptor fields are listed in the table below. An identifier that is
shorter than its field is zero-padded at the end. Byte i of the circuit ID is
``desc_data[114+8i+7 : 114+8i]``, and byte i of the remote ID is
``desc_data[370+8i+7 : 370+8i]``.

.. table:: Descriptor fields

   ===============  ============  ================================================
   Field            Bits          Meaning
   ===============  ============  ================================================
   tag              [15:0]        packet tag, returned in the result and punt record
   port             [21:16]       access port
   flags            [29:22]       0 outer tag, 1 inner tag, 2 DHCP, 3 option 82 present, 7:4 reserved
   outer_vlan       [41:30]       outer VLAN ID
   inner_vlan       [53:42]       inner VLAN ID
   mac              [101:54]      source MAC address
   circuit_len      [107:102]     circuit ID length in bytes
   remote_len       [113:108]     remote ID length in bytes
   circuit_id       [369:114]     option-82 circuit ID, 32 bytes
   remote_id        [561:370]     option-82 remote ID, 24 bytes
   reserved         [575:562]     ignored
   ===============  ============  ================================================

desc_ready is low while the core is in reset, while the table is not ready
(section 7) and while no engine can take the descriptor. With no descriptor
in flight and the table ready, desc_ready is high. A descriptor that is
accepted always produces exactly one result, unless a core reset comes first.

4 Result
========

Every accepted descriptor produces one result, with the fields below.
Reserved bits are zero.

.. table:: Result fields

   ===============  ============  ================================================
   Field            Bits          Meaning
   ===============  ============  ================================================
   tag              [15:0]        tag of the descriptor
   action           [17:16]       0 forward, 1 punt, 2 drop
   template         [20:18]       tag of the matching entry, 7 when none matched
   port             [26:21]       access port
   subscriber       [46:27]       subscriber index of the matching entry, else 0
   profile          [61:47]       profile of the matching entry, else 0
   reason           [63:62]       punt or drop reason (section 6), 0 on forward
   reserved         [79:64]       zero
   ===============  ============  ================================================

Results leave in completion order, not in descriptor order, and the policer
matches them by tag. The order of two results is free whenever their
descriptors are in flight together.

5 Punt record
=============

A result with action punt is accompanied by one punt record. The record is
queued in a 16-entry punt queue, and leaves on the punt port in the order of
the results. A punt record never stalls the result port.

.. table:: Punt record fields

   ===============  ============  ================================================
   Field            Bits          Meaning
   ===============  ============  ================================================
   tag              [15:0]        tag of the descriptor
   port             [21:16]       access port
   reason           [23:22]       1 unknown interface, 2 unknown subscriber, 3 strict
                                  (ECO revision only)
   outer_vlan       [35:24]       outer VLAN ID
   inner_vlan       [47:36]       inner VLAN ID
   mac              [95:48]       source MAC address
   ===============  ============  ================================================

A punt record leaves no earlier than the cycle in which its result leaves.

6 Classification
================

6.1 Table entries
-----------------

A table entry is 128 bits wide, as listed below. The compare word is
``entry[127:36]``: the valid bit, the template tag and the key.

.. table:: Table entry fields

   ===============  ============  ================================================
   Field            Bits          Meaning
   ===============  ============  ================================================
   valid            [127]         entry in use
   template         [126:124]     template tag, 0 to 3
   key              [123:36]      key, left-aligned and zero-filled
   subscriber       [35:16]       subscriber index; interface index for tag 0
   profile          [15:1]        profile; for tag 0 the template enables
   spare            [0]           spare, written 0; the generation bit in the ECO
                                  revision (section 12.2)
   ===============  ============  ================================================

The profile of an access-interface entry (tag 0) is defined below. Bits 14:4
are reserved. They are stored and have no effect.

.. table:: Access-interface profile bits

   ======  ==============  ======================================================
   Bit     Name            Meaning
   ======  ==============  ======================================================
   0       digest          look the digest template up
   1       mac_vlans       look the MAC plus VLANs template up
   2       vlans           look the VLANs alone template up
   3       strict          no effect in the base; in the ECO revision a digest
                           miss punts (section 12.1)
   ======  ==============  ======================================================

6.2 Templates and keys
----------------------

The four templates and their keys are given below. A key is written as a
concatenation, most significant field first, and padded with zeros to 88 bits.

.. table:: Templates

   ===  ==================  =================================================  ====
   Tag  Template            Key                                                Bits
   ===  ==================  =================================================  ====
   0    access interface    {port, outer_vlan, 70'b0}                          18
   1    digest              {port, digest[63:0], 18'b0}                        70
   2    MAC plus VLANs      {port, mac, outer_vlan, inner_vlan, 10'b0}         78
   3    VLANs alone         {port, outer_vlan, inner_vlan, 58'b0}              30
   ===  ==================  =================================================  ====

6.3 Digest
----------

The digest is the CRC-64/WE of a 64-byte message: polynomial
0x42F0E1EBA9EA3693, initial value all ones, no reflection, final XOR all ones.
Message byte i is circuit ID byte i for i below 32, remote ID byte i - 32 for
32 to 55, zero for 56 to 61, ``{2'b0, circuit_len}`` for 62 and
``{2'b0, remote_len}`` for 63. The check value of CRC-64/WE for the ASCII
string "123456789" is 0x62EC59E3F1A4F00A.

The CRC is linear, so two messages that differ in one bit never have the same
digest, and neither do two that differ in any two bits or in any burst of up
to 64 bits. A rotate-and-XOR fold would give the same digest to identifiers
that differ by one digit in two places (design review, finding D2).

6.4 Hashes
----------

The hash input is ``x = {template[2:0], key[87:0]}``, 91 bits. The bank of a
key is a 3-bit hash, and each of the four ways of a bank has its own 9-bit
index hash. Every hash bit is the parity of x masked by a constant:
``bit = ^(x & mask[n])``. Bank bit j uses n = j, and index bit j of way w uses
n = 3 + 9w + j.

The masks come from an xorshift64 generator. The state starts at
0x9E3779B97F4A7C15, and one step applies, in order,
``s ^= s << 13; s ^= s >> 7; s ^= s << 17`` on 64 bits. Draw k is the state
after k steps (k = 1, 2, ...). Mask n is ``{draw(2n+1)[26:0], draw(2n+2)}``.

Way w of a key with index hash h (9 bits) is word ``h[7:0]`` of SRAM
``4*h[8] + w`` of its bank. An access-interface entry (tag 0) is looked up in
the engine's own slice's bank, whatever the bank hash gives, and is written to
every bank with one broadcast write. The choice of engine for a descriptor,
and so of that bank, is free, so every access-interface entry must be kept
equal in all eight banks.

6.5 Chain
---------

An engine walks the chain below for each descriptor. Each step is one lookup.

1. Access interface (tag 0) in the engine's own bank. A miss ends the chain
   as unknown with reason 1.
2. Digest (tag 1), if profile bit 0 is set and the descriptor's option-82
   flag is set. Without option 82 the step is skipped with no lookup.
3. MAC plus VLANs (tag 2), if profile bit 1 is set.
4. VLANs alone (tag 3), if profile bit 2 is set.

The first hit among steps 2 to 4 ends the chain with action forward, the
template and subscriber index of the hit, and its profile. If every enabled
step misses, or none is enabled, the chain ends as unknown with reason 2. An
unknown packet's result carries template 7, subscriber 0 and profile 0,
whatever the access-interface entry held.

A lookup hits when a way's stored compare word equals
``{1'b1, template, key}``. Software writes two valid entries with the same
compare word into one bank only while it moves an entry, when both copies are
equal. In every case the lowest way that matches is returned.

6.6 Unknown packets
-------------------

An unknown packet is punted when the token bucket of its port holds at least
one packet's worth (1024 units) and the punt queue is not full. It is then
given action punt, its bucket loses 1024 units, and a punt record is queued.
Otherwise it is given action drop and the drop counter is incremented. The
bucket and the punt queue are tested, and a drop is counted, when the result
is loaded into the result port's output stage, before result_valid shows it.
The punt record is queued at the same time. The result carries the reason in
both cases.

Each of the 64 buckets has a level (24 bits), a rate (16 bits) and a burst
size (24 bits), in units of 1/1024 packet. One bucket is refilled in each
cycle, in turn (port 0, 1, ..., 63, 0, ...), to ``min(level + rate, burst)``.
When a refill and a punt meet on one bucket in one cycle, the punt's 1024
units are taken first and the refill is applied to the rest, so both take
effect. A write of the burst register takes effect at the next refill of that
bucket.

6.7 ECO reservations
--------------------

Profile bit 3 (strict) of the access-interface entry and bit 0 (spare) of
every entry are reserved for the ECO revision (section 12). In the base both
bits are stored and returned, and have no effect on classification, and
reason 3 is never given.

7 Table access and ordering
===========================

Software writes the table through the registers ENTRY_DATA0 to ENTRY_DATA3,
ENTRY_LOCATION and TABLE_WRITE (section 9). A write of TABLE_WRITE reserves
the lookup slot of the named bank (every bank for a broadcast) in the request
crossbar. In that cycle no lookup is granted to the bank, and the write takes
the bank's SRAM cycle that the lookup would have taken. A lookup that was
granted is never delayed by a write, so lookup round trips are fixed once
granted. The register access completes once the write has been issued.

The table has no read port for software, which keeps its own copy.

.. table:: Outcome where requests meet

   ===============================================  =======================================================
   Case                                             Outcome
   ===============================================  =======================================================
   table write and lookup of the same bucket        the write takes its reserved slot; a lookup granted
                                                    before that slot sees the old entry, one granted after
                                                    sees the new entry, never a mix
   two lookups for one bank in one cycle            round-robin grant between the requesting slices; the
                                                    other waits
   results of several engines in one cycle          order free
   refill and punt on one bucket in one cycle       both take effect (section 6.6)
   punt queue full, or bucket empty                 action drop, drop counter incremented
   ring request while one is pending                answered at once with status busy
   ring request while core in reset or table        answered at once with status error
   not ready
   ===============================================  =======================================================

Usable capacity. Each key has one bank and four places in it. Software inserts
an entry in any free place of its four and may move entries between their
places (cuckoo insertion). The access-interface entries must be inserted
first, since a broadcast write needs the same place free in all eight banks.
A move writes the entry to its new place before its old place is
overwritten, so a lookup that races the moves always finds it. The usable
capacity is the number of random entries that fit, with probability 0.99,
before the first insertion fails, with a breadth-first search of at most
1,024 places for each insertion. The reference model's fill test measured
14,905 of 16,384 entries (91%) over 1,000 trials.

7.1 Configuration bus
---------------------

The top carries table write data to the slices on a narrow configuration
bus (cfg_valid, cfg_command and cfg_data), which every slice receives. Each
command is one cycle with cfg_valid high. The commands are listed below.

.. table:: Configuration commands

   =======  ==============  ==========================================================
   Command  Name            Function
   =======  ==============  ==========================================================
   0        write word      shift cfg_data into the top of the bank's 139-bit write
                            register, whose 16 lowest bits are dropped
   1        bank register   sent by a write of GENERATION[b]: cfg_data[2:0] = b and
                            cfg_data[3] is the written bit; ignored by the base bank
                            (bank b applies it in the ECO revision, section 12.2)
   2, 3     (reserved)      never sent, ignored
   =======  ==============  ==========================================================

The write register holds ``{location[10:0], entry[127:0]}``, with the
location as on the bank port (``{index[8:0], way[1:0]}``). A write word
command is registered at the slice edge and shifts the register one cycle
later. Every bank loads the same data, and only the bank that receives
bank_req_valid with bank_req_write commits its register to the SRAM. The
request may reach the slice port one cycle after the last write word
command at the earliest, and the register must not shift again before the
cycle in which the request reaches the port.

A bank register command is registered at the slice edge like a write
word command and leaves the write register unchanged. The bus carries one
command a cycle, in order, to every slice.

For each write of TABLE_WRITE the register file sends the staged word in 9
write word commands, lowest 16 bits first, above 5 padding bits of zero:
beat k carries bits ``16k+15 : 16k`` of ``{location, entry, 5'b0}``. It
then waits 7 cycles, the depth of the bus to the write registers of the
farthest row, before it reserves the crossbar slot. A second table write
starts only after the first has completed, so no bank shifts its register
between the commands and the commit.

8 Register ring
===============

The ring is slotted and has no back-pressure. In each ring_clk cycle one slot
passes the node. A flit has the fields below.

.. table:: Ring flit fields

   ===============  ============  ================================================
   Field            Bits          Meaning
   ===============  ============  ================================================
   kind             [1:0]         0 idle, 1 read request, 2 write request, 3 response
   node             [7:2]         addressed node; the responding node on a response
   status           [9:8]         0 ok, 1 error, 2 busy (responses)
   address          [25:10]       16-bit register word address
   data             [57:26]       32-bit write or read data
   sequence         [63:58]       returned unchanged in the response
   ===============  ============  ================================================

The status field of a request, and the data field of a read request, are
ignored.

A flit whose valid is high, whose kind is read or write and whose node equals
NODE_ID is taken off the ring. Every other flit is passed on one ring cycle
later, unchanged. The node completes a request in the core domain through a
four-phase handshake, and the response takes the next slot whose incoming
valid is low. A response has kind 3, node NODE_ID, the request's address and
sequence, and the read data (or the write data for a write). An access is
pending from the slot in which the node takes its request until its response
has left.

A second request that arrives while one is pending is answered in its own
slot with status busy and has no effect. A request that arrives while the
core is in reset or the table is not ready is answered in its own slot with
status error and has no effect. Busy takes precedence over error. A busy or
error answer carries the write data of a write and zero for a read. A read or
write of an unmapped address completes with status error and has no effect.
A write of a read-only register completes with status ok and has no effect.

The core side of the handshake takes a request only after it has seen the
request low since its own reset, so no access is performed twice. The held
request and response payloads are not reset. They are loaded only by the
handshake, so they stay stable until the other domain has seen a reset.

9 Registers
===========

Addresses are 16-bit word addresses. Each register is 32 bits; unused bits
read as zero and are ignored on write. All registers are in the core domain
and are cleared by a core reset.

.. table:: Register map

   ===============  ===============  ======  ================================================
   Address          Name             Access  Function
   ===============  ===============  ======  ================================================
   0x0000           ID               RO      0x5B1D_0001
   0x0001           STATUS           RO      bit 0 table ready
   0x0002           DESC_COUNT       RO      descriptors accepted, wraps
   0x0003           RESULT_COUNT     RO      results sent, wraps
   0x0004           PUNT_COUNT       RO      punt records sent, wraps
   0x0005           DROP_COUNT       RO      unknown packets dropped, wraps
   0x0010..0x0013   ENTRY_DATA0..3   RW      staged entry, DATA0 = entry[31:0]
   0x0014           ENTRY_LOCATION   RW      [7:0] word, [8] h8, [10:9] way, [13:11] bank,
                                             [16] broadcast
   0x0015           TABLE_WRITE      WO      any write issues the staged table write; reads 0
   0x0100 + 2p      BUCKET_RATE[p]   WO      [15:0] rate of port p's bucket; reads 0
   0x0101 + 2p      BUCKET_BURST[p]  WO      [23:0] burst size of port p's bucket; reads 0
   0x0180 + p       BUCKET_LEVEL[p]  RO      [23:0] level of port p's bucket
   0x0200 + b       GENERATION[b]    RW      [0] generation of bank b, bits 31:1 read 0; no
                                             effect on classification in the base (section 9.1)
   ===============  ===============  ======  ================================================

The bucket rates and burst sizes are write-only, like the table, and
software keeps its own copy of them. Reading them back would need a second
64-way read multiplexer of 40 bits beside the level's in the south band.

Table-entry SRAM s = 4*h8 + way of the named bank is written at the word.
With broadcast set, the bank field is ignored and all eight banks are
written at the same place.

9.1 GENERATION
--------------

A write of GENERATION[b] stores data bit 0 in the register file, where a
read of the same address returns it, and sends one bank register command
(section 7.1) with bank b and the bit to every slice. The write is answered
with status ok only after the command has left the last stage of the
configuration bus, CFG_DEPTH (7) cycles after it leaves the register file.
The banks of the base decode nothing of the command, so the register has no
effect on classification. The values are cleared by a core reset. A write
or read while the core is in reset or the table is not ready is answered
with status error and has no effect (section 8).

10 Resets
=========

10.1 Core reset alone
---------------------

core_rst_n is synchronized into core_clk and stretched to at least 32 cycles,
so that a pulse of at least one core_clk period reaches every slice and the
ring domain. A shorter pulse may be missed. While it lasts, and until the
table is ready, desc_ready, result_valid and punt_valid are low. They are
driven low at the fifth core_clk edge after core_rst_n falls, or the sixth
where the synchronizer resolves late (two synchronizer stages, the stretch
register, a distribution register and the output register). Transfers can
still take place at that edge and the edges before it, and a descriptor
accepted at one of them produces no result. Descriptors accepted before the
reset produce no result and no punt record. The core registers, the token
buckets and the punt queue are cleared. The banks then write zero to every
word of their SRAMs, all in parallel (256 cycles). desc_ready rises, and the
table becomes ready, only after every bank's done flag has been seen low and
then high. The ring node keeps forwarding flits and answers every request for
this node with status error until the table is ready. On the core reset
synchronized into ring_clk, a pending request is answered with status error,
unless its completion has already been seen (also in the same ring cycle), in
which case it is answered with its true status and data. An access answered
with error for this reason may or may not have taken effect, and it is never
performed twice.

10.2 Ring reset alone
---------------------

ring_rst_n is synchronized into ring_clk. During the ring reset the node
forwards no flit (ring_out_valid is low). The node still forwards flits at the
first three ring_clk edges after ring_rst_n falls. It drops every flit,
requests for this node included, at the first three edges after ring_rst_n
rises, so a request in one of those slots is lost with no answer. Each count
is one more where the synchronizer resolves late. Software must send its first
request after these slots. Classification goes on. The core side of the
handshake is cleared from the ring reset synchronized into core_clk. A
register access in flight is completed or not, its response is lost, and it is
never repeated. A table write or GENERATION write that the core has taken is
completed, because its command stream on the configuration bus, its wait and
its crossbar request take the core reset alone.

11 Performance
==============

The block accepts one descriptor a cycle when every chain runs four lookups
and keys are spread over the banks, with two or three engines a slice. With
one engine a slice it accepts at least 0.66 descriptors a cycle on the same
traffic (0.68 measured by ``make bench-engines``). A lookup's round trip,
from the slice's request register to the next request of the same slot, is 9
cycles without contention, and at most 10. The bank hash takes the template
tag (section 6.4), so the three lookups after the access interface share one
bank for about one key in 64. Traffic that repeats a key whose three lookups
share one bank runs at about 0.33 descriptors a cycle, because that bank
serves one lookup a cycle. Traffic that repeats a key whose lookups go to
three banks runs at about 0.78.

12 ECO revision
===============

The ECO revision adds strict interfaces (ECO A) and a generation bit in
every entry (ECO B) to the base design. Sections 1 to 11 describe the base,
and they hold for the ECO revision except where this section says
otherwise. The ports are those of the base.

12.1 Strict interfaces (ECO A)
------------------------------

In the ECO revision, profile bit 3 (strict) of the access-interface entry
that hit changes step 2 of the chain (section 6.5). When strict is set and
the digest lookup is taken, a digest miss ends the chain as unknown with
reason 3 (strict), and steps 3 and 4 are not taken. The result carries
template 7, subscriber 0 and profile 0, and the packet is punted or dropped
by its port's token bucket as in section 6.6. A punt record carries reason 3.

A digest step that is skipped, because profile bit 0 or the option-82 flag
is clear, is not a miss, and the chain goes on to step 3 as in the base.
The outcomes are listed in the table below.

.. table:: Chain after an access-interface hit in the ECO revision

   ======  ==========  =========  ==================  ================================================
   Strict  Digest bit  Option 82  Digest lookup       Outcome
   ======  ==========  =========  ==================  ================================================
   0       any         any        as the base         as the base
   1       0           any        none                steps 3 and 4 as the base
   1       1           0          none (skipped)      steps 3 and 4 as the base
   1       1           1          hit                 forward with the digest entry, as the base
   1       1           1          miss                unknown, reason 3
   ======  ==========  =========  ==================  ================================================

12.2 Generation bit (ECO B)
---------------------------

Each bank b has a one-bit register GENERATION[b]. In the ECO revision, bit 0
of an entry is its generation bit, and a way of bank b matches a lookup only
when its compare word equals ``{1'b1, template, key}`` and its bit 0 equals
GENERATION[b]. An entry whose bit 0 differs is a miss, on every template,
the access interface included. The lowest way that matches is returned, and
the response carries its bit 0 as in the base. Two valid entries with the
same compare word may stand in one bank when their bit 0 differs. The rule
of section 6.5 on equal copies applies to entries of one generation.

GENERATION[b] is cleared by a core reset, so software that writes every
spare bit as 0, as base software does, sees the behaviour of the base.

The register is listed in the table below, which replaces the row of
section 9 in the ECO revision.

.. table:: Generation register (ECO revision)

   ===============  ===============  ======  ================================================
   Address          Name             Access  Function
   ===============  ===============  ======  ================================================
   0x0200 + b       GENERATION[b]    RW      [0] generation of bank b, 0 after a core reset;
                                             bits 31:1 read 0
   ===============  ===============  ======  ================================================

A write stores data bit 0 in the register file, which a read returns, and
sends the value to bank b in a bank register command (sections 7.1 and
9.1). The bank keeps its own copy of the bit, which a core reset clears,
and loads it in the cycle after the command reaches its slice edge, the
last stage of the configuration bus. The ring response with status ok is
sent only after the bank has applied it. A write or read while the core is
in reset or the table is not ready is answered with status error and has
no effect, as every access (section 8).

Each lookup is compared in exactly one cycle, on all four ways, against one
value of GENERATION[b]. The bank is in order and has a fixed latency after
the grant, so for each write of GENERATION[b] there is one cycle G, after
the node takes the write and before its response leaves, such that every
lookup granted to bank b before G sees the old value and every lookup
granted at or after G sees the new value. Seen at the ports, this gives the
rules below.

* Every lookup in bank b of a descriptor accepted after the write's ok
  response sees the new value.
* The lookups of one chain that go to bank b see the old value and then the
  new one, never the new one and then the old.
* A descriptor in flight during the write may see either value in each of
  its lookups, within the order above. A lookup never sees a mix.
* The other banks are not affected.

12.3 Table swap
---------------

Software can replace the entries of a bank without a lost or wrong result,
as follows, where g is the bank's present GENERATION value.

1. Write every entry of the new set with bit 0 equal to not g, into free
   places of its four. Lookups miss on these entries, because their bit 0
   differs from GENERATION[b]. An entry that stays unchanged is written
   again with the new bit as well. Bank b's copy of each access-interface
   entry belongs to the set, and is written again by a write of bank b
   alone (broadcast clear) into a free place of its four.
2. Write GENERATION[b] with not g, and wait for the ok response. Every
   descriptor accepted after it sees the new set alone, and a descriptor in
   flight sees the old set or the new one in each lookup.
3. Write every place of the old set invalid, or reuse it for the next swap.
   These entries already miss.

During the swap the bank holds both sets, so its free places must hold the
new set. Access-interface entries stand in every bank and are looked up in
the engine's own bank, so a swap that changes them flips all eight banks,
one write each. Between the first flip and the last, a packet may see the
new set in one bank and the old set in another.
