Whole sign-off of route_06
==========================

``make signoff`` ran from a clean clone of commit ``e521f41``, which rebuilt the layout of `route_06 <route_06.rst>`_ from synthesis and ran ``signoff run signoff/zrop.toml`` whole on 8 jobs with ``--record``.
The clone had no locked limits beside it, so the lock check had nothing to compare.
The rebuild took about 5 minutes and the sign-off run about 50.

Verdict
-------

::

   FAIL  bench        13 of 14 items passed
         fail run/test=core_reset: BENCH FAIL, after: ERROR: read of 004 answered 0, expected 2
   ERROR coverage     1 of 2 items passed
   FAIL  gatesim      18 of 20 items passed
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 10 exceptions match no path in any mode: set_max_delay at constraints/zrop_func.sdc:103
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL zrop (not signed off): 21 passed; failed: bench, coverage, gatesim, exceptions; open: mutants, goals

The reset crossings, which failed in `signoff_01 <signoff_01.rst>`_, now pass with 3 crossings under each reset entry, and the structure check passes with the register map's ``[[allow]]`` entries.
Slack, clocks (port skew 44.0 ps against 45.5 ps), electrical, DRC, LVS, power (70.1 mW) and IR drop (1.04%) pass.

Causes and what follows
-----------------------

The clone held the testbench from before the reset rework.
Its ``core_reset`` run still expected SLVERR for a STATUS read that the core now answers in the two edges before its logic enters reset, which the interface allows, so the same failure appears in bench, coverage and both gate-level netlists.
The testbench was brought to the new reset and state-write rules afterwards.

The bound from ``rst_n`` to the AXI ready outputs matched no path, because the raw reset now reaches those outputs only through the asynchronous set of the port chain, which the timer does not trace.
The bound was removed.

The mutant check stayed open, since its run with no mutant on still hung, and the throughput limit of 2.0 cycles stays open as before.
