Placement with test_mode held
=============================

This run placed the full RTL at ``LANES`` = 8 with ``test_mode`` held at 0 and ``scan_en`` free.
Synthesis gave 59,665 cells (10,473 registers, 8,359 um2 of standard cells), and the scan swap made 9,122 um2 of them.
At 54% the outline came to a core of 234.144 x 146.340 um in a die of 236.304 x 148.500 um.
The placed design holds 68,365 standard cells and 18,957 um2 with the macros (55% of the core).

.. image:: place_02.png
   :width: 100%

Timing
------

The worst paths end in the lanes' stored-plane depth, which evaluates a 96-bit entry and rounds and clamps it in one cycle::

   Startpoint: g_lane[1].u_lane.stored_plane[34]$_DFF_P_
   Endpoint: g_lane[1].u_lane.stored_depth[21]$_DFF_P_
       118.5  118.5 ^ g_lane[1].u_lane.stored_plane[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        59.8  221.3 ^ _070225_/CON (FAx1_ASAP7_75t_R)
        ...   (five MAJx2 carry stages)
        82.2  839.5 v _110162_/Y (OA331x1_ASAP7_75t_SL)
        51.6  891.1 v rebuffer6266/Y (BUFx6f_ASAP7_75t_SL)
              850.7   data required time
              -40.5   slack (VIOLATED)

Of the 181 failing endpoints, 130 are ``stored_depth`` bits, 26 ``incoming_depth`` bits, 10 ``u_merge.first_q`` bits and 10 ``changed_q`` flags.
The placed design is within the stage target of -45 ps, and timing repair after the clock tree is expected to close it.
The scan flop's clock-to-output (118 ps for SDFHx1 at four loads) is a large part of each path.

Floorplan and congestion
------------------------

The logic fills the centre, and the placer leaves the channels behind the inner stripes nearly empty::

   Density: centre         137.3 x  146.3 um, cells   9583.1 um2,  47.7%
   Density: west_channel    15.0 x   84.0 um, cells     22.9 um2,   1.8%
   Density: east_channel    15.0 x   84.0 um, cells     22.6 um2,   1.8%
   Density: west_pocket     15.2 x   46.8 um, cells      5.1 um2,   0.7%
   Density: east_pocket     15.2 x   46.8 um, cells    154.9 um2,  21.8%

A trial global route of the placed design left 234 tracks of overflow on 227 edges, all with free tracks, and 1.1% of the die above what detailed routing can fill.
The tightest area lies at the south edge under the L2 pins (93.5, 6.8 um).
M4 is the busiest layer at 51% and M6, which carries the crossing bus and the outer stripes' data, is at 45%.
Setup after that route reads -63.0 ps (TNS -3.84 ns).

Checks
------

The floorplan check passes: starting utilization 53.51%, both columns facing the centre with 15 um channels, every pin on its side, 16 chains with 692 or 693 flops on ``clk`` and 84 on ``axi_clk``, and ``scan_en`` on a tree of 551 nets with a largest fanout of 40.
The early sign-off passes lock, placement taps, sdc, constrained and exceptions.
The equivalence checker proves the placed netlist equal to the RTL with ``scan_en`` at 0 in 37 s.
SLVT cells are 14.4% of the placed cells (LVT 20.7%, RVT 64.9%).

Not checked here: hold, the clock tree, routing, and the shift mode's timing.
