.. ============================================================================
.. specification.rst : Tobago-SDG block specification
.. ============================================================================

========================
Tobago-SDG specification
========================

.. sectnum::
   :suffix: .

Overview
========

Tobago-SDG is the state-difference generator of one render front end of a
mobile GPU. The GPU carries two of these blocks, one per render front end.
During tile replay the block does not replay the recorded register deltas.
It keeps the last value programmed into each of the front end's 8,192
pipeline registers and sends the render pipeline only the registers that each
visible draw changes.

For each tile the binning unit hands the block a descriptor. The block reads
the tile's bucket of visible draws and each draw's state record from the GPU
L2 over a 512-bit AXI4 read port. It splits each record into groups of
sixteen 32-bit registers and compares each group against a shadow copy held
in one of eight state slices. Each group is written back to the shadow, the
registers that differ leave on a four-lane, credit-flowed state bus, and a
token marks the end of each draw. A register ring node gives software the
bucket base, the slice enables and a set of status counters.

A 32-group record with at most 128 changes replays in 32 cycles, and the
changes of a group reach the state bus at most 12 cycles after its beat is
accepted. The design is built in ASAP7 for a core clock of 1.066 GHz and is
delivered in two revisions. The strip revision gives a strip along the north
edge to the binning unit and keeps the netlist of the base revision.
The ports, formats and registers are specified in the Tobago-SDG interface
document.

Levels, clocks, modes and names
===============================

The names below are used by the RTL, the constraints, the flow and the
sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Name
     - Value
   * - Top level
     - ``sdg_top``
     - one instance per render front end, sign-off level
   * - Partition
     - ``sdg_slice``
     - hardened once, placed 8 times as ``u_slice0`` to ``u_slice7``
   * - Revisions
     - ``base``, ``strip``
     - sign-off variants of each level
   * - Core clock
     - ``clk_core``
     - 0.938 ns (1.066 GHz) in ``func``, 10 ns in ``shift``
   * - Ring clock
     - ``clk_ring``
     - 5.0 ns (200 MHz) in ``func``, 10 ns in ``shift``, asynchronous to
       ``clk_core``
   * - Resets
     - ``rst_core_n``, ``rst_ring_n``
     - active low, asserted asynchronously, released through a synchronizer
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1
   * - Compare lanes
     - ``LANES``
     - in package ``sdg_pkg``, 16 or 8, chosen 16 (section 16)

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF
(0.77 V, 0 C). Clock uncertainty is 30 ps for setup and 8 ps for hold. At each
level at most 25% of the cells are SLVT. The slice routes on M1 to M6. The top
routes signals up to M7 and uses M8 and M9 for power.

The cells that the flow must treat specially are used only through the
following wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Wrapper
     - Contents
     - Use
   * - ``sdg_sram_2p``
     - ``fakeregfile_64x64`` as ``u_macro``, both clocks tied together, write
       mask tied high
     - shadow SRAM, 64 words of 64 bits, one read and one write port
   * - ``sdg_clock_gate``
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
     - clock gating
   * - ``sdg_sync``
     - two flops, no reset, parameter ``WIDTH``
     - data synchronizer between the clocks
   * - ``sdg_reset_sync``
     - two ``DFFASRHQNx1_ASAP7_75t_R`` wired as in section 14.1, output
       bypassed by ``test_mode``
     - reset synchronizer, asserts at once and releases after two edges

Top-level ports are grouped by interface, and each port name starts with the
prefix of its interface.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Prefix
     - Edge
     - Interface
   * - ``axi_``
     - west
     - AXI4 read master to the GPU L2, 512-bit data
   * - ``sb_``
     - east
     - state bus to the render front end, with its credits
   * - ``tile_``
     - north
     - tile descriptors from the binning unit
   * - ``ring_``
     - north in, south out
     - register ring, on ``clk_ring``
   * - ``scan_``, ``test_mode``
     - south
     - scan chains and test controls
   * - ``clk_``, ``rst_``
     - west
     - clocks and resets

Slice ports face the spine only. They use the prefixes ``grp_`` (groups in),
``pkt_`` (changed registers out), ``crd_`` (packet credits in) and ``ctl_``
(enable and clear), with ``scan_``, ``clk_core`` and ``rst_core_n``. The
slice's reset input is the top's synchronized core reset.

Units and pipeline
==================

Data flows from west to east along a central spine between two rows of four
slices. The units are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Place
     - Function
   * - AXI capture
     - west end of spine
     - registers each R beat
   * - Bucket walker
     - west end of spine
     - takes descriptors, issues bucket and record reads
   * - Record parser
     - west end of spine
     - splits records into groups, drives the broadcast
   * - Broadcast
     - along the spine
     - one 512-bit bus from the launch register to all eight slices
   * - State slice (8)
     - two rows
     - compares, writes back and compacts the changes of its groups
   * - Merge and draw fence
     - spine centre
     - per-slice packet queues, gather of four lanes, draw tokens
   * - State-bus credit counter
     - spine centre
     - counts the credits granted by the render front end
   * - Ring node
     - spine centre
     - register ring access and the crossing to the core clock
   * - State-bus output
     - east end of spine
     - ``sb_*`` output registers

The table follows one group beat from the AXI port to the state bus. Edge n is
the clock edge at which the beat is accepted, and each row gives the edge at
which the named register is written.

.. list-table::
   :header-rows: 1
   :widths: 10 22 46 22

   * - Edge
     - Stage
     - Register written
     - Place
   * - n
     - AXI capture
     - R beat (512 bits) and its control
     - west end of spine
   * - n+1
     - Record parser
     - launch register with group, group index, one valid bit per slice and
       draw-end flag
     - west end of spine
   * - n+2
     - Slice input
     - ``grp_*`` capture, SRAM read address
     - slice, spine edge
   * - n+3
     - Slice read
     - SRAM read, group data moved to the SRAM band
     - slice
   * - n+4
     - Slice compare
     - SRAM write of the group, change mask (16 bits) and new data
     - slice, beside the SRAMs
   * - n+5
     - Slice rank
     - changed lanes after the first compaction shift, item count
     - slice centre
   * - n+6
     - Buffer and drain
     - buffer entries, and the first packet straight into ``pkt_*`` when the
       buffer is empty
     - slice centre and spine edge
   * - n+7
     - Merge queue
     - per-slice packet queue
     - spine centre
   * - n+8
     - Gather and fence
     - four lanes chosen from 32, token decided
     - spine centre
   * - n+9
     - State bus
     - ``sb_*`` output registers
     - east end of spine

The latency limit of 12 cycles covers every changed register of a group, so
it is set by a group with 16 changes. The four packets of such a group leave
the slice at n+6, n+7, n+8 and n+9 and reach the state bus at n+9 to n+12. The
last change arrives at the limit, and no stage is in reserve.

A stage that placement needs (for example a repeater stage on the broadcast)
must be paid for by merging two others. The candidates are the rank stage into
the compare stage, or the gather into the east output register. The skid and
queue depths below are parameters derived from the stage count and are
recomputed when a stage moves.

Data formats
============

Structures
----------

The block reads three structures from the L2. Their fields are given in the
Tobago-SDG interface document, section 3.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Structure
     - Size
     - Contents
   * - Tile descriptor
     - 64 bits
     - draw count and bucket offset (64-byte units from the bucket base)
   * - Bucket
     - 8 draw entries a beat
     - one 64-bit entry per visible draw, in draw order
   * - Draw entry
     - 64 bits
     - draw id, group count and record address (64-byte units)
   * - Record
     - 1 + group count beats
     - a header bitmap beat, then the present groups in ascending order
   * - Group beat
     - 512 bits
     - sixteen 32-bit registers of one group

Register addressing and slice ownership
---------------------------------------

A register address r has 13 bits. The address fields decide which slice owns
a register and where the register is stored.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Use
   * - Group g
     - r[12:4]
     - header bit g, one of 512 groups
   * - Register in group j
     - r[3:0]
     - compare lane, word j of the group beat
   * - Owner slice
     - g[2:0]
     - consecutive groups go to different slices
   * - Group index
     - g[8:3]
     - SRAM word address in the owning slice, 64 groups a slice
   * - Slice register index
     - {g[8:3], r[3:0]}
     - 10 bits, carried in the slice's packets
   * - SRAM
     - j[3:1]
     - SRAM k holds registers 2k (bits 31:0) and 2k+1 (bits 63:32) of the
       group

The merge rebuilds the register address from the slice register index and the
slice number as {index[9:4], slice[2:0], index[3:0]}.

Error handling
--------------

Errors are found by the record parser before the broadcast. An error response
is any ``axi_rresp`` other than OKAY. A header whose bit count differs from
the draw's group count is known when the header arrives, and the whole record
is dropped. A group beat with an error response
is dropped with every later beat of its record. The groups before it have
already been compared, written and sent, and they stand. A header beat with an
error response drops the whole record. A dropped group never reaches a slice,
so the shadow holds exactly what was sent on the state bus.

In each of these cases the draw-end flag still goes to every slice, even when
the last beat is dropped, and the draw's token carries ``sb_token_err``.

