Whole sign-off of the core logic reset that waits for the AXI readies
=====================================================================

``make signoff`` ran once from a clean clone of commit ``6b17ef5``, with the locked limits beside it and ``build`` pointing to an empty folder.
The commit holds the lock's testbench with run ``axi_core_reset_edges`` as an ordinary run, the core logic reset that waits for ``core_ready_q`` (``7c1ba8d``), the reset skew check and its fault (``f930b01``), and the three mends that `signoff_12 <signoff_12.rst>`_ called for: the hand-off views of these layouts, the ECO's second random-state seed as an extra bench, and the fault patch's first line.
In that one call the layouts and views of ``zrop`` and ``zrop8`` were rebuilt from synthesis side by side, then those of ``zrop8_eco1``, at 6, 8 and 8 threads.
``signoff run signoff/BUILD.toml --record`` then ran whole for ``zrop8_eco1`` and ``zrop`` side by side on 7 jobs each, each followed by the project's scripts, and for ``zrop8`` on 10 jobs once ``zrop`` had ended.
The call started at 18:59 and ended at 20:42 with status 0, after 103 minutes, of which about 11 were the three layouts and views; CI shared the machine during the run of ``zrop8``.
The layouts are byte for byte those of ``signoff_12``, and the committed views equal the rebuilt ones.

.. image:: signoff_13_zrop8.png
   :width: 100%

The picture is the routed layout of ``zrop8`` of this run (``make route-picture BUILD=zrop8``). Those of ``zrop`` and ``zrop8_eco1`` are ``signoff_13_zrop.png`` and ``signoff_13_zrop8_eco1.png``.

Verdicts
--------

``zrop8``, which ran alone::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    5 of 5 items passed, 143 s
   PASS  slack        45 of 45 items passed, 551 s
   PASS  bench        16 of 16 items passed, 807 s
   PASS  coverage     3 of 3 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  faults       23 of 23 items passed, 574 s
   SIGNOFF PASS zrop8: 30 passed; not applicable: frozen, antenna, levels, record

``zrop`` and ``zrop8_eco1``, whose lines the log interleaves, both passed every check that they ran, and the faults and verdict lines name them::

   PASS  faults       20 of 20 items passed, 584 s
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       25 of 25 items passed, 844 s
   SIGNOFF PASS zrop8_eco1: 30 passed; not applicable: frozen, antenna, levels, record

The record check wrote its figures to ``runs/signoff.csv``, which is committed with this record.
Frozen, antenna and levels have nothing to judge in these configurations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``
     - ``zrop8``
     - ``zrop8_eco1``
   * - Setup, func at SS
     - +41.3 ps
     - +37.7 ps
     - +41.7 ps
   * - Hold at FF, func and shift
     - +8.1 ps
     - +6.5 ps
     - +8.1 ps
   * - Removal from ``rst_n`` or ``axi_rst_n`` in shift at FF
     - +21.0 ps
     - +31.8 ps
     - +32.9 ps
   * - Synthesized and placed cells
     - 51,862 and 61,874
     - 60,010 and 71,524
     - 59,939 and 71,344
   * - Global route overflow after repairs
     - 113 tracks
     - 126 tracks
     - 57 tracks
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
     - 99.4% and 98.7%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Static IR drop, worst rail
     - 2.38% (VDD)
     - 1.51% (VDD)
     - 1.51% (VDD)
   * - Idle and quarter load against full load
     - 5.0% and 31.5%
     - 4.0% and 33.3%
     - 3.8% and 33.2%

Worst paths::

   zrop        setup/func/SS  0.041289 ns, u_tile_cache.job_set[1]$_DFFE_PP_/QN to u_tile_cache.u_tag_sram.u_macro/addr_in[0]
   zrop        hold/func/FF   0.008137 ns, g_lane[2].u_lane.incoming_depth[18]$_DFF_P_/QN to u_tile_cache.merged[0][177]$_DFF_P_/SI
   zrop8       hold/func/FF   0.006492 ns, quad_stencil_ref[5] to u_quad_in.g_entry[0].entry[93]$_DFF_P_/D
   zrop8_eco1  setup/func/SS  0.041688 ns, u_merge.first_q[0]$_DFF_P_/QN to u_tile_cache.merged[0][476]$_DFF_P_/D

The shift-mode hold path of ``zrop`` from ``rst_n`` to ``core_ready_q``, which kept 3.3 ps in ``signoff_11``, no longer exists, and every hold check keeps the block's margin of 6 ps.
In ``zrop8`` the worst hold is an input path at +6.5 ps, 0.5 ps over that margin.

The project's scripts passed for every build: the clock skew script, the floorplan and scan-rule check, scan shift through all 16 chains, the four-state reset check on the RTL and the routed netlist, the reset skew check on the RTL and the routed netlist (873 points, no fault), power ratios, SLVT share and utilization, every testbench run in the four-state simulator (12 of 12 in each build), and the views read back against flat timing, every port within 10 ps (at most 8.4 ps apart, ``zrop``, SS hold of ``quad_valid``).

Not run here
------------

``--release`` was not run.
The ECO's second random-state seed runs only as an extra bench, in coverage and mutants, and the four-state check runs twelve runs for the ECO without it.
