Eight lanes on the six-lane schedule
====================================

Before the eight-lane schedule was written, the RTL of commit ``9d675a3`` was taken through the layout flow at ``LANES`` = 8 with only its elaboration guard widened, to see whether the 512-bit line register could feed eight lanes, the merge unit and the base copy at 909 ps.
This RTL has one base copy register and no 7-cycle rule, so it is not functionally right at an issue interval of 2.
The run was made outside the build folders, with the flow settings of ``zrop8`` at the time (outline fitted to 54%), on 8 threads.

.. image:: zrop8_trial_01.png
   :width: 100%

Synthesis gave 58,823 cells with 12,396 registers, against 52,042 at six lanes.
The outline script fitted a core of 236.736 x 147.960 um, and the floorplan check read 53.68% and passed every rule.

The placement missed setup by 79.4 ps on 109 endpoints (TNS -1.94 ns), before any repair.
Of these, 92 lie in the lanes, 16 in the merge unit and one in the tile cache.
The worst path runs inside lane 2 from the 4:1 plane select's register through the carry-save tree of the stored-plane depth::

   g_lane[2].u_lane.selected[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    117.4  117.4
   _086894_/SN (FAx1_ASAP7_75t_R)                                    44.9  270.4
   _101559_/SN (FAx1_ASAP7_75t_R)                                   117.1  630.6
   g_lane[2].u_lane.stored_terms[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          924.3
   slack (VIOLATED)                                                         -79.4

The six-lane layout of release 1.1 started from -82.9 ps at the same stage, with fewer failing endpoints (TNS -0.35 ns).
After the clock trees, the repair against the reread constraints and global routing, setup reads +21.7 ps with no negative slack, and the worst endpoints are lane registers (``stored_terms`` and ``incoming_terms``).
Global routing ended its first pass with 71 tracks of overflow on 71 edges, and the congestion report after the setup repair lists 37 edges.

The detailed router ended with no violation, and the routed hold repair put in 770 buffers.
The flow then read +35.4 ps of setup and +7.1 ps of hold.
A partial sign-off run of the layout groups and timing passed placement, size, grid, macros, LVS, electrical and slack, with setup +37.3 ps in ``func`` at SS and hold +7.2 ps at FF in both modes.
Its power and IR checks failed, because the sustained run fails on this netlist (``quad 89 ... mask 0000, expected ffff``), as expected of the six-lane schedule at two cycles a quad.
DRC, routing, clocks and the constraint checks were stopped before they ended.

============================  ===============================
Figure                        Eight lanes, six-lane schedule
============================  ===============================
Synthesized cells             58,823
Core                          236.736 x 147.960 um
Setup after placement         -79.4 ps (TNS -1.94 ns)
Setup after global route      +21.7 ps
Routed setup and hold (flow)  +35.4 ps and +7.1 ps
============================  ===============================

The line register's fan-out at eight lanes therefore meets the clock on the current flow with about 20 ps to spare after global routing, and no RTL change for timing was made ahead of the eight-lane schedule.
The 65.9 ps miss of the earlier eight-lane trial in `place_03 <place_03.rst>`_ came from a plain trial route of the placement, without the clock trees and the repair after them.
