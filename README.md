# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list at 12 hardware queues.

![Final layout, run R14](runs/route.png)

Final layout of run R14 (release 1.2): ring cache on the south edge,
completion table and signal cache on the north edge, descriptor files in the
south-west corner. Release 1.3's run R16 has no final layout yet.

## Status

The design is **not signed off**, and release 1.3 has no sign-off run. Its
RTL mends the release bound, and its layout run R16 routed every stage from
an empty build folder with 0 routing violations and 0 overflow. On its own
extraction the routed database misses setup by 6.9 ps at SS and hold by
7.8 ps at FF. The flow's ECO, which repairs those misses, stopped with 1,022
routing violations that its router could not clear, so R16 has no final
database, no views and no `make signoff` ([runs/release_1_3.rst](runs/release_1_3.rst),
section 6). Release 1.2's sign-off (run R14) remains the last one on record:
SIGNOFF FAIL on slack, clocks and an rtl-reader crash. Each miss stands in
[signoff/pending](signoff/pending).

The table below gives each target against its latest figure. R16 is the run
of release 1.3, every stage rebuilt from an empty build folder at commit
0708a47 (with the tree fix of 301a657) through detailed routing
([runs/release_1_3.rst](runs/release_1_3.rst)). Figures that need the final
database or a sign-off run are R14's, the layout of release 1.2, sign-off at
commit 8690e3d ([runs/signoff_r14.txt](runs/signoff_r14.txt)).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS -6.9 ps on the routed database's own extraction, before the ECO | R16, 0708a47 |
| Hold, `func` | 0 | FF -7.8 ps on the routed database's own extraction, before the ECO | R16, 0708a47 |
| Core clock `clk`, setup, at sign-off | 1.111 ns | SS -17.1 ps (2 endpoints), TT +98.2 ps, FF +160.4 ps | R14, 8690e3d |
| Control clock `ctrl_clk`, setup, at sign-off | 2.222 ns | SS +405.1 ps | R14, 8690e3d |
| Hold, `func` and `shift`, at sign-off | 0 | FF -1.7 ps (1 endpoint), TT +10.8 ps, SS +13.1 ps | R14, 8690e3d |
| Clock-pin slew at TT | 60 ps | 70.6 ps (8 of 17,515 pins over) | R14, 8690e3d |
| Port-register spread | 55.6 ps | 52.0 ps | R14, 8690e3d |
| IR drop per rail | 3% | 2.47% worst rail | R14, 8690e3d |
| DRC | no marker outside a stock block's classes | 0 on the default draw | R14, 8690e3d |
| Detailed routing | clean | 0 violations, 0 overflow; the ECO stopped with 1,022 | R16, 0708a47 |
| LVS, grid, placement | clean | pass | R14, 8690e3d |
| Gate-level simulation | every run, both netlists | 24 of 24 | R14, 8690e3d |
| Equivalence | proved | 6 of 6 | R14, 8690e3d |
| Throughput, all queues | 2.0 cycles per packet | 2.00 | bench at 0708a47 |
| Throughput, four and eight queues | 2.0 cycles per packet | 2.007 to 2.058 and 2.000 to 2.007 over 16 seeds | `make perf-seeds`, 0708a47 |
| Release path, ack to decrement | 6 cycles | 4, and t+5 at most in the bench's held-acknowledge sequences | bench at 0708a47 |
| Approved cell list, SLVT share | none off the list, 28% | 0 off the list, 0.60% SLVT | R14, 8690e3d |
| Outline | 1.3:1, frozen | core 228.852 x 176.04 um, die 233.172 x 180.36 um | R16, 0708a47 |
| Utilization | 53% at start | 54.8% at start, 61% after routing (fill included) | R16, 0708a47 |
| Hold buffers | 5,000 budgeted | 5,569 before the ECO | R16, 0708a47 |
| Coverage | 90% lines and branches | 100% and 100% | function groups, 0708a47 |
| Mutants, all modules | 26 of 30 | 25 of 30 (listed, 'tool:', with own proofs) | function groups, 0708a47 |
| Mutants, control logic | 14 of 20 | 19 of 20 | function groups, 0708a47 |
| Power, sign-off workload | none stated | 121.5 mW | R14, 8690e3d |

Closed:
- Specification, interface and review table ([doc/](doc/plan.rst)).
- Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst)).
- RTL at full size, bench and reference model with full line coverage ([doc/design_review.rst](doc/design_review.rst)).
- Constraints for `func` and `shift` ([constraints/](constraints/)).
- Flow to a routed, filled and streamed layout with every hand-off view, in the frozen outline, last carried through by release 1.2's run R14 ([runs/release_1_2.rst](runs/release_1_2.rst)); release 1.3's run R16 stopped at its ECO.
- The six-cycle release bound with held-high readies, also for the review's sequence and a second release behind four plain records, at 12 and 24 queues ([runs/release_1_3.rst](runs/release_1_3.rst), section 2).

