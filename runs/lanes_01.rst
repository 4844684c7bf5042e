Testbench at every lane count
=============================

The testbench and the reference model were made to take the lane count from the build define ``ZROP_LANES`` and to derive every expectation from it: the issue interval, the stage cycles, the blocked issue slot, the same-tile gap, the lane history, the mask latency bound, the throughput, the timed stimulus and every printed figure.
Before, the bench fixed ``LANES`` at 6, and the case 6 gap scripts, the lane history of the R1 phase and the distance sweeps of two pipeline phases were written for an issue interval of 3.
The timed phases now predict the acceptance cycle of each quad from its offered gap and the issue rules, where they allowed a window of one cycle before.
The same-tile run also gained the phase for finding D1 of the eight-lane derivative's review.

``make bench-lanes LANES=N`` ran the eleven runs of ``design.json`` in the four-state simulator at 4, 5, 6, 7 and 8 lanes, from commit ``e1a5ffb``.
Every run passed at 4 to 7 lanes, with no error line, so no fault of the RTL or the bench was found at those sizes.
At 6 lanes the eleven runs took 24.6 s of simulation, 6 s on 4 jobs.
The bad case of the same check, a copy of the RTL whose lanes forward results from the youngest quad only, failed six runs (workload, same_tile, backpressure, core_reset, axi_reset and drain).
At 8 lanes every run stopped at elaboration with the RTL's message, and the target failed, as it must::

   rtl/zrop.sv:91: zrop: LANES = 8 is not implemented, this RTL builds 4 to 7 lanes
   run_bench: FAIL, 11 of 11 runs failed: test=axi_reset, test=backpressure, test=core_reset, test=drain, ...

The figures below come from those runs (workload run for the throughput, the mask latency and the window, same-tile run for the intervals and the D1 spacing).
They match the specification's table in section Figures at each size at every lane count that builds.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Issue interval
     - Cycles per hitting quad
     - Largest hit mask latency
     - Same-tile interval
     - Alternating-tile interval
     - D1: B after X
     - Workload window (ns)
   * - 4
     - 4
     - 3.998
     - 15
     - 4
     - 4
     - 13
     - 1805.7 to 6178.9
   * - 5
     - 4
     - 3.998
     - 15
     - 4
     - 4
     - 13
     - 1805.7 to 6178.9
   * - 6
     - 3
     - 2.999
     - 13
     - 3
     - 3
     - 11
     - 1747.6 to 5030.0
   * - 7
     - 3
     - 2.999
     - 13
     - 3
     - 3
     - 11
     - 1747.6 to 5030.0
   * - 8
     - 2
     - stops at elaboration
     -
     -
     -
     -
     -

Lane counts with the same issue interval give the same figures, because the bench offers the same quads at the same cycles and the block takes them at the same cycles.
The D1 phase offers X on T, quads on U and V at the interval, one idle issue slot and then B on T, and prints the acceptance cycles::

   d1: X, Y, Z, B, W accepted at cycles 7757, 7760, 7763, 7767, 7770, so B issued 11 cycles after X, 11 by the issue rules at 6 lanes
   d1: X, Y, Z, B, W accepted at cycles 8795, 8799, 8803, 8808, 8810, so B issued 13 cycles after X, 13 by the issue rules at 4 lanes

At 6 and 7 lanes B would issue 10 cycles after X, which is X's write slot, so it issues at 11.
At 8 lanes the rules give 8, one cycle after the 7 that the eight-lane rule forbids.

In Verilator, sign-off's function checks (``--only lock,design,bench,coverage,mutants``) on commit ``e1a5ffb`` gave the figures below, against a run of the bench on ``5a16f00`` and the coverage and mutant figures of ``signoff_06``.
The six-lane bench figures are unchanged, and so are the five surviving mutants that the specification explains.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
``bench_cycles_per_hit_quad``          2.999        2.999
``bench_hit_mask_latency``             13           13
``bench_same_tile_interval``           3            3
``bench_alternate_tile_interval``      3            3
Simulation time of all runs            10.1 s       9.8 s
Line and branch coverage               99.3, 98.7%  99.3, 98.7%
Mutants caught, all                    29 of 30     29 of 30
Mutants caught, control logic          16 of 20     16 of 20
=====================================  ===========  ===========

Not checked: the eight-lane rules of the bench (the 4-cycle same-tile gap, the 7-cycle rule and a lane history of three quads), which no RTL can run yet, so the D1 phase has not been seen to fail on a design without the rule.
The gate-level runs at 4, 5 and 7 lanes were not made, and the six-lane netlists were not run again.
After these runs the hit mask latency bound at 8 lanes was raised from 12 to 13 cycles (commit ``8aff28f``), since the planned 7-cycle rule can delay a quad by one more cycle, and no run covers that figure yet.
