=============================
Ember-CP Block Specification
=============================


1  Design
=========

Ember-CP is the architected-queue packet processor of the integrated GPU. It
fetches 64-byte packets from the hardware queues in host memory, keeps them in
an on-chip ring cache, parses kernel dispatch and barrier-AND packets, resolves
barrier dependencies against a signal cache that snoops every signal write at
the L2, applies acquire and release fences at the L2, sends dispatch
descriptors to the workgroup dispatcher and retires packets in order per queue.
Packet formats follow the HSA Platform System Architecture Specification,
section 2.9.

The block is one flat partition on ASAP7, built from the yield-approved cell
list. Its main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - top module
     - ``ember_cp``
   * - hardware queues
     - ``NUM_QUEUES`` = 12, legal 12 to 24 (section 12)
   * - ring cache
     - 256 slots of 64 bytes
   * - completion table
     - 512 entries
   * - signal cache
     - 4 ways by 128 sets of 64-bit values
   * - core clock ``clk``
     - 900 MHz, 1.111 ns
   * - control clock ``ctrl_clk``
     - 450 MHz, 2.222 ns
   * - instances
     - about 48,000 (plan estimate). The first synthesis at 12 queues gives
       76,694 cells with 16,521 flip-flops (run R2).
   * - SRAM macros
     - 18

The ports, packet and descriptor formats, queue rules and registers are given in
the Ember-CP Interface Specification. This document gives the structure behind
them, its timing and the physical plan.


2  Units and pipeline
=====================

2.1  Units
----------

The packet path runs west to east and the retire path east to north. Each unit
is one RTL module, and each macro sits behind a wrapper. The units are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Unit
     - Function
     - Main state
   * - intake
     - Doorbells and the doorbell window, per-queue write and fetch indices,
       round-robin fetch scheduler, fill capture with beat-0 staging, re-fetch
       of slots whose header read INVALID. Owns the two descriptor register
       files.
     - indices, slot counters, 256 pending bits, 256-bit staging register
   * - ring cache
     - Four 256x128 macros written and read a 512-bit line at a time. Slot-valid
       bits and a 7-bit side-table code per slot (class, barrier bit, acquire
       and release scope) captured from beat 0.
     - 4 macros, 256 valid bits, 256 side-table codes
   * - picker
     - One-cycle round-robin pick from registered eligibility, holds, head slot
       per queue, header invalidate output.
     - head slots, flags, ``mf_inv`` register
   * - parser
     - Decodes the 512-bit packet into the descriptor, or into the five
       dependency handles of a barrier-AND.
     - two pipeline registers
   * - dispatch
     - Descriptor output register at the east edge, credit counter, completion
       event capture.
     - 257 output flops
   * - tracker
     - One barrier slot per queue with five handles and their satisfied bits.
       First look-up in the signal cache, then a compare of every waiting
       handle with every accepted update.
     - ``NUM_QUEUES`` x 5 handles of 45 bits
   * - signal cache
     - Four ways by 128 sets in eight 128x64 register files, one tag and one
       value file per way. Writes updates that hit, and allocates on the first
       update that matches a live miss register.
     - 8 macros, miss registers, replacement pointers
   * - fence
     - Acquire-invalidate issue when it is the last hold on the head. One
       release-flush per releasing entry at the entry's own scope.
     - one acquire and one release id per queue
   * - completion
     - 512 entries in two banks interleaved on entry bit 0, each bank one
       256x64 and one 256x32 macro. Done bits, in-order retire, decrement and
       read-index outputs, 64-bit read index per queue in flops.
     - 4 macros, 512 done bits, release records
   * - registers
     - AXI4-Lite slave on ``ctrl_clk``. Enables, halts, status, errors and
       interrupt in flops. Descriptor writes go straight to the register files,
       and reads of core registers go through a core port on ``clk``.
     - control flops

2.2  Packet path
----------------

The packet path is derived below, with cycle P the pick. The descriptor reaches
the pins five cycles after the pick.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - Cycle
     - Unit
     - Work
     - Registered at the end
   * - P-1
     - picker
     - eligibility of every queue from its state and holds
     - eligibility vector
   * - P
     - picker
     - round-robin choice, head slot to the ring macro address, every hold set
     - HI, credit count, entry allocation, barrier slot busy, ``mf_inv``
       register. The macros sample the address.
   * - P+1
     - ring cache
     - 512 bits leave the macros 240 ps after the edge (estimate, typical-only
       view)
     - read-data register beside the macros
   * - P+2
     - parser
     - type, fields and handles extracted
     - parse register
   * - P+3
     - parser
     - descriptor assembled, completion entry and barrier handles written to
       the back units
     - descriptor register east of the ring
   * - P+4
     - dispatch
     - transport to the east edge
     - output register at the east edge
   * - P+5
     -
     - ``wgd_disp_valid`` and ``wgd_disp_desc`` at the pins
     -

Because the pick reads eligibility registered in the cycle before, the holds it
sets are seen by the next eligibility register at the end of P+1. The next pick
can therefore come at P+2 at the earliest, which gives at most one pick in any
two cycles. The ring macros are single-port, so a pick and a ring write never
share a cycle. A line write that meets a pick cycle waits one cycle in a beat-1
holding register in the intake, and no pick can come in that cycle. Beat 0 stays
in the staging register meanwhile, because the next beat 0 lands at the end of
that cycle at the earliest. ``mf_inv_valid`` rises at P+1, and a queue counts a
pick as in flight from P to P+3.

2.3  Release path
-----------------

