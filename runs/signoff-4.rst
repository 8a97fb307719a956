=============================================
signoff-4: the landed testbench, record held
=============================================

``make signoff`` at commit 7ca1c37, without ``--record``, ran the own checks and the
sign-off command whole on the layout of signoff-3 (every flow stage was up to date, and
only the GDS merge and the GDS view were redone) and on the testbench of bench-1. This
time the sign-off command compared the run's figures with ``runs/signoff.csv``. The
verdict was SIGNOFF PASS with 29 checks passed and five not applicable (frozen,
antenna, rebuilt, levels, faults)::

   PASS  slack        36 of 36 items passed, 1214 s
   PASS  gatesim      18 of 18 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  routing      6 of 6 items passed, 3956 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup (+29.3 ps), hold (+3.3 ps), placed cells (99,499), power (88.2 mW) and IR drop
(1.03%) equal those of signoff-3, and the mutant check gave 27 of 30 and 17 of 20, as
in bench-1. Of the own checks the scan flush, the four-state check, the Vt mix and the
floorplan check passed, and the clock report missed its skew bar at SS as before
(31.6 ps against 30), so the make target ended with an error after the sign-off run
passed.
