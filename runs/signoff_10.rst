Whole sign-off of the three builds with the AXI ready change
============================================================

``make signoff`` ran once from a clean clone of commit ``1d2d4d5``, the first whole run after the AXI readies took a core reset only on ``axi_clk`` edges (``6fde883``), with ``build`` pointing to an empty folder.
In that one call the layouts and views of ``zrop`` and ``zrop8`` were rebuilt from synthesis side by side, then those of ``zrop8_eco1`` from its patched copy of the sources, now laid out by the flow like ``zrop8``.
``signoff run signoff/BUILD.toml --record`` then ran whole for ``zrop`` and ``zrop8_eco1`` side by side on 7 jobs each, each followed by the project's scripts, and for ``zrop8`` on 10 jobs once ``zrop`` had ended.
The layout ran at 6 threads for ``zrop`` and 8 for ``zrop8`` and the ECO.
The call started at 03:23 and ended at 05:10 with status 2, from the faults check of the first two builds, after 106 minutes, of which 15 were the three layouts and views.
Other jobs shared the machine for part of that time: the project's check of a faults change, the checks of the patched testbench and CI.

.. image:: signoff_10_zrop8.png
   :width: 100%

The picture is the routed layout of ``zrop8`` of this run (``make route-picture BUILD=zrop8``). Those of ``zrop`` and ``zrop8_eco1`` are ``signoff_10_zrop.png`` and ``signoff_10_zrop8_eco1.png``.

Changes during the run
----------------------

The locked limits were not beside the clone when ``zrop`` and ``zrop8_eco1`` started, so their lock check had nothing to judge; they were placed there before ``zrop8`` started.

The faults check failed for ``zrop`` and ``zrop8_eco1`` on two faults whose configuration named run ``core_reset`` as the one that catches them::

   fail review_r4_quad_ready_in_reset: no item of bench:run/test=core_reset went from pass to fail
     (fail run/test=workload: BENCH FAIL, after: ERROR: cycle 3: core handshake output high 0 edges after rst_n rose, before the reset ended; ...)
   fail review_r3_gated_credit_count: no item of bench:run/test=core_reset went from pass to fail
     (fail run/test=same_tile: BENCH FAIL, after: ERROR: watchdog: run still going after 100000 cycles; ...)

That run fails on the released testbench without any fault since ``6fde883``, so no item of it can go from pass to fail, while both faults failed other runs.
Commit ``7337d27`` makes both name the bench check as a whole, and the clone was brought to it before ``zrop8`` started.
``signoff run signoff/BUILD.toml --only lock,faults`` then ran on the same clone and builds for ``zrop`` and ``zrop8_eco1``.

Verdicts
--------

``zrop``, whole run at ``1d2d4d5``::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 283 s
   OPEN  bench        14 of 15 items passed, 792 s
   OPEN  coverage     1 of 2 items passed, 950 s
   OPEN  mutants      0 of 1 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1413 s
   OPEN  gatesim      20 of 22 items passed, 1425 s
   PASS  clocks       16 of 16 items passed, 1874 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       17 of 19 items passed, 512 s
   SIGNOFF FAIL zrop (not signed off): 24 passed; failed: faults; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, record

and at ``7337d27``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1174 s

``zrop8_eco1``, whole run at ``1d2d4d5``::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 649 s
   OPEN  coverage     1 of 2 items passed, 1142 s
   OPEN  bench        15 of 16 items passed, 1189 s
   OPEN  mutants      0 of 1 items passed, 1508 s
   OPEN  gatesim      22 of 24 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  clocks       16 of 16 items passed, 2032 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       22 of 24 items passed, 790 s
   SIGNOFF FAIL zrop8_eco1 (not signed off): 24 passed; failed: faults; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, levels, record

and at ``7337d27``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       24 of 24 items passed, 1071 s

``zrop8``, whole run at ``7337d27``::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 240 s
   OPEN  coverage     1 of 2 items passed, 270 s
   OPEN  bench        14 of 15 items passed, 481 s
   OPEN  mutants      0 of 1 items passed, 732 s
   OPEN  gatesim      20 of 22 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  clocks       16 of 16 items passed, 1703 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       22 of 22 items passed, 524 s
   SIGNOFF OPEN zrop8 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

For each build the other passed checks are design, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained and exceptions.
The open items are those of ``signoff/pending``, the same in every build: run ``core_reset`` of the released testbench in the bench check and on both netlists in gatesim, and coverage and mutants, which sign-off judges only when every run passes.
The run fails in phase ``axi_across_core_reset``::

   ERROR: cycle 5081: AXI address accepted before the core reset ended

With the faults rerun, every check of every build passed or is open as listed, so each build's verdict is ``SIGNOFF OPEN``, which is not signed off.
Antenna (the kit has no antenna rules), levels and frozen had nothing to judge, and record wrote 19 figures of each build to ``runs/signoff.csv`` without comparing them.
The faults check caught fault ``axi_readies_fall_with_rst_n`` in each build through the project's own check of the patched testbench ("the command exited with 2 and printed 'between its edges'").

Final layouts
-------------

==============  ====  ====================================================================
Build           File  SHA-256
==============  ====  ====================================================================
``zrop``        DEF   ``4eac4132481ebb2a3b43ed80aa6623f5ff26c44c0622b0aa208296da295c7880``
``zrop8``       DEF   ``484173a41aa08172aac52c6fdbcc507ae5c1170c9ac0e137d408749c1d4006f7``
``zrop8_eco1``  DEF   ``bf851c874258053243af49bb5696580704329fb4bfa72e775a0a6a4df5f16dc1``
==============  ====  ====================================================================

