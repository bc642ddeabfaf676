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

The design is **not signed off**. It is placed, not yet routed: clock trees,
routing, GDS and the full sign-off run are the next work. Figures below come
from commit 6d23ef9 (run R3 of [runs/README.rst](runs/README.rst)) unless a
row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at SS | 1.111 ns, WNS >= -56 ps before CTS | +77.2 ps, TNS 0, after placement with ideal clocks | R3 |
| Control clock `ctrl_clk` | 2.222 ns | met in the same run | R3 |
| Hold at FF, IR drop, DRC, LVS, antennas | per limits file | not run | routing not reached |
| Throughput, all queues | <= 2.0 cycles per packet | 2.00 | bench `+test=workload` |
| Throughput, four and eight queues | <= 2.0 | 2.02 to 2.03 and 2.01 to 2.02 | `make perf`, listed miss |
| Release path, ack to decrement | <= 6 cycles | 3 | bench `+test=workload` |
| Instances | planned 48,000, ceiling 96,000 | 77,299 synthesized | R3 |
| Approved cell list | no cell off the list | 0 off the list at every checkpoint | R3, `make check-cells` |
| SLVT share | <= 28% | 5.97 after synthesis, 0.19 after placement% | R3 |
| Outline | 1.3:1, east and west short | core 228.9 x 176.0 um, 1.30:1 | R3 |
| Starting utilization | 53% | 52.4 at floorplan, 55.7 after placement% | R3 |
| Scan | 16 chains, longest <= 10% over mean | 16 chains, longest 1,105 (5.5% over the mean of 1,047) | R3 |
| Bench runs | all pass | 11 of 11, wrap bench 2 of 2 at 12, 16 and 24 queues | `make test`, `make wrap` |
| Mutants | 85% of 30, 70% of 20 | 25 of 30, 19 of 20 | `make test`, listed miss |

Closed: the specification and review table, both Murphi models, the RTL of
every unit at full size, the self-checking bench and reference model, the
approved-list derivation and check, constraints for `func` and `shift`, the
flow through detailed placement with scan stitching, and placed timing within
the 5% entry bar for clock-tree work.

Open, each listed in [signoff/pending](signoff/pending) or
[tb/pending](tb/pending):
- The four- and eight-queue rates miss 2.0 cycles per packet
  ([runs/throughput.rst](runs/throughput.rst)).
- Five mutants of the all-modules draw survive. Four change only macro read
  bits that no output uses and one inverts a bank address bit at every access.
  The tool's analysis that sets these aside does not finish at this size.
- Clock trees, routing, GDS, hand-off views, the full `signoff run`, the scan
  shift and four-state simulations, power and IR drop: not built yet.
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
- CI takes about 45 minutes, above the 20-minute aim: timing-driven placement
  takes 18 minutes and the mutant run 6.

RTL freeze has not been declared.

## Tools

The project needs these installed tools, which `.ci/run` checks for and does
not install: `signoff` (the sign-off command), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of `signoff` (lock, design, bench, mutants, goals), the wrap bench at 16
and 24 queues, the approved-cell check and its failing cases, the flow through
placement, the floorplan and scan check and its failing cases, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants,goals` |
| `make wrap` | counter-wrap bench at 16 and 24 queues |
| `make perf` | four- and eight-queue rate (listed miss) |
| `make model` | both Murphi models (outside CI) |
| `make synth floorplan pdn scan place` | flow stages, one checkpoint each under `build/flow/` |
| `make check-cells` | approved list and SLVT share at every checkpoint |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make early` | `signoff run --early` on the placed database |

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
