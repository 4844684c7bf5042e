Whole sign-off of route_07
==========================

``make signoff`` ran from a clean clone of commit ``dac0448``, with the locked limits beside it.
It rebuilt the layout of `route_07 <route_07.rst>`_ from synthesis in about 5 minutes and ran ``signoff run signoff/zrop.toml`` whole on 8 jobs with ``--record`` in 49 minutes, then the project's scripts.
The run wrote ``runs/signoff.csv``, which later runs are compared with.

Verdict
-------

::

   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.017626 ns (at most 0.04545), u_quad_in.buffer_empty$_SDFF_PP1_/CLK at 0.3356, mean 0.3533; 0 of 2071 port registers over
   PASS  slack        45 of 45 items passed
         setup/func/SS 0.035366 ns (at least 0), quad_coverage[9] to u_quad_in.g_entry[3].entry[105]$_DFF_P_/D
   PASS  coverage     3 of 3 items passed
         lines 99.324 % (at least 90), 1176 of 1184 covered
         branches 98.67 % (at least 90), 445 of 451 covered
   PASS  mutants      2 of 2 items passed
         all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
         control 70 % (at least 70), 14 of 20 caught (3 others proved equivalent)
   OPEN  goals        2 of 3 items passed
         fail bench_cycles_per_hit_quad: 2.999 (at most 2) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zrop (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passed checks are lock, design, bench, gatesim (22 of 22 runs on both netlists), size, structure, crossings, equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, sdc, constrained and exceptions.
Antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_03
     - signoff_04
   * - Setup slack, func SS
     - +36.3 ps
     - +35.4 ps
   * - Hold slack, func FF
     - +11.5 ps
     - +5.7 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 64.6 ps
     - 17.6 ps
   * - Clock skew
     - 75.4 ps
     - 34.5 ps
   * - Clock latency, mean
     - 353.5 ps
     - 353.3 ps
   * - Power of the sustained run, typical
     - 70.36 mW
     - 70.36 mW, of which 54.07 mW in the SRAMs
   * - Static IR drop, worst rail
     - 1.04%
     - 1.04% (7.3 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Synthesized and placed cells
     - 52,042 and 68,686
     - 52,042 and 68,686

The swap of 11 clock buffers to SLVT cut the port skew to 17.6 ps and the clock skew by more than half.
It launches the 32 registers of that branch earlier, and the worst hold slack at FF fell from 11.5 to 5.7 ps, still met.

The only open item is the throughput goal, whose locked limit of 2.0 cycles states the 8-lane interval while the block has six lanes, as ``signoff/pending`` records.

The project's scripts ran after the sign-off in the same ``make signoff`` call, and all passed::

   Skew: axi_clk mean minus clk mean -11.3 ps at the slow corner, limit 30.0 ps
   Skew: axi_clk mean minus clk mean 5.2 ps at the fast corner, limit 30.0 ps
   check_floorplan: PASS
   check_scan_shift: PASS, 16 chains of 11272 flops loaded and unloaded
   check_reset_x: PASS, every control output known in 400 cycles      (RTL and routed netlist)
     ok   idle/full 4.9% (limit 15%)
     ok   quarter/full 31.4% (limit 40%)
     ok   SLVT share 7.16% (limit 35%)
     ok   utilization 55.16% (target 54% +- 1.5%)

The whole call took 65 minutes and ended with exit status 0.