Every entry is decided at the end of the retire pipeline and kept as a record
with its signal address and new read index, and an entry with a release sends
its flush at that decision. Records wait in one store of 24 places in decision
order. A record leaves when it is the oldest of its queue and holds no
unacknowledged release, so the entries behind a release are decided during its
round trip and leave right after it. The fence unit keeps a queue's next
release behind the one outstanding and sends it no earlier than the cycle of
that acknowledge. It also holds the release until its own acknowledge would
find it free to leave within the bound, by the rule of admission below. A
release with no plain record of its queue ahead of it then costs the L2 round
trip plus two cycles, or three when an acquire of another queue takes
``l2_fence`` in that cycle. A release that finds the fence unit's place taken is turned back with
the entries of its queue behind it, and issued again once the place is free.
An entry whose header invalidate still waits at the west port is not issued to
the retire pipeline, so no record waits for ``mf_inv`` in the store or the
output register.

The release path is derived below, with cycle A the acknowledge at the pins. No
table read and no signal-cache compare remains after the acknowledge. The
decrement is an atomic at the L2, and its result reaches the signal cache as an
ordinary update.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Registered at the end
   * - A
     - ``l2_ack_valid`` and ``l2_ack_id`` at the north pins
     - acknowledge register below the north macro row
   * - A+1
     - id matched to the queue's outstanding release, the oldest open release
       record of the queue marked acknowledged
     - record flags
   * - A+2
     - choice of the leaving record, acknowledged queues first, and the read
       index of the record's queue with its increment
     - record output register with the read index
   * - A+3
     - decrement and read index into the output registers
     - ``sig_req`` and ``mf_rdidx`` output registers
   * - A+4
     -
     - ``sig_req_valid`` (decrement) and ``mf_rdidx_valid`` at the pins

The path needs four cycles against the bound of six when the release is the
first record to leave. The queues of acknowledged releases leave first, in the
order of their acknowledges, each up to and including its release, and other
records leave oldest first. Decrements take ``sig_req`` ahead of cache reads.
The two spare cycles are kept for the records that may stand ahead of a
release, which the rule of admission bounds.

* A release with no plain record of its queue ahead of it may be sent. Only
  acknowledged releases stand ahead of it, and its acknowledge adds one record
  to the work of the acknowledged queues.
* A release with plain records ahead of it may be sent only while no
  acknowledged release waits in the store, and while the plain records ahead of
  all sent releases, its own included, number two at most.

Acknowledges are marked at most one a cycle and one record leaves each cycle.
Once the store holds no acknowledged release, the work of the acknowledged
queues grows only by the plain records admitted before, so it never exceeds
three records. Each acknowledged release therefore leaves by A+4 and reaches
the pins by A+6 while the output readies stay high.

Records are sized from the release chain. A queue's next release must be decided
before the acknowledge of the one ahead, so with a release on one packet in four
a queue holds up to five records, and six are allowed. Queues with a release
open may fill 20 of the 24 places, and the last four are left to the other
queues, so one queue whose acknowledge is late does not stop the others.

2.4  Signal cache and coherence
-------------------------------

The signal cache holds 4 ways of 128 sets. The set is address bits 9:3, and the
tag word holds address bits 47:10 and a valid bit. An update at the ``sig_upd``
pins in cycle U0 enters the port register, reads the four tag files in U1, is
captured beside the macros in U2, and is compared and written in U3. A look-up
registered in L0 reads the tag and value files in L1, is captured in L2 and is
decided in L3. These stages are derived in section 3.1. Signal coherence rests
on the rules below.

* The L2 sends every signal write on ``sig_upd`` in its own order, so the answer
  to a read is ordered against every later write.
* Updates always win the tag read port. A look-up whose L1 finds an update in
  the port register counts as a miss.
* A hit wins. An update that hits writes only the value file of the hit way,
  even when a miss register for its address is live, and that register ends.
* A look-up that misses takes one of the four miss registers, which holds the
  address and a read-owed bit. The read leaves on ``sig_req`` unless a matching
  update ends the register first. If a miss register is live for the address
  the look-up only waits. If none is free the handle owes the read itself, and
  it goes out without allocation.
* The cache allocates only on an update that matches a live miss register. The
  first such update picks the fill way from its corrected view in U3, an
  invalid way first and else the set's round-robin pointer, which then
  advances. It writes the tag and value of that way, and the miss register ends
  at the end of U3, the cycle the allocation lands.
* A two-entry write history holds the writes of the two previous cycles. It
  corrects the captured words of updates in U3 and of look-ups in L3, so later
  matching updates find a new line through it, and a look-up takes the newest
  of the cache read, the writes in flight to its line and the updates accepted
  since it started.
* From L1 on, a handle in look-up or waiting state compares every update in
  the port register with its address, and one with value 0 satisfies it. A
  decrement never changes the cache.

The register files land a write at the clock edge, and a read in the same cycle
returns the old word. The Murphi models of section 3 check these rules with that
latency, cycle by cycle, and decisions D3 to D5 of section 3.2 fix the hit,
fill-way and miss-register rules above.

The tag files are macros and are not reset, so after a core reset the cache
writes every set invalid in all four tag files, one set per cycle. This takes
128 cycles. Look-ups wait until it is done. Updates meanwhile only read tags and
write values, so they do not conflict with the clearing writes.


.. include:: protocol_models.rst


4  Throughput
=============

The block processes one packet every two cycles, which is 450 M packets/s at
900 MHz. Each packet costs two beats on the 256-bit fill port, one 512-bit ring
write and one 512-bit ring read. The ring macros are single-port and the fill
port carries one beat a cycle, so both are fully used at this rate. The ring
therefore writes whole lines, alternates write and read cycles while fills
stream, and never re-reads a packet. The picker takes type and fences from the
side table instead of the ring.