Open:
- The ECO of R16: 1,022 routing violations left, so no final database, views or sign-off of release 1.3; the routed database misses setup by 6.9 ps and hold by 7.8 ps before it ([runs/release_1_3.rst](runs/release_1_3.rst), section 6).
- Setup, hold and clock-pin slew at sign-off: not measured on release 1.3; R14's misses stand in [signoff/pending](signoff/pending).
- The rtl group's crash in R14's `make signoff`, not tried again since no sign-off ran.
- Mutants: 25 of 30 on the release 1.3 RTL, under a 'tool:' row with own proofs of the survivors ([signoff/pending](signoff/pending)).
- Four-queue rate, 2.007 to 2.058 cycles per packet over 16 seeds, and the eight-queue rate at 2 of 16 seeds (2.005, 2.007) ([runs/throughput.rst](runs/throughput.rst), interface 5.13).
- The release round trip that keeps the rate with every queue active: 74 cycles at 12 queues and 140 at 24, where the interval is 96 and 192 (interface 5.13, review table DR-29).
- Start utilization 54.8% against the 53% target in the frozen outline, and 5,569 hold buffers before the ECO against the plan's budget of 5,000 ([runs/release_1_3.rst](runs/release_1_3.rst), section 5).
- DRC windows no draw reached ([runs/release_1_1.rst](runs/release_1_1.rst), section 4).
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- Known weaknesses ([doc/integration.rst](doc/integration.rst), section 9).

## Release

Release 1.3 is the RTL of commit 0708a47 with the bench, flow and records of
the commits after it; its layout, run R16, stops at the routed database
(commit 0708a47, with the tree fix of 301a657).
It mends the release bound of release 1.2 (an acknowledged release could reach
the ports 7 to 9 cycles after its acknowledge with both readies high) and
carries the changes aimed at release 1.2's timing misses: the read-index skid
register takes its data from registers, the ECO keeps every register master,
and the tree's clusters are smaller. Whether those changes close the misses
is open until the ECO completes and sign-off runs.

Release 1.2 is commit 42b23d6 with run R14's final database (SIGNOFF FAIL on
slack, clocks and an rtl-reader crash under `make signoff`). Release 1.1 is
commit 5919a03 with run R12's final database (SIGNOFF OPEN under `make
signoff`, SIGNOFF FAIL at its release run on the mutant check alone, 24 of
30). Release 1.0 is commit a728488 with the same database. No ECO script or
metal change of earlier releases is left in the tree; the flow's own ECO stage
(`flow/eco.tcl`) is part of every run, and release 1.3 needs no other.

The outline and the east pin order
([flow/east_pin_order.txt](flow/east_pin_order.txt)) are frozen: core
228.852 x 176.04 um, die 233.172 x 180.36 um, set in `flow/settings.tcl`.

## Tools

The project needs these installed tools, which `.ci/run` checks for and does
not install: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

## Build and test

The test command is `make -j 3 ci`, which `.ci/run` calls. It runs the flow
through placement and, beside it, the checks that need no layout; then the
checks of the placed database and `signoff run --early`.

| Target | What it does |
|---|---|
| `make test` | `signoff` function groups without layout, then bench, placement and goals on the placed database |
| `make synth floorplan pdn scan place` | flow stages to `build/flow/5_place.odb` |
| `make cts repair grt route eco final` | stages to `build/flow/6_final.odb` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode |
| `make signoff` | the layout, views, and the full `signoff run` beside the own checks |
| `make check-cells check-floorplan check-views` | approved list and SLVT share, floorplan and scan targets, hand-off views |
| `make gatesim-scan gatesim-xprop` | scan shift through every chain, four-state reset run |
| `make mutant-cones mutant-proofs` | own checks of the surviving mutants |
| `make wrap perf release-bound` | bench at 16 and 24 queues, four- and eight-queue rate, release bound under short round trips |
| `make release-rtt perf-seeds` | rate against the release round trip at 12 and 24 queues, four- and eight-queue rate over 16 seeds (outside CI) |
| `make clock-report cell-usage` | clock tree and port-register report, cell-usage report |
| `make model route-modes` | Murphi models, router modes on the example block gcd (outside CI) |

Stages rerun when the content of what they read changes. `NUM_QUEUES` (12 to
24) and `THREADS` can be set on the command line.
