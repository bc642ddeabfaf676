=================================
Ember-CP Interface Specification
=================================

Ember-CP is the packet processor for the architected queues of the integrated
GPU. It takes doorbells and 64-byte packets from the memory fabric on its west
edge, applies fences and resolves barrier dependencies with the L2 on its north
edge, and sends dispatch descriptors to the workgroup dispatcher on its east
edge. The driver programs it through an AXI4-Lite port on its south edge. This
document states what is seen at those ports and in the registers. Figures are
given for the built size of 12 queues, the default of the RTL, where a formula
is not shown.


1  Parameters and numbering
===========================

The block has one sizing parameter. The sizes that follow from it are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Name
     - At 12
     - Value
     - Use
   * - ``NUM_QUEUES``
     - 12
     - 12 to 24
     - hardware queues
   * - ``QW``
     - 4
     - ``$clog2(NUM_QUEUES)``
     - width of a queue number
   * - ``SLOTS_PER_QUEUE``
     - 21
     - ``floor(256 / NUM_QUEUES)``
     - ring slots owned by each queue
   * - ``ENTRIES_PER_QUEUE``
     - 42
     - ``floor(512 / NUM_QUEUES)``
     - completion entries owned by each queue
   * - ``DISPATCH_CREDITS``
     - 16
     - fixed
     - descriptors in flight to the dispatcher

Ring slots and completion entries are numbered globally. Queue ``q`` owns global
slots ``q*SLOTS_PER_QUEUE`` upward and global entries ``q*ENTRIES_PER_QUEUE``
upward. Each queue has a slot counter that wraps at ``SLOTS_PER_QUEUE`` and an
entry counter that wraps at ``ENTRIES_PER_QUEUE``. A fetch tag is the global
slot ``q*SLOTS_PER_QUEUE`` plus the slot counter, and a dispatch id is the global
entry ``q*ENTRIES_PER_QUEUE`` plus the entry counter. Both counters start at 0
when the queue is enabled. Tags from ``NUM_QUEUES*SLOTS_PER_QUEUE`` to 255 and
ids from ``NUM_QUEUES*ENTRIES_PER_QUEUE`` to 511 are never used. At 12 queues
these are tags 252 to 255 and ids 504 to 511.


2  Ports
========

2.1  Transfer rules
-------------------

A valid/ready channel transfers one item in each cycle in which valid and ready
are both high. On every output channel the block holds valid and the payload
stable from the cycle valid rises until the transfer. An input channel without a
ready carries one item in every cycle in which its valid is high, and the block
takes it. Every port is on ``clk`` unless the tables say otherwise.

2.2  South edge
---------------

The clocks, resets, interrupt and scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by two, rising edges within 20 ps of
       those of ``clk`` at the pins
   * - ``ctrl_rst_n``
     - in
     - 1
     - none
     - control reset, active low
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, low in functional operation. In shift both clock
       pins carry the 10 ns test clock in phase.
   * - ``scan_in``
     - in
     - 16
     - test clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - test clock
     - scan chain outputs, 0 while ``scan_en`` is low

The AXI4-Lite slave port is listed below. Every signal is on ``ctrl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte strobes, only ``4'b1111`` is accepted
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``2'b00`` OKAY, ``2'b10`` SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``2'b00`` OKAY, ``2'b10`` SLVERR

2.3  West edge, memory fabric
-----------------------------

The memory fabric ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mf_db_valid``, ``mf_db_ready``
     - in, out
     - 1, 1
     - doorbell handshake, ready is high whenever the core is out of reset
   * - ``mf_db_queue``
     - in
     - QW
     - queue number
   * - ``mf_db_windex``
     - in
     - 16
     - new write index
   * - ``mf_fetch_valid``, ``mf_fetch_ready``
     - out, in
     - 1, 1
     - ring fetch handshake, one 64-byte packet per request
   * - ``mf_fetch_addr``
     - out
     - 46
     - line address, byte address bits 51:6
   * - ``mf_fetch_tag``
     - out
     - 8
     - global slot
   * - ``mf_fill_valid``, ``mf_fill_ready``
     - in, out
     - 1, 1
     - packet fill handshake
   * - ``mf_fill_tag``
     - in
     - 8
     - tag of the fetch answered
   * - ``mf_fill_last``
     - in
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``mf_fill_data``
     - in
     - 256
     - beat 0 holds packet bytes 0 to 31, beat 1 bytes 32 to 63, byte 0 in
       bits 7:0
   * - ``mf_inv_valid``, ``mf_inv_ready``
     - out, in
     - 1, 1
     - header invalidate write handshake
   * - ``mf_inv_addr``
     - out
     - 46
     - line address of the consumed packet
   * - ``mf_rdidx_valid``, ``mf_rdidx_ready``
     - out, in
     - 1, 1
     - read-index return handshake
   * - ``mf_rdidx_queue``
     - out
     - QW
     - queue number
   * - ``mf_rdidx_index``
     - out
     - 64
     - new read index of the queue

