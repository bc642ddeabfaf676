# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list. The built size is 12 hardware queues.

![Final layout, run R7](runs/route.png)

Final layout of run R7 (6_final.odb, M2 to M7 signal wires; the M8 and M9
grid is not drawn): ring cache on the south edge, completion table and signal
cache on the north edge, descriptor files in the south-west corner.

## Status

The design is **not signed off**. Run R7 rebuilt every stage from an empty
build folder at commit 3eeea70, and `make signoff` at commit 87440ab (whose
flow inputs are those of 3eeea70) gave **SIGNOFF OPEN**: 27 groups passed,
with slack, IR drop, DRC, LVS, routing, electrical, clocks, power and
gate-level simulation among them, and only mutants stays open, under a
'tool:' row of [signoff/pending](signoff/pending). The project's
`make clock-report` fails on macro clock leads and port-register spread, so
`make signoff` exits with an error. Every figure below comes from that run
([runs/signoff_r7.txt](runs/signoff_r7.txt),
[runs/signoff.csv](runs/signoff.csv),
[runs/route_r7.rst](runs/route_r7.rst)) unless its row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | SS +6.0 ps, TT +179.0 ps, FF +225.3 ps | R7 final, sign-off |
| Control clock `ctrl_clk`, setup | 2.222 ns | met (SS +348.7 ps) | R7 final, sign-off |
| Hold, `func` and `shift` | 0 | FF +2.7 ps, TT +9.6 ps, SS +20.5 ps | R7 final, sign-off |
| Slew at SS | 320 ps | pass (289.2 ps) | R7 final, sign-off |
| Clock-pin slew at TT | 60 ps | pass (53.3 ps) | R7 final, sign-off |
| Port-register spread | 5% of the period (55.6 ps) | sign-off's port skew passes in both modes (func at SS: clk 27.9 ps against 55.6, ctrl_clk 12.7 ps against 111.1); the project's report reads up to 109.3 ps against the mean of all registers: **miss** | R7 final, sign-off; `make clock-report` |
| Macro clock lead | 25 to 55 ps | -40.8 to +61.3 ps at SS, 20 of 28 pins outside: **miss** | R7 final, `make clock-report` |
| IR drop per rail | 3% | VDD 2.26% (15.8 mV); VSS 2.47% (17.3 mV) | R7 final, sign-off |
| Power, workload at 1.111 ns | none stated | 120.2 mW | R7 final, sign-off |
| DRC | no marker outside the classes of a stock block | 0 on 92 of 456 windows | R7 final, sign-off |
| LVS | clean | pass | R7 final, sign-off |
| Routing rules | clean | pass; the router ended with 0 violations | R7 final, sign-off |
| Grid, placement, macros, parasitics, corners | clean | pass | R7 final, sign-off |
| Gate-level simulation | 11 runs, both netlists | 22 of 22 | R7 final, sign-off |
| Equivalence to synthesis; RTL match | proved | equiv 6 of 6, rtl 6 of 6 | R7 final, sign-off |
| Scan shift and four-state run | every chain; no unknown control output | 16 chains pass; 14 outputs known | R7 final, own checks |
| Routing overflow; router violations | 0 | 0; 0 after the last pass | R7 |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | R7 final, sign-off (bench) |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02 | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | R7 final, sign-off (bench) |
| Instances | planned 48,000, ceiling 96,000 | 77,281 synthesized; 5,969 hold buffers (4,873 before the ECO, 1,096 in it) | R7 |
| Approved cell list, SLVT share | no cell off the list, <= 28% | 0 off the list at every checkpoint; 0.49% SLVT | R7 final, `make check-cells-final` |
| Outline | 1.3:1, east and west short | core 228.9 x 176.0 um, 1.30:1; die 42,055 um2 | R7 final, `make check-floorplan`, sign-off |
| Utilization | 53% at start | 52.4% from synthesis, 58.5% final | R7, `make check-floorplan`, `make clock-report` |
| Scan | 16 chains, longest <= 10% over mean | 16 chains, longest 1,105, mean 1,047 | R7 final, `make check-floorplan` |
| Coverage | 90% lines and branches | 100% and 100% | R7 final, sign-off |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20 | listed miss ('tool:') |

Closed: the specification and review table, both Murphi models, the RTL at
full size, the bench and reference model with full line and branch coverage,
the approved-list check, constraints for `func` and `shift`, and the flow to a
routed, filled and streamed layout with every hand-off view: clock trees with
branch and macro taps and a balanced `ctrl_clk`
([runs/cts_r4.rst](runs/cts_r4.rst)), scan chains restitched along the tree,
setup and hold repair at SS and FF, global routing with no overflow, fill and
decap, detailed routing with no violation, an ECO on extracted parasitics at
SS, TT and FF with sign-off's port references, and `make signoff` to a
verdict. A power grid with its own M5 to M7 straps over the descriptor
register files brought the VSS drop from 3.36% to 2.47%, and M2 end-caps on
the rail via stacks cleared DRC rule V1.S.3
([runs/route_r7.rst](runs/route_r7.rst), specification section 11.4). Setup
and hold in both modes at SS, TT and FF, slew, IR drop, DRC, routing rules
and LVS pass on the final database of a clean rebuild.

