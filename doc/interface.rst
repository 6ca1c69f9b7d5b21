.. ============================================================================
.. interface.rst : Tobago-SDG ports, formats and registers
.. ============================================================================

====================
Tobago-SDG interface
====================

.. sectnum::
   :suffix: .

Overview
========

Tobago-SDG takes tile descriptors from the binning unit on its north edge,
reads buckets and state records from the GPU L2 through an AXI4 read master on
its west edge, and sends changed registers and draw tokens to the render front
end on the state bus at its east edge. A register ring enters on the north
edge and leaves on the south edge. The ports run on ``clk_core`` (1.066 GHz),
except the ring and scan chain 16, which run on ``clk_ring`` (200 MHz),
asynchronous to ``clk_core``.

In the port tables, the reset column gives the value of an output from the
moment the reset pin of its domain falls until the domain leaves reset. An
output marked "not defined" is read only together with the valid signal named
in its row.

Top-level ports
===============

Clocks and resets
-----------------

The clock and reset pins are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - n/a
     - n/a
     - core clock, 0.938 ns
   * - ``clk_ring``
     - in
     - 1
     - n/a
     - n/a
     - ring clock, 5.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - n/a
     - core reset, active low, shared with the L2 port and the render front
       end as their ``ARESETn``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - n/a
     - ring reset, active low

AXI ports
---------

The AXI ports are on the west edge and run on ``clk_core``. The block has no
write channels.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``axi_arid``
     - out
     - 4
     - clk_core
     - 0
     - constant 0
   * - ``axi_araddr``
     - out
     - 40
     - clk_core
     - not defined
     - byte address of the burst, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - clk_core
     - not defined
     - beats minus one, 0 to 63
   * - ``axi_arsize``
     - out
     - 3
     - clk_core
     - 6
     - constant 6 (64-byte beats)
   * - ``axi_arburst``
     - out
     - 2
     - clk_core
     - 1
     - constant 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - clk_core
     - 3
     - constant 0011
   * - ``axi_arprot``
     - out
     - 3
     - clk_core
     - 0
     - constant 000
   * - ``axi_arvalid``
     - out
     - 1
     - clk_core
     - 0
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - clk_core
     - n/a
     - read address ready
   * - ``axi_rid``
     - in
     - 4
     - clk_core
     - n/a
     - ignored
   * - ``axi_rdata``
     - in
     - 512
     - clk_core
     - n/a
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - clk_core
     - n/a
     - OKAY (0), any other value is an error
   * - ``axi_rlast``
     - in
     - 1
     - clk_core
     - n/a
     - last beat of a burst
   * - ``axi_rvalid``
     - in
     - 1
     - clk_core
     - n/a
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - clk_core
     - 0
     - read data ready

State-bus ports
---------------

The state-bus ports are on the east edge and run on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``sb_valid``
     - out
     - 4
     - clk_core
     - 0
     - lane valid, filled from lane 0
   * - ``sb_addr``
     - out
     - 52
     - clk_core
     - not defined
     - register address of lane i in bits 13i+12:13i
   * - ``sb_data``
     - out
     - 128
     - clk_core
     - not defined
     - register value of lane i in bits 32i+31:32i
   * - ``sb_token``
     - out
     - 1
     - clk_core
     - 0
     - draw-done token in this cycle
   * - ``sb_token_id``
     - out
     - 16
     - clk_core
     - not defined
     - draw id of the token
   * - ``sb_token_err``
     - out
     - 1
     - clk_core
     - not defined
     - the draw had an error
   * - ``sb_credit``
     - in
     - 3
     - clk_core
     - n/a
     - credits granted in this cycle, 0 to 4

Tile ports
----------

The tile ports are on the north edge and run on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``tile_valid``
     - in
     - 1
     - clk_core
     - n/a
     - descriptor valid
   * - ``tile_desc``
     - in
     - 64
     - clk_core
     - n/a
     - tile descriptor, held while ``tile_valid`` is high and
       ``tile_ready`` low
   * - ``tile_ready``
     - out
     - 1
     - clk_core
     - 0
     - descriptor taken at an edge where both are high

Ring ports
----------

