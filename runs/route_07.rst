Faster clock branch above the late port registers
=================================================

`signoff_03 <signoff_03.rst>`_ failed port skew by 19 ps on 32 registers below one branch of single-fanout buffers in the ``clk`` tree.
This run adds a step after detailed routing that finds such branches and speeds them up without touching the wires, on the RTL and constraints of ``bbdd2e7`` (52,042 cells at synthesis).

.. image:: route_07.png
   :width: 100%

Change
------

The detailed-route hook now saves the routed database as ``5_2_route_unfixed.odb``, extracts the wires for both corners and times every ``clk`` register's late arrival at SS.
A register more than 30 ps after the mean counts as late, which leaves 15 ps below the port-skew limit of 45 ps for the difference between this estimate and sign-off's.
Every buffer and clock gate whose registers are all late is swapped to its SLVT twin, which has the same footprint and pins, so the routed wires stay as they are and only the GDS changes.
The step then times the tree again and writes the database that the rest of the flow reads.

The step swapped 11 buffers, all on the branches of ``clkbuf_5_8_0_clk`` and of two leaves beside it::

   Clock branch: 11192 clk registers, late arrival mean 382.2 ps, greatest 447.0 ps
   Clock branch: clkbuf_5_8_0_clk from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL above 32 late registers
   Clock branch: clkbuf_leaf_61_clk from BUFx4f_ASAP7_75t_R to BUFx4f_ASAP7_75t_SL above 11 late registers
   ...
   Clock branch: 11 cells swapped, late arrival mean 381.9 ps, greatest 395.8 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_03 layout
     - route_07
   * - ``clk`` registers, SS, skew script (ps)
     - 343.3 to 418.7, mean 353.5
     - 335.6 to 370.0, mean 353.3
   * - Greatest late arrival over the mean, flow estimate (ps)
     - +64.8
     - +13.9
   * - Flow setup after extraction (ps)
     - +32.1
     - +32.1
   * - Flow hold after extraction (ps)
     - +12.0
     - +5.7
   * - ``axi_clk`` mean minus ``clk`` mean, SS and FF (ps)
     - -11.6 at SS
     - -11.3 at SS, +5.2 at FF

The faster branch launches its registers earlier, which took 6.3 ps from the worst hold slack in the flow's view.
Hold buffers numbered 8,587 and the placed logic cells 68,686, and global routing ended with 1,497 tracks of overflow, which the detailed router cleared with 0 violations.

The project's own checks on this layout, from ``make own-checks ROUTED=1``::

   check_scan_shift: PASS, 16 chains of 11272 flops loaded and unloaded
   check_reset_x: PASS, every control output known in 400 cycles      (RTL and routed netlist)
     ok   idle/full 4.9% (limit 15%)
     ok   quarter/full 31.4% (limit 40%)
     ok   SLVT share 7.16% (limit 35%)
     ok   utilization 55.16% (target 54% +- 1.5%)
   check_floorplan: PASS

The standard-cell power is 25.16 mW in the sustained run, 1.23 mW idle and 7.91 mW at quarter load, at the typical corner with the routed parasitics.
The whole sign-off of this layout is `signoff_04 <signoff_04.rst>`_.
