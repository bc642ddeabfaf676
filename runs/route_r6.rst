=======================================================
Detailed routing, ECO and make signoff, R6
=======================================================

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
The ECO did not run in that session; it ran later on this routed database
(section 7), where the swap worked as in the probe.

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
session that routed the block; they ran in the next (sections 7 and 8).
Two ``signoff run --only`` runs judged the routed database through a copy
of the sign-off file with ``[files]`` pointed at it and at a GDS streamed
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
run on the routed database: the function groups (unchanged RTL and bench),
gatesim, equiv, the structure, placement, macro, grid and routing groups, and
the project's own checks; section 8 runs them all on the final database.

7  ECO
======

The ECO stage (``flow/eco.tcl``, commit 1626093) ran on R6's routed database
in one session with SS, TT and FF loaded and parasitics extracted from the
routed wires (OpenRCX, the platform's rules). It was started five times: the
first start was stopped, two stopped on script errors, the fourth ran to the
end and was set aside, and the fifth made the final database.

Port budgets. The first start repaired hold to its 5 ps margin against
-2.9 ps, where sign-off had read -17.8 ps at FF on the same database; it was
stopped in its second routing pass (its first had 30,964 violations, against
the routing stage's 31,431), once the cause below was found. A probe
on the same database and extraction read the worst sign-off path,
``mf_fill_data[21]`` to ``u_intake.fill_data_in[21]_reg/D``, at -0.5 ps at
FF. The SDC measures each port budget from the register nearest the mean
clock arrival. With three corners loaded that is the register nearest the
mean at all of them, while sign-off, one corner to a session, takes the one
nearest that corner's mean. The session's register arrived 20.7 to 24.8 ps
later than sign-off's for ``clk``:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sign-off's register
     - Session's register later by
   * - clk, SS
     - ``u_completion.ri[11][24]_reg``
     - 24.8 ps
   * - clk, FF
     - ``u_completion.bank_signal[1][27]_reg``
     - 20.7 ps
   * - clk, TT
     - ``u_picker.head_slot_reg[0][3]_reg``
     - 21.7 ps
   * - ctrl_clk, SS, FF, TT
     - ``axi_rdata[27]_reg``, ``u_ctrl_reset_sync.pin_synced_n_reg``,
       ``axi_rdata[18]_reg``
     - -2.9, -4.1, -4.4 ps

The three sign-off registers are the ones named in the constraints that the
sign-off runs of section 6 wrote, corner by corner. ``flow/port_reference.tcl``
now finds them in the ECO session and moves its budgets by the largest
difference, in the direction that makes each check at least as strict as
sign-off's: for ``clk``, input minimum and output maximum by 24.8 ps; for
``ctrl_clk``, input maximum and output minimum by 4.4 ps. The same path then
read -25.3 ps at FF, and the stage's hold repair started from -25.3 ps (TNS
-4,297.9 ps) instead of -2.9 ps. It stops on a line of the session's SDC that
it cannot read; its first version did so on ``ctrl_rst_n``, whose input delay
has no reference register and is now left as it is. Only the ECO session
does this: the stages before it still repair against the session's own
register.

Clock-pin slew. The 25 register clock pins over 60 ps at TT (section 6) sit
at the far ends of two 24-sink leaf nets whose drivers' own output slew was
under 40 ps: the wire is slow, not the driver. The ECO now splits every net
with a register clock pin over 58 ps at SS: the sinks over 45 ps go to a
second buffer of the driver's kind at their centroid. Its first version also
split the eight signal-cache macro clock taps (2 sinks each, 67 to 68 ps at
SS, pins that sign-off leaves out of its count). Those buffers were
legalised away from the place that hold repair had timed, and after routing
hold at the macros' inputs read -36.3 ps at FF on 299 of the 300 worst
endpoints, and their clock pins up to 159.6 ps of slew. That run's routing
converged (31,775, 4,154, 2,663, 104 and 0 violations, 68.5 minutes), and
its database was kept only as a probe. Macro clock pins are now skipped;
three register nets were split:

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks moved
     - Worst at SS before
     - New buffer
   * - ``clknet_3_0_0__073062_`` (``u_completion.fifo_data[3]``)
     - 20 of 24
     - 74.7 ps
     - BUFx12 at (127.7, 29.7) um
   * - ``clknet_leaf_8__073075_`` (``u_tracker.handle_addr[25..29]``)
     - 21 of 24
     - 75.4 ps
     - BUFx12 at (199.2, 15.8) um
   * - ``clknet_3_0__leaf__073063_`` (``u_completion.fifo_data[2]``)
     - 16 of 24
     - 59.6 ps
     - BUFx16f at (130.5, 28.6) um

Two starts stopped before repair: a lookup of the sinks by name found no
instance for escaped names, and ``insert_buffer`` without a base name crashed
in ``makeNewInstName``. Both are fixed in the script.

Clock gate. ``_133688_`` (ICGx1, 170.9 ps of output slew at SS on the routed
wires) became an ICGx3 through ``replace_cell``, with no EST-0104.

Repair. After the swap and the splits: 5 slew buffers, no setup miss, and hold
on 588 endpoints mended by 1,025 hold buffers to +5.0 ps on the session's
view. The repair times new and changed nets without parasitics (EST-0027:
wire-load models, which the platform leaves empty), so it does not see the
wires of the split buffers and the hold buffers.

Routing. Every signal wire was destroyed and the block routed again from the
kept global routes: 31,520, 3,886, 2,503, 85, 12, 11 and 11 violations after
its passes and 0 at the end, in 74.3 minutes on 14 threads (peak 36.4 GB).
Wire: 857 mm, 1,086,021 vias. check_antennas found no violation. The stage's
own reading on the new extraction, with the moved budgets::

    routed, extracted      setup WNS   8.1 ps  TNS     0.0 ps  hold WNS -25.3 ps  TNS -4297.9 ps
    after ECO, extracted   setup WNS  -8.3 ps  TNS    -8.3 ps  hold WNS -10.3 ps  TNS   -19.9 ps

The hold misses left are all on the split nets' registers
(``u_completion.fifo_data[3][44]_reg`` -10.3 ps, ``fifo_data[3][52]`` -4.2,
``fifo_data[2][47]`` -2.6, ``u_tracker.handle_addr[26][19]`` -2.0,
``fifo_data[3][45]`` -0.8), where the repair had no wires for the split nets
to time. The setup miss is ``side_write_slot[1]_reg`` to
``u_ring_cache.side_code[573]_reg`` (+8.1 ps before), on the new routes. The
"edits" line of the report counts instances net of the fill that the new
cells displaced (794), not the 1,033 cells added.

8  make signoff on the final database
=====================================

``make signoff`` ran on the final database of the fifth ECO start: the views
(DEF, GDS, LEF, Liberty for SS, TT and FF one corner to a session, netlist,
SPEF, SDC by mode), the project's own checks, and ``signoff run
signoff/ember_cp.toml -j 8 --record`` with every group, both modes and the
SS, TT and FF corners. The verdict is SIGNOFF FAIL: 20 groups passed; failed
routing, drc, lvs, slack, clocks, electrical and record; open mutants and ir.
Its console lines are in signoff_r6_final.txt, and its figures in
signoff.csv.

The GDS stream stopped once on the project's own count of vias: the final
DEF writes a via stacked on another at one point as ``( x y ) VIA23 VIA12``,
which the count did not read (217,066 VIA12 counted against 267,291 in the
GDS). With the fix (commit dd00021) it reads 267,291, and make signoff was
started again.

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database, before the ECO
     - Final database
   * - setup, worst
     - +8.1 ps
     - SS -8.3 ps, 1 endpoint (``side_write_slot[1]_reg`` to
       ``u_ring_cache.side_code[573]_reg/D``)
   * - hold, FF
     - -17.8 ps, 284 endpoints
     - -10.3 ps, 5 endpoints
   * - hold, TT and SS
     - -9.3 ps (54 endpoints) and met
     - -6.0 ps (1 endpoint) and met
   * - slew at SS
     - 8 pins, worst 0.3325 ns
     - pass
   * - clock-pin slew at TT
     - 70.5 ps on 25 pins
     - pass
   * - IR drop, VSS
     - 3.36%
     - 3.36% (23.5 mV)
   * - DRC, V1.S.3 on 92 windows
     - 116
     - 123, with six further rules and 18 shapes missing from the GDS
   * - LVS
     - pass
     - fail on the same 18 shapes
   * - routing
     - not run
     - fail: 19,137 M2 minimum-area, 11,019 M3 corner-spacing and others
   * - power
     - 120.1 mW
     - 120.3 mW
   * - rtl, equiv, gatesim (22 runs), bench, coverage
     - rtl pass; the others not run
     - pass

All the hold misses are on registers of the split clock nets
(``u_completion.fifo_data[3][42]`` to ``fifo_data[3][44]/SI`` is the worst,
in func and shift): the split moved the far sinks' clock later by a buffer,
and the repair that followed timed the new nets without wires (section 7).
The setup miss is one path on the ECO's new routes.

The routing, drc and lvs failures have one cause, which the routing check
names in a note: ``extract_parasitics`` re-encodes the wires and drops the
router's patches, and the ECO wrote its database after its last extraction.
A probe on the routed database confirmed it: ``write_def`` gave 168,568
``RECT`` patches before ``extract_parasitics`` and 13 after, and the stacked
via form appeared only after it. The ECO now writes its database right after
detailed routing (commit 8d6243e); that has not been rerun. The other
groups do not depend on the patches, and their results stand for the
database as routed.

Own checks: check-cells and check-cells-final passed at all 11 checkpoints
(SLVT 0.49% of the final cells), check-floorplan passed, and the scan shift
through all 16 chains and the four-state run passed on the final netlist.
``make clock-report`` stopped on commands that this OpenROAD lacks; once
fixed (commit 8d6243e) it ran on the same database with parasitics
estimated from placement and failed: macro clock leads -41.1 to +60.9 ps at
SS against 25 to 55 ps, and the registers behind the north, west and south
ports up to 109.0 ps early against the mean of all registers. Sign-off's own
port-skew items, which take the port registers' mean on extracted wires,
pass.

9  Split-net sinks: modelled against routed
===========================================

A probe measured what the ECO of section 7 could not see. It loaded the
routed database (``6_4_route.odb``) with its extraction at SS, TT and FF,
split the same three clock nets with the ECO's own rules (the same 57 sinks
moved) and read each moved sink's clock arrival, with no wires on the new
nets, as the ECO's repair had timed them. A second session read the same
sinks on the final database of section 8 with its own extraction
(``6_5_eco.spef``). Arrivals are the mid of rise min and max, from the
sign-off SDC's clock-arrival helper; the difference is routed minus
modelled.

