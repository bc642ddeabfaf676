=====================================
Release 1.2, run R14
=====================================

1  Changes
==========

Release 1.2 mends three faults of release 1.1's RTL and one of its flow. The
RTL change resynthesizes, so R14 is a new run of every stage from an empty
build folder, not an ECO on release 1.1's database. The table below gives
each fault, its cause and the change.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Change
   * - One queue's INVALID re-fetches stopped every other queue's fetches
     - The registered fetch request took every queue's new fetch out of the
       arbiter while any queue had a re-fetch pending.
     - Each queue requests its own re-fetch ahead of its own new fetch, and
       all queues share one round robin (commit 0361fdf). The other arbiters
       were read for the same pattern and found bounded.
   * - Each release cost its queue the round trip plus about 13 cycles
     - A releasing entry parked at the retire decision and the entries behind
       it were squashed, then passed the retire pipeline again after the
       acknowledge.
     - Every entry is decided and kept as a record in a 24-place store. The
       fence unit sends a queue's next release in the cycle of the previous
       acknowledge. A one-record output register and a per-queue returned
       index keep the store's timing (commits e515b18 to 924c585).
   * - Core-side ports followed the core reset one cycle late
     - The doorbell and fill readies were flops loaded from the reset, and
       the valid outputs cleared one edge after it.
     - The readies are the inverted core reset, and every core-side valid
       is gated with it at the top level. The AXI readies, responses and
       ``irq`` had the same fault and are gated with the control reset
       (commits a222738, 1ad1532).
   * - The frozen outline was recomputed from every synthesis
     - ``flow/floorplan.tcl`` derived the core from the synthesized area.
     - The outline is set in ``flow/settings.tcl`` and the floorplan script
       stops when it is off the site or macro grid (commit 516b130). The
       locked limits bound the die and core width and height.

2  Tests
========

Each new check is in the main bench and ran at 12 queues (sign-off bench)
and at 24 (``make wrap``). The lines below are from the bench of commit
ca32707 built on release 1.1's RTL (commit 3c4c16b), with the failure print
limit lifted for the first block::

    6652  FAIL  mf_fetch     expected queues 10 and 11 retire 200 packets within 3032 cycles beside queues re-fetching  seen 0 retired, fetches 0 and 0
    3403  FAIL  mf_fetch     expected queue 7, waiting since 3325, fetched between queue 6's fetches at 3401 and 3403 (round robin)  seen queue 6 fetched again first
    14729  FAIL  throughput   expected queues 0 to 3 with acknowledges 26 cycles after each release at most 2.02 cycles per packet  seen 2.422
    36  FAIL  reset        expected doorbell and fill readies low in core reset  seen 11 in the cycle before edge 36, reset from edge 35
    21  FAIL  reset        expected doorbell and fill readies high in the first cycle after the core reset  seen 00 in the cycle before edge 21, reset ended at edge 20
    13782  FAIL  reset        expected no output valid in core reset  seen fetch 0 inv 1 rdidx 1 fence 0 sig 0 disp 1 in the cycle before edge 13782, reset from edge 13781
    17805  FAIL  axi          expected readies, responses and irq low in control reset  seen aw 0 w 0 ar 0 b 1 r 0 irq 1 in ctrl_clk cycle 1 of the reset, before the edge at clk cycle 17805

At 24 queues release 1.1 failed ``+test=invalid_header`` (1,382 failures),
``resets`` (211) and ``release_order`` (2.358 cycles per packet against at
most 2.02). On the new RTL every main run passes at 12 queues and ``make
wrap`` passes at 16 and 24. The four-queue release run gives 2.000 cycles
per packet, and 200 dispatches of two queues beside four re-fetching queues
retire in 1,373 cycles (1,306 at 24 queues). The acknowledge latency of
``+test=release_order`` was varied by hand on a copy of the bench: 29 and 30
cycles kept 2.000 and 31 gave 2.062, as the chain of two cycles predicts.

3  Flow
=======

R14 ran ``make -j 4 final views THREADS=8`` in a clean clone of commit
924c585 with an empty build folder, on a new machine of the same kind (15
processors, 47 GB), detailed routing and the ECO at 14 threads. Commits after
924c585 change only the bench, the model, documents and records, which no
flow stage reads. The first placements of the record store, at earlier
commits, found the paths that the last three RTL commits shortened:

.. list-table::
   :header-rows: 1

   * - Commit
     - Placement repair, worst path
     - Placed WNS
   * - e515b18, record store with indices
     - -227.6 ps at the repair's start, 4,317 endpoints, to ``queue_done_set``
     - stopped
   * - 38f41dd, indices out of the records
     - record choice to the returned index and its increment
     - +1.3 ps
   * - 924c585, output register, queue one-hot and per-queue carry
     - read-index chain of the retire pipeline
     - +55.9 ps

The stage figures of R14 are listed below, beside R11's, the last run that
rebuilt every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R14
   * - synthesized cell area, start utilization
     - not recorded
     - 11,638.6 um2, 0.541
   * - stage times, synthesis to global routing
     - 47 min
     - 53 min (synthesis 5.0, floorplan to scan 1.3, placement 13.9 beside a
       CI run, tree 4.3, repair 5.0, global routing 22.9)
   * - hold buffers: repair, global routing
     - 4,481; 992 and 353
     - 3,872; 665 and 233
   * - global routing after repair: setup, hold
     - +8.6 ps, -6.5 ps
     - +1.9 ps, +4.8 ps
   * - global route: overflow, wire
     - 0, 1,010,382 um
     - 0, 1,072,276 um
   * - detailed routing, violations after each pass
     - 31,248, 3,968, 2,648, 108, 1, 1, 0
     - 33,815, 4,070, 2,674, 150, 1, 1, 0
   * - detailed routing, time on 14 threads and peak memory
     - 1 h 19 min (15.5 h), 32.8 GB
     - 1 h 16 min (15.4 h), 34.5 GB
   * - routed wire and vias
     - 852,285 um, 1,076,400
     - 898,275 um, 1,148,448
   * - routed database on its own extraction: setup, hold
     - +15.4 ps, -3.8 ps
     - -31.9 ps (TNS -127.6 ps), -5.1 ps (TNS -18.0 ps)

