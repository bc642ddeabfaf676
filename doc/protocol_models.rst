3  Protocol models
==================

The signal cache and the tracker keep a copy of L2 state that the L2 changes
behind them, so their rules are model-checked in Murphi, and their RTL follows
the pipeline that the models check. Two models are checked with Rumur. The
message model follows the requests and updates between the block and the L2,
one message at a time. The pipeline model follows the cache and tracker
pipeline cycle by cycle, with the real write latency of the register files.
Both run from ``make model``, and a second target, ``make
model-counterexamples``, runs the broken variants that the models were first
shown to catch. This section gives the pipeline that the RTL follows, the rules
that the models settle, the results and one bench case per counterexample.


3.1  Pipeline
-------------

The update path is listed below. Cycle U0 is the cycle in which the update is
at the ``sig_upd`` pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Update path
   * - U0
     - ``sig_upd_valid``, ``sig_upd_addr`` and ``sig_upd_value`` are sampled
       into the update port register at the end of the cycle.
   * - U1
     - The port register presents the set (address bits 9:3) to the read port
       of the four tag files. The tag read port is taken for this cycle. Every
       handle in look-up or waiting state compares the port register with its
       own address.
   * - U2
     - The tag files' registered outputs are valid. They are captured, with the
       update's address and value, in the capture register beside the macros
       at the end of the cycle.
   * - U3
     - The captured tag words are corrected by the write history and compared
       with the address, and the miss registers are compared with the full
       address. The write is presented in the same cycle and lands at its end.
       A hit writes the value file of the hit way. A miss that matches a live
       miss register writes the tag and value files of the fill way. Otherwise
       nothing is written.
   * - U4
     - A read presented from this cycle on returns the new word.

The write history holds the writes presented in the two previous cycles, each
with its set, way, tag, allocate bit and value. A captured word is corrected by
applying the older entry and then the newer one, for entries of the same set
only. An allocating entry replaces the tag word of its way, and every entry
replaces the value of its way. The two entries are exactly the writes that
landed after the captured read was taken and before the compare.

The look-up path is listed below. Cycle L0 is the cycle in which the tracker
registers a look-up for one handle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Look-up path
   * - L0
     - The handle enters look-up state at the end of the cycle. From L1 on it
       compares every update in the port register with its address, and one
       with value 0 satisfies it.
   * - L1
     - If the port register holds no update, the look-up presents its set to
       the four tag files and the four value files. If it holds one, the
       look-up has lost the tag port and is a miss.
   * - L2
     - The outputs are captured beside the macros at the end of the cycle.
   * - L3
     - The captured tags and values are corrected by the write history, which
       now holds the writes presented in L1 and L2, and compared with the
       address. The decision below is registered at the end of the cycle.
   * - L4
     - The handle is waiting or has been satisfied. A new miss register is
       live, and any read it owes may leave on ``sig_req`` from this cycle.

The decision in L3 is made as follows. The handle is satisfied when the
corrected view hits with value 0 or when the handle has seen an update of its
address with value 0 in the port register from L1 to L3, the update in L3
included. Otherwise the handle waits. A waiting handle whose look-up missed
only waits if a miss register for its address is live. If none is live and one
is free, that register takes the address and owes a read. If none is free, the
handle itself owes a read, which goes out without allocation.

An update reaches a look-up by one of three paths, depending on the distance
d = L1 - U0. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - d
     - Path
   * - 1 or less
     - The update is in the port register at or after L1, so the handle's own
       compare sees it. At d = 1 it also holds the tag port in L1, and the
       look-up is a miss.
   * - 2 or 3
     - The update's write lands after the read in L1 and before L3. It reaches
       the look-up only through the write history.
   * - 4 or more
     - The read in L1 returns the updated word.

Two updates meet in the same way. An update at the pins in cycle x writes in
cycle x + 3. A later update at the pins in cycle y reads the tags in y + 1, so
for y = x + 1 and y = x + 2 it finds the earlier write only in its write
history, and from y = x + 3 on it reads it from the tag files.


