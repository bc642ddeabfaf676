=====================
Closing rebuild, R9
=====================

1  Run
======

R9 rebuilt every stage from an empty build folder in a clean clone. ``make
route`` ran at commit 3332207, whose flow inputs through detailed routing are
those of R8 (commit 9fb9f94). ``make -j 4 signoff`` then ran at commit
ac64bfc in the same clone, and again at commit 583141b after the ECO's
touched-nets reroute had stopped (section 4). It rebuilt nothing through detailed routing,
because those stages' inputs had not changed in content. Its changes after
routing are listed below.

* The ECO's routed wires are extracted in a session of their own
  (``6_4_route.spef``), which writes no database. A resized cell counts as
  a touched net's pin. At ac64bfc the ECO destroyed only the touched nets'
  wires and, when the router stopped on a pin without an access point
  (DRT-1231), those of the nets it named; at 583141b it destroys every
  signal wire again (section 4).
* The ECO reports the hold misses of the routed database by start and end
  point before it repairs them.
* ``make signoff`` runs the full sign-off beside the own checks.

The machine was an AMD EPYC with 15 processors, a different machine from
R8's. R9 used 8 threads, and 14 for detailed routing and the ECO.

2  Stages
=========

Synthesis, placement, the trees, repair and global routing gave R8's
figures, to the buffer count, and detailed routing gave R8's violation
counts, wire and vias. Stage times are from the logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - synthesis to the end of global routing
     - about 66 min
     - 45 min (synthesis 4, placement 11.5, tree 5.5, repair 2, global
       routing 20)
   * - global routing, setup and hold after repair
     - +9.0 ps, +4.9 ps
     - +9.0 ps, +4.9 ps
   * - detailed routing, violations after each pass
     - 30,588, 3,831, 2,653, 151, 2, 2, 0
     - the same
   * - detailed routing, time on 14 threads and peak memory
     - 2 h 43 min (33.0 h of processor time), 32.5 GB
     - 1 h 26 min (17.1 h of processor time), 32.8 GB
   * - routed wire and vias
     - 846,257 um, 1,069,574
     - the same vias, 1,069,574
   * - routed database on its own extraction, setup and hold
     - +0.9 ps, -21.6 ps
     - +0.9 ps, -21.6 ps (TNS -3,483.7 ps)

3  Where hold is lost after routing
===================================

R6, R7, R8 and R9 each read hold 22 to 29 ps worse on the routed database
than at the end of global routing. The ECO's new report of the misses by
start and end point gives the cause. Of the 420 endpoints under 0 ps on
R9's routed database, 407 are inputs from ports: ``mf_fill_data`` 255,
``sig_upd_value`` 64, ``sig_upd_addr`` 45, ``mf_db_windex`` 11,
``wgd_cpl_id`` 9, ``mf_fill_tag`` 8, ``l2_ack_id`` 5, and 10 more. All of
them are down to -21.6 ps. The other 13 are register paths, down to -2.8 ps
(scan shift into ``SI`` and ``fill_data_in`` to ``ring_write_data``).