The routed database missed setup at the read-index return register
(``mf_rdidx_index[28]``, from the ``mf_rdidx_ready`` pin) and hold at the size
file's read address (-5.1 ps). Against its margins of 30 ps for setup and 5 ps
for hold, the ECO found 102 setup and 97 hold endpoints to repair.

4  ECO
======

The ECO ran from 00:45 to 01:59 in the touched mode. Its report gives::

    routed, extracted    setup WNS  -31.9 ps  TNS  -127.6 ps  hold WNS  -5.1 ps  TNS  -18.0 ps
    clock net split      clknet_4_15_0__078351_: 7 of 8 sinks, worst 69.7 ps at SS
    clock net split      clknet_leaf_7__078254_: 14 of 24 sinks, worst 58.0 ps at SS
    clock net split      clknet_leaf_8__078263_: 22 of 24 sinks, worst 58.6 ps at SS
    routing              1814 of 90231 kept wires changed by the router
    edits                122 instances added, 311 nets with changed pins, 203 wires destroyed and rerouted
    after ECO, extracted setup WNS  -20.0 ps  TNS   -33.6 ps  hold WNS  -1.7 ps  TNS   -1.7 ps

The repair resized 29 cells and swapped pins on 27, which took setup to
+30.1 ps on its estimated wires, and inserted 8 buffers and 97 hold buffers.
The router needed four passes (1,521, 1,312, 405 and 436 s; 2,070, 562, 7 and
0 violations) at a peak of 39.8 GB by the router's count. On the rerouted wires the path from
``mf_rdidx_ready`` to the read-index return register lost 50 ps again and
ended at -20.0 ps, and one scan input stayed at -1.7 ps of hold. The path runs
from the west ready pin through the skid register's enable to its 68 data
bits, two cells of which (an OA211 at 129.6 ps and an AOI211 at 111.3 ps)
drive long wires, because the record store's output index pulls the skid
registers away from the west edge. The flow makes one ECO, so these misses
reach sign-off. A second ECO on the ECO's database, or a skid register whose
data select does not take the ready, is the next attempt; neither ran.

The hold buffers of the whole flow are 4,867 (3,872 in repair, 898 in global
routing and 97 in the ECO), within the budget of 5,000.

5  Sign-off
===========

``make -j 4 signoff THREADS=8`` ran in the same clone at commit 8690e3d, with
the release run beside it, from 02:10 to 02:44. No flow stage ran again. Its
verdict is SIGNOFF FAIL on three groups (runs/signoff_r14.txt)::

    fail setup/func/SS: -0.017068 ns (at least 0), mf_rdidx_ready to mf_rdidx_index[28]_reg/D; 2 of 36667 endpoints miss
    fail hold/func/FF: -0.001746 ns (at least 0), u_picker.head_address[10][45]_reg/QN to u_intake.fill_data_in[119]_reg/SI; 1 of 36665 endpoints miss
    fail slew/func/TT: 70.605 ps (at most 60), u_intake.fill_data_in[119]_reg/CLK; 8 of 17515 pins over
    error run: read_slang: yosys exited with -11: no output

The last line is the rtl group, whose reader of the written RTL crashed with a
segmentation fault in this run. The release run's rtl group, on the same
database and commit, passed 6 of 6, and so did ``signoff run
signoff/ember_cp.toml --only rtl -j 4`` alone afterwards (484 s). The crash
stands in signoff/pending under a 'tool:' row. Every other group passed, the mutant check
at 26 of 30 and 19 of 20, and every own check passed (cell list 0 off the list
and 0.60% SLVT, floorplan, clock report, views, scan shift and four-state runs,
mutant cones and the three mutant proofs in 508 s).

The release run (``signoff run signoff/ember_cp.toml --release -j 6 --out
build/signoff/release_r14``) failed on slack and clocks as above and on the
mutant check, at 25 of 30 with the main bench alone (runs/signoff_r14_release.txt).
Its survivors are 3, 17, 20, 22 and 28, and control 101. The figures below
compare R14 with release 1.1's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 1.1)
     - R14 (release 1.2)
   * - setup, SS, TT, FF (``func``)
     - +30.7, +180.8, +225.3 ps
     - -17.1, +98.2, +160.4 ps
   * - hold, FF, TT, SS
     - +0.6, +9.3, +16.5 ps
     - -1.7, +10.8, +13.1 ps
   * - clock-pin slew at TT
     - 51.4 ps
     - 70.6 ps
   * - IR drop, worst rail
     - 2.47%
     - 2.47%
   * - cell area (sign-off), utilization
     - 13,166 um2, 58.5%
     - 13,882 um2, 60.2%
   * - power
     - 120.3 mW
     - 121.5 mW
   * - release latency, bench
     - 3 cycles
     - 4 cycles
   * - four- and eight-queue rate (``make perf``)
     - 2.133 and 2.000 on the new bench
     - 2.029 and 2.000

6  Not checked
==============

DRC ran on the default draw alone (92 of 456 windows), where release 1.1 had
40 draws. The 24-queue rate was not measured. The review finding DR-27 has no
directed bench run. The rtl group's crash was not diagnosed beyond the two
runs that passed, since the sign-off command is not examined here.

