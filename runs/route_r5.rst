=====================================================
Detailed routing, ECO and the first sign-off run, R5
=====================================================

1  Run
======

R5 rebuilt the flow from an empty build folder, with the RTL frozen at
f08f01b, at 8 threads (detailed routing at 14), with slow and fast Liberty
loaded together. Its first pass, at commit d631afb, was stopped at detailed
routing when gate-level simulation found the fault of section 2; the stages
from the clock tree on were then run again at commit 37c0043, and the ECO stage
at commit 521028e. Synthesis, floorplan, grid, scan and placement gave the
same figures as R4: placement setup WNS +16.5 ps.

2  A function fault from the scan restitch
==========================================

``signoff run --only gatesim`` on trial configurations of the checkpoints
(the same sign-off file with ``[files] odb`` pointed at each) gave:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Bench runs passing, final netlist
   * - 4_scan (before the bench fix of d631afb)
     - 10 of 11; ``+test=signal_cache`` raised ``scan_en``
   * - 5_place
     - 11 of 11
   * - 6_1_cts, first pass
     - not run
   * - 6_3_grt, first pass
     - 0 of 11
   * - 6_1_cts and 6_3_grt, after the fix
     - 11 of 11

On the first pass, descriptor bit 156 carried ``u_intake.read2_queue[1]``
in place of ``ring_read_data[76]``. Tracing the netlists showed that the scan
restitch of the clock-tree stage had reconnected the input of buffer
``place7618``, which carried both the last flop's output to the scan-out gate
and ``ring_read_data[76]`` to its functional loads. The restitch now moves only
the scan-out gate's own pin (commit 37c0043). The scan shift simulation and the
four-state run of the project had both passed on the faulty netlist: neither
compares function.

3  Figures by stage
===================

Setup at SS and hold at FF, both corners loaded, 5% derates; estimates
before detailed routing, extraction with the platform's rules after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Added
   * - repair after the tree
     - +13.9
     - -4.1
     - -4.3
     - 5,287 hold buffers
   * - global routing with repair
     - +1.4
     - -8.4
     - -130.8
     - 1,415 hold buffers, 29 slew buffers
   * - detailed routing, extracted
     - +23.7
     - -19.2
     - -1,036.4
     - none
   * - ECO, before its detailed routing (routing failed)
     - not measured
     - not measured
     - not measured
     - 24 slew buffers (17 nets), 492 hold buffers

Global routing ended with zero overflow (29.6% of all capacity used) and a
design area of 23,611 um2, 59% of the core. Detailed routing took 64 minutes
on 14 threads (peak 31.8 GB); violations after each pass were 30,562, 3,943,
2,598, 87, 7, 7 and 0. Wire: 851 mm, of which M2 174, M3 276, M4 191, M5 96,
M6 106 and M7 8 mm; 1,084,322 vias. check_antennas found no violation.

4  Sign-off on the routed database
==================================

A full sign-off run of the routed database before the ECO (every group, both
modes, SS, TT and FF; the sign-off file of commit 2b3ba4e with ``[files]``
pointed at 6_4_route.odb and a GDS streamed from it by the project's stream
script) ended in SIGNOFF FAIL, 21 checks passing. Its record is
signoff_r5_route.txt. It gave hold misses of
-19.2 ps at FF, -8.0 ps at TT and -3.0 ps at SS (input paths from
``mf_fill_data``), 14 pins over the 0.32 ns slew limit at SS on long
placement-repair nets, clock-pin slew of 90 ps at TT against 60 on 8 pins, IR
drop of 6.1% (VDD) and 5.9% (VSS), 122 markers of DRC rule V1.S.3 on the 92
windows drawn, and the rtl check failing as in the final run. The ECO stage was
then given repair of slew and capacitance with a 10% margin. Its extracted
hold slack matched sign-off's at FF to 0.1 ps.

5  Final sign-off run
=====================

Not run. The ECO stage failed each time:

* its first run failed its placement check, because the new buffers were
  locked with the rest (fixed in commit 521028e);
* its second and third runs were killed by the kernel's out-of-memory handler
  in detailed routing (35 to 38 GB resident), while the sign-off run of
  section 4 ran beside them;
* its fourth run, alone, added 24 slew buffers and 492 hold buffers, legalised
  464 cells with no failure, and then its detailed routing rerouted every net
  from track assignment on (759,314 wires) over the wires already in the
  database: the first pass ended with 3,995,354 violations and the router
  stopped on 15,818 nets with broken connectivity, most of which the ECO had
  not touched (log 6_5_eco.log).

The router therefore does not route incrementally here: the wires kept from
6_4_route.odb and its fresh routes overlap. The next attempt is to destroy
every signal wire and route again from the incremental global routes, as a
full detailed routing (about 65 minutes), or to pass detailed routing only the
changed nets. Until then make final stops at the ECO stage, and make signoff
with it.
