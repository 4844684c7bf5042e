Global-route overflow and the worst path of the eight-lane build
================================================================

These trials start from the layout of `zrop8_signoff_02 <zrop8_signoff_02.rst>`_ (commit ``5d7c68d``), whose first global route ended with 100 tracks over capacity and whose worst setup path, at +18.2 ps, ran from ``u_tile_cache.job_set[0]`` into the tag SRAM.
Each trial was rebuilt from the floorplan with ``FLOW_THREADS=8`` on the same synthesized netlist, judged at global route, and, where it was worth routing, timed by sign-off's parasitics and slack checks on its routed layout.
The trials of the M5 straps and the tag SRAM are rebuilt with ``make final BUILD=zrop8 FLOW_THREADS=8`` and the variables in the table below.
The change that was kept, a setup margin in the routed hold repair, is judged in the whole run `zrop8_signoff_03 <zrop8_signoff_03.rst>`_.

Global-route overflow
---------------------

.. image:: zrop8_route_01_congestion_before.png
   :width: 100%

After its repairs, the global route of ``zrop8_signoff_02`` ends with 94 tracks over capacity on 94 gcell edges.
All of them are horizontal and have free tracks under the router's adjustment, and the detailed router clears them with no violation.
By layer they are 46 on M4, 33 on M6, 18 on M2 and 3 on M3 and M7.
They lie in two places:

* 66 tracks in the south centre, between x = 85 and 145 um and below y = 40 um, where M4 is full.
  Nearly every edge there lies in the gcell column of an M5 strap pair, at x = 87.2, 98.0, 108.9, 119.7 and 141.4 um.
  At each pair the stacked vias from the M2 rails to the straps take horizontal tracks on M2 to M4, and the router reads 14 to 21 tracks of capacity at these edges.
  This is the cause already found at six lanes in `route_08 <route_08.rst>`_, and eight lanes put more logic in the same band.
* 19 tracks over the west edge of the east inner stripe, at x = 191 um and y = 68 to 83 um.
  Only M6 runs east and west over the stripe, with 6 tracks a gcell under the adjustment, and the crossing bus and the mask outputs need 7 there on their way to the east pins.
  The demand follows from the floorplan's crossing bus, which crosses the east column on M6 at mid-height.

Three attempts were made, each on the map of the one before:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Setting
   * - 1
     - Split each M5 pair, so that each strap column loses half as many tracks; mirror the tag SRAM so that its address pins face the logic below it (see Worst setup path)
     - ``M5_STRAP_SPACING=5.28 TAG_SRAM_ORIENT=MX``
   * - 2
     - Attempt 1 halved the south centre's overflow. Split the pairs alone, to separate the grid's effect from the tag SRAM's
     - ``M5_STRAP_SPACING=5.28``
   * - 3
     - In attempts 1 and 2 a split strap falls at x = 49.98 and 190.38 um, in the halos at the pin edges of both inner stripes, where the gcell column's capacity fell from 23 to 8 tracks. Split the pairs 3.9 um apart, so that no strap lies in a halo
     - ``M5_STRAP_SPACING=3.78``

.. image:: zrop8_route_01_congestion_attempt3.png
   :width: 100%

The maps of attempts 1 and 2 are `attempt 1 <zrop8_route_01_congestion_attempt1.png>`_ and `attempt 2 <zrop8_route_01_congestion_attempt2.png>`_.
Attempts 2 and 3 carry the routed hold margin of the next section, which acts only after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop8_signoff_02``
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Overflow, first pass
     - 100 tracks
     - 107 tracks
     - 96 tracks
     - 65 tracks
   * - Overflow after the repairs
     - 94 tracks
     - 73 tracks
     - 83 tracks
     - 43 tracks
   * - South centre, east stripe edge, elsewhere
     - 66, 19, 9
     - 29, 40, 4
     - 32, 48, 3
     - 18, 24, 1
   * - M4, M6, M2 and others
     - 46, 33, 18, 3
     - 23, 64, 17, 3
     - 36, 46, 13, 1
     - 24, 32, 9, 0
   * - Setup at global route, the flow's estimate
     - +23.0 ps
     - +12.0 ps
     - +8.3 ps
     - +19.3 ps
   * - Setup at sign-off, func SS
     - +18.2 ps
     - not routed
     - +32.9 ps
     - +15.2 ps
   * - Hold at sign-off, func FF
     - +8.1 ps
     - not routed
     - +8.1 ps
     - +7.5 ps
   * - Static IR drop, VDD
     - 1.51%
     - not routed
     - 2.16%
     - 1.55%
   * - Router violations
     - 0
     - not routed
     - 0
     - 0

Attempt 3 removed most of the overflow that the strap columns cause in the south centre, and it met setup, hold, the IR limit and the router's rules.
It was still not kept.
Its sign-off setup was +15.2 ps, where the same hold margin on the unchanged grid gives +35.3 ps, because the changed grid moved the placement and the new placement put ten loads on ``u_tile_cache.job_set[0]``, an x1 scan flop, on its path to ``u_tile_cache.state[0]``.
Its hold fell to +7.5 ps, on a crossing-bus input, against the block's margin of 6 ps.
Attempt 2 shows a cost of the split as well: three of the four stripes lie under one VDD strap where the pairs give two, and the drop at the stripes rose from 10.3 to 15.1 mV.
Since the detailed router clears the overflow of both grids with no violation, the block keeps the paired straps and the larger timing margins, and the overflow stays as listed in the README.

