First pass to GDS
=================

This run took the six-lane RTL (53,405 cells and 10,482 registers at synthesis) from synthesis through the clock trees, repair, routing and fill to a merged GDS, with the stage hooks of ``flow/`` and the settings of ``flow/config.mk`` as first written.
The whole flow took 5 minutes on 6 threads.

Clock trees
-----------

The SRAM clock pins were taken off ``clk`` before the tree was built and hung on the nearest ungated leaf of the register tree after it.
Most registers sit behind clock gates, so the ungated tree has only 13 leaf nets, and the SRAM pins lie 33 to 106 um from the leaf buffers that now drive them.
The tree builder reported::

   Clock net "clk": Sinks 10396, Latency 325.4 - 355.8 ps, skew 30.4 ps, largest slew at a register 45.3 ps
   Clock net "axi_clk": Sinks 86, Latency 169.0 - 170.2 ps, skew 1.2 ps
   By the timer the registers of clk lie 86.6 ps apart, over all ways and edges, derates included.

Seven ``BUFx4`` pads at the ``axi_clk`` root brought that tree's mean insertion delay from 165.0 ps to 329.6 ps, against 330.7 ps for ``clk``, by the placement estimate with clock wires on M5.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement
     - -8.0
     - not timed
     - ideal clocks, TNS -0.024 ns
   * - Clock tree, before repair
     - -116.1
     - -154.8
     - SDC read again with the tree built
   * - Clock tree, after repair
     - +12.1
     - +15.0
     - 12,688 hold buffers
   * - Global route
     - +23.7
     - +15.0
     - 2,343 more hold buffers, overflow 293 tracks on 276 edges
   * - Detailed route
     - 
     - 
     - 0 violations after 6 optimization passes
   * - Sign-off, func
     - +35.2 (SS)
     - +8.8 (FF)
     - extracted, one corner a session

Global routing ended with 1.1% of the die above what detailed routing can fill, in M4 mostly (48% used), and the router still finished clean.
The routed design holds 19,346 um2 of cells and macros, 59% of the core.

Sign-off timing and electrical groups
-------------------------------------

The functional mode met setup and hold at every corner.
Two items failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: xbus_in_valid
   fail removal/shift/SS: -0.060557 ns (at least 0), rst_n to u_core_reset.u_stage1/RESETN; 4 of 4 endpoints miss
   fail removal/shift/FF: -0.040552 ns (at least 0), rst_n to u_core_reset.u_stage1/RESETN; 4 of 4 endpoints miss

Setup repair removed the input buffer of ``xbus_in_valid``, whose port feeds the first crossing-bus gate enable directly.

The removal misses are at the asynchronous pins of both reset synchronizers in shift.
There the reset port's budget counts from the mean clock arrival (300 ps at SS), while the synchronizers sit on a late leaf at 350 ps and need 41 ps of removal.
The functional constraints take the hold check off the reset ports, so the flow never saw these paths.

Hold repair added 15,031 buffers, which brought the design to about 75,700 placed cells.
Of the endpoints that hold buffers drive, 4,008 are scan inputs (``SI``) and 1,253 data inputs.

Fixes for the next run
----------------------

* Put six ``BUFx2`` cells in front of each synchronizer's asynchronous pins after the tree, kept from repair, which gives about twice the removal miss at both corners.
* Put a buffer back at every input port that reaches logic directly after the repair at global route.

Not checked in this run: the skew script, which failed to read arrivals in OpenROAD (fixed for the next run), and the placement, routing, grid, DRC and LVS checks of sign-off.