A bucket beat with an error response drops the draw entries of that beat,
which get no record read and no token. None of its fields is used, because
its draw ids, group counts and record addresses cannot be trusted, so no
token could name those draws correctly. The walker takes the number of
entries in the beat from the descriptor and skips them, and the tile's other
draws keep their tokens in draw order. Each errored draw and each errored
bucket beat adds one to the ``ERRORS`` counter. The outcomes at the ports are
listed in the Tobago-SDG interface document, section 3.5.

State slice
===========

Shadow SRAMs and bypass
-----------------------

A slice owns 64 groups, 1,024 registers. Its shadow is eight
``sdg_sram_2p`` wrappers (``u_sram0`` to ``u_sram7``), all read at one word
address and written at one word address, so a whole group can be read and
another written in each cycle. Both macro clocks are tied to the slice clock.
The macro's read of a word written at the same edge is undefined, and the
design does not rely on it.

A group is read at the edge where it enters the read stage (n+3) and written,
with its new data, at the edge where it leaves the read stage (n+4). The write
of the group one cycle ahead therefore lands on the same edge as this group's
read. When the group in the compare stage has the same index as the group in
the read stage, the compare takes the new data of the compare-stage group in
place of the SRAM read data, and the colliding SRAM read is never used. This
covers back-to-back groups to one address, also during and right after a
hold, since the compare stage holds as well. The bypass select is computed as
the groups move into the read and compare stages and is registered with them.
It is taken only from a group that wrote the SRAM. A write is visible without
bypass to the read of any group two or more cycles later.

Group-valid bits and enable
---------------------------

A 64-bit group-valid register is cleared by reset and by ``ctl_clear``. A
group whose valid bit is clear is treated as changed in all 16 registers, and
its bit is then set. The bit is looked up while the group is in the read stage
and set at the write edge, where the group leaves the read stage. No bit is
set in a held cycle, and ``ctl_clear`` wins over a set at the same edge. The
first visit to a group after reset or clear therefore sends all 16 registers,
and later visits (the next cycle included) compare against the stored values.
The SRAM contents after power-up are not used.

``ctl_enable`` is captured with each group at the input stage and travels with
it through the pipeline, while ``ctl_clear`` acts on the valid bits directly.
A group taken while ``ctl_enable`` is low counts all its registers as changed,
neither reads nor writes the SRAM and leaves the valid bits alone. The top
applies new enables only between tiles, when the pipeline is empty, and pulses
``ctl_clear`` for each slice whose enable goes from 0 to 1.

Compare lanes
-------------

With ``LANES`` = 16 the compare, the rank stage and the buffer write take one
group per cycle. With 8 lanes the compare stays 16 wide, and the rank stage
and the buffer write take the group in two halves of 8 registers. A piece hold
then stops the input, read and compare stages for one cycle per group, so each
group takes two cycles and the input throughput halves. Values between 8 and
16 would still take two cycles per group, so only 8 and 16 are used.
``LANES`` = 16 is chosen after trial synthesis (section 16).

Exact-count hold and input skid
-------------------------------

A group needs one buffer entry for each changed register and one more when it
carries the draw-end marker. The rank stage knows this item count. It writes
the group into the buffer only when the count is at most 32 - occupancy + d,
where d is the number of entries that the drain removes in the same cycle
(0 to 5, a marker included). Otherwise the whole slice pipeline holds for the
cycle. The input, read, compare and rank registers keep their contents, and
the rank stage tries again in the next cycle. A group of at most 17 items
always fits an empty buffer, so a hold happens only while the buffer holds
entries. A draw-end with no changed register still needs one entry, whether it
arrives alone, with another slice's group or with a group that changes
nothing.

While packet credits are withheld the buffer can fill with markers alone, and
the slice then holds until a credit returns, so a marker is never dropped,
overwritten or merged with another.

The space counts only the entries that the buffer drains in this cycle, and
the drain stops at a marker. A hold decided on the assumption of a full drain
of four entries would overflow the buffer.

The buffer is protected by this count and not by reservations. A reservation
made before the count is known would have to cover 16 entries for each group
in the input, read, compare and rank stages, 64 in all, which a 32-entry
buffer cannot hold (Tobago-SDG design review, R1).

``grp_stall`` is a register. It is set at an edge when the cycle before the
edge was held or when the input skid holds a group after the edge, and it is 1
during reset. The parser registers the OR of the eight ``grp_stall`` outputs
at the next edge, and its launch register takes no group from the edge after
that. A group can therefore reach a slice at an edge only if ``grp_stall`` was
0 three edges earlier. At most three groups arrive after a hold begins, at the
first held edge and the two edges after it, so the 3-group input skid always
suffices. When the hold ends the input stage takes groups from the skid first,
and ``grp_stall`` falls once the skid is empty.

The skid entry under the write pointer takes the broadcast at every edge while
the skid is not full, and a push only moves the pointer on. The input stage
register likewise loads at every edge that is not held, and its group and
draw-end flags tell a group from an idle cycle. Their clock gates are therefore
enabled from registers alone. A gate's clock leads its flops by the tree below
the gate, about 200 ps in the routed slice, and a gate enabled from the late
broadcast would miss its setup check.

The skid would not overflow even if ``grp_stall`` were set by the hold alone.
The term for a skid that is not empty is kept so that the skid empties and the
latency returns to its figure without contention.

Groups with few changes pass at one per cycle, back to back to one address
included. A run of 16-change groups to one slice is slowed to the drain rate,
one group every four cycles, without loss.

Write-back during a hold
------------------------

In a held cycle the SRAM read is issued again with the index of the group in
the read stage, so its read data stays valid while it waits. The write of that
group is left out in held cycles and happens once, at the edge where the group
leaves the read stage.

The write is not repeated in each held cycle. A repeated write would store the
same data, but it would land on the same edge and the same word as the
repeated read, and that read would then be undefined. The held group would
also set its own valid bit and, at release, compare against the undefined
word, even on its first visit after reset (section 17.5, D1). Since no write
happens at a held edge, the repeated read returns the stored word, and the
bypass from the compare stage, which holds as well, still applies (Tobago-SDG
design review, R12).

Compaction buffer and drain
---------------------------

The rank stage ranks each changed lane by a prefix count of the change mask
and moves the changed registers (10-bit slice register index and 32-bit data)
toward lane 0 by shifts of 1, 2, 4 and 8 lanes. Only the shift by 1 is made
ahead of the rank register, because the high bits of the prefix count settle
last. The shifts by 2, 4 and 8 follow the register in the next cycle, together
with the rotation of the lanes by the write pointer into 16 write banks.
Buffer entry s takes its data from write bank s mod 16. The rank stage also
registers its item count as a thermometer code, which the hold decode uses.

The buffer is a 32-entry circular buffer of these entries and of draw-end
markers. The marker flags are kept in a queue in order from the head of the
buffer, and the occupancy is also kept one-hot over the values at which a hold
is possible, so that the drain and hold decodes start from registers. The four
entries at the head lie in four banks (entry mod 4), and each packet lane is
read through an 8:1 row select and a 4:1 lane rotation.

The drain moves up to four data entries a cycle from the head of the buffer
into a packet, filled from lane 0, while the slice holds a packet credit. When
the buffer is empty and a credit is held, the first packet of a group goes
straight from the rank stage into the packet register at n+6. The group's
entries are still all written into the buffer, and the read pointer skips
those that were sent. A packet never mixes buffer and rank entries and never
holds entries of two draws.

Registers that carry only data (group data, SRAM write data, packet index and
data) have no reset. ``pkt_index`` and ``pkt_data`` are not defined in a lane
that is not valid, since the packet register loads all four lanes with every
packet.

Draw-end markers
----------------

The draw-end flag travels with the draw's last group, or alone as a bubble for
a draw with no group, and reaches all eight slices. In each slice it becomes a
marker, which takes one buffer entry and no lane. The drain takes up to four
data entries in order and stops at the first marker, which it takes as well,
so up to five entries leave the buffer in one cycle. The packet that takes a
marker has ``pkt_end`` set.

A packet of four entries therefore also carries the marker that follows them
(``pkt_valid`` 1111 with ``pkt_end`` 1), and the draw's token can leave with
its last lanes without an end packet of its own. A marker alone at the head
gives a packet with ``pkt_valid`` 0000 and ``pkt_end`` 1, which uses a credit
like any other packet.

Packet credits
--------------

A slice sends a packet only while it holds a packet credit. Its credit counter
resets to 4, the depth of its merge queue, drops by one for each packet sent
and rises by one for each ``crd_return``. A credit returned while the counter
is 0 can be used in the next cycle. Since ``crd_return`` arrives late from the
spine, it only selects between the counts with and without the returned
credit, which are computed ahead of it. The credit loop (pop at the gather, credit
register, slice packet register, queue input) is 3 cycles long, and the queue
holds one packet more than the loop. One slice can therefore send a 16-change
group in four consecutive cycles and sustain four entries a cycle alone.

Merge, gather and draw fence
============================

Merge queues
------------

Each slice pushes its packets into a 4-packet queue at the spine centre. A
packet is popped when its last entry is taken, and a ``crd_return`` register
for the slice is set in the cycle its packet is popped, so each slice gets at
most one credit a cycle.

Gather and fence
----------------

The gather takes up to four lanes a cycle from the head packets of the current
draw. It looks only at the head packet of each slice that has not yet
delivered its end packet for the current draw, and its priority moves on by
one slice every cycle. It may take part of a packet and leave the rest at the
head of the queue. The lanes taken in a cycle are limited by the state-bus
credit count before that cycle's grant.

