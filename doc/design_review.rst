=======================
Ember-CP Design Review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and fixed after each finding below. DR-1 to DR-20
come from the first review and DR-21 to DR-23 from a second review of the
revised plan. DR-24 and DR-25 come from the project's clock report on run R7,
and change the plan where its figures were a means, not a target. DR-26 comes
from sign-off's mutant check, whose release view counts the main bench alone. DR-27
to DR-33 come from a review of the retire records, the reset gates and the
frozen outline by a reader who had only the requirements, the plan and the
interface, and who worked the cases on a cycle model of the plan's rules, not
on the RTL.

Testbench runs are named by their plusargs. The sign-off bench runs
``ember_cp_tb`` at 12 queues with ``+test=workload``, ``release_order``,
``credits``, ``barrier``, ``signal_cache``, ``resets``, ``errors``,
``invalid_header``, ``read_index_wrap``, ``axi``, ``backpressure`` and
``wrap``, the twelve runs that sign-off allows. Sign-off also runs
``+test=scan_window`` of the same bench as an extra bench on the RTL alone,
which a release does not count. ``make wrap`` runs the bench under the top
``ember_cp_wrap_tb`` at 16 and 24 queues with ``+test=wrap`` and
``+test=read_index_wrap``, and at 24 queues also with ``invalid_header``,
``resets`` and ``release_order``. ``make release-bound`` runs
``+test=release_burst`` outside sign-off. The four- and eight-queue windows
(``+test=workload4``) run as ``make perf`` and are a listed miss, and ``make
perf-seeds`` runs them over 16 seeds. The release run with short round trips
(``+test=release_burst``) runs as ``make release-bound``, and ``make
release-rtt`` sweeps the release round trip with every queue active
(``+test=release_rtt``). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - One release-flush covered every entry ready when it was issued. A single
       acknowledge then released several entries, whose decrements and read
       indices left one per cycle, so the third missed the six-cycle bound. An
       agent flush also retired an entry that asked for system scope.
       Acknowledges out of order did the same without coalescing.
     - Each releasing entry gets its own flush at its own scope. One release
       and one acquire are outstanding per queue, with id ``{op, queue}``. The
       signal address and next read index are latched at flush issue, so both
       outputs leave in the third cycle after the acknowledge. Decrements go
       ahead of reads on ``sig_req``, and the release path no longer reads the
       signal cache.
     - Bound assertion on every acknowledge in every run. The
       ``release_latency_cycles`` figure of ``+test=workload``.
       ``+test=release_order`` with acknowledges in reverse order and mixed
       scopes.
   * - DR-2
     - serious
     - With the ring read back to back, a second pick in the next cycle worked
       from eligibility one cycle old. It spent a credit already taken,
       dispatched a stale slot of the same queue again, over-allocated the
       completion window, and passed a barrier-AND or a barrier bit.
     - At most one pick in any two cycles, only on cycles without a ring write.
       The pick sets every hold it creates in the same cycle.
     - ``+test=credits`` with one credit left, one window entry left, a
       barrier-AND followed by a dispatch and a barrier bit behind outstanding
       dispatches, on a single active queue. Assertions that descriptors never
       come in consecutive cycles and that outstanding descriptors never
       exceed 16.
   * - DR-3
     - serious
     - An update accepted while a look-up of the same line was reading it, or
       while the line's allocation write was in flight, was neither seen by
       the look-up nor written to the line. A barrier then waited forever on a
       stale value.
     - Miss registers stay live until the allocation has landed. Accepted
       updates are forwarded into writes in flight. A look-up takes the newest
       of the cache read, the writes in flight and the updates accepted since
       it started. The Murphi pipeline model includes the real write latency.
     - The Murphi pipeline model (ownership, data, order and deadlock).
       ``+test=signal_cache`` with a case for each counterexample and
       back-to-back updates and look-ups on one set.
   * - DR-4
     - serious
     - A 16-bit read-index return went back to 0 after packet 65,535, and a
       producer comparing 64-bit indices saw a full queue forever.
     - ``mf_rdidx`` carries the full 64-bit read index, held per queue in core
       flops and written by the driver while the queue is disabled.
     - ``+test=read_index_wrap``, which starts queues near 2^16 and near 2^32
       and checks every returned value.
   * - DR-5
     - serious
     - With several producers, a later producer rang the doorbell before an
       earlier one had written its header. The side table then held a packet
       that must not run, and nothing fetched it again. A doorbell value that
       moved backwards was taken as a huge write index.
     - The side table has an INVALID class, an INVALID head is never picked,
       and the intake fetches that slot again. Doorbells that do not advance
       the write index within the ring window are ignored.
     - ``+test=invalid_header`` with a header published late and with
       doorbells out of order.
   * - DR-6
     - serious
     - A core reset alone restarted the indices at 0 while the register block
       kept the queue enabled, so old packets ran again. Enables held in the
       descriptor macros survived a control reset and were unknown at power-up.
       A queue disabled with fetches outstanding took old fills after it was
       enabled again.
     - Enables and halts are reset flops of the register block, cleared by
       either reset. A status bit records a core reset. The indices start from
       the driver-written read index when the enable rises. Enabling and
       descriptor writes are accepted only while the queue reads IDLE, else
       SLVERR.
     - ``+test=resets`` with each reset alone in mid-traffic and an access in
       the first cycle after each reset ends, and with a scan shift in
       mid-traffic followed by both resets. ``+test=axi`` and
       ``+test=resets`` with a queue disabled while fetches are outstanding and
       enabled again. ``make gatesim-xprop``, the four-state power-up
       simulation of the final netlist in Icarus, in which the 14 control
       outputs must be known in each of 600 cycles after reset. It passed on
       runs R11 and R12.
   * - DR-7
     - serious
     - At 12 and 24 queues the slot ``base + index mod slots`` jumped at the
       16-bit index wrap, because the slot count does not divide 65,536, so two
       resident packets shared a slot. ``{queue, entry}`` needed 10 bits
       against a 9-bit dispatch id.
     - Per-queue slot and entry counters that wrap at their counts. Tags and
       dispatch ids are the global slot and entry numbers.
     - ``+test=wrap`` and ``+test=read_index_wrap``, at 12 queues in the
       sign-off bench and at 16 and 24 queues in the wrap bench of
       ``make wrap``. Trial synthesis at 12 and 16 queues in the sizing
       record. The 24-queue synthesis was stopped before it finished.
   * - DR-8
     - serious
     - The 84 um ring and a 67.2 um stack of signal-cache files over the same
       span left a 7.6 um strip in the 158.8 um core for about 2,300 um2 of
       tracker and ring registers. The region named as the centre lay under a
       ring macro.
     - The completion table (42 um) stands over the ring span, the signal cache
       is one 33.6 um row at the north-east, and the tracker and parser sit east
       of the ring below it.
     - The floorplan check (``make check-floorplan``) and the placement
       density map in runs/.
   * - DR-9
     - minor
     - With the completion banks selected by entry bit 8, queues 0 to 7 all
       used one bank, which one write and one read per packet then filled.
     - The banks are interleaved on entry bit 0.
     - The eight-queue window of ``make perf-seeds`` (queues 0 to 7), which
       measures 2.000 to 2.007 cycles per packet over 16 seeds at commit
       0708a47 and is part of the listed miss of DR-11.
   * - DR-10
     - minor
     - An acquire issued before the other holds had cleared could be
       acknowledged before the producer of a barrier's signal released.
     - The acquire is issued only when it is the last hold left on the head,
       credit aside.
     - ``+test=barrier`` with a barrier-AND followed by an acquire packet,
       checking that the acquire request follows the barrier's satisfying
       update.
   * - DR-11
     - minor
     - The fetch latency and the least number of active queues for the rate
       were not stated.
     - The fabric answers after 64 cycles. The ring slots cover the rate with
       four or more active queues, and the rate is stated with every queue
       active.
     - ``+test=workload`` with all queues active. ``make perf`` measures
       windows with four and with eight active queues. Both miss 2.00 with the
       full packet mix (2.02 to 2.03 and 2.01 to 2.02), because acquire round
       trips and barrier look-ups can hold every head at once. The four-queue
       figure is a listed miss.
   * - DR-12
     - minor
     - A one-cycle event from the core could fall between two ``ctrl_clk``
       edges and be lost.
     - Events are held until the control side has sampled them.
     - ``+test=errors`` and ``+test=axi`` with events on both phases of
       ``clk`` against ``ctrl_clk``, each raising its interrupt.
   * - DR-13
     - minor
     - The alignment of ``ctrl_clk`` with ``clk`` at the pins had no tolerance.
     - Rising edges within 20 ps, modeled as source latency in the
       constraints.
     - Sign-off's slack check, which times the transfers between ``clk`` and
       ``ctrl_clk`` as synchronous paths (``related_clocks`` in the sign-off
       configuration) at the slow and fast corners. It passed on runs R7, R9,
       R11, R12 and R13.
   * - DR-14
     - minor
     - Stray responses and extra credits had no defined outcome.
     - Pending bits per slot, entry and fence id. The credit count saturates.
       Strays are dropped and flagged.
     - ``+test=errors`` injecting each kind of stray and an extra credit, and
       a second completion event for every entry of every queue.
   * - DR-15
     - minor
     - A descriptor could be read while half written, and AXI reads of the
       descriptor macros had no port on ``ctrl_clk``.
     - Descriptor writes only to a disabled idle queue. AXI reads go through
       the core's read port.
     - ``+test=axi``.
   * - DR-16
     - minor
     - Hold buffers at the fake SRAM inputs were not budgeted. About 1,600
       inputs need 50 ps each and the HB cells are excluded.
     - Macro clock pins are taken about 40 ps early from the register tree.
       5,000 cells and 400 um2 are budgeted for the rest.
     - Not run yet. The hold-buffer count after clock tree synthesis and
       sign-off hold at the fast corner are to cover it.
   * - DR-17
     - minor
     - The stated flop clock-to-output of about 80 ps holds only for LVT flops.
     - Flops are LVT by default.
     - The cell-usage report at each checkpoint (``make check-cells``).
   * - DR-18
     - minor
     - IR drop was asserted, not budgeted, and the ring row draws 12 mW over
       83 x 84 um.
     - The straps over the ring row are derived from a drop estimate in the
       Ember-CP Block Specification, section 11, before the grid script is
       written.
     - The sign-off IR check. Runs R7, R9, R11 and R12 pass at VSS 2.47% and VDD 2.26%; the
       ring row region reads under 10 mV, and the worst node lies at the descriptor
       register files (specification, section 11.4).
   * - DR-19
     - minor
     - With 10 um channels the macro rows were wider than their slots.
     - Channels of 8 um and face-to-face pairs.
     - The floorplan check (``make check-floorplan``) and the placement
       density map in runs/.
   * - DR-20
     - minor
     - The north port registers could not sit at the north edge, which is macro
       for 33.6 to 42 um.
     - They sit just below the macro row, and the 631 ps inside budget leaves
       about 50 ps for the wire.
     - Sign-off's port budgets (slack) and port skew (clocks), which passed
       on runs R7, R9, R11 and R12, and the port-register offsets of ``make clock-report``
       (DR-25).
   * - DR-21
     - serious
     - Nothing set a consumed packet's header back to INVALID. With two
       producers on a second lap of the ring, a doorbell for the later slot let
       the old packet in the earlier slot run again.
     - Each pick issues the header invalidate write ``mf_inv`` for the packet's
       line. A retire never presents the packet's ``mf_rdidx`` before its
       ``mf_inv`` has transferred.
     - ``+test=invalid_header`` with two producers on a second lap, its fabric
       model applying each ``mf_inv``. An assertion that every ``mf_rdidx``
       follows the ``mf_inv`` of its packet.
   * - DR-22
     - serious
     - A queue read IDLE while its acquire was outstanding. After it was
       disabled and enabled again, the old acknowledge released a new packet
       without an acquire of its own.
     - IDLE stays low until the acquire is acknowledged. Enabling clears the
       queue's slot-valid bits, re-fetch state, slot counters and acquire-done
       flag.
     - ``+test=axi`` and ``+test=resets`` disabling a queue with an acquire
       outstanding, checking IDLE until the acknowledge, then enabling it and
       checking that the next acquire packet waits for its own acknowledge.
   * - DR-23
     - serious
     - The read index could be written while earlier packets were still
       retiring, and each retire then moved the new value on.
     - Read-index writes are accepted only while the queue is disabled and
       IDLE, else SLVERR.
     - ``+test=axi`` and ``+test=resets`` writing the read index while the
       queue is enabled and while entries are retiring.
   * - DR-24
     - minor
     - The plan held each macro's clock pins 25 to 55 ps ahead of the register
       mean. The tree nets within reach of a macro give other leads: -40.8 to
       +61.3 ps at SS on run R7, on wires estimated from placement.
     - The lead is a result of the macro taps, aimed at 40 ps. The macro read
       paths and the paths into the macros, which the lead served, are held
       by sign-off's setup and hold checks (specification, section 6.2).
     - ``make clock-report`` lists each macro's lead with its worst read path
       and input path on the final extraction (-34.6 to +38.6 ps at SS on
       run R12); sign-off's slack group, which passed on runs R7, R9, R11, R12 and R16.
   * - DR-25
     - minor
     - The plan kept the port registers of each interface close to the mean
       clock arrival, without a measure. Against the mean that the port
       budgets count from they sat up to 109.3 ps early on run R7 (north, SS,
       wires estimated from placement).
     - The offset is spent from each port path's own slack, which sign-off
       checks against the budget at every corner, and sign-off's port skew
       holds each interface's registers within 55.6 ps of their own mean
       (specification, section 6.2).
     - Sign-off's slack and clocks groups, which passed on runs R7, R9, R11, R12 and R16;
       ``make clock-report`` lists the offsets by interface and corner (up to
       102.8 ps early on run R12's final extraction, north, SS).
   * - DR-26
     - minor
     - A release counts the main bench alone, and four mutants of the sign-off
       draw were caught only outside it, so the release runs of R9, R11 and R12
       caught 22 of 30 and 18 of 20. Mutant 5 keeps bit 3 of the fetch
       arbiter's pointer mask set, so queue 3 jumps the round robin. Only the
       wrap bench's fetch-order step judged that order, and the workload's rate
       and pick-share checks passed with the mutant. Mutant 8 inverts the queue
       compare of the picker's packet stage for queue 0, which then reads not
       IDLE for one cycle of each pick of another queue. The backpressure run
       read the STATUS of queues 8 to 11, which have no work, twelve times, and
       no main run read queue 0's STATUS in a cycle that showed the fault.
       Control mutant 108 leaves the pending bit of entry 401 set after its
       completion event. A second event for that entry is then taken as a
       completion and marks the retired entry done again. The errors run sent a
       second event for one dispatch entry only (entry 172). Mutant 3 lets
       value file 2 of the signal cache be written while ``scan_en`` is high.
       Only the scan-window run, which clocks the RTL with ``scan_en`` high and
       no reset after it, could see that.
     - ``+test=wrap`` joins the main bench and the wrap bench leaves sign-off.
       The reference model judges the fetch round robin in every run. A queue
       that has waited since before another queue's last new fetch must be
       fetched before that queue's next one, with a margin of 24 cycles for the
       fetch pipeline and the doorbell and pick latencies, and nothing is
       judged across re-fetches, a stalled fetch port, CONTROL writes or core
       resets. ``+test=backpressure`` reads the STATUS of the queues without
       work back to back while the others pick, a third of the queues at a
       time, and each must read IDLE. ``+test=errors`` completes every entry of
       every queue twice, the second time after its read index returns, then
       holds each completion of a second lap until its entry is the oldest of
       its queue, so an entry left done retires before its event. No run that
       passes on the scanned netlist can catch mutant 3. There every flop
       shifts while ``scan_en`` is high, so a reset must come before any check.
       The core reset starts the tag sweep, which writes every tag word of the
       four ways invalid before the first look-up is taken. A look-up
       uses a value word only on a tag hit, and a tag turns valid only through
       an allocation, which writes the value word of its way in the same cycle.
       A value written while ``scan_en`` was high is therefore never read after
       the reset. Mutant 3 stays caught by the scan-window run alone, and is a
       release survivor.
     - Mutant 5 fails ``+test=release_order``, ``resets``, ``errors`` and
       ``wrap``, mutant 8 fails ``+test=backpressure`` and ``wrap``, and
       control mutant 108 fails ``+test=errors`` and ``wrap``. ``+test=resets``
       shifts in mid-traffic and then resets, and checks that the descriptor
       files kept their words. It passes on both netlists and with mutant 3,
       and fails on a copy of the descriptor file wrapper without its
       ``scan_en`` gate. On the RTL of release 1.3 (commit 0708a47) sign-off's
       mutant check catches 25 of 30 and 19 of 20 with the main bench. The
       survivors are 17 and 20 (read bits that reach no output, ``make
       mutant-cones``), 22 (a size-file read bit under the capture hold), 27
       (the urgent leave choice's lowest-set-bit chain without bit 3), 28 (a
       completion bank address bit inverted at every access) and control 101.
       ``make mutant-proofs`` proves that 22, 27 and 28 change no output of
       their units, and one more mutant of an earlier draw (the signal cache's
       sweep-word tag bit). The all-modules draw stays below its bar of 26, a
       listed miss of the mutant check.
   * - DR-27
     - serious
     - The acknowledge-to-output bound fails under its stated condition. Plain
       records ahead of an acknowledged release in its own queue get no
       priority and leave oldest first across the store. Q0 holds R0 and a1 to
       a4, Q2 holds R2 and b1 to b4, and Q1 holds R1, c1 and R1', whose flush
       waits in the fence place. Acknowledges for R0, R2 and R1 at A, A+1 and
       A+2 let a1 to a4 and b1 to b4 leave before c1, and R1', presented at
       A+4 and acknowledged at t = A+7, reaches the pins at t+9. The review
       model with the sustained-rate mix at four queues and round trips of 1
       to 41 cycles gave t+7.
     - The queues of acknowledged releases leave first, in the order of their
       acknowledges, each up to and including its release. A release is sent
       only when no plain record of its queue stands ahead of it, or while no
       acknowledged release waits and at most two plain records stand ahead
       of sent releases in all (plan, section 2.3). Interface 5.11 states the
       bound again under held-high readies, with no exception for earlier
       releases, and widens it only by the low-ready cycles of the
       acknowledge's run. The send rule costs the release chain about six
       cycles (interface 5.13).
     - ``+test=release_order`` at 12 queues and at 24 (``make wrap``) builds
       this sequence and a second one in which a queue's second release
       follows four plain records. Release 1.2 gave the second releases at
       t+9 and t+7; commit 0708a47 gives t+5 and t+4, and every other release
       t+4. The bench judges every acknowledged release. ``make
       release-bound`` judged 853 and 734 acknowledges with round trips of 1
       to 3 and 1 to 41 cycles, none late, the worst at 4 cycles.
   * - DR-28
     - moderate
     - The leaving rule did not say that a record waits for its packet's
       ``mf_inv``. A barrier-AND whose invalidate stalls 40 cycles would hold
       the output register and every queue's release behind it.
     - The plan states that an entry whose invalidate still waits is not issued
       to the retire pipeline, as the RTL does (issue-side hold of plan 2.3),
       so no record waits for ``mf_inv``.
     - ``+test=backpressure`` drops ``mf_inv_ready`` at random, which
       exercises the issue-side hold. No run sets up a stalled invalidate
       beside another queue's acknowledged release.
   * - DR-29
     - moderate
     - The 24 places are sized for 12 queues. At 20 and 24 queues with a
       release on one packet in four, the review model needs about 2.5 records
       per active queue and loses the rate above round trips of about 150 to
       170 cycles (2.11 cycles per packet at 20 queues and 158 cycles, 2.09 at
       24 queues and 184 cycles), where interface 5.13 promised it up to the
       interval less two.
     - Not made. The store keeps the rate with every queue active only below
       the interval by a wide margin, also at the built 12 queues, and
       interface 5.13 now gives the measured round trips: 74 cycles at 12
       queues (interval 96) and 140 at 24 (interval 192). Both are listed as a
       known weakness (integration notes, section 9).
     - ``make release-rtt`` (outside sign-off) at 12 and 24 queues, every
       queue active, round trips stepped by 2 cycles, seeds 1 to 3, at commit
       0708a47. At 12 queues 2.0037 to 2.0337 at 76 cycles and 2.17 to 2.34
       from 84 to 92; at 24 queues 2.02 to 2.46 at 166 and 168, 2.26 to 2.28
       at 188, and single seeds at 142 and 160.
   * - DR-30
     - moderate
     - With two-flop synchronizers and synchronous resets, registered readies,
       valids and ``irq`` stayed high in the first cycle of a reset, and the
       registered doorbell and fill readies rose one cycle after it ended, as
       interface 7.1 forbids.
     - Every core-side ready and valid and every AXI ready, response and
       ``irq`` is gated with its domain's synchronized reset at the top level.
       The east and south rows of plan section 9 count the gate.
     - ``+test=resets`` checks every cycle of each reset from the edge at which
       it takes effect, on RTL and both netlists. Release 1.1 fails it.
   * - DR-31
     - minor
     - The chain claim had no margin on ``l2_fence``, which also carries
       acquires. A chained flush that loses its cycle to an acquire lengthens
       the chain by one, and the plan's sizing row said under 96 cycles where
       interface 5.13 allows 94.
     - The plan states two cycles, or three when an acquire takes the port in
       that cycle, and the row says 94 cycles or less. Priority for chained
       flushes is not made.
     - ``+test=release_order`` (2.000 cycles per packet at 24 cycles, with no
       acquires).
   * - DR-32
     - minor
     - Section 9 left the window-edge doorbell free only for a retire without
       a release, while a release entry may be decided a round trip before its
       flush is presented.
     - Section 9 makes the edge free for a release entry from its completion
       until its flush is presented.
     - ``+test=read_index_wrap`` (the edge doorbell behind a waiting release is
       left open by the model).
   * - DR-33
     - minor
     - The frozen outline was not in the plan, whose outline section still said
       that the floorplan script recomputes it from each synthesis.
     - Plan 10.1 gives the frozen core and die and states that they hold for
       the built size of 12 queues.
     - ``check-floorplan`` and sign-off's outline goals.
