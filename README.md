# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list. The built size is 12 hardware queues.

![Final layout, run R9](runs/route.png)

Final layout of run R9 (6_final.odb): ring cache on the south edge,
completion table and signal cache on the north edge, descriptor files in the
south-west corner.

## Status

The design is **not signed off**: `make signoff` gives **SIGNOFF OPEN**, and
the release run gives **SIGNOFF FAIL** on mutants.
Run R9 rebuilt every stage from an empty build folder in a clean clone; its
stages through detailed routing were built at commit 3332207, whose inputs
to them equal those of commit 583141b, and `make -j 4 signoff` at 583141b
built the ECO, the final database and the views and ran sign-off.
`make -j 4 signoff` then ran again in the same clone at commit 30fd395. It
rebuilt only the two SDC views, whose writer changed, and nothing through the
final database, because no other input had changed in content. 27 groups
passed, with slack, IR drop, DRC, LVS, routing, electrical, clocks, power
and gate-level simulation among them, and only mutants stays open, under a
'tool:' row of [signoff/pending](signoff/pending). Every own check passed,
`make check-views` among them. Every figure below is from R9 at 30fd395
([runs/signoff_r9.txt](runs/signoff_r9.txt),
[runs/signoff.csv](runs/signoff.csv), [runs/route_r9.rst](runs/route_r9.rst),
[runs/release_r9.rst](runs/release_r9.rst)) unless its row names another
source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS +27.8 ps, TT +175.9 ps, FF +224.9 ps | R9 final, sign-off |
| Control clock `ctrl_clk`, setup | 2.222 ns | met (SS +345.7 ps) | R9 final, sign-off |
| Hold, `func` and `shift` | 0 | FF +2.9 ps, TT +9.9 ps, SS +17.3 ps | R9 final, sign-off |
| Clock-pin slew at TT | 60 ps | pass (52.7 ps) | R9 final, sign-off |
| Port-register spread | 5% of the period (55.6 ps) | pass (port skew 50.3 ps) | R9 final, sign-off |
| IR drop per rail | 3% | 2.47% (17.3 mV) worst rail | R9 final, sign-off |
| Power, workload at 1.111 ns | none stated | 120.2 mW | R9 final, sign-off |
| DRC | no marker outside the classes of a stock block | 0 | R9 final, sign-off |
| LVS | clean | pass | R9 final, sign-off |
| Routing rules | clean | pass; the router ended with 0 violations | R9 final, sign-off |
| Grid, placement, macros, parasitics, corners | clean | pass | R9 final, sign-off |
| Gate-level simulation | 11 runs, both netlists | 22 of 22 | R9 final, sign-off |
| Equivalence to synthesis; RTL match | proved | equiv 6 of 6, rtl 6 of 6 | R9 final, sign-off |
| Scan shift and four-state run | every chain; no unknown control output | 16 chains pass; 14 outputs known | R9 final, own checks |
| Clock-tree balance | means within 10 ps | 9.5 ps SS, 5.3 ps FF | R9 final, `make clock-report` |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | R9, sign-off bench |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02; three attempts on record | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | R9, sign-off bench |
| Instances | planned 48,000, ceiling 96,000 | 77,281 synthesized; 85,551 placed | R9 |
| Approved cell list, SLVT share | no cell off the list, <= 28% | 0 off the list at every checkpoint | R9 final, `make check-cells-final` |
| Outline | 1.3:1, east and west short | core 228.9 x 176.0 um, 1.30:1; die 42,055 um2 | R9 final, sign-off |
| Utilization | 53% at start | 58.4% final | R9 final, sign-off |
| Coverage | 90% lines and branches | 100% and 100% | R9, sign-off |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20; at the release run 22 of 30, 18 of 20 | listed miss ('tool:'), R9 |

Closed: the specification and review table, both Murphi models, the RTL at
full size, the bench and reference model with full line and branch coverage
and every interface outcome where requests meet (both resets together among
them), the approved-list check and cell-usage report, constraints for `func`
and `shift`, and the flow to a routed, filled and streamed layout with every
hand-off view and an own check of the LEF, Liberty and SDC views. The flow
builds clock trees with branch and macro taps and a balanced `ctrl_clk`,
restitches scan chains along the tree, repairs setup and hold at SS and FF,
routes globally with no overflow and in detail with no violation, runs an
ECO on extracted parasitics at SS, TT and FF with sign-off's port
references, and runs `make signoff` to a verdict.