The prefix sums over the head packets' lane counts decide each slice's first
state-bus lane, and they are the gather's long path. Each slice's lanes are
therefore put in rank order from the head registers alone, beside the sums,
and the sums then only shift a slice's ranked lanes onto the state bus. The
function is that of a lane select per slice lane and state-bus lane, which it
replaced at RTL freeze (an equivalence proof of the two forms passed); the
path from the merge queues' head registers into the gather register missed
setup by 215 ps in the flow's report of run top-port-hold.

The parser pushes the draw id and error flag of each draw into the draw queue
when it sends the draw's end flag. The draw queue holds every draw whose end
flag has left the parser and whose token has not gone, and the parser stops
launching while it is full.

The fence closes the current draw when all eight slices have delivered their
end packet for it. The token goes out in the cycle in which the last slice's
end packet is taken, with the draw's last lanes or alone if none are left, and
the fence moves to the next draw. A token alone waits while the state-bus
credit count is zero. Lanes of the next draw wait until the token has gone.

State-bus credits
-----------------

The credit counter at the spine centre is zero after reset. The render front
end grants its queue depth, at most 63, through ``sb_credit`` from the eighth
edge after the reset pin rises (section 14.3), and then one credit for each
entry it frees. Each lane sent takes one credit. A token that leaves with at
least one lane takes none, since it is a flag on that cycle, and a token alone
takes one. A grant that would take the
counter above 63 is an error. The counter then stays at 63 and ``ERRORS``
counts the grant. The protocol and a worked example are given in the
Tobago-SDG interface document, section 5.

Bucket walker and record parser
===============================

Queues and burst rules
----------------------

The walker takes descriptors into a 2-entry queue and draw entries into a
16-entry bucket queue (two beats). All reads use ARID 0, so data returns in
request order. A queue of up to 8 outstanding bursts tells the parser what
each beat is.

Each record is one read of 1 + group count beats, split at 4 KB
boundaries, so no burst is longer than 64 beats. A draw with a group count of
zero still reads its header. A bucket is read in bursts of one or two beats,
also split at 4 KB boundaries, so a burst whose first beat is the last beat
of a page has one beat. The next tile's first bucket burst is issued while
the current tile's records stream. A tile with a draw count of zero reads
nothing, and the entries of its last bucket beat past the draw count are
ignored.

The bucket base is added to a tile's offset when its first bucket burst is
issued, and the tile keeps that base for its later bursts. The first bucket
burst is pushed only into an empty AR queue, so it is presented in the next
cycle and a ``BUCKET_BASE`` write can meet it only in that cycle.

Bucket burst rule
-----------------

A bucket burst is issued only when the bucket queue has room for all the
entries that the burst brings. Record beats never wait behind bucket beats that have
nowhere to go. Without this rule, a tile with more draws than the queue holds
fills the outstanding-burst queue with record reads behind a bucket burst that
cannot be stored, and since beats return in order the port deadlocks
(Tobago-SDG design review, R2).

Record parser and broadcast
---------------------------

The parser holds the header bitmap and finds the next set bit for each group
beat, in eight 64-bit segments with a segment priority. The next group index is
computed one beat ahead. The launch register drives the broadcast
(``grp_index``, ``grp_data``, ``grp_end``), one 512-bit bus repeated along the
spine that reaches all eight slices' input registers in one cycle. The owner
field g[2:0] is decoded ahead of the launch register into eight one-hot valid
bits, and bit s drives the ``grp_valid`` of slice s alone. Each slice takes
the beats whose valid bit it receives and every draw-end flag, and makes no
owner compare of its own. The parser stops launching while the registered OR
of the slices' ``grp_stall`` is set, and ``axi_rready`` falls while it is
stopped.

The capture's beat register, the header bitmap and the finder's search state
are wide banks behind clock gates, whose clock leads their flops by the tree
below each gate. Their gates are enabled from registers alone: the beat
register is written in every cycle in which a beat can be accepted
(``axi_rready`` high and a burst outstanding), and the bitmap and search state
in every such cycle in which the next beat opens a record. A cycle without a
beat writes values that are never read: a held beat is taken in the next
cycle without a stall, and the next beat opens a record only once every beat
of the last record has been accepted. ``axi_rvalid`` still decides the beat's
valid bit and the header's search start. In the first routed top (run
top-route-hb) the gate enables taken from ``axi_rvalid`` missed setup by up to
63 ps at the typical corner of sign-off and 198 ps at the slow corner of the
flow's report of run top-port-hold, since the port's input delay counts from
the registers' clock and the gates' clock comes earlier.

Ring node and crossing
======================

The ring node takes one 47-bit ring word per ``clk_ring`` cycle. A word holds
a busy flag, a hop count (4 bits), a write flag, a reply flag, a register
address (8 bits) and data (32 bits). A request whose hop count is not zero is
forwarded with the count decremented. A request whose hop count is zero is
taken when no request is pending, which leaves its slot empty, and its reply
goes out in the next empty slot. A request that arrives while one is pending
is returned at once as a busy reply, which is the request word with ``busy``
and ``reply`` set and every other field unchanged. Replies pass through
unchanged.

The registers live in the core domain and are reached through a four-phase
request and acknowledge crossing with a two-flop ``sdg_sync`` on each side.
The ``busy`` flag is the only field that tells a busy reply from the reply of
a performed write, and the ring master repeats a request that gets a busy
reply. The ring side raises its request only after it has seen the acknowledge
low. After a core reset alone, a pending access is performed once the core
reset has ended. The core side performs no access while its domain is in
reset, so the read data of an access performed before the reset holds until
the ring side has taken it, and the reply carries the value at that edge.
After a ring reset alone, the ring side drops its request and
starts a new one only when the acknowledge is low again. Every register access
is free of side effects beyond the stored value, so an access performed twice
across a core reset has the same outcome as one. The word format and the node
rules are given in the Tobago-SDG interface document, section 6.

Registers
=========

The registers have 8-bit addresses and 32-bit data and sit in the core domain.
Addresses not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 21 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``BUCKET_BASE_LO``
     - rw
     - 0
     - bucket base byte address bits 31:0, bits 5:0 read as 0
   * - 0x01
     - ``BUCKET_BASE_HI``
     - rw
     - 0
     - bits 7:0 hold bucket base address bits 39:32
   * - 0x02
     - ``SLICE_ENABLE``
     - rw
     - 0xFF
     - bit s enables slice s, applied between tiles
   * - 0x10
     - ``TILES``
     - ro
     - 0
     - tile descriptors accepted
   * - 0x11
     - ``DRAWS``
     - ro
     - 0
     - tokens sent
   * - 0x12
     - ``GROUPS``
     - ro
     - 0
     - groups broadcast to the slices
   * - 0x13
     - ``REGISTERS``
     - ro
     - 0
     - lanes sent on the state bus
   * - 0x14
     - ``ERRORS``
     - ro
     - 0
     - errored draws, errored bucket beats and credit overflows
   * - 0x15
     - ``STALL_CYCLES``
     - ro
     - 0
     - cycles with ``axi_rvalid`` high and ``axi_rready`` low

The counters are 32 bits wide and wrap. They are cleared only by the core
reset.

Floorplan
=========

Arrangement
-----------

The block is two rows of four slices about a central east-west spine. The
south row is mirrored (MX), so the pin edge of each slice faces the spine. Slices
sit 8.0 µm apart, which keeps the plain channels under the 10 µm limit.

Area
----

The area is estimated with flops counted as scan flops (``SDFHx1``,
0.3645 µm²), other cells at 0.08 µm², and 15% growth through the clock
tree and repair. The table is recomputed from measured area at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Base
     - Strip
   * - Slice flops, about 5,300
     - 1,932 µm²
     - 1,932 µm²
   * - Other slice cells, about 19,700
     - 1,576 µm²
     - 1,576 µm²
   * - Slice cell area after growth
     - 4,034 µm²
     - 4,034 µm²
   * - Slice macros, 8 × 8.36 × 28.0 µm
     - 1,873 µm²
     - 1,873 µm²
   * - Slice area counted
     - 5,907 µm²
     - 5,907 µm²
   * - Slice outline (W × H)
     - 144.0 × 90.0 µm
     - 144.0 × 85.5 µm
   * - Slice utilization
     - 45.6%
     - 48.0%
   * - Spine height
     - 64.0 µm
     - 64.0 µm
   * - Die (W × H)
     - 610.2 × 254.0 µm
     - 610.2 × 245.0 µm

Utilization counts standard cells, taps and macros over the slice's core
area, with fill and decap left out, and the table takes the core as the whole
outline. The taps (``TAPCELL_ASAP7_75t_R`` every 25 µm of row) add about
80 µm² and fall inside the growth allowance.

Slice outline
-------------

The utilization of 48% after the strip is set by die cost and fixes the
outline. The strip outline holds 5,907 / 0.48 = 12,306 µm². The strip slice
has 95% of the base slice's height, and the base slice is 1.6 times as wide as
it is tall, so W × 0.95 × W / 1.6 = 12,306 µm², which gives W = 144.0 µm. The
base slice is then 90.0 µm tall and the strip slice 85.5 µm.