2.4  North edge, L2
-------------------

The L2 fence and signal ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``l2_fence_valid``, ``l2_fence_ready``
     - out, in
     - 1, 1
     - fence request handshake
   * - ``l2_fence_id``
     - out
     - QW+1
     - ``{op, queue}``, op 0 acquire-invalidate, op 1 release-flush
   * - ``l2_fence_scope``
     - out
     - 1
     - 0 agent, 1 system
   * - ``l2_ack_valid``
     - in
     - 1
     - fence acknowledge, no ready, at most one per cycle
   * - ``l2_ack_id``
     - in
     - QW+1
     - id of the request acknowledged
   * - ``sig_req_valid``, ``sig_req_ready``
     - out, in
     - 1, 1
     - signal request handshake
   * - ``sig_req_op``
     - out
     - 1
     - 0 read, 1 decrement
   * - ``sig_req_addr``
     - out
     - 45
     - signal address bits 47:3
   * - ``sig_upd_valid``
     - in
     - 1
     - signal update, no ready, at most one per cycle
   * - ``sig_upd_addr``
     - in
     - 48
     - signal byte address, bits 2:0 are zero
   * - ``sig_upd_value``
     - in
     - 64
     - value of the signal after the write

The L2 presents every write of a signal on ``sig_upd`` in its own order. Answers
to reads and results of decrements are writes for this purpose. The L2 sends
exactly one update in answer to each read request that it takes on ``sig_req``.

2.5  East edge, workgroup dispatcher
------------------------------------

The workgroup dispatcher ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wgd_disp_valid``
     - out
     - 1
     - descriptor valid for one cycle, no ready, uses one credit
   * - ``wgd_disp_desc``
     - out
     - 256
     - dispatch descriptor (section 4)
   * - ``wgd_credit_valid``
     - in
     - 1
     - returns one credit in each cycle it is high
   * - ``wgd_cpl_valid``
     - in
     - 1
     - completion event, no ready, at most one per cycle
   * - ``wgd_cpl_id``
     - in
     - 9
     - dispatch id of the completed descriptor


3  Packets
==========

Packets follow the HSA Platform System Architecture Specification, section 2.9.
A packet is 64 bytes, little endian, and occupies one line. Bit ``n`` below is
bit ``n`` of the 512-bit packet, so byte ``k`` holds bits ``8k+7`` to ``8k``.

3.1  Header
-----------

The header is bytes 0 and 1. Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Values
   * - 7:0
     - type
     - 0 vendor specific, 1 INVALID, 2 kernel dispatch, 3 barrier-AND,
       4 agent dispatch, 5 barrier-OR, others reserved
   * - 8
     - barrier
     - 1 holds the packet until every earlier packet of its queue has retired
   * - 10:9
     - acquire fence scope
     - 0 none, 1 agent, 2 system, 3 treated as system
   * - 12:11
     - release fence scope
     - 0 none, 1 agent, 2 system, 3 treated as system
   * - 15:13
     - reserved
     - ignored

Types 2 and 3 are supported. Type 1 marks a slot that the producer has not yet
written. Every other type is unsupported and halts its queue when it reaches
the head (section 5.12).

3.2  Kernel dispatch packet
---------------------------

The kernel dispatch fields that the block uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Byte
     - Bits
     - Field
   * - 2
     - 17:16
     - dimensions, setup bits 1:0
   * - 4, 6, 8
     - 16 each
     - ``workgroup_size_x``, ``y``, ``z``
   * - 12, 16, 20
     - 32 each
     - ``grid_size_x``, ``y``, ``z``
   * - 24
     - 32
     - ``private_segment_size``, not forwarded
   * - 28
     - 32
     - ``group_segment_size``, not forwarded
   * - 32
     - 64
     - ``kernel_object``
   * - 40
     - 64
     - ``kernarg_address``
   * - 56
     - 64
     - ``completion_signal``

3.3  Barrier-AND packet
-----------------------

The barrier-AND fields that the block uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Byte
     - Bits
     - Field
   * - 8, 16, 24, 32, 40
     - 64 each
     - ``dep_signal[0]`` to ``dep_signal[4]``
   * - 56
     - 64
     - ``completion_signal``

3.4  Signal handles
-------------------

A signal handle is the byte address of the signal's 64-bit value. It is 8-byte
aligned and the block uses bits 47:3. A handle whose bits 47:3 are zero means no
signal. A zero dependency is satisfied at once, and a zero completion signal is
not decremented.


4  Dispatch descriptor
======================

