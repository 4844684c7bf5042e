Run core_reset in the four-state simulator
==========================================

Run ``core_reset`` passed in sign-off's two-state simulator and failed in the project's four-state simulator with 26 errors, all in its test-mode part.
The cause was in the testbench, and no design fault was found.
The fix is commit 5a16f00, and the RTL is unchanged.

First failing check
-------------------

The four-state run of the release 1.0 testbench failed at the first core reset taken with ``test_mode`` high::

   cycle 7700: first cycle after the core reset, quad_valid 1 xbus_in_valid 1 axi_arvalid 0
   ERROR: cycle 7746: quad accepted before the core reset ended
   core reset of 6 cycles ends at cycle 7746 (axi_clk 0), 7 masks skipped so far
   read of 004, rst_n low 0 cycles after the address in test mode: response 2 data 00000000, not offered
   ERROR: mask 0000 transferred with no quad outstanding

Every later error followed from it.
The testbench refused the quad, so its scoreboard missed it, the mask came back unclaimed and the cut reads of ``QUAD_COUNT`` expected one quad too few.
The last two errors came from the crossing-bus check once the checks were back on after the test-mode sweep.

A trace of the same edges, printed by a copy of the testbench at each rising edge of ``clk``, showed the quad driven in the same step as the reset release (times in ps)::

   DBG  cycle 7745 rst_n 0 tm 1 qv 0 qr 0 ready_q 1 prst 0 lrst 0 che 0
   DBGC t=7039801 rst_n 1 qv 1 qr 1
   DBG  cycle 7746 rst_n 1 tm 1 qv 1 qr 1 ready_q 1 prst 1 lrst 1 che 2

In the two-state simulator the same quad was offered one edge later, after the testbench's own count (``che``) had reached 3::

   DBGC t=7037074 rst_n 1 qv 0 qr 1
   DBG  cycle 7743 rst_n 1 tm 1 qv 0 qr 1 ready_q 1 prst 1 lrst 1 che 2
   DBGC t=7037983 rst_n 1 qv 1 qr 1
   DBG  cycle 7744 rst_n 1 tm 1 qv 1 qr 1 ready_q 1 prst 1 lrst 1 che 3

Cause
-----

With ``test_mode`` high the reset synchronizer passes ``rst_n`` straight to the logic reset and to the port gate.
``quad_ready`` is ``ready_q`` gated by the port reset, so it rises with ``rst_n``, and at the first rising edge with ``rst_n`` high the quad input's registers leave reset and take the quad.
The Columba-ZROP interface, section Test mode, states the same: the logic leaves reset at the first rising edge with the input high.
The testbench counted that edge as still in reset, one edge late.

The two simulators disagreed because of a race in the testbench.
The reset task planned the first quad after a reset at the last reset edge, in the same time step in which the quad driver samples the plan at that edge.
The four-state simulator resumed the task first and offered the quad with the release, and the two-state simulator ran the driver first and offered it one cycle later.
Only the first order shows the wrong count, so sign-off's runs never saw it.

The crossing-bus check kept the last word that it had seen before the test-mode sweep, in which its checks are off and the bus moves on.
Its "data changed while not valid" check then compared against that stale word.

Fix
---

* In test mode the testbench ends the reset at the first edge with ``rst_n`` high, and a transfer may be taken at that edge.
* The reset task plans the first quad half a cycle before the last reset edge, so that both simulators offer it at the same edge.
  In test mode the quad is then offered with the release and taken at the first edge with ``rst_n`` high.
  The trace copy shows this for all 12 test-mode resets in each simulator, for example the first ones::

     four-state  TRACE cycle 7746: test mode, quad taken at edge 1 with rst_n high, core_high_edges 3
     two-state   TRACE cycle 7670: test mode, quad taken at edge 1 with rst_n high, core_high_edges 3

* The crossing-bus check forgets its last word while the checks are off.

.. list-table::
   :header-rows: 1

   * - Run ``core_reset``
     - Four-state simulator
     - Two-state simulator (sign-off)
   * - Release 1.0 testbench
     - 26 errors, BENCH FAIL
     - BENCH PASS
   * - Commit 5a16f00
     - BENCH PASS
     - BENCH PASS

Every other run passed in both simulators before and after the change.

What was not checked
--------------------

The two simulators still reach the last core reset of the run at different cycles (8371 and 8308).
A later check found why: they evaluate the arguments of a call in opposite orders, and about 20 calls of the testbench draw two random values as arguments of one call, such as a quad and its gap.
From one seed the two simulators therefore offer different stimulus.
Every run passes in both, and the calls were left as they are, which the README lists.
