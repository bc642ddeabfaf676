=============================================================
Detailed routing and sign-off groups on the routed layout, R6
=============================================================

1  Run
======

R6 rebuilt the flow from an empty build folder, ending with the stages of
commit 7243f7e, at 8 threads (detailed routing at 14), with the RTL frozen
at f08f01b. It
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
========================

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

3  Clock gate and hold at global routing
========================================

On the first global routes of R6, hold was repaired to +5.0 ps, and then
read -70.8 ps at SS once detailed placement and the incremental router had
finished. The worst paths were scan shifts into one gated branch::

    1   17.3  221.5  101.0  411.0 ^ _133688_/GCLK (ICGx1_ASAP7_75t_L)
    2    8.5   22.9   70.3  481.3 ^ clkbuf_0__073180_/Y (BUFx16f_ASAP7_75t_L)
    ...
                             -70.8   slack (VIOLATED)

The ICGx1 drove the branch's root buffer over a wire of 17.3 fF (23.9 um of
half-perimeter), so its branch arrived about 135 ps after the free tree at SS.
A probe on the same database swapped that gate to an ICGx3: its output slew
fell to 80.4 ps and the worst hold miss to -25.5 ps. Of the 177 clock gates, it
was the only one over 61 ps.

Three stage changes were tried on it. Hold repair with 20 ps of margin worked
on 10,378 endpoints for over 20 minutes without ending its first pass, and was
stopped. Swapping the gate inside the stage, between the repair rounds, stopped
the stage with ``EST-0104 inconsistent parasitics state``, whether the swap
came before or inside incremental routing. The stage now repairs with 5 ps of
margin in two rounds, the second on the routes of the first, and the ECO
swaps every clock gate whose output slew on the extracted wires passes 100 ps,
through the resizer's ``replace_cell``. In a fresh session on this run's
global routing database, that command and a new estimate ran without EST-0104:
the gate's slew fell from 221.5 to 80.4 ps and the worst hold read +2.8 ps.
The ECO itself did not run in R6 (section 6).

4  Register names
=================

The rtl check of R5 failed on names, not on function. Synthesis widened each
register array by a power of two before mapping it and named its flops by
word group (``u_tracker.handle_addr[1][1000]``), while the check's reading of
the RTL names each word (``u_tracker.handle_addr[54][10]``). Some group names
also exist in the RTL as other words (``u_completion.fifo_data[1][0]`` is word
2, bit 0 in the netlist), so the check paired those registers wrongly. Four
arrays read at a fixed index onto a port had their flops named after the port
(``read_index[197]`` for ``u_completion.ri[3][5]``).

``flow/register_names.py`` now renames the flops at the end of synthesis from
a second read of the RTL: 6,555 of 16,752 flops in this run. It stops on a flop
that it cannot map, an ambiguous widening factor, or a name given twice, and
it was run once on each of two damaged netlists, which it rejected (a spare
flop name and a wrong group count). Two flops with tool-made names, read-port
address copies, are kept and printed. ``signoff run --only rtl`` on a trial
configuration gave:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl check
   * - floorplan, names as synthesized
     - FAIL, 4 of 6 items: 56 of 526 outputs and 2,885 of 15,491 next states
       differ (420 s)
   * - floorplan, flops renamed
     - PASS, 6 of 6 items: 526 outputs and 16,780 registers proved (312 s)
   * - 5_place.odb of R6
     - PASS, 6 of 6 items (301 s)

5  Grid and feed
================

Each bump is now fed as a 16 um pad over the M9 straps of its net under it,
and M8 and M9 repeat every 5.4 um per net instead of 10.8 um. M8 and M9 carry
no signal, so the denser straps cost no routing. Every pad now covers two or
three straps: VDD is fed at 435 points and VSS at 319. An own static analysis
of the R5 routed database with the pad feed alone (OpenROAD's psm, not
sign-off) gave VDD 3.72% and VSS 4.95%. The specification's estimate for the
new grid is 26.1 mV over the signal-cache row and 5.7 mV over the ring row.

6  Routing and sign-off of the routed database
==============================================

Global routing ended with no overflow. Its two repair rounds added 928 and 434
hold buffers to the 3,779 of the repair stage, 5,141 in all (R5: 6,702), and
left setup at +4.6 ps and hold at -2.2 ps on its estimates. Detailed routing
took 73 minutes on 14 threads (peak 33.0 GB), with 31,431, 3,970, 2,550 and 95
violations after its first four passes and 0 at the end. Wire: 851 mm, 1,076,418
vias. check_antennas found no violation.

The ECO, the final stage, the views and ``make signoff`` did not run in the
session. Two ``signoff run --only`` runs judged the routed database through a
copy of the sign-off file with ``[files]`` pointed at it and at a GDS streamed
from it by ``make gds``. Their console lines are in signoff_r6_route.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - R5 routed
     - R6 routed
   * - rtl
     - FAIL, 56 outputs and 2,883 next states differ
     - PASS, 6 of 6 items
   * - setup, worst
     - +23.7 ps
     - +8.1 ps
   * - hold, FF
     - -19.2 ps, 219 endpoints
     - -17.8 ps, 284 endpoints
   * - hold, TT and SS
     - -7.9 ps and -3.0 ps
     - -9.3 ps and met
   * - slew at SS
     - 14 pins, worst 0.349 ns
     - 8 pins, worst 0.3325 ns
   * - clock-pin slew at TT
     - 90.4 ps on 8 pins
     - 70.5 ps on 25 pins
   * - IR drop, VDD
     - 6.13%
     - 2.51% (17.6 mV), pass
   * - IR drop, VSS
     - 5.86%
     - 3.36% (23.5 mV) at the intake's register file
   * - DRC, V1.S.3 on 92 windows
     - 122
     - 116
   * - LVS
     - pass
     - pass
   * - power
     - 120.4 mW
     - 120.1 mW

The remaining hold misses are input paths from ``mf_fill_data`` and paths into
the ring-cache macros, which the ECO is built to repair on extracted wires. Not
run on R6: the function groups (unchanged RTL and bench), gatesim, equiv, the
structure, placement, macro, grid and routing groups, and the project's own
checks on a final database.
