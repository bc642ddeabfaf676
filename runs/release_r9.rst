==============================
R9 at release: views and bars
==============================

1  Run
======

R9's final database was signed off again at commit 30fd395, and the release
run was made on it. Both ran in R9's clone on R9's build folder, on the same
AMD EPYC machine with 15 processors.

* ``make -j 4 signoff THREADS=6`` at 30fd395 rebuilt the two SDC views,
  whose writer had changed, and nothing else: no stage through the final
  database had an input of changed content. It then ran sign-off beside the
  own checks.
* ``signoff run signoff/ember_cp.toml --release -j 4 --out
  build/signoff/release`` ran on the same database with the checkout at
  583141b, whose sign-off inputs are those of 30fd395 (the changes between
  them are the view check, its cases and the SDC writer, which sign-off does
  not read).

2  View check
=============

On R9's first ``make signoff`` the view check failed 37 items on the three
Liberty views. Reading the models and the netlist gave two faults of the
check, not of the views.

* ``write_timing_model`` puts the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs on the clock pin with no related pin, which is
  how Liberty gives a clock-tree arc. The check took a clock-tree arc without
  a related pin as a fault, so it read no insertion delay and judged no port
  budget.
* ``axi_bresp[0]``, ``axi_rresp[0]`` and ``wgd_disp_desc[15]`` are tied low
  by a TIELO cell through a BUFx2 in the final netlist. The check took only a
  port on a tie cell as tied, so it asked for arcs that the model rightly
  leaves out. Sign-off's structure check allows the same three outputs as
  constant, with their reasons.

From commit 8fbef96 the check reads a clock-tree arc with no related pin, or
with the clock pin itself, and fails one related to another pin. It follows a
tied output through buffers and inverters to its tie cell, and a port whose
buffer is driven by anything but a tie is still required to have its arc. Both
are in the case set: the good case writes the clock-tree arcs as
``write_timing_model`` does and ties ``wgd_disp_desc[1]`` through an inverter
and a buffer, the fast bad case relates ``clk``'s minimum clock-tree arc to
``ctrl_clk`` and fails ``lib_arcs_ff`` and the budgets of ``clk``, and the bad
netlist drives that buffer from a flop and fails ``lib_arcs`` at every
corner. ``make check-views-fails`` passed with every bad case failing as
listed.

At 30fd395 the check passed all 55 items on R9's views. The port-budget
margins it read are in the integration notes (section 1.1). The worst are
26.1 ps of input hold on the east edge at FF (``wgd_credit_valid``) and
31.6 ps on the west edge at FF (``mf_fetch_ready``).

Reading the SDC views by hand found one more fault, in the writer.
``write_sdc`` merges the bound on ``ctrl_rst_n`` into the ``scan_in``
exception of the same value (2,222 ps), and the writer then put only the
``scan_in`` reason above it. From commit 81b568d it writes every reason that
matches, and the rebuilt ``func`` view carries both.

3  Sign-off at 30fd395
======================

``make signoff`` gave **SIGNOFF OPEN**, with the figures of R9's first run
(runs/signoff_r9.txt, which is now this run's record). Only the RTL
simulation time differed. Every own check passed: check-cells and
check-cells-final at every checkpoint, cell-usage, check-floorplan,
clock-report at SS and FF, check-views, gatesim-scan and gatesim-xprop.

4  Release run
==============

The release run gave **SIGNOFF FAIL**, on mutants alone. Every other group
passed with the figures of the full run (runs/signoff_r9_release.txt).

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

A release counts no extra bench. Survivors 3, 5 and 8 of the all-modules draw
and 108 of the control draw were caught in the full run only by the extra
benches, as mutants.csv of each run gives:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught in the full run by
   * - 3
     - ``scan_en`` stuck at 0 in a signal-cache value file's write enable
     - the scan-window run (``+test=scan_window``)
   * - 5
     - fetch arbiter ``pointer_mask[3]`` stuck at 1
     - the counter-wrap bench (``+test=wrap``)
   * - 8
     - ``packet_queue == q`` inverted in the picker's in-flight term
     - the counter-wrap bench
   * - 108
     - a completion hit stuck at 0 in the release of ``cpl_pending``
     - the counter-wrap bench

The scan-window run stays outside the main bench because the scanned netlist
shifts every chain while ``scan_en`` is high. The counter-wrap top is the main
bench under another name, so its ``wrap`` test could join the main bench's
list, at the cost of eight more gate-level runs. That was not tried.
With every one of the four caught, the all-modules draw would still reach
only 25 of 30, under the 'tool:' row of signoff/pending.

5  Open
=======

* The release bars: mutants, section 4.
* Survivors 3, 5, 8 and 108 have no test in the main bench.
