=====================================
Release 1.3, runs R15 and R16
=====================================

1  Changes
==========

Release 1.3 mends one fault of release 1.2's RTL and the three timing misses
of its layout. The RTL change resynthesizes, so R16 is a new run of every
stage from an empty build folder. R15 is the two stopped runs that shaped the
last RTL and tree commits (section 4). The table below gives each fault, its
cause and the change.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Change
   * - An acknowledged release could reach the ports 7 to 9 cycles after its
       acknowledge with both readies high
     - Only an acknowledged release that was already the oldest record of its
       queue left first, and other records left oldest first across the
       store, so the records of its queue ahead of it waited behind other
       queues' older records. The fence unit also sent a queue's next release
       in the cycle after the previous acknowledge while up to five records
       of its queue still stood ahead of it.
     - The queues of acknowledged releases leave first, in acknowledge order,
       each up to and including its release. A release is sent only when no
       plain record of its queue stands ahead of it, or while no
       acknowledged release waits and at most two plain records stand ahead
       of sent releases in all (commit b4e07d2, plan section 2.3). The flag
       that an acknowledged release waits is a register of its own, so the
       leave choice starts from flops (commit 0708a47).
   * - Setup missed by 17.1 ps at SS from ``mf_rdidx_ready`` to the read-index
       return register
     - The skid register's data came from the output index formed in the
       same cycle from every queue's returned index, which pulled the
       registers away from the west edge.
     - The leaving record takes its queue's returned index into the output
       register, and the read index is one increment from that register
       (commits b4e07d2, 41879d5).
   * - Hold missed by 1.7 ps at FF on one scan input, and eight clock pins
       over the 60 ps slew limit at TT
     - The ECO's setup repair resized two registers of a 25-sink clock leaf
       net. Their changed pins made the net one of the touched nets, and its
       reroute took the far sinks' clock-pin slew from 39.1 to 75.8 ps
       (section 3).
     - The ECO keeps every register and clock-gate master (commit d168a48).
       Clock clusters are 20 sinks within 32 um, where they were 24 within
       40 um (commit b4e07d2).

Interface 5.11 states the release bound again under held-high readies, with
no exception for earlier releases that wait. Each low-ready cycle of the
acknowledge's run widens it, where a run is a chain of acknowledges whose
pending spans overlap. Interface 5.13 gives the measured round trips that keep
the rate, and the four- and eight-queue figures as ranges over 16 seeds.

2  Tests
========

``+test=release_order`` builds two sequences after its rate window. In the
first, three releases are held at the L2 and acknowledged in three
consecutive cycles, and the last queue's second release follows a plain
record. In the second, a queue's second release follows four plain records
and is acknowledged one cycle after its flush. Both run at 12 queues
(sign-off bench) and at 24 (``make wrap``). The lines below are from the bench
of commit afb95d1 built on release 1.2's RTL (commit d929863)::

    12 queues
    15119  FAIL  release      expected queue 7 entry 296 decrement and read index within 6 cycles of the acknowledge  seen not yet
    15121  FAIL  release      expected entry 296 out within 6 cycles of its acknowledge  seen 9 cycles
    15121  FAIL  release      expected three held releases, queue 7 second release decrement and read index by t + 6 = 15118  seen 15121 (t + 9)
    15503  FAIL  release      expected entry 5 out within 6 cycles of its acknowledge  seen 7 cycles
    15503  FAIL  release      expected second release behind another queue, queue 0 second release decrement and read index by t + 6 = 15502  seen 15503 (t + 7)
    BENCH FAIL  5 failures in test release_order
    24 queues
    15115  FAIL  release      expected queue 7 entry 149 decrement and read index within 6 cycles of the acknowledge  seen not yet
    15117  FAIL  release      expected entry 149 out within 6 cycles of its acknowledge  seen 9 cycles
    15117  FAIL  release      expected three held releases, queue 7 second release decrement and read index by t + 6 = 15114  seen 15117 (t + 9)
    15498  FAIL  release      expected entry 5 out within 6 cycles of its acknowledge  seen 7 cycles
    15498  FAIL  release      expected second release behind another queue, queue 0 second release decrement and read index by t + 6 = 15497  seen 15498 (t + 7)
    BENCH FAIL  5 failures in test release_order