The ring enters on the north edge and leaves on the south edge, on
``clk_ring``.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - n/a
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 47
     - clk_ring
     - n/a
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - 0
     - a ring word is present
   * - ``ring_out_data``
     - out
     - 47
     - clk_ring
     - not defined
     - ring word

Test ports
----------

The test ports are on the south edge. In ``func`` mode ``scan_en`` and
``test_mode`` are 0, and in ``shift`` mode both are 1.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - static
     - n/a
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - n/a
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 17
     - see meaning
     - n/a
     - chain inputs, chains 0 to 15 on ``clk_core``, chain 16 on
       ``clk_ring``
   * - ``scan_out``
     - out
     - 17
     - see meaning
     - not defined
     - chain outputs, tied to 0 in the RTL and connected by the flow

Descriptors, buckets and records
================================

Tile descriptor
---------------

A tile descriptor names the tile's bucket and its number of draws.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``draw_count``
     - number of draw entries in the bucket, 0 allowed
   * - 47:34
     - reserved
     - ignored
   * - 33:0
     - ``offset``
     - bucket offset in 64-byte units

The bucket starts at byte address ``BUCKET_BASE`` + 64 × ``offset``, taken
modulo 2\ :sup:`40`. A descriptor with a draw count of 0 causes no read and no
token and is counted in ``TILES``.

Bucket and draw entries
-----------------------

A bucket is an array of 64-bit draw entries, eight to a beat, with entry e of
a beat in bits 64e+63:64e. It takes ceil(``draw_count`` / 8) beats, and
entries past the draw count in the last beat are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``draw_id``
     - draw id, returned on ``sb_token_id``
   * - 47:38
     - ``group_count``
     - number of group beats in the record, 0 to 512
   * - 37:0
     - ``record_addr``
     - record address in 64-byte units, the byte address truncated to 40
       bits

Record
------

A record is one header beat followed by ``group_count`` group beats. The
header is a 512-bit bitmap in which bit g is set when group g is present. The
group beats follow in ascending group order, and word j of the beat for group
g (bits 32j+31:32j) is the new value of register 16g + j. A group appears at
most once in a record, so a register appears at most once in a draw.

Register addresses
------------------

A register address r has 13 bits. The block maps it as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Item
     - Value
     - Where it is seen
   * - Group
     - g = r[12:4]
     - header bit, group beat
   * - Register in group
     - j = r[3:0]
     - word of the group beat
   * - Owner slice
     - g[2:0]
     - the slice whose ``grp_valid`` is 1
   * - Group index in the slice
     - g[8:3]
     - ``grp_index``
   * - Slice register index
     - {g[8:3], j}
     - ``pkt_index`` lane
   * - State-bus address
     - r
     - ``sb_addr`` lane

Errors
------

An error response is any ``axi_rresp`` other than 00 (OKAY). Each error is
handled as follows. In each case the shadow holds exactly the values sent on
the state bus. The render front end applies every lane it receives, the lanes
of an errored draw included.

.. list-table::
   :header-rows: 1
   :widths: 28 24 22 14 12

   * - Case
     - Beats dropped
     - Groups sent
     - Token
     - ``ERRORS``
   * - Header bit count differs from ``group_count``
     - every group beat of the record
     - none
     - with error
     - +1
   * - Error response on the header beat
     - every group beat of the record
     - none
     - with error
     - +1
   * - Error response on group beat k
     - beat k and every later beat of the record
     - groups before k
     - with error
     - +1
   * - Error response on a bucket beat
     - the draw entries of that beat, whose records are not read
     - none
     - none for those draws
     - +1

A ``group_count`` above 512 cannot match the header and is a bit-count error.
A draw with several errors gets one token with ``sb_token_err`` set and adds
one to ``ERRORS``. The draw-end flag of an errored draw reaches every slice,
so its token follows the groups that were sent. The token of a draw with a
header or group error carries the draw id of its draw entry.

The contents of an errored bucket beat are not used, because its draw ids,
group counts and record addresses cannot be trusted. Its draws send nothing on
the state bus, and no token carries one of its draw ids. The number of
entries in the beat comes from the descriptor, so the tile's other bucket
beats, their draws and the following tiles are read and sent as usual, and
their tokens keep draw order. The render front end sees the draws of the
errored beat only by their missing tokens, and ``DRAWS`` does not count them.
``ERRORS`` adds one for the beat, whatever the number of its entries.

