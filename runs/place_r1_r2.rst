==========================
First placements, R1 and R2
==========================

1  Runs
=======

R1 placed the first integration at 16 queues and R2 the design at 12 queues
after the retire engine was rewritten. Both ran synthesis, floorplan, power
grid, scan swap and stitching, and timing-driven global and detailed placement
with repair (``make place``). The flow scripts of both runs were the working
copies of their time, later committed as 83350fc, and the RTL of R1 was the
working copy committed as 1a41937, so neither run repeats exactly from a
commit. R3 is the run of record.

2  Results
==========

The figures below are from each run's reports (place_timing.txt,
place_area.txt, floorplan.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (16 queues)
     - R2 (12 queues)
   * - synthesized cells
     - 84,234
     - 76,694
   * - core (um)
     - 234.5 x 180.4
     - 228.9 x 176.0
   * - utilization after placement
     - not recorded
     - 56% (22,519 um2 with macros)
   * - WNS at SS, ideal clocks (ps)
     - +27.4
     - +44.6
   * - TNS (ps)
     - 0
     - 0
   * - SLVT share
     - not recorded
     - 0.18% (142 cells)
   * - cells off the approved list
     - not recorded
     - 0

3  Worst path of R2
===================

The worst path runs from the fill's last-beat register through the ring write
and pick address select to the ring macros' address pins, with 44.6 ps to
spare. The tool's lines (end of the path):

::

     9   33.6   96.6   60.6  723.7 ^ place5831/Y (BUFx5_ASAP7_75t_L)
               148.4   39.9  763.6 ^ _123565_/A2 (OAI22x1_ASAP7_75t_L)
     1    5.7   81.6   57.2  820.8 v _123565_/Y (OAI22x1_ASAP7_75t_L)
     ...
                30.7    1.7  986.4 v u_ring_cache.g_bank[0].u_ram.macro/addr_in[7] (fakeram_256x128)
                             986.4   data arrival time

Placement reported 264 overflowed tiles (0.20%) at its routability check, and
repair_design fixed 245 slew, 6 capacitance and 55 long-wire violations with
717 buffers. Nothing here has been routed, so overflow after global routing is
not known.

4  What followed
================

The queue count went from 16 to 12 by the sizing rule (runs/sizing.rst). The
ring write was later deferred by one cycle when it meets a pick, which adds a
select on this same path; R3 shows its effect.