The other resources keep the margins listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Margin at one packet every two cycles
   * - fetch scheduler
     - One request a cycle against one needed every two cycles.
   * - ring slots
     - A slot is held from its fetch to its pick, and 128 cycles, twice the
       fabric latency of 64 cycles, cover the pipeline and the wait for the
       queue's turn. With four active queues each queue must deliver one
       packet every eight cycles, so each of its 21 slots may be held 168
       cycles. Three active queues would allow 126 cycles, so four is the
       minimum for the slots (section 12).
   * - dispatch credits
     - 16 credits at one descriptor every two cycles cover a credit round trip
       of 32 cycles from pick to credit return.
   * - completion window
     - 42 entries per queue. With 12 active queues an entry may stay 1,008
       cycles, and with four active queues 336 cycles.
   * - release fences
     - One release is outstanding per queue. With 12 active queues and a
       release on one packet in four, each queue releases once every 96 cycles,
       and the rate held for L2 round trips of up to 74 cycles. With four active
       queues the interval is 32 cycles, and the rate held up to 24.
   * - completion macros
     - One entry write and one read per packet across two banks. Interleaving
       on entry bit 0 sends consecutive entries of a queue to alternate banks,
       so each bank is about half used.
   * - signal cache
     - The register files have separate read and write ports. Updates arrive at
       most one a cycle and take the tag read port first, and look-ups use the
       remaining cycles.

The rate is met with all queues active. With four or eight active queues and
the full packet mix it is missed, because acquire round trips and barrier
look-ups can hold every head at once. The measured figures and the listed miss
are given in the Ember-CP Interface Specification, section 5.13.


5  Memories
===========

5.1  Macros
-----------

All 18 macros are the kit's fake SRAMs. Each sits behind a wrapper and has a
behavioral model written in the project. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 16 14 16

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Area (um2)
     - IR power (mW)
   * - ring cache
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - 5,617.9
     - 3.0 each
   * - signal tags and values
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.60
     - 2,247.2
     - 1.2 each
   * - completion table
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - 1,404.5
     - 2.0 each
   * - completion table
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - 702.2
     - 1.2 each
   * - queue descriptors
     - ``fakeregfile_32x46``
     - 2
     - 6.08 x 16.80
     - 204.3
     - 1.2 each
   * - total
     -
     - 18
     -
     - 10,176
     - 30.4

Every macro has its pins on one vertical edge on M4 and obstructs M1 to M4 only.
A macro is flipped (FN) where its pins must face east. The descriptor files are
written on ``ctrl_clk`` and read on ``clk``.

5.2  Macro timing
-----------------

The macro views are typical-only, so every figure in this section is an
estimate. A macro drives its read data 218 ps after the clock edge, or 240 ps
with the 10% derate applied to a typical-only view, and needs 50 ps of setup and
50 ps of hold on every input. An LVT scan flop has a clock-to-output of 66 to
79 ps at the slow corner, so a macro read costs three times a flop's. Every
macro read is therefore registered beside the macro before any logic.

5.3  Hold at macro inputs
-------------------------

The 18 macros have 2,144 address, data and enable inputs. The signal-cache files
are always written a whole word at a time, so their 512 write-mask inputs are
tied, and about 1,600 inputs are driven by flops. The kit's hold buffers (HB)
are excluded by the cell list (section 8), so hold is repaired with ordinary
buffers, the smallest being 0.073 um2. To reduce the repair, the macro clock
pins are driven by a buffer of their own from the register tree ahead of its
leaves, about 40 ps early.
The flop's clock-to-output at the fast corner then covers most of the 50 ps.
The remaining hold buffers are budgeted at 5,000 cells and 400 um2 and are
placed beside the macro pins. These figures rest on the typical-only views and
are estimates.
On run R11, and on run R12, which shares its stages up to the ECO and whose
ECO made the same edits, the flow placed 5,998 hold buffers, 5,826 up to
global routing and 172 in the ECO, over the budget. They repair register and
port paths as well as the macro inputs. From the repair stage on, the flow counts the port
budgets from sign-off's reference registers, and no hold miss on R11's
routed wires was a path from an input port (on run R9, without that, 407 of
420 were).


6  Clocks and resets
====================

6.1  Clocks
-----------

``clk`` has a period of 1.111 ns. ``ctrl_clk`` is derived from it outside the
block by division by two and has a period of 2.222 ns. Its rising edges arrive
within 20 ps of those of ``clk`` at the pins, which the constraints model as a
source latency of plus and minus 20 ps on ``ctrl_clk``. The two clocks are timed
together as related clocks. A path from ``ctrl_clk`` to ``clk`` is captured at
the next ``clk`` edge, and a path from ``clk`` to ``ctrl_clk`` launched on the
odd ``clk`` edge is captured one ``clk`` period later. Every crossing is
therefore an ordinary synchronous path of one ``clk`` period, and no crossing
needs a synchronizer. The clock uncertainty is 30 ps for setup and 8 ps for
hold. Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast (FF, 0.77 V, 0 C) corners, with 5% on-chip variation.

6.2  Clock trees
----------------

Each clock has a separate tree from its pin on the south edge, built of BUFx12
cells in the LVT flavour with a BUFx16f root, on clusters of at most 24
registers within 40 um. The tree builder balances the 177 clock-gate branches
against the free registers only coarsely, so the flow corrects the tree in four
steps after it is built. Arrivals are judged on the mean of the SS arrival and
the FF arrival scaled to SS, because setup is met at SS and hold at FF and the
tree's cells and wires scale differently between them.

* The tree of ``ctrl_clk`` gets a chain of BUFx16f cells at its root until its
  mean insertion equals that of ``clk``, so that transfers between the domains
  need little hold repair. The 20 ps source latency of ``ctrl_clk`` is left out
  of the comparison. The chain stops up to 4 ps short, and the branch moves
  below shift both means, so the chain grows again after them while the tree
  of ``ctrl_clk`` is more than 8 ps early.