3.2  Decisions
--------------

The models settle the points below. The RTL and the bench follow them, and a
change to any of them needs the models rerun.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Decision
   * - D1
     - Pipeline depths are those of section 3.1. The update's write is
       presented in its compare cycle U3 and not a cycle later, which keeps the
       write history to two entries.
   * - D2
     - The forwarding of accepted updates into writes in flight, and a
       look-up's use of the writes in flight to its line, both take the form
       of the two-entry write history of section 3.1. The same history serves
       the update compare and the look-up compare.
   * - D3
     - A hit wins over a miss register. An update that hits in its corrected
       view writes only the value of the hit way, even if a miss register for
       its address is live, and that register then ends. Without this rule a
       look-up that lost the tag port for a cached line creates a second line
       for the address (case 3.6.4).
   * - D4
     - The fill way is chosen by the first matching update in U3, from its
       corrected view. An invalid way is taken first, and else the set's
       round-robin pointer, which then advances. A miss register therefore
       holds an address and a read-owed bit but no way.
   * - D5
     - A miss register ends at the end of U3 of its first matching update,
       which is the cycle its allocation lands. The rule that a register stays
       live until its allocation lands needs no further state, and later
       updates reach the new line through the write history.
   * - D6
     - A miss register that meets its first update before its read has gone
       out drops the read.
   * - D7
     - A look-up that misses while a register for its address is live only
       waits. This is safe because a live register has met no update yet. The
       register's state in L3 reflects every update whose U1 came before L1,
       so the update that ends it is one that the handle watches.
   * - D8
     - With every miss register live, the handle that missed owes a read
       itself and sends it without allocation.
   * - D9
     - The handle's compare of the port register from L1 on is also the
       look-up's use of the updates accepted since it started. The look-up
       stage needs no compare of its own with updates in flight. Any update of
       the handle's address with value 0 seen in that window satisfies it.
   * - D10
     - A handle that is satisfied drops a read it still owes.
   * - D11
     - ``sig_req`` carries decrements first, then reads owed by miss registers,
       then reads owed by handles. The priority serves the release latency of
       section 2.3. The message model lets the L2 take reads and decrements in
       every order, so the cache does not depend on it.
   * - D12
     - The RTL has four miss registers. The models have one, which is the
       smallest number at which a miss finds none free.
   * - D13
     - The cache never changes a value on a decrement. The result arrives as
       an update in L2 order (case 3.6.5).
   * - D14
     - Both models start from an empty cache, which is the state after the
       tag clearing of section 2.4. Look-ups wait for that clearing to finish.

Section 2.4 follows D3, D4 and D5. The miss register holds no victim way, and
later matching updates reach the way through the write history of D2 instead of
through a register that is still live.


3.3  Models
-----------

Signals of different sets share only the tag read port, the miss registers and
the read queue, and all three are in the models, so every signal in the models
maps to one set. Each model is sized so that the requests of its kind collide.
The contents and sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``model/murphi/signal_messages.m``
     - ``model/murphi/signal_pipeline.m``
   * - step
     - one message or look-up
     - one clock edge
   * - signals
     - 3
     - 2
   * - ways
     - 2
     - 1 and 2, one run each
   * - handles
     - 2
     - 2
   * - miss registers
     - 1
     - 1
   * - values
     - 0 and 1, where 1 stands for every nonzero value
     - 0 and 1, where 1 stands for every nonzero value
   * - requests in flight
     - 2 (reads and one decrement)
     - 2 (reads)
   * - updates in flight
     - 2
     - one per stage, U1 to U3
   * - L2 actions
     - answer the oldest request, write any value, stop writing
     - answer the oldest read, write any value, in any cycle
   * - tag port loss
     - a look-up may miss at any time
     - a look-up misses when the port register holds an update in L1

