Whole sign-off of release 1.1
=============================

``make signoff`` ran from a clean clone of commit ``71acf09``, with the locked limits beside it.
It rebuilt the layout from synthesis and its hand-off views, then ran ``signoff run signoff/zrop.toml`` whole on 7 jobs with ``--record`` in about 70 minutes, beside the release run `release_02 <release_02.rst>`_.
The project's scripts ran after it in the same call, which ended with status 0.

Since `signoff_06 <signoff_06.rst>`_ the RTL takes its lane count from a build define and stops at elaboration outside 4 to 7 lanes, and the six-lane synthesized netlist is byte-identical to release 1.0's.
The layout is therefore that of `route_08 <route_08.rst>`_ again (picture ``route_08.png``), and the ``runs/signoff.csv`` that this run wrote equals the committed one in every figure.
The testbench changed: its lane count comes from the build, run ``core_reset`` passes in the four-state simulator, run ``axi_reset`` resets the AXI domain while a response is offered, and run ``same_tile`` carries the D1 phase.
Sign-off plants two more faults, which take the reset gates off ``axi_bvalid`` and ``axi_rvalid``.

Verdict
-------

::

   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  bench        15 of 15 items passed, 1046 s
   PASS  gatesim      22 of 22 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 3357 s
   PASS  clocks       16 of 16 items passed, 3442 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 939 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, record

The other passed checks are lock, design, size, placement, structure, grid, crossings, lvs, coverage, electrical, parasitics, slack, corners, rtl, routing, macros, power, ir, drc, constrained, sdc and exceptions.
Antenna (the kit has no antenna rules), frozen and levels had nothing to judge.
The DRC check ran the kit's deck on 72 of the die's 360 windows, as the sign-off command draws them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_06
     - signoff_07
   * - Setup slack, func SS
     - +25.6 ps
     - +25.6 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +8.0 and +8.0 ps
     - +8.0 and +8.0 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 19.3 ps
     - 19.3 ps
   * - Clock skew
     - 38.0 ps
     - 38.0 ps
   * - Power of the sustained run, typical
     - 70.35 mW, of which 54.07 mW in the SRAMs
     - 70.35 mW, of which 54.07 mW in the SRAMs
   * - Static IR drop, worst rail (limit 3%)
     - 2.38% (16.6 mV)
     - 2.38% (16.6 mV)
   * - Synthesized and placed cells
     - 52,042 and 62,249
     - 52,042 and 62,249
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
   * - Mutants caught, overall and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Faults caught
     - 16 of 16
     - 18 of 18
   * - Bench figures: cycles per hitting quad, hit mask latency, same-tile and alternating intervals
     - 2.999, 13, 3, 3
     - 2.999, 13, 3, 3
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

Project scripts
---------------

Each passed::

   Skew: clk       11192 registers, mean insertion   360.9 ps, least   343.5 ps, greatest   381.5 ps, skew   38.0 ps
   Skew: axi_clk      88 registers, mean insertion   368.5 ps, least   366.9 ps, greatest   370.9 ps, skew    3.9 ps
   Skew: axi_clk mean minus clk mean 7.6 ps at the slow corner, limit 30.0 ps
   Skew: clk       11192 registers, mean insertion   192.3 ps, least   178.8 ps, greatest   208.0 ps, skew   29.2 ps
   Skew: axi_clk      88 registers, mean insertion   204.5 ps, least   202.9 ps, greatest   205.4 ps, skew    2.5 ps
   Skew: axi_clk mean minus clk mean 12.2 ps at the fast corner, limit 30.0 ps
     ok   53.71% of a 229.88 x 143.64 um core
   check_floorplan: PASS
   check_scan_shift: PASS, 16 chains of 11272 flops loaded and unloaded
   check_reset_x: PASS, every control output known in 400 cycles      (RTL and routed netlist)
     idle     standard cells    1.282 mW (SRAM internal and leakage 21.617 mW left out)
     quarter  standard cells    7.874 mW (SRAM internal and leakage 21.644 mW left out)
     workload standard cells   24.712 mW (SRAM internal and leakage 21.690 mW left out)
     ok   idle/full 5.2% (limit 15%)
     ok   quarter/full 31.9% (limit 40%)
     ok   SLVT share 10.31% (limit 35%)
     ok   utilization 55.28% (target 54% +- 1.5%)
   run_bench: PASS, all 11 runs ended with BENCH PASS; logs in build/scripts/bench_4state/default
   Views: 0 routing violations on the nets to the block's pins
   Views: SS setup, 1072 ports, view minus flat at most -8.9 ps (l2_wr_ack)
   Views: SS hold, 1072 ports, view minus flat at most +6.4 ps (l2_wr_ack)
   Views: FF setup, 1072 ports, view minus flat at most -3.9 ps (l2_wr_ack)
   Views: FF hold, 1072 ports, view minus flat at most -5.3 ps (quad_valid)
   Views: PASS, every port within 10 ps of flat timing

The utilization of 53.71% is that of the floorplan, with the synthesized cells, taps and macros, and 55.28% is that of the first placement.
The line ``run_bench`` is the new check that runs every testbench run in the four-state simulator.

Not checked here: the testbench at 4, 5 and 7 lanes (run `lanes_01 <lanes_01.rst>`_ covers it on the RTL), and ``make model``, which is outside sign-off and passed all 18 runs on the same commit.