The die and the core of the hardened slice coincide, so its edges are snapped
down to whole placement sites (0.054 µm) and whole rows (0.27 µm). The snapped
outlines are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Revision
     - Planned (W × H)
     - Snapped (W × H)
     - Sites × rows
   * - Base
     - 144.0 × 90.0 µm
     - 143.964 × 89.910 µm
     - 2,666 × 333
   * - Strip
     - 144.0 × 85.5 µm
     - 143.964 × 85.320 µm
     - 2,666 × 316

The strip slice is 17 rows (4.59 µm) shorter than the base slice. Snapping
takes 0.2% of the strip outline's area, so the planned 5,907 µm² would fill it
to 48.1%. On the die each slice stays in a slot of the planned size.

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``b385670``. The slice's RTL has not changed
since commit ``29698e1``; the top's last changes (gate enables from registers
in the capture and parser, the gather's lanes in rank order, a reset value
for ``sb_token_err``) were called for by the first routed top (runs
top-route-hb and top-port-hold) and are given in sections 6.2 and 7.3. The
outline above was planned from
estimates, and it is recomputed here from the signed-off base slice of that
RTL (run slice-route-edge), with the same rules: 48% utilization after the
strip, a base slice 5% taller than the strip slice and 1.6 times as wide as it
is tall. The measured areas and the outline that follows from them are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Value
   * - Standard cells, routed (31,116 cells, fill and decap aside)
     - 4,458.3 µm²
   * - Tap cells (2,993)
     - 87.3 µm²
   * - SRAMs (8)
     - 1,872.6 µm²
   * - Counted area
     - 6,418.2 µm²
   * - Strip outline, 6,418.2 / 0.48
     - 13,371 µm²
   * - Base slice, planned (W × H)
     - 150.1 × 93.8 µm
   * - Strip slice, planned (W × H)
     - 150.1 × 89.11 µm
   * - Base slice, snapped (sites × rows)
     - 150.066 × 93.960 µm (2,779 × 348), 45.5%
   * - Strip slice, snapped (sites × rows)
     - 150.066 × 89.370 µm (2,779 × 331), 47.9%
   * - Die, base (W × H)
     - 634.6 × 261.6 µm
   * - Die, strip (W × H)
     - 634.6 × 252.204 µm

The width follows from W × 0.95 × W / 1.6 = 13,371 µm² and is rounded up to
0.1 µm. Rows are rounded up, so that snapping never takes the strip slice
above 48%. The die keeps the spine of 64 µm, the channels of 8 µm and the edge
margins of 5.1 µm and 5.0 µm, so it is 4 × 150.1 + 3 × 8.0 + 2 × 5.1 =
634.6 µm wide and 2 × 93.8 + 64.0 + 10.0 = 261.6 µm tall in the base
revision. The strip revision is shorter by one tenth of the base slice's
snapped height (Strip revision).

The slice's counted area includes its hold repair, which works to a 15 ps
margin and placed 3,277 hold buffers after the tree. An earlier derivation
from the first pass's base slice (run slice-route-base, 1,851 hold buffers at
a 10 ps margin, 6,306.9 µm²) gave 148.8 × 93.0 µm and a die of
629.4 × 260.0 µm. The runs of the first full pass, the signed-off slice among
them, were laid out on that earlier outline, snapped to 148.770 × 93.150 µm,
where the signed-off slice's area gives 46.3%.

Spine height
------------

The spine height follows from the wires that cross it just east of the
centre.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires
     - Count
   * - Broadcast (512 data, 6 index, end, valid bits of the four east
       slices)
     - 523
   * - Packets of the four east slices (4 × 173)
     - 692
   * - State bus and credits
     - 205
   * - Control (stall, credit return, enable, clear, scan)
     - about 20
   * - Total
     - about 1,440

The horizontal tracks of M4 (0.048 µm pitch) and M6 (0.064 µm pitch) give
36.5 tracks per µm, and 27.3 after the global router's 25% adjustment. A
64 µm spine gives about 1,750 usable tracks, of which the wires take 82%,
which leaves room for the M6 straps and the clock trunk. The top's cells
do not set the height. Even if all 16,000 were scan flops they would take
6,700 µm² after growth, 17% of the spine's 39,000 µm². The first global route
of the top confirms the figure.

Die
---

The die follows from the outline at RTL freeze. It is 4 × 150.1 + 3 × 8.0 µm
of slice slots and channels, plus 5.1 µm at the west and east edges, 634.6 µm
in all. Its height is 2 × 93.8 + 64.0 µm plus 5.0 µm at the north and south
edges, 261.6 µm in the base revision. The strip revision is 252.204 µm tall,
and its north margin is 4.984 µm. The slices are placed against the spine, so a slice's
snapped outline (93.960 or 89.370 µm tall) reaches 0.16 or 0.26 µm into the
margin at the edge away from it. With the origin at the south-west corner, the
rows lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region (y range)
     - Base
     - Strip
   * - South row of slices
     - 4.84 to 98.8 µm
     - 4.74 to 94.11 µm
   * - Spine
     - 98.8 to 162.8 µm
     - 94.11 to 158.11 µm
   * - North row of slices
     - 162.8 to 256.76 µm
     - 158.11 to 247.48 µm
   * - North edge
     - 261.6 µm
     - 252.204 µm

Slice floorplan
---------------

The slice's spine edge is its south edge in its own coordinates, and the edge
away from the spine is its north edge. The rows on the south and north edges
are removed, because the rails of those rows would lie half outside the die,
where they take no via. Cells are therefore placed in 346 rows in the base
slice and in 329 in the strip slice.

The eight SRAMs stand in one row along the north edge, in four facing pairs.
The macro's pins are on its west edge, so the west macro of each pair, the
one with the even number, is mirrored (MY) and the east macro is in R0. The
pin edges of both then face the pair's channel. The channels are 10.0
µm wide. Pair p stands above quarter p of the slice, and the pair's
four compare lanes lie below it. The row is as far north as the outline
allows with the macros on the grid of the M4 tracks, so that their M4 pins sit
on tracks. The lower-left corners of the SRAMs are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Instance
     - Orientation
     - x
     - y, base
     - y, strip
   * - ``u_sram0``
     - MY
     - 5.184 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram1``
     - R0
     - 23.544 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram2``
     - MY
     - 42.444 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram3``
     - R0
     - 60.804 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram4``
     - MY
     - 79.596 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram5``
     - R0
     - 97.956 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram6``
     - MY
     - 116.856 µm
     - 65.136 µm
     - 60.528 µm
   * - ``u_sram7``
     - R0
     - 135.216 µm
     - 65.136 µm
     - 60.528 µm

The rows stop 1.08 µm from each macro. A soft blockage covers each pair's
channel from the north edge down to 2.16 µm below the macros' halo, which
keeps cells out of the pin channels and their mouths. The compaction buffer
and the drain sit at the centre of the spine edge.

Every signal pin lies on the spine edge, on M3 and M5 tracks in turn. The
``grp_data`` bits of pair p (registers 4p to 4p+3) enter directly below the
pair. The control, group index, valid, credit, stall and packet pins sit
within 12 µm of the centre of the edge, with ``clk_core`` at the centre. The
scan chain ends sit in the gaps beside the pairs and in the centre window.
The supply pins are on M6 only.

Slice utilization at placement
------------------------------

The placed slices on the outline at RTL freeze (runs slice-route-freeze and
strip-place-freeze) give the following figures, before the clock tree
and hold repair. Utilization is counted as in section 10.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Strip
   * - Outline (W × H)
     - 148.770 × 93.150 µm
     - 148.770 × 88.560 µm
   * - Cells, taps apart
     - 26,856
     - 26,842
   * - Taps
     - 2,993
     - 2,917
   * - Cell area
     - 4,064.5 µm²
     - 4,060.2 µm²
   * - Utilization
     - 42.8%
     - 45.0%
   * - SLVT share of the cells
     - 14.4%
     - 14.4%
   * - Setup WNS, slow corner, ideal clocks
     - +63.1 ps
     - +43.6 ps

The routed base slice reaches 45.4% (run slice-route-freeze), within the
45.6% that 48% after the strip allows the base slice. On the planned outline
of the first full pass the placed strip slice had measured 48.3%.

Spine placement and pins
------------------------

The AXI capture, walker, parser and launch register sit at the west end of the
spine, the merge queues, gather, fence, credit counter and ring node at the
centre, and the state-bus registers at the east end. The AXI, clock and reset
pins lie on M4 and M6 on the west edge, and the state-bus pins on the east
edge, inside the y range from 95.0 to 154.5 µm that the spine covers in both
revisions. The tile pins enter on the north edge above the channel between the
first and second columns. The ring pins enter on the north edge and leave on
the south edge, above and below the centre channel, with repeaters in the
channels. The scan and test pins sit on the south edge.

Top placement
-------------

Column c holds ``u_slice(2c)`` in the north row (R0) and ``u_slice(2c+1)`` in
the south row (MX). The slices are placed by their pin edges, so the spine
stays exactly 64 µm high, and the channels between slices measure 7.956 to
8.100 µm after snapping to the track grid. The die margins are 5.1 µm in x and
5.0 µm in y, with the core 0.54 µm inside the die.

