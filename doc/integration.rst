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
     - instances by cell and threshold voltage of the final netlist, the
       approved-list result at every checkpoint and the SLVT share against 28%

The kit has one extraction rule set, so one SPEF serves every corner. The
views describe the block as built at the closing run. Whether that run passed
sign-off is stated in the block's README and run records.

``make check-views`` reads the LEF, the three Liberty models and both SDC files
as the chip would, against the RTL's ports, the floorplan and the frozen east
pin order. The list below gives what it holds each view to.

* LEF: one block macro of the die's size, a pin for every port on its
  interface's edge and layer, east pins in the frozen order, VDD and VSS on M9
  only, and obstructions over M1 to M7.
* Liberty: a pin for every port, ``clk`` and ``ctrl_clk`` as clocks with their
  insertion delays, setup and hold arcs on inputs and clock-to-output arcs on
  outputs, on the clock of each interface. At SS and FF each arc must fit the
  inside part of its port budget. Arcs through the SRAMs rest on the macros'
  typical-only views with a 10% derate, so they are estimates.
* SDC: one file a mode, ports and clocks only but for the reference register
  of the port budgets (section 4), the clocks and port delays of the
  specification, and a written reason above every exception.


1.1  Views of run R12 as read
-----------------------------

``make check-views`` passed every item on the views of run R12, the closing
run at commit a728488 (runs/route_r12.rst), whose stages up to the ECO are
those of the clean rebuild R11 at commit aeed55f (runs/route_r11.rst).
From commit 8fbef96 on, the
check reads the clock-tree arcs on the clock pin with no related pin, as
``write_timing_model`` writes them, and follows the three outputs that the
netlist ties low through a buffer to their tie cell. What it read is listed
below. On the views of run R14 (release 1.2, runs/release_1_2.rst) ``make
check-views`` passed every item again, in the same outline and pin order, and
so it did on the views of run R16 (release 1.3, runs/release_1_3.rst); the
table was not read again item by item.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Read on R12
   * - LEF
     - macro ``ember_cp``, class BLOCK, 233.172 by 180.36 um. 1,050 signal
       pins, 463 west and 268 east on M4, 175 north and 144 south on M5, each
       on its interface's edge. The 268 east pins follow the frozen order.
       VDD (POWER) and VSS (GROUND) on M9 only. Obstructions close M1 to M7
       over the die except within 1.0 um of a pin on its layer.
   * - Liberty
     - one cell, 1,050 pins and VDD and VSS without arcs, at each corner.
       ``clk`` and ``ctrl_clk`` are the only clock pins. Every input has
       setup and hold arcs and every output a rising-edge arc, on its
       interface's clock, except the outputs and inputs listed below.
   * - netlist
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` are tied low (OKAY and SLVERR
       both have bit 0 low), as is ``wgd_disp_desc[15]`` (the queue number
       needs four bits at 12 queues). ``axi_araddr[1:0]``,
       ``axi_awaddr[1:0]`` and ``sig_upd_addr[2:0]`` have no load, because
       registers are word-aligned and signals eight-byte aligned. The models
       carry no arc on these pins.
   * - SDC
     - ``func`` with ``clk`` at 1,111 ps and ``ctrl_clk`` at 2,222 ps and
       ``scan_en`` held at 0, ``shift`` with both clocks at 10 ns and
       ``scan_en`` held at 1. Each has 5 fF on every port, 5% OCV and a 10%
       derate on the macros, and three exceptions, each with its reason
       written above it: the reset pins bounded to one period of their clock,
       ``scan_in`` bounded to one ``ctrl_clk`` period in ``func``, and no hold
       on the reset pins. The 2,092 port delays of each file name an internal
       register clock pin as reference (section 4), so the files serve the
       block's own timing and the chip times the block through the Liberty
       models.

``write_sdc`` merges ``ctrl_rst_n``'s bound into the ``scan_in`` exception
of equal value. From commit 81b568d every reason that matches is written
above the merged exception, and R12's ``func`` view carries both.

The insertion delays of the models, from the clock pin to the earliest and
latest register, are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 313.3 to 438.3
     - 236.6 to 335.1
     - 193.7 to 279.3
   * - ``ctrl_clk``
     - 368.7 to 441.3
     - 278.9 to 331.0
     - 227.8 to 268.9

The check refers each arc to the midpoint of the insertion delays and holds it
to the inside part of its port budget (section 4), with 30 ps of setup and
8 ps of hold uncertainty. The worst margins at SS and FF are listed below in
ps, with the port that sets them. TT is read and not judged, and the scan
ports are not judged, because the models are written in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 20 20 20

   * - Edge
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - east
     - SS
     - 192.5 ``wgd_cpl_id[1]``
     - 44.2 ``wgd_credit_valid``
     - 107.4 ``wgd_disp_desc[248]``
     - 102.1 ``wgd_disp_desc[133]``
   * - east
     - FF
     - 273.5 ``wgd_cpl_id[1]``
     - 25.8 ``wgd_credit_valid``
     - 238.7 ``wgd_disp_desc[248]``
     - 44.3 ``wgd_disp_desc[133]``
   * - west
     - SS
     - 222.5 ``mf_rdidx_ready``
     - 70.0 ``mf_rdidx_ready``
     - 116.4 ``mf_fetch_addr[40]``
     - 135.6 ``mf_fetch_valid``
   * - west
     - FF
     - 382.3 ``mf_rdidx_ready``
     - 30.1 ``mf_fill_data[160]``
     - 293.4 ``mf_fetch_addr[40]``
     - 65.3 ``mf_inv_addr[19]``
   * - north
     - SS
     - 172.3 ``sig_req_ready``
     - 78.4 ``l2_fence_ready``
     - 411.6 ``l2_fence_valid``
     - 125.3 ``l2_fence_id[4]``
   * - north
     - FF
     - 382.9 ``sig_req_ready``
     - 34.5 ``l2_fence_ready``
     - 518.9 ``l2_fence_valid``
     - 58.9 ``sig_req_addr[21]``
   * - south
     - SS
     - 652.5 ``axi_wvalid``
     - 186.2 ``axi_araddr[2]``
     - 939.6 ``axi_wready``
     - 94.2 ``axi_rdata[29]``
   * - south
     - FF
     - 861.6 ``axi_wvalid``
     - 88.9 ``axi_araddr[2]``
     - 1,011.8 ``axi_wready``
     - 49.7 ``axi_rdata[29]``

The resets are held to one period of their clock as a maximum delay, with
1,078.2 ps of margin at SS and 1,091.9 ps at FF (``rst_n``). The GDS, the
netlists and the SPEF are read by sign-off (layout, LVS, equivalence, gate-level
simulation and parasitics all passed on R12) and not by this check.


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
the Liberty models. The chip balances its clock to those delays. The block's
timing assumes a pin slew of a BUFx2 driving the pin, and 30 ps of setup and
8 ps of hold uncertainty, of which the chip's jitter and skew to the block
must stay inside.


3  Resets
=========

``rst_n`` is the GPU core reset and must also reset the memory fabric, L2 and
dispatcher interfaces that face the block, so that no response crosses a core
reset. ``ctrl_rst_n`` resets the register block alone and may be asserted
independently. Both are active low and may be asserted asynchronously. The block
synchronizes each in its domain, and the least time a pin must stay low is
given in the Ember-CP Interface Specification, section 7.1.

The core reset alone clears all queue state and every read index, holds the
``mf_*``, ``l2_*``, ``sig_*`` and ``wgd_*`` ports in their reset state, and
leaves the AXI port live. Accesses to core registers then get SLVERR. The
control reset alone resets the register block, its AXI port and ``irq``,
stops new fetches and picks, and lets packets already picked complete and
retire. After either reset the queues stay disabled until the driver enables
them, and the descriptor register files keep their contents.
Both resets may be asserted together or overlap in either order. While both
are in effect every port is in its reset state. Between the two ends, the port
behind the reset that ended is live and the other is still held, and the
queues stay disabled until the driver enables them. The outcome for each order
is given in the Ember-CP Interface Specification, section 7.4. Note that
CORE_RESET_SEEN is set only when the register block sees the core in reset
after its own reset has ended, so a core reset that ends before the control
reset, or in the same cycle, is not shown in STATUS and raises no interrupt.
A chip that needs the driver to see every core reset must release the control
reset first.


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

The east pin order is frozen with the outline and the chip's route to the
dispatcher must follow it. The order, south to north, is in the block's
``flow/east_pin_order.txt``. Signal pins are on M4 on the east and west edges
and on M5 on the north and south edges.

The outside delays that the block assumes are listed below. They count from
the mean clock arrival at the block's registers, which the chip's own
registers on the other side of each interface must match: the chip's tree
delivers its edge there when it delivers it to the block's registers. The
mean is taken over every register clock pin of the block at the midpoint of
its early and late arrival, in each corner. In the SDC each budget names the
register nearest that mean as its reference pin.
The Liberty models carry the same reference, so the chip's timing of the
block's ports needs no further offset.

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
       request transferred, at most one acknowledge a cycle. With a release
       on one packet in four, the full packet rate held for release round
       trips, from the transfer of the request to the acknowledge at the
       pins, of up to 74 cycles with all 12 queues active and up to 24 cycles
       with four (Ember-CP Interface Specification, section 5.13).
   * - dispatcher
     - Return one credit for each descriptor and one completion event, with the
       descriptor's dispatch id, for each kernel dispatch.


6  Power and IR drop
====================

The block's supply pins are its M9 straps, VDD and VSS. The block's IR
analysis assumes the chip's bumps on a 50 um grid, the VDD and VSS grids offset
by 25 um, each bump a 16 um pad over the straps it covers. The feed points are
listed in the block's ``signoff/ember_cp.power.toml``, written from the grid.
A sparser feed raises the block's drop.

The block's static drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V,
measured from its M9 pins to every cell. The drop of the chip's grid up to those
pins adds to it, so the chip's share of the drop budget must leave 3% for
the block. The block's analysis adds 3.0 mW for each 256x128 macro, 2.0 mW for
each 256x64 and 1.2 mW for every other macro to the power that each macro's
Liberty gives for its clock pins.
On run R11 the block's own drop was 2.47% (17.3 mV) on VSS, worst at a macro
clock buffer between the descriptor register files in the south-west corner,
and 2.26% (15.8 mV) on VDD, worst at a signal-cache register file on the north
edge; run R12, the closing run, read the same two figures.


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


8  Estimates
============

The figures below rest on models that the kit gives only in part, and the
chip should treat them as estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - arcs through the SRAMs
     - typical-only macro views, derated by 10% at every corner
   * - macro power in the IR analysis
     - the specification's per-macro figures added to the Liberty clock-pin
       power, since the kit's SRAM models carry no internal power
   * - power and IR drop
     - switching activity of the sign-off workload on the final netlist (the
       testbench's packet mix), not of a chip application
   * - SRAM layout
     - the kit's SRAMs have no layout; each is an empty cell of its name in
       the GDS, and sign-off reads it as a black box


9  Known weaknesses
===================

The weaknesses below were found in the closing runs, by probes or by reading
the design, and are not resolved. Each is true of release 1.3. The first
table covers the block as the chip sees it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - What was seen
   * - HALT after CONTROL is cleared
     - After CONTROL is written 0 on a queue halted by an unsupported packet,
       HALT reads back 1 on some queues and 0 on others in the same
       sequence, because the halt event crosses to the register clock after
       the write. The Ember-CP Interface Specification leaves that order free
       and the bench accepts both.
   * - CORE_RESET_SEEN and reset order
     - A core reset that ends before the control reset, or in the same
       cycle, is not shown in STATUS (CORE_RESET_SEEN reads 0) and raises no
       interrupt, as the Ember-CP Interface Specification, section 7.4,
       states. Section 3 asks the chip to release the control reset first.
   * - Setup margin of release 1.3
     - Run R16 signs off setup with +4.5 ps at SS
       (``u_completion.urgent_queue[3]`` to ``u_completion.out_returned[56]``)
       and hold with +3.1 ps at FF. The ECO's full reroute cost the worst
       setup slack 26.3 ps against its repair's +30.8 ps, so a later ECO on
       this database has little setup to spend (runs/release_1_3.rst,
       sections 6.3 and 7).
   * - Start utilization and hold buffers
     - The synthesis of release 1.3 starts the frozen outline at 54.8%
       against the 53% target. R16's final database holds 5,886 hold buffers
       against the plan's budget of 5,000: 5,569 from repair and global
       routing and 317 from the ECO (runs/release_1_3.rst, sections 5 and
       6.3).
   * - Four- and eight-queue rate
     - 2.007 to 2.058 and 2.000 to 2.007 cycles per packet against 2.0 over 16
       seeds (``make perf-seeds`` at commit 0708a47), after three attempts on
       the pick path (runs/throughput.rst).
   * - Release round trip that keeps the rate
     - A release with plain records of its queue ahead of it is sent only
       once at most two such records stand ahead of all sent releases and no
       acknowledged release waits, which keeps the release bound (plan,
       section 2.3). The full rate then needs a round trip at least 22 cycles
       shorter than the interval between a queue's releases at 12 queues (74
       of 96) and 8 cycles shorter at four queues (24 of 32). Release 1.2's
       RTL held the rate to 80 cycles at 12 queues and to 30 at four.
   * - Record store at 24 queues
     - The 24 retire records are sized for the built 12 queues. With all 24
       queues active the rate held over 24,000-cycle windows up to a 140-cycle
       round trip against an interval of 192, and single seeds lost it at 142
       and 160 cycles (review table, DR-29). One 100,000-cycle window, with
       the bench's long window raised by hand, lost it at 130 cycles at one
       of six seeds (2.027 cycles per packet).

The second table covers the bench, the flow and its records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - What was seen
   * - Bench wait timing
     - The bench's ``wait_cycles`` can end one edge early under Verilator
       when it starts on a clock edge, so the reset step times its pin drop
       by delay.
   * - Macro writes under ``scan_en``
     - Only the RTL's extra run ``+test=scan_window`` sees a signal-cache
       value file written while ``scan_en`` is high (mutant 3 of sign-off's
       draw), and a release does not count it. On the scanned netlist every
       flop shifts while ``scan_en`` is high, and the reset that must follow
       sweeps every tag invalid, so no run that passes there can see such a
       value (review table, DR-26). ``+test=resets`` checks through the ports
       that the descriptor files keep their words across a shift and both
       resets, on the RTL and both netlists.
   * - Reach of the bench's new checks
     - The reference model's round-robin check of fetches judges only queues
       that compete for the fetch port, re-fetches included (396 turns in
       ``+test=invalid_header``). No watchdog bounds how long a
       completion-table entry may stay pending, since the specification
       bounds only the release path; an entry left pending is seen only
       through the second completion events of ``+test=errors``. Control
       mutant 101 survives, and reads as equivalent (its condition guards a
       write of the value that the enable path writes anyway), which rests on
       reading the RTL with no proof.
   * - Scan shift and four-state runs
     - The project's scan shift simulation and four-state run compare no
       function. Both passed on a netlist whose function the scan restitch
       had broken (runs/route_r5.rst, section 2). Only sign-off's gatesim and
       equivalence checks see such a fault.
   * - ECO routing
     - The ECO reroutes every signal wire from the kept global routes: 1 h 26
       min on 14 threads for R16's third ECO, which cost the worst setup
       slack 26.3 ps against the repair's margin (21.9 ps in the second, 15.4
       ps on R7). Its mode that reroutes only the touched nets stopped on R16
       with 1,022 shorts and spacings that its violation passes could not
       clear, cause not found (runs/release_1_3.rst, section 6.1). On R14
       that mode rerouted 1,814 of the 90,231 kept wires (2.0%), those at its
       violations, and took back 50 ps of the repair on the worst path
       (runs/release_1_2.rst, section 4).
   * - DRT-1231 in the ECO
     - The ECO's first routing attempt on R12 stopped on the scan-enable pin
       of an untouched flop that the router took as open and found without
       an access point, although that net's pins, guides and row were
       unchanged. The second attempt, with that net's wire destroyed too,
       completed. The stops on R9 were of the same kind, and their cause
       inside the router is not found.
   * - Global routing repeatability
     - R10 and R11 routed the same repaired netlist at 8 threads to
       1,011,298 and 1,010,382 um. Synthesis, placement and the trees
       repeated R9's databases byte for byte, and a clean rebuild of release
       1.0's commit repeated every checkpoint of R12.
   * - Memory of detailed routing
     - Detailed routing and the ECO's reroute peak at 34.8 GB and 39.2 GB
       (R16) of the machine's 47 GB, so nothing large can run beside them.
   * - Hold uncertainty of split clock nets
     - The ECO times new and changed nets without wires. Sinks moved to a
       clock net that it splits, in groups of at most 32 um each with a
       buffer of its own, get 25 ps of extra hold uncertainty, sized on R6
       and R16. With 12 ps and one buffer for a 66 um leaf, R16's second ECO
       left the far sink at -0.06 ps of hold and 60.2 ps of clock-pin slew at
       sign-off; the third ECO left the moved sinks at +23.6 ps on its own
       extraction, which costs hold buffers on their paths.
   * - Corners of hold repair
     - Before the ECO, hold is repaired at SS and FF with both loaded. TT is
       judged only by the ECO and at sign-off.
   * - Tree balance in one session
     - The flow judges clock-tree balance on a blend of SS and FF in one
       session, which reads the trees 12 to 15 ps apart from the one-corner
       sessions of ``make clock-report``.
   * - Register names
     - Netlist register names follow the RTL only through a rename after
       synthesis, which derives each array's widening factor from the flop
       names. It stops on any flop that it cannot place.
   * - CI time
     - CI runs close to its 20-minute aim. A local run of ``.ci/run`` on a
       clean clone of commit 5919a03 took 1,438 s, with placement at 13.7
       minutes beside the function checks at full width. From commit fbc878e
       those checks run niced at four threads, and a clean run of fbc878e took
       1,094 s: synthesis with the set-up 4.4 minutes, floorplan to scan 1.3,
       placement 10.7 and the checks of the placed design 1.8. A clean run
       of commit 924c585, which adds the 24-queue wrap runs, took 1,339 s
       beside a layout run at eight threads on the same machine. A clean run
       of commit 301a657 took 1,464 s beside a layout run at six threads, and
       failed on the floorplan check's start-utilization band alone; commit
       0bb0929 widened the band, and ``make check-floorplan
       check-floorplan-fails`` then passed on that run's placed database. A
       clean run of commit cc62d7a passed in 1,564 s with no other run
       beside it. The flow through placement is the largest step, and its
       script and settings are inputs of the closing database, so it was not
       made faster.
