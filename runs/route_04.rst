SRAM clocks moved up the tree
=============================

This run kept the RTL, settings and hold margin (10 ps) of `route_03 <route_03.rst>`_ and changed only the SRAM clock buffers.
After the buffers are placed, each SRAM is timed against the register mean at SS, and the buffer's input moves to the next net up the tree while the SRAM is clocked more than 20 ps late, for up to three rounds::

   Clock tree: u_raw_store.g_buffer\[0\].u_sram.u_macro clocked 138.0 ps after the register mean from clknet_9_15__f_clk
   Clock tree: u_tile_cache.g_stripe\[3\].u_sram.u_macro clocked 112.3 ps after the register mean from clknet_9_2__f_clk
   ...
   Clock tree: u_raw_store.g_buffer\[0\].u_sram.u_macro clocked 37.8 ps after the register mean from clknet_7_5__f_clk
   Clock tree: u_tile_cache.g_stripe\[3\].u_sram.u_macro clocked 47.7 ps after the register mean from clknet_7_1_0_clk

Three SRAMs were still over 20 ps late after the third round.

.. image:: route_04.png
   :width: 100%

Results
-------

The slack, electrical, placement, macros, grid and routing groups of sign-off passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03
     - route_04
   * - Hold WNS before repair, after the tree (ps)
     - -128.2
     - -70.7
   * - Hold buffers
     - 10,400
     - 7,006
   * - Placed cells
     - 71,474
     - 68,298
   * - Setup at global route (ps)
     - +24.4
     - +19.6
   * - Sign-off setup, func SS (ps)
     - +25.7
     - +23.9
   * - Sign-off hold, func FF (ps)
     - +7.1
     - +0.2
   * - Global route overflow
     - 245 tracks
     - 1,305 tracks
   * - Router violations
     - 0
     - 0
   * - Standard-cell area
     - 
     - 9,883 um2

An SRAM clocked late needs more hold at its inputs, so moving the SRAM clocks up the tree saved 3,400 hold buffers.

Hold at FF fell to +0.2 ps on an input port path::

   Startpoint: xbus_in_data[6] (input port clocked by clk)
   Endpoint: u_xbus.stage1_data_q[6]$_DFF_P_
                              0.0013    0.2170   library hold time
                                       -0.2172   data arrival time
                                        0.0002   slack (MET)

The port's budget counts from the mean clock arrival, and the capture register sits 26 ps after the reference register at FF.
The flow read 10.4 ps on global routes and 4.9 ps after extraction, so its margin of 10 ps leaves nothing at sign-off.
This much is lost between the global route and sign-off in every run so far (about 4 ps in route_02 and route_03, 10 ps here), and a block needs 4 to 6 ps of hold of its own for timing at the top.
The next run takes the margin back to 15 ps.

Global routing ended its extra rounds early with 1,305 tracks of overflow (0.6% of the die above what detailed routing can fill), and the router still finished with no violations.

Not checked in this run: the clocks group (still running), DRC, LVS and IR.