* Each branch (a clock gate, or a leaf buffer of a free tree) whose registers
  arrive more than 25 ps from the mean is moved to the tree net whose driver
  lands them on the mean, among drivers within 60 um. Branches closer than that
  stay where they are, so that neighbouring registers keep a shared clock path.
* Each scan chain keeps its flops but takes them leaf by leaf, in the order in
  which the chain first meets each leaf. Chain neighbours then mostly share a
  leaf, and their shift paths lose little to on-chip variation. Only scan
  inputs and the scan-out gate's input are reconnected: a buffer between the
  last flop and the gate may also carry that flop's output to functional
  loads, and stays on its net.
* Each macro gets its own buffer beside its clock pins, on the tree net that
  puts the pins about 40 ps ahead of the register mean (section 5.3). The pins
  of four macros at the end of a tree net would otherwise arrive over 100 ps
  late.

The tree nets within reach of a macro seldom give exactly 40 ps, so the lead
that each macro reaches is a result, not a limit. What the lead serves is
held by the macro paths themselves: the read paths launched at the macro
clock and the paths into the macro inputs must meet setup at SS and hold at
FF, which sign-off checks on every path.
On the final extraction of run R12 the leads ranged from -34.6 to +38.6 ps at
SS (``make clock-report``), and every macro path met setup and hold at every
corner in sign-off.

The port budgets are counted from the mean clock arrival at the registers, as
the sign-off SDC procedure measures it. That mean is taken over every register
clock pin, macros left out, at the midpoint of the early and the late arrival,
in each corner. The port registers of an interface can arrive away from that
mean, because they lie at the block edge, far from the tree's centre. Such an
offset is spent from the port path's own slack, which sign-off checks against
the budget at every corner, and sign-off also holds each interface's registers
within 5% of the period (55.6 ps) of their own mean. ``make clock-report``
gives the offsets on the final extraction.
On the final extraction of run R12 the port registers sat up to 102.8 ps
early against the mean of all registers (north, SS), while every port path
met its budget and sign-off's port skew passed (31.6 ps for ``clk`` at SS).

6.3  Resets
-----------

Each reset pin is sampled by a two-flop synchronizer in its domain. Every
flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The core reset drives every unit on ``clk``, and the control
reset drives the register block. The register block holds the queue enables and
halts in flops and clears them while the core is in reset, so the two
domains never disagree about a queue after either reset. One-cycle events from
the core are held until the control side has sampled them. Memories are not
reset. The descriptor files keep their contents, the completion table is
written before it is read, and the signal cache clears its tags after a core
reset (section 2.4). What each reset alone does at the ports is specified in the
Ember-CP Interface Specification, section 7.


7  Scan and modes
=================

The block has two modes. ``func`` is the functional mode. ``shift`` is scan shift
at 10 ns, with both clock pins carrying the test clock in phase and ``scan_en``
high. Scan is full. Every flop is an SDFH cell on one of 16 chains, each chain
within one clock domain, and the longest chain at most 10% above the mean. A
chain holds about 600 flops at the plan estimate of 9,600 flops, and about 1,030
on average at the 16,521 flops of the first synthesis (run R2), so a full load
takes 10 to 11 us. Flops are swapped to scan cells and chains are stitched by
location in the flow, and reordered leaf by leaf once the clock tree is built
(section 6.2). Each chain output is gated by ``scan_en``, so ``scan_out``
reads 0 in ``func`` as the RTL ties it.

Clock gating is inserted by synthesis with ICGx1 cells on every register group
of eight or more bits that shares an enable. Each ICG test enable is driven by
``scan_en``, so every register shifts. The macro chip enables are held off while
``scan_en`` is high, so shifting never writes a macro.


8  Technology change
====================

A build script derives the approved cell list from the installed Liberty and LEF
and applies it as dont-use in synthesis, placement, clock tree synthesis, repair
and fill. The rules are listed below.

* No drive below x1 in any threshold flavour (the xp33, xp5 and xp67 cells).
* No AND-OR or OR-AND gate (AO, AOI, OA, OAI and the A2O1A1 family) with more
  than four inputs.
* No latch outside the ICG cells.
* SLVT only for inverters, buffers, NAND2, NOR2 and flops.
* No flop without a scan twin (``DFFHQx4`` and the asynchronous flops).
* Filler, decap and tap cells stay.

A project script checks every checkpoint against the list and reports the SLVT
share, which must stay at or below 28% of instances. At about 48,000 instances
this allows about 13,400 SLVT cells, and at the 76,694 cells of the first
synthesis (run R2) about 21,500. Flops are LVT. SLVT gates are used only
where a path needs them.


9  Port budgets
===============

The time left inside the block at the slow corner is the period less the
outside delay and the 30 ps setup uncertainty. The budgets and their
consequences are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 10 52

   * - Edge
     - Clock
     - Outside
     - Inside
     - Consequence
   * - east
     - ``clk``, 1,111 ps
     - 720 ps
     - 361 ps
     - Port flops stand at the edge with one buffer to the pin, and the
       descriptor valid passes one gate with the core reset. The descriptor
       gets a full cycle from the register east of the ring to the output
       register (section 2.2).
   * - west
     - ``clk``
     - 500 ps
     - 581 ps
     - Fill input registers within 40 um of the edge.
   * - north
     - ``clk``
     - 450 ps
     - 631 ps
     - Acknowledge and update registers just below the north macro row, 35 to
       45 um from their pins, which leaves room for about 50 ps of wire.
   * - south
     - ``ctrl_clk``, 2,222 ps
     - 1,100 ps
     - 1,092 ps
     - AXI logic near the edge. Every AXI output is a flop, and the readies,
       responses and ``irq`` pass one gate with the control reset.

