Columba-ZROP integration notes
==============================

Columba-ZROP is delivered as one flat hard macro on ASAP7, timed at 1.1 GHz at SS (0.63 V, 100 C) with hold also timed at FF (0.77 V, 0 C).
What the block does at its ports and registers is defined in the Columba-ZROP interface, and how it is built in the Columba-ZROP specification.
These notes give what you need to place it in the chip.

The block comes in two builds from one RTL.
``zrop8``, with eight lanes, accepts hitting quads at the chip's depth-fill rate, and is the build a chip takes for that rate.
``zrop``, with six lanes, accepts them at two thirds of it.
Release 2.0 signs off both.
Since then the AXI readies take a core reset only on ``axi_clk`` edges, and the core logic reset waits for them, in every build, and the three builds were laid out again and signed off in run ``signoff_13``, which ends ``SIGNOFF PASS`` for each.
``zrop8_eco1`` is ``zrop8`` with functional ECO 1, the read-and-clear counter aliases, laid out from its patched sources (section Functional ECO 1); the chip takes it in place of ``zrop8`` once a release has it.
Both have the same top module, ports, pins on each side, clocks, resets, modes, scan ports, SRAMs and constraints, and every note below holds for both unless it names a build.
You choose one with ``BUILD=zrop`` (the default), ``BUILD=zrop8`` or ``BUILD=zrop8_eco1`` on every make target.

.. list-table:: Builds
   :header-rows: 1

   * - 
     - ``zrop``
     - ``zrop8``
     - ``zrop8_eco1``
   * - Sample lanes
     - 6
     - 8
     - 8
   * - Hitting quads on different tiles
     - One every 3 cycles
     - One every 2 cycles
     - One every 2 cycles
   * - Hitting quads on one tile
     - One every 3 cycles
     - One every 4 cycles
     - One every 4 cycles
   * - State
     - Laid out again after release 2.0, ``SIGNOFF PASS`` (run ``signoff_13``), not yet released
     - Laid out again after release 2.0, ``SIGNOFF PASS`` (run ``signoff_13``), not yet released
     - Laid out from its patched sources, ``SIGNOFF PASS`` (run ``signoff_13``), not yet released
   * - Die
     - 232.038 x 145.800 um (33,831.1 um\ :sup:`2`)
     - 240.678 x 151.200 um (36,390.5 um\ :sup:`2`)
     - 240.678 x 151.200 um (36,390.5 um\ :sup:`2`)
   * - Core
     - 229.878 x 143.640 um
     - 238.518 x 149.040 um
     - 238.518 x 149.040 um
   * - Setup slack, ``func`` at SS
     - +41.3 ps
     - +37.7 ps
     - +41.7 ps
   * - Build folder
     - ``build``
     - ``build/zrop8``
     - ``build/zrop8_eco1``

Each build's figures come from the run in its State row.
Each outline was fixed at its build's RTL freeze, with the core inset by 1.08 um on every side.
The derivations are in the Columba-ZROP specification, sections Floorplan and Eight-lane outline.
The throughput figures that the testbench measured in each build are in the Columba-ZROP interface, section Performance.

Every layout figure in these notes comes from run ``signoff_13``, the whole sign-off of the three builds after the core reset change, unless it names another run; the floorplan, pins, SRAM places and power grid are those of release 2.0, which runs ``signoff_08`` and ``zrop8_signoff_01`` to ``zrop8_signoff_03`` describe.
Other lane counts have no layout or views.

Views
-----