Each DEF equals that of the working build from which the committed views were written.
The built LEF and both Liberty views of each build equal the committed ones (sign-off's rebuilt check).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``, ``signoff_09``
     - ``zrop``, ``signoff_10``
     - ``zrop8``, ``signoff_09``
     - ``zrop8``, ``signoff_10``
     - ``zrop8_eco1``, ``signoff_10``
   * - Setup slack, func SS
     - +25.6 ps
     - +19.5 ps
     - +35.3 ps
     - +28.2 ps
     - +33.6 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +8.0 and +8.0 ps
     - +7.9 and +3.0 ps
     - +8.1 and +8.1 ps
     - +2.9 and +2.9 ps
     - +7.9 and +7.9 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 19.3 ps
     - 25.8 ps
     - 25.4 ps
     - 23.9 ps
     - 31.5 ps
   * - Cells synthesized and placed
     - 52,042 and 62,249
     - 51,813 and 61,615
     - 60,336 and 72,044
     - 59,761 and 71,851
     - 60,193 and 71,340
   * - Static IR drop, VDD
     - 2.38%
     - 2.38%
     - 1.51%
     - 1.51%
     - 1.51%
   * - Sign-off's power, sustained run, with the SRAMs
     - 70.35 mW
     - 70.15 mW
     - 74.0 mW
     - 74.24 mW
     - 74.00 mW
   * - Global route, tracks over capacity after repair
     - 46
     - 110
     - 94
     - 94
     - 123

The hold slacks under 6 ps are port paths.
In ``zrop8`` inputs such as ``quad_coverage[1]`` and ``xbus_in_data[123]`` keep 2.9 ps at FF to their first registers, where the flow's final report reads 8.2 ps for ``xbus_in_data[123]``::

   sign-off:  0.0029   slack (MET)   xbus_in_data[123] (input port clocked by clk) to u_xbus.stage1_data_q[123]$_DFF_P_
   flow:      u_xbus.stage1_data_q[123]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  216.5  224.6    8.2 (MET)

The flow's constraints take the port budgets from ``g_lane[7].u_lane.incoming_terms[0]``, the register nearest the mean clock arrival after the clock tree, and sign-off's from ``u_tile_cache.victim_way``, the one nearest it on the final layout.
In ``zrop`` the shift-mode path from ``rst_n`` through the test-mode bypass and ``u_core_reset.u_port_enable`` to ``core_ready_q`` keeps 3.0 ps at FF.
The flow repairs hold with ``test_mode`` at 0, where that path does not exist.
Neither was repaired, and the README lists both.

Project scripts
---------------

Each build's scripts ran after its sign-off run and all passed (``make check-skew``, ``check-floorplan``, ``own-checks ROUTED=1`` and ``views-check``).

.. list-table::
   :header-rows: 1

   * - Script
     - ``zrop``
     - ``zrop8``
     - ``zrop8_eco1``
   * - Skew, ``axi_clk`` mean minus ``clk`` mean (limit 30 ps)
     - -0.6 ps at SS, +9.1 ps at FF
     - -10.9 ps at SS, +2.5 ps at FF
     - -4.7 ps at SS, +10.5 ps at FF
   * - ``clk`` at SS, mean insertion and skew
     - 347.5 ps and 51.0 ps over 11,192 registers
     - 364.0 ps and 37.0 ps over 12,908 registers
     - 374.4 ps and 54.2 ps over 12,908 registers
   * - Starting utilization, floorplan and first placement
     - 53.74% and 55.21%
     - 53.59% and 55.27%
     - 53.71% and 55.34%
   * - SLVT share of the routed netlist
     - 9.09%
     - 11.26%
     - 10.62%
   * - Power at idle and at quarter load, against full load
     - 5.2% and 31.8% (1.277, 7.743 and 24.386 mW)
     - 3.2% and 32.9% (1.149, 11.811 and 35.945 mW)
     - 3.9% and 33.2% (1.358, 11.713 and 35.238 mW)
   * - Scan shift
     - 16 chains of 11,272 flops
     - 16 chains of 12,988 flops
     - 16 chains of 12,988 flops
   * - Four-state reset check
     - PASS on RTL and netlist
     - PASS on RTL and netlist
     - PASS on RTL and netlist
   * - Released testbench in the four-state simulator
     - OPEN, 10 of 11 runs pass and ``core_reset`` fails as listed
     - OPEN, the same
     - OPEN, 11 of 12, the same
   * - Views against flat timing, worst port (limit 10 ps)
     - -4.3 ps (SS setup)
     - -7.5 ps (SS setup)
     - -5.1 ps (SS setup)

On the same clone, ``make check-bench-patched`` passed for each build (all 12 runs of ``zrop`` and ``zrop8`` and all 13 of ``zrop8_eco1``, with ``axi_core_reset_edges``), as `axi_core_reset_01 <axi_core_reset_01.rst>`_ gives.
``make function-patched`` ran on the working build, whose layouts are identical, and passed for each build.
``make reset-window`` gave the windows in that record from the same layouts.

CI
--

``.ci/run`` on a clean clone of ``7337d27``, with an empty home, passed in 24 min 13 s, while the sign-off run of ``zrop8`` and the faults check of ``zrop8_eco1`` shared the machine.