Placed timing with scan flops, clock gates, 5% on-chip variation and 30 ps
uncertainty must come within 5% of the period, a WNS no worse than -56 ps,
before clock tree work starts. Longer paths are fixed in the RTL.


10  Floorplan
=============

10.1  Outline
-------------

The core outline is a rectangle at 1.3:1 with east and west as the short edges,
at a starting utilization of 53% of cells and macros. The core area is the sum
of cell and macro area divided by 0.53, the width W is ``sqrt(1.3 * area)`` and
the height H is ``W / 1.3``. The floorplan script then rounds H up so that the
north macro row lies on the macro placement grid, and sets W to 1.3 H. The die
adds a margin of 2.16 um on each side. The plan estimate and the first synthesis
at 12 queues (run R2) are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan estimate
     - First synthesis, run R2
   * - standard cells (um2)
     - 7,200
     - 10,829
   * - macros (um2)
     - 10,176
     - 10,176
   * - core area at 53% (um2)
     - 32,800
     - 39,632
   * - core width W, north and south edges (um)
     - 206.4
     - 228.9
   * - core height H, east and west edges (um)
     - 158.8
     - 176.0
   * - aspect ratio
     - 1.30
     - 1.30
   * - die (um)
     -
     - 233.2 x 180.4
   * - utilization at floorplan
     - 53%
     - 52.1%

The plan estimate counted a fifth of about 48,000 instances as scan flops,
9,600 in all. The 16,521 flip-flops of the first synthesis take 4,818 um2 of its
10,829 um2 of cell area. The per-queue state of section 12 accounts for about
5,900 of the flops at 12 queues, and the side table, slot bits, pipeline
registers and done bits for most of the rest. The outline froze at RTL freeze
at a core of 228.852 x 176.04 um and a die of 233.172 x 180.36 um, from run
R3's synthesis, and the floorplan script places it whatever the synthesized
area. It is frozen for the built size of 12 queues.

10.2  Regions
-------------

Macros stand on the north and south edges with their pins facing channels of
8 um that carry soft placement blockages, and the logic fills the rest. Over the
ring span the ring (84 um) and the completion row (42 um) leave 32.8 um between
them at the plan estimate, and 49.9 um in the outline of the first synthesis.
The regions at the plan estimate are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - ring row
     - 24.8 to 109.4
     - 0 to 84
     - R0 FN and R1 N, R2 FN and R3 N as two face-to-face pairs, 82.9 um wide
   * - south-west corner
     - 0 to 24.8
     - 0 to 17
     - descriptor files D0 and D1 face to face, beside the fetch scheduler
   * - completion row
     - 24.8 to 92.9
     - 116.8 to 158.8
     - each bank a 256x64 and a 256x32 face to face, 66.2 um wide
   * - signal-cache row
     - 103.2 to 204.3
     - 125.2 to 158.8
     - four face-to-face pairs, each the tag and value file of one way,
       98.9 um wide
   * - west band
     - 0 to 24.8
     - 17 to 158.8
     - intake, fill input registers, fetch, doorbell, ``mf_inv`` and
       ``mf_rdidx`` logic
   * - strip above the ring
     - 24.8 to 109.4
     - 84 to 116.8
     - ring read-data registers, staging register, slot-valid bits, side table,
       retire logic
   * - centre east
     - 109.4 to 185.8
     - 30 to 125.2
     - picker, parser, descriptor register, tracker, signal-cache control
   * - east band
     - 185.8 to 206.4
     - 0 to 117
     - dispatch output registers, credit counter, completion-event capture
   * - south-east
     - 109.4 to 185.8
     - 0 to 30
     - register block on ``ctrl_clk``

10.3  Pins
----------

Pins follow the data flow. They are placed on M4 on the east and west edges
and on M5 on the north and south edges, one layer each, which the pitches
below allow. Their counts at 12 queues
are listed below with the spans of the plan estimate. The counts are the same at
16 queues, because ``QW`` is 4 at both sizes. At 24 queues the west and north
edges gain two pins each.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 28 20

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Mean pitch (um)
   * - west
     - ``mf_*``
     - 463
     - 158.8, full edge
     - 0.34
   * - north
     - ``l2_*``, ``sig_*``
     - 175
     - about 180, over the macro row
     - 1.0
   * - east
     - ``wgd_*``
     - 268
     - about 117, below the signal cache
     - 0.44
   * - south
     - ``axi_*``, ``irq``, ``scan_*``, clocks, resets
     - 144
     - about 97, east of the ring
     - 0.67

The east pin order is written by the team and freezes with the outline at RTL
freeze. Signals route on M1 to M7. M8 and M9 carry power only.


11  Power grid and IR drop
==========================

11.1  Grid
----------

