==========================================
Clean rebuild with the new power grid, R7
==========================================

1  Run
======

R7 is ``make signoff`` at commit 3eeea70 from an empty build folder, at 8
threads (detailed routing at 14). Synthesis gave the same netlist as R6, byte
for byte, and placement and the clock trees came out as in R6, because the
changes of this run lie in the power grid stage alone:

* The two descriptor register files in the south-west corner have a grid of
  their own: M5 straps 0.312 um wide every 1.08 um, and M6 and M7 straps every
  2.7 um per net. R6 had only the macro grid's 0.12 um M5 straps there, and
  no core M6 or M7 strap crossed the size file.
* The M2 pad of each of the 19,507 M1-to-M5 rail stacks extends 10 nm past
  its outer V1 cuts. The V1 keep-out ring of the grid stage, which global
  routing had withdrawn since R6, is removed.

2  Causes
=========

Sign-off's IR analysis of R6 put the worst VSS node at the intake's base file
(23.5 mV, 3.36%), with the size file at 22.9 mV and nearly all of the die
below 12 mV. Each file counts 4.97 mW there, its Liberty power at the
workload plus the specification's 1.2 mW, so the two draw 9.9 mW from a
corner 42 um from the nearest VSS bump. A psm script on the R6 placement and
instance powers, with each grid variant built on the floorplan database,
reproduced the 23.5 mV and compared six variants. The chosen grid read
17.3 mV (2.47%) on VSS and 15.8 mV (2.26%) on VDD. The table of variants is in
the specification's section 11.4.

Each of the 124 V1.S.3 markers of R6 lay between the outer cut of a rail
stack and a signal V1 on the next M2 track, 27 nm away in y and 3 to 9 nm in
x. The generated stack ends its M2 pad 2 to 5 nm past the outer cut, and the
deck's end-cap region is sized down and up by 2.5 nm, so an end-cap counts
only from 5.5 nm. The outer cut then had a bare edge, and two bare edges must
be 30 nm apart. With a 10 nm end-cap the pair falls under V1.S.4 (27 nm,
one edge with an end-cap), which the track pitch meets. A marker of R6 read
in the GDS::

    V1  192.807 28.881 192.825 28.899    outer cut of a rail stack
    M2  192.802 28.881 192.880 28.899    its pad, 5 nm past the cut
    V1  192.780 28.926 192.798 28.944    signal via, next M2 track

3  Stages
=========

The stages before detailed routing gave R6's figures, except where the grid
changed the router's capacity. The table below compares the two runs, from
the stage reports and logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - global routing, setup and hold after repair
     - +4.6 ps, -2.2 ps
     - +6.4 ps, +4.7 ps
   * - global routing, overflow; wire
     - 0; 1,009,374 um
     - 0; 1,004,654 um
   * - hold buffers through global routing
     - 5,141
     - 4,873
   * - detailed routing, violations after each pass
     - 31,431, 3,970, 2,550, 95, 8, 7, 7, 0
     - 31,194, 3,780, 2,364, 75, 12, 11, 11, 0
   * - detailed routing, time on 14 threads and peak memory
     - 73 min, 33.0 GB
     - 63 min, 32.7 GB
   * - routed wire and vias
     - 851,294 um, 1,076,418
     - 845,003 um, 1,065,146

4  ECO
=====

The ECO stage ran with the scripts of R6's second ECO. Its report
(``build/flow/reports/eco_timing.txt``)::

    routed, extracted            setup WNS     21.4 ps  TNS        0.0 ps  hold WNS    -24.4 ps  TNS    -4409.8 ps
    clock net split              clknet_3_0__leaf__073063_: 19 of 24 sinks, worst 72.7 ps at SS, to a new BUFx16f_ASAP7_75t_L at (128.5, 29.6) um
    clock net split              clknet_3_0_0__073062_: 21 of 24 sinks, worst 78.1 ps at SS, to a new BUFx12_ASAP7_75t_L at (127.2, 30.2) um
    clock net split              clknet_3_0_0__073060_: 22 of 22 sinks, worst 65.5 ps at SS, to a new BUFx12_ASAP7_75t_L at (126.7, 30.8) um
    clock net split              clknet_leaf_7__073164_: 12 of 24 sinks, worst 60.1 ps at SS, to a new BUFx12_ASAP7_75t_L at (193.9, 14.3) um
    clock net split              74 moved sinks timed for hold with 20.0 ps of clock uncertainty
    edits                        824 instances added, 2196 nets with changed pins, every signal net rerouted
    after ECO, extracted         setup WNS      6.0 ps  TNS        0.0 ps  hold WNS      2.7 ps  TNS        0.0 ps

