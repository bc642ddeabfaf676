# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list at 12 hardware queues.

![Final layout, run R16](runs/route.png)

Final layout of run R16 (release 1.3): ring cache on the south edge,
completion table and signal cache on the north edge, descriptor files in the
south-west corner.

## Status

The design is **not signed off**: `make signoff` of release 1.3 gives
**SIGNOFF OPEN**. Its layout run R16 passes 27 sign-off groups, slack and
clocks among them, and every own check; the mutant check alone stays open
at 25 of 30 against 26, under a 'tool:' row in
[signoff/pending](signoff/pending) with own proofs of the survivors
([runs/signoff_r16.txt](runs/signoff_r16.txt)).

R16 rebuilt every stage from an empty build folder at commit 0708a47 through
detailed routing. Its ECO, at commit d2d134a, reroutes every signal wire and
splits one slow clock leaf in groups. `make signoff` ran at commit 04bf6a3,
whose flow inputs are those of d2d134a ([runs/release_1_3.rst](runs/release_1_3.rst),
sections 5 to 7). Every figure below is R16's unless its row names
another source.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS +4.5 ps, TT +136.7 ps, FF +199.8 ps | R16, 04bf6a3 |
| Control clock `ctrl_clk`, setup | 2.222 ns | SS +289.8 ps | R16, 04bf6a3 |
| Hold, `func` and `shift` | 0 | FF +3.1 ps, TT +10.7 ps, SS +16.9 ps | R16, 04bf6a3 |
| Clock-pin slew at TT | 60 ps | 44.6 ps | R16, 04bf6a3 |
| Port skew | 55.6 ps | 39.3 ps | R16, 04bf6a3 |
| IR drop per rail | 3% | 2.48% worst rail (17.4 mV) | R16, 04bf6a3 |
| DRC | no marker outside a stock block's classes | 0 on the default draw (92 of 456 windows) | R16, 04bf6a3 |
| Detailed routing | clean | 0 violations, 0 overflow, in routing and in the ECO | R16, 04bf6a3 |
| LVS, grid, placement | clean | pass | R16, 04bf6a3 |
| Gate-level simulation | every run, both netlists | 24 of 24 | R16, 04bf6a3 |
| Equivalence | proved | 6 of 6 | R16, 04bf6a3 |
| Throughput, all queues | 2.0 cycles per packet | 2.00 | R16's sign-off bench |
| Throughput, four and eight queues | 2.0 cycles per packet | 2.007 to 2.058 and 2.000 to 2.007 over 16 seeds | `make perf-seeds`, 0708a47 |
| Release path, ack to decrement | 6 cycles | 4, and t+5 at most in the bench's held-acknowledge sequences | bench at 0708a47 |
| Approved cell list, SLVT share | none off the list, 28% | 0 off the list, 0.68% SLVT | R16, 04bf6a3 |
| Outline | 1.3:1, frozen | core 228.852 x 176.04 um, die 233.172 x 180.36 um | R16, 04bf6a3 |
| Utilization | 53% at start | 54.8% at start, 61% after routing (fill included) | R16, 04bf6a3 |
| Hold buffers | 5,000 budgeted | 5,886 | R16, 04bf6a3 |
| Coverage | 90% lines and branches | 100% and 100% | R16, 04bf6a3 |
| Mutants, all modules | 26 of 30 | 25 of 30 (listed, 'tool:', with own proofs) | R16, 04bf6a3 |
| Mutants, control logic | 14 of 20 | 19 of 20 | R16, 04bf6a3 |
| Power, sign-off workload | none stated | 122.5 mW | R16, 04bf6a3 |

Closed:
- Specification, interface and review table ([doc/](doc/plan.rst)).
- Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst)).
- RTL at full size, bench and reference model with full line coverage ([doc/design_review.rst](doc/design_review.rst)).
- Constraints for `func` and `shift` ([constraints/](constraints/)).
- Flow to a routed, filled and streamed layout with every hand-off view, in the frozen outline, carried through by release 1.3's run R16 ([runs/release_1_3.rst](runs/release_1_3.rst)).
- Setup, hold and clock-pin slew at sign-off, which release 1.2 missed ([runs/signoff_r16.txt](runs/signoff_r16.txt)).
- The six-cycle release bound with held-high readies, also for the review's sequence and a second release behind four plain records, at 12 and 24 queues ([runs/release_1_3.rst](runs/release_1_3.rst), section 2).

Open:
- Mutants: 25 of 30 on the release 1.3 RTL, under a 'tool:' row with own proofs of the survivors ([signoff/pending](signoff/pending)).
- Four-queue rate, 2.007 to 2.058 cycles per packet over 16 seeds, and the eight-queue rate at 2 of 16 seeds (2.005, 2.007) ([runs/throughput.rst](runs/throughput.rst), interface 5.13).
- The release round trip that keeps the rate with every queue active: 74 cycles at 12 queues and 140 at 24, where the interval is 96 and 192 (interface 5.13, review table DR-29).
- Start utilization 54.8% against the 53% target in the frozen outline, and 5,886 hold buffers against the plan's budget of 5,000 ([runs/release_1_3.rst](runs/release_1_3.rst), sections 5 and 6.3).
- Setup margin: +4.5 ps at SS after an ECO whose full reroute cost 26.3 ps ([doc/integration.rst](doc/integration.rst), section 9).
- The ECO mode that reroutes only the touched nets stopped on R16 with 1,022 violations whose cause was not found; the ECO reroutes every signal wire instead ([runs/release_1_3.rst](runs/release_1_3.rst), section 6.1).
- DRC windows no draw reached ([runs/release_1_1.rst](runs/release_1_1.rst), section 4).
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- Known weaknesses ([doc/integration.rst](doc/integration.rst), section 9).

## Release

Release 1.3 is the RTL of commit 0708a47 with run R16's final database,
made with the flow of commit d2d134a and signed off by `make signoff` at
commit 04bf6a3 (SIGNOFF OPEN, mutants alone open under its 'tool:' row;
SIGNOFF FAIL at its release run on the mutant check alone, 24 of 30, since a
release counts the main bench alone).
It mends the release bound of release 1.2 (an acknowledged release could
reach the ports 7 to 9 cycles after its acknowledge with both readies high)
and release 1.2's three timing misses: the read-index skid register takes its
data from registers, the ECO keeps every register master and reroutes every
signal wire, the tree's clusters are smaller, and a slow clock leaf is split
in groups.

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