The grid joins M1 rails on every row boundary to straps on M5, M6, M7, M8 and
M9, which run in each layer's preferred direction. VDD and VSS straps alternate,
and every pitch is given per net. On M5, M6 and M7 the two nets run as close
pairs to leave routing room between the pairs, and on M8 and M9 they are spread
evenly, 2.7 um apart. M8 and M9 carry no signal, so their straps are packed
at 5.4 um per net. That halves the sheet resistance of the top mesh, where most
of the drop arises (section 11.3). Over each macro the core M5 straps give way to a macro
grid of M5 straps at 2.16 um, which crosses the macro's M4 supply pins. The two
descriptor register files in the south-west corner have a denser grid of their
own, with wide M5 straps and M6 and M7 straps at 2.7 um (section 11.4). The same
straps cover the whole block. Its supply pins are the M9 straps, 42 of VDD and
43 of VSS on the 233.172 x 180.360 um die. The straps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 16 18 18

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Gap to the other net (um)
     - Layer area, both nets
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - 0.252
     - 7%
   * - M5, core
     - vertical
     - 0.12
     - 5.4
     - 0.072
     - 4%
   * - M5, macro grid
     - vertical
     - 0.12
     - 2.16
     - 0.072
     - 11%
   * - M5, descriptor files
     - vertical
     - 0.312
     - 1.08
     - 0.096
     - 58%
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.096
     - 11%
   * - M6, descriptor files
     - horizontal
     - 0.288
     - 2.7
     - 0.096
     - 21%
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.096
     - 10%
   * - M7, descriptor files
     - vertical
     - 0.544
     - 2.7
     - 0.096
     - 40%
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 1.1
     - 59%
   * - M9
     - vertical
     - 1.6
     - 5.4
     - 1.1
     - 59%

Every crossing of one net's straps on adjacent layers carries a via array, and
stacked vias join each rail to the M5 straps over it. The M2 pad of each such
stack is extended to 10 nm past its outer V1 cuts. The deck counts an M2
end-cap only from 5.5 nm, and with the 2 to 5 nm of the generated via the outer
cuts fell under the 30 nm corner rule (V1.S.3) against signal vias on the next
M2 track, which lie 27 nm away. With an end-cap the 27 nm rule (V1.S.4)
applies instead, and the track pitch meets it. The arrays from M4 upwards
are listed below. The V6 and V8 arrays are given cut pitches of 0.34 x 0.08 um
and 0.114 um, because the default arrays break the deck's cut spacing.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Via
     - Joins
     - Cuts per crossing
     - Ohm per cut
   * - V4
     - M4 to M5, at each macro supply pin
     - 2
     - 11.8
   * - V5
     - M5 to M6
     - 2
     - 11.8
   * - V6
     - M6 to M7
     - 6
     - 8.2
   * - V7
     - M7 to M8
     - 147
     - 8.2
   * - V8
     - M8 to M9
     - 196
     - 6.3

11.2  Feed points and limit
---------------------------

IR analysis feeds each rail at points on its M9 straps. Each rail is taken to
have a flip-chip bump every 50 um in x and y, VDD from (25, 25) um and VSS from
(50, 25) um, so the two rails are offset by 25 um in x. The bump map of the chip
is not known yet, so this pitch is an assumption of the specification. It is
close to the pitch of micro-bumps on a silicon interposer, and it gives each
bump a feed cell of 50 x 50 um.

A bump lands on a pad above M9, and the pad joins every M9 strap of its net
under it. Each pad is taken as a square of 16 x 16 um centred on its bump. The
nearest bump of the other rail is 25 um away in x, which leaves 9 um between
neighbouring pads. The straps of one net repeat every 5.4 um, and every pad
covers two or three of them. Each strap of the pad's net whose centre line crosses the
pad is fed at points 2.0 um apart along that line, 1, 3, 5 and 7 um above and
below the bump, wherever the strap extends. The analysis draws each point as a
square of 1.6 um, and together the points span 15.6 um of the pad's 16 um. A pad that covers no strap of its net gets one point on the nearest
strap, and the flow stops with an error when a rail has no M9 strap or no feed
point. On this die every pad covers a strap. The straps end at y = 178.2 um, so
the top row of pads keeps five points per strap. The feed points are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Bumps
     - Pads over three straps
     - Feed points
   * - VDD
     - 20
     - 20
     - 435
   * - VSS
     - 16
     - 12
     - 319

The flow writes the points from the grid database into the sign-off
configuration (``flow/power_sources.tcl``). A single point for each bump would
put the whole current of a feed cell into 1.6 um of a strap 1.6 um wide, which
a bump does not do, and on M9 at about 0.4 ohm per square the width over which
the current enters sets much of the drop (section 11.3).

Pads are used rather than whole straps. Fed along every M9 strap, which is the
analysis's default, the current leaves the grid within 5.4 um of every cell,
and a grid of this kind then shows under 1% of drop. Most of the drop arises in
M8 and M9 between the bumps, and only feeds of the bumps' own size show it.

The static drop limit is 3% of the supply per rail. At the slow corner, 0.63 V,
that is 18.9 mV. The sign-off IR analysis runs at its own corner, by default the
typical one at 0.70 V, where the limit is 21 mV. The estimate below uses the
typical corner, because its powers are those that sign-off measured there.

11.3  Drop estimate
-------------------

The estimate uses the power of the R5 sign-off run of the routed database, at
the typical corner with the workload's activity. It gave 120.4 mW, of which
98.3 mW is in the macros. Each macro's figure is its Liberty power plus the
specification's macro power of 3.0 mW per 256x128, 2.0 mW per 256x64 and
1.2 mW per other macro, which sign-off adds to it. Of the macro rows of
section 10, the ring row holds the four 256x128 macros over 82.9 x 84.0 um, and
the signal-cache row the eight 128x64 register files over 98.9 x 33.6 um. Of
the rows, the signal-cache row draws the most power and the most per unit area.
Each row's
current is its power divided by 0.70 V, spread evenly over the row, and each
feed point serves a cell of 50 x 50 um at that density. The inputs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Ring row
     - Signal-cache row
   * - Liberty power, R5 sign-off run (mW)
     - 10.43
     - 39.74
   * - specification's macro power (mW)
     - 12.0
     - 9.6
   * - macro power (mW)
     - 22.43
     - 49.34
   * - current per rail (mA)
     - 32.05
     - 70.48
   * - area (um2)
     - 6,966
     - 3,324
   * - current density J (uA/um2)
     - 4.60
     - 21.2
   * - current per feed point I (mA)
     - 11.50
     - 53.0

