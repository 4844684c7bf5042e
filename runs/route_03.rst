SRAM clock buffers and a lower hold margin
==========================================

This run gave each SRAM a clock buffer of its own at its pin, fed from a net one level above the register leaves, and lowered the flow's hold margin from 15 to 10 ps.
The RTL had moved on again, and synthesis gave 52,969 cells with 11,275 registers.
The flow took 5 minutes.

.. image:: route_03.png
   :width: 100%

Results
-------

Every item of the sign-off slack and electrical groups passed, in both modes and at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_02
     - route_03
   * - Setup at global route (ps)
     - +9.6
     - +24.4
   * - Sign-off setup, func SS (ps)
     - +35.6
     - +25.7
   * - Sign-off hold, func FF (ps)
     - +11.2
     - +7.1
   * - Removal, shift SS (ps)
     - -19.3
     - met
   * - Hold, shift FF (ps)
     - +5.8
     - +7.1
   * - Hold buffers
     - 13,969
     - 10,400
   * - Placed cells
     - 76,138
     - 71,474
   * - Global route overflow
     - 261 tracks
     - 245 tracks
   * - Router violations
     - 0
     - 0

The hold margin of 10 ps left 7.1 ps at sign-off, so the flow's last figure (10.1 ps at global route, 7.6 ps after extraction) stays within 3 ps of sign-off's.
The worst setup path runs from ``rst_n`` to ``l2_wr_valid`` through the output's reset gate, within the port budget of 455 ps.

The skew script passed, with the ``axi_clk`` mean 3.9 ps after the ``clk`` mean at SS and 15.8 ps after it at FF.
The ten ``axi_clk`` pads are LVT buffers, which speed up less from SS to FF than the mixed tree of ``clk``.

SRAM clocks
-----------

The SRAM buffers hang far from their feeders (37 to 113 um), so the SRAMs were the latest sinks of ``clk`` at FF, up to 59 ps after the register mean::

   Skew: clk        251.3 ps at u_tile_cache.g_stripe[1].u_sram.u_macro/clk
   Skew: clk        252.6 ps at u_raw_store.g_buffer[0].u_sram.u_macro/clk

The script counted the SRAMs among the registers in this run, and now leaves them out.
The next run moves an SRAM's buffer up the tree, one level a round for up to three rounds, while it is clocked more than 20 ps after the register mean.

Not checked in this run: the layout groups, DRC, LVS and IR.
