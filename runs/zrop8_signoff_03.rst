Whole sign-off of the eight-lane build with its views and outline goal
======================================================================

``make signoff-build BUILD=zrop8 SIGNOFF_JOBS=7 FLOW_THREADS=8`` ran from a clean clone of commit ``80d17ac``, with the locked limits beside it.
That commit holds the RTL frozen at ``99dd518``, the outline in ``flow/zrop8.mk``, the tag SRAM's own M5 straps, the routed hold repair's setup margin of 30 ps (`zrop8_route_01 <zrop8_route_01.rst>`_), the eight-lane views committed in ``views/zrop8/`` with their rebuilt check, and the locked die-area goal.
The call rebuilt the layout from synthesis and the hand-off views in 14 minutes, ran ``signoff run signoff/zrop8.toml`` whole with ``--record``, and then the project's scripts.

.. image:: zrop8_signoff_03.png
   :width: 100%

Verdict
-------

In that call every check passed but ``faults``, where 4 of the 21 planted faults failed to compile because the machine's disk had filled up with other builds::

   FAIL  faults       17 of 21 items passed, 907 s
           fail lost_tag: ... (error run: make exited with 2: make[1]: *** [.../verilated.mk:295: Vbench__pch.h.fast.gch] Error 1 ...
           fail review_r5_no_free_raw_slot: ... fatal error: error writing to /tmp/cc5b0ysO.s: No space left on device ...
   SIGNOFF FAIL zrop8 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The other builds were removed, and ``signoff run signoff/zrop8.toml -j 7 --record --out build/zrop8/signoff/full`` ran again, whole, in the same clone on the same build::

   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  ir           2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 2882 s
   PASS  mutants      2 of 2 items passed, 3188 s
   PASS  clocks       16 of 16 items passed, 3828 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       21 of 21 items passed, 1090 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zrop8: 30 passed; not applicable: frozen, antenna, levels, record

It took 82 minutes on 7 jobs.
The other passed checks are lock, placement, design, size, grid, structure, crossings, equiv, lvs, electrical, parasitics, slack, corners, bench, macros, coverage, rtl, gatesim, power, routing, exceptions, constrained and sdc.
Antenna (the kit has no antenna rules), frozen and levels had nothing to judge.
The goals include the die area of 36,390.5 um2 within the locked goal, and the DRC check ran the kit's deck on 80 of the die's 400 windows, as the sign-off command draws them.

The built layout and views equal those of the trial that the hold margin was judged on: the global-route DEF and the final DEF are identical to it, and the three built views equal the committed ones byte for byte.
The floorplan that the current head builds, with the trial variables of ``zrop8_route_01`` unset, is identical to this run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop8_signoff_02``
     - ``zrop8_signoff_03``
   * - Setup slack, func SS
     - +18.2 ps, into the tag SRAM
     - +35.3 ps, ``u_merge.need_q[1]`` to ``u_tile_cache.merged[0][442]``
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +8.1 and +8.1 ps
     - +8.1 and +8.1 ps
   * - Setup slack, shift SS
     - +1.66 ns
     - +1.66 ns
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 25.4 ps
     - 25.4 ps
   * - Clock skew and mean insertion, ``clk`` at SS
     - 38.1 ps, 376.0 ps
     - 38.1 ps, 376.0 ps
   * - Power of the sustained run, typical
     - 74.00 mW
     - 74.00 mW
   * - Static IR drop, VDD and VSS (limit 3%)
     - 1.51% and 1.21%
     - 1.51% and 1.21%
   * - Die area (goal 36,390.4 to 36,390.7 um2)
     - 36,390.5 um2, no goal
     - 36,390.5 um2, goal met
   * - Synthesized and placed cells, hold buffers
     - 60,336 and 72,044, 1,109
     - 60,336 and 72,044, 1,109
   * - Standard-cell area
     - 10,854.0 um2
     - 10,854.1 um2
   * - Global route overflow, first pass and after the repairs
     - 100 and 94 tracks
     - 100 and 94 tracks
   * - Committed views, rebuilt check
     - not committed
     - 3 of 3 equal
   * - Cycles per hitting quad, mask latency, same tile
     - 2.000, 11, 4
     - 2.000, 11, 4
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
   * - Mutants, all and control
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
   * - Planted faults caught
     - 21 of 21
     - 21 of 21
   * - Router violations, DRC
     - 0, clean on 80 of 400 windows
     - 0, clean on 80 of 400 windows

The placement is that of ``zrop8_signoff_02``, and so is every figure up to the routed hold repair.
The repair placed the same number of hold cells with 30 ps of setup kept, and the worst path of ``zrop8_signoff_02``, into the tag SRAM's address pins, now meets setup by 40.7 ps.
Its second path is now the worst, unchanged at +35.3 ps::

   0.0353  Startpoint: u_merge.need_q[1]$_DFF_P_                 Endpoint: u_tile_cache.merged[0][442]$_DFF_P_
   0.0383  Startpoint: g_lane[2].u_lane.stored_terms[0]$_DFF_P_  Endpoint: g_lane[2].u_lane.old_depth[5]$_DFF_P_
   0.0388  Startpoint: g_lane[3].u_lane.stored_terms[0]$_DFF_P_  Endpoint: g_lane[3].u_lane.old_depth[3]$_DFF_P_

A path into an SRAM is an estimate, since the SRAM views are typical only.

Project scripts
---------------

Each ran in the first call, on the routed layout of this run, and each passed but the four-state testbench, which reports its listed miss as open.

===========================================  ==================================================================================
Script                                       Result
===========================================  ==================================================================================
``make check-skew``                          PASS, ``axi_clk`` mean minus ``clk`` mean -3.8 ps at SS and +9.2 ps at FF (limit 30)
``make check-floorplan``                     PASS
``make check-scan-shift``                    PASS, 16 chains of 12,988 flops loaded and unloaded
``make check-reset-x`` (RTL and routed)      PASS on both, every control output known in 400 cycles
``make check-power``                         PASS, idle 3.9% (1.383 mW) and quarter load 33.3% (11.742 mW) of 35.260 mW
``make check-vt-utilization``                PASS, SLVT 9.87% of the routed netlist (7,111 of 72,044 cells)
``make check-bench-4state``                  OPEN, 10 of 11 runs pass, ``axi_reset`` fails as listed in ``signoff/pending``
``make views-check``                         PASS, every port within 10 ps of flat timing
===========================================  ==================================================================================

Each script name above is given without ``BUILD=zrop8``, which the call set for all of them.
The call itself ended with status 1, from the first sign-off verdict.

What stays open
---------------

The sign-off command passes, but the eight-lane build is not signed off.
Run ``axi_reset`` of the four-state testbench still fails on the race in the locked testbench, and stays listed in ``signoff/pending`` until the locked testbench takes ``runs/axi_reset_race_01.patch`` (`axi_reset_race_01 <axi_reset_race_01.rst>`_).
Global routing still ends with 100 tracks over capacity, which the detailed router clears (`zrop8_route_01 <zrop8_route_01.rst>`_).
The clean rerun of sign-off reused the first call's build rather than a second clean clone, because the layout and views had been shown to repeat exactly.
