Hold margin of 15 ps with the SRAM clocks up the tree
=====================================================

This run is `route_04 <route_04.rst>`_ with the flow's hold margin back at 15 ps, on the same RTL (52,969 cells, 11,275 registers at synthesis).
The flow took 5 minutes on 4 threads.

.. image:: route_05.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03
     - route_04
     - route_05
   * - Hold margin in the flow (ps)
     - 10
     - 10
     - 15
   * - Hold buffers
     - 10,400
     - 7,006
     - 8,740
   * - Placed cells
     - 71,474
     - 68,298
     - 69,920
   * - Flow setup after extraction (ps)
     - +20.9
     - +15.1
     - +35.4
   * - Flow hold after extraction (ps)
     - +7.6
     - +4.9
     - +10.4
   * - Sign-off setup, func SS (ps)
     - +25.7
     - +23.9
     - +44.6
   * - Sign-off hold, func FF (ps)
     - +7.1
     - +0.2
     - +7.8
   * - Global route overflow
     - 245 tracks
     - 1,305 tracks
     - 296 tracks
   * - Router violations
     - 0
     - 0
     - 0

The extra 5 ps of margin cost 1,734 hold buffers and gave 7.6 ps more hold at sign-off.
The skew script passed with the means 3.9 ps apart at SS and 15.8 ps at FF, and with the SRAMs left out the ``clk`` registers spread over 53.1 ps at SS and 31.9 ps at FF.

Port register skew
------------------

The sign-off clocks group of `route_03 <route_03.rst>`_ finished after 52 minutes and failed one item::

   fail port_skew/func/SS/clk: 0.068306 ns (at most 0.04545), u_xbus.stage2_valid_q$_DFF_P_/CLK at 0.4377, mean 0.3694; 8 of 2078 port registers over

The eight registers (``u_xbus.stage2_valid_q``, five bits of ``u_mask_out.event_pass_count``, ``u_csr.read_ack_q`` and ``u_csr.write_state_q[1]``) sat 53 to 68 ps after the mean.
In that run the SRAM clock buffers hung on nets one level above the leaves over 37 to 113 um of wire, which slowed every leaf below those nets.
In this run, with the buffers moved up the tree, the port registers of that list lie within 12.6 ps of the reference register at SS and within 11 ps at TT and FF, by the sinks that sign-off's timing step wrote.
The clocks group of this run was still running when this record was written, so the port skew item stands unconfirmed.

Not checked in this run: the shift-mode slack reports (still being written), the clocks group, DRC, LVS, IR and power.