.. list-table::
   :header-rows: 1

   * - Split net (new buffer)
     - Sinks
     - FF (ps)
     - TT (ps)
     - SS (ps)
   * - ``clknet_3_0__leaf__073063_``
     - 16
     - +6.3 to +8.8
     - +6.5 to +8.9
     - +6.9 to +9.5
   * - ``clknet_3_0_0__073062_``
     - 20
     - +4.3 to +10.9
     - +4.2 to +10.5
     - +4.2 to +10.7
   * - ``clknet_leaf_8__073075_``
     - 21
     - +1.9 to +7.2
     - +1.1 to +6.4
     - +0.2 to +5.7

The new buffers' outputs arrived from 1.5 ps earlier to 4.6 ps later than
modelled (their inputs moved by the same amounts); the rest is the new nets' wire,
which the model leaves out: 9.6 ps at FF from the buffer to
``u_completion.fifo_data[3][44]_reg/CLK``, the worst hold endpoint of
section 8. On the model that path read +5.4 ps, just above the ECO's 5 ps
margin, so it got no hold buffer; routed, it read -10.3 ps.

A pin's clock uncertainty reaches the hold checks in this OpenROAD and
replaces the clock's own: with 20 ps on that sink's clock pin (8 ps from the
constraints and 12 more) the path read 15 ps less, and
``unset_clock_uncertainty`` restored it. ``set_annotated_delay``, which
would have let the session carry a wire delay, is not a command of this
OpenROAD, and ``estimate_parasitics`` replaces every net's extraction (a
``read_spef`` after it dropped the new nets' estimates again).

