Release run of release 1.1
==========================

``signoff run signoff/zrop.toml --release`` ran on a second clean clone of commit ``71acf09``, after ``make views`` had rebuilt the layout and the hand-off views there.
It ran on 7 jobs in about 75 minutes, beside the whole run `signoff_07 <signoff_07.rst>`_.
A release run runs every check and allows nothing open, and it compares the main figures with ``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  bench        15 of 15 items passed, 1335 s
   PASS  gatesim      22 of 22 items passed, 2470 s
   PASS  clocks       16 of 16 items passed, 3698 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 927 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zrop: 31 passed; not applicable: frozen, antenna, levels

The record check compared the figures of the committed ``runs/signoff.csv``, which release 1.0 wrote, and every one matched, because the layout and the bench figures are unchanged.
No fault is marked for releases only, so the faults check planted the same 18 faults as the whole run.