Each kernel dispatch packet produces one descriptor on ``wgd_disp_desc``. Its
fields are listed below. Segment sizes are not forwarded.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 8:0
     - dispatch id, the global completion entry of the packet
   * - 10:9
     - dimensions
   * - 15:11
     - queue number, zero-extended
   * - 63:16
     - ``kernel_object[47:0]``
   * - 111:64
     - ``kernarg_address[47:0]``
   * - 127:112
     - ``workgroup_size_x``
   * - 143:128
     - ``workgroup_size_y``
   * - 159:144
     - ``workgroup_size_z``
   * - 191:160
     - ``grid_size_x``
   * - 223:192
     - ``grid_size_y``
   * - 255:224
     - ``grid_size_z``


5  Queue operation
==================

5.1  Indices
------------

Each queue keeps the indices listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Index
     - Width
     - Meaning
   * - read index RI
     - 64
     - packets retired, returned on ``mf_rdidx``, written by the driver
   * - write index WI
     - 16
     - packets made available by doorbells
   * - fetch index FI
     - 16
     - next packet to fetch
   * - head index HI
     - 16
     - next packet to pick

The ring holds ``2^RING_SIZE`` packets from the ring base line address. Packet
``i`` lies at line ``RING_BASE + (i mod 2^RING_SIZE)``.

5.2  Enabling a queue
---------------------

The driver writes the ring base, ring size and read index of a disabled, idle
queue, then sets ``CONTROL.ENABLE``. When the core sees the enable rise it sets
WI, FI and HI to ``RI[15:0]`` and clears the queue's slot-valid bits, pending
fetches, re-fetch state, slot counter, entry counter and acquire-done flag. A
doorbell presented after the transfer of the enabling write's response is judged
against these indices. The ring base and ring size have no reset value, so they
must be written before the first enable.

5.3  Doorbells
--------------

A doorbell carries a queue ``q`` and a value ``v``. It is accepted only when it
moves WI forward inside the ring window. The conditions are listed below.

* ``q`` is below ``NUM_QUEUES`` and the queue is enabled.
* ``0 < (v - WI) mod 2^16``.
* ``(v - RI[15:0]) mod 2^16 <= 2^RING_SIZE``.
* ``(v - RI[15:0]) mod 2^16 > (WI - RI[15:0]) mod 2^16``.

WI then becomes ``v``. Any other doorbell is ignored without an error, including
a value behind WI that lies inside the ring window. RI here counts every retire
that the block has decided, also one whose ``mf_rdidx`` has not yet transferred
(section 9).

5.4  Fetch and fill
-------------------

The block fetches packet FI of a queue when FI differs from WI and the queue
holds fewer than ``SLOTS_PER_QUEUE`` packets fetched and not yet picked. Queues
are served in round robin, at most one request a cycle. The request carries the
packet's line and a tag equal to the queue's next global slot. FI then advances
by one. A slot is pending from its fetch until the last beat of its fill.

The fabric answers each fetch with two beats, in any order among fetches. The
two beats of one fetch are consecutive transfers on the fill port. Beat 0 has
``mf_fill_last`` low and beat 1 has it high. A fill whose header type is not
INVALID makes its slot valid when beat 1 is taken, or one cycle later when that
cycle is taken by a pick.

5.5  INVALID headers
--------------------

A fill whose header type is INVALID leaves its slot not valid. The block then
issues the same fetch again, with the same line address and tag, ahead of the
queue's own new fetches, until the packet arrives with a valid header. Queues
are served in the round robin of section 5.4, so a queue's re-fetches never
delay the fetches of another queue beyond its turn. A re-fetch is issued
only while its queue is enabled. Disabling the queue drops re-fetches that have
not been issued, and a dropped re-fetch does not keep the queue busy.

5.6  Pick
---------

The block picks packets for dispatch, one at a time, from the heads of the
queues. A queue is eligible when it is enabled, not halted, its head packet is
valid with type 2 or 3, and no hold applies. The holds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Hold
     - Applies while
   * - barrier bit
     - the head packet has its barrier bit set and the queue has any completion
       entry that has not retired
   * - acquire
     - the head packet has an acquire scope other than none and its acquire has
       not been acknowledged
   * - barrier slot
     - the queue's barrier-AND slot holds a packet whose dependencies are not all
       satisfied
   * - completion window
     - the queue has ``ENTRIES_PER_QUEUE`` entries that have not retired
   * - credit
     - the head packet is a kernel dispatch and no credit is left
   * - header invalidate
     - ``mf_inv`` holds a write that has not been accepted, which holds every
       queue

Eligible queues are served in round robin. At most one packet is picked in any
two cycles, so descriptors never appear in two consecutive cycles. A picked
packet advances HI, takes the queue's next completion entry, and, for a kernel
dispatch, takes one credit. The descriptor of a kernel dispatch is presented on
``wgd_disp`` with the packet's completion entry as its dispatch id.

