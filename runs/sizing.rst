===================
Queue-count sizing
===================

1  Rule
=======

The instance count moves most with ``NUM_QUEUES``. The plan estimated about
48,000 instances at 16 queues and accepts 12 to 24 after trial synthesis. The
size that comes nearest 48,000 instances is built.

2  Trial synthesis
==================

Each size was synthesized with ``make synth NUM_QUEUES=N`` (Yosys, approved
cell list, slow-corner Liberty, 1,111 ps target, clock gating before flop
mapping). The counts are listed below.

.. list-table::
   :header-rows: 1

   * - NUM_QUEUES
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - Source
   * - 12
     - 72,479
     - 15,621
     - 168
     - 9,980
     - commit 1a41937
   * - 16
     - 84,234
     - 18,047
     - 213
     - 11,634
     - commit 1a41937 (working tree of the first integration)
   * - 24
     - not finished
     -
     -
     -
     - commit 1a41937, stopped after 50 minutes

Cell area excludes the 18 macros (10,176 um2). At 24 queues Yosys's FSM
extraction took the picker's 5-bit header-invalidate queue register for a
state machine with a 24-bit input and enumerated its transitions (11.7 million
lines, 1.1 GB of log) before the run was stopped. The size trend from 12 to 16
queues is about 2,900 cells per queue, so 24 queues would give about 107,000.

3  Outcome
==========

``NUM_QUEUES`` is 12, the default of the RTL and of the flow. Even so the
design is 51% above the plan's estimate, mainly because the plan counted a
fifth of 48,000 instances as flip-flops (9,600) where the RTL holds about
15,600. The sign-off ceiling of the limits file is 96,000 instances. The bench
runs at 16 and 24 queues as ``make wrap``. After the retire engine was
rewritten the 12-queue design synthesized to 76,694 cells with 16,521 flops
(run R2 of the run table).
