Placement with both scan controls free
======================================

This was the first placement of the full RTL at ``LANES`` = 8, with 59,665 synthesized cells.
The flow left ``scan_en`` and ``test_mode`` without case analysis, so that shift paths would be timed at the functional clock and get hold repair with the rest.

The AXI ready and valid outputs missed by over half a period, and the L2 valid outputs by 195 ps::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: axi_wready (output port clocked by axi_clk)
       363.6 1272.6 v input external delay
        32.9 1335.2 ^ _069565_/Y (OA222x2_ASAP7_75t_SL)
        36.2 1381.0 v _084857_/Y (OR4x1_ASAP7_75t_SL)
        22.4 1413.3 ^ output796/Y (BUFx6f_ASAP7_75t_SL)
              891.0   data required time
             -523.3   slack (VIOLATED)

Every failing path began at ``test_mode``, which selects the reset bypass of both synchronizers and so reaches each handshake output through its reset gate.
``test_mode`` is constant in every mode (0 in ``func``, 1 in ``shift``), so these paths never occur.

The functional constraints now hold ``test_mode`` at 0 in the flow as well, and only ``scan_en`` stays free there.
The next run is `place_02 <place_02.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS
     - -523.3 ps
     - -40.5 ps
   * - TNS
     - -39.9 ns
     - -1.91 ns