On the new RTL every release of both sequences is out by t+5, and
``release_order`` passes at both sizes.

``make release-bound`` at commit 41879d5 judged 853 acknowledges with round
trips of 1 to 3 cycles and 734 with 1 to 41, none late and none left
unjudged, the worst at 4 cycles. Every sign-off bench run, ``release_burst``
and ``scan_window`` pass at 12 queues, and ``make wrap`` passes at 16 and 24.

The bench now judges every acknowledged release against the bound. The
allowance for low readies counts the low cycles of the acknowledge's run
(interface 5.11). With the earlier allowance, which counted only the cycles
after the acknowledge, ``+test=backpressure`` reported 32 late releases on the
new RTL. Each one was a release acknowledged as the readies came back, behind
releases acknowledged during the stall.

The send rule costs each release chain about six cycles. The release-rate
window of ``+test=release_order`` (four queues, a release on every fourth
packet, interval 32 cycles) gave the figures below on the new RTL, seeds 1
to 3, with the acknowledge delay set by hand on a copy of the bench.

.. list-table::
   :header-rows: 1

   * - Round trip (cycles)
     - 12 queues
     - 24 queues
   * - 22
     - 2.000, 2.000, 2.000
     - 2.000, 2.000, 2.000
   * - 24
     - 2.000, 2.000, 2.000
     - 2.000, 2.000, 2.000
   * - 26
     - 2.019, 2.002, 2.000
     - 2.039, 2.010, 2.020

Release 1.2 held 2.000 to 30 cycles. The window now acknowledges after 24
cycles, the longest that interface 5.13 gives for four queues.

``make release-rtt`` sweeps the round trip with every queue active, and
``make perf-seeds`` runs the four- and eight-queue windows over 16 seeds.
Both run outside sign-off and CI, and both fail on a run that crashes or on a
figure line that is missing or cannot be read. That was shown once by
pointing them at a bench wrapper that dropped or garbled the figure line. At
commit 41879d5 they gave the figures of interface 5.13, and at commit 0708a47,
the RTL of R16, the same lines.

::

    release-rtt: summary queues 12: over 2400 cycles 2.000 on every seed up to rtt 76, at rtt 78 2.0000 2.0000 2.0117; over 24000 cycles 2.000 on every seed up to rtt 74, at rtt 76 2.0037 2.0217 2.0337; judged to rtt 94, 30 runs missed
    release-rtt: summary queues 24: over 2400 cycles 2.000 on every seed up to rtt 158, at rtt 160 2.0000 2.5974 2.0000, again 2.000 at rtt 162 164; over 24000 cycles 2.000 on every seed up to rtt 140, at rtt 142 2.0718 2.0000 2.0000, again 2.000 at rtt 144 146 148 150 152 154 156 158 162; judged to rtt 190, 42 runs missed
    perf-seeds: summary 16 seeds: queues 0 to 3 2.007 to 2.058, worst at seed 10, 16 of 16 above 2.000; queues 0 to 7 2.000 to 2.007, worst at seed 15, 2 of 16 above 2.000

3  ECO on R14
=============

The eight clock pins over the slew limit at sign-off of R14 all hang on one
leaf net, ``clknet_leaf_61_clk_regs``, with 25 sinks. The hold miss is at the
scan input of one of them, ``u_intake.fill_data_in[119]``. Read on R14's
databases with their own extraction, the worst clock-pin slew on that net
was 39.1 ps on the routed database and 75.8 ps after the ECO. The ECO's setup
repair had resized two of the net's registers to ``SDFHx2_ASAP7_75t_R``, so
the net's pins changed, its wires were destroyed with the touched nets, and
the router brought the far sinks back on a slower path.

The ECO now bars every register and clock-gate master from the repair. The
same repair on R14's routed database then resized 18 cells and no register,
inserted 2 buffers and 35 hold buffers, and reached +29.9 ps of setup and
+5.0 ps of hold on its estimated wires. A trial that marked the registers
dont_touch instead stopped in the repair (RSZ-3006 on a net into a register).

