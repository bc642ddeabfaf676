=====================================
Release 1.1, runs R13
=====================================

1  Run
======

Release 1.1 signs off the database of release 1.0 again with a stronger main
bench. No flow stage was to change its output, so R13 ran on a copy of run
R12's build folder (runs/route_r12.rst). R13 is three things on that folder,
in a clean clone:

* the release run, ``signoff run signoff/ember_cp.toml --release -j 8 --out
  build/signoff/release_r13``, at commit 1f0134c (22 minutes);
* ``make -j 4 signoff THREADS=8`` at commit 896c044, the full sign-off run
  beside the own checks (24 minutes, 11:46 to 12:10);
* 37 further DRC draws, ``signoff run signoff/ember_cp.toml --only drc --seed
  N -j 3`` for N from 4 to 40, each with its own output folder, four or five
  at a time (section 4).

Commit 896c044 differs from 1f0134c only in ``flow/drc_windows.py`` and a
record, which neither the flow nor the sign-off run reads. The DRC draws ran
while the clone moved from 1a04c55 to 1f0134c, commits whose sign-off
configuration and final layout are equal.

2  Stage keys
=============

Synthesis was keyed on the whole of ``design.json``, which also holds the
bench list, so adding a bench run rebuilt the layout. From commit b1f3324 its
stamp counts only the keys that synthesis and the register rename read
(``top``, ``files``, ``inc`` and ``macros``) and the content of each RTL file.
Every later stage is keyed on its own scripts and the checkpoint before it,
which is unchanged.

The first ``make -j 4 final views THREADS=8`` on the copied folder at
b1f3324 reran synthesis once under the new stamp, in 4 min 33 s. Its netlist
was byte for byte R12's, so no other stage ran, and the SHA-256 of all 60
checkpoints, views and stamps under ``build/flow`` matched R12's but for the
synthesis stamp. A scripted sequence on the same folder then gave::

    === bench list and bench file changed  08:43:06
    === make exit 0  08:43:12
    === RTL file changed (comment appended)  08:43:12
    stamp.py: build/flow/synth.stamp changed
    flow: 1_synth
    === make exit 0  08:47:37
    === RTL file restored  08:47:37
    stamp.py: build/flow/synth.stamp changed
    flow: 1_synth
    === make exit 0  08:51:57
    === checkpoint and view digests against those after the restamp:
    all 60 equal

The first step added ``+test=wrap`` to the bench list and a line to
``tb/ember_cp_env.sv``, and no stage ran. A comment at the end of
``rtl/ember_parser.sv`` reran synthesis, whose netlist did not change, so
the floorplan and later stages did not run. The edits were then undone. The
scripts of this sequence are not kept. ``make signoff`` at 896c044, after the
bench changes of section 3, ran no flow stage either.

3  Main bench
=============

The release runs of R9, R11 and R12 caught 22 of 30 mutants of the
all-modules draw, because a release counts the main bench alone, and
mutants 3, 5 and 8 and control mutant 108 were caught only by the extra
benches. The review table's DR-26 gives why the main runs missed each. The
bench now differs as follows.

* ``+test=wrap`` is the main bench's twelfth run. The counter-wrap bench
  was the main bench under another top, and its extra entry is gone.
* The reference model judges the round robin of new fetches in every run
  (mutant 5).
* ``+test=backpressure`` reads the STATUS of the queues without work back to
  back while the others pick, and each must read IDLE (mutant 8).
* ``+test=errors`` sends a second completion event for every entry of every
  queue, then holds each completion of a second lap until its entry is the
  oldest of its queue (control mutant 108).
* ``+test=resets`` shifts with ``scan_en`` high in mid-traffic, resets both
  domains and checks through the ports that the descriptor files kept their
  words, on the RTL and both netlists.

Each new check was seen to fail on its mutant, and the descriptor check on a
copy of the descriptor file wrapper without its ``scan_en`` gate. No run that
passes on the scanned netlist can catch mutant 3, since the reset that must
follow a shift sweeps every tag invalid before a value word can be read
(DR-26). The twelve runs took 8.4 s of RTL simulation (R13 release run),
against 7.4 s for eleven on R12.

The table below gives sign-off's mutant figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (26 needed)
     - Control (14 needed)
     - Survivors
   * - R12, make signoff
     - 25 of 30
     - 19 of 20
     - 1, 17, 20, 22, 28; control 101
   * - R12, release
     - 22 of 30
     - 18 of 20
     - 1, 3, 5, 8, 17, 20, 22, 28; control 101, 108
   * - R13, make signoff
     - 25 of 30
     - 19 of 20
     - 1, 17, 20, 22, 28; control 101
   * - R13, release
     - 24 of 30
     - 19 of 20
     - 1, 3, 17, 20, 22, 28; control 101

Survivors 17 and 20 reach no output (``make mutant-cones``), and 1, 22 and
28 are proven to change no output under their conditions (``make
mutant-proofs``, section 5). These five are of the kinds that sign-off's
mutant check sets aside or proves on a smaller design, and it notes that it
did not try them at this size, so the all-modules item stays under the
'tool:' row of signoff/pending.

4  DRC over the die
===================