``clk_core`` sits on the M6 track at y = 128.4 µm, next to the centre of the
spine band that both revisions share (98.8 to 158.11 µm). The west pins cannot
move between revisions, so the clock pin cannot sit on each revision's own
spine centre line (130.8 µm and 126.11 µm). The AXI pins use every second track on M4 and M6, and the resets
and ``clk_ring`` sit at the south end of the band.

Three placement regions hold cells that the data flow fixes to one place. The
reset synchronizers sit in a 6 x 6 µm region at the spine centre, because their
output gates the handshakes on every edge. The AXI capture sits between
x = 4 and 16 µm, and the state-bus registers between x = 613.4 and 625.4 µm.
These regions took the base revision's placed setup slack from -51 ps to
-14 ps. Setup repair with a 20 ps margin runs after detailed placement.

Each region also holds the gate that drives a member register's data input
when that gate feeds only the region. The detailed placer keeps other cells
out of a region, so without this the AXI capture's next-state gates were
placed past the region's east edge, and each bit crossed that edge three
times. In run top-cts-base, 3,263 nets crossed x = 16 µm against 2,441 at
x = 40 µm, and global routing overflowed along the west end of the spine.

The top's own placed figures are given in the following table (runs
top-place-base and top-place-strip, slow corner with ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - Placed cells
     - 45,316
     - 45,540
   * - Setup WNS
     - -13.6 ps
     - +4.8 ps
   * - Hold WNS, fast corner
     - +9.7 ps
     - +9.6 ps
   * - Early global route overflow
     - 0 (M4 38.9%, M6 35.8% used)
     - 0 (M4 38.0%, M6 34.1% used)

The early global route on the placed top shows no overflow. The full global
route after the clock tree in run top-cts-base did not converge: after 27 of
30 extra passes it still overflowed, all of it within 20 µm of the west edge.
About 2,400 nets cross the spine's west end, where the slices leave only the
spine for horizontal wires, against about 2,900 tracks on M2, M4 and M6 after
the platform's 25% reduction. The top is therefore placed with a 15%
reduction, besides the region change above. Global routing with 15% still
overflowed at the capture region's east edge (runs top-route-base and
top-cts-d20). Hold repair after the tree had put 4,498 ``BUFx2`` there, 2,133
of them west of x = 24 µm on the read data into the parser's bitmap, which
filled 83% of the cells' room at x = 16 to 20 µm. A 5% reduction let global
routing converge, but detailed routing then stalled at 6,249 violations (run
top-final-base). Hold repair at the top may therefore use the delay cells
``HB1xp67`` to ``HB4xp67``, which the platform's list otherwise bars: it then
places 2,349 cells, 657 of them west of x = 24 µm, and global routing
converges at the placement's 15% with no overflow (run top-grt-hb). Detailed
routing of that tree converged to no violations in six passes (run
top-route-hb).

The repair puts one delay cell on an input buffer's output ahead of every
load that fails hold, and it judges setup by the load with the most setup
slack. Each read-data bit feeds both the parser's bitmap register, which
needs hold delay, and the capture's beat logic, which needs its setup
margin, so one such cell took the beat register to -269 ps at sign-off (run
top-route-hb). With ``TOP_PORT_HOLD = 1`` each load of a forked input port
first gets delay cells of its own, sized to that load's setup slack (run
top-port-hold, not yet the layout of record).

Strip revision
--------------

The strip revision takes 9.396 µm, one tenth of the base slice's snapped
height of 93.960 µm, from the north of the block. Each slice's slot loses 4.69 µm at the edge away from
the spine, and the snapped slice outline loses 17 rows (4.59 µm). The slice keeps
its width, its macros and its spine-edge pins. RTL and netlist are the same in
both revisions, and placement, clock tree and routing are redone.

The following items move in the strip revision:

* the north edge moves south with the strip, and the north pins move with it while
  keeping their order and x position,
* the spine, with the top's cells, moves 4.69 µm south, and both rows keep
  their spine edges against it, so the north row moves 4.69 µm south and the
  south row's slot keeps its south edge at 5.0 µm,
* within each slice, the SRAM row moves 4.608 µm toward the spine.

The following items keep their place: the die width, the south edge, the
pins on the west, east and south edges (position and layer), the slice width
and the slice pins relative to the slice's spine edge. No top pin on the
west, east or south edge lies in the strip, and a pin comparison between the
revisions shows no difference on those edges.

Clocking
========

Clock trees
-----------

The core clock enters on the west edge near the spine's centre line and runs
as a trunk along the spine. The trunk is tapped once per column for the clock
pins of that column's two slices. The top's own tree starts at the port
behind a delay chain that balances it against the slices' insertion delay,
taken from the slice's timing view.

Inside a slice, the SRAM clock pins are tapped ahead of the flops. The earlier
SRAM clock helps the read path (read data is valid 218 ps after the macro
clock) and the 50 ps hold time of the macro inputs. The pins are kept off the
tree builder's nets, and afterwards each SRAM pair is driven by one
``BUFx12f_ASAP7_75t_L`` from the tree net that brings the pins nearest to
80 ps ahead of the registers' mean arrival at the slow corner. The ring clock
has a small tree of its own at the ring node.

The slice's clock gates have 40 to 590 flops each, so a gate's clock leads its
flops by the 2 or 3 buffer levels below it, about 200 ps at the slow corner.
No gate enable therefore comes from a slice input (section 5.4). Scan chains
keep the flops of one gate together, so that a chain crosses from one gate's
tree to another's once per gate.

Each slice view carries the slice's mean insertion delay at its corner as
clock tree path arcs on ``clk_core`` (256 ps slow, 161 ps fast in the routed
slice of the first pass). The slices' clock pins are kept off the tree
builder's nets. After the top's tree is built, the trunk is made of
``BUFx12f_ASAP7_75t_SL`` repeaters at most 110 µm apart from the port to the
spine's centre, one buffer for each half and one tap for each column's two
slice pins. A chain of ``BUFx12f_ASAP7_75t_L`` at the port, ahead of the top's
own tree, then delays the top's registers by the slices' insertion less the
trunk; its length leaves the smaller residual of the two corners. The top's
tree uses ``BUFx12f_ASAP7_75t_SL``, leaves of at most 20 µm, and clock gates
clustered four at a time within 20 µm, and clock wires are estimated on M5
from the tree on (19 Ω/µm, where the platform assumes 51).

Before this (the layouts up to run top-port-hold), the tree builder put the
slices' pins and the clock gates on one tree and delayed every other branch
to the slices' insertion. Measured after the tree on the placed top of run
top-route-base with M5 estimates, the registers' mean clock arrival was
681 ps at the slow corner with a 134 ps spread; with the trunk it was 560 ps
with an 83 ps spread (59 ps at the fast corner). In run top-trunk the slices'
internal arrival came within 1 ps (slow) and 9 ps (fast) of the top
registers' mean after the tree.

A gate's registers can still lead the others. In run top-cts-base the
registers of 36 of the 65 gates arrived 15 to 80 ps ahead of the free
registers at the slow corner, and hold repair stopped at -82.5 ps on a scan
hop out of such a branch. After the tree, each gate whose registers lead by
15 ps or more at both corners therefore gets a chain of
``BUFx2_ASAP7_75t_SL`` ahead of its clock pin, an SLVT buffer like the
tree's, which tracks the tree from the slow to the fast corner (the RVT
``BUFx4_ASAP7_75t_R`` of the first chains left a merge slot's gate 22.7 ps
late at the slow corner when it was 10.2 ps early at the fast one, run
leaf-balance). The chain length leaves the smaller residual lead over the
two corners.

The last lockup latch of each core scan chain is clocked from the root of
``clk_core`` and passes the bit on the falling edge, half a period after the
registers launch. It stands in the spine at the mouth of the channel that
leads to the chain's scan output, and the wire to the south-edge port
follows it. At the port itself, 95 µm from the spine, the tree gave the
latches a leaf of their own that came 92 to 102 ps after the registers' mean
at the slow corner (run top-trunk), which broke the 46.9 ps limit on the port
registers' clock spread. In run top-cts-base a chain that ended in a slice,
with no latch, missed the 100 ps functional budget of ``scan_out[5]`` by
114 ps. The half period that the latch adds is expected to cover the wire
down the channel, and no routed run has yet measured it.

The gather's lane registers are balanced to a later target than the others.
They capture the merge queues' head packets through the slot select and the
lane placement, about ten gates and the wire from the queues at the slices'
mouths to the spine's centre, and that was the worst setup class of both
tops in run release-1.0 (base -19.5 ps on 9 endpoints, strip -34.4 ps on 48).
On those routed tops the gather's branch arrived 21.4 ps (base) and 26.6 ps
(strip) before the registers' mean at the slow corner, though after the tree
it had been balanced to within 5.3 ps (base) or led by less than the 15 ps
threshold (strip). The gather's own paths go one register hop to the state
bus, with 62.5 ps or more of setup slack on the strip top. Its clock gate's
chain is therefore sized for a target 25 ps after the registers' mean, and
hold repair makes up the hold slack that the later clock takes from the
merge queues' paths (33.6 ps and 34.7 ps at the slow corner before).

