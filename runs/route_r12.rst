=====================================
Incremental ECO routing, R12
=====================================

1  Run
======

R12 tries an ECO that leaves the untouched nets' wires as they are. It
copied R11's build folder (runs/route_r11.rst), so every stage through
detailed routing is R11's, and ran ``make -j 4 signoff THREADS=8`` in a
clean clone of commit a728488, whose only stage change from R11's commit
aeed55f is the ECO: its default is now the touched mode, which destroys the
wires of the nets whose pins changed or moved and routes them with a
schedule of its own (``flow/eco.tcl``, procedure ``route_touched``). Only
the ECO and the stages after it ran again. The machine was R11's (AMD EPYC,
15 processors, 47 GB); the ECO ran at 14 threads.

2  What the router does to kept wires
=====================================

``make route-modes`` builds the flow scripts' example block gcd with the
stock flow, destroys the wires of ten of its 431 routed nets and routes them
again, once with the stock schedule and once with a single pass in each of
the router's rip-up modes, and compares the DEF before and after. A run of
it from an empty folder gave::

    stock    10 of 10 destroyed nets routed,    5 of 431 other nets changed
    0         0 of 10 destroyed nets routed,    0 of 431 other nets changed
    1        10 of 10 destroyed nets routed,  239 of 431 other nets changed
    2         0 of 10 destroyed nets routed,    0 of 431 other nets changed
    3        10 of 10 destroyed nets routed,    0 of 431 other nets changed
    4        10 of 10 destroyed nets routed,    0 of 431 other nets changed

