Whole sign-off of release 2.0, both builds
==========================================

``make signoff`` ran once from a clean clone of commit ``5152c17``, with the locked limits beside it and ``build`` pointing to an empty folder.
In that one call both builds ran side by side: each was rebuilt from synthesis to GDS and its hand-off views, ``signoff run signoff/BUILD.toml`` ran whole on 7 jobs with ``--record``, and the project's scripts followed.
The layout ran at 6 threads for ``zrop`` and 8 for ``zrop8``, the counts that each build pins.
The call started at 07:11 and ended with status 0 after 100 minutes, of which 9 were the two layouts and views.

The commit holds the testbench as the lock now gives it, with the change for the ``axi_reset`` race of `axi_reset_race_01 <axi_reset_race_01.rst>`_, and ``signoff/pending`` lists nothing.
``signoff lock`` passed on the clone before the run (11 of 11 locked files unchanged).

.. image:: signoff_08_zrop8.png
   :width: 100%

The picture is ``zrop8``; ``signoff_08_zrop.png`` is ``zrop``.
Each equals, pixel for pixel, the picture of the build's last whole run (``route_08.png`` and ``zrop8_signoff_03.png``), as ``magick compare -metric AE`` counted.

Verdicts
--------

``zrop``::

   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 803 s
   PASS  bench        15 of 15 items passed, 868 s
   PASS  gatesim      22 of 22 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2805 s
   PASS  clocks       16 of 16 items passed, 3040 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 931 s
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, record

``zrop8``::

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 665 s
   PASS  bench        15 of 15 items passed, 857 s
   PASS  gatesim      22 of 22 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  mutants      2 of 2 items passed, 2958 s
   PASS  clocks       16 of 16 items passed, 3365 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       21 of 21 items passed, 1009 s
   SIGNOFF PASS zrop8: 30 passed; not applicable: frozen, antenna, levels, record

For each build the other passed checks are lock, design, coverage, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, electrical, sdc, constrained and exceptions.
Antenna (the kit has no antenna rules), frozen and levels had nothing to judge, and record wrote 19 figures of each build to ``runs/signoff.csv`` without comparing them.
The DRC check ran the kit's deck on 72 of 360 windows of ``zrop`` and 80 of 400 of ``zrop8``, as the sign-off command draws them.

Against the last whole run of each build
----------------------------------------

* The ``runs/signoff.csv`` that the run wrote equals the committed one, so all 19 recorded figures of each build repeated.
* ``zrop8``: the global-route and final DEFs are identical to those of ``zrop8_signoff_03``, whose build was kept.
* ``zrop``: no checksum of ``signoff_07``'s own DEF was kept. The global-route and final DEFs are identical to the six-lane build kept in the working checkout, from whose layout the committed views of release 1.1 were written, and the views that this run built equal those committed views byte for byte.
* The built LEF and both Liberty views of each build equal the committed ones (sign-off's rebuilt check, and ``cmp`` of the files).

SHA-256 of the final layouts:

====================  ======  ================================================================
Build                 File    SHA-256
====================  ======  ================================================================
``zrop``              DEF     ``a2aa3a38bbf12b0832cd5592ee98e76f0be08da5acbee39abab4b600220854af``
``zrop``              GDS     ``ca4a9e3e213525441e1710374b7630c521a2766af7fab5617c10456722fefbe1``
``zrop8``             DEF     ``b7530398751605e6234cb366349a0ec197c838a3acc516c43257e313d4c649ec``
``zrop8``             GDS     ``6e73109f86e74bb464dace44a0c7050bce651d020faa649466904cd9a11bf227``
====================  ======  ================================================================

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``, ``signoff_07``
     - ``zrop``, ``signoff_08``
     - ``zrop8``, ``zrop8_signoff_03``
     - ``zrop8``, ``signoff_08``
   * - Setup slack, func SS
     - +25.6 ps
     - +25.6 ps
     - +35.3 ps
     - +35.3 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +8.0 and +8.0 ps
     - +8.0 and +8.0 ps
     - +8.1 and +8.1 ps
     - +8.1 and +8.1 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 19.3 ps
     - 19.3 ps
     - 25.4 ps
     - 25.4 ps
   * - Clock skew
     - 38.0 ps
     - 38.0 ps
     - 38.1 ps
     - 38.1 ps
   * - Power of the sustained run, typical
     - 70.35 mW
     - 70.35 mW
     - 74.00 mW
     - 74.00 mW
   * - Static IR drop, worst rail (limit 3%)
     - 2.38% (16.6 mV)
     - 2.38% (16.6 mV)
     - 1.51% (10.6 mV)
     - 1.51% (10.6 mV)
   * - Synthesized and placed cells
     - 52,042 and 62,249
     - 52,042 and 62,249
     - 60,336 and 72,044
     - 60,336 and 72,044
   * - Standard-cell area
     - 9,370.4 um2
     - 9,370.4 um2
     - 10,854.1 um2
     - 10,854.1 um2
   * - Die area, within the locked goal
     - 33,831.1 um2
     - 33,831.1 um2
     - 36,390.5 um2
     - 36,390.5 um2
   * - Wire length
     - 817,316 um
     - 817,316 um
     - 906,372 um
     - 906,372 um
   * - Cycles per hitting quad, mask latency, same tile
     - 2.999, 13, 3
     - 2.999, 13, 3
     - 2.000, 11, 4
     - 2.000, 11, 4
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.3% and 98.7%
   * - Mutants, all and control
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
   * - Planted faults caught
     - 18 of 18
     - 18 of 18
     - 21 of 21
     - 21 of 21
   * - Router violations, DRC
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

No figure changed, so there was no difference to explain.

Project scripts
---------------

Each ran in the same call for each build, on that build's routed layout, and each passed.

===========================================  ============================================  ============================================
Script                                       ``zrop``                                      ``zrop8``
===========================================  ============================================  ============================================
``make check-skew``                          PASS, ``axi_clk`` mean minus ``clk`` mean     PASS, -3.8 ps at SS and +9.2 ps at FF
                                             +7.6 ps at SS and +12.2 ps at FF (limit 30)
``make check-floorplan``                     PASS                                          PASS
``make check-scan-shift``                    PASS, 16 chains of 11,272 flops               PASS, 16 chains of 12,988 flops
``make check-reset-x`` (RTL and routed)      PASS on both, every control output known      PASS on both
                                             in 400 cycles
``make check-power``                         PASS, idle 5.2% (1.282 mW) and quarter        PASS, idle 3.9% (1.383 mW) and quarter
                                             31.9% (7.874 mW) of 24.712 mW                 33.3% (11.742 mW) of 35.260 mW
``make check-vt-utilization``                PASS, SLVT 10.31%, utilization 55.28%         PASS, SLVT 9.87%, utilization 55.30%
``make check-bench-4state``                  PASS, all 11 runs                             PASS, all 11 runs
``make views-check``                         PASS, every port within 10 ps of flat timing  PASS, every port within 10 ps
===========================================  ============================================  ============================================

``make check-bench-4state`` read an empty ``signoff/pending``, so every run had to pass in the four-state simulator, and run ``axi_reset`` passed at 8 lanes.

What stays open
---------------

Nothing is pending in either build.
The open items and known weaknesses that the README lists stand as before, the global-route overflow of each build among them (46 tracks in ``zrop``, 100 on the first pass and 94 after the repairs in ``zrop8``), which the detailed router clears with no violation.
The release runs of both builds on this clone are in `release_03 <release_03.rst>`_.