The other 22.1 mW of the run is in the standard cells, about 1.0 uA/um2 on
average over the 30,100 um2 of core outside the macros, and is left out of both
rows.

The sheet resistances assumed are listed below. They come from the kit's wire
resistance per unit length at minimum width. Wide straps have a lower sheet
resistance than minimum wires, so the values err high.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Layer
     - Kit figure
     - Assumed (ohm per square)
   * - M5
     - 19.3 ohm/um at 0.024 um
     - 0.46
   * - M6
     - 11.9 ohm/um at 0.032 um
     - 0.38
   * - M7
     - 12.5 ohm/um at 0.032 um
     - 0.40
   * - M8, M9
     - none in the wire table. Extraction rules give 8.4 and 8.9 ohm/um at
       0.040 um.
     - 0.40
   * - V4 to V8
     - 11.8 ohm per cut (V4, V5), 8.2 (V6, V7), 6.3 (V8)
     - as given

M8 and M9 form a mesh that is treated as a uniform sheet around each feed point.
M8 carries the current in x and M9 in y, so the two layers do not act in
parallel. An orthogonal mesh of two equal layers behaves as an isotropic sheet
with the resistance of one layer, ``Rs*p/w``, and of unequal layers as the
geometric mean of the two. With 0.40 ohm per square, ``Rsheet`` is
``0.40 * 5.4 / 1.6 = 1.35`` ohm per square. Its drop is that of a disc of the
feed cell's area, ``Rc = 50/sqrt(pi) = 28.2 um``, loaded uniformly and fed at
its centre through a contact of radius ``r0``.

``dV = (Rsheet * I / (2*pi)) * (ln(Rc/r0) - 1/2)``

The pad feeds the sheet through the straps of its net under it, over 16 um of
each. In a sheet, a straight feed of length ``L`` draws current as a disc of
radius ``L/4`` does, so a pad over one strap has ``r0 = 16/4 = 4.0 um``. Every
pad covers two or three straps 5.4 um apart, which gives a larger radius, so the
estimate takes a single strap and errs high. With ``r0 = 4.0 um`` the term
``ln(Rc/r0) - 1/2`` is 1.45, against 3.06 for a single feed point, whose radius
is half the strap width, 0.8 um. Each strap of M5, M6 and M7 is treated as a
line fed at both ends by the layer above, which gives
``dV = J * p * (Rs/w) * L^2 / 8`` with ``p`` the strap's pitch and ``L`` the
pitch of the layer above. Over the macros the M5 straps are those of the macro
grid. Each via array carries the current ``J * A`` of the area ``A`` between
crossings, through the resistance of one cut divided by the cuts. V8 is taken
to carry half the feed current through one crossing. The drops add, and they
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Term
     - Inputs
     - Ring row (mV)
     - Signal-cache row (mV)
   * - M8 and M9 mesh
     - ``Rsheet`` 1.35 ohm/sq, ``r0`` 4.0 um, ``Rc`` 28.2 um
     - 3.59
     - 16.56
   * - M7
     - ``p`` 10.8 um, ``Rs/w`` 0.735 ohm/um, ``L`` 10.8 um
     - 0.53
     - 2.45
   * - M6
     - ``p`` 5.4 um, ``Rs/w`` 1.32 ohm/um, ``L`` 10.8 um
     - 0.48
     - 2.20
   * - M5, macro grid
     - ``p`` 2.16 um, ``Rs/w`` 3.83 ohm/um, ``L`` 5.4 um
     - 0.14
     - 0.64
   * - V8
     - ``I/2`` through 0.032 ohm
     - 0.18
     - 0.85
   * - V7
     - ``A`` 10.8 x 5.4 um, 0.056 ohm
     - 0.02
     - 0.07
   * - V6
     - ``A`` 5.4 x 10.8 um, 1.37 ohm
     - 0.37
     - 1.69
   * - V5
     - ``A`` 2.16 x 5.4 um, 5.9 ohm
     - 0.32
     - 1.46
   * - V4
     - ``A`` 2.16 x 0.768 um, 5.9 ohm
     - 0.05
     - 0.21
   * - total
     -
     - 5.7
     - 26.1
   * - share of the 21 mV limit
     -
     - 27%
     - 124%

The estimate is 5.7 mV over the ring row and 26.1 mV over the signal-cache row.
The M8 and M9 mesh carries about two thirds of each, because every feed point
gathers the current of a 50 um cell through a few straps 1.6 um wide. With
single feed points the mesh term would be 7.6 mV and 34.9 mV. Every term grows
with the current density, so the feed cells over the ring row could carry about
3.7 times the row's current before the estimate reaches the limit, and those
over the signal-cache row about four fifths of it. The signal-cache row
is 33.6 um tall and fills only part of the feed cells it crosses, so the disc
model, which loads the whole cell at the row's density, errs high there. The
completion row, 16.6 mW over 66.2 x 42.0 um, lies between the two at 10.5 mV,
50% of the limit. The two 32x46 register files of the intake draw 9.9 mW over
20.2 x 16.8 um at the die's south-west corner, 42 uA/um2, the highest density
of the die, and lie outside the first bumps at (25, 25) and (50, 25) um. The
disc model does not hold for so small a load, and it is not applied there.
These figures rest on assumed sheet resistances and on powers measured with
typical-only macro models, so they are estimates and not a result of analysis.

