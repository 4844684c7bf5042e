Whole sign-off of the core logic reset that waits for the AXI readies: first attempt
====================================================================================

``make signoff`` ran once from a clean clone of commit ``f930b01``, in a folder with no locked limits beside it, so sign-off's lock check had nothing to compare.
The commit holds the lock's testbench with run ``axi_core_reset_edges`` as an ordinary run (``bf78e99``), the core logic reset that waits for ``core_ready_q`` (``7c1ba8d``) and the reset skew check (``f930b01``).
All three layouts and their views were rebuilt from synthesis in 10 minutes, and the layouts were byte-identical to those built in the working checkout at the same commit.
The call started at 17:35 and ended at 19:01 with status 2, after 86 minutes.

Every build ended ``SIGNOFF FAIL``, on three causes that none of the layouts had:

.. list-table::
   :header-rows: 1

   * - Check
     - Builds
     - Cause
     - Mended in
   * - rebuilt
     - all three
     - The committed LEF and Liberty views were still those of ``signoff_11``.
     - ``99c5e98``, views copied from these layouts
   * - design, ``bench/runs: 13 runs (at most 12)``
     - ``zrop8_eco1``
     - With ``axi_core_reset_edges`` the ECO's testbench had thirteen runs, one over sign-off's bound.
     - ``99c5e98``, the second random-state seed as an extra bench of the ECO
   * - faults, error on ``reset_logic_before_readies``
     - ``zrop``, ``zrop8``
     - The fault patch did not open with "deliberate test bug", which sign-off requires. The ECO plants it through its own build command and passed 24 of 24.
     - ``6b17ef5``

Every other check passed in every build::

   zrop        SIGNOFF FAIL zrop (not signed off): 27 passed; failed: rebuilt, faults
   zrop8       SIGNOFF FAIL zrop8 (not signed off): 27 passed; failed: rebuilt, faults
   zrop8_eco1  SIGNOFF FAIL zrop8_eco1 (not signed off): 27 passed; failed: design, rebuilt

Bench, gatesim, coverage, mutants, crossings, equiv, rtl, drc, lvs, ir, power, slack and every other check passed in every build.
The project's scripts passed for every build, among them the reset skew check on each routed netlist.
The figures of the layouts are those of `signoff_13 <signoff_13.rst>`_, which rebuilt the same layouts.