Worst setup path
----------------

In ``zrop8_signoff_02`` the worst path runs from ``u_tile_cache.job_set[0]`` through 20 cells to ``addr_in[1]`` of the tag SRAM::

   0.4044 ^ u_tile_cache.job_set[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   1.0832 v _107900_/Y (AO222x2_ASAP7_75t_L)           6.4163 fF
   1.1664 v hold14703/Y (HB1xp67_ASAP7_75t_R)          5.1359 fF
   1.1668 v u_tile_cache.u_tag_sram.u_macro/addr_in[1] (fakeram7_128x64)
   1.2508 ^ u_tile_cache.u_tag_sram.u_macro/clk
   0.0182   slack (MET)

Each suspect was checked on the routed database and with sign-off's SPEF:

* Wire. The net from ``_107900_`` at (84.1, 125.3) um to ``hold14703`` at (110.7, 148.0) um is routed in 49.7 um against 49.4 um of Manhattan distance, on M5 and M6, with no detour.
* Pin access. The tag SRAM's own straps start at x = 111.98 um, over its pin column, so its pins are reached on M4 from the west. The last net is 1.2 um of M4 from ``hold14703``.
* Placement. The job registers sit at x = 70 to 76 um and y = 110 to 113 um, and the address, write-enable and clock pins lie at the top of the SRAM's west edge, at y = 148 to 150 um. The address pins are 40 to 50 um from their logic.
* Clocks. The job registers are clocked behind the sequencer's clock gate, 62 ps after the tag SRAM's clock pin.
* Buffer chain. At global route, on estimated wires, the same path met setup by 53.5 ps, and the tag SRAM's address pins met hold by 12.2 ps, so they had no hold cell. After detailed routing the flow repairs hold on the extracted wires, and it put the delay cell ``hold14703`` (HB1xp67) on ``addr_in[1]``. That cell takes 83 ps at SS. At FF the pin then met hold by 31.4 ps, 23 ps more than the repair's margin of 8 ps.

The hold-critical branch into ``addr_in[1]`` starts at ``u_tile_cache.evict_line[2]`` and shares only the final AO222 and its net with the setup-critical branch.
The flow called the hold repair with no setup margin, so it was free to take the path's setup slack down to zero.

The tag SRAM's straps did not cause the path directly.
Rebuilt to global route without them (the line that sets ``TAG_SRAM_STRAP_PITCH`` taken out of ``flow/zrop8.mk``), the worst path into the tag SRAM read +65.3 ps against +53.5 ps with them.
In both, the last gate drives a 12.6 fF net to the pin in 86 to 87 ps, and the difference came from other gates that the setup repair chose on its way.

The fix is in the routed hold repair.
Its first round now runs with a setup margin of 30 ps (``ROUTED_HOLD_SETUP_MARGIN`` in ``flow/zrop8.mk``), so that no hold cell may take a net's setup slack under 30 ps.
If any end still misses hold, a second round runs without the margin, as before.
The placement and global route were unchanged (the global-route DEF is identical to ``zrop8_signoff_02``'s), and the repair again inserted 1,109 hold cells, but ``addr_in[1]`` now gets a BUFx2 with 26 ps at FF, and still meets hold by 20.0 ps::

   Routed hold: round 1, worst hold -61.8 ps against a margin of 6 ps
   [INFO RSZ-0032] Inserted 1109 hold buffers.
   Routed hold: round 2, worst hold 8.0 ps against a margin of 6 ps

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's SPEF
     - Without the margin (``zrop8_signoff_02``)
     - With the margin
   * - Setup, func SS
     - +18.2 ps, into the tag SRAM
     - +35.3 ps, ``u_merge.need_q[1]`` to ``u_tile_cache.merged[0][442]``
   * - Worst setup into the tag SRAM's address pins
     - +17.5 ps
     - +40.7 ps
   * - Hold, func FF
     - +8.1 ps
     - +8.1 ps
   * - The flow's setup after detailed routing, before and after hold repair
     - +37.9 and +17.5 ps
     - +37.9 and +35.2 ps

The new worst path is the second path of ``zrop8_signoff_02``, unchanged at +35.3 ps.
Every path into an SRAM remains an estimate while the SRAM views are typical only.
The six-lane flow does not set the margin, so its layout is unchanged.

What was not checked
--------------------

* Attempt 1 was judged at global route only. It was not routed, because it changed two things at once and attempt 2 repeated its grid change alone.
* The lower overflow of attempt 3 was not tried on the six-lane layout, which stays as released.
* The figures in the tables above, except those of ``zrop8_signoff_02``, come from sign-off's checks run with ``--only parasitics,slack,electrical,clocks,power,ir,routing`` on each trial's layout, not from whole runs.
