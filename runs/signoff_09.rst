Whole sign-off of both released builds and functional ECO 1
============================================================

``make signoff`` ran once from a clean clone of commit ``76e69b1``, with the locked limits beside it and ``build`` pointing to an empty folder.
In that one call the layouts and views of ``zrop`` and ``zrop8`` were rebuilt from synthesis side by side, then the ECO's: its patched copy of the sources, the synthesis of the patched RTL, the ECO script on the routed database of ``zrop8`` just rebuilt, the final report, GDS and views.
``signoff run signoff/BUILD.toml --record`` then ran whole for ``zrop8_eco1`` and ``zrop`` side by side on 7 jobs each, each followed by the project's scripts, and for ``zrop8`` on 10 jobs once ``zrop`` had ended.
The layout ran at 6 threads for ``zrop`` and 8 for ``zrop8`` and the ECO.
The call started at 15:17 and ended with status 0 at 18:40, after 203 minutes, of which 16 were the three layouts and views.

.. image:: zrop8_eco1_eco_01_die.png
   :width: 100%

The picture is the ECO's layout of this run, with its 203 new cells marked in yellow (``make eco-picture BUILD=zrop8_eco1`` on this build). The layouts of ``zrop`` and ``zrop8`` have final DEFs identical to those of ``signoff_08``, whose pictures show them.

``signoff lock`` passed on the clone before the run (12 of 12 locked files unchanged), and ``signoff/pending`` lists nothing.

An earlier call from a clean clone of ``2fd743a`` ended ``SIGNOFF PASS`` for ``zrop8_eco1`` and ``zrop``, and two of the ECO's project scripts failed on its layout, each from the way that it read the ECO's placement stage, which holds the routed design with its fill:

* ``make check-floorplan`` read the wiring points of routed nets as connections, so ``scan_en`` seemed to drive 524 loads from one net; the released ``zrop8``'s own routed DEF fails the same way. The check now reads each net's connections only (``b6b4f28``) and reads both released placements as before.
* ``make check-vt-utilization`` read a utilization of 97.61% from the ECO's placement stage, fill included, where the check judges the first placement. The ECO keeps the floorplan and first placement of ``zrop8``, so its check now reads that placement (``63f1cdc``).

That call was stopped during the sign-off run of ``zrop8``, and this one was started from a new clone. Its final DEFs of all three builds are identical to those of the earlier call.

Verdicts
--------

``zrop8_eco1``::

   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  frozen       6 of 6 items passed, 590 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  bench        16 of 16 items passed, 1281 s
   PASS  gatesim      24 of 24 items passed, 2650 s
   PASS  drc          3 of 3 items passed, 3208 s
   PASS  mutants      2 of 2 items passed, 3515 s
   PASS  clocks       16 of 16 items passed, 3706 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       23 of 23 items passed, 1647 s
   SIGNOFF PASS zrop8_eco1: 31 passed; not applicable: antenna, levels, record

``zrop``::

   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 891 s
   PASS  bench        15 of 15 items passed, 1110 s
   PASS  gatesim      22 of 22 items passed, 2457 s
   PASS  drc          3 of 3 items passed, 2884 s
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  clocks       16 of 16 items passed, 3221 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 1035 s
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, record

``zrop8``::

   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  bench        15 of 15 items passed, 1186 s
   PASS  gatesim      22 of 22 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2802 s
   PASS  clocks       16 of 16 items passed, 3644 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       21 of 21 items passed, 1151 s
   SIGNOFF PASS zrop8: 30 passed; not applicable: frozen, antenna, levels, record

For each build the other passed checks are lock, design, coverage, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained and exceptions.
Antenna (the kit has no antenna rules) and levels had nothing to judge, and record wrote 19 figures of each build to ``runs/signoff.csv`` without comparing them; frozen had nothing to judge in ``zrop`` and ``zrop8``.

The ECO's frozen check kept ports, pins, pin order, outline, placement and clock tree with 0 changes each, and its goals read 203 cells added (at most 203), 0 removed, 0 moved, 0 resized and 388 nets routed again (at most 393).
Its faults caught the released RTL under the new testbench (``eco1_released_rtl``) and an alias read that loads 0 (``eco1_alias_loads_zero``), each by a failure of run ``counter_alias``, and the 21 faults of ``zrop8`` planted in the patched copy.

Final layouts
-------------

==============  ====  ====================================================================  =============================
Build           File  SHA-256                                                               Against
==============  ====  ====================================================================  =============================
``zrop``        DEF   ``a2aa3a38bbf12b0832cd5592ee98e76f0be08da5acbee39abab4b600220854af``  identical to ``signoff_08``'s
``zrop8``       DEF   ``b7530398751605e6234cb366349a0ec197c838a3acc516c43257e313d4c649ec``  identical to ``signoff_08``'s
``zrop8_eco1``  DEF   ``88a7d6142013d50956f744bf412e0b3e9ff86cf1105c122bb6563a7b1f0d0e34``  first whole run
==============  ====  ====================================================================  =============================

