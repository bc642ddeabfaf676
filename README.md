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

Final layout of run R14: ring cache on the south edge, completion table and
signal cache on the north edge, descriptor files in the south-west corner.

## Status

The design is **not signed off**. Release 1.2's `make signoff` (run R14)
gives **SIGNOFF FAIL** on three groups. Slack misses setup by 17.1 ps at SS
on two endpoints and hold by 1.7 ps at FF on one, clocks has eight clock pins
over the 60 ps slew limit at TT, and the rtl group stopped on a crash of the
sign-off command's RTL reader in that run (it passed in the release run beside
it and alone afterwards, and stands under a 'tool:' row). The release
run fails on slack, clocks and the mutant check (25 of 30 by the main bench
alone, under its 'tool:' row). Every other group and every own check passed.
Each miss stands in [signoff/pending](signoff/pending) with its figure.

The table below gives each target against its measured figure. R14 is the
run of release 1.2: every stage rebuilt from an empty build folder at commit
924c585, then `make signoff` and the release run at commit 8690e3d, whose
flow inputs equal 924c585's ([runs/release_1_2.rst](runs/release_1_2.rst),
[runs/signoff_r14.txt](runs/signoff_r14.txt)).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS -17.1 ps (2 endpoints), TT +98.2 ps, FF +160.4 ps | R14, 8690e3d |
| Control clock `ctrl_clk`, setup | 2.222 ns | SS +405.1 ps | R14, 8690e3d |
| Hold, `func` and `shift` | 0 | FF -1.7 ps (1 endpoint), TT +10.8 ps, SS +13.1 ps | R14, 8690e3d |
| Clock-pin slew at TT | 60 ps | 70.6 ps (8 of 17,515 pins over) | R14, 8690e3d |
| Port-register spread | 55.6 ps | 52.0 ps | R14, 8690e3d |
| IR drop per rail | 3% | 2.47% worst rail | R14, 8690e3d |
| DRC | no marker outside a stock block's classes | 0 on the default draw | R14, 8690e3d |
| LVS, routing, grid, placement | clean | pass | R14, 8690e3d |
| Gate-level simulation | every run, both netlists | 24 of 24 | R14, 8690e3d |
| Equivalence | proved | 6 of 6 | R14, 8690e3d |
| Throughput, all queues | 2.0 cycles per packet | 2.00 | R14, 8690e3d |
| Throughput, four and eight queues | 2.0 cycles per packet | 2.029 and 2.000 | `make perf`, 924c585 |
| Release path, ack to decrement | 6 cycles | 4 | R14, 8690e3d |
| Approved cell list, SLVT share | none off the list, 28% | 0 off the list, 0.60% SLVT | R14, 8690e3d |
| Outline | 1.3:1, frozen | core 228.852 x 176.04 um, die 233.172 x 180.36 um | R14, 8690e3d |
| Utilization | 53% at start | 54.1% at start, 60.2% final | R14, 924c585 and 8690e3d |
| Hold buffers | 5,000 budgeted | 4,867 | R14, 924c585 |
| Coverage | 90% lines and branches | 100% and 100% | R14, 8690e3d |
| Mutants, all modules | 26 of 30 | 26 of 30; 25 of 30 at the release run (listed, 'tool:') | R14, 8690e3d |
| Mutants, control logic | 14 of 20 | 19 of 20, also at the release run | R14, 8690e3d |
| Power, sign-off workload | none stated | 121.5 mW | R14, 8690e3d |

Closed:
- Specification, interface and review table ([doc/](doc/plan.rst)).
- Protocol models ([doc/protocol_models.rst](doc/protocol_models.rst)).
- RTL at full size, bench and reference model with full line coverage ([doc/design_review.rst](doc/design_review.rst)).
- Constraints for `func` and `shift` ([constraints/](constraints/)).
- Flow to a routed, filled and streamed layout with every hand-off view, in the frozen outline ([runs/release_1_2.rst](runs/release_1_2.rst)).
- Re-fetch fairness, the release chain at four queues (2.000 cycles per packet) and the port states in each reset ([runs/release_1_2.rst](runs/release_1_2.rst), section 2).

Open:
- Setup, hold and clock-pin slew of R14: two endpoints of the read-index return, one scan input and eight clock pins, after the flow's one ECO ([runs/release_1_2.rst](runs/release_1_2.rst), section 4).
- The rtl group's crash in R14's `make signoff` ([runs/release_1_2.rst](runs/release_1_2.rst), section 5).
- Mutants: 25 of 30 by the main bench alone at the release run ([signoff/pending](signoff/pending)).
- Four-queue rate, 2.029 cycles per packet, after three attempts ([runs/throughput.rst](runs/throughput.rst)).
- The release bound under short round trips (review table, DR-27), and the record store above 12 queues (DR-29).
- DRC windows no draw reached ([runs/release_1_1.rst](runs/release_1_1.rst), section 4).
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- Known weaknesses ([doc/integration.rst](doc/integration.rst), section 9).

## Release

Release 1.2 is commit 42b23d6 with run R14's final database. R14's
`make signoff` and release run ran at commit 8690e3d, whose flow, bench and
sign-off configuration equal 42b23d6's; the later commits add records,
documents and rows of signoff/pending. It mends three faults of release 1.1's RTL (one queue's INVALID re-fetches
stopped every other queue's fetches, each release cost its queue the round
trip plus about 13 cycles, and the ports followed a reset one cycle late) and
one of its flow (the frozen outline was recomputed from every synthesis).
The RTL change resynthesizes, so R14 rebuilt every stage rather than edit
release 1.1's database. Its sign-off state is **SIGNOFF FAIL** for
`make signoff` (slack, clocks, rtl) and for the release run (`signoff run signoff/ember_cp.toml --release`:
slack, clocks, mutants; [runs/signoff_r14_release.txt](runs/signoff_r14_release.txt)).

Release 1.1 is commit 5919a03 with run R12's final database (SIGNOFF OPEN
under `make signoff`, SIGNOFF FAIL at its release run on the mutant check
alone, 24 of 30). Release 1.0 is commit a728488 with the same database. No
ECO script or metal change of earlier releases is left in the tree; the
flow's own ECO stage (`flow/eco.tcl`) is part of every run.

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