The message model contains the L2 with its request queue and its update
channel, the lines with their round-robin pointer, the miss register and the
handles. Each rule is one atomic action: a look-up, a retire decrement, the L2
taking its oldest request, a foreign write, the delivery of the oldest update,
or the L2 stopping its writes. A look-up that must send a read waits for
space in the request queue. Updates carry their kind and their place in L2
order as checker state, which the block never reads.

The pipeline model contains every register of section 3.1 as state: the tag
and value files, the port and capture registers with the captured tag words,
the two write-history entries, the three look-up stages with their captured
tags and values, the miss register, the handles, the round-robin pointer and
the L2 with its read queue. One rule fires per combination of inputs at an
edge: no update, the answer to the oldest read or a foreign write, with or
without a look-up start. Fields that a state does not use are undefined, so
they add no states.


3.4  Properties
---------------

The properties checked are listed below. Each named message is the checker's
own text.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Property
     - Check
     - Model
   * - ownership
     - Invariant "one line per address": no two valid ways hold one address.
       Assertion "allocation without a matching miss register" on every
       allocating write.
     - both
   * - data
     - Invariant "cached value equals the L2 value once updates have arrived":
       a valid line whose address has no update in flight holds the L2's
       value. In flight means in the update channel, or in the port, tag-read
       or capture stage.
     - both
   * - order
     - Assertion "update delivered out of L2 order" on every delivery.
     - messages
   * - order
     - A look-up hit returns the newest value. Assertion "look-up hit returned
       a value older than the last update" (messages) compares it with the
       last update received. Assertion "look-up hit returned a value older
       than its start" (pipeline) compares it with the L2's value when the
       look-up started.
     - both
   * - deadlock
     - Liveness "every handle on a zero signal is satisfied": from every state
       a state can be reached in which the L2 has stopped writing, both
       channels are empty and no handle waits on a signal that is 0 at the L2.
     - messages
   * - deadlock
     - Invariant "no handle waits on a zero signal once drained": with no
       update in the pipeline, no look-up in flight and no read queued or
       owed, no handle waits on a signal that is 0 at the L2.
     - pipeline
   * - unexpected
     - Errors "read answer without an outstanding read" and "decrement result
       without an outstanding decrement" on delivery. Error "look-up result
       for a handle that is not looking up" in L3.
     - messages, pipeline

The pipeline model checks deadlock by an invariant on drained states. Every
state drains when the L2 stops writing and answers each read, since no stage
stalls. A handle that still waits on a zero signal in a drained state has lost
the update that made it zero and would wait forever, so the invariant fails
exactly where the liveness property would. The liveness form needs a second
pass over all states, which ran far past the time limit (section 3.5).

The checker's own deadlock test is off in both models. It reports a state in
which every handle waits on a nonzero signal and the L2 has stopped writing,
because such a state has no successor in the message model and only itself as
successor in the pipeline model, yet the state is legal.


3.5  Results
------------

``make model`` produced the figures below. Each run used four threads on a
shared machine, and the seconds are the checker's own count.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 12 10

   * - Run
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``signal_messages``
     - 1,908,804
     - 7,230,411
     - 51
     - no error
   * - ``signal_pipeline_ways1``
     - 3,031,794
     - 26,206,587
     - 39
     - no error
   * - ``signal_pipeline_ways2``
     - 8,832,913
     - 76,675,363
     - 139
     - no error

Each run ends within the limit of 300 seconds that ``make model`` enforces.
Three trials outside ``make model`` fixed the sizes and the form of the
deadlock check, and their copies of the models are not kept. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Trial
     - Outcome
   * - pipeline model, two ways, three signals, which would exercise the
       round-robin pointer with every way valid
     - stopped at 330 s with 32.0 million states explored and 4.4 million
       still queued
   * - message model with values 0 to 2, which tells nonzero values apart
     - no error, 12,282,790 states in 342 s
   * - pipeline model, two ways, with an L2 stop flag and the liveness property
       of the message model in place of the drained-state invariant
     - 17.7 million states explored in 210 s, and 10.7 million liveness
       constraints still unproven when stopped at 900 s