One pass in mode 1 rerouted 239 of the kept nets, as a mode that rips up
every net of a worker would. Modes 3 (the router's incremental mode) and 4
routed the ten and changed no other net. Modes 0 and 2 routed no open net;
on this block, passes in mode 0 cleared the violations that the first pass
left, rerouting the nets at them (section 3). The touched mode of the ECO
therefore runs one pass in mode 3 and then passes in mode 0, with the worker
offset stepped each pass, until no violation is left. Run by hand on gcd
with the same ten nets, the ECO's procedures routed them in one incremental
pass (4 violations) and one violation pass (0), and its checksum of the kept
wires' encodings counted 5 of them changed.

``tests/route_modes/wire_diff.py`` stops on a DEF without a NETS section and
on a net list that names nets the DEF lacks; each was run once to see it
stop.

Two probes on this block, run by hand on R11's final database at 8 threads
with the wires of 40 signal nets destroyed (their scripts are not kept),
showed that the passes cost a full pass's time whatever they route:

* One pass in mode 3: track assignment laid 429,534 vertical wires, as many
  as for the whole block, and the pass had reached 30% after 7 min 50 s with
  259 violations and 26 GB. It was stopped.
* The same with the guides of every other net deleted: track assignment
  laid 149 vertical and 110 horizontal wires, but the stock schedule's first
  pass still visited every worker, and reached 90% after 24 min with 608
  violations and 28 GB. It was stopped.

3  ECO
======

Two earlier starts of R12 were stopped. The first was stopped in the ECO's
repair to correct a figure in a comment of ``flow/eco.tcl``. The second ran
with make's old default of destroying every wire, which a728488 changes: its
first pass, in the incremental mode on a block without wires, left 31,393
violations, as R11's first pass had, and it was stopped there.

The ECO ran from 02:24 to 03:22 (58 min), against R11's 1 h 28 min. Its
repairs were R11's: one clock gate made an ICGx3, five clock leaf nets split
(91 sinks moved), 172 hold buffers, 216 instances added and 388 nets with
changed pins. The touched mode destroyed the wires of the 203 of those nets
that had any, and kept the other 86,293.

.. list-table::
   :header-rows: 1

   * - Attempt and pass
     - Time
     - Violations after it
   * - 1: set-up (pin access found an access point for every pin)
     - 195 s
     -
   * - 1: pass 0, incremental
     - stopped 3 min 24 s in
     - DRT-1231: ``u_completion.done[209]_reg/SE`` has no access point
   * - 2: set-up, with net8911's wire destroyed too
     - 182 s
     -
   * - 2: pass 0, incremental
     - 1,088 s
     - 1,471
   * - 2: pass 1, violation mode
     - 1,081 s
     - 359
   * - 2: pass 2
     - 235 s
     - 7
   * - 2: pass 3
     - 2 s
     - 1
   * - 2: pass 4
     - 70 s
     - 0

The routed block has 852,190 um of wire and 1,078,626 vias (R11: 851,922 um
and 1,077,513). The ECO's checksum of each kept wire's encoding found 1,304 of
the 86,293 kept wires changed (1.5%): the nets that the violation passes
ripped up, and net8911. The peak was 37.9 GB (R11's ECO: 36.2 GB).

The stop of the first attempt is the one seen on R9 (runs/route_r9.rst,
section 4), now in the incremental pass: net8911 is the scan-enable net of 49
flops. R11's ECO made the same edits, and between R11's routed and final databases
the net's pins, its global-routing guides and every cell of the row of
``u_completion.done[209]_reg`` are unchanged, so neither an edit nor a new guide near the pin explains why the
router took the kept wire as open there and found no access point. With the
net's wire destroyed, the second attempt routed it with the rest. The cause
inside the router is not found; the retry that the ECO already had (destroy
the named nets' wires and route again, at most three times) served.

On the ECO's own extraction setup read +30.7 ps (R11: +27.9 ps), hold
+0.6 ps (R11: +2.6 ps), and the registers of the moved sinks +0.6 ps (R11:
+4.5 ps).

4  Sign-off
===========

``make signoff`` ended at 03:48, 1 h 24 min after it started, with
**SIGNOFF OPEN**: 27 groups passed, and only mutants is open, under its
'tool:' row of signoff/pending (25 of 30 of the all-modules draw, with the
note that survivors were not tried for differences that no output uses at
this size; 19 of 20 of the control draw). The excerpts are in
runs/signoff_r12.txt and the figures in runs/signoff.csv (written by the
run's ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (ECO rerouting every wire)
     - R12 (ECO rerouting the touched nets)
   * - setup, SS, TT, FF (``func``)
     - +27.9, +181.5, +224.0 ps
     - +30.7, +180.8, +225.3 ps
   * - hold, FF, TT, SS
     - +2.6, +10.0, +17.3 ps
     - +0.6, +9.3, +16.5 ps
   * - ``ctrl_clk`` setup, SS
     - +342.4 ps
     - +345.0 ps
   * - clock-pin slew at TT; port skew, ``clk`` at SS
     - 53.0 ps; 30.2 ps (``func``), 48.3 ps (``shift``)
     - 51.4 ps; 31.6 ps (``func``), 48.4 ps (``shift``)
   * - IR drop, VSS and VDD
     - 2.47%, 2.26%
     - 2.47% (17.3 mV), 2.26% (15.8 mV)
   * - power on the workload, TT
     - 120.3 mW
     - 120.3 mW
   * - DRC on the default draw (92 of 456 windows); router
     - 0 (85,390 stock-class markers); 0
     - 0 (85,099 stock-class markers); 0
   * - wire, vias
     - 851,922 um, 1,077,513
     - 852,190 um, 1,078,626
   * - cell area, placed cells, utilization
     - 13,166 um2, 85,738, 58.5%
     - 13,166 um2, 85,738, 58.5%

The worst hold path at FF is ``u_completion.fifo_data[3][42]_reg`` to
``u_completion.fifo_data[3][44]_reg`` at +0.6 ps, inside the 5 ps margin
that the ECO repairs to, which it read at +0.6 ps on its own extraction too.

Every own check passed: check-cells at every checkpoint and
check-cells-final, cell-usage, check-floorplan, clock-report at SS and FF
(means 9.2 and 5.1 ps apart, limit 10; macro leads -34.6 to +38.6 ps at SS;
port registers up to 102.8 ps early, north, SS), check-views (every item;
worst port margin 25.8 ps of east input hold at FF), gatesim-scan (16
chains) and gatesim-xprop (14 control outputs known in each of 600 cycles).

5  Release run and further DRC draws
===================================

``signoff run signoff/ember_cp.toml --release -j 8 --out
build/signoff/release`` ran on R12's final database from 03:53 to 04:14,
after ``make signoff``. It gave **SIGNOFF FAIL** on mutants alone: 22 of 30
of the all-modules draw (85% needed) and 18 of 20 of the control draw (70%
needed, passed); the other 28 groups passed with the figures of the full run
(runs/signoff_r12_release.txt). The survivors are R11's: 3, 5 and 8 of the
all-modules draw and 108 of the control draw are caught in the full run only
by the extra benches, which a release does not count.

Beside it, ``signoff run signoff/ember_cp.toml --only drc --seed 2 -j 3``
and the same with ``--seed 3``, each with its own output folder, ran on the
final database in 923 and 917 s. Both passed with 0 violations (81,486 and
83,072 markers in the classes that stock blocks break too, against 85,099 on
the default draw). ``flow/drc_windows.py`` finds that the three draws
covered 192 of the 456 windows (42.1%, runs/drc_windows_r12.txt).

6  Open
=======

* Mutants: 25 of 30 under the 'tool:' row of signoff/pending, and 22 of 30
  at the release.
* Hold buffers: 5,998 against the 5,000 budgeted. Hold at FF is +0.6 ps.
* The touched mode's router changed 1,304 kept wires in its violation
  passes, and each of its passes visits the whole block (section 3).
* The cause of the DRT-1231 stop inside the router is not found; the retry
  served on R12 (section 3).
* 264 of the 456 DRC windows were in none of the three draws (section 5).
