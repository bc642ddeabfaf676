=========
Run table
=========

Each run below was made with the flow scripts and RTL of the commit named in
its row, at 8 threads (detailed routing at 14). Setup slack is at the slow
corner (SS, 0.63 V, 100 C) and hold slack at the fast corner (FF, 0.77 V, 0 C),
with 5% derates, 30 ps setup and 8 ps hold uncertainty. Before the tree, clocks
are ideal and hold is not judged. Area is the standard cell area after the
stage, macros excluded, as the stage's design-area report gives it (which
counts fill once placed). R5's figures are sign-off's, on parasitics
extracted from the routed wires, and its DRC count is of the windows that the
deck ran on (92 of 456); its cell area is sign-off's, without fill. R6's
first row gives its sign-off groups on the routed database, with the routing
stage's design-area report (fill included); its second row gives make
signoff on the final database after the first ECO, and its third the same
after the second ECO, both with sign-off's cell area. R7 rebuilt every stage
from an empty build folder, and its row gives make signoff's sign-off run
with sign-off's cell area. R8 rebuilt from an empty build folder in a clean
clone through detailed routing; its slack is that of the routed database on
an extraction of its own, before any ECO. R9 rebuilt every stage from an
empty build folder in a clean clone (stages through routing at 3332207, with
the inputs of 583141b) and its row gives make signoff's sign-off run; its
second row gives make signoff at 30fd395 on the same database, with the
release run beside it. R10 reused R9's stages through the trees and its
row gives the routed database on its own extraction, with sign-off's port
references, before any ECO. R11 is one make signoff of one commit that
rebuilt every stage from an empty build folder in a clean clone, with the
port references aligned from the repair stage on; its row gives its sign-off
run, with the release run beside it. R12 copied R11's build folder and ran
make signoff at a later commit whose only stage change is the ECO, which
reroutes only the nets it touched; its row gives its sign-off run, with the
release run beside it. R13 is release 1.1 on R12's build folder, where no flow
stage changed its output: its first row gives make signoff's sign-off run and
the release run beside it, and its second row the further DRC draws. R14 is
release 1.2, every stage rebuilt from an empty build folder in a clean clone
at commit 924c585 with the frozen outline, and its row gives make signoff's
sign-off run at commit 8690e3d, whose flow inputs are equal, with the release
run beside it. R15 is two runs of release 1.3's RTL through global routing
that were stopped. R16 is release 1.3's run of every stage from an empty
build folder in a clean clone at commit 0708a47 through detailed routing;
its first row gives the first ECO, which stopped with routing violations
left, and its second row make signoff's sign-off run at commit 04bf6a3
after the third ECO (commit d2d134a), on a copy of the routed database in a
second clone, with sign-off's cell area and the release run after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Queues
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 1a41937
     - 16
     - detailed placement
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - place_r1_r2.rst
   * - R2
     - e167883
     - 12
     - detailed placement
     - +44.6
     - 0
     - not run
     - not run
     - not run
     - 12,343
     - place_r1_r2.rst
   * - R3
     - 6d23ef9
     - 12
     - detailed placement
     - +77.2
     - 0
     - not run
     - not run
     - not run
     - 12,457
     - place_r3.rst
   * - R4
     - f08f01b
     - 12
     - global routing
     - +5.0
     - 0
     - -9.8
     - 0
     - not run
     - 13,420
     - cts_r4.rst
   * - R5
     - 37c0043
     - 12
     - detailed routing, sign-off run before the ECO
     - +23.7
     - 0
     - -19.2
     - 0
     - 122 (V1.S.3)
     - 13,225
     - route_r5.rst
   * - R6
     - 7243f7e
     - 12
     - detailed routing, sign-off groups run on the routed database
     - +8.1
     - 0
     - -17.8
     - 0
     - 116 (V1.S.3)
     - 23,490
     - route_r6.rst
   * - R6
     - 1626093
     - 12
     - ECO and final database, make signoff (SIGNOFF FAIL)
     - -8.3
     - -8.3
     - -10.3
     - 0
     - 123 (V1.S.3), and patches lost after the ECO's extraction
     - 13,180
     - route_r6.rst, signoff_r6_final.txt
   * - R6
     - 7388714
     - 12
     - second ECO and final database, make signoff (SIGNOFF OPEN)
     - +26.9
     - 0
     - +2.7
     - 0
     - 124 (V1.S.3)
     - 13,182
     - route_r6.rst, signoff_r6_eco2.txt
   * - R7
     - 3eeea70
     - 12
     - clean rebuild of every stage, make signoff at 87440ab (SIGNOFF OPEN)
     - +6.0
     - 0
     - +2.7
     - 0
     - 0
     - 13,165
     - route_r7.rst, signoff_r7.txt
   * - R8
     - 9fb9f94
     - 12
     - clean rebuild through detailed routing; the ECO was stopped for time
     - +0.9
     - 0
     - -21.6
     - 0
     - not run
     - not run
     - route_r8.rst
   * - R9
     - 583141b
     - 12
     - clean rebuild of every stage, ECO with full reroute, make signoff (SIGNOFF OPEN)
     - +27.8
     - 0
     - +2.9
     - 0
     - 0
     - 13,153
     - route_r9.rst, signoff_r9.txt
   * - R9
     - 30fd395
     - 12
     - R9's final database signed off again (SIGNOFF OPEN, every own check passed) and the release run (SIGNOFF FAIL, mutants)
     - +27.8
     - 0
     - +2.9
     - 0
     - 0
     - 13,153
     - release_r9.rst, signoff_r9.txt, signoff_r9_release.txt
   * - R10
     - bf35cfd
     - 12
     - repair to detailed routing with the port references aligned, stopped at the start of the ECO
     - +9.9
     - 0
     - -3.7
     - 0
     - 0 (router)
     - not recorded
     - route_r10.rst
   * - R11
     - aeed55f
     - 12
     - clean rebuild of every stage in one make signoff, ECO with full reroute (SIGNOFF OPEN, every own check passed); release run SIGNOFF FAIL on mutants alone (22 of 30)
     - +27.9
     - 0
     - +2.6
     - 0
     - 0
     - 13,166
     - route_r11.rst, signoff_r11.txt, signoff_r11_release.txt
   * - R12
     - a728488
     - 12
     - R11's stages through detailed routing, ECO rerouting only the touched nets (203 wires; 1,304 of 86,293 kept wires changed), make signoff (SIGNOFF OPEN, every own check passed); release run SIGNOFF FAIL on mutants alone (22 of 30)
     - +30.7
     - 0
     - +0.6
     - 0
     - 0
     - 13,166
     - route_r12.rst, signoff_r12.txt, signoff_r12_release.txt
   * - R13
     - 896c044, release run at 1f0134c
     - 12
     - release 1.1 on R12's final database, no flow stage changed; make signoff (SIGNOFF OPEN, every own check passed); release run SIGNOFF FAIL on mutants alone (24 of 30, under the 'tool:' row)
     - +30.7
     - 0
     - +0.6
     - 0
     - 0
     - 13,166
     - release_1_1.rst, signoff_r13.txt, signoff_r13_release.txt
   * - R13
     - 1a04c55 to 1f0134c, equal DRC inputs
     - 12
     - DRC draws with seeds 4 to 40 on R12's final database, 40 draws with R12's three; every draw passed, 355 of 456 windows covered
     - not run
     - not run
     - not run
     - not run
     - 0 on each draw
     - not run
     - release_1_1.rst, drc_windows_release_1_1.txt
   * - R14
     - 924c585, make signoff and release run at 8690e3d
     - 12
     - release 1.2, clean rebuild of every stage in the frozen outline, one ECO (1,814 of 90,231 kept wires changed); make signoff SIGNOFF FAIL (slack, clocks, rtl reader crash); release run SIGNOFF FAIL (slack, clocks, mutants 25 of 30)
     - -17.1
     - -27.8
     - -1.7
     - 0
     - 0
     - 13,882
     - release_1_2.rst, signoff_r14.txt, signoff_r14_release.txt
   * - R15
     - b4e07d2; 41879d5
     - 12
     - placement repair, stopped at -97.3 ps on 1,099 endpoints; the tree, stopped on a Tcl domain error in its branch moves
     - -97.3; +4.7 placed
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1_3.rst
   * - R16
     - 0708a47 (tree fix 301a657)
     - 12
     - release 1.3, clean rebuild through detailed routing (0 violations); the ECO stopped with 1,022 routing violations after 42 passes, so no final database and no sign-off
     - -6.9
     - -38.3
     - -7.8
     - 0
     - 0 routed, 1,022 in the ECO
     - 24,674 (routing stage, fill included)
     - release_1_3.rst
   * - R16
     - 04bf6a3 (ECO d2d134a)
     - 12
     - release 1.3, ECO rerouting every signal wire with the clock split in groups, 5,886 hold buffers; make signoff SIGNOFF OPEN (mutants 25 of 30 under its 'tool:' row, 27 groups and every own check pass); release run SIGNOFF FAIL (mutants 24 of 30)
     - +4.5
     - 0
     - +3.1
     - 0
     - 0
     - 14,315
     - release_1_3.rst, signoff_r16.txt, signoff_r16_release.txt