4  Run R15
==========

R15 ran ``make -j 4 grt THREADS=8`` in a clean clone with an empty build
folder, twice, and was stopped both times.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - What it decided
   * - b4e07d2
     - placement repair: -184.8 ps at its start on 2,077 endpoints, -97.3 ps
       at its end on 1,099, the worst at ``u_completion.out_index``
     - The read index formed as the record leaves put the returned-index
       select and a 64-bit increment behind the leave choice. Commit 41879d5
       leaves the increment to the output register's cycle.
   * - 41879d5
     - placed WNS +4.2 ps (repair from -4.5 ps on 3 endpoints); the tree
       stopped in its second pass of branch moves on ``domain error:
       argument not in valid range``
     - The twenty worst paths started at the acknowledged-release count's
       zero test (an AND5 at a 155 ps slew into 24 selects); commit 0708a47
       registers the flag. With clusters of 20 sinks a leaf buffer's move
       onto another leaf's net let a later move close a loop, whose arrivals
       are undefined; commit 301a657 bars a driver fed through the branch
       itself. The tree script with that change passed both passes on this
       placement (66 and 58 branches moved).

5  Run R16
==========

R16 ran ``make -j 4 grt THREADS=6`` and then ``make -j 4 final views
THREADS=8`` in a clean clone of commit 0708a47 with an empty build folder, on
the same machine (15 processors, 47 GB), detailed routing and the ECO at 14
threads. Commit 301a657 (the tree fix) reached the clone before its tree
stage ran; no other flow input changed after 0708a47. A local CI run beside
it slowed global routing. The stage figures are listed below beside R14's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R16
   * - synthesized cell area, start utilization
     - 11,638.6 um2, 0.541
     - 11,901.1 um2, 0.548
   * - stage times, synthesis to global routing
     - 53 min
     - 62 min (synthesis 5, floorplan to scan 1, placement 15, tree 5,
       repair 7, global routing 29 beside a CI run)
   * - placed WNS
     - +55.9 ps
     - +4.7 ps (repair from -9.0 ps on 3 endpoints)
   * - hold buffers: repair, global routing
     - 3,872; 665 and 233
     - 4,404; 1,007 and 158
   * - global routing before repair: setup, hold
     - not recorded
     - -97.5 ps, -33.3 ps
   * - global routing after repair: setup, hold
     - +1.9 ps, +4.8 ps
     - 0.0 ps, +5.0 ps
   * - global route: overflow, wire
     - 0, 1,072,276 um
     - 0, 1,106,003 um
   * - detailed routing, violations after each pass
     - 33,815, 4,070, 2,674, 150, 1, 1, 0
     - 34,445, 4,639, 3,093, 134, 2, 0
   * - detailed routing, time on 14 threads and peak memory
     - 1 h 16 min (15.4 h), 34.5 GB
     - 1 h 20 min (15.7 h), 34.8 GB
   * - routed wire and vias
     - 898,275 um, 1,148,448
     - 930,237 um, 1,198,092
   * - routed database on its own extraction: setup, hold
     - -31.9 ps (TNS -127.6 ps), -5.1 ps (TNS -18.0 ps)
     - -6.9 ps (TNS -38.3 ps), -7.8 ps (TNS -39.2 ps)

The hold buffers of repair and global routing, 5,569, exceed the plan's
budget of 5,000 before the ECO adds any. The placement and the global-route
congestion map of R16 are runs/place_r16.png and runs/grt_congestion_r16.png;
the map's hottest regions are east of the ring row and between the two macro
rows on the west, as in R14, with no overflow.

6  ECOs of R16
==============

The ECO ran three times on R16's routed database and its extraction. The
first, in the mode that reroutes only the touched nets, stopped with routing
violations (6.1); the second rerouted every signal wire and routed clean, but
missed hold and the clock-pin slew at one moved clock sink (6.2); the third
splits that clock net in groups (6.3) and is the final database of R16.

