Whole sign-off after the tag-write change
=========================================

``make signoff`` ran from a clean clone of commit ``bbdd2e7``, with the locked limits beside it.
Against `signoff_02 <signoff_02.rst>`_ this commit writes the fill's tag halves through a select, drops the dead reset bound, and carries the testbench's new reset, drain and case phases.
Synthesis gave 52,042 cells, and the flow took about 5 minutes.

Verdict
-------

::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.064633 ns (at most 0.04545), u_quad_in.tail_ptr[0]$_SDFFE_PP0P_/CLK at 0.4181, mean 0.3535; 6 of 2071 port registers over
   OPEN  goals        2 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL zrop (not signed off): 26 passed; failed: clocks; open: goals

Every other check passed, among them bench, coverage, gatesim (22 of 22), mutants (28 of 30 and 14 of 20 caught), equiv, rtl, crossings, slack (setup +36.3 ps at SS, hold +11.5 ps at FF), DRC and LVS.

Cause
-----

The 32 late registers hang below one branch of the ``clk`` tree, which the tree builder made of single-fanout buffers::

   clkbuf_4_3__f_clk/Y (BUFx24)   244.6
   clkbuf_5_8_0_clk/Y  (BUFx2)    278.5
   clkbuf_6_4_0_clk/Y  (BUFx3)    309.4
   clkbuf_7_5_0_clk/Y  (BUFx2)    348.4
   clkbuf_8_3__f_clk/Y (BUFx2)    383.5
   clkbuf_leaf_61_clk/Y (BUFx4f)  415.2   u_quad_in.tail_ptr[0] clock pin

They include the quad input's pointers and the L2 credit and pending-write counters, which are port registers, and they arrive 65 ps after the mean with derates, against a limit of 5% of the period.
The skew script of this run read the ``clk`` registers from 343.3 to 418.7 ps at SS.
`route_07 <route_07.rst>`_ speeds up that branch after detailed routing.

The project's own scripts after the sign-off were stopped during the skew check and did not finish in this run.