The tree builder hangs some registers on a leaf far from them: on the strip
top of run release-1.0 ``u_registers.g_counter[4].u_counter.low_near`` stood
116 µm from its leaf buffer after the tree, and the routed top read 130.4 ps
of clock slew at the typical corner on six register clock pins, against
60 ps. After the tree, each register more than 40 µm from the buffer that
drives its clock moves to the nearest leaf of the same tree (the register
tree, or the tree below its clock gate), where leaf balancing and repair
then take it up. Clock gates and lockup latches keep their own rules.

Lockup latches inside a chain are clocked like the element ahead of them.
After the tree, a latch that the tree builder left on an upper net of the
register tree moves to the nearest leaf, since such nets reached 222 ps of
clock slew at the typical corner against 60 ps (run top-trunk).

The two clocks are asynchronous. Paths between them pass only through
``sdg_sync``, and the data that they carry is held stable by the four-phase
handshake. These paths, and those from the reset pins through the
synchronizers' asynchronous inputs, are held to one core period (0.938 ns) by
a maximum-delay constraint. In ``shift`` mode both clocks run at 10 ns.

Slice port budgets
------------------

The broadcast, credit, control and reset inputs of a slice come from the top's
registers across the spine, and the packets and the stall go back across it to
the top's registers. Each crossing, in and out, is given 600 ps of the period
outside the slice, which leaves 338 ps inside it. The scan chain ends join the
top's chains and take the same budget. The delays are taken against the mean
arrival of the slice's clock, every input is driven by a
``BUFx4_ASAP7_75t_R``, and every output is loaded with 4.0 fF. The budgets are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - Ports
     - Direction
     - Delay outside the slice
   * - ``grp_*``, ``crd_return``, ``ctl_*``, ``rst_core_n``, ``scan_in``
     - in
     - 50 to 600 ps
   * - ``pkt_*``, ``grp_stall``, ``scan_out``
     - out
     - 0 to 600 ps
   * - ``scan_en``
     - in
     - 0 ps

The slice registers ``rst_core_n`` once before it reaches any stage, so that
the reset's fan-out to about 5,400 flops starts from a register. A slice
therefore enters and leaves reset one edge after the top's synchronizer. The
parser launches no group in that edge, because ``grp_stall`` is 1 during reset.

The earliest change at a slice input comes from a register at the top across
at least one column of the spine, so the slice takes 50 ps of the hold budget
as outside delay, and the top holds its side of the boundary to the slice's
timing view. Without this split each slice would pad about 1,900 broadcast
inputs for a hold margin that the spine already gives.

``scan_en`` has no budget. It is held constant in both timed modes, and with a
600 ps budget the flow rebuilt its fan-out tree to every scan flop for a
transition that is never timed at speed.

At placement the base slice meets setup with 0.2 ps to spare, and the strip
slice misses it by 16.8 ps at one endpoint. The path ran from the slice's
former ``grp_owner`` port through the ownership compare into the input skid's
count. For RTL freeze the parser's launch register holds a one-hot valid bit
for each slice, so the slice makes no owner compare on the port path, and the
slice's ``grp_owner`` and ``ctl_slice_id`` ports are removed. The stage count
does not change. The placement figures above were taken before this change.

Port budget reference
---------------------

Each level's port budgets count from the clock pin of one register, the one
whose clock arrival is nearest the mean over the registers that the level's
timing sees. Each register is taken at its active edge, midway between its
early and late arrival, and clock gates are left out. The registers that make
up the mean at each level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Timed as
     - Registers in the mean
     - Used by
   * - Slice alone
     - the slice's 5,418 flops
     - slice flow and sign-off
   * - Top with slice views
     - the top's own registers, 10,406 on ``clk_core`` and 96 on
       ``clk_ring``; the slices are macros and are left out
     - top flow and sign-off
   * - Top with slice netlists
     - the same registers of the top, outside ``u_slice0`` to ``u_slice7``
     - flat timing check

The block's ports are timed against the registers that the top's sign-off
sees, and there the slices' registers are inside macros. Read flat, the
slices' 43,408 flops and SRAMs would join the mean and move it 17.2 ps later
at the slow corner and 16.0 ps later at the fast corner. The flat check
therefore picks the reference pin itself, by the same rule and among the
top's registers only, and the top's constraints take that pin when it is
given. The sign-off command and the flow give none, so they keep the mean
over the registers that they see.

