Reset delay and port buffers
============================

This run added the two fixes of `route_01 <route_01.rst>`_: six ``BUFx2`` cells in front of each reset synchronizer's asynchronous pins, and a buffer put back at every input port that setup repair had left bare.
The RTL had moved on to shorter lane and merge paths, and synthesis gave 54,372 cells with 10,230 registers.
The flow took 7 minutes.

.. image:: route_02.png
   :width: 100%

Results
-------

Global routing put buffers back at four ports (``l2_rd_last``, ``l2_wr_ack``, ``test_mode`` and ``xbus_in_valid``), and the electrical group of sign-off passed.
The skew script passed at both corners on the routed layout::

   Skew: clk       10151 registers, mean insertion   330.8 ps, least   317.8 ps, greatest   423.4 ps, skew  105.5 ps
   Skew: axi_clk      86 registers, mean insertion   322.6 ps, least   321.7 ps, greatest   325.2 ps, skew    3.5 ps
   Skew: axi_clk mean minus clk mean -8.2 ps at the slow corner, limit 30.0 ps
   Skew: axi_clk mean minus clk mean 5.8 ps at the fast corner, limit 30.0 ps

On the tree before the eight pads, the script reads -210.2 ps at SS and fails, as ``make check-skew-bad`` expects.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01
     - route_02
   * - Setup at global route (ps)
     - +23.7
     - +9.6
   * - Sign-off setup, func SS (ps)
     - +35.2
     - +35.6
   * - Sign-off hold, func FF (ps)
     - +8.8
     - +11.2
   * - Removal, shift SS (ps)
     - -60.6
     - -19.3
   * - Hold, shift SS (ps)
     - met
     - -5.3
   * - Hold buffers
     - 15,031
     - 13,969
   * - Placed cells
     - 75,700
     - 76,138
   * - Router violations
     - 0
     - 0

Remaining misses
----------------

The removal check at ``u_core_reset.u_stage1`` still missed by 19.3 ps at SS, and one shift hold path from ``rst_n`` to ``u_quad_in.gates_open`` by 5.3 ps.
Both registers hang on the leaf ``clkbuf_leaf_45_clk``, which the first version of the clock hook had also given two SRAM clock pins over long wires::

   7   65.5536    0.2233    0.0879    0.3977 ^ clkbuf_leaf_45_clk/Y (BUFx5_ASAP7_75t_R)
                  0.2235    0.0045    0.4022 ^ u_core_reset.u_stage1/CLK (DFFASRHQNx1_ASAP7_75t_R)
                                0.0780    0.4882   library removal time

The slow edge (223 ps) raised both the leaf's latency and the synchronizer's removal time from 41 to 78 ps.
The next run gives each SRAM a clock buffer of its own at its pin, fed from a net one level above the register leaves, and buffers long clock nets after.

Hold repair is the largest cost of the layout.
At the fast corner before repair, 2,704 scan inputs had 10 to 20 ps of hold slack and 3,120 had 20 to 30 ps, so a margin of 15 ps in the flow pads nearly every short chain link.
Sign-off read 11.2 ps where the flow's last repair aimed at 15, and the next run lowers the margin to 10 ps.

Not checked in this run: the sign-off clocks group (still running when the next run began), placement, routing, grid, DRC and LVS.
