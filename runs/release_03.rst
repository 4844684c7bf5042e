Release runs of release 2.0, both builds
========================================

``signoff run signoff/zrop.toml --release`` and ``signoff run signoff/zrop8.toml --release`` ran on the clean clone of commit ``5152c17`` that the whole run `signoff_08 <signoff_08.rst>`_ had just built, on its layouts and views, each on 7 jobs with an output folder of its own (``build/signoff/release`` and ``build/zrop8/signoff/release``).
A release run runs every check, allows nothing open, and compares the main figures with ``runs/signoff.csv``, which ``signoff_08`` had written with the values already committed.
``signoff`` was version 1.6d.

The six-lane run started at 08:43, as the eight-lane build's project scripts of ``signoff_08`` were ending, and took 72 minutes.
The eight-lane run started at 09:13, beside the six-lane run for its first 43 minutes, and took 78 minutes.

``zrop``
--------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  bench        15 of 15 items passed, 568 s
   PASS  gatesim      22 of 22 items passed, 2088 s
   PASS  mutants      2 of 2 items passed, 2731 s
   PASS  clocks       16 of 16 items passed, 3278 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 996 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zrop: 31 passed; not applicable: frozen, antenna, levels

``zrop8``
---------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  bench        15 of 15 items passed, 1260 s
   PASS  gatesim      22 of 22 items passed, 2103 s
   PASS  mutants      2 of 2 items passed, 3247 s
   PASS  clocks       16 of 16 items passed, 3635 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       21 of 21 items passed, 1025 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zrop8: 31 passed; not applicable: frozen, antenna, levels

The other passed checks of each run are placement, size, structure, grid, design, crossings, equiv, lvs, electrical, parasitics, slack, corners, coverage, macros, power, ir, rtl, routing, drc, exceptions, constrained and sdc.
Antenna (the kit has no antenna rules), frozen and levels had nothing to judge.

Figures
-------

The record check of each run compared its figures with those that ``signoff_08`` recorded, and every one matched.
Those equal the figures of ``signoff_07`` for ``zrop`` and ``zrop8_signoff_03`` for ``zrop8`` (table in ``signoff_08``).

=============================================  ======================  ======================
Figure                                         ``zrop``                ``zrop8``
=============================================  ======================  ======================
Setup slack, func SS                           +25.6 ps                +35.3 ps
Hold slack at FF, func                         +8.0 ps                 +8.1 ps
Static IR drop, worst rail                     2.38% (16.6 mV)         1.51% (10.6 mV)
Power of the sustained run, typical            70.35 mW                74.00 mW
Planted faults caught                          18 of 18                21 of 21
=============================================  ======================  ======================

Notes of the runs
-----------------

Each run printed the notes of ``signoff_08`` again: paths and power through the SRAMs are estimates, since their views are typical only; the equivalence of the final netlist holds with ``scan_en`` at 0, and 2 of its compare points rest on 20,000 random cycles; the DRC deck ran on the windows that the sign-off command draws; the five mutant survivors that the README lists.
The faults check noted that the project is over 3 GB, so that its copies lack the built files of over 1 MB, and every fault still compiled and failed its named bench run.