``make views`` builds the hand-off views from the routed layout into the build's folder, ``build/views`` for ``zrop`` and ``build/zrop8/views`` with ``BUILD=zrop8``, and runs the layout first if it is out of date.
Both builds write files of the same names, with the macro and the Liberty cell named ``zrop`` and the libraries ``zrop_ss`` and ``zrop_ff``, so a chip can hold only one of them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``zrop.gds``
     - Routed layout, with the SRAMs as empty cells under their macro names
   * - LEF
     - ``zrop.lef``
     - Abstract of macro ``zrop`` at the build's die size, with the signal pins on M5 (north and south) and M6 (west and east), obstructions over the whole block on M1 to M8, and VDD and VSS as pins on M9
   * - Liberty, SS
     - ``zrop_ss.lib``
     - Timing model of cell ``zrop`` in library ``zrop_ss``, functional mode at 0.63 V and 100 C
   * - Liberty, FF
     - ``zrop_ff.lib``
     - Timing model of cell ``zrop`` in library ``zrop_ff``, functional mode at 0.77 V and 0 C
   * - Netlist
     - ``zrop.v``
     - Final Verilog netlist with scan stitched
   * - SPEF
     - ``zrop.spef``
     - Extracted parasitics, one set, because the kit has one RC corner
   * - SDC
     - ``zrop_func_ss.sdc``, ``zrop_func_ff.sdc``, ``zrop_shift_ss.sdc``, ``zrop_shift_ff.sdc``
     - Stand-alone constraints of each mode at each corner, with the port budgets as delays against the clock pins

The SRAMs are the kit's ``fakeram`` macros, which have LEF and Liberty views but no layout.
Your GDS merge must supply or accept those cells.

Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without their driving cells.
Its arcs count from the block's clock pins, so they hold the insertion delay of the trees, and your top-level analysis adds the real drivers.
The views hold the block's on-chip variation of 5%, so if your analysis derates every cell, set a derate of 1.0 on the ``zrop`` library cell.
The models describe functional operation only, and shift is timed from the netlist and SPEF with the shift constraints.

The LEF and both Liberty views of each build are also kept in the repository, in a folder of their own:

.. list-table::
   :header-rows: 1

   * - Build
     - Committed views
     - Built views
     - Cell and libraries
   * - ``zrop``
     - ``views/zrop.lef``, ``views/zrop_ss.lib``, ``views/zrop_ff.lib``
     - ``build/views``
     - ``zrop`` in ``zrop_ss`` and ``zrop_ff``
   * - ``zrop8``
     - ``views/zrop8/zrop.lef``, ``views/zrop8/zrop_ss.lib``, ``views/zrop8/zrop_ff.lib``
     - ``build/zrop8/views``
     - ``zrop`` in ``zrop_ss`` and ``zrop_ff``
   * - ``zrop8_eco1``
     - ``views/zrop8_eco1/zrop.lef``, ``views/zrop8_eco1/zrop_ss.lib``, ``views/zrop8_eco1/zrop_ff.lib``
     - ``build/zrop8_eco1/views``
     - ``zrop`` in ``zrop_ss`` and ``zrop_ff``

Every build is delivered under the cell name ``zrop``, because they share the top module.
A chip takes one build by reading the files of one row and nothing from the other.
Point your LEF and Liberty lists at the files of that row by name, not at ``views/`` as a folder, since the eight-lane folders lie inside it.
If two are read, the macro and the cell are defined twice, and some tools then keep the second definition with only a warning.
To place both builds in one chip, rename the cell in one build's views, netlist and GDS together.

Sign-off's rebuilt check compares each build's committed views with the ones in its build folder, the LEF word for word and the Liberty views within 1% or 0.5 ps.
The check reads what ``make views`` last built and builds nothing itself, so run ``make views`` after every layout change, and copy the three files into the build's views folder when they change.
Each run of ``make views`` writes the views alike, with no date or path in them.

Reading the views
-----------------

``make views-check`` reads each view as a chip would.
The abstract and one model are placed as a macro in a 400 x 300 um floorplan, and every top-level net is routed to the block's pins.
Every data port is then timed through the model with the stand-alone constraints, and through the flat netlist with its SPEF at the same corner and with the same constraints.
A port's worst setup and hold slack must agree within 10 ps, which is about 1% of the ``clk`` period and close to the hold uncertainty of 8 ps, so that a view error cannot hide a real miss beyond the margin that the block keeps.
The largest differences come from long port wires, which a top-level timer sees as a lumped load on its own driver.
Run ``views_01`` gives the figures, and every whole sign-off run repeats the check.
Every port was within 10 ps in every build in ``signoff_13``, at most 8.4 ps apart (``zrop``, SS hold of ``quad_valid``).