Open, each listed in [signoff/pending](signoff/pending) where it is a miss:
- Five mutants of the all-modules draw survive. The check notes that it could
  not try them for differences no output uses at this size, so the row is the
  tool's; `make mutant-cones` shows two of them unobservable, and three rest
  on reading the RTL.
- Macro clock leads of -40.8 to +61.3 ps at SS, and the project's
  port-register spread (up to 109.3 ps against the mean of all registers),
  both on parasitics estimated from placement. The clock-tree stage of R7 is
  that of R4 to R6, and no different method has been tried since R4.
- The four- and eight-queue rates miss 2.0 cycles per packet
  ([runs/throughput.rst](runs/throughput.rst)).
- Hold buffers: 5,969 in the final database against 5,000 budgeted.
- The 24-queue trial synthesis did not finish ([runs/sizing.rst](runs/sizing.rst)).

Weaknesses found and not yet resolved:
- After CONTROL is written 0 on a queue halted by an unsupported packet, HALT
  reads back 1 on some queues and 0 on others in the same sequence, because
  the halt event crosses to the register clock after the write. The
  specification leaves that order free and the bench accepts both.
- The doorbell window uses a read index that advances when a retire is
  decided, while the reference model advances it when the read-index return
  transfers. A doorbell at the exact edge of the window could be judged
  differently; no run exercises that edge.
- A core reset that takes effect in the last clk cycle before a core-register
  read is answered may give OKAY or SLVERR; the specification does not say
  when the response is decided, and the bench checks nothing in that cycle. A
  read-index write met by the core reset is not tested.
- The bench's `wait_cycles` can end one edge early under Verilator when it
  starts on a clock edge, so the reset step times its pin drop by delay.
- The checks that macro writes are held off while `scan_en` is high run only
  at RTL, in the extra bench run `+test=scan_window`: on the scanned netlist
  `scan_en` shifts every chain, so the run's functional checks cannot apply
  there, and no gate-level run checks the macro enables under `scan_en`.
- CI took 1,426 s (about 24 minutes) on its last landing, and `.ci/run` in a clean clone of commit 9d32eb8 took 1,672 s with sign-off DRC runs beside it, above the 20-minute aim.
- Hold at FF ends 2.7 ps above zero and setup at SS 6.0 ps above zero on the
  final database. The ECO's rerouting of every signal net took 15.4 ps from
  the worst setup path, which its 20 ps margin did not trigger a repair for.
  Flat timing at a top level may read hold inside a block a few ps worse than
  the block alone, and no margin for that is kept.
- Sign-off's DRC runs its deck on 92 of the die's 456 windows. Besides the
  default draw, two further draws (`signoff run --only drc --seed 2` and
  `--seed 3` on the R7 database) passed; how far the three draws overlap was
  not read, so part of the die may still be unchecked.
- The chosen power grid was compared with its variants by an own psm script
  run outside the flow, not by sign-off; only the chosen grid has a sign-off
  figure.
- The project's scan shift simulation and four-state run compare no function:
  both passed on a netlist whose function the scan restitch had broken
  ([runs/route_r5.rst](runs/route_r5.rst), section 2). Only the sign-off
  command's gatesim and equiv checks see such a fault, so a flow change is
  judged by them before detailed routing.
- Only the ECO measures port budgets from the reference registers that
  sign-off picks one corner at a time (`flow/port_reference.tcl`); the stages
  before it repair against the three-corner session's register, which arrived
  about 21 ps later at FF on R6, so input hold is left to the ECO.
- The ECO's repairs time new and changed nets without wires (EST-0027, empty
  wire-load models). For the clock nets that it splits, the moved sinks get
  12 ps of extra hold uncertainty, sized from one measurement on R6 (up to
  10.9 ps of missing wire delay, [runs/route_r6.rst](runs/route_r6.rst),
  section 9); a split with longer new wires would need more, and nothing
  checks that before routing.
- `make clock-report` reads parasitics estimated from placement unless
  `CLOCK_SPEF` is given, and `make signoff` gives none.
- Before the ECO, hold in the flow is repaired at SS and FF with both loaded;
  TT is judged only by the ECO and at sign-off.
- Register names follow the RTL only through a rename after synthesis, which
  derives each array's widening factor from the flop names; it stops on any
  flop it cannot place.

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
its failing cases, the function checks of `signoff` with its placement and
goals groups on the placed database (lock, design, bench, mutants, coverage,
placement, goals), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants,coverage,placement,goals` on the placed database |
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
| `make signoff` | the layout, views, own checks and the full `signoff run` |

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