Setup was above the 20 ps margin before the ECO, so no setup repair ran; the
rerouting of every signal net then took 15.4 ps from the worst path. Hold on
the extracted wires was mended by 1,096 hold buffers and slew by 5 buffers.
Hold buffers in the final database: 5,969. Routing took 64.5 minutes on 14
threads (peak 36.9 GB), with 31,273, 3,881, 2,616, 121 and 0 violations after
its passes: 850,990 um of wire and 1,077,494 vias, and no antenna violation.

5  Sign-off
===========

``make signoff`` at commit 6e90aaa rebuilt nothing, ran the own checks and
``signoff run signoff/ember_cp.toml -j 8 --record``. Every group passed but
mutants (open under its 'tool:' row) and ir and drc, which failed only
because their pending rows had nothing left under them. With those rows
removed (commit 87440ab), ``make signoff`` gave **SIGNOFF OPEN**: 27 groups
passed and mutants stayed open. Its record is signoff_r7.txt, and its figures
are in signoff.csv. The first run of ``make signoff`` at 3eeea70 stopped at the
lock check, because the locked limits had gained a die-area goal; the copy
was taken at 6e90aaa.

.. list-table::
   :header-rows: 1

   * - Check
     - R6 final, second ECO
     - R7 final
   * - setup, worst
     - SS +26.9 ps; TT +192.4, FF +233.9
     - SS +6.0 ps (``side_write_slot[1]_reg`` to
       ``u_ring_cache.side_code[573]_reg``); TT +179.0, FF +225.3
   * - hold, worst
     - FF +2.7 ps, TT +8.2, SS +15.1
     - FF +2.7 ps (``u_completion.rdidx_output.skid_data[39]_reg`` to
       ``mf_rdidx_index[39]_reg``), TT +9.6, SS +20.5; the same in shift
   * - IR drop
     - VSS 3.36% (23.5 mV), VDD 2.51%
     - VSS 2.47% (17.3 mV at ``macro_clock_buffer_5``), VDD 2.26% (15.8 mV
       at the signal-cache way-3 value file)
   * - DRC on 92 of 456 windows
     - V1.S.3 124
     - none; V1.S.4, a class of the stock blocks, 1,161 (R6: 1,167)
   * - LVS, routing rules
     - pass
     - pass
   * - clock-pin slew at TT; port skew, func at SS
     - 52.96 ps; clk 29.8 ps
     - 53.3 ps; clk 27.9 ps
   * - power
     - 120.3 mW
     - 120.2 mW
   * - cell area; hold buffers
     - 13,182 um2; 6,193
     - 13,165 um2; 5,969
   * - mutants, all modules
     - 25 of 30 ('tool:' row)
     - 25 of 30 ('tool:' row), the same survivors

The own checks passed but ``make clock-report``: check-cells and
check-cells-final at all 11 checkpoints (SLVT 0.49%), check-floorplan, scan
shift through 16 chains and the four-state run. ``make clock-report`` fails
as in R6, since the clock trees are R6's: macro leads of -40.8 to +61.3 ps at
SS (20 of 28 pins outside 25 to 55 ps) and -31.2 to +50.2 ps at FF, and port
spread against the mean of all registers of up to 109.3 ps (north, SS).

6  Open
=======

The setup margin fell from +26.9 to +6.0 ps. The worst path was at +21.4 ps
on the routed database, above the ECO's 20 ps margin, so the ECO repaired no
setup, and its rerouting of every signal net cost the 15.4 ps. The ECO's
setup margin is not yet raised to cover that loss.

Sign-off's DRC runs its deck on 92 of the 456 windows. Two further draws on
the same database, ``signoff run signoff/ember_cp.toml --only drc --seed 2``
and ``--seed 3``, each passed (478 and 455 s; 82,140 and 83,441 markers in
the classes of stock blocks, which are not judged). How far the three draws
overlap was not read.