5.7  Header invalidate write
----------------------------

Each pick issues one posted write on ``mf_inv`` for the line of the picked packet,
``RING_BASE + (HI mod 2^RING_SIZE)`` before HI advances. The fabric writes the
INVALID type code (1) into the header type field of that line. The read index
that retires the packet is never presented on ``mf_rdidx`` before that packet's
``mf_inv`` has transferred.

5.8  Acquire fences
-------------------

A head packet with an acquire scope other than none needs an acquire-invalidate
before it is picked. The block issues ``l2_fence`` with id ``{0, q}`` once every
other hold on the packet, except credit and header invalidate, is clear. Scope
agent (1) is sent as 0, and scope system (2 or 3) as 1. The acknowledge sets the
queue's acquire-done flag, which lets the packet be picked, and the pick clears
it. At most one acquire is outstanding per queue.

5.9  Barrier-AND packets
------------------------

A barrier-AND packet is picked into its queue's barrier slot. It takes a
completion entry and no credit, and produces no descriptor. Each handle that is
not zero is looked up in the signal cache. A miss sends one read on ``sig_req``
with op 0. When every handle is satisfied, the packet's completion entry is done
and the slot frees.

The satisfaction of a handle follows two rules. A handle is satisfied only by a
value of 0 that its signal held at some cycle at or after the pick, the value
being given by the L2's writes on ``sig_upd``. A handle whose signal holds 0
from the pick onward, or is written with 0 and not written again afterwards, is
always satisfied. Once satisfied, a handle stays satisfied. The number of reads
sent is free within the limit of one per handle.

5.10  Completion and retire
---------------------------

A kernel dispatch entry is done when ``wgd_cpl_id`` names it. Completion events
may arrive in any order, from the cycle in which the descriptor is presented.
Each queue retires its entries in the order they were taken, once the oldest is
done. A retire without a release fence presents the completion signal's decrement
on ``sig_req`` (op 1, only for a nonzero signal) and the new read index on
``mf_rdidx``. Each retire adds one to RI, and ``mf_rdidx_index`` carries the new
RI. Decrements take priority over reads on ``sig_req``.

An entry counts as retired, for the holds of section 5.6, IDLE and QUEUE_DONE,
once its decrement and read index have been passed to their ports, which for an
entry with a release follows its acknowledge. RI advances earlier, at the retire
decision (section 9).

5.11  Release fences
--------------------

A retiring entry whose release scope is not none first sends one release-flush on
``l2_fence`` with id ``{1, q}`` at its own scope. Flushes are never shared
between entries, and at most one release is outstanding per queue. On the
acknowledge the entry's decrement and read index are presented. Entries of the
queue behind it are decided while it waits, up to six entries of one queue in
all, and their outputs follow its own. The queue's next release-flush is
presented no earlier than the cycle after the acknowledge of the one before.
It waits longer while the entries of its queue ahead of it could not retire
within the bound below once it is acknowledged.

If ``l2_ack_valid`` is high in cycle ``t`` with the id of a release,
``sig_req_valid`` with the decrement and ``mf_rdidx_valid`` with the read index
are high no later than cycle ``t + 6``, while ``sig_req_ready`` and
``mf_rdidx_ready`` are held high and the packet's ``mf_inv`` has transferred
before the acknowledge. A release is pending from its acknowledge until its
decrement and read index have been presented, and acknowledges whose pending
spans overlap form one run. Each cycle of the run in which ``sig_req_ready`` or
``mf_rdidx_ready`` is low adds one cycle to the bound, and the first such cycle
adds one more, for the record that waits in the output register.

5.12  Idle, halt and done
-------------------------

A queue is IDLE when it has no fetch pending, no completion entry outstanding, no
acquire outstanding and no pick in flight. Packets held in valid slots do not
count. An acquire stays outstanding until acknowledged, also after the queue is
disabled.

A head packet of an unsupported type halts its queue. The block sets
``CONTROL.HALT`` and bit ``q`` of QUEUE_ERROR, and the packet stays at the head.
To skip it, the driver disables the queue, waits for IDLE, writes the read index
past the packet and writes CONTROL with ENABLE set and HALT clear. Writing HALT
to 1 also stops picks for the queue.

The halt event and a CONTROL write of 0 to the same queue reach the register
block in either order. After such a write HALT therefore reads 0 or 1 while the
unsupported packet is still at the head, and bit ``q`` of QUEUE_ERROR may be set
after the write. The driver must allow both outcomes. The skip procedure works in
either case, because its last write clears HALT and the new head lies past the
packet.

Bit ``q`` of QUEUE_DONE is set when a retire leaves queue ``q`` with ``RI[15:0]``
equal to WI and nothing outstanding.