AXI read master
===============

Requests
--------

All reads use ARID 0, 64-byte INCR beats, ``axi_arcache`` 0011 and
``axi_arprot`` 000. Addresses are 64-byte aligned, a burst has 1 to 64 beats,
and no burst crosses a 4 KB boundary. The block issues two kinds of burst:

* bucket bursts of one or two beats, issued only when the bucket queue has
  room for all the entries that the burst brings, with one beat when the
  first beat is the last 64 bytes of a 4 KB page,
* record reads of 1 + ``group_count`` beats from the record address, split at
  each 4 KB boundary, so the first burst ends at the first boundary or at the
  end of the record and each later burst has up to 64 beats.

A tile's bucket bursts are issued in address order and its record reads in
entry order. The next tile's first bucket burst may be issued while the
current tile's records are still being read. How bucket bursts and record
reads interleave is order free. At most 8 bursts are outstanding.
Addresses wrap modulo 2^40, so a bucket or record that passes the top of the
address space continues at address 0 in a new burst.

Read data
---------

The L2 returns the beats in request order, exactly ``axi_arlen`` + 1 beats a
burst with ``axi_rlast`` on the last. ``axi_rid`` is ignored. ``axi_rready``
does not wait for ``axi_rvalid``. It is low during a core reset and while the
record parser is stalled, and it may be low in any cycle. ``STALL_CYCLES``
counts the cycles with ``axi_rvalid`` high and ``axi_rready`` low.

State bus
=========

Lanes and tokens
----------------

A state-bus cycle carries 0 to 4 lanes, filled from lane 0, so ``sb_valid`` is
0000, 0001, 0011, 0111 or 1111. Lane i carries a register address in
``sb_addr[13i+12:13i]`` and its new value in ``sb_data[32i+31:32i]``.

A register of a draw is sent when its value differs from the shadow, when its
group is visited for the first time after a reset or after its slice was
enabled, or when its slice is disabled. The value sent is the record's value.

``sb_token`` = 1 closes a draw, named by ``sb_token_id``, with
``sb_token_err`` set when the draw had an error. A token may come with lanes
or alone (``sb_valid`` = 0000). All lanes of a cycle belong to one draw, and
the lanes in a token's cycle belong to the draw that it closes. ``sb_valid``
and ``sb_token`` are 0 in every cycle without a transfer.

The lanes of a draw come in an order that is free. The token of a draw comes
after all of its lanes, or with the last of them, and before every lane of the
next draw. Tokens come in draw order, which is the order of the draw entries in
their buckets and of the descriptors. Each draw gets one token, except the
draws of an errored bucket beat, which get none.

Credits
-------

The block holds a credit counter that is 0 after reset. Each cycle it adds the
grant on ``sb_credit``. Each lane sent takes one credit. A token sent with
lanes takes none, and a token sent alone takes one. Since reset, the lanes sent
plus the tokens sent alone never exceed the credits granted.

The render front end grants its queue depth, at most 63, after the reset, and
then one credit for each entry that it frees. A grant is 0 to 4, and the values
5 to 7 must not be used. A grant that would take the counter above 63 sets it
to 63 and adds one to ``ERRORS``.

The block leaves reset at the second rising edge of ``clk_core`` after
``rst_core_n`` rises, or at the third when the pin rises close to an edge
(section 7). It counts every grant on ``sb_credit`` from the third edge after
the pin rises, or from the fourth when the pin rises close to an edge. A grant
at an earlier edge is lost without notice, since ``sb_credit`` has no ready.

The render front end releases ``rst_core_n`` through its own synchronizer,
which may release one edge earlier or later than the block's. The front end
therefore holds ``sb_credit`` at 0 at every rising edge of ``clk_core`` up to
and including the seventh after ``rst_core_n`` rises, and its first grant is
taken at the eighth edge or later. This leaves four edges over the block's
latest release. A front end that counts edges from its own release, two or
three edges after the pin, holds ``sb_credit`` at 0 for six edges after that
release. The rule holds after every core reset, one in mid-traffic included.

Worked example
--------------

In the example below the render front end has a 40-entry queue. The few cycles
between a grant and its first use are left out.

