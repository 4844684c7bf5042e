Runs
====

Each row is a run that decided something about the flow or the design.
Times are at the slow corner with ideal clocks until the clock tree is built, and hold is not timed before it.
Overflow is from a trial global route of the placed design with the flow's layer adjustment of 0.25, or from the flow's own global route once the clock tree is built.
Routed runs give sign-off's setup at SS and hold at FF in the functional mode, with the worst shift-mode miss beside the hold, and the router's own violation count as DRC.
Area is the placed standard-cell and macro area, with its share of the core.
The equivalence runs are in `equivalence_01 <equivalence_01.rst>`_.
The testbench runs at 4 to 8 lanes, with the figures that change with the lane count, are in `lanes_01 <lanes_01.rst>`_.
The eight-lane RTL, its testbench runs in both simulators, its synthesis estimate and the fault patches at 8 lanes are in `lanes_02 <lanes_02.rst>`_.
The lane count was decided by the trial syntheses of `size_01 <size_01.rst>`_.
The four-state failure of run ``core_reset`` and its cause in the testbench are in `core_reset_01 <core_reset_01.rst>`_.
The hand-off views are read back against flat timing in `views_01 <views_01.rst>`_ and in each whole sign-off run from `signoff_06 <signoff_06.rst>`_ on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `place_01 <place_01.rst>`_
     - Placement
     - -523.3
     - -39.9
     - not timed
     - not run
     - not routed
     - 18,956 um2, 55%
   * - `place_02 <place_02.rst>`_
     - Placement
     - -40.5
     - -1.91
     - not timed
     - 234 tracks
     - not routed
     - 18,957 um2, 55%
   * - `place_03 <place_03.rst>`_
     - Placement
     - -11.7
     - -0.019
     - not timed
     - 182 tracks
     - not routed
     - 18,537 um2, 55%
   * - `place_04 <place_04.rst>`_
     - Placement
     - -70.8
     - -4.41
     - not timed
     - not run
     - not routed
     - 18,432 um2, 55%
   * - `route_01 <route_01.rst>`_
     - GDS
     - +35.2
     - 0
     - +8.8 ps, shift removal -60.6 ps
     - 293 tracks
     - 0 router
     - 19,346 um2, 59%
   * - `route_02 <route_02.rst>`_
     - GDS
     - +35.6
     - 0
     - +11.2 ps, shift removal -19.3 ps
     - 261 tracks
     - 0 router
     - 19,355 um2, 59%
   * - `route_03 <route_03.rst>`_
     - GDS
     - +25.7
     - 0
     - +7.1 ps
     - 245 tracks
     - 0 router
     - 19,342 um2, 58%
   * - `route_04 <route_04.rst>`_
     - GDS
     - +23.9
     - 0
     - +0.2 ps
     - 1,305 tracks
     - 0 router
     - 19,090 um2, 57%
   * - `route_05 <route_05.rst>`_
     - GDS
     - +44.6
     - 0
     - +7.8 ps
     - 296 tracks
     - 0 router
     - 19,237 um2, 58%
   * - `signoff_01 <signoff_01.rst>`_
     - Whole sign-off of route_05, rebuilt
     - +44.6
     - 0
     - +7.8 ps
     - not read
     - 0 router, DRC clean
     - 19,121 um2, 58%
   * - `route_06 <route_06.rst>`_
     - GDS
     - +44.6
     - 0
     - +13.1 ps
     - 337 tracks
     - 0 router
     - 19,058 um2, 58%
   * - `signoff_02 <signoff_02.rst>`_
     - Whole sign-off of route_06, rebuilt
     - +44.6
     - 0
     - +13.1 ps
     - 337 tracks
     - 0 router, DRC clean
     - 19,058 um2, 58%
   * - `signoff_03 <signoff_03.rst>`_
     - Whole sign-off after the tag-write change
     - +36.3
     - 0
     - +11.5 ps
     - 1,497 tracks
     - 0 router, DRC clean
     - 19,014 um2, 58%
   * - `route_07 <route_07.rst>`_
     - GDS, with the clock-branch swap after routing
     - +35.4
     - 0
     - +5.7 ps
     - 1,497 tracks
     - 0 router
     - 19,014 um2, 58%
   * - `signoff_04 <signoff_04.rst>`_
     - Whole sign-off of route_07, rebuilt; SIGNOFF OPEN
     - +35.4
     - 0
     - +5.7 ps
     - 1,497 tracks
     - 0 router, DRC clean
     - 19,014 um2, 58%
   * - `route_08 <route_08.rst>`_
     - GDS, with hold repaired on the routed wires, straps every 10.8 um and density 0.50
     - +25.0 (flow)
     - 0
     - +8.1 ps (flow, with sign-off's extractor)
     - 46 tracks
     - 0 router
     - 18,462 um2, 56%
   * - `signoff_05 <signoff_05.rst>`_
     - Whole sign-off of route_08 with the layout tool's extraction; SIGNOFF PASS, hold under the block's margin
     - +25.9
     - 0
     - +2.8 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,457 um2, 56%
   * - `signoff_06 <signoff_06.rst>`_
     - Whole sign-off of release 1.0 (``f4ddc75``), route_08 with sign-off's extraction; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `release_01 <release_01.rst>`_
     - Release run of ``f4ddc75``; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `signoff_07 <signoff_07.rst>`_
     - Whole sign-off of release 1.1 (``71acf09``), the route_08 layout rebuilt; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `release_02 <release_02.rst>`_
     - Release run of ``71acf09``; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `signoff_08 <signoff_08.rst>`_
     - Whole sign-off of release 2.0 (``5152c17``), both builds in one ``make signoff``; ``zrop``: final DEF identical to signoff_07's; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `release_03 <release_03.rst>`_
     - Release run of ``5152c17``, ``zrop``; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `signoff_09 <signoff_09.rst>`_
     - Whole sign-off of ``76e69b1``, all three builds in one ``make signoff``; ``zrop``: final DEF identical to signoff_08's; SIGNOFF PASS
     - +25.6
     - 0
     - +8.0 ps, shift +8.0 ps
     - 46 tracks
     - 0 router, DRC clean
     - 18,462 um2, 56%
   * - `axi_core_reset_01 <axi_core_reset_01.rst>`_
     - Testbench patch on the RTL before and after the AXI ready change: ``axi_core_reset_edges`` fails before and passes after, the eleven released runs pass on both; reset window measured on each layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - `signoff_10 <signoff_10.rst>`_
     - Whole sign-off of ``1d2d4d5``, all three builds in one ``make signoff``, with the faults check again at ``7337d27``; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +19.5
     - 0
     - +7.9 ps, shift +3.0 ps
     - 110 tracks
     - 0 router, DRC clean
     - 18,420 um2, 56.1%
   * - `signoff_11 <signoff_11.rst>`_
     - Whole sign-off of ``9350dae``, the routed hold repair on sign-off's port budgets, all three builds in one ``make signoff``; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +19.5
     - 0
     - +7.6 ps, shift +3.3 ps
     - 110 tracks
     - 0 router, DRC clean
     - 18,420 um2, 56.1%
   * - `reset_skew_01 <reset_skew_01.rst>`_
     - Reset skew check on the RTL and routed netlists of the core logic reset that waits for the AXI readies, and on the design before it, where it fails; reset window measured on each layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - `signoff_12 <signoff_12.rst>`_
     - Whole sign-off of ``f930b01``, the core logic reset that waits for the AXI readies, all three builds in one ``make signoff``; SIGNOFF FAIL on the committed views, the ECO's thirteenth run and a fault patch's first line
     - +41.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 113 tracks
     - 0 router, DRC clean
     - 18,428 um2, 56.2%
   * - `signoff_13 <signoff_13.rst>`_
     - Whole sign-off of ``6b17ef5``, the same layouts with those three mended, all three builds in one ``make signoff``; SIGNOFF PASS
     - +41.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 113 tracks
     - 0 router, DRC clean
     - 18,428 um2, 56.2%

Eight-lane build
----------------

The runs of the eight-lane build ``zrop8`` follow, in the same columns.
Its placed area counts the standard cells and macros over its own core of 35,548.7 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `zrop8_trial_01 <zrop8_trial_01.rst>`_
     - GDS, partial sign-off; six-lane schedule at 8 lanes, functionally wrong
     - -79.4 placed, +21.7 global route, +37.3 sign-off
     - -1.94 placed, 0 routed
     - +7.2 ps, shift +7.2 ps
     - 71 tracks
     - 0 router
     - not measured
   * - `zrop8_place_01 <zrop8_place_01.rst>`_
     - Global route of the eight-lane RTL
     - -66.6 placed, +17.2 global route
     - -0.31 placed, 0 routed
     - not timed
     - 97 tracks
     - not routed
     - 19,658 um2, 55.3%
   * - `zrop8_signoff_01 <zrop8_signoff_01.rst>`_
     - First full pass, whole sign-off; SIGNOFF FAIL on IR drop (3.20%)
     - +24.1
     - 0
     - +7.9 ps, shift +7.9 ps
     - 97 tracks
     - 0 router, DRC clean
     - 19,968 um2, 56.5%
   * - `zrop8_signoff_02 <zrop8_signoff_02.rst>`_
     - ``make signoff-build BUILD=zrop8`` from a clean clone of ``5d7c68d``, frozen RTL and outline, tag SRAM straps; SIGNOFF PASS
     - +18.2
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `zrop8_route_01 <zrop8_route_01.rst>`_
     - Overflow and worst-path trials on the frozen build: three M5 grid attempts (not kept) and a setup margin in the routed hold repair (kept); parasitics and slack of sign-off on each routed trial
     - +35.3 with the hold margin; grid attempts 2 and 3 +32.9 and +15.2
     - 0
     - +8.1 ps; grid attempts 2 and 3 +8.1 and +7.5 ps
     - 100 tracks kept; attempts 107, 96 and 65
     - 0 router
     - not measured
   * - `zrop8_signoff_03 <zrop8_signoff_03.rst>`_
     - ``make signoff-build BUILD=zrop8`` from a clean clone of ``80d17ac``, hold margin, committed views, die-area goal; sign-off run again on the same build after a full disk stopped four fault compiles; SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `signoff_08 <signoff_08.rst>`_
     - Whole sign-off of release 2.0 (``5152c17``), both builds in one ``make signoff``; ``zrop8``: final DEF identical to zrop8_signoff_03's, testbench with the ``axi_reset`` change, nothing pending; SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `release_03 <release_03.rst>`_
     - Release run of ``5152c17``, ``zrop8``; SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `signoff_09 <signoff_09.rst>`_
     - Whole sign-off of ``76e69b1``, all three builds in one ``make signoff``; ``zrop8``: final DEF identical to signoff_08's; SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `signoff_10 <signoff_10.rst>`_
     - Whole sign-off with the AXI ready change, ``zrop8`` at ``7337d27``; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +28.2
     - 0
     - +2.9 ps, shift +2.9 ps
     - 94 tracks
     - 0 router, DRC clean
     - 19,937 um2, 56.4%
   * - `signoff_11 <signoff_11.rst>`_
     - Whole sign-off of ``9350dae``, the routed hold repair on sign-off's port budgets; inputs back over the 6 ps margin; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +28.2
     - 0
     - +8.1 ps, shift +8.1 ps
     - 94 tracks
     - 0 router, DRC clean
     - 19,945 um2, 56.4%
   * - `signoff_12 <signoff_12.rst>`_
     - Whole sign-off of ``f930b01``, the core logic reset that waits for the AXI readies; SIGNOFF FAIL on the committed views and a fault patch's first line
     - +37.7
     - 0
     - +6.5 ps, shift +6.5 ps
     - 126 tracks
     - 0 router, DRC clean
     - 19,931 um2, 56.4%
   * - `signoff_13 <signoff_13.rst>`_
     - Whole sign-off of ``6b17ef5``, the same layout; SIGNOFF PASS
     - +37.7
     - 0
     - +6.5 ps, shift +6.5 ps
     - 126 tracks
     - 0 router, DRC clean
     - 19,931 um2, 56.4%

Functional ECO 1
----------------

The runs of ``zrop8_eco1``, functional ECO 1, follow in the same columns. Up to ``signoff_09`` the ECO was made on the routed database of ``zrop8``, and its trials give the worst setup slack through a new cell at the flow's estimate at global route; since ``signoff_10`` it is laid out from its patched sources.
Its area counts the standard cells and macros over the core of ``zrop8``.
The frozen check's figures, the cells and nets touched and the pictures are in `zrop8_eco1_eco_01 <zrop8_eco1_eco_01.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `zrop8_eco1_bench_01 <zrop8_eco1_bench_01.rst>`_
     - Testbench patch on the released RTL: ``counter_alias`` fails and the 11 other runs pass, in both simulators
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - `zrop8_eco1_eco_01 <zrop8_eco1_eco_01.rst>`_, trial 1
     - Global route; low bits loaded from the event registers' own outputs
     - -118.0 through a new cell
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
   * - `zrop8_eco1_eco_01 <zrop8_eco1_eco_01.rst>`_, trial 2
     - Global route; full alias decode in the read path
     - -22.2 through a new cell
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
   * - `zrop8_eco1_eco_01 <zrop8_eco1_eco_01.rst>`_, trial 3
     - Global route; remap of words 0x10 to 0x17, five SLVT swaps; routed
     - +11.8 through a new cell and for the design
     - 0
     - +45.0 ps through a new cell
     - no new marker
     - not routed
     - 19,962.8 um2, 56.5%
   * - `signoff_09 <signoff_09.rst>`_
     - Whole sign-off of the ECO, in one ``make signoff`` with both released builds from a clean clone of ``76e69b1``; frozen 203 cells added, 0 removed, moved or resized, 388 nets routed again; SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 ps, shift +8.1 ps
     - 100 tracks, none new
     - 0 router, DRC clean
     - 19,962.8 um2, 56.5%
   * - `signoff_10 <signoff_10.rst>`_
     - Whole sign-off of ``1d2d4d5``, laid out from the patched sources, with the faults check again at ``7337d27``; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +33.6
     - 0
     - +7.9 ps, shift +7.9 ps
     - 123 tracks
     - 0 router, DRC clean
     - 19,922 um2, 56.4%
   * - `signoff_11 <signoff_11.rst>`_
     - Whole sign-off of ``9350dae``, the routed hold repair on sign-off's port budgets; SIGNOFF OPEN on the released testbench's ``core_reset``
     - +35.2
     - 0
     - +7.9 ps, shift +7.9 ps
     - 123 tracks
     - 0 router, DRC clean
     - 19,922 um2, 56.4%
   * - `signoff_12 <signoff_12.rst>`_
     - Whole sign-off of ``f930b01``, laid out from the patched sources; SIGNOFF FAIL on the committed views and the thirteenth testbench run
     - +41.7
     - 0
     - +8.1 ps, shift +8.1 ps
     - 57 tracks
     - 0 router, DRC clean
     - 19,920 um2, 56.4%
   * - `signoff_13 <signoff_13.rst>`_
     - Whole sign-off of ``6b17ef5``, the same layout, with the second random-state seed as an extra bench; SIGNOFF PASS
     - +41.7
     - 0
     - +8.1 ps, shift +8.1 ps
     - 57 tracks
     - 0 router, DRC clean
     - 19,920 um2, 56.4%
