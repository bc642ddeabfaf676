# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list. The built size is 12 hardware queues.

![Final layout, run R12](runs/route.png)

Final layout of run R12 (6_final.odb): ring cache on the south edge,
completion table and signal cache on the north edge, descriptor files in the
south-west corner.

## Status

The design is **not signed off**: `make signoff` gives **SIGNOFF OPEN**, with
only the mutants row open under 'tool:' in [signoff/pending](signoff/pending),
and the release run gives **SIGNOFF FAIL**, on mutants alone.
Run R12 is one `make -j 4 signoff THREADS=8` of commit a728488 in a clean
clone, on a copy of R11's build folder: every stage through detailed routing
is R11's (one `make signoff` of commit aeed55f from an empty build folder),
and the ECO, which now reroutes only the nets it touched, and every stage
after it ran again, in 1 h 24 min. 27 sign-off groups passed, slack, IR
drop, DRC, LVS, routing, electrical, clocks, power and gate-level simulation
among them, and every own check passed. Every figure below is from R12
([runs/route_r12.rst](runs/route_r12.rst),
[runs/signoff_r12.txt](runs/signoff_r12.txt),
[runs/signoff.csv](runs/signoff.csv)) unless its row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS +30.7 ps, TT +180.8 ps, FF +225.3 ps | R12, sign-off |
| Control clock `ctrl_clk`, setup | 2.222 ns | met (SS +345.0 ps) | R12, sign-off |
| Hold, `func` and `shift` | 0 | FF +0.6 ps, TT +9.3 ps, SS +16.5 ps | R12, sign-off |
| Clock-pin slew at TT | 60 ps | 51.4 ps | R12, sign-off |
| Port-register spread | 5% of the period (55.6 ps) | 31.6 ps (`clk`, SS) | R12, sign-off |
| IR drop per rail | 3% | VSS 2.47% (17.3 mV), VDD 2.26% (15.8 mV) | R12, sign-off |
| Power, workload at 1.111 ns | none stated | 120.3 mW | R12, sign-off |
| DRC | no marker outside the classes of a stock block | 0 on each of three draws of 92 of the 456 windows (default, seeds 2 and 3), 192 windows in all | R12, sign-off |
| LVS | clean | pass | R12, sign-off |
| Routing rules | clean | pass; the router ended with 0 violations | R12, sign-off |
| Grid, placement, macros, parasitics, corners | clean | pass | R12, sign-off |
| Gate-level simulation | 11 runs, both netlists | 22 of 22 | R12, sign-off |
| Equivalence to synthesis; RTL match | proved | equiv 6 of 6, rtl 6 of 6 | R12, sign-off |
| Scan shift and four-state run | every chain; no unknown control output | 16 chains pass; 14 outputs known | R12, own checks |
| Clock-tree balance | means within 10 ps | 9.2 ps SS, 5.1 ps FF | R12, `make clock-report` |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | R12, sign-off bench |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02; three attempts on record | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | R12, sign-off bench |
| Instances | planned 48,000, ceiling 96,000 | 77,281 synthesized; 85,738 placed | R12, sign-off |
| Hold buffers | 5,000 budgeted | 5,998 (5,826 before routing, 172 in the ECO) | R12 (stages through routing from R11), stage logs, listed miss |
| Approved cell list, SLVT share | no cell off the list, <= 28% | 0 off the list at every checkpoint; 0.49% SLVT | R12, `make check-cells-final` |
| Outline | 1.3:1, east and west short; die at most 42,055 um2 | core 228.9 x 176.0 um, 1.30:1; die 42,055 um2 | R12, sign-off |
| Utilization | 53% at start | 58.5% final | R12, sign-off |
| Coverage | 90% lines and branches | 100% and 100% | R12, sign-off |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20; at the release run 22 of 30, 18 of 20 | listed miss ('tool:'), R12 |

Closed: the specification and review table, both Murphi models, the RTL at
full size, the bench and reference model with full line and branch coverage
and every interface outcome where requests meet (both resets together among
them), the approved-list check and cell-usage report, constraints for `func`
and `shift`, and the flow to a routed, filled and streamed layout with every
hand-off view and an own check of the LEF, Liberty and SDC views. The flow
builds clock trees with branch and macro taps and a balanced `ctrl_clk`,
restitches scan chains along the tree, repairs setup and hold at SS and FF
against sign-off's port references from the repair stage on, routes globally
with no overflow and in detail with no violation, runs an ECO on extracted
parasitics at SS, TT and FF that destroys and reroutes only the wires of the
nets it touched (203 on R12, 58 minutes, against every one of 86,495 in 1 h
28 min on R11), and runs `make signoff` to a verdict. On the routed wires
that R12 shares with R11 only two hold endpoints missed (-3.8 ps), none from
a port; on R9, before the port references were aligned, 420 did, 407 from
ports.