Both models were therefore cut to the sizes of section 3.3, and the pipeline
model checks deadlock by its drained-state invariant.

``make model-counterexamples`` runs each broken variant, selected by the
constant ``BROKEN_RULE``, on one thread so that the trace is the same on every
run. The target fails if a variant passes or fails with another message. The
figures below are from that target.

.. list-table::
   :header-rows: 1
   :widths: 8 26 34 14 10 8

   * - Case
     - Variant
     - Failing check
     - States
     - Rules
     - Seconds
   * - 3.6.1
     - pipeline 1, no write history for updates
     - cached value equals the L2 value
     - 42,760
     - 145,867
     - 1
   * - 3.6.1
     - pipeline 2, one-entry write history for updates
     - cached value equals the L2 value
     - 62,181
     - 166,228
     - 1
   * - 3.6.2
     - pipeline 3, no write history for look-ups
     - look-up hit older than its start
     - 262,736
     - 560,314
     - 3
   * - 3.6.3
     - pipeline 4, handle watches only once waiting
     - no handle waits on a zero signal once drained
     - 12,616
     - 40,616
     - 1
   * - 3.6.4
     - pipeline 5, miss register way chosen at the miss and written over a hit
     - one line per address
     - 197,171
     - 407,691
     - 2
   * - 3.6.4
     - messages 3, the same rule
     - one line per address
     - 4,097
     - 10,988
     - 0
   * - 3.6.5
     - messages 1, the cache applies its own decrement
     - cached value equals the L2 value
     - 478
     - 1,074
     - 0
   * - 3.6.6
     - messages 2, no read when every miss register is live
     - liveness, every handle on a zero signal is satisfied
     - 1,291,996
     - 5,044,407
     - 54
   * - 3.6.7
     - messages 4, every update allocates
     - allocation without a matching miss register
     - 40
     - 97
     - 0
   * - none
     - messages 5, updates delivered out of L2 order
     - update delivered out of L2 order
     - 238
     - 566
     - 0
   * - none
     - messages 6, the L2 answers a read twice
     - read answer without an outstanding read
     - 443
     - 999
     - 0

Variants 5 and 6 of the message model break the L2's side of the port and have
no block test. They show that the order check and the check on unexpected
answers fail on a bad input. The first obligation they stand for, every signal
write on ``sig_upd`` in L2 order, is stated in the Ember-CP Interface
Specification, section 2.4. The second, exactly one answer per read, is assumed
by both models and is stated in the same section.

Four checks were never seen to fail, because no variant reaches them. They are
the error "decrement result without an outstanding decrement", the error
"look-up result for a handle that is not looking up" and the two pipeline
assertions that two ways hold one address in a corrected view. In the variants
that make two ways hold one address, the invariant "one line per address"
fails first.

The models leave out the points below.

* Barrier slots with five handles. Handles are independent, and a barrier
  completes when each of its handles is satisfied.
* Decrements in the pipeline model. The cache treats their results as any
  other update, and the message model checks decrements against reads and
  foreign writes.
* Back-pressure on ``sig_req``. A request that waits on ``sig_req_ready`` only
  delays its answer, and both models already let the L2 answer after any
  delay.
* Replacement with every way valid in the pipeline model at two ways. With two
  signals and two ways a fill always finds an invalid way. The message model
  covers the round-robin pointer at three signals and two ways, one message at
  a time.
* The set compare of the write-history entries, since every signal is in one
  set.
* Requests taken by the L2 in another order than sent. The block keeps no
  record of request order, and the message model sends reads and decrements in
  every order.
* Values beyond 0 and 1. A stale nonzero value that differs from the newest
  nonzero value is not detected, and neither changes whether a handle is
  satisfied.
* More than one set, resets, the tag clearing after a core reset, the
  completion table and retire.


3.6  Bench cases
----------------

