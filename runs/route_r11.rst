=====================
Closing rebuild, R11
=====================

1  Run
======

R11 is one ``make -j 4 signoff THREADS=8`` of commit aeed55f in a clean
clone, with an empty build folder, started at 18:34. It rebuilt every stage,
wrote the views and ran sign-off beside the own checks. Commit aeed55f puts
the port-reference alignment of R10 (runs/route_r10.rst) back into the repair
and global-routing stages; its other flow inputs are R9's. Detailed routing,
the extraction and the ECO ran at 14 threads, as the flow pins them.

The machine was the AMD EPYC with 15 processors and 47 GB of R9 and R10. A
trial ECO on R10's database ran beside R11's first stages and was stopped by
a watcher 44 s after R11's detailed routing started (runs/route_r10.rst,
section 5), so that routing had the memory to itself.

2  Stages
=========

Synthesis, placement and the trees gave R9's databases, byte for byte
(``1_synth.v``, ``5_place.odb``, ``6_1_cts.odb``). The repair stage's log
equals R10's apart from its date. Global routing of that repaired netlist did
not repeat R10's route at the same 8 threads (wire 1,010,382 um against
1,011,298 um, and other slack before repair), so the figures from global
routing on are R11's own. Stage times are from the logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
     - R11
   * - synthesis to the end of global routing
     - 45 min
     - not run from synthesis
     - 47 min (synthesis 4.4, floorplan, grid and scan 1.6, placement 10.8,
       tree 4.9, repair 3.3, global routing 22.3)
   * - repair: hold buffers; setup, hold after repair
     - 3,781; +17.7 ps, -3.3 ps
     - 4,481; +17.7 ps, -3.3 ps
     - 4,481; +17.7 ps, -3.3 ps
   * - global routing, before repair: setup, hold (hold TNS)
     - -28.8 ps, -27.6 ps (-3,198.4 ps)
     - -21.3 ps, -33.7 ps (-5,007.9 ps)
     - -31.9 ps, -37.2 ps (-5,388.2 ps)
   * - global routing: hold buffers in its two rounds
     - 762 and 200
     - 929 and 364
     - 992 and 353
   * - global routing, after repair: setup, hold
     - +9.0 ps, +4.9 ps
     - +1.4 ps, +4.3 ps
     - +8.6 ps, -6.5 ps (one endpoint)
   * - hold buffers through global routing
     - 4,743
     - 5,774
     - 5,826
   * - global route: overflow, wire
     - 0, 1,005,185 um
     - 0, 1,011,298 um
     - 0, 1,010,382 um
   * - detailed routing, violations after each pass
     - 30,588, 3,831, 2,653, 151, 2, 2, 0
     - 30,976, 3,679, 2,431, 78, 20, 20, 3, 0
     - 31,248, 3,968, 2,648, 108, 1, 1, 0
   * - detailed routing, time on 14 threads and peak memory
     - 1 h 26 min (17.1 h of processor time), 32.8 GB
     - 1 h 28 min (17.0 h), 33.0 GB
     - 1 h 19 min (15.5 h), 32.8 GB
   * - routed wire and vias
     - 846,257 um, 1,069,574
     - 849,398 um, 1,078,811
     - 852,285 um, 1,076,400

3  Routed database
==================

The ECO read the routed database on its own extraction and aligned the port
references to sign-off's (``clk`` input minimum and output maximum moved by
24.7 ps at SS), then reported the misses before any repair.

.. list-table::
   :header-rows: 1

   * - Routed database, extracted, sign-off's references
     - R9
     - R10
     - R11
   * - setup WNS
     - +0.9 ps
     - +9.9 ps
     - +15.4 ps
   * - hold WNS, TNS
     - -21.6 ps, -3,483.7 ps
     - -3.7 ps, -29.0 ps
     - -3.8 ps, -5.6 ps
   * - hold misses, of them from input ports
     - 420, 407
     - 23, 4
     - 2, 0
   * - pins over the slew or capacitance limit
     - 0
     - 12
     - 31

R11's two hold misses are a signal-cache tag file's read address from
``lookup_addr[3]`` (-3.8 ps) and a scan input in the completion table
(-1.8 ps). With the references aligned before routing, no port path misses
hold on the routed wires, where R9 had 407.

4  ECO
======

The ECO ran from 20:45 to 22:13 (1 h 28 min). Setup on the routed wires
(+15.4 ps) was under its 30 ps margin and hold (-3.8 ps) under its 5 ps
margin, and 31 pins were over the slew or capacitance limit, so it repaired.

* One clock gate (``_133688_``, GCLK slew 151.5 ps at SS) became an ICGx3,
  and five clock leaf nets were split, 91 sinks moving to new buffers (R9:
  six nets, 129 sinks).
* ``repair_design`` inserted 9 buffers on 8 nets; setup repair resized 5
  cells on 26 endpoints; hold repair found 173 endpoints under the 5 ps margin
  and inserted 172 hold buffers (R9: 1,071).
* In all, 216 instances were added and 388 nets had changed pins. As the
  flow stands, every one of the 86,495 signal wires was destroyed and the
  block routed again: 31,393, 3,856, 2,424, 90, 19, 6, 6, 0 violations after
  the eight passes, in 1 h 20 min with 14.8 h of processor time and a
  36.2 GB peak, with 851,922 um of wire and 1,077,513 vias.

