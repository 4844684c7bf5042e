Columba-ZROP power note
=======================

Columba-ZROP gates its clocks in two levels, a gate for each unit and a gate for each group of state registers, so that an idle block spends little more than its clock trunks and leakage.
This note gives the standard-cell power of the final routed netlist in three testbench runs, and the idle and quarter-load ratios that the specification limits, for both builds and for functional ECO 1 of the eight-lane build.

=======================  ===============================  ===============================  ===============================  =====
Ratio to full load       ``zrop``, ``signoff_06``         ``zrop8``, ``zrop8_signoff_03``  ``zrop8_eco1``, ``signoff_09``   Limit
=======================  ===============================  ===============================  ===============================  =====
Idle                     5.2%                             3.9%                             3.9%                             15%
Quarter load             31.9%                            33.3%                            33.3%                            40%
=======================  ===============================  ===============================  ===============================  =====

The six-lane figures are those of release 1.0, and ``signoff_07`` read the same for release 1.1.
The eight-lane figures come from the whole sign-off run ``zrop8_signoff_03`` of the frozen ``zrop8``.
Release 2.0's whole run ``signoff_08`` rebuilt both layouts identically and read the same ratios for both builds.
Both builds meet both limits, and so does ``zrop8_eco1``.

Six-lane block
--------------

The figures come from the layout of run ``route_08`` as the whole sign-off run ``signoff_06`` rebuilt it at commit ``f4ddc75``, through ``make own-checks ROUTED=1`` in the same call.
Power is computed at the typical corner (0.7 V, 25 C, ``TT`` libraries of all three threshold flavours) from the final netlist, its DEF and its extracted parasitics.
It includes every standard cell: registers, logic, the clock trees with their buffers and clock gates, the hold buffers and the switching of the nets that drive SRAM pins.
It excludes the SRAMs' own internal and leakage power, which is given separately below.

============  ========  ========  =========  ========  ===============  ==========================
Run           Window    Clock     Registers  Logic     Standard cells   Against the sustained run
============  ========  ========  =========  ========  ===============  ==========================
Sustained     3,282 ns  5.56 mW   9.46 mW    9.04 mW   24.71 mW         100%
Quarter load  4,375 ns  2.45 mW   2.76 mW    2.57 mW   7.87 mW          31.9% (limit 40%)
Idle          3,636 ns  0.97 mW   0.22 mW    0.09 mW   1.28 mW          5.2% (limit 15%)
============  ========  ========  =========  ========  ===============  ==========================

The standard-cell column also holds the switching power of the nets into the SRAMs (0.65 mW sustained, 0.10 mW at quarter load, none idle).
Leakage of the standard cells is about 0.09 mW at this corner, so the idle figure is almost all clock.
At idle the clock trees run down to the unit gates, and the AXI domain and the control registers that stay awake are clocked.

Eight-lane build
----------------

``zrop8`` was measured in the same way, by the same check with ``BUILD=zrop8``, on the routed netlist of run ``zrop8_signoff_03`` at commit ``80d17ac``, through ``make own-checks ROUTED=1`` in the same call.
Its full load is a hitting quad every 2 cycles on alternating tiles with the crossing bus busy, and its quarter load a quad every 8 cycles.

============  ===============  ==========================
Run           Standard cells   Against the sustained run
============  ===============  ==========================
Sustained     35.260 mW        100%
Quarter load  11.742 mW        33.3% (limit 40%)
Idle          1.383 mW         3.9% (limit 15%)
============  ===============  ==========================

The sustained run takes 43% more standard-cell power than in the six-lane block, for 50% more hitting quads a second.
The split into clock, registers and logic that the six-lane table gives is not available for this run.

Functional ECO 1
----------------

``zrop8_eco1`` was measured by the same check with ``BUILD=zrop8_eco1``, on the routed netlist of the ECO in run ``signoff_09``, through ``make own-checks ROUTED=1`` in the same call.
The runs are those of ``zrop8``, which read no alias.

============  ===============  ==========================
Run           Standard cells   Against the sustained run
============  ===============  ==========================
Sustained     35.262 mW        100%
Quarter load  11.743 mW        33.3% (limit 40%)
Idle          1.383 mW         3.9% (limit 15%)
============  ===============  ==========================

The 203 new cells add 0.002 mW to the sustained run and 0.001 mW at quarter load, and nothing that shows at idle (1.383 mW in both).

Activity
--------

Each run is a test of the block's own testbench, simulated on the final netlist with the kit's cell models, no cell delays and a 10 ps delay on each flop output:

* ``workload``, the sustained run, offers a hitting quad every issue interval on alternating tiles with the crossing bus valid in every cycle;
* ``quarter`` offers a quad every four issue intervals and the crossing bus in a quarter of the cycles;
* ``idle`` offers nothing, with both clocks running.

Each run prints the start and end of its measured window, after the cache has warmed up and before the final flush.
The simulator records the switching activity of every net twice, once from the window's start and once from its end, and the difference of the two gives the activity of the window alone.
The power tool reads that activity onto the routed netlist, and in the six-lane netlist every one of its 259,523 cell pins was annotated.
Glitches are not counted, because the simulation has no cell delays.

SRAMs
-----

The SRAMs' Liberty views are typical only, so their power is an estimate.
In the six-lane block their internal and leakage power adds 21.7 mW in the sustained run and 21.6 mW at idle, almost all of it the internal power that the views state for a clock edge whether or not the macro is enabled.
Sign-off's power check counts 70.35 mW for the six-lane sustained run, of which 54.07 mW is in the SRAMs, because it adds the per-macro figures that the locked limits give for the IR analysis.
That leaves 16.28 mW for the standard cells, against the 24.71 mW above.
The two use different windows and activity (sign-off's check records its own run of the workload without cell delays), and the cause of the difference was not traced.
For ``zrop8`` the check counted 74.0 mW in all (``zrop8_signoff_03``).
Neither SRAM figure takes part in the two ratios.

Threshold voltages
------------------

Synthesis and repair choose among LVT, RVT and SLVT cells.
SLVT takes 10.31% of the cells of the final six-lane netlist and 9.87% of the routed eight-lane netlist (``zrop8_signoff_03``), against the specification's limit of 35%.
