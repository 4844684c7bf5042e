First placement of the eight-lane RTL
=====================================

The eight-lane RTL of commit ``1919a18`` (two base copy registers and the 7-cycle rule) went through ``make final BUILD=zrop8`` on 8 threads, with the outline still fitted by the outline script.
This record covers synthesis, the outline, the placement and global routing.
The routed layout and its sign-off run are in `zrop8_signoff_01 <zrop8_signoff_01.rst>`_.

.. image:: zrop8_place_01.png
   :width: 100%

Synthesis
---------

The first synthesis at ``LANES`` = 8 gave 60,336 standard cells and the seven SRAMs, with 12,996 registers and 5.8% SLVT.

=====================================  ===========
Cells                                  Count
=====================================  ===========
Estimate of the plan, from a trial     56,419
Six-lane schedule at 8 lanes           58,823
Eight-lane RTL, synthesized            60,336
Six-lane release, synthesized          52,042
Ceiling of the eight-lane limits       113,000
=====================================  ===========

The 1,513 cells over the six-lane schedule at eight lanes are mostly the second base copy register (512 bits) and the tile history of the 7-cycle rule.

Outline
-------

The outline script took 8,915.8 um2 of standard cells (9,862.7 um2 after the scan swap of 12,988 flops) and 9,091.3 um2 of macros, and fitted a height of 148.83 um at 54%.
Snapped to rows and sites, that is a core of 238.518 x 149.040 um and a die of 240.678 x 151.200 um.
The floorplan check reads 53.68% from the floorplan's DEF and passes every rule, with 16 chains of 860 or 861 flops on ``clk`` and 84 on ``axi_clk``.
The placed design holds 72,736 components.

============================  ===========  ===========
Region                        Cells (um2)  Density
============================  ===========  ===========
Centre, 141.6 x 149.0 um      9,419.1      44.6%
West channel                  38.4         3.1%
East channel                  118.3        9.4%
West pocket                   275.2        38.7%
East pocket                   228.6        32.1%
============================  ===========  ===========

Timing
------

Placement missed setup by 66.6 ps on 12 endpoints (TNS -0.31 ns), 4 in the lanes and 8 in the merge unit.
The worst path again runs through a lane's stored-plane carry-save tree::

   g_lane[3].u_lane.selected[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   132.2  132.2
   _097791_/SN (FAx1_ASAP7_75t_R)                                   55.5  709.8
   g_lane[3].u_lane.stored_terms[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         908.0
   slack (VIOLATED)                                                        -66.6

After the clock trees, the repair against the reread constraints and global routing, the worst setup slack is +17.2 ps with no negative slack, well inside the -45 ps that the RTL had to reach before its freeze::

   u_tile_cache.merged[0][407]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1250.8 1233.6   17.2 (MET)
   u_tile_cache.merged[0][443]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1248.7 1229.0   19.7 (MET)
   g_lane[4].u_lane.stored_terms[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1266.2 1243.7   22.5 (MET)

The worst endpoints are now a forwarding register of the merged line and the lanes' carry-save trees.
Global routing ended its first pass with 97 tracks of overflow on 94 edges, and its congestion report after the setup repair lists 57 edges, against 46 tracks at six lanes.

=========================  ====================  ====================
Figure                     Six-lane trial        Eight-lane RTL
=========================  ====================  ====================
Synthesized cells          58,823                60,336
Core                       236.736 x 147.960 um  238.518 x 149.040 um
Setup after placement      -79.4 ps              -66.6 ps
Setup after global route   +21.7 ps              +17.2 ps
Overflow, first route      71 tracks             97 tracks
=========================  ====================  ====================

The six-lane trial is `zrop8_trial_01 <zrop8_trial_01.rst>`_.
No RTL change for timing was needed, so the eight-lane RTL goes to its first full pass as it stands.