Two kinds of path read differently through the views:

* The AXI ready outputs have no arc from ``clk``, because a core reset reaches them only through ``core_ready_q`` on ``axi_clk``.
  The core's handshake outputs (``quad_ready``, ``mask_valid``, ``l2_rd_req_valid``, ``l2_wr_valid`` and ``xbus_out_valid``) have an arc from ``axi_clk`` as well, from ``core_ready_q`` through the core logic reset to their port gates, which the block times as a path of one ``clk`` period.
* ``rst_n`` and ``axi_rst_n`` are bounded with ``set_max_delay -ignore_clock_latency``, which a model cannot carry, because its arcs for these pins hold the insertion delay.
  Through the views such a bound reads about 300 ps too loose at SS, so time the reset inputs against the clocks or from the netlist.

Clocks
------

``clk`` (1.1 GHz) and ``axi_clk`` (550 MHz) must come from one source, with ``axi_clk`` made by division.
At the block's pins each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``.
Inside, the two clocks have separate trees, and the ``axi_clk`` tree is padded until its mean insertion delay is within 30 ps of the ``clk`` tree's.
The Liberty views give the shortest and longest path from each clock pin to the clock pins inside (``min_clock_tree_path`` and ``max_clock_tree_path``).
The project's skew script measures the mean arrival at the registers in each build:

.. list-table::
   :header-rows: 1

   * - Build
     - ``clk`` mean at SS
     - ``clk`` skew at SS
     - ``axi_clk`` mean minus ``clk`` mean
     - Run
   * - ``zrop``
     - 351.0 ps over 11,192 registers
     - 45.0 ps
     - +2.9 ps at SS, +15.3 ps at FF
     - ``signoff_13``
   * - ``zrop8``
     - 355.0 ps over 12,908 registers
     - 40.4 ps
     - -3.0 ps at SS, +7.7 ps at FF
     - ``signoff_13``
   * - ``zrop8_eco1``
     - 362.7 ps over 12,908 registers
     - 28.9 ps
     - -10.7 ps at SS, +3.2 ps at FF
     - ``signoff_13``

In ``zrop8`` of run ``signoff_13`` the means at FF are 189.1 ps for ``clk`` and 196.7 ps for ``axi_clk``.

Paths between the two domains lie inside the block and are closed with the clocks aligned at the pins.
The timing views cannot show them, so keep the skew between the ``clk`` and ``axi_clk`` pins within the hold uncertainty of 8 ps, or time the block flat from its netlist and SPEF in your top-level analysis.

Every hold check inside the block keeps at least 6 ps at FF beyond the 8 ps hold uncertainty, in both modes, for the difference that flat timing at the top can read (Columba-ZROP specification, section Hold margin).
In run ``signoff_13`` the worst hold slack is +8.1 ps in both modes in ``zrop``, +6.5 ps in both modes in ``zrop8`` and +8.1 ps in both modes in ``zrop8_eco1``, so no path keeps less than the margin.
In ``shift`` both clocks run at 100 MHz and need no alignment, because no scan chain mixes the two clocks.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain.
Both are active low, asserted asynchronously and released synchronously inside the block.
Hold each one low for at least 4 cycles of its own clock with the clock running, which is 3.7 ns for ``rst_n`` and 7.3 ns for ``axi_rst_n``.
At power-up, assert both with both clocks running, and release them in either order.

A reset ends at the second rising edge of its clock at which the reset input is high, and the ports of its domain take transfers from the cycle after that edge.
A crossing-bus word offered before then is dropped.

The L2 slice's channel endpoint must be reset by the same ``rst_n``, because both credit counts restart from their starting values when the block's core domain resets.
Before that reset ends, the endpoint must make visible every tile write whose last beat was sent, without acknowledging it.
Otherwise a fill or a FLUSH after the reset can pass the write, because the block has forgotten it.

