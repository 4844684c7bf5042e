AXI readies under a core reset: testbench patch, RTL change and reset window
============================================================================

Up to release 2.0 and the ECO's sign-off in ``signoff_09``, the AXI readies were ANDed with the core port reset, which falls as soon as ``rst_n`` falls, and the engine's handshakes were formed from those output-level readies.
A fall of ``rst_n`` just before an ``axi_clk`` edge then reached the master and each handshake register on its own untimed path, and a core reset does not reset the AXI domain, so the register bus could hang until an AXI reset (review table, A1).
Zero-delay simulation cannot show the race, because the fall reaches every register at the same time there, but it shows the readies falling between ``axi_clk`` edges, which is what the new run checks.

The testbench patch ``tests/bench/axi_core_reset.patch`` (commit ``0b8dea3``) was written from the interface's rule before the RTL change, by an author who did not write that change.
It was run on the RTL before the change at ``0b8dea3`` and after it at ``1d2d4d5``, each time on a clean clone::

   make check-bench-patched BUILD=zrop
   make check-bench-patched BUILD=zrop8
   make check-bench-patched BUILD=zrop8_eco1

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit and build
     - Released runs on the patched copy
     - ``axi_core_reset_edges``
   * - ``0b8dea3``, ``zrop`` and ``zrop8``
     - 11 of 11 BENCH PASS
     - BENCH FAIL, 41 error lines
   * - ``1d2d4d5``, ``zrop`` and ``zrop8``
     - 11 of 11 BENCH PASS
     - BENCH PASS
   * - ``1d2d4d5``, ``zrop8_eco1``
     - 12 of 12 BENCH PASS, ``counter_alias`` among them
     - BENCH PASS

Before the change the run fails at its first point, a write offered as ``rst_n`` falls 1 ps after an ``axi_clk`` edge::

   run_bench: [11/12] test=axi_core_reset_edges FAIL after 0.4 s: 41 error lines, first: ERROR: cycle 67:
   axi_awready went 0 at 60.450 ns, 0.001 ns after the last rising edge of axi_clk, between its edges (rst_n 0)

After it, the run ends the same way in all three builds::

   functional mode: 48 AW, 72 W and 36 AR handshakes at the first axi_clk edge after rst_n fell
   test mode: 0 AW, 0 W and 0 AR handshakes at the first axi_clk edge after rst_n fell
   test mode: 30 falls of rst_n checked, 90 ready falls with rst_n
   177 address offers held while the port was closed, 2323 ready changes watched, 163 core resets
   BENCH PASS

The run fails if the sweep never takes AW, W and AR at the first edge after the fall or never holds an address back, so these counts are what the checks judged.
Sign-off's bench, coverage and mutants on the patched copy (``make function-patched``) passed for each build at ``1d2d4d5``, in sign-off's simulator with the new run as an extra testbench: 99.3% of lines and 98.7% of branches (99.4% and 98.7% for ``zrop8_eco1``), 29 of 30 mutants and 16 of 20 in control logic, with the five survivors of release 2.0.

Checks of the test
------------------

Each copy below of the RTL at ``1d2d4d5`` with one change was run through the new run at 6 lanes, the first and the fourth at 8 lanes as well, and each failed as shown.

.. list-table::
   :header-rows: 1

   * - Copy
     - First error
   * - ``tests/cases/axi_readies_fall_with_rst_n.patch``, the readies of release 2.0 (also sign-off fault ``axi_readies_fall_with_rst_n``)
     - ``axi_awready went 0 at 60.450 ns, 0.001 ns after the last rising edge of axi_clk, between its edges``
   * - Readies closed one ``axi_clk`` edge late
     - ``AXI ready high (aw 0 w 0 ar 1) from the second axi_clk edge after rst_n fell, before the core reset ended``
   * - A cut write answered OKAY
     - ``write of 010 answered 0, expected 2``
   * - Registered readies in test mode too (``(core_rst_n | ~test_mode)`` replaced by 1)
     - ``AXI ready still high in test mode just after rst_n fell (aw 1 w 1 ar 1)``
   * - Readies that follow ``rst_n`` in test mode as it rises
     - ``axi_awready went 1 at 11524.807 ns in test mode before the core reset ended``

These copies were made by hand in the patch author's build folder and are not kept, except the first, which sign-off plants in every whole run.

Released testbench after the change
-----------------------------------

The released testbench fails run ``core_reset`` on the changed RTL, in sign-off's simulator and in the four-state simulator alike::

   PHASE axi_across_core_reset at cycle 5079
   ERROR: cycle 5081: AXI address accepted before the core reset ended
   ERROR: read of 004 answered 2, expected 0
   ERROR: cycle 5103: write of 010 answered 2, expected 0

It counts the core as in reset from the first ``clk`` edge after ``rst_n`` falls.
A ready that changes only on ``axi_clk`` edges cannot close before that edge when ``rst_n`` falls just before it, so no RTL can meet both that check and the interface's rule, and the patched testbench replaces it with the interface's rule.
The other ten runs pass.
``signoff/pending`` lists the run, its gate-level runs, and coverage and mutants, which sign-off judges only when every run passes.

Reset window
------------

The fall of ``rst_n`` reaches ``core_ready_q`` through the port chain's asynchronous set and two gates, and ``u_sample1`` of the core synchronizer directly, so a fall just before an ``axi_clk`` edge can reach ``u_sample1`` in time for that edge and ``core_ready_q`` only for the next.
The core logic then enters reset at the next ``axi_clk`` edge while the readies are still high there (review table, A3).
``make reset-window`` (``scripts/core_reset_window.tcl``) times the latest fall that each register takes at an edge, from the routed layout and its extraction with the asynchronous arcs timed, at 1d2d4d5::

   Window: u_core_reset.u_sample1/D clock arrival 321.7 ps, fall arrival 199.6 ps, setup 1.7 ps, latest fall 120.4 ps
   Window: u_csr.u_axi.core_ready_q$_DFF_P_/D clock arrival 336.0 ps, fall arrival 293.3 ps, setup 27.7 ps, latest fall 15.0 ps

.. list-table::
   :header-rows: 1

   * - Build
     - Window at SS
     - Window at FF
   * - ``zrop``
     - 105.4 ps (15.0 to 120.4 ps about the ideal edge)
     - 48.4 ps
   * - ``zrop8``
     - 154.7 ps (-85.3 to 69.4 ps)
     - 85.6 ps
   * - ``zrop8_eco1``
     - 118.0 ps (4.6 to 122.6 ps)
     - 56.4 ps

The layouts measured are those of the working build, whose final DEFs are identical to those of the clean clone of ``1d2d4d5`` in `signoff_10 <signoff_10.rst>`_.
No simulation reaches this window, and nothing here measures metastability of either register.