The ECO therefore now times the moved sinks for hold with 12 ps of extra
clock uncertainty, above the largest difference measured (10.9 ps), and
takes the uncertainty off before its own extraction of the routed result.
Setup is repaired to 20 ps, for the 16.4 ps lost by section 7's worst path
on its new routes and the moved sinks' later launch at SS (up to 10.7 ps).

10  Second ECO on the routed database
=====================================

``make final`` with the ECO of commit 7388714 on the same routed database
(``6_4_route.odb``, stages through detailed routing of commit 7243f7e); only
the ECO and final stages ran again, since no other stage's inputs changed.
Its changes from section 7: the database is written right after detailed
routing (commit 8d6243e), the 57 moved sinks of the clock-net splits are
timed for hold with 20 ps of clock uncertainty (8 ps from the constraints
and 12 ps for their missing wires, section 9) until the routed result is
extracted, and setup is repaired to 20 ps.

The stage's report (``build/flow/reports/eco_timing.txt``)::

    routed, extracted            setup WNS      8.1 ps  TNS        0.0 ps  hold WNS    -25.3 ps  TNS    -4297.9 ps
    clock gate                   _133688_ L, GCLK slew 170.9 ps at SS, now ICGx3
    clock net split              clknet_3_0__leaf__073063_: 16 of 24 sinks, worst 59.6 ps at SS, to a new BUFx16f_ASAP7_75t_L at (130.5, 28.6) um
    clock net split              clknet_3_0_0__073062_: 20 of 24 sinks, worst 74.7 ps at SS, to a new BUFx12_ASAP7_75t_L at (127.7, 29.7) um
    clock net split              clknet_leaf_8__073075_: 21 of 24 sinks, worst 75.4 ps at SS, to a new BUFx12_ASAP7_75t_L at (199.2, 15.8) um
    clock net split              57 moved sinks timed for hold with 20.0 ps of clock uncertainty
    edits                        836 instances added, 2115 nets with changed pins, every signal net rerouted
    after ECO, extracted         setup WNS     26.9 ps  TNS        0.0 ps  hold WNS      2.7 ps  TNS        0.0 ps