Open, each listed in [signoff/pending](signoff/pending) where it is a miss:
- Five mutants of the all-modules draw survive. The check notes that it could
  not try them for differences no output uses at this size, also with four
  times the patience, so the row is the tool's; `make mutant-cones` shows two
  of them unobservable, and three rest on reading the RTL.
- The four- and eight-queue rates miss 2.0 cycles per packet after three
  attempts ([runs/throughput.rst](runs/throughput.rst)).
- Hold buffers: 5,998 through the ECO against 5,000 budgeted. Counting the
  port budgets from sign-off's references moved about 1,000 of them ahead of
  routing, where the ECO had placed them before (R9: 5,814 in all).
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- The release run fails on mutants: 22 of 30 of the all-modules draw (85%
  needed) and 18 of 20 of the control draw (passed), on R12 as on R11. At a
  release the extra benches (the scan-window run and the counter-wrap bench)
  do not count, and survivors 3, 5 and 8 and control survivor 108 are caught
  only by them ([runs/route_r12.rst](runs/route_r12.rst), section 5).

Weaknesses found and not yet resolved:
- After CONTROL is written 0 on a queue halted by an unsupported packet, HALT
  reads back 1 on some queues and 0 on others in the same sequence, because
  the halt event crosses to the register clock after the write. The
  specification leaves that order free and the bench accepts both.
- A core reset that ends before the control reset, or in the same cycle, is
  not shown in STATUS (CORE_RESET_SEEN reads 0) and raises no interrupt. The
  specification states it (interface section 7.4), and the integration notes
  ask the chip to release the control reset first.
- The bench's `wait_cycles` can end one edge early under Verilator when it
  starts on a clock edge, so the reset step times its pin drop by delay.
- The checks that macro writes are held off while `scan_en` is high run only
  at RTL, in the extra bench run `+test=scan_window`: on the scanned netlist
  `scan_en` shifts every chain, so the run's functional checks cannot apply
  there, and no gate-level run checks the macro enables under `scan_en`.
- The project's scan shift simulation and four-state run compare no function:
  both passed on a netlist whose function the scan restitch had broken
  ([runs/route_r5.rst](runs/route_r5.rst), section 2). Only the sign-off
  command's gatesim and equiv checks see such a fault.
- The ECO's router still changes some kept wires and visits the whole block.
  On R12 it destroyed the touched nets' 203 wires, and its passes in the
  violation mode then rerouted 1,304 of the 86,293 kept wires (1.5%), those
  at its violations. Each pass goes through every worker of the block: the
  incremental pass took 18 minutes and the first violation pass 18, at a
  37.9 GB peak ([runs/route_r12.rst](runs/route_r12.rst), section 3). A
  metal ECO after release therefore changes wires near the edit beyond the
  touched nets.
- The ECO's first routing attempt on R12 stopped on the scan-enable pin of
  an untouched flop that the router took as open and found without an access
  point (DRT-1231), although that net's pins and guides and the flop's row
  were unchanged; the second attempt, with that net's wire destroyed too,
  completed. The stops on R9 were of the same kind. Their cause inside the
  router is not found.
- Global routing did not repeat at pinned threads: R10 and R11 routed the
  same repaired netlist (equal repair logs) at 8 threads to 1,011,298 and
  1,010,382 um, with different slack before repair. Synthesis, placement and
  the trees did repeat R9's databases byte for byte.
- Sign-off's DRC runs its deck on 92 of the die's 456 windows a draw. R12's
  three draws (the default, seeds 2 and 3) passed and together covered 192
  windows (42.1%). The other 264, most of them over the macros of the north
  edge and of the south-west, were not checked on R12
  ([runs/drc_windows_r12.txt](runs/drc_windows_r12.txt)).
- Detailed routing and the ECO's reroute peak at 32.8 GB (R11) and 37.9 GB
  (R12) of the machine's 47 GB, so nothing large can run beside them.
- The ECO's repairs time new and changed nets without wires. For the clock
  nets that it splits, the moved sinks get 12 ps of extra hold uncertainty,
  sized on R6; on R12 their worst hold after routing was +0.6 ps (R11:
  +4.5 ps).
- Before the ECO, hold in the flow is repaired at SS and FF with both loaded;
  TT is judged only by the ECO and at sign-off.
- The project's clock-tree balance is judged on a blend of SS and FF in one
  session, which read the trees 12 to 15 ps apart from the one-corner
  sessions of `make clock-report`.