Each counterexample gives one directed bench case below. Cycles are counted
from the stated reference, and the terms U0 and L1 are those of section 3.1. A
case that depends on the distance between an update and a look-up is run at
every distance listed, and the bench can place its update at a given distance
only when it knows L1. The bench takes L1 from the tracker's look-up request,
or sweeps the update over a range of cycles wide enough to cover every listed
distance. Every case checks its result at the ports, and the number of reads on
``sig_req`` is free within the limit of one per handle unless the case says
otherwise.

3.6.1  Update behind an allocation
''''''''''''''''''''''''''''''''''

This case holds a second update in the two cycles after an allocation. The
pipeline variants without the write history, or with one entry of it, lose the
second update.

Signal A is not cached and holds 1 at the L2. A barrier-AND waits on A alone,
its look-up has missed and its read of A has been accepted on ``sig_req``. The
bench answers the read in cycle 0 and writes A = 0 in cycle k, for k = 1, 2
and 3. The sequence for k = 1 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Cycle
     - ``sig_upd``
     - Inside the block
   * - 0
     - A = 1, read answer
     -
   * - 1
     - A = 0, foreign write
     - The answer is in the port register.
   * - 2
     -
     - The foreign write is in the port register, and the waiting handle sees
       A = 0 and is satisfied. Its tag read finds no A.
   * - 3
     -
     - The answer matches the miss register and allocates A with 1. The write
       lands at the end of the cycle, and the register ends.
   * - 4
     -
     - The foreign write misses in its captured tags and hits A through the
       write history. It writes 0.

For k = 2 the foreign write reads the tags in cycle 3, before the allocation
lands, and finds it through the older history entry in cycle 5. For k = 3 its
tag read in cycle 4 finds A.

At least ten cycles after the last update, with no further write of A, a
second barrier-AND waits on A alone. It must complete within 50 cycles for each
k. A design that loses the write keeps A = 1 in the cache, so the second
barrier hits 1, sends no read and never completes. Without the write history
this happens for k = 1 and k = 2, and with one entry of it for k = 2.

3.6.2  Look-up while a write lands
''''''''''''''''''''''''''''''''''

This case holds a look-up whose read is taken while an update's write to its
line is landing. The pipeline variant without the write history for look-ups
returns the old value.

Signal A is cached with 1, and no handle waits on it. Case 3.6.1 with k = 3
followed by a write of A = 1 leaves this state. The bench writes A = 0 at the
pins in cycle U0, and a barrier-AND waits on A alone with its L1 at distance
d = L1 - U0 from -2 to 5. The barrier must complete within 50 cycles at every
distance. The expected path at each distance is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - d
     - Expected path
   * - -2 to 1
     - The handle sees A = 0 in the port register. At d = 1 the look-up also
       loses the tag port.
   * - 2 and 3
     - The read in L1 returns 1, and the write history in L3 gives 0.
   * - 4 and 5
     - The read in L1 returns 0.

At d = 2 and d = 3 a design without the look-up's write history returns 1.
The handle did not see the update, which passed the port register before L1,
and no read is sent, so the barrier never completes.

