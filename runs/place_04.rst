High synthesis effort
=====================

Synthesis reported that the clock was missed by 8% by its own estimate and that a higher effort wins some 3% of the period.
This run synthesized the RTL of `place_03 <place_03.rst>`_ at high effort and placed it with the same flow.

High effort gave a smaller netlist but a slower placement, so synthesis stays at medium effort.

.. list-table::
   :header-rows: 1

   * - Figure
     - Medium (place_03)
     - High
   * - Synthesized cells
     - 56,380
     - 53,837
   * - Standard-cell area after scan
     - 8,836 um2
     - 8,689 um2
   * - Synthesis CPU time
     - 39 s
     - 134 s
   * - Placed cells
     - 63,577
     - 61,689
   * - WNS at placement
     - -11.7 ps
     - -70.8 ps
   * - TNS at placement
     - -0.019 ns
     - -4.41 ns

The worst paths of the high-effort netlist end in the lanes' sample depth registers::

   g_lane[2].u_lane.g_half[0].depth_q[0][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  815.3  884.7  -69.4 (VIOLATED)
   g_lane[2].u_lane.g_half[1].depth_q[0][2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  815.3  884.7  -69.4 (VIOLATED)

Each netlist was placed once with the flow's fixed seed, so the comparison rests on one draw each.
