Columba-ZROP power note
=======================

Columba-ZROP gates its clocks in two levels, a gate for each unit and a gate for each group of state registers, so that an idle block spends little more than its clock trunks and leakage.
This note gives the standard-cell power of the final routed netlist in three testbench runs, and the idle and quarter-load ratios that the specification limits, for both builds and for functional ECO 1 of the eight-lane build.
Every figure comes from the whole sign-off run ``signoff_13`` at commit ``6b17ef5``, through ``make own-checks ROUTED=1`` in the same call, on the layouts that the core reset change of ``7c1ba8d`` brought.

=======================  ===========  ===========  ==============  =====
Ratio to full load       ``zrop``     ``zrop8``    ``zrop8_eco1``  Limit
=======================  ===========  ===========  ==============  =====
Idle                     5.0%         4.0%         3.8%            15%
Quarter load             31.5%        33.3%        33.2%           40%
=======================  ===========  ===========  ==============  =====

Both builds meet both limits, and so does ``zrop8_eco1``.
Release 2.0 read 5.2% and 31.9% for ``zrop`` and 3.9% and 33.3% for ``zrop8`` (run ``signoff_08``).

Six-lane block
--------------

Power is computed at the typical corner (0.7 V, 25 C, ``TT`` libraries of all three threshold flavours) from the final netlist, its DEF and its extracted parasitics.
It includes every standard cell: registers, logic, the clock trees with their buffers and clock gates, the hold buffers and the switching of the nets that drive SRAM pins.
It excludes the SRAMs' own internal and leakage power, which is given separately below.

============  ========  ========  =========  ========  ===============  ==========================
Run           Window    Clock     Registers  Logic     Standard cells   Against the sustained run
============  ========  ========  =========  ========  ===============  ==========================
Sustained     3,282 ns  5.08 mW   9.69 mW    8.69 mW   24.105 mW        100%
Quarter load  4,375 ns  2.22 mW   2.82 mW    2.47 mW   7.605 mW         31.5% (limit 40%)
Idle          3,636 ns  0.88 mW   0.23 mW    0.08 mW   1.195 mW         5.0% (limit 15%)
============  ========  ========  =========  ========  ===============  ==========================

The standard-cell column also holds the switching power of the nets into the SRAMs (0.64 mW sustained, 0.10 mW at quarter load, none idle).
Leakage of the standard cells is about 0.09 mW at this corner, so the idle figure is almost all clock.
At idle the clock trees run down to the unit gates, and the AXI domain and the control registers that stay awake are clocked.

Eight-lane build
----------------

``zrop8`` was measured in the same way, by the same check with ``BUILD=zrop8``.
Its full load is a hitting quad every 2 cycles on alternating tiles with the crossing bus busy, and its quarter load a quad every 8 cycles.

============  ===============  ==========================
Run           Standard cells   Against the sustained run
============  ===============  ==========================
Sustained     35.511 mW        100%
Quarter load  11.841 mW        33.3% (limit 40%)
Idle          1.412 mW         4.0% (limit 15%)
============  ===============  ==========================

The sustained run takes 47% more standard-cell power than in the six-lane block, for 50% more hitting quads a second.
The split into clock, registers and logic that the six-lane table gives is not given for this run.

Functional ECO 1
----------------

``zrop8_eco1`` was measured by the same check with ``BUILD=zrop8_eco1``.
The runs are those of ``zrop8``, which read no alias.

============  ===============  ==========================
Run           Standard cells   Against the sustained run
============  ===============  ==========================
Sustained     34.946 mW        100%
Quarter load  11.614 mW        33.2% (limit 40%)
Idle          1.327 mW         3.8% (limit 15%)
============  ===============  ==========================

Activity
--------

Each run is a test of the block's own testbench, simulated on the final netlist with the kit's cell models, no cell delays and a 10 ps delay on each flop output:

* ``workload``, the sustained run, offers a hitting quad every issue interval on alternating tiles with the crossing bus valid in every cycle;
* ``quarter`` offers a quad every four issue intervals and the crossing bus in a quarter of the cycles;
* ``idle`` offers nothing, with both clocks running.

Each run prints the start and end of its measured window, after the cache has warmed up and before the final flush.
The simulator records the switching activity of every net twice, once from the window's start and once from its end, and the difference of the two gives the activity of the window alone.
The power tool reads that activity onto the routed netlist, and in the six-lane netlist every one of its 259,380 cell pins was annotated.
Glitches are not counted, because the simulation has no cell delays.

SRAMs
-----

The SRAMs' Liberty views are typical only, so their power is an estimate.
In the six-lane block their internal and leakage power adds 21.7 mW in the sustained run and 21.6 mW at idle, almost all of it the internal power that the views state for a clock edge whether or not the macro is enabled.
Sign-off's power check counts 69.95 mW for the six-lane sustained run, of which 54.07 mW is in the SRAMs, because it adds the per-macro figures that the locked limits give for the IR analysis.
That leaves 15.88 mW for the standard cells, against the 24.105 mW above.
The two use different windows and activity (sign-off's check records its own run of the workload without cell delays), and the cause of the difference was not traced.
For ``zrop8`` the check counted 74.15 mW in all, and for ``zrop8_eco1`` 73.80 mW.
Neither SRAM figure takes part in the two ratios.

Threshold voltages
------------------

Synthesis and repair choose among LVT, RVT and SLVT cells.
SLVT takes 9.27% of the cells of the final six-lane netlist, 10.90% of the routed eight-lane netlist and 9.51% of that of ``zrop8_eco1`` (``signoff_13``), against the specification's limit of 35%.