Open, each listed in [signoff/pending](signoff/pending) where it is a miss:
- Five mutants of the all-modules draw survive. The check notes that it could
  not try them for differences no output uses at this size, also with four
  times the patience, so the row is the tool's; `make mutant-cones` shows two
  of them unobservable, and three rest on reading the RTL.
- The four- and eight-queue rates miss 2.0 cycles per packet after three
  attempts ([runs/throughput.rst](runs/throughput.rst)).
- Input hold is repaired only by the ECO (1,071 hold buffers on R9): the
  stages before it repair input hold against a reference register up to
  23.7 ps later than sign-off's, and 407 of the 420 hold misses of the routed
  database were inputs from ports (section 3 of
  [runs/route_r9.rst](runs/route_r9.rst)). Aligning the port references in
  the repair and global-routing stages was tried in run R10. On its routed
  database hold read -3.7 ps with 23 misses (4 from ports) and setup +9.9 ps,
  against R9's -21.6 ps with 420 misses and +0.9 ps. R10 was stopped at the
  start of the ECO for time, and the change is not in the flow
  ([runs/route_r10.rst](runs/route_r10.rst)).
- Hold buffers: 5,814 through the ECO against 5,000 budgeted.
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).
- The release run fails on mutants: 22 of 30 of the all-modules draw and 18
  of 20 of the control draw. At a release the extra benches (the scan-window
  run and the counter-wrap bench) do not count, and survivors 3, 5 and 8 and
  control survivor 108 are caught only by them
  ([runs/release_r9.rst](runs/release_r9.rst)).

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
- The ECO destroys every signal wire and routes the whole block again (85
  minutes on R9). Its touched-nets mode (`ECO_REROUTE=touched`), which keeps
  untouched nets' wires, stopped twice on R9 in its third routing pass on
  scan inputs of untouched flops that the router found without an access
  point (DRT-1231), although pin access had found one for every pin; the
  cause was not found ([runs/route_r9.rst](runs/route_r9.rst), section 4).
  Until it is, a metal ECO after release also reroutes untouched nets.
- Sign-off's DRC runs its deck on 92 of the die's 456 windows; on R7 two
  further draws passed, and how far the draws overlap was not read.
- The ECO's repairs time new and changed nets without wires. For the clock
  nets that it splits, the moved sinks get 12 ps of extra hold uncertainty,
  sized on R6; on R9 their worst hold after routing was +3.0 ps.
- Before the ECO, hold in the flow is repaired at SS and FF with both loaded;
  TT is judged only by the ECO and at sign-off.
- The project's clock-tree balance is judged on a blend of SS and FF in one
  session, which read the trees 12 to 15 ps apart from the one-corner
  sessions of `make clock-report`.
- CI took 1,391 s on the landing of commit b1b8eaf (2,295 s before `make
  test` ran its groups without layout beside the flow), above the 20-minute
  aim. The largest step is the flow through placement (about 16 minutes on
  R9's machine).
- Four mutants are caught only by the extra benches, which a release does
  not count: 3 (a macro write enable while `scan_en` is high, seen only in
  the RTL scan-window run) and 5, 8 and control 108 (caught by the
  counter-wrap test). The main bench gives them no test of its own.
- Register names follow the RTL only through a rename after synthesis, which
  derives each array's widening factor from the flop names; it stops on any
  flop it cannot place.

## Release

Release 1.0 is the design and flow of commit 30fd395, with run R9's final
database (later commits change only records), whose GDS,
netlists, LEF, Liberty, SPEF and SDC are the hand-off views
([doc/integration.rst](doc/integration.rst)). Its sign-off state is OPEN for
`make signoff`, with the mutants row open under 'tool:', and FAIL for the
release run (`signoff run signoff/ember_cp.toml --release`, which allows no
open item and counts no extra bench). Only the mutants group failed there:
22 of 30 (85% needed) and 18 of 20 (70% needed, passed). Every other group
passed. The four- and eight-queue rate miss of signoff/pending is a target
that sign-off does not measure, and it stands as listed.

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

The test command is `make -j 3 ci`, which `.ci/run` calls. It runs the wrap bench
at 16 and 24 queues, the mutant cone check, the approved-cell check and the
cell-usage report with their failing cases, the flow through placement, the floorplan and scan check and
its failing cases, the function checks of `signoff` in two runs (lock,
design, mutants and coverage beside the flow; bench, placement and goals on
the placed database), and `signoff run --early` on the placed database.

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
| `make clock-report` | on the final extraction: clock means and tree balance, macro clock leads with their worst paths, port-register offsets, utilization |
| `make signoff` | the layout, views, and the full `signoff run` beside the own checks |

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
