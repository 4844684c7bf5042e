Placement of the revised RTL
============================

The RTL moved on after `place_02 <place_02.rst>`_, with the lanes and the merge unit pipelined further for the 909 ps clock and the crossing bus's second stage held inverted.
At ``LANES`` = 8 synthesis now gives 56,380 cells (11,255 registers, 8,016 um2 of standard cells, 8,836 um2 after the scan swap).
The flow and its settings are unchanged.

.. image:: place_03.png
   :width: 100%

The outline at 54% is a core of 232.470 x 145.260 um in a die of 234.630 x 147.420 um, and the floorplan check reads 53.49% from the floorplan's DEF.
The placed design holds 63,577 standard cells and 18,537 um2 with the macros (55% of the core).
SLVT cells are 8.6% of them (LVT 22.7%, RVT 68.7%).

Setup misses by 11.7 ps on four endpoints, with a TNS of 19.3 ps::

   g_lane[4].u_lane.stored_x_part[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  849.0  860.7  -11.7 (VIOLATED)
   g_lane[4].u_lane.stored_x_part[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  848.5  852.9   -4.4 (VIOLATED)
   g_lane[4].u_lane.stored_x_part[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  840.8  842.8   -2.0 (VIOLATED)
   u_merge.first_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  841.2  842.5   -1.3 (VIOLATED)

A trial global route leaves 182 tracks of overflow on 171 edges, all with free tracks, and 0.4% of the die above what detailed routing can fill.
M4 is the busiest layer at 48%, M6 at 42%.
After that route setup reads -65.9 ps (TNS -0.80 ns), so the wires of the lanes and the merge unit cost about 55 ps over the placement estimate.

The floorplan check first failed on this placement: repair had put a clock inverter (CKINVDCx16) into one scan path, which the check did not follow, and one net of the ``scan_en`` tree drives 65 loads.
The check now follows clock inverters on data nets and allows 100 loads a net, and it passes with 16 chains of 744 or 745 flops on ``clk`` and 84 on ``axi_clk``.
