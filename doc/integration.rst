===========================
Ember-CP Integration Notes
===========================

Ember-CP is one flat hard block on ASAP7 with a 900 MHz core clock and a 450 MHz
control clock. The chip has one instance. These notes give what the chip needs
to place, power, clock and connect it. Port behaviour is specified in the
Ember-CP Interface Specification, and the block's structure and floorplan in
the Ember-CP Block Specification.


1  Hand-off views
=================

The Makefile builds the views listed below from the block's final database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - full layout with the 18 macros, for the chip's merge
   * - LEF
     - abstract with the signal pins, the obstructions and the M9 supply pins
   * - Liberty
     - timing model at each corner, slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V,
       0 C) and typical (TT, 0.70 V, 25 C). The models carry no driving cell on
       the ports, so the chip's timing adds the real drivers.
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics of the final layout, from the kit's single extraction rule set
   * - SDC
     - constraints for ``func`` and for ``shift``
   * - cell-usage report
     - the approved-list check and the SLVT share at the final checkpoint

The views describe the block as built at the final run. Whether that run passed
sign-off is stated in the block's run records.


2  Clocks
=========

The clocks the chip must deliver are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Mode ``func``
     - Requirement
   * - ``clk``
     - 1.111 ns
     - core clock
   * - ``ctrl_clk``
     - 2.222 ns
     - ``clk`` divided by two outside the block. Its rising edges must arrive
       within 20 ps of those of ``clk`` at the block pins, because the block
       times the crossings as ordinary synchronous paths.

In ``shift`` both pins carry the 10 ns test clock in phase. Both pins are on the
south edge, and each feeds a separate tree. The insertion delay of each tree is in
the Liberty models. The chip balances its clock to those delays.


3  Resets
=========

``rst_n`` is the GPU core reset and must also reset the memory fabric, L2 and
dispatcher interfaces that face the block, so that no response crosses a core
reset. ``ctrl_rst_n`` resets the register block alone and may be asserted
independently. Both are active low and may be asserted asynchronously. The block
synchronizes each in its domain, and the least time a pin must stay low is
given in the Ember-CP Interface Specification, section 7.1.


4  Pins
=======

Pins follow the data flow, with the counts at the built size of 12 queues
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Edge
     - Ports
     - Pins
     - Neighbour
   * - west
     - ``mf_*``
     - 463
     - memory fabric
   * - north
     - ``l2_*``, ``sig_*``
     - 175
     - L2
   * - east
     - ``wgd_*``
     - 268
     - workgroup dispatcher, across the die beyond the shader array
   * - south
     - ``axi_*``, ``irq``, ``scan_*``, clocks, resets
     - 144
     - register bus, interrupt controller, scan controller

The block team writes the east pin order. It freezes with the outline at RTL
freeze, and the chip's route to the dispatcher must follow it. The outside
delays that the block assumes are listed below, against the clock at the block
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Edge
     - Clock
     - Input and output delay outside the block
   * - east
     - ``clk``
     - 720 ps
   * - west
     - ``clk``
     - 500 ps
   * - north
     - ``clk``
     - 450 ps
   * - south
     - ``ctrl_clk``
     - 1,100 ps

In ``shift`` every port has 49.5% of the 10 ns period outside the block.


5  Neighbour obligations
========================

The block relies on its neighbours for the rules listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Obligation
   * - memory fabric
     - Perform each header invalidate write (``mf_inv``) ahead of every later
       ``mf_rdidx`` write, so that no agent sees the new read index before the
       INVALID header. A fetch of a line returns data no older than every
       ``mf_inv`` to that line accepted before the fetch.
   * - memory fabric
     - Answer each fetch once with two consecutive beats, beat 0 first. Fills
       of different fetches may come in any order.
   * - L2
     - Present every write of a signal on ``sig_upd``, read answers and
       decrement results included, in L2 order, at most one a cycle. Send
       exactly one update in answer to each read request taken on
       ``sig_req``.
   * - L2
     - Acknowledge each fence request at most once, in a cycle after its
       request transferred, at most one acknowledge a cycle. A queue keeps its
       full packet rate while its release round trip is shorter than the
       interval between its releasing packets.
   * - dispatcher
     - Return one credit for each descriptor and one completion event, with the
       descriptor's dispatch id, for each kernel dispatch.


6  Power and IR drop
====================

The block's supply pins are its M9 straps, VDD and VSS. The chip feeds them at
points no farther apart than 50 um, which is the feed grid the block's IR
analysis assumes. A sparser feed raises the block's drop.

The block's static drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V,
measured from its M9 pins to every cell. The drop of the chip's grid up to those
pins adds to it, so the chip's share of the drop budget must leave 3% for
the block. The block's analysis uses 3.0 mW for each 256x128 macro, 2.0 mW for
each 256x64 and 1.2 mW for every other macro. The estimate for the densest row,
the ring cache, is 5.3 mV. It is an estimate, and the sign-off figure is in the
block's run records.


7  Scan
=======

The scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, held low in functional operation
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs, 0 while ``scan_en`` is low

Each of the 16 chains stays within one clock domain and shifts at 10 ns with
both clock pins in phase. Every flop is on a chain and the macros are not. The
macro chip enables are held off while ``scan_en`` is high, so shifting leaves
their contents unchanged.
