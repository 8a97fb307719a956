=================================================
signoff-8: a clean run of the release 1.1 commit
=================================================

``make signoff THREADS=8``, without ``--record``, ran from a clean clone of
6245bf7, the commit that names release 1.1, with an empty build folder and no
folder beside the checkout. It rebuilt the 1.0 layout, applied the ECO,
resynthesized the patched RTL, built the views, ran the own checks on both
layouts and signed off both configurations against the committed figures, in
138 minutes at eight threads (27.3 GB at most).

=============  ===============================================================
Configuration  Verdict
=============  ===============================================================
``ame``        ``SIGNOFF PASS ame: 29 passed; not applicable: lock, frozen,
               antenna, rebuilt, levels``
``ame-eco1``   ``SIGNOFF PASS ame-eco1: 31 passed; not applicable: lock,
               antenna, levels``
=============  ===============================================================

Both ``record`` checks passed (21 of 21 and 22 of 22 figures equal the
committed ones), and the own checks passed on both layouts (scan flush,
four-state check, Vt mix, floorplan check and clock report, five of five each
time). ``lock`` had nothing to judge, since the clone has no folder beside it.
Every figure equals signoff-7's: setup +27.9 ps and +25.5 ps at SS, hold
+8.5 ps at FF, 88.8 mW and 89.1 mW, 102,014 and 102,240 placed cells, for
``ame`` and ``ame-eco1`` in turn. Some lines of the ECO's run::

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 777 s
   PASS  slack        36 of 36 items passed, 940 s
   PASS  frozen       14 of 14 items passed, 1153 s
   PASS  lvs          7 of 7 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  routing      6 of 6 items passed, 3840 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

This closes the last step of release 1.1 as a procedure: the named commit
rebuilds and signs off by itself. It says nothing of the fault found later in
the same release's early pairing (design review, E9), which no check of this
run exercises. Release 1.1.1 corrects it.