The references of the functional mode in run clean-base3 are given in the
following table. ``clk_ring`` clocks no register inside a slice, so its
reference is the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Level
     - Corner
     - ``clk_core`` reference
     - Mean arrival
   * - Slice alone
     - SS
     - ``u_input.input_data[494]``
     - 282.4 ps
   * - Slice alone
     - FF
     - ``u_rank.ranked_element[1][106]``
     - 173.2 ps
   * - Top and flat
     - SS
     - ``u_walker.fetch_beats[5]``
     - 522.2 ps (539.4 ps with the slices')
   * - Top and flat
     - FF
     - ``u_merge.g_queue[7].u_queue.g_slot[2].data_held[75]``
     - 355.8 ps (371.8 ps with the slices')

With the mean over every register, the setup slack of the AXI read data path
from ``axi_rdata[489]`` to ``u_capture.beat_data[368]`` read -61.5 ps in flat
timing against -40.6 ps in the top's sign-off at the slow corner. With the
top's registers as the reference it reads -40.6 ps in both, and 179.4 ps in
both at the fast corner (161.8 ps flat before).

The check requires every register of the top to be reached by its clock. In
the ``shift`` mode, with the scan enable held at 1, the timer took the kit's
clock-gate arcs, whose condition names the enable, as disabled by the
constant, so only 1,166 of the top's 10,406 ``clk_core`` registers received a
rising clock there and the others were not timed flat in that mode. The flat
check therefore reads the kit's sequential libraries from copies without that
condition on the clock gates' arcs; with them every register is reached in
both modes, and the flat ``shift`` hold reads -16.1 ps (slow) and -20.3 ps
(fast) on run clean-base3, where it read +20.4 and +0.3 ps before.

The slice's timing view stands in for its netlist at the top, and its hold
arcs at the inputs read more slack than the netlist does. This gap was
measured on the hold paths from the parser's ``grp_data`` registers into the
2,048 ``grp_data`` inputs of slices 0 to 3 at the fast corner in run
clean-base3. The slack at the view's input pin in the top's sign-off was
compared with the flat slack of the same input to the slice's first
registers. The differences are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off slack less flat slack
     - Value
   * - Median
     - 7.2 ps
   * - 90th percentile
     - 10.3 ps
   * - Largest
     - 14.7 ps
   * - Smallest
     - -9.7 ps
   * - Inputs above 10 ps
     - 264 of 2,048

The worst input reads -10.1 ps in sign-off (``u_slice1/grp_data[233]``,
-18.1 ps flat), and the worst flat slack is -20.3 ps (``u_slice2/grp_data[0]``,
-9.4 ps in sign-off). The flow repairs hold at the slices' inputs with 10 ps
added to the hold uncertainty at the slices' clock pins. That covers the
median gap but not the largest, so an input repaired to that margin can still
miss by 4.7 ps flat. A margin of 15 ps would cover every input of this layout.

An input's minimum delay counts from one register's early clock arrival,
and the routed tree moves the capture registers against that reference. On
the base top of run release-1.0 the hold repair at global route ended at
+0.3 ps, and sign-off then read -22.5 ps at the slow corner on
``scan_in[13]`` into a merge register's scan input (-13.8 ps typical,
-11.0 ps fast); the strip top read -2.7 ps at the fast corner on
``tile_desc[2]``. The flow therefore repairs the loads of input ports to
25 ps over the hold margin, within each load's own setup slack less 20 ps.
Paths between registers, whose two ends move with the tree alike, keep the
plain margin, and so do the AXI ports. Their read data is setup-bound and
passed hold in sign-off with the plain margin (run release-1.0); with the
extra margin the flow put 4,223 hold cells at the spine's west end against
1,831, setup at global route fell from -60.2 ps to -114.2 ps, and the
global routes' update then detoured the read data's nets through the crowd
(run gather-skew).

The view's setup and hold constraints are scalars, each read at one
transition at the input pin, while the delay of the slice's first cells
behind a pin grows with that transition. Up to run release-1.0 the views were
written at zero transition and set no transition limit on their inputs, so
the top's repair did not buffer its wires to the slices, and the top's
sign-off, which reads transition limits from Liberty, judged none there.
Read flat, 403 pins of the slices' first cells were over their 320 ps limit
at the slow corner on the base top (run top-base4), at up to 644 ps, and 385
on the strip top (run strip-top), at up to 595 ps. On the top's worst path,
the parser's ``grp_data[303]`` into slice 7, the top's sign-off read -21.7 ps
with a transition of 379 ps at the pin, and flat timing read -101.1 ps on the
same path; the view's setup constraint at that pin is -131.5 ps at zero
transition and -93.4 ps at 150 ps. Flat timing now checks every pin's
transition against its Liberty limit, the slices' cells included, and fails
on both layouts.

Each view therefore gives every data input a transition limit of 150 ps, and
reads its setup constraints at that transition and its hold constraints at
zero transition, where the delay behind the pin is shortest. For any
transition up to the limit, the setup constraint is then no smaller and the
hold constraint no larger than the netlist's. On the strip slice's slow view
this adds 23 to 40 ps (median 39 ps) to the 529 inputs' setup constraints
and leaves their hold constraints as they were. The top's repair keeps its
wires to the slices within the limit, and the top's sign-off judges it.

Power grid
==========

Slices use M1 and M2 rails, M5 and M6 straps, and supply pins on M6. The SRAM
supply pins are on M4 and are reached from the M5 straps. The top routes
signals up to M7 and carries power on an M8 and M9 mesh, which drops to the
slices' M6 pins and the spine's straps.

The static IR-drop limit of 3% per rail is shared out as 0.5% in the slice and
2.5% at the top, since the drops of the two levels add. Each SRAM is taken as
2.0 mW at full load. The 64 SRAMs draw 128 mW, which is 0.83 W/mm² over the
base die and 1.23 W/mm² over the slices (1.30 W/mm² in the strip revision).
The top is fed from a bump array on a 50 µm pitch per rail, and each bump is
given as several source points on the M9 straps under its 16 µm pad, which
spreads its current over the mesh.

Scan
====

Every flop except the four of the two reset synchronizers is a scan flop
(``SDFHx1``), swapped and stitched by the flow. The RTL declares the scan
ports only and ties ``scan_out`` to 0. Each slice has 4 chains stitched by
location, of 1,354, 1,354, 1,354 and 1,355 flops in the placed slice. The top
joins them with the top's flops into 17 chains. Chains 0 to
15 run on ``clk_core``, each holding two slice chains and a share of the top's
core flops, and chain 16 holds the ring domain on ``clk_ring``. A lockup latch is placed wherever a chain passes from one
clock tree to another.

Clock gates (``sdg_clock_gate``) take ``scan_en`` on their test enable, so
all chains shift in ``shift`` mode. No functional flop has an asynchronous
reset, since no ASAP7 scan flop has one. The reset synchronizers stay off the
chains, and ``test_mode`` bypasses their outputs, so the reset pins drive the
resets directly in test.

Resets
======

Behaviour
---------

Each reset enters an ``sdg_reset_sync``, which asserts its output at once and
releases it after two edges of its clock. The synchronizer is two
``DFFASRHQNx1_ASAP7_75t_R`` cells. At a clock edge this cell stores the
inverse of D on QN, RESETN low forces QN to 1, and SETN low forces QN to 0.
The first stage has D tied to 1 and takes the reset pin on RESETN. The second
stage takes the first stage's QN on D and the reset pin on SETN, and its QN
is the active-low output. While the pin is low the first stage holds 1 and the
output is 0. After the pin rises, the first stage falls to 0 at the first edge
and the output rises to 1 at the second. No inverter is needed between the
stages.

The synchronizer's output drives the synchronous resets of its domain. It
also gates the valid and ready outputs of the ports in its domain directly (``axi_arvalid``, ``axi_rready``, ``sb_valid``,
``sb_token`` and ``tile_ready`` for the core reset, ``ring_out_valid`` for the
ring reset). No port therefore offers or takes a transfer from the moment its
reset pin falls, even with the clock stopped. A clock gate in front of a
register with a reset value is enabled while the reset is asserted.

The following table gives what each reset does.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Clears the walker, parser, slices (group-valid bits included), merge,
       fence, credit counter, counters and registers. Tiles and draws in
       flight are dropped without tokens. The SRAM contents stay and are not
       used. The L2 port and the render front end are reset with it. The ring
       keeps running, and a ring access to a register waits and is performed
       once the core reset has ended.
   * - ``rst_ring_n`` alone
     - Clears the ring node and the ring side of the crossing. Words in the
       node and a pending request are dropped without reply. The core keeps
       running, and the registers keep their values. A write that had reached
       the core side may or may not take effect.
   * - Both
     - Clears the whole block. The resets may be asserted at any time and
       released in either order.

Minimum lengths
---------------

``rst_core_n`` must be held for at least 16 ``clk_core`` cycles, and
``rst_ring_n`` for at least 8 ``clk_ring`` cycles, with the clock running.
A register with a reset value is cleared at the first clock edge after its
synchronizer asserts. The lengths cover what is cleared by the flow of data
rather than by a register's reset. For the core domain, 16 cycles exceed
the 13 edges of the longest pipeline (n to n+12), the 2 edges of each
``sdg_sync`` and the slice's own reset register. For the ring domain, 8 cycles (40 ns) cover the node's output
register and its pending request, the two edges of the acknowledge synchronizer, and the
core side's response to a dropped request (about 3 ns). The crossing needs no
more, because after a core reset the core side performs a pending request, and
after a ring reset the ring side waits for the acknowledge to fall.

First credit grant
------------------

The render front end releases ``rst_core_n`` through its own synchronizer,
which may release one ``clk_core`` edge before or after the block's. The
block counts every ``sb_credit`` grant from the third rising edge after
``rst_core_n`` rises, or from the fourth when the pin rises close to an edge.
``sb_credit`` has no ready, so a grant taken earlier is lost and the front
end cannot see the loss. The front end therefore holds ``sb_credit`` at
0 up to and including the seventh rising edge of ``clk_core`` after
``rst_core_n`` rises, and grants its first credits at the eighth edge or
later. The four edges of margin cover both synchronizers and a difference of
one edge between them. The rule applies after every core reset.

The ports around a reset, the first transfer after release and the first
credit grant included, are specified in the Tobago-SDG interface document,
sections 5.2 and 7.

Throughput and latency
======================

Figures
-------

The sustained workload runs tiles of several 32-group draws, each with 128
changes, against an L2 model with a fixed read latency. ``replay_cycles`` is
the mean number of cycles per draw in which one of the draw's group beats is
presented on the AXI port, accepted or held off by the block. Each stall of
the slices, the merge, the fence or the credits adds to it.

The port also carries each record's header beat and an eighth of a bucket
beat per draw. ``port_cycles_per_draw`` counts the whole stream, and at one
beat a cycle it is at best 1 + 32 + 1/8 = 33.1 cycles. Over that time the
state bus carries the 128 changes at 3.9 lanes a cycle, and the token rides
with the last lanes. ``latency_cycles`` is the largest number of cycles from
a beat's acceptance to the last of its changes on the state bus, measured
without contention.

Measured figures
----------------

The testbench runs ``workload`` and ``latency`` print these figures in the
sign-off bench check on the RTL, where they become ``bench_replay_cycles``,
``bench_port_cycles_per_draw`` and ``bench_latency_cycles``. The run
``one_slice`` prints ``one_slice_replay_cycles`` for draws whose 128 changes
all fall in slice 0, in the worst arrangement: 24 unchanged groups of slices
1 to 7, then slice 0's eight 16-change groups in a row. The figure is the
sustained rate: two tiles of eight such draws go back to back, and the first
draw, which follows an empty pipeline, is left out of it and printed apart as
``one_slice_first_draw_cycles``. The figure misses its goal, because a slice
drains four entries a cycle and its hold stops the shared broadcast
(Exact-count hold and input skid), so the groups behind a run of 16-change
groups to one slice wait. In sustained replay with slice 0's eight groups at
random places among the 32 the figure is 35.21, and with one at every fourth
place it is 32.00 (run one-slice-sustained). The figures are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 16 24

   * - Figure
     - Goal
     - Best case
     - Measured
     - Run
   * - ``replay_cycles``
     - at most 32
     - 32
     - 32.00
     - ``workload``
   * - ``port_cycles_per_draw``
     - none
     - 33.1
     - 33.09
     - ``workload``
   * - ``latency_cycles``
     - at most 12
     - 12
     - 12
     - ``latency``
   * - ``one_slice_replay_cycles``
     - at most 32
     - 32
     - 50.00
     - ``one_slice``
   * - ``one_slice_first_draw_cycles``
     - none
     - 32
     - 32.00
     - ``one_slice``

All twelve runs of the testbench pass on the RTL. Run ``ring`` writes
``BUCKET_BASE`` while a second tile waits to start its bucket read, once held
by a full bucket queue and once behind a burst that waits for ``axi_arready``.
It also writes ``SLICE_ENABLE`` halfway through the record reads of a 40-draw
tile, about 230 cycles from either end, once to disable one slice and once to
enable it again, with the next tile taken before the write and after it. The
tile in flight must keep the old enables and the next tile must use the new
ones. The testbench does not check the wrap of the 32-bit counters,
``LANES`` = 8, the ``shift`` mode, or unknown values, since its simulator has
two states.

Cell counts and LANES
=====================

The slice was synthesized with both values of ``LANES`` before the choice was
made. This trial synthesis used Yosys alone, with RVT cells at the slow corner
and before placement buffering, and its counts include the eight SRAMs. The
synthesis of the slice in the flow uses LVT, RVT and SLVT cells, and run
slice-place-base gives the counts after placement, before the clock tree. The
limits below are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 36 16 14 34

   * - Item
     - Estimate
     - Limit
     - Measured
   * - Slice cells, ``LANES`` = 16
     - 25,000
     - 50,000
     - 21,749 (trial synthesis), 26,471 (synthesis of the slice), 26,823
       and 2,939 taps (slice-place-base); at RTL freeze 26,497 synthesized
       and 29,516 routed (slice-route-base)
   * - Slice cells, ``LANES`` = 8
     - none
     - 50,000
     - 16,562 (trial synthesis)
   * - Slice flops, ``LANES`` = 16
     - about 5,300
     - none
     - 5,416 (trial synthesis), 5,417 (synthesis of the slice)
   * - Slice flops, ``LANES`` = 8
     - none
     - none
     - 5,100 (trial synthesis)
   * - Slice clock gates
     - none
     - none
     - 40
   * - Slice cell area
     - 4,034 µm² after growth
     - none
     - 4,062 µm² before the clock tree (slice-place-base), 4,348.6 µm²
       routed (slice-route-base)
   * - Slice macros
     - 8
     - none
     - 8
   * - Top cells (own)
     - 16,000, corrected to 34,000
     - 32,000
     - 38,466 (synthesis of the top, slices apart), 45,316 placed
       (top-place-base), 44,822 placed at RTL freeze (top-cts-base)
   * - Top flops
     - none
     - none
     - 10,446 scan flops and 4 reset-synchronizer flops
   * - Block cells
     - about 216,000, corrected to about 250,000
     - none
     - about 260,000 placed (8 x 26,823 + 45,316), about 281,000 with the
       routed slice (8 x 29,516 + 44,822)
   * - Block macros
     - 64
     - none
     - 64
   * - ``LANES``
     - 16
     - 8 or 16
     - 16 chosen

``LANES`` = 16 is chosen. Its count is the nearest to the 25,000-cell
estimate, and it is the only value that meets the replay goal of 32 cycles,
because 8 lanes halve the input throughput and a 32-group draw then takes at
least 64 cycles.

The synthesized slice is 6% and the placed slice 7% above the estimate, so the
slice's planned size stays at 25,000 cells. The top's own logic is more than
twice its estimate, because the eight merge queues alone hold about 5,500
packet flops and the gather selects 4 of 32 lanes. Its planned size is
therefore corrected to 34,000 cells, and the block's to about 250,000. The
sign-off size limit (1.5 times 32,000) still covers the measured count.

Protocol models
===============

Models
------

The slice pipeline and the merge are written as Murphi models, cycle by
cycle, and checked with Rumur (``make model``, about 3 minutes on 2 threads,
each check limited to 300 s). A single slice model with every stage exceeded
7.4 million states, 3.8 million of them still queued, after 300 s. The slice is
therefore checked in two parts of one model, and each part over-approximates
the output of the other. The parts and the merge model cover the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Contents
   * - ``slice_shadow``
     - input skid and stall loop, input, read and compare stages, two-port
       SRAM, bypass, group-valid bits and write-back, with the hold left free
   * - ``slice_buffer``
     - input skid and stall loop, rank stage with the exact-count hold,
       buffer, straight path, drain with markers and packet credits, with the
       change count left free
   * - ``merge``
     - merge queues, gather, draw fence, state-bus credits and the render
       front end's queue

Scaling
-------

The models are checked at the smallest size at which requests still collide.
The sizes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Full size
     - Slice model
     - Merge model
   * - Group addresses in a slice
     - 64
     - 2
     - n/a
   * - Registers in a group
     - 16
     - 2
     - n/a
   * - Register value
     - 32 bits
     - 2 bits
     - n/a
   * - Compaction buffer
     - 32 entries
     - 4 entries
     - n/a
   * - Entries in a packet
     - 4
     - 2
     - 2
   * - Packet credits of a slice
     - 4
     - 2
     - 4
   * - Credit loop and merge queue depth
     - 3 and 4
     - n/a
     - 3 and 4
   * - Input skid and stall loop
     - 3 groups, 3 registers
     - 3 groups, 3 registers
     - n/a
   * - Slices
     - 8
     - 1
     - 2
   * - Gather lanes
     - 4
     - n/a
     - 2
   * - State-bus credits
     - 63
     - n/a
     - 3
   * - Credit grant in a cycle
     - 0 to 4
     - n/a
     - 0 to 2

The buffer of the slice model holds two full groups. Group values are chosen
as the group enters the read stage, and packet contents as the packet becomes
the head of its queue. Values and addresses are renumbered in order of first
appearance. A read of the word written at the same edge returns Murphi's
undefined value, as do the SRAM contents at power-up, and any use of such a
value stops the check.

Properties
----------

The models check the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Property
   * - Data
     - The change mask equals the mask computed in input order. When the
       slice is idle, the group-valid bits equal the reference and the SRAM
       holds the last values sent.
   * - Order and count
     - Entries and markers leave in input order exactly once, and a marker
       never leaves before its draw's entries. No entry of a later draw passes
       the fence, and a token goes only after every entry and end packet of
       its draw.
   * - Overflow and credits
     - The skid, the buffer, the merge queue and the front end's queue never
       overflow. Packet and state-bus credits are conserved and never overrun.
   * - Drain
     - With no new input, credits returned and every slice closing its draws,
       each stretch of 3 cycles in the slice and 4 in the merge reduces the
       work left, so the pipeline always empties.
   * - Throughput
     - A slice whose queue the gather empties every cycle always holds a
       packet credit.

Cover statements show that the checks reach back-to-back groups to one
address during a hold, a full input skid, a full buffer, a marker behind a
full packet, a full merge queue and a slice a draw ahead of the fence.

Results
-------

Two variants check that the models can fail. ``slice_plan_hold`` repeats the
write during a hold, and ``merge_short_queue`` has a merge queue of 3 packets.
Each passes only when it fails on the named property. The results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Check
     - States
     - Time
     - Result
   * - ``slice_shadow``
     - 40,779
     - 2 s
     - no error
   * - ``slice_buffer``
     - 1,039,392
     - 74 s
     - no error
   * - ``merge``
     - 301,386
     - 103 s
     - no error
   * - ``slice_plan_hold``
     - 465
     - under 1 s
     - fails as required, "compare used an undefined SRAM word"
   * - ``merge_short_queue``
     - 857
     - under 1 s
     - fails as required, "streaming slice never waits for a credit"

Decisions
---------

The models settled the following points, which the RTL follows.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Id
     - Subject
     - Finding and decision
   * - D1
     - Hold
     - In a held cycle the read of the group in the read stage is issued
       again and its write is suppressed. The group is written once, at the
       edge where it leaves the read stage. With the write repeated during the
       hold, a group held in the read stage sets its own valid bit and reads
       its own word at the same edge, and at release it compares against an
       undefined word, even on its first visit after reset.
   * - D2
     - Bypass
     - The compare uses the data of the compare-stage group whenever that
       group has the same address, also during and right after a hold, since
       the compare stage holds too. The colliding SRAM read is never used.
   * - D3
     - Group-valid bit
     - The bit is read with the compare while the group is in the read
       stage and set at the write edge. It is not set in a held cycle.
   * - D4
     - Stall
     - A 3-group skid is exact, and a 2-group skid overflows. The skid never
       overflows even with ``grp_stall`` from the registered hold alone. The
       term for a skid that is not empty is kept so that the skid empties and
       the latency returns to its figure without contention.
   * - D5
     - Exact count
     - The count includes the draw-end marker. The space includes only what
       the buffer drains in this cycle, which stops at a marker. Counting on
       a full drain of 4 overflows the buffer.
   * - D6
     - Straight path
     - A packet goes straight from the rank stage only when the buffer is
       empty, so a packet never mixes buffer and rank entries.
   * - D7
     - Marker after a full packet
     - A packet of 4 entries also takes the marker that follows them. The
       token can then leave with the draw's last lanes without an end packet
       of its own.
   * - D8
     - Gather and fence
     - The gather looks only at the head packet of each slice that has not
       yet delivered the current draw's end packet, and it may take part of a
       packet. A packet is popped when its last entry is taken, so each slice
       gets at most one credit a cycle. Priority moves on by one slice every
       cycle. The token goes out in the cycle in which the last slice's end
       packet is taken. A token alone waits while the state-bus credit count
       is zero, and the next draw's entries wait behind it. The lanes are
       limited by the credit count before the cycle's grant.
   * - D9
     - Queue depth
     - A queue of 4 packets, the credit loop plus one, lets one slice send a
       packet every cycle. With 3, the slice has no credit for its fourth
       packet while the merge keeps up (Tobago-SDG design review, R4).

Not covered
-----------

The models leave out the following, which the testbench covers: the full
size, disabled slices and ``ctl_clear``, a reset in mid-traffic, errored
draws and ``sb_token_err``, the one-hot group valid, the lane assignment and
payloads after the compare, the walker's queue of draw ids, and the
saturation and error count of the 63-credit counter. ``LANES`` = 8 is covered
by neither the models nor the testbench.

Testbench cases
---------------

Each counterexample of a failing variant is also a case of the testbench.

CE1 comes from ``slice_plan_hold`` and is part of the run ``one_slice``. After
reset, group A (slice 0, first visit) is taken, and in the next cycle, with A
in the read stage, the slice holds for one cycle. At release A must still send
all 16 registers. At full size, groups 0, 8, 16, 24, 32, 40 (16 changes each)
go back to back to slice 0, then group 0 twice, first changing registers 0 to
3, then setting registers 0 and 1 back and changing 4 and 5. ``sb_credit`` is
held at 0 for k cycles, with k from 0 to 12, and then grants 4 a cycle. Each
changed register must arrive once with its value, and the shadow must equal
the last values.

CE2 comes from ``merge_short_queue`` and is part of the run ``latency``. After
reset the front end grants its credits, and one slice sends packets in
consecutive cycles, each popped in the cycle after it arrives. The four
packets of a 16-change group must reach the state bus in consecutive cycles,
at n+9 to n+12.
