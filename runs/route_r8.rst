=====================================
Closing rebuild attempt, R8
=====================================

1  Run
======

R8 is ``make signoff`` at commit 9fb9f94, in a clean clone with an empty build
folder, at 8 threads (detailed routing and the ECO at 14). Against R7 it
changes the clock-tree stage, the ECO and the project's own checks:

* The root chain of ``ctrl_clk`` grows again after the branch moves while that
  tree is more than 8 ps early on the tree stage's blend of SS and FF. On the
  one-corner sessions of the new clock report, the placed trees of this commit
  had read 22.2 ps (SS) and 21.6 ps (FF) apart without the step; the old report
  had hidden this by counting the 20 ps late source latency of ``ctrl_clk``.
  With one more buffer they read -3.2 ps (SS) and -10.0 ps (FF) on estimated
  wires.
* The ECO repairs setup up to 30 ps, above the 15.4 ps (R7) and 16.4 ps (R6)
  that its rerouting took from the worst path, and reports the hold of the
  moved clock sinks after routing.
* ``make clock-report`` reads the views' extracted SPEF, measures against the
  mean that the port budgets count from, and reports macro leads and
  port-register offsets as figures (review table, DR-24 and DR-25).
* ``make cell-usage`` writes the cell-usage report, and the GDS stream no
  longer counts vias.

Synthesis gave R7's 77,281 cells. A clean-clone run of ``.ci/run`` ran beside
the first 45 minutes, through placement and the tree.

2  Stages
=========

The stage figures below are from the stage reports and logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - tree balance buffers of ``ctrl_clk``
     - 12
     - 13
   * - global routing, setup and hold after repair
     - +6.4 ps, +4.7 ps
     - +9.0 ps, +4.9 ps
   * - global routing, overflow; wire
     - 0; 1,004,654 um
     - 0; 1,005,185 um
   * - hold buffers through global routing
     - 4,873
     - 4,743
   * - detailed routing, violations after each pass
     - 31,194, 3,780, 2,364, 75, 12, 11, 11, 0
     - 30,588, 3,831, 2,653, 151, then 2, 2, 0
   * - detailed routing, time on 14 threads and peak memory
     - 63 min, 32.7 GB
     - 2 h 43 min (33.0 h of processor time), 32.5 GB
   * - routed wire and vias
     - 845,003 um, 1,065,146
     - 846,257 um, 1,069,574
   * - routed database on its own extraction, setup and hold
     - +21.4 ps, -24.4 ps
     - +0.9 ps, -21.6 ps

The routed database was extracted in a session of its own for the ECO trial
of section 3; its slack lines, from that trial's report, are::

    routed, extracted   setup WNS   0.9 ps  TNS   0.0 ps  hold WNS  -21.6 ps  TNS  -3483.7 ps
    routed, extracted   0 pins over the slew or capacitance limit

Detailed routing took 2.6 times R7's time for the same work: the same number
of passes, with violation counts within 10% of R7's, and 33 hours of
processor time on 14 threads. The stages before it took about as long as on
R7 (66 minutes to the end of global routing with a CI run beside the first 45,
against about 58). The cause of the slower routing was not found; the
machine (15 processors, Xeon at 2.00 GHz) is not the one that ran R7. At this
pace a rebuild through the ECO's full reroute and sign-off takes about six
and a half hours, more than the time left in the session, so the ECO of
commit 9fb9f94 was stopped as it started. R8 gives no final database and no
sign-off figure.


3  Incremental ECO trial
========================

The ECO destroys every signal wire and routes the whole block again, because
on R5 an ECO that destroyed only the touched nets' wires saw track assignment
route every net a second time over its kept wires and stopped on 15,818
broken nets (runs/route_r5.rst, section 5). That ECO had extracted the routed
wires in its own session, and extraction re-encodes the wires in the database
(runs/route_r6.rst, section 8), so the trial on R8's routed database tested
that cause. It ran a copy of the ECO script, outside the repository, that
reads a SPEF written by a separate extraction session, so its database keeps
the router's encoding, and destroys the wires of the touched nets alone.

The repair itself ran as the ECO would: 7 slew buffers, setup repair of 122
endpoints with the 30 ps margin, 1,071 hold buffers, five clock-net splits
with 129 moved sinks. It destroyed the wires of 2,168 nets. Track assignment
then handled 430,452 vertical and 325,799 horizontal wires, the whole block
again, as on R5 (759,314). The re-encoding is therefore not the cause. A
likely cause, not yet checked, is that the router assigns tracks to every net
that has a global-route guide, and that ``global_route -end_incremental``
keeps a guide on every net. Removing the guides of the untouched nets before
detailed routing is the next trial.

The trial's first routing pass had reached 50% after 24 minutes, with 1,028
violations, when the session ended it; the full routing of R8 had reached
50% of its first pass after 15 minutes with 6,319. Whether the trial would
have ended clean, and on which nets, was not seen.


4  Open
=======

* The closing rebuild. It needs a session that starts it at once: about 30
  minutes to placement, 25 to the end of global routing, 2 h 45 min of
  detailed routing and as long again for the ECO's full reroute on this
  machine, then about 45 minutes of views, own checks and sign-off.
* Setup on the routed database was +0.9 ps, against +21.4 ps on R7, so the
  ECO's 30 ps margin will repair setup on the next run.
* The clock report on the final extraction, ``make cell-usage`` and
  ``make check-views`` have not yet run on a final database.

