Whole sign-off of the frozen eight-lane build
=============================================

``make signoff-build BUILD=zrop8 SIGNOFF_JOBS=7 FLOW_THREADS=8`` ran from a clean clone of commit ``5d7c68d``, with the locked limits beside it.
That commit holds the RTL frozen at ``99dd518``, the outline fixed in ``flow/zrop8.mk`` and the tag SRAM's own M5 straps.
The call rebuilt the layout from synthesis and its hand-off views, ran ``signoff run signoff/zrop8.toml`` whole on 7 jobs with ``--record`` in 70 minutes, and then the project's scripts.
A CI run on another clean clone shared the machine for its first 20 minutes.

.. image:: zrop8_signoff_02.png
   :width: 100%

Verdict
-------

::

   PASS  ir           2 of 2 items passed, 3400 s
   PASS  gatesim      22 of 22 items passed, 3476 s
   PASS  drc          3 of 3 items passed, 3832 s
   PASS  clocks       16 of 16 items passed, 4196 s
   PASS  mutants      2 of 2 items passed, 4215 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       21 of 21 items passed, 1236 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zrop8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other passed checks are lock, placement, design, size, grid, structure, crossings, equiv, lvs, electrical, parasitics, slack, corners, bench, macros, coverage, rtl, power, routing, exceptions, constrained and sdc.
Antenna (the kit has no antenna rules), frozen, rebuilt and levels had nothing to judge, since the configuration lists no frozen design and no committed views.
The DRC check ran the kit's deck on 80 of the die's 400 windows, as the sign-off command draws them.

The IR drop that failed `zrop8_signoff_01 <zrop8_signoff_01.rst>`_ now reads 1.51% on VDD and 1.21% on VSS::

   VDD  Worstcase IR drop: 1.06e-02 V   Percentage drop: 1.51 %
   VSS  Worstcase IR drop: 8.48e-03 V   Percentage drop: 1.21 %

The worst point is still the tag SRAM, at 10.6 mV, now level with the east outer stripe at 10.3 mV.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop8_signoff_01``
     - ``zrop8_signoff_02``
   * - Setup slack, func SS
     - +24.1 ps
     - +18.2 ps
   * - Hold slack at FF, func and shift (block margin 6 ps)
     - +7.9 and +7.9 ps
     - +8.1 and +8.1 ps
   * - Setup slack, shift SS
     - +1.66 ns
     - +1.66 ns
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 26.5 ps
     - 25.4 ps
   * - Clock skew, ``clk``
     - 39.3 ps
     - 38.1 ps
   * - Power of the sustained run, typical
     - 73.98 mW, of which 54.20 mW in the SRAMs
     - 74.00 mW, of which 54.20 mW in the SRAMs
   * - Static IR drop, worst rail (limit 3%)
     - 3.20% (22.4 mV), fails
     - 1.51% (10.6 mV)
   * - Synthesized and placed cells
     - 60,336 and 72,383 (1,059 hold buffers)
     - 60,336 and 72,044 (1,109 hold buffers)
   * - Standard-cell area, utilization
     - 10,876.9 um2, 56.5%
     - 10,854.0 um2, 56.4%
   * - Global route overflow, first pass
     - 97 tracks
     - 100 tracks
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
     - not run
     - 21 of 21
   * - Router violations, DRC
     - 0, clean on 80 of 400 windows
     - 0, clean on 80 of 400 windows

The placement differs from the first pass only by the tag SRAM's straps, which block a few M5 tracks over it.
Setup moved from +24.1 to +18.2 ps, and the worst path now ends at the tag SRAM's inputs, where the first pass had a merged-line register. The cause was not traced::

   0.0182  Startpoint: u_tile_cache.job_set[0]$_DFFE_PP_  Endpoint: u_tile_cache.u_tag_sram.u_macro
   0.0353  Startpoint: u_merge.need_q[1]$_DFF_P_        Endpoint: u_tile_cache.merged[0][442]$_DFF_P_
   0.0382  Startpoint: g_lane[2].u_lane.stored_terms[0]  Endpoint: g_lane[2].u_lane.old_depth[5]

A path into an SRAM is an estimate, since the SRAM views are typical only.

Project scripts
---------------

Each ran in the same call, on the routed layout of this run, and the call ended with status 0.

===========================================  ==================================================================================
Script                                       Result
===========================================  ==================================================================================
``make check-skew``                          PASS, ``axi_clk`` mean minus ``clk`` mean -3.8 ps at SS and +9.2 ps at FF (limit 30)
``make check-floorplan``                     PASS, 16 chains of 860 or 861 and 84 flops, ``scan_en`` on a tree of 747 nets
``make check-scan-shift``                    PASS, 16 chains of 12,988 flops loaded and unloaded
``make check-reset-x`` (RTL and routed)      PASS on both, every control output known in 400 cycles
``make check-power``                         PASS, idle 3.9% (1.383 mW) and quarter load 33.3% (11.742 mW) of 35.259 mW
``make check-vt-utilization``                PASS, SLVT 9.87% of the routed netlist, 55.30% after the first placement
``make check-bench-4state``                  OPEN, 10 of 11 runs pass, ``axi_reset`` fails as listed in ``signoff/pending``
``make views-check``                         PASS, every port within 10 ps of flat timing
===========================================  ==================================================================================

Each script name above is given without ``BUILD=zrop8``, which the call set for all of them.

What stays open
---------------

The sign-off command passes, but the eight-lane build is not signed off.
Run ``axi_reset`` of the four-state testbench still fails on the race in the locked testbench (`zrop8_signoff_01 <zrop8_signoff_01.rst>`_), and stays listed in ``signoff/pending``.
The locked limits of ``zrop8`` hold no die-area goal yet, and the eight-lane views are neither committed nor compared by a rebuilt check.
