Hand-off views read back against flat timing
============================================

This run builds the hand-off views with ``make views`` from the layout that ``make final`` gives at commit ``9932963`` (the flow of `route_07 <route_07.rst>`_), and reads each of them once as the chip team would, with ``make views-check``.
Two faults of the first timing models were found this way and fixed in their generation.

Abstract
--------

The abstract was read into a 400 x 300 um die with the block placed as a macro at (84.036, 77.040) um, the top-level pins placed on the die edges, and all 1,118 nets routed to the block's pins::

   Views: 280 signal pins on the north edge on M5
   Views: 562 signal pins on the south edge on M5
   Views: 147 signal pins on the east edge on M6
   Views: 129 signal pins on the west edge on M6
   Views: VDD pin on M9
   Views: VSS pin on M9
   Views: obstructions cover the whole block on M1, M2, M3, M4, M5, M6, M7, M8
   Views: 0 routing violations on the nets to the block's pins

The pin counts and sides are those of the integration notes.
The default abstract, which grows and merges the shapes, covered M1 to M7 with 8,076 separate rectangles and gaps between them, so the abstract obstructs every routing layer up to M8 over the whole block and leaves M9 to the VDD and VSS pins.

Timing models
-------------

Each port's worst setup and hold slack through a model was set beside the flat netlist with its SPEF at the same corner, both under the stand-alone constraints of that corner.

The first models read every output optimistic on setup and hold alike, by up to 37 ps at SS and 19 ps at FF.
The model writer takes the derates into the setup and hold checks of the inputs, but not into the clock-to-output arcs, whose early and late tables came out identical to a model written with no derate at all.
The generation now scales every delay table of the model by the constraints' derates, 0.95 for the early tables and 1.05 for the late ones, and its clock tree paths then equal flat timing (272.5 and 360.7 ps at SS).

The model writer also drops exceptions that name ``-to`` points, so the false path from the core reset synchronizer to the AXI ready outputs became a ``clk`` arc on those pins, and a top-level analysis read ``axi_awready`` at -307.7 ps of setup against +557.5 ps flat.
The generation now cuts those paths with ``set_disable_timing`` at the three gate inputs where they join the AXI logic, which it finds from the fan-out of the synchronizer and the fan-in of the ports::

   Views: core reset paths to the AXI ready outputs cut at _078341_/B _078342_/B _078343_/B
   Views: 1952 delay tables scaled by 0.95 (early) and 1.05 (late)

A model written with the driving cell left on the clock ports was identical to the one without it, so that trap does not apply to this version of the tool.
The tables give the unscaled model with the cut in place.
It now serves as the bad input of the check, which ``make views-check-bad`` sees fail on 972 port figures at SS.

.. list-table:: Slack through the SS view minus flat slack (ps)
   :header-rows: 1

   * - Port
     - Setup, unscaled
     - Setup, final
     - Hold, unscaled
     - Hold, final
   * - ``quad_valid`` (in)
     - +2.0
     - +2.0
     - -2.2
     - -2.2
   * - ``l2_wr_credit`` (in)
     - -8.8
     - -8.8
     - +6.8
     - +6.8
   * - ``axi_awvalid`` (in, ``axi_clk``)
     - 0.0
     - 0.0
     - -0.1
     - -0.1
   * - ``mask_valid`` (out)
     - +31.1
     - -2.7
     - +31.2
     - +1.9
   * - ``xbus_out_data[10]`` (out)
     - +33.6
     - -3.0
     - +36.9
     - +1.9
   * - ``axi_rdata[0]`` (out, ``axi_clk``)
     - +25.4
     - -0.7
     - +24.4
     - 0.0
   * - ``axi_awready`` (out, ``axi_clk``)
     - +30.3
     - -0.6
     - +26.4
     - 0.0
   * - Worst of 1,072 ports
     - +33.6
     - -8.8
     - +36.9
     - +6.8

.. list-table:: Slack through the FF view minus flat slack (ps)
   :header-rows: 1

   * - Port
     - Setup, unscaled
     - Setup, final
     - Hold, unscaled
     - Hold, final
   * - ``quad_valid`` (in)
     - +1.8
     - +1.8
     - -2.1
     - -2.1
   * - ``l2_wr_credit`` (in)
     - -4.3
     - -4.3
     - +3.7
     - +3.7
   * - ``mask_valid`` (out)
     - +15.2
     - -2.5
     - +17.9
     - +1.8
   * - ``xbus_out_data[10]`` (out)
     - +15.2
     - -2.6
     - +19.0
     - +1.9
   * - ``axi_rdata[0]`` (out, ``axi_clk``)
     - +13.5
     - -0.1
     - +13.0
     - -0.1
   * - ``axi_awready`` (out, ``axi_clk``)
     - +15.9
     - -0.3
     - +13.9
     - -0.1
   * - Worst of 1,072 ports
     - +15.9
     - -4.3
     - +19.0
     - +3.7

The check's summary on the final models::

   Views: SS setup, 1072 ports, view minus flat at most -8.8 ps (l2_wr_credit)
   Views: SS hold, 1072 ports, view minus flat at most +6.8 ps (l2_wr_credit)
   Views: FF setup, 1072 ports, view minus flat at most -4.3 ps (l2_wr_credit)
   Views: FF hold, 1072 ports, view minus flat at most +3.7 ps (l2_wr_credit)
   Views: PASS, every port within 10 ps of flat timing

The integration notes stated no tolerance, so one was set at 10 ps: about 1% of the ``clk`` period and close to the hold uncertainty of 8 ps, so that a view error cannot hide a real miss beyond the block's own margin.
The largest remaining difference is on ``l2_wr_credit``, whose port net carries 21 fF of wire.
A top-level timer sees that wire as a lumped load on its own driver, which then reads 33 ps where flat timing reads 22 ps, so the view is 8.8 ps pessimistic on setup and 6.8 ps optimistic on hold at SS.

The reset inputs stand outside the comparison.
Their bound of one period with ``-ignore_clock_latency`` reads 306.9 ps looser through the SS view and 164.9 ps through the FF view, because the model's arcs for these pins hold the clock insertion delay.
The integration notes tell the chip team to time them against the clocks or from the netlist.

Stand-alone constraints
-----------------------

The same ports were timed flat under the stand-alone SDC and under the project's own constraints, in both modes.
Inputs agree within 0.1 ps.
Outputs are stricter under the stand-alone SDC, by a median of 9.0 ps and at most 51.1 ps at SS, and by 4.4 and 26.3 ps at FF, because a plain output delay earns no clock reconvergence credit for the tree that the launching register shares with the reference register.
No port is looser by more than 0.1 ps.

Rebuilt views and repeatability
-------------------------------

The committed ``views/zrop.lef``, ``views/zrop_ss.lib`` and ``views/zrop_ff.lib`` were compared with the built ones by ``signoff run signoff/zrop.toml --only lock,design,rebuilt -j 4``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  design       14 of 14 items passed, 46 s

The check reads the files that ``make views`` left in ``build/views`` and builds nothing.
A built Liberty value moved by 2% and a changed LEF size each failed it, and a missing built file failed it as an error.
Two builds of the views, on 4 and on 2 threads, gave files identical byte for byte.

Not run
-------

The whole sign-off and ``make signoff`` were not run on this change.
The views were read with the place-and-route tool's own timer, and the open OpenSTA only parsed both models.
Flat timing used the flow's extraction, not sign-off's own.
The top-level routing was judged by the router's violation count alone, and no GDS was merged at a top level.
Shift has no timing model, and its stand-alone constraints were checked only against the project's shift constraints on the flat netlist.