.. list-table::
   :header-rows: 1
   :widths: 8 56 16 20

   * - Step
     - Event
     - Credits used
     - Counter after
   * - 1
     - After reset the front end grants 4 a cycle for 10 cycles.
     - 0
     - 40
   * - 2
     - Draw 7 has 6 changes. One cycle carries 4 lanes, the next 2 lanes with
       the token of draw 7.
     - 6
     - 34
   * - 3
     - Draw 8 has no change. Its token goes alone.
     - 1
     - 33
   * - 4
     - Draw 9 has 37 changes. Eight cycles of 4 lanes and one of 1 lane are
       sent, and 4 changes wait.
     - 33
     - 0
   * - 5
     - The front end frees 3 entries and grants 3. Three lanes are sent.
     - 3
     - 0
   * - 6
     - The front end grants 2. The last lane goes with the token of draw 9.
     - 1
     - 1
   * - 7
     - A faulty grant of 4 with the counter at 62 would reach 66.
     - 0
     - 63, ``ERRORS`` + 1

Register ring
=============

Ring word
---------

A ring word is present in a ``clk_ring`` cycle when ``ring_in_valid`` (or
``ring_out_valid``) is high. Its fields are as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 46
     - ``busy``
     - 1 in a busy reply, in which the node did not perform the request, and 0
       in every other reply. A request carries 0, and the node ignores this
       bit in a request and forwards it unchanged.
   * - 45:42
     - ``hop``
     - number of nodes that a request passes before the one it addresses
   * - 41
     - ``write``
     - 1 for a write, 0 for a read
   * - 40
     - ``reply``
     - 0 for a request, 1 for a reply
   * - 39:32
     - ``addr``
     - register address
   * - 31:0
     - ``data``
     - write data, or read data in a reply

Node behaviour
--------------

Each word takes one ``clk_ring`` cycle through the node. The node treats an
incoming word as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Incoming word
     - Outgoing word in the next cycle
   * - none
     - the node's reply if one is ready, otherwise none
   * - reply
     - the same word, unchanged
   * - request with ``hop`` not 0
     - the same request with ``hop`` decremented
   * - request with ``hop`` 0, no request pending
     - none, and the request is taken
   * - request with ``hop`` 0, a request pending
     - busy reply, which is the request word with ``busy`` 1 and ``reply``
       1, every other field unchanged

A taken request is pending until its reply has gone out. The reply has
``reply`` 1, ``busy`` 0 and ``hop`` 0, keeps ``write`` and ``addr``, and
carries the read data for a read or the write data for a write. It goes out in
the first cycle in which the node has no incoming word. A request to this node
that arrives after a ring reset, before the crossing is idle again, gets a busy
reply.

A busy reply differs from the reply of a performed write only in ``busy``, so
the ring master must check that bit in every reply. A request that gets a
busy reply has had no effect, and the master repeats it.

Registers
---------

The registers have 8-bit addresses and 32-bit data. A read of an address not
listed returns 0, and a write to it or to a read-only register is ignored and
still replied to.

.. list-table::
   :header-rows: 1
   :widths: 9 21 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x00
     - ``BUCKET_BASE_LO``
     - rw
     - 0
     - 31:6 bucket base address bits 31:6, 5:0 read as 0
   * - 0x01
     - ``BUCKET_BASE_HI``
     - rw
     - 0
     - 7:0 bucket base address bits 39:32, 31:8 read as 0
   * - 0x02
     - ``SLICE_ENABLE``
     - rw
     - 0xFF
     - 7:0 enable of slice s in bit s, 31:8 read as 0
   * - 0x10
     - ``TILES``
     - ro
     - 0
     - descriptors accepted
   * - 0x11
     - ``DRAWS``
     - ro
     - 0
     - tokens sent
   * - 0x12
     - ``GROUPS``
     - ro
     - 0
     - group beats broadcast to the slices, dropped beats not counted
   * - 0x13
     - ``REGISTERS``
     - ro
     - 0
     - lanes sent on the state bus
   * - 0x14
     - ``ERRORS``
     - ro
     - 0
     - errored draws, errored bucket beats and overflowing credit grants
   * - 0x15
     - ``STALL_CYCLES``
     - ro
     - 0
     - cycles with ``axi_rvalid`` high and ``axi_rready`` low

