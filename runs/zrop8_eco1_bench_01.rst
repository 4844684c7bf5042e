Testbench of functional ECO 1 on the released and the patched RTL
==================================================================

The testbench and reference-model patch of ``zrop8_eco1`` (commit ``ba34bea``) adds run ``counter_alias`` to the eleven runs of ``zrop8``.
It was run on the released RTL, that is the copy with the testbench patch alone, before the RTL patch was committed, and then on the copy with both patches.

The released-RTL run was::

   make eco-checkout-anew ECO_PATCHES=eco/zrop8_eco1/testbench.patch
   signoff run signoff/zrop8_eco1.toml --only lock,design,bench -j 4 --out build/zrop8_eco1/signoff/bench-released

Results
-------

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs of ``zrop8``
     - ``counter_alias``
     - Where
   * - Released RTL, new testbench
     - 11 of 11 BENCH PASS
     - BENCH FAIL
     - The run above, sign-off's simulator
   * - Released RTL and the ECO's RTL patch
     - 11 of 11 BENCH PASS
     - BENCH PASS
     - Bench check of the whole sign-off run `signoff_09 <signoff_09.rst>`_
   * - The same, alias reads loading 0
     - 11 of 11 BENCH PASS
     - BENCH FAIL
     - Fault ``eco1_alias_loads_zero`` of each whole sign-off run; in ``signoff_09`` the first error was ``QUAD_COUNT_RC read 15 (address handshake at edge 1077) read 16, expected 17, the events that entered at edges 1040 to 1077``

The lock and design checks passed, and the bench check passed 15 of its 16 items.
On the released RTL every alias address is unmapped, so the first alias read fails at once::

   PHASE alias_idle at cycle 55
   ERROR: QUAD_COUNT_RC read 0 (address handshake at edge 69) answered 2, expected OKAY
   ERROR: MISS_COUNT_RC read 1 (address handshake at edge 77) answered 2, expected OKAY

With both patches the run ends with its coverage of the read boundaries and the totals, here in the bench check of ``signoff_09``::

   alias_final: 1927 counter reads judged, 1922 with a value, 9 clears placed, 3 core reset ends, 31 expansions
   alias_final: QUAD_COUNT_RC reads with an event entering at the handshake edge 19, at the edge after it 13
   alias_final: MISS_COUNT_RC reads with an event entering at the handshake edge 10, at the edge after it 7
   alias_final: WRITEBACK_COUNT_RC reads with an event entering at the handshake edge 9, at the edge after it 10
   alias_final: PASS_COUNT_RC reads with an event entering at the handshake edge 14, at the edge after it 21
   BENCH PASS

The run fails if any of these counts is 0, so both sides of every read's boundary are reached.
The four-state simulator gives the same split. On the copy with the testbench patch alone, at commit ``2fd743a``::

   make eco-checkout-anew ECO_PATCHES=eco/zrop8_eco1/testbench.patch
   make check-bench-4state BUILD=zrop8_eco1

ran the eleven runs of ``zrop8`` to a pass and ended::

   run_bench: [12/12] test=counter_alias FAIL after 3.5 s: 2279 error lines, first: ERROR: QUAD_COUNT_RC read 0 (address handshake at edge 69) answered 2, expected OKAY; last line is not BENCH PASS: BENCH FAIL
   run_bench: FAIL, 1 of 12 runs failed: test=counter_alias; logs in build/zrop8_eco1/scripts/bench_4state/default

With both patches the same check is one of the project's scripts of each whole sign-off run of the ECO.

Weaknesses
----------

* The edge at which a clear is applied is not visible at the ports. The run infers it from the reads that fit, and only PASS_COUNT has events around a clear, so the clear sweep reads PASS_COUNT_RC alone and the other four counters are only checked for consistency around a clear.
* The sweep releases held masks 8 cycles after the first release, to match the drain timing of this design. If the drain changes, the sweep's uniqueness check fails rather than passing.
* EXPAND_COUNT has no port event and is checked within its bounds. Seven reads of the traffic phase fell inside an expansion's window and accepted either count; its totals are exact at quiet points.
* The core-reset phase uses tiles that cannot expand, so EXPAND_COUNT across a core reset is only checked as 0.
* A read cut by a reset in test mode (``test_mode`` at 1, ``scan_en`` at 0) is not exercised.
