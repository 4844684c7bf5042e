Release run of release 1.0
==========================

``signoff run signoff/zrop.toml --release`` ran on a second clean clone of commit ``f4ddc75``, after ``make views`` had rebuilt the layout and the hand-off views there.
It ran on 7 jobs in about 70 minutes, beside the whole run `signoff_06 <signoff_06.rst>`_.
A release run runs every check and allows nothing open, and it compares the main figures with ``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  clocks       16 of 16 items passed, 3273 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 943 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zrop: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of `signoff_06 <signoff_06.rst>`_: setup +25.6 ps at SS, hold +8.0 ps at FF, 70.35 mW and 52,042 synthesized cells.
The layout was built on a different clone in parallel with that run, and it gave the same recorded figures at 6 threads.
No fault is marked for releases only, so the faults check planted the same 16 faults as the whole run.
