Hold repair on the routed wires and a routable south centre
===========================================================

This run rebuilds the layout from synthesis, with the RTL and constraints of `route_07 <route_07.rst>`_ unchanged.
It changes where hold is repaired, the order of the scan chains, the extraction after routing, the M5 and M6 strap pitch and the placement density.
The first version of it, at commit ``541fdc6``, was signed off in `signoff_05 <signoff_05.rst>`_, which found the flow's extraction reading hold up to 6 ps better than sign-off.
The figures below are those of the second version, which extracts as sign-off does.
The flow took about 7.5 minutes from the floorplan to GDS on 6 threads, with 0 router violations.

.. image:: route_08.png
   :width: 100%

Hold repair
-----------

In `route_07 <route_07.rst>`_, 8,587 of the 68,686 placed cells were hold buffers.
Classified by the pin that each buffer chain ends on, 5,154 of them fed the SI pin of a scan flop, 2,268 a functional D pin, 367 an SRAM write-data pin and the rest other logic.
The flow repaired hold at the tree and again on the global routes with a margin of 15 ps, to cover the 4 to 10 ps by which those estimates and sign-off disagreed, and the scan chains had been stitched by location before any tree existed, so consecutive flops often sat on different leaves.
Most scan links met hold by 10 to 30 ps and were padded to the margin.

Three changes remove those causes:

* Each scan chain is ordered again once the tree exists, so that the flops of one leaf follow each other. 9,858 of the 11,256 links now launch and capture on the same leaf net.
* The tree stage and the global routes repair setup only. Their repair still adds a few hold buffers where its own moves broke hold (100 at the tree, 71 on the global routes).
* After detailed routing the flow extracts the wires with the open extractor and via resistances that sign-off uses, and repairs hold only at the ends that miss 8 ps, then routes the new buffers and extracts again, until the worst hold is at least the block's own margin of 6 ps (specification, section Hold margin).

The routed repair found 1,139 ends under 8 ps and added 1,025 buffers in one round::

   Routed hold: round 1, worst hold -59.1 ps against a margin of 6 ps
   [INFO RSZ-0032] Inserted 1025 hold buffers.
   Routed hold: round 2, worst hold 8.1 ps against a margin of 6 ps

The layout tool's hold repair also pads ends that meet their margin narrowly, unless the flow passes the option that ``tools/README.rst`` names.
On the routed database of a trial layout, 15 ends lay under 10 ps, and a repair to 8 ps added 1,340 buffers without the option and 4 with it.

Of the 1,196 hold buffers now in the block, 844 end on functional D pins, 149 on scan SI pins, 122 on SRAM pins and 81 on other logic.

The layout tool's own extraction, which the first version used, read 8.7 ps of hold on the path from ``u_tile_cache.merged[0][509]`` to a write-data pin of raw buffer 1, where sign-off read 2.8 ps.
Timed in the same tool with sign-off's SPEF, the path read 2.8 ps, so the timer agreed and the parasitics did not.
The flow now writes a DEF after routing and after fill and extracts it with the open extractor, with the platform's via resistance on each cut layer; ``tools/README.rst`` gives the figures of each extraction tried.

Global-route overflow
---------------------

The congestion map draws, for each routing layer, how many global-route guides cross each gcell along the layer's direction, against its tracks less the flow's 25% adjustment, and marks each gcell edge that the router reports over capacity.
It is built with ``make congestion-map`` from the router's guides and report.

.. image:: route_08_congestion_before.png
   :width: 100%

In `route_07 <route_07.rst>`_ the router reported 1,497 tracks over capacity on 1,471 edges, 1,487 of them horizontal (M2 386, M4 660, M6 441).
All of it lay in the south centre, between x = 80 and 170 um and below y = 50 um, where M4 was full, and after the hold rework 310 of the 341 tracks that remained lay in the gcell column of an M5 strap pair.
Each crossing of an M2 rail with an M5 strap holds a via stack that takes horizontal tracks on M2 to M4, and with strap pairs every 5.4 um the stacks cut every horizontal route across the dense south centre about 15 times.
The north pins, the west and east pins on M6 and the 15 um channels behind the inner stripes showed no overflow.

Three changes, in the order of their effect:

* The hold rework removed 7,391 buffers, 2,328 of which had stood in the south centre.
* The M5 and M6 straps stand every 10.8 um, which halves the columns of via stacks. The static drop is 2.38% against the budget of 3% (`signoff_06 <signoff_06.rst>`_).
* The placement density is 0.50 instead of 0.60. At 0.60 the logic packed the south centre next to the L2 pins and raw buffers and left room in the north.

.. image:: route_08_congestion.png
   :width: 100%

The first global route now ends with 62 tracks over capacity, and 46 after the repairs, on 45 edges, all of them horizontal and all with free tracks below the adjustment.
They lie in the same south-centre band, nearly all in a gcell column of an M5 strap pair, where M2, M4 and M6 are full together.
Two trials to remove the rest made it worse, so neither was kept:

* A placement density of 0.45 spread the cells further and lengthened the wires, and the first global route ended with 148 tracks over.
* A limit of 40% cell density on the 80 um band of the south centre pushed its cells into the west channel between the stripes and the raw buffer, where 146 tracks were over.

The detailed router's violations fell from 6,285 after its first round to 0 after its sixth, and the routing of the 1,025 hold buffers ended with 0 as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_07
     - route_08
   * - Global-route overflow of the first route (tracks)
     - 1,497
     - 62
   * - Global-route overflow after the repairs (tracks)
     - not kept
     - 46
   * - Placed cells, without taps
     - 68,686
     - 62,249
   * - Hold buffers
     - 8,587
     - 1,196
   * - Flow setup after extraction (ps)
     - +32.1
     - +25.0
   * - Flow hold at FF after extraction (ps)
     - +5.7
     - +8.1, with sign-off's extractor
   * - Router violations
     - 0
     - 0
   * - Standard-cell power of the sustained run, typical
     - 25.16 mW
     - 24.71 mW
   * - Sign-off hold at FF, func and shift
     - +5.7 and +5.7 ps (`signoff_04 <signoff_04.rst>`_, and a slack-only sign-off run of that layout for shift)
     - +8.0 and +8.0 ps (`signoff_06 <signoff_06.rst>`_)
