Whole sign-off of the three builds with the routed hold repair on sign-off's port budgets
=========================================================================================

``make signoff`` ran once from a clean clone of commit ``9350dae``, with the locked limits beside it and ``build`` pointing to an empty folder.
Since `signoff_10 <signoff_10.rst>`_ the route stage reads the functional constraints again after the routed extraction, so that the routed hold repair counts the port budgets from the routed tree as sign-off does; in ``signoff_10`` the inputs of ``zrop8`` kept 2.9 ps of hold against the block's margin of 6 ps.
The RTL, the testbench, the constraints and every stage up to global routing are those of ``signoff_10``, and the faults change of ``7337d27`` is in.
In that one call the layouts and views of ``zrop`` and ``zrop8`` were rebuilt from synthesis side by side, then those of ``zrop8_eco1``.
``signoff run signoff/BUILD.toml --record`` then ran whole for ``zrop8_eco1`` and ``zrop`` side by side on 7 jobs each, each followed by the project's scripts, and for ``zrop8`` on 10 jobs once ``zrop`` had ended.
The layout ran at 6 threads for ``zrop`` and 8 for ``zrop8`` and the ECO.
The call started at 05:25 and ended at 07:14 with status 0, after 108 minutes, of which 15 were the three layouts and views; CI shared the machine during the run of ``zrop8``.

.. image:: signoff_11_zrop8.png
   :width: 100%

The picture is the routed layout of ``zrop8`` of this run (``make route-picture BUILD=zrop8``). Those of ``zrop`` and ``zrop8_eco1`` are ``signoff_11_zrop.png`` and ``signoff_11_zrop8_eco1.png``.

Verdicts
--------

