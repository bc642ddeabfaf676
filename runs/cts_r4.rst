=====================================
Clock trees and hold repair, R4a to R4
=====================================

1  Runs
=======

R4a to R4c are clock-tree trials on the placed database of R3 (commit
6d23ef9), each run by hand with the stage script of its time. R4 is the
clock-tree and repair stages of commit 5681a32 on a new placement of the same
RTL, made after the east pins were moved inside the die (commit 1728a1f). All
ran at 8 threads with SS and FF loaded together and placement parasitics. Hold
is at FF, with 8 ps uncertainty and 5% derates.

2  Stock tree, R4a
==================

The tree builder gave ``clk`` 474 ps of mean insertion at SS and ``ctrl_clk``
205 ps. Register arrivals at SS spread from 460 to 560 ps, and the means of the
177 clock-gate branches alone ranged from 470 to 606 ps. Before repair hold
failed at 9,675 endpoints with a TNS of -105.1 ns. The report's worst paths
showed three causes.

* A signal-cache value file's clock pin arrived 137 ps after its tap buffer,
  since four macro clock pins of 25 fF hung at the end of a tree net.

  ::

     34.6  252.5 ^ clkbuf_leaf_13_clk/Y (BUFx12_ASAP7_75t_L)
    137.3  389.8 ^ u_signal_cache.g_way[0].value_file.macro/wclk (fakeregfile_128x64)
                   -121.4   slack (VIOLATED)

* Registers behind different clock gates were clocked up to 90 ps apart at FF
  (``u_intake.read1_index[7]_reg`` at 240 ps, ``read2_index[7]_reg`` at
  331 ps), which failed their scan and data paths by up to 66 ps.
* The chain of BUFx2 cells that balanced ``ctrl_clk`` at SS left it 76 ps early
  at FF, because small cells with little wire scale differently from the tree.

Repair stopped at its buffer limit with the hold still failing.

::

    [INFO RSZ-0032] Inserted 13067 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
        final |  13067 | ... | -28.039 | -1078.291 | u_intake.read2_distance[0]_reg/SI

3  Fixes
========

Three changes went into the clock-tree stage.

* Each macro gets its own buffer beside its clock pins, hung on the tree net
  whose driver puts the pins about 40 ps ahead of the register mean. A second
  pass corrects for the buffer's own delay.
* Branches, meaning clock gates and the leaf buffers of the free trees, whose
  registers arrive away from the mean are moved to the tree net whose driver
  lands them on it. Arrivals are judged on a blend of SS and FF.
* The ``ctrl_clk`` chain uses the BUFx16f cell of the tree builder's own delay
  chains.

R4b moved every branch more than 6 ps from the mean. The arrival spread at FF
fell to 240 to 300 ps and the worst macro input to -32 ps, but the hold TNS grew
to -134.0 ns. Scan paths now failed at 5,554 endpoints. The moves had cut the
clock path that chain neighbours share, so each scan path lost the 10% of
derate on a longer unshared path. R4c then restitched each chain leaf by
leaf, in the order in which the chain's walk first meets each leaf. Scan hold
endpoints fell to 907. R4 keeps the restitch and moves only branches more than
25 ps from the mean, so that most neighbours keep their shared path.

4  Results
==========

The table below gives the hold endpoints before repair, by kind of pin, from
the fast-corner report of each run (the 5,569 worst endpoints for R4a).

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - R4a
     - R4b
     - R4c
   * - flop SI
     - 3,183 (worst -73.0 ps)
     - 5,554 (-85.9)
     - 907 (-85.9)
   * - flop D
     - 1,496 (-71.6)
     - 1,984 (-75.2)
     - 1,793 (-75.2)
   * - macro data and address
     - 835 (-121.4)
     - 333 (-32.1)
     - 317 (-31.8)
   * - flop SE
     - 42 (-43.4)
     - 54 (-62.0)
     - 54 (-62.0)

R4 results are listed below, from the stage reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4a
     - R4
   * - register arrivals at FF, most registers
     - 214 to 297 ps
     - 240 to 280 ps
   * - branches moved, delay buffers on ``ctrl_clk``
     - none, 14 (BUFx2)
     - 143, 15 (BUFx16f)
   * - hold before repair, WNS and TNS
     - -126.6 ps, -105.1 ns
     - -127.6 ps, -38.4 ns
   * - hold buffers
     - 13,067, limit reached
     - 5,287
   * - after repair, setup WNS and hold WNS
     - not reached
     - +13.9 ps, -4.1 ps

5  Open
=======

Macro leads after the second tap pass range from -44 to +43 ps, not the
40 ps aimed at. The worst are the signal-cache way 3 files (-40 ps) and the
descriptor read clocks (-44 ps), where no tree driver within 60 um arrives
early enough. The hold buffers exceed the 5,000 budgeted for the macro inputs,
because the scan and data paths between branches take most of them. Slack here
rests on placement parasitics and the typical-only SRAM views.
