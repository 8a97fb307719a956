==============================================
signoff-11: the record and release runs of 1.3
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
1f49257 with an empty build folder under ``/var/cache`` and the lock beside the
checkout. The first call built synthesis, the layout (about eight minutes) and
the views, and was stopped during the own checks by a stray kill meant for
another run. The second call, on the same build, found every flow stage up to
date by content, ran the seven own checks and the sign-off command, and ended
with exit status 0 after 30 minutes. The final netlist and the views were
equal, byte for byte, to those of the fourth build of run route-2 and to the
committed views.

Verdict
=======

::

   scan-flush, xprop, vt-mix, check-floorplan, clock-report,
   scan-enable-timing, gap-sweep: 7 passed, 0 failed
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed, 422 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1312 s
   PASS  routing      6 of 6 items passed, 1562 s
   PASS  goals        9 of 9 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, record

Figures against release 1.2 (signoff-10, the ECO layout):

==============================  ==================  ==================
Figure                          1.2 (ame-eco2)      1.3 (ame)
==============================  ==================  ==================
Setup at SS                     +28.7 ps            +23.8 ps
Hold at FF                      +8.5 ps             +9.7 ps
Synthesized, placed cells       91,103, 102,559     92,558, 103,182
Die                             62,019 um2, 1.293   62,019 um2, 1.293
SLVT share                      6.73%               4.74%
IR drop, worse rail             1.03%               1.01%
Clock skew, latency at SS       23.9 ps, 285 ps     19.2 ps, 284 ps
Own skew at SS and FF           23.0, 16.7 ps       18.0, 16.1 ps
Power on the workload           89.2 mW             88.1 mW
Rate, gap, turnaround           89.71%, 2, 19       89.71%, 2, 19
==============================  ==================  ==================

The scan enable met its shift budget with hold +38.5 ps at SS and +21.4 ps at
FF, the SRAM clocks lead the registers by 51.5 to 67.1 ps at SS, and every one
of the 4,247 gaps of the sweep was 2 cycles. The recorded figures are in
``runs/signoff.csv``.

Commit a133c36 adds these figures and is release 1.3. On the same build,
checked out at a133c36, ``signoff run signoff/ame.toml --release -j 8`` took
31 minutes::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

CI dry runs (``.ci/run`` with an empty home folder, 8 threads) passed on clean
clones of 0a0bb22, in 14 minutes, and of a133c36, in 10 minutes, each beside a
sign-off run.

A clean ``make signoff THREADS=8`` of 68ca192 from a fresh clone and an empty
build folder then ran uninterrupted in 33 minutes: the same layout, own checks
7 of 7, and ``SIGNOFF PASS ame: 31 passed`` with the record (22 of 22).