5.13  Sustained rate
--------------------

The block processes one packet every two cycles across the active queues,
450 M packets/s at 900 MHz. The rate holds with all queues active under the
conditions listed below.

* Every queue is active with packets ready in its ring.
* The fabric answers every fetch after 64 cycles with both beats back to back.
* The readies of the fetch, invalidate, read-index, fence and signal request
  ports stay high.
* The mix sits at fixed places in every 16 packets of a queue. Packet ``i`` of
  queue ``q`` takes place ``(i + 5q) mod 16``. Places 1, 5, 9 and 13 carry an
  agent release with a completion signal, and place 9 also carries an agent
  acquire. Place 3 is a barrier-AND with one or two handles on signals that
  hold 0, and its other handles are 0. Every other packet is a kernel dispatch
  without fences.
* Credits and completion events return promptly.
* Each queue's release round trip, from the transfer of the request to the
  acknowledge, is at most 74 cycles with 12 queues active, where a queue
  releases once every 96 cycles and the L2 model answers in 16 to 64. With
  four active queues, which release once every 32 cycles, it is at most 24
  cycles. At 24 queues the rate held up to 140 cycles.

The workload run measures ``cycles_per_packet`` over a steady window of at least
2,000 cycles, and ``release_latency_cycles`` as the longest acknowledge to
decrement time seen. The round trips above are the longest at which each of
seeds 1 to 3 kept 2.000 cycles per packet, with a release on every fourth
packet, no other fences and no barrier-AND packets. The windows are 24,000
cycles at 12 and 24 queues (``make release-rtt`` at commit 0708a47) and 2,400
cycles at four queues (the release-rate window of ``+test=release_order``). The
rate falls beyond them, because a release waits to be sent until the records
ahead of it can leave within the release bound (section 5.11). At 24 queues
single seeds also lost the rate at 142 and 160 cycles.

With four or eight active queues and the same packet mix the rate is missed.
Fence acknowledges and signal read answers then come 16 to 24 cycles after their
request, inside the interval between one queue's releases (32 cycles at four
queues, 64 at eight). Each barrier-AND takes its one or two handles at random
from eight signals of its queue that hold 0. Queues 0 to 3 are active in the
four-queue window and queues 0 to 7 in the eight-queue window. Each window is
2,400 cycles long and begins 8,000 cycles after its queues are started, once
the completion windows have filled and the rate is steady. The ranges over 16
seeds at 12 queues, from ``make perf-seeds`` at commit 0708a47, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Active queues
     - L2 acknowledge (cycles)
     - Cycles per packet
   * - 4
     - 16 to 24
     - 2.007 to 2.058
   * - 8
     - 16 to 24
     - 2.000 to 2.007

The four-queue figure, and the eight-queue figure at 2 of the 16 seeds, are a
listed miss against the target. The analysis of
earlier runs in the run record Four-queue throughput runs found that acquire
round trips and barrier look-ups hold each head for about a third of the
cycles at four queues, and that all four heads are then held at once in about
1.3% of the cycles, in which no pick is possible. Plain dispatch packets reach
2.00 cycles per packet with four active queues, also with a release on every
fourth packet acknowledged 24 cycles after its request.


6  Registers
============

6.1  Access
-----------

Registers are 32 bits wide at 12-bit byte addresses, and address bits 1:0 are
ignored. The slave handles one transaction at a time. A write is taken when
``axi_awvalid`` and ``axi_wvalid`` are both high, and a write and a read
presented together are served write first. Each access to a core register
(RING_BASE, RING_SIZE and READ_INDEX) goes through the core and takes several
cycles, and the response time is free. Bits not listed read 0 and ignore writes.
A write to a read-only register is answered OKAY and changes nothing.

6.2  Block registers
--------------------

The block registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0001_100C
     - [7:0] ``NUM_QUEUES``, [15:8] ``DISPATCH_CREDITS`` (16), [31:16] version
       0x0001
   * - 0x004
     - STATUS
     - W1C, RO
     - 0
     - [0] CORE_RESET_SEEN (W1C), set in every cycle in which the register block
       sees the core in reset. [1] CORE_IN_RESET (RO), the core is in reset.
   * - 0x008
     - ERROR
     - W1C
     - 0
     - [0] STRAY_FILL, [1] STRAY_ACK, [2] STRAY_CPL, [3] EXTRA_CREDIT
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] queue error, [1] queue done, [2] block error, [3] core reset
   * - 0x010
     - QUEUE_ERROR
     - W1C
     - 0
     - bit ``q`` set when queue ``q`` halts on an unsupported packet
   * - 0x014
     - QUEUE_DONE
     - W1C
     - 0
     - bit ``q`` set when queue ``q`` drains (section 5.12)