The pad feed was also checked by a static analysis of the routed database of
run R5 in OpenROAD's own solver (psm), from a short script run outside the flow
and sign-off. It used the per-instance power of the R5 sign-off run (120.4 mW
in total), the layer resistances that sign-off applies and 1.6 um source
squares at 0.70 V. With the single points of the R5 run it gave the drops of
that run's sign-off analysis. R5's M8 and M9 straps repeated every 10.8 um per
net, twice the present pitch. These are figures of that script, not of
sign-off, and the sign-off figure for the pads comes from the next sign-off run.
The worst drop in each region is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - VDD, single points (mV)
     - VDD, pads (mV)
     - VSS, single points (mV)
     - VSS, pads (mV)
   * - ring row
     - 16.4
     - 9.2
     - 18.1
     - 11.2
   * - signal-cache row
     - 42.9
     - 23.8
     - 38.1
     - 27.1
   * - completion row
     - 22.6
     - 10.8
     - 20.9
     - 12.6
   * - intake register files
     - 41.3
     - 26.1
     - 41.0
     - 34.6
   * - die, worst
     - 42.9 (6.13%)
     - 26.1 (3.72%)
     - 41.0 (5.86%)
     - 34.6 (4.95%)

The ring row comes within 2 mV of the estimate, the completion row lies below
it, and the signal-cache row lies well below it, as expected of the disc model
there. The
pads lower the worst drop by 39% on VDD and 16% on VSS, but neither rail meets
the 3% limit. With the pads the worst drop on both rails is at the intake
register files, and the next is over the signal-cache row. The sign-off IR
result is recorded beside this estimate in the run records.

11.4  Descriptor register files
-------------------------------

Sign-off's analysis of run R6, with the pads and M8 and M9 at 5.4 um, gave
VDD 2.51% and VSS 3.36%. Its worst VSS node was the intake's base file at
23.5 mV, with the size file beside it at 22.9 mV and the cells between them at
18.6 mV, while almost all of the die stayed below 12 mV. Each file counts
4.97 mW there, its Liberty power of 3.77 mW at the workload plus the
specification's 1.2 mW. Over the files, the core grid's M6 and M7 straps give
way to the macro grid, which had only M5 straps 0.12 um wide, so the current of
both files reached M7 through a few M6 straps and a VSS M7 strap every 10.8 um,
none of which crossed the size file.

Grid variants were compared by the same kind of psm script as in section 11.3,
on the cell placement and instance powers of the R6 sign-off run, with each
variant's grid built on the floorplan database. The script reproduced
sign-off's 23.5 mV for the R6 grid. Its results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Grid variant
     - VSS, worst (mV)
     - VSS, share of 0.70 V
   * - R6 grid
     - 23.5
     - 3.36%
   * - R6 grid, macro power left out
     - 10.3
     - 1.47%
   * - core M7 every 5.4 um instead of 10.8 um
     - 21.3
     - 3.05%
   * - descriptor files' M5 at 0.312 um every 1.08 um
     - 20.6
     - 2.94%
   * - the same, with core M7 every 5.4 um
     - 18.4
     - 2.63%
   * - descriptor files' M5 as above, with own M6 and M7 every 2.7 um
     - 17.3
     - 2.47%
   * - the same, with core M7 every 5.4 um
     - 16.6
     - 2.38%

The grid keeps the core M7 pitch and gives the descriptor files the M5, M6 and
M7 straps of the sixth row, because a denser core M7 takes routing tracks over
the whole die for 0.7 mV. VDD reads 15.8 mV (2.26%) on the same grid. The worst
VSS node then lies at the macro clock buffers in the channel between the two
files, and the base file itself reads 17.0 mV. These are figures of the probe
script. Sign-off's analysis of the rebuilt layouts, runs R7, R9 and R11, gave VSS
2.47% (17.3 mV at the same clock buffers) and VDD 2.26% (15.8 mV at a
signal-cache value file), both within the 3% limit, and run R12, whose
routing differs from R11's only where its ECO rerouted, the same two
figures.


12  Sizing
==========

The queue count moves the instance count most. The plan set it at 16 and
accepted 12 to 24 after trial synthesis. The size whose synthesized count comes
nearest the estimate of 48,000 instances is built, and trial synthesis at 12
and 16 queues chose 12, the default of the RTL and of the flow. The trial counts
and the choice are recorded in the run record Queue-count sizing in runs/.

Ring slots and completion entries per queue follow from the fixed capacities of
256 and 512, as listed below. The last column is the number of active queues
whose slots cover the full rate, ``ceil(64 / slots per queue)``, from the slot
occupancy of 128 cycles in section 4.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 12 14 14 24

   * - ``NUM_QUEUES``
     - ``QW``
     - Slots per queue
     - Slots used
     - Entries per queue
     - Entries used
     - Active queues for the slots
   * - 12
     - 4
     - 21
     - 252
     - 42
     - 504
     - 4
   * - 16
     - 4
     - 16
     - 256
     - 32
     - 512
     - 4
   * - 20
     - 5
     - 12
     - 240
     - 25
     - 500
     - 6
   * - 24
     - 5
     - 10
     - 240
     - 21
     - 504
     - 7

Slots and entries are addressed through per-queue counters that wrap at their
counts, never by index modulo the count, so the 16-bit indices wrap cleanly at
every size. Tags stay 8 bits and dispatch ids 9 bits at every size, and the
descriptor's 5-bit queue field covers 24 queues. Each queue carries about 385
flops (read index 64, write, fetch and head indices 48, barrier slot 239,
counters about 33), and the 24 retire records (2,830 flops) are shared. Going
from 12 to 24 queues adds about 4,600 flops, about 1,650 um2 of scan flops
before their logic (estimate, at 0.36 um2 a flop).
Trial synthesis measured about 2,900 cells per queue from 12 to 16 queues.
Above 24 queues each queue holds 10 slots or fewer, so a full rate needs seven
or more active queues, and the added state outgrows the outline.
