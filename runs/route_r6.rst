==========================================
Full run with ECO and sign-off, R6
==========================================

1  Run
======

R6 rebuilt the flow from an empty build folder at commit 3507b09, at 8 threads
(detailed routing and the ECO at 14), with the RTL frozen at f08f01b. It
carries the fixes of the misses of R5 listed below; each was found by reading
R5's sign-off report, its paths and its layout, or by a probe of this run's
global routes.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Miss of R5
     - Cause found
     - Change
   * - ECO's detailed routing stopped on 15,818 broken nets
     - wires kept beside new guides were routed a second time
     - every signal wire destroyed, full detailed routing from the kept
       global routes
   * - rtl check: 56 outputs, 2,883 next states differ
     - synthesis named array flops by widened word groups, and some after
       the port they feed; the check paired them by name, some wrongly
     - flops renamed after their RTL words at the end of synthesis
   * - 122 markers of V1.S.3
     - end cut of an M1-to-M5 stack, no M2 end-cap, 28.5 nm from a signal V1
       on the adjacent M2 track; the router's LEF knows 18 nm
     - V1 obstruction ring 18 to 48 nm around each rail stack
   * - clock-pin slew 90 ps at TT on 8 pins
     - one gated leaf net of 10 flops over 83 x 89 um
     - leaf wires bounded to 60 um after the tree
   * - 14 pins up to 9% over the SS slew limit
     - long placement-repair nets
     - electrical repair at global routing with 10% margin
   * - hold -7.9 ps at TT, -3.0 ps at SS
     - input paths: insertion delay grows from FF to SS, input delay does not;
       TT was never timed in the flow
     - the ECO times and repairs SS, TT and FF together
   * - IR drop 6.1% and 5.9%
     - most of the drop in the M8 and M9 mesh between bumps, fed at single
       1.6 um points
     - each bump fed as a 16 um pad over the straps it covers; M8 and M9
       straps every 5.4 um per net

2  V1 keep-out withdrawn
=======================

The first detailed routing of R6 ran with the V1 keep-out of the grid stage:
an obstruction ring on V1, 18 to 48 nm off every one of the 19,507 M1-to-M5
rail stacks (78,028 rectangles). It did not converge, and it was stopped in
its third pass::

    [INFO DRT-0199]   Number of violations = 40616.
    [INFO DRT-0199]   Number of violations = 12635.
    [INFO DRT-0199]   Number of violations = 12017.
    Viol/Layer          M1     V1     M2     V2     M3
    Cut Spacing          0   5382      0      4      0
    Short                0   2717    208      7    220

R5 had 30,562, 3,943 and 2,598 after the same passes, and no V1 entries of
this size. The ring covered the whole first M2 track beside each stack over
its full width, while V1.S.3 only forbids a cut diagonally off the stack's end
cuts. Cells under the M5 straps lost pin access points there, and the router
kept placing V1s into the rings. The global routing stage now withdraws the
rings before it routes (``flow/grt.tcl``), so detailed routing runs as in R5
and the V1.S.3 markers stay open. A keep-out confined to the diagonal zones
off the stack ends is not yet tried.

