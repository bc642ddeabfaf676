# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list at 12 hardware queues.

![Final layout, run R12](runs/route.png)

Final layout of run R12: ring cache on the south edge, completion table and
signal cache on the north edge, descriptor files in the south-west corner.

## Status

The design is **not signed off**. Release 1.1 gives **SIGNOFF OPEN** under
`make signoff` and **SIGNOFF FAIL** at its release run, in both cases on the
mutant check alone, which stands under a 'tool:' row of
[signoff/pending](signoff/pending). Every other sign-off group and every own
check passed.

The table below gives each target against its measured figure. R12 is the
closing layout run (commit a728488, [runs/route_r12.rst](runs/route_r12.rst));
R13 is `make signoff` of commit 896c044 and the release run of commit 1f0134c
on R12's final database, with no flow stage changed
([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/signoff_r13.txt](runs/signoff_r13.txt)).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS +30.7 ps, TT +180.8 ps, FF +225.3 ps | R13, 896c044 |
| Control clock `ctrl_clk`, setup | 2.222 ns | SS +345.0 ps | R13, 896c044 |
| Hold, `func` and `shift` | 0 | FF +0.6 ps, TT +9.3 ps, SS +16.5 ps | R13, 896c044 |
| Clock-pin slew at TT | 60 ps | 51.4 ps | R13, 896c044 |
| Port-register spread | 55.6 ps | 31.6 ps (`clk`, SS) | R13, 896c044 |
| IR drop per rail | 3% | VSS 2.47%, VDD 2.26% | R13, 896c044 |
| DRC | no marker outside a stock block's classes | 0 on each of 40 draws, which cover 355 of 456 windows | R12 and R13 |
| LVS, routing, antennas, grid, placement | clean | pass | R13, 896c044 |
| Gate-level simulation | every run, both netlists | 24 of 24 | R13, 896c044 |
| Equivalence, RTL match | proved | 6 of 6, 6 of 6 | R13, 896c044 |
| Throughput, all queues | 2.0 cycles per packet | 2.00 | R13, 896c044 |
| Throughput, four and eight queues | 2.0 cycles per packet | 2.03 and 2.01 | `make perf`, db8d9c9 |
| Release path, ack to decrement | 6 cycles | 3 | R13, 896c044 |
| Approved cell list, SLVT share | none off the list, 28% | 0 off the list, 0.49% SLVT | R13, 896c044 |
| Outline | 1.3:1, east and west short | 228.9 x 176.0 um core, 1.30:1 | R13, 896c044 |
| Utilization | 53% at start | 58.5% final | R13, 896c044 |
| Hold buffers | 5,000 budgeted | 5,998 | R12, a728488 |
| Coverage | 90% lines and branches | 100% and 100% | R13, 896c044 |
| Mutants, all modules | 26 of 30 | 25 of 30; 24 of 30 at the release run (listed, 'tool:') | R13, 896c044 |
| Mutants, control logic | 14 of 20 | 19 of 20, also at the release run | R13, 896c044 |
| Power, sign-off workload | none stated | 120.3 mW | R13, 896c044 |

Closed:
- Specification, interface and review table ([doc/](doc/plan.rst)).
- Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst)).
- RTL at full size, bench and reference model with full coverage ([doc/design_review.rst](doc/design_review.rst)).
- Constraints for `func` and `shift` ([constraints/](constraints/)).
- Flow to a routed, filled and streamed layout with every hand-off view ([runs/route_r12.rst](runs/route_r12.rst)).
- Timing, IR drop, DRC, LVS and electrical sign-off ([runs/signoff_r13.txt](runs/signoff_r13.txt)).
- Approved cell list and SLVT share at every checkpoint ([runs/signoff_r13.txt](runs/signoff_r13.txt)).
- A bench change reruns no flow stage ([runs/release_1_1.rst](runs/release_1_1.rst), section 2).

Open:
- Mutants: the all-modules draw is one short under `make signoff` (25 of 30) and two at the release (24); the check did not try its five survivors at this size, and own checks show them unobservable ([signoff/pending](signoff/pending)).
- Four- and eight-queue rate, three attempts ([runs/throughput.rst](runs/throughput.rst)).
- Hold buffers over budget ([doc/plan.rst](doc/plan.rst), section 5.3).
- DRC windows no draw reached ([runs/release_1_1.rst](runs/release_1_1.rst), section 4).
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- Known weaknesses ([doc/integration.rst](doc/integration.rst), section 9).

## Release

Release 1.1 is commit 5919a03 with run R12's final database. R13's
`make signoff` (896c044) and release run (1f0134c) ran at earlier commits
whose flow and sign-off inputs equal 5919a03's, which adds only the own
mutant proofs and `flow/drc_windows.py`; later commits change only records,
documents and the scheduling of the CI target. Its stages are those of release 1.0: synthesis reran once
under the new stamp and gave the same netlist, and every other checkpoint and
view is R12's, byte for byte. Its sign-off state is **SIGNOFF OPEN** for
`make signoff` and **SIGNOFF FAIL** for the release run (`signoff run
signoff/ember_cp.toml --release`), where the all-modules mutant draw caught
24 of 30 (26 needed) and every other group passed
([runs/signoff_r13_release.txt](runs/signoff_r13_release.txt)). Both open
items are the mutant check's, under its 'tool:' row.

Release 1.0 is commit a728488 with the same database (run R12). Its release
run failed on mutants alone, at 22 of 30 and 18 of 20.

RTL freeze is at commit f08f01b. The RTL, the outline and the east pin order
([flow/east_pin_order.txt](flow/east_pin_order.txt)) are frozen.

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
| `make wrap perf` | bench at 16 and 24 queues, four- and eight-queue rate |
| `make clock-report cell-usage` | clock tree and port-register report, cell-usage report |
| `make model route-modes` | Murphi models, router modes on the example block gcd (outside CI) |

Stages rerun when the content of what they read changes. `NUM_QUEUES` (12 to
24) and `THREADS` can be set on the command line.