The GDS files hold the time at which they were written, so their checksums differ from run to run and are not compared.
The built LEF and both Liberty views of each build equal the committed ones (sign-off's rebuilt check).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``, ``signoff_08``
     - ``zrop``, ``signoff_09``
     - ``zrop8``, ``signoff_08``
     - ``zrop8``, ``signoff_09``
     - ``zrop8_eco1``, ``signoff_09``
   * - Setup slack, func SS
     - +25.6 ps
     - +25.6 ps
     - +35.3 ps
     - +35.3 ps
     - +35.3 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +8.0 and +8.0 ps
     - +8.0 and +8.0 ps
     - +8.1 and +8.1 ps
     - +8.1 and +8.1 ps
     - +8.1 and +8.1 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 19.3 ps
     - 19.3 ps
     - 25.4 ps
     - 25.4 ps
     - 25.9 ps
   * - Clock skew
     - 38.0 ps
     - 38.0 ps
     - 38.1 ps
     - 38.1 ps
     - 38.5 ps
   * - Power of the sustained run, typical
     - 70.35 mW
     - 70.35 mW
     - 74.00 mW
     - 74.00 mW
     - 74.00 mW
   * - Static IR drop, worst rail (limit 3%)
     - 2.38% (16.6 mV)
     - 2.38% (16.6 mV)
     - 1.51% (10.6 mV)
     - 1.51% (10.6 mV)
     - 1.51% (10.6 mV)
   * - Synthesized and placed cells
     - 52,042 and 62,249
     - 52,042 and 62,249
     - 60,336 and 72,044
     - 60,336 and 72,044
     - 59,827 (the patched RTL, for equivalence) and 72,247
   * - Standard-cell area
     - 9,370.4 um2
     - 9,370.4 um2
     - 10,854.1 um2
     - 10,854.1 um2
     - 10,871.6 um2
   * - Die area, within the locked goal
     - 33,831.1 um2
     - 33,831.1 um2
     - 36,390.5 um2
     - 36,390.5 um2
     - 36,390.5 um2
   * - Wire length
     - 817,316 um
     - 817,316 um
     - 906,372 um
     - 906,372 um
     - 907,024 um
   * - Cycles per hitting quad, mask latency, same tile
     - 2.999, 13, 3
     - 2.999, 13, 3
     - 2.000, 11, 4
     - 2.000, 11, 4
     - 2.000, 11, 4
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.4% and 98.7%
   * - Mutants, all and control
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
   * - Planted faults caught
     - 18 of 18
     - 18 of 18
     - 21 of 21
     - 21 of 21
     - 23 of 23
   * - Router violations, DRC
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

``zrop`` and ``zrop8`` repeated every figure of ``signoff_08``, and the rows of both in ``runs/signoff.csv`` are unchanged; the run added the 19 rows of ``zrop8_eco1``.
In ``zrop8_eco1`` the clock skew and the port register skew rose by 0.4 and 0.5 ps over ``zrop8`` with the same clock tree, from the extracted wires beside it; the power of the sustained run rose by 0.002 mW; and the share of covered lines read 99.35% against 99.32%.
The ECO's synthesis of the patched RTL, which only the equivalence checks read, has 509 cells fewer than the synthesis of the released RTL; the layout keeps the released netlist and adds the ECO's 203 cells to it.

Project scripts
---------------

Each ran in the same call for each build, on that build's routed layout.

===========================================  ==============================  ==============================  ==============================
Script                                       ``zrop``                        ``zrop8``                       ``zrop8_eco1``
===========================================  ==============================  ==============================  ==============================
``make check-skew``                          PASS, ``axi_clk`` mean minus    PASS, -3.8 ps at SS and +9.2    PASS, -3.8 ps at SS and +9.2
                                             ``clk`` mean +7.6 ps at SS and  ps at FF                        ps at FF
                                             +12.2 ps at FF (limit 30)
``make check-floorplan``                     PASS, ``scan_en`` on 641 nets   PASS, ``scan_en`` on 747 nets   PASS on the ECO's placement
                                             of at most 48 loads             of at most 41 loads             stage, ``scan_en`` on 988 nets
                                                                                                             of at most 64 loads
``make check-scan-shift``                    PASS, 16 chains of 11,272       PASS, 16 chains of 12,988       PASS, 16 chains of 12,988
                                             flops                           flops                           flops
``make check-reset-x`` (RTL and routed)      PASS on both, every control     PASS on both                    PASS on both, on the patched
                                             output known in 400 cycles                                      RTL and the ECO's netlist
``make check-power``                         PASS, idle 5.2% (1.282 mW) and  PASS, idle 3.9% (1.383 mW) and  PASS, idle 3.9% (1.383 mW) and
                                             quarter 31.9% (7.874 mW) of     quarter 33.3% (11.742 mW) of    quarter 33.3% (11.743 mW) of
                                             24.712 mW                       35.260 mW                       35.262 mW
``make check-vt-utilization``                PASS, SLVT 10.31%, utilization  PASS, SLVT 9.87%, utilization   PASS, SLVT 9.85%, utilization
                                             55.28%                          55.30%                          55.30% (the first placement of
                                                                                                             ``zrop8``)
``make check-bench-4state``                  PASS, all 11 runs               PASS, all 11 runs               PASS, all 12 runs on the
                                                                                                             patched copy
``make views-check``                         PASS, every port within 10 ps   PASS, every port within 10 ps   PASS, every port within 10 ps
                                             of flat timing
===========================================  ==============================  ==============================  ==============================

``make check-bench-4state`` read an empty ``signoff/pending``, so every run had to pass in the four-state simulator; for the ECO that is the patched copy with run ``counter_alias``.

The ECO's own reports
---------------------

``make eco-picture`` and ``make eco-timing`` ran on the same clone and build once the ECO's sign-off run had ended, while the sign-off run of ``zrop8`` went on; their results are in `zrop8_eco1_eco_01 <zrop8_eco1_eco_01.rst>`_.

What stays open
---------------

Nothing is pending in any build.
The ECO's testbench patch is not yet in the lock, which release 2.1 waits for.
The open items and known weaknesses that the README lists stand as before.