``zrop``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 594 s
   OPEN  bench        14 of 15 items passed, 691 s
   OPEN  coverage     1 of 2 items passed, 707 s
   OPEN  mutants      0 of 1 items passed, 1035 s
   OPEN  gatesim      20 of 22 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  clocks       16 of 16 items passed, 1826 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       19 of 19 items passed, 582 s
   SIGNOFF OPEN zrop (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

``zrop8``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 227 s
   OPEN  bench        14 of 15 items passed, 256 s
   OPEN  coverage     1 of 2 items passed, 283 s
   OPEN  mutants      0 of 1 items passed, 754 s
   OPEN  gatesim      20 of 22 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  clocks       16 of 16 items passed, 1809 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       22 of 22 items passed, 578 s
   SIGNOFF OPEN zrop8 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

``zrop8_eco1``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 384 s
   OPEN  bench        15 of 16 items passed, 536 s
   OPEN  coverage     1 of 2 items passed, 876 s
   OPEN  mutants      0 of 1 items passed, 1032 s
   OPEN  gatesim      22 of 24 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  clocks       16 of 16 items passed, 2240 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       24 of 24 items passed, 837 s
   SIGNOFF OPEN zrop8_eco1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

For each build the other passed checks are design, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained and exceptions.
The open items are those of ``signoff/pending``, the same in every build: run ``core_reset`` of the released testbench in the bench check and on both netlists in gatesim, and coverage and mutants, which sign-off judges only when every run passes.
The run fails in phase ``axi_across_core_reset`` as in ``signoff_10`` (``ERROR: cycle 5081: AXI address accepted before the core reset ended``).
Antenna (the kit has no antenna rules), levels and frozen had nothing to judge, and record wrote 19 figures of each build to ``runs/signoff.csv`` without comparing them.
The faults check caught fault ``axi_readies_fall_with_rst_n`` in each build through the project's own check of the patched testbench, and the two faults that ``7337d27`` changed through other bench runs.

Final layouts
-------------

==============  ====  ====================================================================
Build           File  SHA-256
==============  ====  ====================================================================
``zrop``        DEF   ``79fedad2c9469e302d14c49cf81099f818683b0cf97759e559e404ca05980af0``
``zrop8``       DEF   ``2790380229c0d36e1a8a8845d4b14cb2a54e8db277ce6c1109006ab5851dd88f``
``zrop8_eco1``  DEF   ``0fd6cf097510200802c0cb187e240f8086d74a62d65650b055711025c1121f70``
==============  ====  ====================================================================

Each DEF equals that of the working build from which the committed views were written.
The built LEF and both Liberty views of each build equal the committed ones (sign-off's rebuilt check).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``, ``signoff_10``
     - ``zrop``, ``signoff_11``
     - ``zrop8``, ``signoff_10``
     - ``zrop8``, ``signoff_11``
     - ``zrop8_eco1``, ``signoff_10``
     - ``zrop8_eco1``, ``signoff_11``
   * - Setup slack, func SS
     - +19.5 ps
     - +19.5 ps
     - +28.2 ps
     - +28.2 ps
     - +33.6 ps
     - +35.2 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +7.9 and +3.0 ps
     - +7.6 and +3.3 ps
     - +2.9 and +2.9 ps
     - +8.1 and +8.1 ps
     - +7.9 and +7.9 ps
     - +7.9 and +7.9 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 25.8 ps
     - 25.8 ps
     - 23.9 ps
     - 23.9 ps
     - 31.5 ps
     - 31.6 ps
   * - Cells placed
     - 61,615
     - 61,613
     - 71,851
     - 71,970
     - 71,340
     - 71,335
   * - Cells new or resized by the routed hold repair
     - 825
     - 823
     - 761
     - 880
     - 887
     - 882
   * - Static IR drop, VDD
     - 2.38%
     - 2.38%
     - 1.51%
     - 1.51%
     - 1.51%
     - 1.51%
   * - Sign-off's power, sustained run, with the SRAMs
     - 70.15 mW
     - 70.15 mW
     - 74.24 mW
     - 74.25 mW
     - 74.00 mW
     - 74.00 mW

The one hold slack under 6 ps is the shift-mode path of ``zrop`` from ``rst_n`` through the test-mode bypass and ``u_core_reset.u_port_enable`` to ``core_ready_q``, which the flow's repair, timed in func with ``test_mode`` at 0, does not see.
Delaying it would widen the reset window, so it was not repaired.
The inputs of ``zrop8`` that kept 2.9 ps in ``signoff_10`` now meet the margin.

``make reset-window`` on this run's layouts gave 105.4 ps at SS and 48.4 ps at FF for ``zrop``, 154.7 and 85.6 ps for ``zrop8``, and 118.2 and 56.7 ps for ``zrop8_eco1``.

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
     - -5.9 ps at SS, +9.8 ps at FF
   * - ``clk`` at SS, mean insertion and skew
     - 347.5 ps and 51.0 ps over 11,192 registers
     - 364.0 ps and 37.0 ps over 12,908 registers
     - 375.8 ps and 54.3 ps over 12,908 registers
   * - Starting utilization, floorplan and first placement
     - 53.74% and 55.21%
     - 53.59% and 55.27%
     - 53.71% and 55.34%
   * - SLVT share of the routed netlist
     - 9.09%
     - 11.24%
     - 10.62%
   * - Power at idle and at quarter load, against full load
     - 5.2% and 31.8% (1.277, 7.743 and 24.386 mW)
     - 3.2% and 32.9% (1.149, 11.812 and 35.951 mW)
     - 3.9% and 33.2% (1.358, 11.713 and 35.237 mW)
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

The faults check ran ``make check-bench-patched`` of each build on a clean copy, where it passed, before planting fault ``axi_readies_fall_with_rst_n``. ``make function-patched`` was not run again, because the RTL and the testbench are those of ``signoff_10`` (`axi_core_reset_01 <axi_core_reset_01.rst>`_).

CI
--

``.ci/run`` on a clean clone of ``60e3221``, with an empty home, passed in 25 min 4 s while the sign-off run of ``zrop8`` shared the machine.
That commit makes CI build the ECO's patched copy once before its jobs run side by side: a CI run on ``9350dae`` failed because the ECO's layout job and its testbench job each made the copy anew and one deleted it while the other patched it (``rtl.patch``: can't find file to patch), and a run on ``7337d27`` had passed by the order in which they ran.