3.6.3  Zero update during a look-up
'''''''''''''''''''''''''''''''''''

This case holds the update that makes a signal zero in the port register while
the look-up is in L2 or L3. The pipeline variant whose handle starts watching
only once waiting never sees it.

Signal A holds 1 at the L2 and is not cached in the first run and cached with 1
in the second. A barrier-AND waits on A alone, and the bench writes A = 0 at
the pins at d = L1 - U0 = 0 and d = -1, so that the write is in the port
register in L2 or L3. The uncached run at d = 0 is listed below with L1 = 1.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Cycle
     - ``sig_upd``
     - Inside the block
   * - 1
     - A = 0
     - L1 of the look-up. The tag files hold no A.
   * - 2
     -
     - The write is in the port register, and the handle sees A = 0.
   * - 3
     -
     - L3 of the look-up. The handle has seen a zero, so it is satisfied and
       takes no miss register.
   * - 4
     -
     - The write finds no line and no miss register for A, and writes nothing.

The barrier must complete within 50 cycles in both runs and at both distances.
In the model's trace the handle watched only from L4 on and missed the write.
Its look-up then missed in cycle 3 and took the miss register, which owed a
read. In cycle 4 the write matched the register, allocated A with 0 and ended
it, so the read was dropped before it went out, and the handle waited forever.
In the cached run the same design hits 1 in L3 and also waits forever.

3.6.4  Tag port lost for a cached line
''''''''''''''''''''''''''''''''''''''

This case makes a look-up of a cached line lose the tag port, so that it
allocates a miss register for an address that is already in the cache. The
variants that choose the register's way at the miss and write that way over a
hit create a second line for the address, in both models.

Signal A is cached with 1 in one way of its set, and the other three ways of
the set are invalid. A barrier-AND waits on A alone. The bench writes any other
signal B at the pins in cycle L1 - 1, so that B's update holds the tag port in
L1. The look-up misses, the miss register takes A and a read of A leaves on
``sig_req``. The bench answers it with A = 1, and some cycles later writes
A = 0.

The answer must hit the existing way and write its value, and the barrier must
complete when A = 0 arrives. A bench assertion bound to the signal cache checks
in every cycle that no two valid tag words of one set are equal, because a
second line is not always visible at the ports. In the message model's trace
the second line was allocated by a later update with the new value, and the old
line kept the old value, where a later look-up can find it.

3.6.5  Decrement of a cached signal
'''''''''''''''''''''''''''''''''''

This case sends a decrement of a cached signal that another agent writes before
the L2 performs it. The message variant whose cache applies its own decrement
satisfies a barrier with a value the signal never held.

Signal A is cached with 1. A kernel dispatch whose completion signal is A
completes, and its retire sends the decrement of A on ``sig_req``. After the
request is accepted, a barrier-AND in another queue waits on A alone. The bench
L2 holds the decrement, first writes A = 5 (``sig_upd`` A = 5), and then
performs the decrement (``sig_upd`` A = 4).

The barrier must not complete while A is 5 or 4. The bench then writes A = 0,
and the barrier must complete within 50 cycles. A cache that decrements its own
copy holds 0 from the request on and lets the barrier complete although the L2
never held 0.

3.6.6  Miss with every miss register live
'''''''''''''''''''''''''''''''''''''''''

This case makes a look-up miss while every miss register waits for another
address. The message variant that sends no read in that state leaves the
handle waiting forever.

Signals B1 to B5 are not cached and hold 0 at the L2. The bench L2 answers
reads 20 cycles after it accepts them. One barrier-AND waits on B1 to B5. Its
five look-ups miss, the first four take the four miss registers, and the fifth
finds none free.

The block must send five reads on ``sig_req``, one for each of B1 to B5, and the
barrier must complete within 50 cycles of the last answer. A design that only
waits when no register is free sends four reads, and the handle of B5 waits
forever because nothing writes B5. With more than four miss registers the case
needs one more signal than there are registers, in a second barrier-AND.

3.6.7  Update of a signal that no handle waits on
'''''''''''''''''''''''''''''''''''''''''''''''''

This case writes signals that no handle waits on into the set of a cached
signal. The message variant that allocates on every update fills the set with
them.

Signal A is cached with 0 after a barrier on it has completed. The bench writes
eight other signals C1 to C8, each with address bits 9:3 equal to those of A and
a different tag, with the value 1. After ten idle cycles a barrier-AND waits on
A alone, with no update at the pins in the cycle before its L1.

The barrier must complete, and no read of A may be sent. This is the rule of
section 2.4 that the cache allocates only on a matching miss, which is stricter
than the interface. A cache that allocates on every update fills the set with
the eight writes, and its round-robin pointer then passes every way, so A is
evicted and the look-up misses and sends a read.
