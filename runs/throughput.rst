==========================
Four-queue throughput runs
==========================

1  Finding
==========

The bench run ``+test=workload4`` measures the rate with four active queues
(queues 0 to 3) and then with eight (queues 0 to 7), each over a window of
2,400 cycles, with the plan's packet mix, fills 64 cycles after each fetch and
fence acknowledges after 16 to 24 cycles (four queues) or 16 to 48 cycles
(eight queues). With every queue active the workload run meets 2.00 cycles
per packet. The four-queue run does not.

2  Results
==========

The table gives the rate at each step, from the bench at NUM_QUEUES 12.

.. list-table::
   :header-rows: 1

   * - Design state
     - Four queues
     - Eight queues
     - Cause found
   * - First integration (16 queues)
     - 3.03
     - 2.03
     - a queue retired one entry every 6 cycles
   * - Retire engine on consecutive cycles
     - 2.09
     - 2.01
     - a ring write blocked a pick cycle, acquire-done set a cycle late,
       barrier look-ups every other cycle
   * - Ring write deferred, acquire bypass, look-ups back to back
     - 2.02 to 2.03
     - 2.01 to 2.02
     - holds that the specification requires
   * - Look-up that loses the tag port retried once (section 5, not taken
       into the design)
     - 2.01 to 2.04
     - 2.01
     - acquire round trips, and barrier holds of 17.6 cycles on average

3  Diagnosis
============

The pick is allowed at most once in any two cycles, so 2.00 cycles per
packet is the ceiling and every lost pick opportunity raises the figure.
Lost opportunities were classified cycle by cycle from probes on a private
copy of the bench (seeds 1 to 3). After the changes above, no cycle was lost
to a ring write, a busy header invalidate output, credits or the completion
window. Every lost cycle with four queues found all four heads held, each by
an acquire waiting for its acknowledge or by a busy barrier slot.

An acquire holds its queue for the acknowledge latency plus about 4 cycles,
20 to 28 cycles here. A barrier-AND holds it for 11 to 15 cycles when every
look-up hits, and for 21 to 37 cycles when a look-up loses the tag port to an
update and becomes a miss (about 40% of barriers), about 20 cycles on
average. Each queue is therefore held about 44 cycles in every 128 (its 16
packets of a 64-packet round), 34% of the time. All four are held together
for about 0.34^4 = 1.3% of the cycles, 32 of 2,400, which matches the 29 to
33 lost cycles measured. With eight queues the fill port is fully used and
the remaining 13 to 17 lost cycles are heads not yet filled while the other
queues are held.

4  Outcome
==========

The four-queue claim of the plan (four active queues sustain the target)
holds for the fetch path alone: plain dispatch packets reach 2.00 with four
queues. With the full packet mix it does not hold under the specification's
own rules (an acquire only once it is the last hold on the head, a
barrier-AND blocking its queue until satisfied, a look-up that loses the tag
port counted as a miss). The run stays as a listed miss (``four_queue_rate``
in signoff/pending) and runs as ``make perf``. It is kept out of the sign-off
bench because the mutant check starts only when every bench run passes.


5  Look-up retry
================

The third attempt shortened the barrier hold at the cause that section 3
names. A look-up that loses the tag port to an update was retried once
instead of being taken as a miss. Its handle watched the update port from
the first attempt's L1 until it was satisfied, also while it waited for the
retry, so a 0 written and overwritten between the two attempts is still
seen. A retry that loses again is a miss, because ``sig_upd`` has no ready
and an update in every retry's L1 would otherwise starve a handle whose
signal stays 0. The signal-pipeline Murphi model was extended with the
waiting state and an invariant that no waiting handle misses a 0, and
completed with no error (4,425,673 states with one way, 13,139,878 with two,
448 s at two threads). The change is kept as ``runs/throughput_retry.patch``
(RTL, Murphi model and bench, written by ``git diff`` against commit
67dccba).

The rates from ``make perf`` with the patch applied are listed below, with
the design's own figures beside them.

.. list-table::
   :header-rows: 1

   * - Seed
     - Four queues, design
     - Four queues, retry
     - Eight queues, design
     - Eight queues, retry
   * - 1
     - 2.03
     - 2.01
     - 2.01
     - 2.01
   * - 2
     - 2.03
     - 2.02
     - 2.01
     - 2.01
   * - 3
     - 2.02
     - 2.04
     - 2.02
     - 2.01

Over seeds 1 to 40, on a copy of the bench that prints four decimals, the
four-queue mean fell from 2.0374 to 2.0276 and the eight-queue mean from
2.0099 to 2.0088. Misses fell from about 170 a run to 80 to 90, and the mean
barrier hold from about 20.6 cycles to 17.6. The acquire round trip, which
holds a queue for 20 to 28 cycles on one packet in sixteen, is unchanged and
is now the larger part of the hold, so the four-queue rate still misses
2.00.

The patch is not in the design. It does not reach the target, and it adds a
path from the tracker's watch registers to the cache's look-up register
whose timing was not seen, at an SS setup margin of 6 ps on run R7. Its
bench passed every run of the sign-off list, but its mutants, coverage,
synthesis and timing were not run, and its two-way model run took 448 s at
two threads, past the 300 s limit of ``make model`` (four threads were not
tried). The four-queue rate therefore stands as a
listed miss after three attempts: the two changes of section 2 and this
one.