The crossing bus is part of the core domain.
A core reset drops the words in its two stages and those offered from the fall on, and holds ``xbus_out_valid`` low until the reset ends.
``xbus_out_data`` can take two or three of those words in the edges after the fall, as the Columba-ZROP interface gives in section Crossing bus, and then holds.
On the AXI4-Lite port a core reset takes ``axi_awready``, ``axi_wready`` and ``axi_arready`` low before the core logic enters reset, so no address is accepted at an ``axi_clk`` edge at which the core logic is in reset.
The readies fall just after the first ``axi_clk`` edge after ``rst_n`` falls, or after the second where ``rst_n`` falls a short time before an edge, and the core logic then waits one ``clk`` edge longer for them (Columba-ZROP interface, section Reset).
The readies change with a core reset only on ``axi_clk`` edges, so your AXI master always sees the same handshakes as the block, and you need no AXI reset after a core reset.
Because the core logic reset waits for the AXI engine, keep ``axi_clk`` running whenever you reset the core, as it is when both clocks come from one source.
A response that is already offered when the core reset arrives stays offered, and no new response is offered until the reset ends.
A transaction accepted before the core logic enters reset, whose response was not yet offered, is then answered with SLVERR and has no effect, and so is an address taken after the fall.
What each reset does alone is given in the Columba-ZROP interface, section Reset.

Scan
----

========================  =========  ========================================================
Port                      Direction  Hook-up
========================  =========  ========================================================
``scan_en``               in         1 in ``shift``, 0 in functional operation
``test_mode``             in         1 in ``shift``, 0 in functional operation
``scan_in[15:0]``         in         Chain inputs from the chip's test controller
``scan_out[15:0]``        out        Chain outputs to the chip's test controller
========================  =========  ========================================================

There are 16 chains.
Fifteen hold ``clk`` registers and are balanced in length, and one holds the ``axi_clk`` registers.
``test_mode`` bypasses both reset synchronizers, and ``scan_en`` opens all clock gates.
The scan cells of the kit have only an inverted output, so a chain can invert the data that it shifts.
In ``zrop`` the chains hold 11,272 flops.
In ``zrop8`` and ``zrop8_eco1`` they hold 12,988, with 860 or 861 in each ``clk`` chain and 84 in the ``axi_clk`` chain.
The scan shift simulation passed through every chain of both builds in those runs.
Take the chain lengths, clocks and polarities from the delivered netlist.
After shift, reset both domains before functional operation.

Pins and layers
---------------

=====  =======================================================================  ====  ==============================================================
Side   Ports                                                                    Pins  Place
=====  =======================================================================  ====  ==============================================================
North  ``quad_*``, ``axi_*``, ``scan_*``, ``test_mode``, clocks and resets      280   Between the stripe columns, clocks and resets in the middle 8 um
South  ``l2_*``                                                                 562   Between the raw buffers
West   ``xbus_in_*``                                                            129   44 um at mid-height
East   ``xbus_out_*`` and ``mask_*``                                            147   Crossing bus at mid-height, masks just below it
=====  =======================================================================  ====  ==============================================================

Every build has these pins, placed by the same script relative to its own outline, and within each side's span the script orders and spaces them by the build's own placement.
The spans are those of release 2.0 (north 133.0 um and south 163.4 um in ``zrop``, floorplan check of run ``signoff_06``), but the places inside them moved with the layouts of ``signoff_13``, and ``zrop8_eco1`` has places of its own, so take the LEF of the revision that you place.
Signals route on M1 to M7 inside the block, the north and south pins are on M5, and the west and east pins are on M6.
M8 and M9 carry only the block's power straps.
Do not route top-level signals across the block.
The exact pin layers and positions are in the LEF.

Power
-----

VDD and VSS are fed from bumps placed directly over the block, on a staggered 50 um pitch for each rail, with pads about 16 um wide.
Each pad lands on the M9 straps of its rail, which lie close enough for a pad to cover at least two of them.
Between 8 and 15 bumps of each rail fall on the six-lane core, depending on where your bump grid lies.

