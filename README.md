# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list. The built size is 12 hardware queues.

![Routed layout, run R6](runs/route.png)

Routed layout of run R6 before its ECO (6_4_route.odb, M2 to M7 signal wires;
the M8 and M9 grid is not drawn): ring cache on the south edge, completion
table and signal cache on the north edge, descriptor files in the south-west
corner.

## Status

The design is **not signed off**, and `make signoff` has not yet run to a
verdict on a final database. Run R6 rebuilt the block from an empty build
folder with the flow of commit 7243f7e (the stages through detailed routing are
unchanged since) to a routed layout with no router violation. Its ECO and
final stages did not run in the session. Two `signoff run --only` runs judged
its routed database (rtl, slack, clocks, electrical, ir, power, drc and lvs)
through a copy of the sign-off file with `[files]` pointed at `6_4_route.odb`
and a GDS streamed from it; both ended in SIGNOFF FAIL. Rows naming R6 come
from those runs ([runs/signoff_r6_route.txt](runs/signoff_r6_route.txt),
[runs/route_r6.rst](runs/route_r6.rst)); the other rows come from the full
sign-off run of R5's routed database (flow of commit 37c0043,
[runs/signoff_r5_route.txt](runs/signoff_r5_route.txt)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup | 1.111 ns | +8.1 ps worst (R5: SS +23.7 ps, TT +196.6 ps, FF +231.7 ps) | R6 routed, sign-off groups |
| Control clock `ctrl_clk`, setup | 2.222 ns | met; worst `clk` to `ctrl_clk` transfer +339 ps at SS (DR-13) | R5 routed, sign-off |
| Hold, `func` and `shift` | 0 | FF -17.8 ps (284 endpoints), TT -9.3 ps, SS met: **miss**, ECO not run | R6 routed, sign-off groups |
| Shift mode setup at 10 ns | 0 | +1,026 ps at SS | R5 routed, sign-off |
| Slew at SS | 320 ps | 8 pins up to 332.5 ps: **miss**, ECO not run | R6 routed, sign-off groups |
| Clock-pin slew at TT | 60 ps | 70.5 ps on 25 of 16,752 pins: **miss** | R6 routed, sign-off groups |
| Clock skew, port-register spread | spread within 5% of the period (55.6 ps) | skew 89 ps, port spread 52 ps as the tool reports them; `clocks` passes its spread items | R5 routed, sign-off |
| IR drop per rail | 3% | VDD 2.51% (17.6 mV); VSS 3.36% (23.5 mV): **miss** on VSS | R6 routed, sign-off groups |
| Power, workload at 1.111 ns | none stated | 120.1 mW | R6 routed, sign-off groups |
| DRC | no marker | 116 markers of V1.S.3 on 92 of 456 windows: **miss** | R6 routed, sign-off groups |
| LVS, routing, antennas, grid, placement, macros | clean | LVS pass (R6); the others pass on R5 (antenna: no rule in the kit) | R6 and R5 routed, sign-off |
| Gate-level simulation | 11 runs, both netlists | 22 of 22 | R5 routed, sign-off |
| Equivalence to synthesis; RTL match | proved | rtl passes, 6 of 6 items (R6); equiv passes (R5) | R6 and R5 routed, sign-off |
| Routing overflow; router violations | 0 | 0; 0 after the last pass | R6 |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | bench `+test=workload` |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02 | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | bench `+test=workload` |
| Instances | planned 48,000, ceiling 96,000 | 77,299 synthesized; 5,141 hold buffers | R6 |
| Approved cell list, SLVT share | no cell off the list, <= 28% | 0 off the list and 0.19% SLVT through placement | `make check-cells`, R5 |
| Outline | 1.3:1, east and west short | core 228.9 x 176.0 um, 1.30:1 | R5 |
| Utilization | 53% at start | 58.6% routed | R5 routed, sign-off |
| Scan | 16 chains, longest <= 10% over mean | 16 chains, longest 1,105 | R4 scan report; shift simulation not rerun on R5 |
| Coverage | 90% lines and branches | 100% and 100% | R5 routed, sign-off |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20 | listed miss |

Closed: the specification and review table, both Murphi models, the RTL at
full size, the bench and reference model with full line and branch coverage,
the approved-list check, constraints for `func` and `shift`, and the flow to a
routed and filled layout: clock trees with branch and macro taps and
a balanced `ctrl_clk` ([runs/cts_r4.rst](runs/cts_r4.rst)), scan chains
restitched along the tree, setup and hold repair at SS and FF, global routing
with no overflow, fill and decap, and detailed routing with no violation. The
hand-off views (`make views`) are written as stages but have run only on
placed and global-routed databases; the GDS of the routed database was
streamed by the same script for the sign-off run.

Open, each listed in [signoff/pending](signoff/pending) where it is a miss:
- The ECO stage has not run on R6, so `make final` and `make signoff` have not
  reached a final database. It now destroys every signal wire and routes the
  block again from the kept global routes (about 70 minutes), since with kept
  wires R5's ECO stopped on 15,818 broken nets
  ([runs/route_r5.rst](runs/route_r5.rst), section 5). It also repairs hold
  at TT and upsizes slow clock gates, and none of that has run yet.
- Hold misses of 17.8 ps at FF and 9.3 ps at TT and 8 slew pins on the routed
  database, which the ECO is meant to mend.
- Clock-pin slew at TT on 25 pins, up to 70.5 ps; the trees are built at SS
  and FF only.
- IR drop on VSS of 3.36% at the intake's register files in the south-west
  corner, 42 um from the nearest VSS bump; VDD passes at 2.51%.
- DRC rule V1.S.3 at the M1-to-M5 via stacks beside signal vias (116 markers
  on the windows drawn). The router does not know the rule, and a V1 keep-out
  ring around the stacks stopped detailed routing from converging
  ([runs/route_r6.rst](runs/route_r6.rst), section 2).
- The four- and eight-queue rates miss 2.0 cycles per packet
  ([runs/throughput.rst](runs/throughput.rst)).
- Five mutants of the all-modules draw survive. The check notes that it could
  not try them for differences no output uses at this size, so the row is the
  tool's; `make mutant-cones` shows two of them unobservable, and three rest
  on reading the RTL.
- Macro clock leads range from -41.7 to +43.0 ps after the tree (R6), not the 40 ps
  aimed at. The hold buffers before the ECO are 5,141 against 5,000
  budgeted.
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
- CI took 1,723 s (about 29 minutes) on its last run, above the 20-minute aim.
- The project's scan shift simulation and four-state run compare no function:
  both passed on a netlist whose function the scan restitch had broken
  ([runs/route_r5.rst](runs/route_r5.rst), section 2). Only the sign-off
  command's gatesim and equiv checks see such a fault, so a flow change is
  judged by them before detailed routing.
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

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of `signoff` (lock, design, bench, mutants, coverage, goals), the wrap bench at 16
and 24 queues, the mutant cone check, the approved-cell check and its failing cases, the flow through
placement, the floorplan and scan check and its failing cases, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants,coverage,goals` |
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
| `make gatesim-scan gatesim-xprop` | scan shift through every chain, four-state reset run |
| `make clock-report` | insertion, skew, port-register spread, utilization |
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
