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

The routed database missed setup at 102 endpoints, the worst at the read-index
return register (``mf_rdidx_index[28]``), and hold at seven, the worst at the
size file's read address (-5.1 ps).