The static IR budget is 3% of the supply on each rail, and all of it is used inside this block, from the bump pads to the cells.
The chip must therefore feed the block without a chip-level grid in series, and any drop in the bumps, the package or the board comes from a budget outside these 3%.
Sign-off's IR analysis feeds each rail over all of its M9 straps as ideal supplies, so it does not model your bump positions, and the drop along an M9 strap between two pads is not counted.
If your bump grid leaves a strap far from any pad, check that drop at the chip level.

Sign-off's IR analysis takes the power of the sustained run at the typical corner, and adds the stated macro powers for the SRAMs.
Its SRAM figures are estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Build
     - Power, sustained run
     - Static IR drop, worst rail
     - Run
   * - ``zrop``
     - 69.95 mW (about 100 mA a rail at 0.7 V), 54.07 mW of it in the SRAMs
     - 2.38% (16.6 mV) on VDD
     - ``signoff_13``
   * - ``zrop8``
     - 74.15 mW (about 106 mA a rail), 54.22 mW of it in the SRAMs
     - 1.51% (10.6 mV) on VDD
     - ``signoff_13``

The first eight-lane pass read 3.20% (22.4 mV) at the tag SRAM, which only one pair of M5 straps crossed in that outline (``zrop8_signoff_01``).
The eight-lane build now gives the tag SRAM M5 straps of its own every 2.7 um (Columba-ZROP specification, section Power grid and static IR drop).
The standard-cell power of each build and its idle and quarter-load ratios are given in the Columba-ZROP power note.

Port budgets
------------

Each budget is the share of the clock period that your side of the interface may use.
It counts from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and a 10 fF load on each output.
The minimum delay is 0 on all ports.

=================  =========================  =====================
Interface          Ports                      Budget
=================  =========================  =====================
Rasterizer quads   ``quad_*``                 410 ps
L2 read and write  ``l2_*``                   455 ps
Crossing bus in    ``xbus_in_*``              500 ps
Crossing bus out   ``xbus_out_*``             320 ps
Pass masks         ``mask_*``                 320 ps
AXI4-Lite          ``axi_*``                  900 ps at ``axi_clk``
Scan               ``scan_*``, ``test_mode``  40% of the period
=================  =========================  =====================

All ports take 40% of the period in ``shift``.

The stand-alone SDC files give each budget as a plain delay against the block's clock pins, for one mode at one corner.
Each delay adds the insertion delay of the register nearest the clock's mean arrival, late for an input ``-max`` and an output ``-min`` and early otherwise, which is how sign-off applies the budgets, and a comment in the file names that register.
Their output delays are stricter than the repository's own constraints by a median of 9 ps at SS and by up to 51 ps (run ``views_01``), because a plain output delay earns no credit for the part of the tree that the launching register shares with the reference register.
To use them with the views at the chip level, leave out the SRAM derates and the false path from the core reset synchronizer, which name objects inside the block and which the views already hold.
Outputs come straight from registers, and the handshake outputs pass one AND gate with their domain reset.
The AXI ready outputs are also gated by the core reset.
Inputs go into a register after at most a few gates.
The skew of the port registers from the mean clock arrival is kept small and is checked at sign-off.

Crossing bus
------------

The 128-bit bus and its valid bit enter on the west and leave on the east beside the mask pins, with a fixed latency of two cycles and no backpressure.
``xbus_out_data`` holds its last valid value while ``xbus_out_valid`` is low, except in the edges after ``rst_n`` falls before the core logic enters reset (Columba-ZROP interface, section Crossing bus).
The bus shares only ``clk`` and ``rst_n`` with the rest of the block.

L2 channels
-----------

The block starts with 4 read request credits and 16 write beat credits after each core reset.
Both counts are parameters of the block, and the L2 slice must start with matching room.
Read data has no ready signal, and the block asks for a tile only when it can take all its beats.
The channel rules are given in the Columba-ZROP interface, section L2 channels.

Software
--------