Repair: 5 slew buffers; setup below 20 ps on 3 endpoints
(``u_ring_cache.side_code[573]_reg/D`` the worst, +8.1 ps), lifted to
+20.3 ps by 3 Vt swaps and 1 pin swap; hold on 611 endpoints (-25.3 ps)
mended by 1,052 hold buffers (1,025 in section 7). Hold buffers in the final
database: 6,193 (5,141 before the ECO).

Routing: 31,539, 3,919, 2,600, 73, 5, 5 and 0 violations after its passes,
62.2 minutes on 14 threads, peak 36.3 GB; 856,755 um of wire and 1,086,358
vias; no antenna violation.

11  make signoff after the second ECO
=====================================

``make signoff`` rebuilt the views from the new final database and ran the
own checks and ``signoff run signoff/ember_cp.toml -j 8 --record``. Its
verdict was SIGNOFF FAIL, but only because ten pending rows had nothing left
to fail under: hold, setup, the routing rules, five DRC rules and the DRC
and LVS ``gds/wires`` items all passed. With those rows removed (commit
eacd653), ``signoff run`` on the same database gave **SIGNOFF OPEN**: 25
groups passed; open mutants (the 'tool:' row), ir and drc. Its record is
signoff_r6_eco2.txt, and its figures are in signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Final database, first ECO (section 8)
     - Final database, second ECO
   * - setup, worst
     - SS -8.3 ps, 1 endpoint
     - SS +26.9 ps (``u_intake.db_queue_in[1]_reg`` to
       ``u_intake.db_ahead_write[15]_reg``); TT +192.4, FF +233.9
   * - hold, worst
     - FF -10.3 ps, 5 endpoints; TT -6.0 ps
     - FF +2.7 ps (``ring_read_data[259]_reg`` to ``desc_data[19]_reg``),
       TT +8.2, SS +15.1; the same in shift
   * - routing rules
     - 19,137 M2 minimum-area, 11,019 M3 corner-spacing and others
     - pass, 0 router violations
   * - DRC on 92 windows
     - V1.S.3 123, six further rules, 18 missing shapes
     - V1.S.3 124; nothing else
   * - LVS
     - fail on the 18 missing shapes
     - pass
   * - IR drop
     - VSS 3.36%
     - VSS 3.36% (23.5 mV), VDD 2.51%
   * - power
     - 120.3 mW
     - 120.3 mW
   * - cell area
     - 13,180 um2
     - 13,182 um2
   * - hold buffers
     - 6,166
     - 6,193

The split nets' sinks, which held every hold miss of section 8, are no
longer among the worst endpoints. The own checks gave the same results as in
section 8 (the clock tree is unchanged): check-cells and check-cells-final
pass at all 11 checkpoints (SLVT 0.49%), check-floorplan passes, scan shift
through 16 chains and the four-state run pass, and make clock-report fails
on macro leads (-41.1 to +60.9 ps at SS) and port spread against the mean
of all registers, on parasitics estimated from placement.

``make signoff`` ran once more at commit f4fb9b0, with the cleaned pending
list, on the same database (the views were current and not rebuilt). Its own
checks gave the same results. Its ``signoff run`` reported an error in the
rtl group: Yosys's ``read_slang`` ended on signal 11 a minute into the run,
while four probe sessions of the power grid beside it had taken all of the
machine's 47 GB. ``signoff run signoff/ember_cp.toml -j 8 --record`` was
then run again alone on the same database and gave SIGNOFF OPEN with the
same 25 groups passed and the same figures; the record is that run's.

What is left is the VSS drop at the intake's register files, V1.S.3 at the
via stacks under the M5 straps, and the mutant row; each needs a run from
the power grid or the routing onward, not an ECO.