Sign-off's deck runs on 92 of the die's 456 windows in a draw. With R12's
draws (the default, seeds 2 and 3), 40 draws ran on the release database.
Every one passed with no marker outside the classes that stock blocks break
too (77,806 to 83,647 such markers a draw, 85,099 on the default draw), in
821 to 1,047 s each. ``flow/drc_windows.py`` gives the union
(runs/drc_windows_release_1_1.txt)::

    union: 355 of 456 windows (77.9%)
    not covered: 101 tiles

From R12's 192 the union grew by 75, 28, 20, 7, 9, 3 and 12 windows over
the batches of four, and by 9 over the last nine draws, so the draw favours
some windows: tiles over standard cells were drawn ten times
or more, tiles over the macros seldom. A one-off query of the final
database's macro boxes (its script is not kept) found 72 of the 101 tiles
more than half over a macro, most over the ring macros of the south-west
(rows 1 to 8, columns 3 to 11 of the map) and the completion-table and
signal-cache macros of the north edge (rows 15 to 18). Those 101 windows
were not checked. The cap of 40 draws was reached before the whole die was
covered.

5  Own checks of the survivors
==============================

``make mutant-proofs`` (``tests/mutants/mutant_proofs.sh``) checks survivors
1, 22 and 28, which had rested on reading the RTL. For each it builds the
original unit and the mutant from the RTL with the same read passes as
sign-off's mutant netlist, applies Yosys's ``mutate`` pass to the one cell
that sign-off names, maps every memory of the kit models to word flops and
cuts every flop into its present and next state. A miter then holds the
outputs and next states of one step of both units to a stated relation, and
ABC must prove that it never fails. An all-zero start meets every relation,
so this is an induction with no depth bound. The table below gives the three
proofs, at commit db8d9c9 (3 of 3 passed in 495 s at one thread).

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Survivor
     - Unit
     - Relation between original and mutant
     - Bad variant, refuted
   * - 1
     - completion table with its four RAM models
     - word i of both bank-1 macros in the mutant equals word i xor 2 in the
       original, all else equal (proven, 55 s)
     - inversion at writes only: the step fails, and a bounded run from zeros
       shows the outputs differ at cycle 6
   * - 22
     - intake and core port joined as in the block
     - bit 26 of the size-file read register and of ``read3_size`` may
       differ, under the capture hold, which PDR proves from zeros with both
       clocks free (19 s; step 21 s)
     - the step without the hold fails (22 s); with the hold taken out of the
       core port, PDR refutes the hold at cycle 5
   * - 28
     - signal cache with its eight register-file models
     - bit 23 of a way-0 tag word, of its read register and of the tag capture
       may differ only while that word's valid bit is 0 (proven, 74 s)
     - valid bit out of both compares: the step fails, and a bounded run from
       zeros shows an output differing at cycle 133, after the sweep

Three steps rest on reasoning, not on a tool run: that the all-zero start
meets each relation, the induction rule that joins it to the one-step check,
and, for 22, that the checked step in which every flop loads also covers the
cycles in which only ``clk`` rises. Undefined constants (out-of-range selects
of ``done`` in the completion table, the unwritten half of a memory write
port) are set to 0 in both units alike. The proofs hold each unit alone, for
any inputs to it. With a time limit of 5 s every tool timed out and all three
lines printed FAIL, so a time-out fails the target. Bounded runs of the real
mutants, meant as a further check that no difference shows, did not finish
in 10 minutes and are not part of the target. The target is not in CI, as it
takes about 8 minutes; ``make signoff`` runs it from commit 5919a03 on.

6  Sign-off
===========

``make -j 4 signoff THREADS=8`` at 896c044 ran no flow stage. Its sign-off
run gave **SIGNOFF OPEN** with 27 groups passed and only the mutants group
open, under the 'tool:' row (runs/signoff_r13.txt), and every own check
passed, so make exited 0. Every figure of the run equals R12's but the
bench's: 16 bench items against 15 (the twelfth run), 24 gate-level runs
against 22 and 8.3 s of RTL simulation against 7.4 s. The release run at
1f0134c gave **SIGNOFF FAIL** on mutants alone (runs/signoff_r13_release.txt).
It printed the pending row as the open reason of its one failed item, and 28
groups passed. The table below gives the main figures of both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - setup slack, SS
     - +30.7 ps
     - +30.7 ps
   * - hold slack, FF
     - +0.6 ps
     - +0.6 ps
   * - IR drop, VSS and VDD
     - 2.47%, 2.26%
     - 2.47%, 2.26%
   * - power, workload
     - 120.3 mW
     - 120.3 mW
   * - cell area
     - 13,166 um2
     - 13,166 um2
   * - gate-level runs passed
     - 22 of 22
     - 24 of 24
   * - mutants, make signoff
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - mutants, release
     - 22 of 30, 18 of 20
     - 24 of 30, 19 of 20

``make mutant-proofs`` did not run inside R13's ``make signoff``, since
commit 5919a03 adds it to the own checks after 896c044. It ran on its own at
db8d9c9 (section 5).

7  Open
=======

* Mutants: all-modules 24 of 30 at the release and 25 of 30 under
  ``make signoff``, under the 'tool:' row; mutant 3 has no main-bench test
  that can pass on the scanned netlist.
* 101 DRC windows were in none of the 40 draws.
* The other open items of release 1.0 stand (README).
