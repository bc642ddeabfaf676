# Ember-CP

Ember-CP is the architected-queue packet processor of the integrated GPU. It
takes doorbells and 64-byte AQL packets from the memory fabric, caches them in
a 256-slot ring, parses kernel-dispatch and barrier-AND packets, resolves
barrier dependencies against a 4-way signal cache that snoops the L2, applies
acquire and release fences, sends 256-bit descriptors to the workgroup
dispatcher and retires packets in order per queue. It is one flat ASAP7 block
with 18 SRAM macros, a 900 MHz core clock and a 450 MHz register clock, built
from the yield-approved cell list. The built size is 12 hardware queues.

![Placed layout, run R3](runs/place.png)

Placed layout of run R3: ring cache on the south edge, completion table and
signal cache on the north edge, descriptor files in the south-west corner.

## Status

The design is **not signed off**, and `make signoff` has not yet run to a
verdict. The flow now reaches global routing with no overflow; detailed
routing of run R4 was stopped in its second optimization pass at 497
violations (down from 30,727 after the first pass). Figures below come from
commit f08f01b (run R4 of [runs/README.rst](runs/README.rst)) unless a row
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS | 1.111 ns | WNS +5.0 ps, TNS 0, propagated clocks, global-route estimates | R4 |
| Hold at FF | 0 | WNS -9.8 ps, TNS -70 ps on global-route estimates | R4 |
| Control clock `ctrl_clk` | 2.222 ns | met in the same run | R4 |
| Routing overflow | 0 | 0 (M2 49%, M3 42%) | R4 |
| Extracted timing, IR drop, DRC, LVS, antennas, power | per limits file | not run | detailed routing not finished |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | bench `+test=workload` |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02 | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | bench `+test=workload` |
| Instances | planned 48,000, ceiling 96,000 | 77,299 synthesized, 6,519 hold buffers added | R3, R4 |
| Approved cell list | no cell off the list | 0 off the list through placement | `make check-cells` |
| SLVT share | <= 28% | 5.97% after synthesis, 0.19% after placement | `make check-cells` |
| Outline | 1.3:1, east and west short | core 228.9 x 176.0 um, 1.30:1 | floorplan check |
| Starting utilization | 53% | 52.4% at floorplan, 55.6% after placement, 59% after global routing | R4 |
| Scan | 16 chains, longest <= 10% over mean | 16 chains, longest 1,105; every chain shifts in `make gatesim-scan` on the global-routed netlist | R4 |
| Four-state reset | no control output unknown | 14 of 14 known for 600 cycles (`make gatesim-xprop`, global-routed netlist) | R4 |
| Coverage | 90% lines and branches | 100% and 100% | `make test` |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20 | `make test`, listed miss |

Closed: the specification and review table, both Murphi models, the RTL at
full size, the bench and reference model with full line and branch coverage,
the approved-list check, constraints for `func` and `shift`, and the flow
through global routing: clock trees with branch and macro taps and a balanced
`ctrl_clk` ([runs/cts_r4.rst](runs/cts_r4.rst)), scan chains restitched along
the tree, setup and hold repair at SS and FF, fill and decap. The stages for
detailed routing, the final database, the hand-off views (`make views`) and
`make signoff` are written; the views ran only on placed and global-routed
databases.

Open, each listed in [signoff/pending](signoff/pending) where it is a miss:
- Detailed routing to zero violations, then the first full `make signoff`.
  Most first-pass violations are on M2, while M7 carries 9 mm of 854 mm of
  wire; a higher M2 adjustment at global routing is the next change.
- The four- and eight-queue rates miss 2.0 cycles per packet
  ([runs/throughput.rst](runs/throughput.rst)).
- Five mutants of the all-modules draw survive (see the pending list).
- Macro clock leads range from -44 to +43 ps, not the 40 ps aimed at, and the
  hold buffers (6,519) exceed the 5,000 budgeted.
- The IR estimate for the signal-cache row is 17.2 mV against the 18.9 mV
  limit at SS (specification, section 11); no analysis has run yet.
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
- CI takes about 45 minutes, above the 20-minute aim.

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
and 24 queues, the approved-cell check and its failing cases, the flow through
placement, the floorplan and scan check and its failing cases, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants,coverage,goals` |
| `make wrap` | counter-wrap bench at 16 and 24 queues |
| `make perf` | four- and eight-queue rate (listed miss) |
| `make model` | both Murphi models (outside CI) |
| `make synth floorplan pdn scan place` | flow stages, one checkpoint each under `build/flow/` |
| `make check-cells` | approved list and SLVT share at every checkpoint |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make early` | `signoff run --early` on the placed database |
| `make cts repair grt route final` | stages after placement, to `build/flow/6_final.odb` |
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
