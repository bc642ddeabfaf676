=====================
Placement of record, R3
=====================

1  Run
======

R3 is the flow part of ``make ci`` in a clean clone of commit 6d23ef9, with an
empty HOME, at 12 queues and 8 threads (``make place check-cells
check-floorplan check-floorplan-fails early``). The RTL includes the deferred
ring write, the acquire bypass and back-to-back barrier look-ups that R2 did
not have. Synthesis ran without FSM recoding and on one Yosys thread after two
crashes (below). The layout picture is runs/place.png and the density map
runs/place_density.png.

2  Results
==========

The figures below are from the run's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, flip-flops, clock gates
     - 77,299, 16,752, 177
   * - cell area at synthesis
     - 10,923 um2 (macros 10,176 um2)
   * - core and die
     - 228.852 x 176.040 um, 233.172 x 180.360 um
   * - utilization at floorplan, after placement
     - 52.4%, 55.7%
   * - WNS and TNS at SS, ideal clocks
     - +77.2 ps, 0
   * - cells off the approved list, every checkpoint
     - 0
   * - SLVT share after synthesis, after placement
     - 5.97%, 0.19%
   * - scan chains
     - 16 (15 on clk, 1 on ctrl_clk), longest 1,105, mean 1,047
   * - floorplan and scan check
     - 23 of 23 items pass
   * - ``signoff run --early``
     - PARTIAL; lock, placement, exceptions, constrained and sdc pass
   * - run time
     - synthesis 6 min, floorplan to scan 3 min, placement 18 min

3  Worst path
=============

The worst path now runs inside the completion table, from a retired read index
to the next decided index (the 64-bit increment), with 77.2 ps to spare:

::

   Startpoint: u_completion.retired_index[1]_reg
   Endpoint: u_completion.decide_index[63]_reg
                                 77.2   slack (MET)

The fill-to-ring-address path that limited R2 no longer appears among the
worst paths.

4  Failures on the way
======================

Two clean-clone rehearsals of CI stopped in synthesis. The first stopped on
``identifier 'acquire_acked' used before its declaration`` in the fence unit,
which Verilator had accepted. The second and third stopped when Yosys crashed
in ``OPT_CLEAN`` (dmesg: ``yosys.bin ... segfault at 7f2c39002ff0 ... sp
00007f2c39002fc0``, a write at a worker thread's stack guard). Raising the
stack limit alone did not help. With ``YOSYS_MAX_THREADS=1`` and a 1 GB stack
limit the same synthesis completed, and that setting is now part of the flow.

5  Not checked
==============

Clock trees, hold, routing, overflow after global routing, DRC, LVS, IR drop
and power are not reached in this run. Timing uses placement parasitics and
ideal clocks.
