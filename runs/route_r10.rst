===========================================
R10: port references aligned before routing
===========================================

1  Run
======

R10 tried the fix that section 3 of runs/route_r9.rst names for the hold lost
after routing. Commit bf35cfd made the repair and global-routing stages call
``align_port_references`` (flow/port_reference.tcl), as the ECO does, so that
their input hold and output budgets count from sign-off's reference registers.
The run used a clean clone at fd47303 (bf35cfd with the view-check and SDC
writer changes, which no stage reads before the views) and a build folder of
its own. The stages through the clock trees were copied from R9's build,
because their inputs are unchanged. ``make -j 4 signoff`` then rebuilt from
the repair stage, at 8 threads and 14 for detailed routing.

A full rebuild from the repair stage takes about four hours on this machine,
which this work's time did not hold. The run was meant to reach the routed
database and the ECO's report of hold misses on it, and to stop there. The
change was taken back out of the flow at commit 30fd395, so that the landed
flow is R9's.

2  Repair and global routing
============================

The shift that the alignment applies is given below, from the ``port
reference`` lines of each stage's report.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk`` input minimum and output maximum
     - ``ctrl_clk`` input maximum and output minimum
   * - repair
     - 20.6 ps (SS; 18.7 ps at FF)
     - 6.2 ps (SS; 5.6 ps at FF)
   * - global routing
     - 23.4 ps (SS; 20.0 ps at FF)
     - 4.7 ps (FF; 4.0 ps at SS)
   * - ECO, on R9's routed wires
     - 23.7 ps (SS; 20.0 ps at FF, 21.0 ps at TT)
     - 3.5 ps (TT; 3.4 ps at FF, 3.2 ps at SS)

The stages then repaired input hold against the stricter budgets, as listed
below. Slack is judged against each run's own budgets, so R10's figures are
sign-off's reference and R9's the flow's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - repair: hold endpoints repaired, hold buffers
     - 2,451, 3,781
     - 2,488, 4,481
   * - repair: setup, hold after repair
     - +17.7 ps, -3.3 ps
     - +17.7 ps, -3.3 ps
   * - global routing, before repair: setup, hold (hold TNS)
     - -28.8 ps, -27.6 ps (-3,198.4 ps)
     - -21.3 ps, -33.7 ps (-5,007.9 ps)
   * - global routing: hold buffers in its two rounds
     - 762 and 200
     - 929 and 364
   * - global routing, after repair: setup, hold
     - +9.0 ps, +4.9 ps
     - +1.4 ps, +4.3 ps
   * - hold buffers through global routing
     - 4,743
     - 5,774
   * - global route: overflow, wire
     - 0, 1,005,185 um
     - 0, 1,011,298 um

The alignment moved 1,031 hold buffers ahead of detailed routing and cost
7.6 ps of setup at the end of global routing.

3  Detailed routing
===================

The first detailed route stopped at 15:32 in its second pass, with 30,976
violations after the first (R9 30,588). The kernel's out-of-memory killer
ended it at 30.2 GB resident, while the release run and ``make signoff`` of
R9 ran beside it on the 47 GB machine. Detailed routing needs its 33 GB
free, so those runs should not have been started beside it. The route was
started again alone at 16:07.

The second route ended with 0 violations after eight passes (30,976, 3,679,
2,431, 78, 20, 20, 3, 0; R9 30,588, 3,831, 2,653, 151, 2, 2, 0), in 1 h 28 min
with 17.0 h of processor time and a 33.0 GB peak, with 849,398 um of wire and
1,078,811 vias (R9 846,257 um and 1,069,574). The routed database was
extracted in its own session, and the ECO read it, aligned the port
references (27.5 ps for ``clk``) and reported the misses before any repair.
The run was stopped there, at 17:49, while the ECO's reroute had started.

.. list-table::
   :header-rows: 1

   * - Routed database, extracted, sign-off's references
     - R9
     - R10
   * - setup WNS
     - +0.9 ps
     - +9.9 ps
   * - hold WNS, TNS
     - -21.6 ps, -3,483.7 ps
     - -3.7 ps, -29.0 ps
   * - hold misses, of them from input ports
     - 420, 407
     - 23, 4 (``mf_fill_data``, down to -1.6 ps)
   * - pins over the slew or capacitance limit
     - 0
     - 12

With the references aligned before routing, the hold lost between global
routing and the routed wires is 8 ps on the worst path (+4.3 to -3.7 ps), as
section 3 of runs/route_r9.rst expected for register paths. The remaining
misses are register paths, most into ``mf_rdidx_index`` from the completion
table's skid buffer and scan inputs. The ECO would have had about 23
endpoints to repair in place of 687.

4  Open
=======

* The alignment's effect on the ECO and on sign-off was not measured: no
  ECO, final database or sign-off run was made on R10. Its cost is 1,031
  more hold buffers before routing (5,774 through global routing against
  4,743), so the total against the 5,000 budget depends on what the ECO
  then adds.
* The change is not in the flow. A closing rebuild with it needs about four
  and a half hours from an empty build folder on this machine.

5  Touched-nets ECO on R10's routed database
============================================

With R10's routed database needing about 23 hold endpoints and 12 slew or
capacitance pins repaired, the ECO's touched-nets mode
(``ECO_REROUTE=touched``, which destroys only the wires of nets whose pins
changed or moved) was tried once more, in R10's clone at fd47303 with the
ECO's router threads cut from 14 to 6 (a change to the trial copy only, not
committed), while the closing rebuild R11 ran its first stages beside it.

The session repeated section 3's figures on the routed wires (setup +9.9 ps,
hold -3.7 ps, 12 pins), upsized one clock gate and split six clock leaf nets
(122 sinks moved), as R9's ECO had. Pin access took 5 min 8 s. The
router's first pass then covered 90% of the block in 32 min 49 s with 1,686
violations and 32.0 GB resident: in this mode it still visits every region
of the block and holds the memory of a full route. The run was stopped at
19:21 by a watcher when R11 reached detailed routing, which needs the
memory to itself (section 3). No DRT-1231 stop had come by then; on R9 the
stops came in the third pass. The cause of those stops is still not found,
and the mode is not shown to be faster than the full reroute.