The ID reset value is shown for 12 queues. It reads 0x0001_1010 at 16 queues and
0x0001_1018 at 24.

6.3  Queue registers
--------------------

Queue ``q`` has the registers below at ``0x100 + 0x20*q`` for ``q`` below
``NUM_QUEUES``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] ENABLE, [1] HALT (also set by hardware)
   * - 0x04
     - STATUS
     - RO
     - 1
     - [0] IDLE, [1] HALTED (reads HALT)
   * - 0x08
     - RING_BASE_LO
     - RW
     - none
     - ring base line address bits 31:0
   * - 0x0C
     - RING_BASE_HI
     - RW
     - none
     - [13:0] ring base line address bits 45:32
   * - 0x10
     - RING_SIZE
     - RW
     - none
     - [4:0] log2 of the ring size in packets, 4 to 16
   * - 0x14
     - READ_INDEX_LO
     - RW
     - 0
     - RI bits 31:0
   * - 0x18
     - READ_INDEX_HI
     - RW
     - 0
     - RI bits 63:32

Writing ENABLE from 0 to 1 starts the queue (section 5.2). Writing it from 1 to 0
is always accepted and stops fetches and picks for the queue. Packets already
picked complete and retire. The two halves of READ_INDEX are read separately, so
a driver that reads an enabled queue reads the high half again to detect a carry.

6.4  Error responses
--------------------

An access answered with SLVERR changes nothing, and a read answered with SLVERR
returns 0. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Condition for SLVERR
   * - any write
     - ``axi_wstrb`` is not ``4'b1111``
   * - any access
     - the address is not in the map, including queues at or above
       ``NUM_QUEUES`` and offsets 0x1C of each queue
   * - CONTROL write with ENABLE 1 while ENABLE is 0
     - the queue does not read IDLE, or the core is in reset
   * - RING_BASE_LO, RING_BASE_HI, RING_SIZE, READ_INDEX_LO and READ_INDEX_HI
       writes
     - the queue is enabled or does not read IDLE
   * - RING_SIZE write
     - bits 4:0 are below 4 or above 16
   * - RING_BASE_LO, RING_BASE_HI, RING_SIZE, READ_INDEX_LO and READ_INDEX_HI
       accesses
     - the register block sees the core in reset when it decides the response
       (section 9)

6.5  Interrupt
--------------

The interrupt is the registered level below, on ``ctrl_clk``.

``irq = (|QUEUE_ERROR & IRQ_ENABLE[0]) | (|QUEUE_DONE & IRQ_ENABLE[1]) |
((ERROR != 0) & IRQ_ENABLE[2]) | (CORE_RESET_SEEN & IRQ_ENABLE[3])``

The driver clears it by writing 1 to the bits that raised it, or by clearing
their enables.


7  Resets
=========

7.1  Reset timing
-----------------

Both resets are asserted asynchronously at their pins and synchronized in their
own domains. A reset takes effect at the second edge of its clock after the
pin falls, and ends at the second edge after the pin rises. Each pin must stay
low for at least four cycles of its clock, with the clock running. No port
accepts a transfer while the logic behind it is in reset. In every cycle from
the edge at which the reset takes effect to the edge at which it ends, readies
are low, valid outputs are low, and inputs without a ready are ignored. The
doorbell and fill readies are high from the edge at which the core reset ends.

7.2  Core reset alone
---------------------

The core reset is also the reset of the memory fabric, L2 and dispatcher
interfaces, so no response crosses it. It clears all queue state in the core.
Every read index returns to 0, the credit count to 16 and the signal cache to
empty. While the core is in reset the ``mf_*``, ``l2_*``, ``sig_*`` and
``wgd_*`` ports are in their reset state, and the register block clears every
ENABLE and HALT, holds them at 0 and sets CORE_RESET_SEEN. The AXI port stays
live. Accesses to RING_BASE, RING_SIZE and READ_INDEX get SLVERR (section 6.4),
and accesses to block registers are served. An access that the reset meets in
flight is answered as section 9 states. Every queue reads IDLE. After the
reset ends the queues stay disabled until the driver enables them. The
descriptor register files are not reset and keep their contents.

7.3  Control reset alone
------------------------

The control reset resets the register block alone. Its AXI port and ``irq`` are
in their reset state, and a transaction in progress is abandoned without a
response. Every ENABLE, HALT, error, status and interrupt-enable bit returns to
0, so every queue reads disabled. The core stops fetching and picking for every
queue. Fills of fetches already issued are taken, and packets already picked
complete and retire with their fences, decrements and read-index returns. Events
from the core that occur while the register block is in reset are not recorded.
Whether an event caused in the last two ``ctrl_clk`` cycles of the control reset
is recorded is free. Read indices and the descriptor register files keep their
values.

