==================================================
signoff-10: the record and release runs of 1.2
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
a8b6330, with an empty build folder under ``/var/cache`` and the lock beside
the checkout, rebuilt the 1.0 layout, the 1.1.1 ECO and the 1.2 ECO of run
eco-5, built the views, and signed off all three configurations with the own
checks of each layout. It took 100 minutes (19:25 to 21:05) and ended with
exit status 0.

Verdict
=======

::

   ame        own checks 5 of 5 passed
              SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   ame-eco1   own checks 6 of 6 passed
              SIGNOFF PASS ame-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   ame-eco2   own checks 7 of 7 passed (the gap sweep among them, 100 s)
              PASS  lock         1 of 1 items passed
              PASS  rebuilt      7 of 7 items passed
              PASS  slack        36 of 36 items passed, 359 s
              PASS  frozen       14 of 14 items passed, 530 s
              PASS  mutants      2 of 2 items passed, 564 s
              PASS  gatesim      24 of 24 items passed, 612 s
              PASS  equiv        6 of 6 items passed, 853 s
              PASS  lvs          7 of 7 items passed, 960 s
              PASS  drc          3 of 3 items passed, 1153 s
              PASS  rtl          7 of 7 items passed, 1532 s
              PASS  routing      6 of 6 items passed, 1635 s
              PASS  goals        9 of 9 items passed
              N/A   record       20 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS ame-eco2: 31 passed; not applicable: antenna, levels, record

The figures that the run wrote for ``ame`` and ``ame-eco1`` are equal to the
committed ones of signoff-5 and signoff-9 (``runs/signoff.csv`` showed no
change in their rows), so the rebuilt 1.0 and 1.1.1 layouts are those of their
releases. The 20 figures of ``ame-eco2`` are new and equal those of run
eco-5: setup +28.7 ps at SS, hold +8.5 ps at FF, 89.2 mW on the workload,
91,103 synthesized cells, workload rate 89.71%, next-job gap 2, round
turnaround 19, 596 conflict and 280 fill stall cycles in 15,970 cycles.

990c1eb adds these figures to ``runs/signoff.csv`` and is release 1.2.

Release run
===========

On the same build, checked out at 990c1eb, ``signoff run
signoff/ame_eco2.toml --release -j 8`` took 34 minutes (21:05 to 21:39)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed, 801 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ame-eco2: 32 passed; not applicable: antenna, levels

A CI dry run of 990c1eb (``HOME=$(mktemp -d) bash .ci/run`` on a clean clone,
8 threads) ran beside it and passed in 11 minutes (663 s).

Clean run of the release commit
===============================

``make signoff THREADS=8``, without ``--record``, from a clean clone of 990c1eb
with an empty build folder under ``/var/cache`` and the lock beside the
checkout, took 96 minutes (21:40 to 23:15) and ended with exit status 0::

   ame        own checks 5 of 5 passed
              SIGNOFF PASS ame: 30 passed (record 21 of 21); not applicable: frozen, antenna, rebuilt, levels
   ame-eco1   own checks 6 of 6 passed
              SIGNOFF PASS ame-eco1: 31 passed (record 22 of 22); not applicable: antenna, rebuilt, levels
   ame-eco2   own checks 7 of 7 passed
              SIGNOFF PASS ame-eco2: 32 passed (record 22 of 22); not applicable: antenna, levels

Every figure of the three configurations lies within the record check's
bounds of the committed ones.