The counters are 32 bits wide, wrap, and are cleared only by the core reset.
A read returns the value at the core clock edge at which it is performed. A
``SLICE_ENABLE`` write reads back at once but takes effect at the next
boundary between tiles at which the pipeline is empty. The bucket base is
meant to be written while the block is idle.

Crossing
--------

Register accesses cross from ``clk_ring`` to ``clk_core`` through a
four-phase request and acknowledge handshake with a two-flop synchronizer on
each side. A reply therefore comes a few ``clk_ring`` cycles after its request
was taken, later when ring traffic fills the slots. Every access is free of
side effects beyond the stored value, so an access performed twice across a
core reset has the outcome of one.

Resets at the ports
===================

From the moment a reset pin falls, the valid and ready outputs of its domain
are 0 (``axi_arvalid``, ``axi_rready``, ``sb_valid``, ``sb_token`` and
``tile_ready`` for ``rst_core_n``, ``ring_out_valid`` for ``rst_ring_n``),
even with the clock stopped. No input transfer is taken while the domain is in
reset.

After the pin rises, each domain leaves reset two edges of its clock later. A
port therefore takes its first transfer no earlier than the third rising edge
of its clock after the pin rises, and one edge later when the pin rises close
to an edge. In this document the first cycle after a reset is the cycle after
those two edges. A ring word that reaches the node within the two
``clk_ring`` edges after ``rst_ring_n`` rises is lost. Credits granted before
the core domain leaves reset are lost as well, and the first grant follows
section 5.2. The minimum reset lengths and what each reset clears are given in
the Tobago-SDG specification, section 14.

Slice ports
===========

Port list
---------

The slice ports are on the spine edge and run on ``clk_core``. The slice's
reset is the top's synchronized core reset, so slice outputs take their reset
values at the first edge of the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 10 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - n/a
     - n/a
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - n/a
     - synchronous reset, active low
   * - ``grp_valid``
     - in
     - 1
     - clk_core
     - n/a
     - a group beat for this slice is on the broadcast
   * - ``grp_index``
     - in
     - 6
     - clk_core
     - n/a
     - group index in the slice, g[8:3]
   * - ``grp_data``
     - in
     - 512
     - clk_core
     - n/a
     - the 16 registers, register j in bits 32j+31:32j
   * - ``grp_end``
     - in
     - 1
     - clk_core
     - n/a
     - draw-end flag for every slice, with or without a group
   * - ``grp_stall``
     - out
     - 1
     - clk_core
     - 1
     - the pipeline held in the last cycle, or the input skid holds a group
   * - ``pkt_valid``
     - out
     - 4
     - clk_core
     - 0
     - lane valid, filled from lane 0
   * - ``pkt_index``
     - out
     - 40
     - clk_core
     - not defined
     - slice register index of lane i in bits 10i+9:10i
   * - ``pkt_data``
     - out
     - 128
     - clk_core
     - not defined
     - value of lane i in bits 32i+31:32i
   * - ``pkt_end``
     - out
     - 1
     - clk_core
     - 0
     - this packet closes the current draw in this slice
   * - ``crd_return``
     - in
     - 1
     - clk_core
     - n/a
     - one packet credit returned in this cycle
   * - ``ctl_enable``
     - in
     - 1
     - clk_core
     - n/a
     - slice enabled, changed only while the slice is empty
   * - ``ctl_clear``
     - in
     - 1
     - clk_core
     - n/a
     - one-cycle pulse that clears the 64 group-valid bits
   * - ``scan_en``
     - in
     - 1
     - static
     - n/a
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - clk_core
     - n/a
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - clk_core
     - not defined
     - chain outputs, tied to 0 in the RTL

Groups and stall
----------------

The slice takes an item at each edge where ``grp_valid`` or ``grp_end`` is 1.
An item is a group, an end flag, or a group that carries the end flag. The top
drives the ``grp_valid`` of slice s from bit s of a one-hot register, so at
most one slice sees ``grp_valid`` at an edge, and it is the slice that owns
the group (g[2:0] = s). ``grp_index``, ``grp_data`` and ``grp_end`` are shared
by all eight slices. The top presents
an item at edge t only when ``grp_stall`` was 0 in the cycle that began at
edge t - 3. The slice's input skid holds the up to three items that arrive
after a hold begins, and none is lost.

Packets and credits
-------------------