The ECO moves the port budgets of ``clk`` by 23.7 ps before it judges any
slack. This is the shift of the reference register, which makes the
session's checks as strict as sign-off's one-corner sessions (the ``port
reference`` lines of the ECO's timing report). The repair and global-routing stages
do not make this shift, so they repair input hold against a reference
register that arrives up to 23.7 ps later than sign-off's. The loss after
routing is therefore the reference, not the wires: the register paths lost
under 8 ps from the +4.9 ps of global routing.

The fix is to align the port references in the repair and global-routing
stages as the ECO does, so that input hold is repaired before detailed
routing. It changes every stage from the repair on and was not made in R9,
whose stages through routing were already built. It is listed as open.

4  ECO
======

Repair
------

The ECO's repair, from its timing report and log: 7 buffers for 8 slew
misses, setup repair of 122 endpoints to the 30 ps margin by 3 threshold
swaps and 4 pin swaps, 1,071 hold buffers on 687 endpoints, and seven
clock-net splits with 129 moved sinks, timed for hold with 20 ps of clock
uncertainty. The split nets are those of R7 on the ring-cache clock taps,
and three more on ``clknet_leaf_10_clk_regs``, ``clknet_leaf_8__073075_``
and ``clknet_leaf_9__073161_``.

Touched-nets reroute
--------------------

The first ECO run (commit ac64bfc) destroyed the wires of the touched nets
alone and kept the rest. Its extraction came from a session of its own, as
the trial of R8 (runs/route_r8.rst, section 3) had prepared. Track
assignment again took every net, as on R8 (430,453 vertical and 325,799
horizontal wires). On a small test design outside the project, the same
ECO left every untouched net's wires unchanged, so that is the router's way
and not a fault. The passes went as listed below.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations after each pass
     - Stop
   * - 1
     - 3,055, 841
     - DRT-1231 in the third pass, 33 min in:
       ``u_completion.parked_signal[11][30]_reg/SI`` has no access point
   * - 2, with that net's wire destroyed too
     - 3,889, 1,674
     - DRT-1231 in the third pass, 31 min in:
       ``u_intake.fill_data_in[161]_reg/SI`` and
       ``u_fence.acquire_acked[4]_reg/SI``

Pin access at the start of each attempt had found an access point for
every pin (``#stdCellPinNoAp = 0``). Each stop came in a pass that rips up
kept wires, on the scan input of an untouched flop, and on a different
flop each time. The ECO destroys the named nets' wires and routes again, at
most three times, but a third attempt would have ended about two hours
after the ECO began. The run was stopped, and the ECO was set back to
destroying every signal wire (commit 583141b), which completed on R6 and R7.
The touched mode stays in the script as ``ECO_REROUTE=touched``. Why the
router loses these access points in its rip-up passes was not found.

Full reroute
------------

At 583141b the same repair ran on the same routed database and gave the
same edits: 794 instances added and 2,175 nets with changed pins. Every
one of the 85,409 signal wires was destroyed and routed again, in one
attempt, with 31,239, 3,865, 2,373, 98, 15, 15 and 0 violations after its
passes, in about 85 minutes on 14 threads. The ECO's timing report after
routing::

    after ECO, extracted   setup WNS  27.8 ps  TNS  0.0 ps  hold WNS  2.9 ps  TNS  0.0 ps
    after ECO, extracted   129 moved sinks, worst hold slack at their registers 3.0 ps

Setup was repaired to the 30 ps margin and read +27.8 ps on the rerouted
wires; on R7 the rerouting had taken 15.4 ps. The moved sinks' worst hold was
+3.0 ps after routing, so the 12 ps extra uncertainty that they were
repaired with covered their new wires on this run.

5  Sign-off
===========

``make -j 4 signoff`` at 583141b gave **SIGNOFF OPEN**. 27 groups passed,
and only mutants is open, under its 'tool:' row of signoff/pending (25 of
30, the same survivors as R7). The groups frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The record is runs/signoff_r9.txt,
and the figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - R7 final
     - R9 final
   * - setup, worst
     - SS +6.0 ps; TT +179.0, FF +225.3
     - SS +27.8 ps (``side_write_slot[1]_reg`` to
       ``u_ring_cache.side_code[702]_reg``); TT +175.9, FF +224.9
   * - hold, worst
     - FF +2.7 ps, TT +9.6, SS +20.5
     - FF +2.9 ps, TT +9.9, SS +17.3; the same in shift
   * - IR drop
     - VSS 2.47% (17.3 mV)
     - 2.47% (17.29 mV)
   * - DRC; router
     - 0; 0
     - 0 (85,764 markers in the classes of stock blocks); 0
   * - clock-pin slew at TT; port skew
     - 53.3 ps; 27.9 ps
     - 52.7 ps; 50.3 ps
   * - power
     - 120.2 mW
     - 120.2 mW
   * - cell area; wire; vias
     - 13,165 um2; 850,990 um; 1,077,494
     - 13,153 um2; 851,564 um; 1,081,449
   * - utilization
     - 58.5%
     - 58.4%

Own checks, run by ``make signoff`` beside the sign-off run: check-cells
and check-cells-final passed at every checkpoint, cell-usage, check-floorplan
(16 chains, longest 1,105 against a mean of 1,047), gatesim-scan and
gatesim-xprop passed. ``check-views`` failed on the three Liberty views,
with 37 failed items, and passed on the LEF and both SDC files:

* every model's ``clk`` and ``ctrl_clk`` pins carry their
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs in a form that
  the check does not read as an insertion delay ("arc from no pin");
* ``axi_bresp[0]``, ``axi_rresp[0]`` and ``wgd_disp_desc[15]`` have no
  clock-to-output arc in any model;
* with no insertion delay read, the port-budget items are not judged.

Whether the models or the check are wrong in the first point was not
settled; the three ports are probably tied to a constant in the netlist,
which would leave no arc, but that was not read either. Both stay open.

``make clock-report`` had no rule: it was lost from the make files when the
view check was added (commit 48ce365), and ``make signoff`` printed
"Nothing to be done" and counted it as passed. The rule was restored and
run by hand on the final database: PASS at SS and FF, with the
``ctrl_clk`` mean 9.5 ps (SS) and 5.3 ps (FF) after the ``clk`` mean,
against the 10 ps limit, and utilization 58.4%.

The release run (``signoff run signoff/ember_cp.toml --release``) was not
made in this session, for time.

6  Open
=======

* The Liberty view check, section 5.
* Input hold is repaired only by the ECO, since the stages before it do not
  align the port references (section 3): 1,071 hold buffers, on top of the
  4,743 of the stages through global routing.
* The touched-nets reroute of the ECO stops on scan-input pins without an
  access point (section 4); the ECO reroutes every signal wire.
* The release run.