7.4  Both resets
----------------

The two resets may be asserted in the same cycle or overlap in either order.
While both are in effect every port is in its reset state, a transaction in
progress on the AXI port is abandoned without a response, and the core loses
all queue state as in section 7.2. Between the end of the first reset and the
end of the second, the port behind the reset that ended is live and the other
is still in its reset state. The outcome at the ports and registers depends on
which reset ends first, and is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Control reset ends first
     - Core reset ends first
   * - ports until the second reset ends
     - AXI port and ``irq`` live. ``mf_*``, ``l2_*``, ``sig_*`` and ``wgd_*``
       in their reset state.
     - ``mf_*``, ``l2_*``, ``sig_*`` and ``wgd_*`` live with every queue
       disabled. AXI port and ``irq`` in their reset state.
   * - first AXI access after the control reset ends
     - served. A RING_BASE, RING_SIZE or READ_INDEX access gets SLVERR and a
       read returns 0. A CONTROL write with ENABLE 1 gets SLVERR.
     - served as without a reset. READ_INDEX reads 0.
   * - STATUS
     - 0x3 while the core is in reset, then 0x1 until CORE_RESET_SEEN is
       cleared
     - 0x0
   * - ERROR, IRQ_ENABLE, QUEUE_ERROR, QUEUE_DONE, ``irq``
     - 0
     - 0
   * - CONTROL and queue STATUS of every queue
     - 0 and 0x1
     - 0 and 0x1
   * - read indices
     - 0 once the core reset ends
     - 0
   * - descriptor register files
     - values written before the resets
     - values written before the resets

CORE_RESET_SEEN is set only when the register block sees the core in reset
after its own reset has ended. It reads 1 when the core reset ends at the same
edge as the control reset or later, and 0 when the core reset ends earlier.
Pins that rise in the same ``clk`` cycle therefore leave it at 0. A core reset
that ends first is not shown in STATUS and raises no interrupt, but every read
index reads 0 after it. In both orders the queues stay disabled until the
driver enables them, and a doorbell before the enable is ignored.

7.5  After reset
----------------

An access in the first cycle after a reset ends is served. The first AXI
transaction after the control reset ends is accepted normally. A doorbell in the
first cycle after the core reset ends is ignored, because every queue is
disabled.


8  Stray responses and extra credits
====================================

Responses that match nothing are dropped and flagged. Each case is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Input
     - Stray when
     - Flag
   * - ``mf_fill``
     - its tag has no pending fetch. Both beats are dropped.
     - STRAY_FILL
   * - ``l2_ack``
     - its queue is at or above ``NUM_QUEUES``, or it has no fence of that op
       outstanding
     - STRAY_ACK
   * - ``wgd_cpl``
     - its entry has no kernel dispatch waiting for completion. This includes
       unused ids, barrier-AND entries and a second event for one entry.
     - STRAY_CPL
   * - ``wgd_credit_valid``
     - the credit count would exceed 16
     - EXTRA_CREDIT

The credit count falls at the pick, five cycles before the descriptor is
presented. A credit is counted in the cycle after it reaches the pins, so one
returned six cycles before a descriptor is presented meets that descriptor's
pick. An extra credit returned while descriptors are in flight is therefore
flagged only when the count would pass 16, at the latest when the last
outstanding credit returns. An acknowledge is valid from the cycle after its
request transferred. An acknowledge in the same cycle as the transfer of its
request is outside the protocol, and its outcome is not specified. A fill for a
fetch that has not transferred, and a completion event before its descriptor is
presented, are outside the protocol, and their outcome is not specified.


9  Requests that meet
=====================