On the ECO's own extraction setup read +27.9 ps and hold +2.6 ps, and the
registers of the moved sinks +4.5 ps (R9: +3.0 ps). The hold buffers of the
whole flow are 5,998 (5,826 before routing and 172 in the ECO), against
5,814 on R9 and 5,000 budgeted.

5  Sign-off
===========

``make signoff`` ended at 22:44 with **SIGNOFF OPEN**: 27 groups passed and
only mutants is open, under its 'tool:' row of signoff/pending (25 of 30 of
the all-modules draw with the note that survivors were not tried for
differences that no output uses, at this size; 19 of 20 of the control
draw). The excerpts are in runs/signoff_r11.txt and the figures in
runs/signoff.csv (written by the run's ``--record``). The whole make took
4 h 11 min of wall time and 37.1 h of processor time; its largest
process, the ECO's router, peaked at 37.1 GB resident by ``time -v``
(36.2 GB by the router's own count).

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - setup, SS, TT, FF (``func``)
     - +27.8, +175.9, +224.9 ps
     - +27.9, +181.5, +224.0 ps
   * - hold, FF, TT, SS
     - +2.9, +9.9, +17.3 ps
     - +2.6, +10.0, +17.3 ps
   * - ``ctrl_clk`` setup, SS
     - +345.7 ps
     - +342.4 ps
   * - clock-pin slew at TT; port skew, ``clk`` at SS
     - 52.7 ps; 50.3 ps (as then recorded)
     - 53.0 ps; 30.2 ps (``func``), 48.3 ps (``shift``)
   * - IR drop, VSS and VDD
     - 2.47%, 2.26%
     - 2.47% (17.3 mV at a macro clock buffer between the descriptor
       register files), 2.26% (15.8 mV at a signal-cache value file)
   * - power on the workload, TT
     - 120.2 mW
     - 120.3 mW
   * - DRC on the default draw (92 of 456 windows); router
     - 0; 0
     - 0 (85,390 markers in 17 rules that stock blocks break too); 0
   * - cell area, placed cells, utilization
     - 13,153 um2, 85,551, 58.4%
     - 13,166 um2, 85,738, 58.5%

Every own check passed: check-cells at every checkpoint and
check-cells-final (no cell off the approved list, SLVT 0.49% on the final
database), cell-usage, check-floorplan, clock-report at SS and FF (means
9.7 and 5.5 ps apart, limit 10; macro leads -34.3 to +38.6 ps at SS; port
registers up to 102.4 ps early, north, SS), check-views (every item; worst
port margin 25.0 ps of east input hold at FF), gatesim-scan (16 chains) and
gatesim-xprop (14 control outputs known in each of 600 cycles).

6  Further DRC draws
====================

Sign-off's deck runs on 92 of the die's 456 windows a draw. Two more draws ran
on R11's final database after ``make signoff``, each with its own output
folder: ``signoff run signoff/ember_cp.toml --only drc --seed 2 -j 3`` and
the same with ``--seed 3`` (936 and 938 s, side by side with the release
run). Both passed with 0 violations (81,977 and 83,035 markers in the
classes that stock blocks break too, against 85,390 on the default draw).

``flow/drc_windows.py`` reads each draw's window layouts and finds the tile
that each window stands on (runs/drc_windows_r11.txt). The default draw
shares 27 windows with seed 2 and 32 with seed 3, seeds 2 and 3 share 31,
and the three together covered 194 of the 456 windows (42.5%). The 262
windows that no draw covered lie mostly over the macros of the north edge
and of the south-west. The script stops on a folder without window layouts
and on a grid that puts two windows of one draw on one tile; both were run
once to see it stop.

7  Release run
==============

``signoff run signoff/ember_cp.toml --release -j 3 --out
build/signoff/release`` ran on R11's final database from 22:20 to 23:16,
beside the end of ``make signoff`` and the two DRC draws. It gave **SIGNOFF
FAIL** on mutants alone; the other 28 groups passed with the figures of the
full run, record among them (runs/signoff_r11_release.txt).

.. list-table::
   :header-rows: 1

   * - Draw
     - make signoff
     - release run
     - Bar
   * - all modules
     - 25 of 30
     - 22 of 30
     - 85%
   * - control
     - 19 of 20
     - 18 of 20
     - 70%

As on R9 (runs/release_r9.rst, section 4), survivors 3, 5 and 8 of the
all-modules draw and 108 of the control draw are caught in the full run only
by the extra benches, which a release does not count. The bench list lives
in the design description, which synthesis reads, so moving the counter-wrap
test into the main bench reruns every stage; it was not done inside this
run.

8  Open
=======

* Mutants: 25 of 30 under the 'tool:' row of signoff/pending, and 22 of 30
  at the release.
* Hold buffers: 5,998 against the 5,000 budgeted.
* The ECO still reroutes every signal wire (section 4), and the touched-nets
  mode's DRT-1231 stops are not explained (runs/route_r10.rst, section 5).
* Global routing did not repeat R10's route from an equal repair (section 2).
* 262 of the 456 DRC windows were in none of the three draws (section 6).
