Whole sign-off of release 1.0
=============================

``make signoff`` ran from a clean clone of commit ``f4ddc75``, with the locked limits beside it.
It rebuilt the layout of `route_08 <route_08.rst>`_ from synthesis, with the extraction that sign-off uses, and its hand-off views, then ran ``signoff run signoff/zrop.toml`` whole on 7 jobs with ``--record`` in about 70 minutes, beside the release run `release_01 <release_01.rst>`_.
The project's scripts ran after it in the same call.
The ``runs/signoff.csv`` that it wrote equals the one committed at ``f4ddc75``.

Verdict
-------

::

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 865 s
   PASS  bench        15 of 15 items passed, 903 s
   PASS  gatesim      22 of 22 items passed, 2235 s
   PASS  mutants      2 of 2 items passed, 2795 s
   PASS  clocks       16 of 16 items passed, 3276 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 946 s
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
     - signoff_04
     - signoff_06
   * - Setup slack, func SS
     - +35.4 ps
     - +25.6 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +5.7 and +5.7 ps
     - +8.0 and +8.0 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 17.6 ps
     - 19.3 ps
   * - Clock skew
     - 34.5 ps
     - 38.0 ps
   * - Power of the sustained run, typical
     - 70.36 mW, of which 54.07 mW in the SRAMs
     - 70.35 mW, of which 54.07 mW in the SRAMs
   * - Static IR drop, worst rail (limit 3%)
     - 1.04%
     - 2.38% (16.6 mV on VDD at the tag SRAM)
   * - Synthesized and placed cells
     - 52,042 and 68,686
     - 52,042 and 62,249
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
   * - Mutants caught, overall and control
     - 28 of 30, 14 of 20
     - 29 of 30, 16 of 20
   * - Faults caught
     - none planted
     - 16 of 16
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The worst hold path at FF is a raw-buffer write-data pin, the same kind of path on which `signoff_05 <signoff_05.rst>`_ read 2.8 ps before the flow extracted as sign-off does.
Gate-level simulation ran all eleven runs of the current testbench, with its L2 traffic check, on both netlists.

Project scripts
---------------

Each passed, and the call ended with status 0::

   Skew: axi_clk mean minus clk mean 7.6 ps at the slow corner, limit 30.0 ps
   Skew: axi_clk mean minus clk mean 12.2 ps at the fast corner, limit 30.0 ps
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
   Views: 0 routing violations on the nets to the block's pins
   Views: SS setup, 1072 ports, view minus flat at most -8.9 ps (l2_wr_ack)
   Views: SS hold, 1072 ports, view minus flat at most +6.4 ps (l2_wr_ack)
   Views: FF setup, 1072 ports, view minus flat at most -3.9 ps (l2_wr_ack)
   Views: FF hold, 1072 ports, view minus flat at most -5.3 ps (quad_valid)
   Views: PASS, every port within 10 ps of flat timing

The power note gives these standard-cell figures with their runs and windows.