- CI sits at its 20-minute aim without margin. Two local runs of `.ci/run`
  on clean clones took 1,299 s (commit 6810e99) and 1,164 s (commit
  993048b); the last landing before the change took 1,460 s (commit
  b210ae4). The largest step is the flow through placement, on which the
  checks of the placed design wait: synthesis took 5.0 and 3.9 minutes in
  the two runs, floorplan to scan 2.1 and 1.6, placement 12.2 and 11.7, and
  the checks after it 2.1 and 2.0. Commit 6810e99 starts the flow at once in
  a make of its own beside the checks that need no layout; in one make its
  first steps had waited 2.5 minutes for a job slot behind the wrap bench
  builds (1,445 s). Placement itself was not made faster, since its script
  and settings are inputs of the closing database.
- Four mutants are caught only by the extra benches, which a release does
  not count: 3 (a macro write enable while `scan_en` is high, seen only in
  the RTL scan-window run) and 5, 8 and control 108 (caught by the
  counter-wrap test). The main bench gives them no test of its own.
- Register names follow the RTL only through a rename after synthesis, which
  derives each array's widening factor from the flop names; it stops on any
  flop it cannot place.

## Release

Release 1.0 is the design and flow of commit a728488 with run R12's final
database, whose GDS, netlists, LEF, Liberty, SPEF and SDC are the hand-off
views ([doc/integration.rst](doc/integration.rst)). R12's stages up to the
ECO are those of R11, the clean rebuild of commit aeed55f, whose stage inputs
differ from a728488's only in the ECO. Later commits change only records,
documents, the wording of the pending list and tests outside the flow, none
of which a flow stage reads.
Its sign-off state is OPEN for `make signoff`, with the mutants row open
under 'tool:', and FAIL for the release run (`signoff run
signoff/ember_cp.toml --release`, which allows no open item and counts no
extra bench), run on R12's final database. Only the mutants group failed
there: 22 of 30 (85% needed) and 18 of 20 (70% needed, passed). Every other
group passed ([runs/signoff_r12_release.txt](runs/signoff_r12_release.txt)).
The four- and eight-queue rate miss of signoff/pending and the hold-buffer
count are targets that sign-off does not measure, and they stand as listed.

RTL freeze is declared at commit f08f01b: the RTL, the outline and the east
pin order ([flow/east_pin_order.txt](flow/east_pin_order.txt)) are frozen, and
a later RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs these installed tools, which `.ci/run` checks for and does
not install: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

## Use

The test command is `make -j 3 ci`, which `.ci/run` calls. It starts the
flow through placement in a make of its own and, beside it, the wrap bench at
16 and 24 queues, the mutant cone check, the view check's failing cases and
the function checks of `signoff` that need no layout (lock, design, mutants
and coverage). On the placed database it then runs the approved-cell check
and the cell-usage report with their failing cases, the floorplan and scan
check and its failing cases, `signoff` on bench, placement and goals, and
`signoff run --early`.

| Target | What it does |
|---|---|
| `make test` | `make test-function` (`signoff run --only lock,design,mutants,coverage`, no layout) and `make test-layout` (`--only bench,placement,goals` on the placed database) |
| `make wrap` | counter-wrap bench at 16 and 24 queues |
| `make mutant-cones` | structural check of two surviving mutants, and its failing case |
| `make perf` | four- and eight-queue rate (listed miss) |
| `make model` | both Murphi models (outside CI) |
| `make synth floorplan pdn scan place` | flow stages, one checkpoint each under `build/flow/` |
| `make check-cells` | approved list and SLVT share at every checkpoint |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make early` | `signoff run --early` on the placed database |
| `make cts repair grt route eco final` | stages after placement, to `build/flow/6_final.odb`; `eco` repairs timing and slew on extracted parasitics |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode |
| `make cell-usage` | cell-usage report of the final netlist: instances by cell and threshold voltage, approved-list result at every checkpoint |
| `make gatesim-scan gatesim-xprop` | scan shift through every chain, four-state reset run |
| `make route-modes` | the detailed router's rip-up modes on the flow scripts' example block gcd: destroyed nets routed and kept wires changed (outside CI) |
| `make clock-report` | on the final extraction: clock means and tree balance, macro clock leads with their worst paths, port-register offsets, utilization |
| `make signoff` | the layout, views, and the full `signoff run` beside the own checks |

`$PYTHON_EXE flow/drc_windows.py --columns 24 --rows 19 DIR...` lists the
DRC windows that sign-off runs (each DIR a `signoff run` output folder, for
example of `--only drc --seed N`) covered, and their union.

Stages rerun when the content of their inputs changes. `NUM_QUEUES` (12 to 24)
and `THREADS` can be set on the command line.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), protocol models, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioral SRAM models |
| `tb/`, `model/` | testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `mk/` | Yosys and OpenROAD scripts by stage; east pin order |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | inputs that must fail the project's own checks |
| `tests/gatesim/`, `tests/mutants/` | scan shift and four-state runs, mutant cone check |