Dirty tiles live only in the block until they are evicted or flushed.
Before a core reset, write FLUSH to COMMAND and wait for its write response, which comes after all write acknowledgements.
A state write or FLUSH holds its response until the pipeline has drained, while reads are answered at once.
To follow a flush without waiting on the response, poll STATUS until FLUSH_BUSY is 0.
A STATUS read accepted on the same ``axi_clk`` edge as the FLUSH write's last AW or W handshake can still return FLUSH_BUSY as 0, so start polling after that edge.
Poll STATUS for IDLE before you stop the clocks or change the L2 slice.
After a core reset, program DEPTH_CTRL, STENCIL_CTRL and STENCIL_MASK again, since they return to their reset values.

Per-frame counts in ``zrop8_eco1``: at the end of each frame read QUAD_COUNT_RC, MISS_COUNT_RC, EXPAND_COUNT_RC, WRITEBACK_COUNT_RC and PASS_COUNT_RC once each, in any order and under traffic, and take the five values as the frame's counts.
Successive reads of one alias add up to every event, with none lost and none counted twice, so the frame needs no drain and no CLEAR_COUNTERS, and software keeps no last value and never meets a wrap-around if each frame holds fewer than 2\ :sup:`32` events.
A CLEAR_COUNTERS or a core reset between two alias reads drops the events before it, as it does for the counters themselves.
An AXI reset that withdraws an alias read's response loses that read's count; software that must not lose a count across AXI resets reads the counter's own address, whose events carry on into the next alias read.
In ``zrop`` and ``zrop8``, read each counter and keep its last value, allowing for wrap-around, since CLEAR_COUNTERS waits for a drain and loses the events between the read and the clear.

Functional ECO 1
----------------

``zrop8_eco1`` is ``zrop8`` with the read-and-clear counter aliases, laid out from its patched sources with the settings of ``zrop8``: the same die, core, macro places, pin sides, power grid, clock structure and constraints, with its cells and the pins within each side placed anew (the Columba-ZROP specification, section Functional ECO 1 of zrop8).

What changes for the chip:

* Views: take ``views/zrop8_eco1`` in place of ``views/zrop8``. Its pins lie on the same sides, layers and spans as those of ``zrop8``, in places of their own (section Pins and layers).
* Timing: setup +41.7 ps at SS and hold +8.1 ps at FF in both modes, with the clock trees and scan chains built anew (section Clocks gives their insertion delays, run ``signoff_13``).
* Registers: five read-only aliases, QUAD_COUNT_RC at 0x040, MISS_COUNT_RC at 0x044, EXPAND_COUNT_RC at 0x048, WRITEBACK_COUNT_RC at 0x04C and PASS_COUNT_RC at 0x050 (the Columba-ZROP interface, section Read-and-clear counter aliases). A read of an alias returns the counter and loads it with the events of the cycle in which the core takes the read. In ``zrop`` and ``zrop8`` those addresses answer SLVERR, as unmapped addresses do.
* A read now has an effect in the core: a bus monitor or debugger that reads 0x040 to 0x050 of a ``zrop8_eco1`` partition takes those counts from software. Read the counters' own addresses for a look that changes nothing.

Known limits
------------

* The quad rate and mask latency hold only for hits, and a miss stops quad admission until its fill has arrived.
* Misses are handled one at a time.
* A tile that expands to raw stays raw until it is evicted, and at most 15 tiles are raw at a time.
* A core reset loses dirty tiles and interrupts the crossing bus.
* An AXI reset drops a state write that has not yet been applied.
* The block has no at-speed capture mode, and ``scan_en`` is timed only as a constant in both modes.
  Let it settle before a capture clock.
* The SRAM views are typical only, and timing inside the block at SS and FF rests on a 10% derate of them.
* ``zrop`` accepts hitting quads at two thirds of the chip's depth-fill rate, and ``zrop8`` meets that rate only for quads on different tiles.
  In both builds a hitting quad's mask leaves within 16 cycles of its acceptance.
* The RTL builds 4 to 8 lanes and stops at elaboration for any other count.
  Only ``zrop`` and ``zrop8`` have a layout and views.
* The sign-off state of the views you receive is given in the README's table of targets and results.