6.1  First ECO: touched nets rerouted
-------------------------------------

The ECO started at 07:25 from the routed database on its own extraction::

    routed, extracted            setup WNS     -6.9 ps  TNS      -38.3 ps  hold WNS     -7.8 ps  TNS      -39.2 ps
    routed, extracted            1 pins over the slew or capacitance limit
    clock gate                   _147871_ L, GCLK slew 121.4 ps at SS, now ICGx3
    clock net split              clknet_leaf_6__080819_: 20 of 20 sinks, worst 67.6 ps at SS, to a new BUFx12_ASAP7_75t_L at (210.0, 26.9) um
    clock net split              20 moved sinks timed for hold with 20.0 ps of clock uncertainty
    routing                      attempt 1 stopped at pin access on 1 nets: net10919

The repair resized 59 cells (28 up, 31 by threshold voltage), swapped pins on
34 and inserted 15 buffers for slew and 277 hold buffers. Its setup repair
gave 34 RSZ-0075 warnings (makeBufferedNet failed), with register outputs
among the drivers. A diagnostic copy of the ECO without the barred register
masters, on the same routed database, gave the same warnings in its repair,
so the bar does not cause them.

The router's first attempt stopped on DRT-1231 at the scan enable of
``u_tracker.handle_addr[53][31]``, and the second attempt, with that net's
wires destroyed too, ran as follows::

    attempt 2  pass  0 incremental  1163 s    3895 violations
    attempt 2  pass  1 violation    1326 s    1979 violations
    attempt 2  pass  2 violation     461 s    1029 violations
    attempt 2  pass  3 violation      53 s    1022 violations
    attempt 2  pass  4 violation       0 s    1022 violations
    ...
    attempt 2  pass 42 violation       0 s    1022 violations
    Error: eco.tcl, 577 eco.tcl: detailed routing stopped (attempt 2, 0 nets named by DRT-1231): eco.tcl: 1022 routing violations left after 42 passes in the violation mode