The outcome of two requests that meet on one address or resource is listed
below. Where the table says the order is free, the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - doorbell and fetch of one queue in one cycle
     - The fetch uses WI before the doorbell. Packets added by the doorbell are
       fetched in later cycles. No fetch goes beyond the accepted WI.
   * - doorbell and retire of one queue
     - The doorbell window is judged against RI as advanced at the retire
       decision, not at the ``mf_rdidx`` transfer. While a release entry waits
       for its acknowledge, an entry decided behind it waits for it, or a read
       index waits on ``mf_rdidx``, a doorbell ``2^RING_SIZE`` ahead of the
       advanced RI is accepted and one a packet further is ignored. A retire
       without a release is decided after its entry is done and before its
       ``mf_rdidx_valid`` rises, also while a release ahead of it in its queue
       waits for its acknowledge, in a cycle that the ports do not show. A
       retire with a release is decided after its entry is done and no later
       than its release-flush is presented. A doorbell at the window edge in
       either interval may be accepted or ignored.
   * - doorbell and enable of one queue
     - A doorbell presented after the enabling write's response is judged against
       the new indices. One presented earlier may be ignored.
   * - fill and pick of one slot
     - They never meet. A slot is written only while not valid and read only
       while valid, and no pick shares a cycle with a ring write. A pick reads
       the packet it picked even if a new fetch for the slot follows at once.
   * - fill and enable of its queue
     - They never meet. A pending fetch keeps the queue from reading IDLE, so
       the enable is refused.
   * - signal update, look-up and allocation of one line
     - An update takes the tag port ahead of a look-up, and the look-up then
       counts as a miss. A look-up sees the newest of the cache, the writes in
       flight to its line and the updates taken since it started. The first
       update that matches a waiting miss allocates the line, and later
       matching updates write the same way. The handle rules of section 5.9
       hold in every order.
   * - two updates to one address
     - They arrive in different cycles. The line holds the value of the later
       one.
   * - decrement and update of one signal
     - The cache does not change on a decrement. The L2 orders the decrement
       against other writes, and its result arrives as an update in that order.
   * - completion event and retire of one entry
     - The event marks the entry done. The entry retires in a later cycle.
       An event for an entry already done or retired is a stray.
   * - acknowledge and fence issue of one queue
     - A queue's next fence of one op is issued only after the acknowledge of
       the previous one has been taken. Acquire and release of one queue are
       independent, and their order is free.
   * - acquire acknowledge and disable of its queue
     - The acknowledge is taken and sets acquire-done. The queue reads IDLE only
       after it. The next enable clears acquire-done.
   * - AXI descriptor write and fetch read of one queue
     - They never meet. Descriptor writes are accepted only for a disabled idle
       queue, and such a queue has no fetch.
   * - AXI descriptor read and fetch reads
     - The AXI read takes the read port ahead of the fetches. Their order is
       free.
   * - AXI access to RING_BASE, RING_SIZE or READ_INDEX and core reset
     - The register block decides the response at the ``ctrl_clk`` edge at
       which BVALID or RVALID rises, and sees the core reset one ``clk`` cycle
       after the reset takes effect. If the reset took effect two or more
       ``clk`` cycles before that edge and had not ended two cycles before it,
       the access gets SLVERR and a read returns 0. A reset that takes effect
       in the last ``clk`` cycle before that edge, or later, is not seen. The
       access is then answered as without the reset, and a read returns the
       value from before the reset.
   * - AXI READ_INDEX write and core reset
     - The response follows the row above. The reset clears RI whatever the
       response, also after a write answered OKAY in the last ``clk`` cycle
       before the reset is seen, so READ_INDEX reads 0 after the reset. A
       RING_BASE or RING_SIZE write answered OKAY stays in the descriptor
       register file, which the reset does not clear.
   * - AXI ENABLE write and core reset
     - If the register block sees the core in reset when it takes the write,
       the write gets SLVERR. ENABLE is cleared by the reset in every case.
   * - AXI read-index write and retire of one queue
     - They never meet. The write is accepted only for a disabled idle queue.
   * - AXI read-index read and retire of one queue
     - RI advances in the cycle the block decides the retire, before the
       entry's ``mf_rdidx`` transfers. For an entry with a release, the retire
       is decided no later than its release-flush is presented on
       ``l2_fence``. A read can therefore
       return an index whose ``mf_rdidx`` return is still in flight.
   * - W1C write and hardware set of one bit in one cycle
     - The set wins and the bit stays 1.
   * - CONTROL write clearing HALT and a hardware halt in one cycle
     - The halt wins and HALT stays 1. In other cycles their order is free
       (section 5.12).
   * - ENABLE cleared while packets are in flight
     - Packets picked before the core sees the disable complete and retire. No
       packet is picked after it.
   * - credit return and dispatch pick in one cycle
     - Both count. The credit is extra only if the count would exceed 16.


10  Output order
================

The testbench compares outputs queue by queue. The orders that the block
guarantees are listed below. Across queues every order is free.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Order within one queue
   * - ``mf_fetch``
     - New fetches in index order, with tags following the slot counter. A
       re-fetch repeats an earlier request and may follow later ones.
   * - ``mf_inv``
     - packet order
   * - ``wgd_disp``
     - packet order of the kernel dispatch packets
   * - ``l2_fence`` acquire
     - packet order
   * - ``l2_fence`` release
     - retire order
   * - ``sig_req`` decrement
     - retire order
   * - ``sig_req`` read
     - free
   * - ``mf_rdidx``
     - retire order, RI rising by one each time

Between ports the block guarantees three orders for one packet. Its acquire is
acknowledged before its ``mf_inv`` is presented, its ``mf_inv`` transfers before
its ``mf_rdidx``, and its release is acknowledged before its decrement and read
index. A retiring entry's decrement on ``sig_req`` and its read-index return on
``mf_rdidx`` leave on separate ports with no order between them.