A packet is present in a cycle when ``pkt_valid`` is not 0000 or ``pkt_end``
is 1. ``pkt_valid`` is 0000, 0001, 0011, 0111 or 1111, and lane i carries the
slice register index and the new value of one changed register. A packet
holds registers of one draw only. The packet with ``pkt_end`` set is the last
of its draw in this slice, and each slice sends one such packet per draw. It
may carry four registers (``pkt_valid`` 1111 with ``pkt_end`` 1), fewer, or
none (``pkt_valid`` 0000 with ``pkt_end`` 1). ``pkt_index`` and ``pkt_data``
are not defined in a lane that is not valid. The packet register loads all
four lanes with every packet.

The slice sends a packet only while it holds a credit. Every packet uses one
credit, a packet with ``pkt_end`` alone included. The counter is 4 after
reset, drops by one for each packet and rises by one for each cycle with
``crd_return`` high. The top returns one credit for each packet that it has
taken from the slice's queue. With the buffer empty and credits held, a group
taken at edge t gives its first packet at edge t + 4 and one more packet at
each following edge.

Control
-------

``ctl_enable`` and ``ctl_clear`` change only while the slice holds no group
and no entry. The top pulses ``ctl_clear`` when it raises ``ctl_enable``. A
disabled slice sends every register of every group it takes, writes nothing to
its shadow and keeps its group-valid bits.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Back-to-back groups to one address (the last group of one draw and the
       first of the next)
     - The second group is compared against the first group's values, as if
       the two were any number of cycles apart.
   * - Two groups of one draw in one slice
     - Both are compared and written in record order. Their registers differ,
       and their lanes on the state bus are in an order that is free.
   * - Order of changes inside a draw
     - Order free.
   * - Order of tokens
     - Draw order, across tiles in descriptor order.
   * - The fence and the entries of the next draw
     - The token of a draw goes out with or after its last lanes. No lane of
       the next draw shares a cycle with the token or comes before it.
   * - Credits exhausted
     - No lane and no lone token is sent until credits arrive. Changes wait
       in the slices, which stall the parser, which lowers ``axi_rready``.
       Nothing is lost.
   * - A credit grant that would overflow
     - The counter is set to 63 and ``ERRORS`` counts the grant.
   * - Credit grant during a core reset or before the block leaves reset
     - Lost. The render front end waits as section 5.2 requires.
   * - A second request to this node while one is pending
     - Returned at once as a busy reply and not performed.
   * - Ring access meeting a core reset
     - The access waits and is performed once the core reset has ended, and
       its reply follows. A read performed before the reset replies with the
       value at the edge at which it was performed, even when the reply comes
       during the reset. A write performed before the reset is then cleared
       by it.
   * - Ring access meeting a ring reset
     - No reply is sent. A write that had reached the core side may or may not
       take effect (order free). Words inside the node are dropped.
   * - Two writes to one register
     - The ring node takes one request at a time, so the later write stands.
   * - Counter read in the cycle the counter changes
     - The value before or after the change (order free).
   * - Descriptor meeting a core reset
     - A descriptor offered during the reset is not taken and can be taken
       after it. Tiles taken before the reset are dropped with their remaining
       draws, which get no tokens.
   * - AXI beat meeting a core reset
     - Not taken. The L2 port is reset with the block, and bursts outstanding
       at the reset are abandoned on both sides.
   * - ``SLICE_ENABLE`` write while a tile is in flight
     - The tile in flight keeps the old enables. The new enables apply from
       the next boundary between tiles at which the pipeline is empty. A tile
       is in flight from when the block takes its first bucket entry, after
       the tile's first bucket beat is received and before its first record
       burst is presented. A write performed before a tile's first bucket
       beat is received applies to that tile, one performed after its first
       record burst is presented does not, and in between either is possible
       (order free). With the block idle, a write applies to the next tile.
   * - ``BUCKET_BASE`` write while tiles are queued
     - Tiles whose bucket read has not started use the new base, and for a
       tile whose read starts with the write the base is order free. A tile's
       bucket read starts when its first bucket burst is presented on the AR
       channel. The tile takes ``BUCKET_BASE_HI`` and ``BUCKET_BASE_LO`` as
       they stand then, so a tile that starts between writes of the two uses
       the new value of one and the old value of the other.