The 1,022 markers are 386 shorts, 361 metal spacings, 232 end-of-line
keep-outs, 20 cut spacings, 19 end-of-line spacings and 4 cut shorts, on M1
(237), M2 (350), M3 (280) and M4 to M7 (131), spread over the block. They
name 807 nets, 150 of them clock nets with the tree's non-default rule, and
the supply rails 214 times; the 44 cells they name are clock gates and
registers that the repair did not change (``_147795_``, for one, is the
routed database's ICGx1 in its routed place). The same
count stood at 30% of the first attempt's first pass, and the violation mode
found nothing to rip up after its third pass. The diagnostic copy of the ECO
without the barred register masters reached 1,023 violations at the same
point of its first pass (30%, after 0 at 20%) and was stopped there, so the
bar does not cause them either. R14's ECO, with the same script less the bar,
routed clean; R16's ECO differs from it in the clock-gate swap to ICGx3 and
a split that moved all 20 sinks of a leaf. In both attempts the router read
1,080,423 guides and assigned tracks to about 1,000,000 wires, the global
routes of every net, not only of the nets without wires; the markers also
name the split's new net 32 times and nets of new hold buffers. The cause was
not found, and the ECO wrote no database.

6.2  Second ECO: every signal wire rerouted
-------------------------------------------

Commits 44e4fa0 and cbb1c4b made the mode that destroys every signal wire
and routes the block again from the kept global routes the ECO's default;
that mode had routed R7's ECO clean. ``make eco`` in R16's clone ran from the
same routed database and extraction, so the repair made the same edits as
in 6.1 (the clock-gate swap, the 20-of-20 split, 59 resized cells, 15 slew
and 277 hold buffers): 304 instances added and 757 nets with changed pins.
Detailed routing of the 94,166 signal nets took 1 h 27 min on 14 threads,
peak 39.2 GB, with 34,882, 4,587, 3,045, 122, 35, 4, 2, 2, 1, 1, 1, 1, 1, 1
and 0 violations after its passes: 930,151 um of wire and 1,199,049 vias, no
antenna violation. Its report::

    after ECO, extracted         setup WNS      8.9 ps  TNS        0.0 ps  hold WNS     -0.1 ps  TNS       -0.1 ps
    after ECO, extracted         20 moved sinks, worst hold slack at their registers -0.1 ps

The repair had reached +30.8 ps of setup on the old wires, so the new wires
cost the worst setup slack 21.9 ps (15.4 ps on R7). ``make final views`` and
``signoff run --only slack,clocks`` on that database gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Second ECO of R16, sign-off groups slack and clocks
   * - setup
     - SS +8.9 ps, TT +131.4 ps, FF +194.1 ps
   * - hold, func and shift
     - FF -0.06 ps on 1 of 37,243 endpoints (``barrier_handles[131]_reg``
       to the scan input of ``barrier_handles[2]_reg``), TT +11.0 ps, SS
       +18.1 ps
   * - clock-pin slew at TT
     - 60.179 ps at ``barrier_handles[2]_reg/CLK``, 1 of 17,804 pins over 60
   * - port skew
     - 37.7 ps

Both misses are at the far sink of the split net. The 20 sinks of
``clknet_leaf_6__080819_`` span 66 um in x (163.1 to 229.2 um), and the new
buffer stands at their centroid beside the leaf's own driver, so the split
added a buffer stage without shortening the wire: at FF the path's capture
clock has 19.5 ps in the new buffer and 18.0 ps of wire from it to
``barrier_handles[2]_reg/CLK``. The ECO session times the new net without
wires; the moved sinks had been repaired to +5.0 ps with 12 ps of extra hold
uncertainty and ended 17.1 ps later than modelled.

6.3  Third ECO: the split in groups
-----------------------------------

Commit d2d134a moves a split's sinks in groups, halving any group whose
bounding box spans more than 32 um (width plus height, the tree's cluster
diameter) at the median of its longer side, each group to a buffer of its own
at its centroid; the moved sinks are timed for hold with 25 ps of extra
uncertainty, from the 17.1 ps above and R6's 10.9 ps. On R16's leaf the
groups are::

    clock net split              clknet_leaf_6__080819_: group 1 of 4, 5 of 20 sinks within 31.9 um, worst 67.6 ps at SS, to a new BUFx12_ASAP7_75t_L at (179.4, 26.8) um
    clock net split              clknet_leaf_6__080819_: group 2 of 4, 2 of 20 sinks within 9.4 um, worst 67.6 ps at SS, to a new BUFx12_ASAP7_75t_L at (199.4, 31.9) um
    clock net split              clknet_leaf_6__080819_: group 3 of 4, 3 of 20 sinks within 23.1 um, worst 67.6 ps at SS, to a new BUFx12_ASAP7_75t_L at (213.3, 29.3) um
    clock net split              clknet_leaf_6__080819_: group 4 of 4, 10 of 20 sinks within 13.9 um, worst 67.6 ps at SS, to a new BUFx12_ASAP7_75t_L at (226.5, 25.3) um
    clock net split              20 moved sinks timed for hold with 33.0 ps of clock uncertainty

The grouping was first run in tclsh on the 20 sinks' places read from the
second ECO's DEF, and gave the same four groups. ``make eco`` ran in a second
clone of commit d2d134a (build folder ``r16b``) with a copy of R16's
checkpoints through the routed database and its extraction. The repair made
the same clock-gate swap, resized the same 59 cells and inserted 15 slew, 2
setup and 317 hold buffers: 342 instances added, 833 nets with changed pins.
Detailed routing of the 94,166 signal nets took 1 h 26 min on 14 threads,
peak 39.2 GB, with 34,806, 4,314, 3,089, 147, 5, 2, 2 and 0 violations after
its passes: 930,123 um of wire and 1,199,694 vias; check_antennas reported
nothing. Its report::

    after ECO, extracted         setup WNS      4.5 ps  TNS        0.0 ps  hold WNS      3.1 ps  TNS        0.0 ps
    after ECO, extracted         20 moved sinks, worst hold slack at their registers 23.6 ps

The new wires cost the worst setup slack 26.3 ps against the repair's +30.8
ps. The moved sinks ended 23.6 ps above hold, where the second ECO left them
at -0.1 ps.

7  Sign-off of R16
==================

``make -j 4 signoff THREADS=8`` ran in the second clone at commit 04bf6a3,
which takes the slack, clocks and rtl rows out of signoff/pending, from
13:53 to 14:30. It rebuilt the final stage and the views from the third ECO's
database, ran ``signoff run signoff/ember_cp.toml -j 8 --record`` beside the
own checks, and gave **SIGNOFF OPEN**: 27 groups passed, mutants stayed open
under its 'tool:' row, and every own check passed (check-cells and
check-cells-final at all 11 checkpoints, cell-usage, check-floorplan,
clock-report, check-views, scan shift through 16 chains, the four-state run,
mutant-cones and mutant-proofs). Its record is runs/signoff_r16.txt and its
figures are in runs/signoff.csv. Before it, the rtl group had passed 6 of 6
alone on the second ECO's database (``signoff run --only rtl``, 398 s); it
passed again in this run, so the reader's crash of R14 did not recur.

.. list-table::
   :header-rows: 1

   * - Check
     - R14 (release 1.2)
     - R16 (release 1.3)
   * - setup, worst
     - SS -17.1 ps (``mf_rdidx_ready`` to ``mf_rdidx_index[28]_reg``)
     - SS +4.5 ps (``u_completion.urgent_queue[3]_reg`` to
       ``u_completion.out_returned[56]_reg``); TT +136.7, FF +199.8;
       ``mf_rdidx_ready`` to ``mf_rdidx_index[62]_reg`` is the worst clk
       path at TT and FF
   * - hold, worst, func and shift
     - FF -1.7 ps
     - FF +3.1 ps (``u_completion.decide_index[11]_reg`` to
       ``u_completion.ri[6][11]_reg``), TT +10.7, SS +16.9
   * - clock-pin slew at TT
     - 70.6 ps, 8 pins over 60
     - 44.6 ps
   * - port skew, clock skew
     - 52.0 ps; 124.7 ps
     - 39.3 ps; 115.6 ps
   * - IR drop
     - 2.47%
     - 2.48% (17.4 mV)
   * - DRC on 92 of 456 windows
     - 0
     - 0 (85,078 markers in 17 rules that stock blocks break too)
   * - LVS, routing, grid, placement, equivalence, gate-level simulation
     - pass
     - pass (equivalence 6 of 6, gate-level simulation 24 of 24)
   * - power
     - 121.5 mW
     - 122.5 mW
   * - cell area; hold buffers; wire
     - 13,881.7 um2; 4,867; 898,245 um
     - 14,314.8 um2; 5,886; 930,123 um and 1,199,694 vias
   * - mutants, all modules
     - 25 of 30 ('tool:' row)
     - 25 of 30 ('tool:' row), the same survivors

The release run, ``signoff run signoff/ember_cp.toml --release -j 8 --out
build/signoff/release_r16``, ran after ``make signoff`` on the same database
and commit, from 14:30 to 15:03, and gave **SIGNOFF FAIL** on the mutant
check alone: 28 groups passed, slack, clocks and rtl among them, and the
mutant check, which counts the main bench alone at a release, caught 24 of
30 (80% against 85%). Its survivors are those of ``make signoff`` and
mutant 3, which lets value file 2 of the signal cache be written while
``scan_en`` is high; review table DR-26 names the extra run
``+test=scan_window`` as the only run that could see it.
R14's release run caught 25 (runs/signoff_r16_release.txt,
runs/signoff_r14_release.txt).

8  Not checked
==============

DRC ran on the default draw of 92 of the 456 windows; no other draw was run
on R16. The release round trips and the 16-seed rate figures of sections 2
and interface 5.13 were measured on the RTL of commit 0708a47, which R16
carries unchanged. The touched-mode ECO's violations were not traced to
their cause (section 6.1). The last CI run passed at commit a3a0f13 (1,518
s); no CI run was made of the commits since, which change the ECO and its
default mode in mk/flow.mk (stages that CI does not build), the records and
signoff/pending.
