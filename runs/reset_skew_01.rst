Core reset skew: the AXI readies against the core logic reset
=============================================================

After the AXI ready change of ``6fde883``, two registers took the fall of ``rst_n`` on their own: ``u_sample1`` of the core synchronizer, which starts the logic reset, and ``core_ready_q`` in the AXI engine, which closes the readies.
The fall reaches ``core_ready_q`` later, through the port chain, so where ``rst_n`` fell a little before an ``axi_clk`` edge the logic reset came one ``axi_clk`` edge before the readies closed (review table, A3).
Simulation without delays lets the fall reach every register at once, so no testbench run could show it.

Commit ``7c1ba8d`` makes the core logic reset wait for ``core_ready_q``: the synchronizer ORs its sampled reset with ``core_ready_q`` before the test-mode select, and ``core_ready_q`` samples the sampled reset ANDed with the port chain.
The reset skew check (``f930b01``) was written from the interface's rule by an author who did not write that change.
It lets the fall reach ``u_sample1`` and the port chain up to 600 ps apart in either direction, at 95 phases of an ``axi_clk`` cycle, and fails a ready that is high at an ``axi_clk`` edge at which the core logic reset is asserted.
Because the simulator joins a forced input pin to its whole net, the later copy is made by holding the outputs of the cells that take it.

Commands, at ``f930b01`` with the layouts of that commit in ``build``::

   make check-reset-skew BUILD=zrop          # and BUILD=zrop8, BUILD=zrop8_eco1
   make check-reset-skew-bad
   make check-reset-skew-netlist ROUTED=1    # and BUILD=zrop8, BUILD=zrop8_eco1
   make check-reset-skew-netlist CHECK_NETLIST=<synthesized netlist of 3b026b9> RESET_SKEW_BUILD=build/reset_skew/old_3b026b9
   make reset-window BUILD=zrop              # and BUILD=zrop8, BUILD=zrop8_eco1

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Edges checked in reset
     - Late points
   * - RTL of ``zrop``, ``zrop8`` and ``zrop8_eco1``
     - PASS, each in under 2 s
     - 2,622
     - 55
   * - RTL of ``3b026b9`` (``check-reset-skew-bad``, fault ``reset_logic_before_readies``)
     - FAIL at the 55 late points
     - 2,677
     - 55
   * - Routed netlists of ``zrop``, ``zrop8`` and ``zrop8_eco1``
     - PASS, 3 to 4 s each
     - 2,620
     - 57
   * - Synthesized netlist of ``3b026b9``
     - FAIL at the 57 late points
     - 2,677
     - 57

A late point is one whose readies are still high half a ``clk`` cycle after the first ``axi_clk`` edge after the fall at ``u_sample1``.
On the RTL they are the points whose port chain takes the fall after that edge: none at a skew of 0 or less, and 2, 6, 16 and 31 at +20, +100, +300 and +600 ps.
On a netlist the cell models' 10 ps flop delay adds two at a skew of 0.
The check fails if no point is late or no edge is checked in reset, so these counts are what it judged.
Before the change the logic reset comes one edge earlier at the late points, so more edges are checked in reset.
Before the change every late point fails, for example::

   reset_skew: FAULT at 8372345 ps, point 566 (test_mode 0, fall 1810 ps after an axi_clk edge, skew +20 ps):
   readies open at an axi_clk edge with the core logic in reset, axi_awready 1 axi_wready 1 axi_arready 1
   check_reset_skew: FAIL, 55 faults, first: readies open at an axi_clk edge with the core logic in reset

After it the same points pass, with the readies closing one ``axi_clk`` edge later and the logic reset waiting for them::

   reset_skew: test_mode 0 skew +600 ps: 95 points, 285 edges in reset, 31 late, 0 faults
   reset_skew: test_mode 1: 18 points, 57 edges in reset, 0 faults
   check_reset_skew: PASS, 873 points, 2622 axi_clk edges checked with the core logic in reset, 55 points late, 108 reads and 108 writes answered

Checks of the check
-------------------

Scratch copies of the RTL with one change each failed the check: readies ANDed with the sampled reset ("readies changed to 000 1228 ps after an axi_clk edge"), the test-mode term removed ("readies 111 5 ps after rst_n fell in test mode"), a logic reset blocked after the first reset ("core logic never entered reset"), and a reopen bound of 3 cycles.
With either of the bench's holds removed the check fails as well, on the RTL and on the netlist.
The runner fails on a crash, a missing source, a time-out and an unparsed line.
These copies were not kept.

Window on the layouts
---------------------

``make reset-window`` gives the time before an ``axi_clk`` edge within which a fall reaches ``u_sample1`` at that edge and ``core_ready_q`` only at the next one.
There the readies now fall one ``axi_clk`` edge later and the logic reset waits for them.

.. list-table::
   :header-rows: 1

   * - Build
     - SS
     - FF
   * - ``zrop``
     - 135.5 ps
     - 54.8 ps
   * - ``zrop8``
     - 142.5 ps
     - 57.4 ps
   * - ``zrop8_eco1``
     - 126.4 ps
     - 54.0 ps

Not checked
-----------

The weaknesses of the check are listed in the README, section Open items: the skew is made by holding cell outputs, only the fall is skewed, metastability is not modelled, and the AXI accesses run between resets.
The netlists of ``3b026b9``'s layouts no longer exist on this machine, so the old design was run as its synthesized netlist only.
