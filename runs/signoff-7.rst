=================================================
signoff-7: the release run of 1.1
=================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from a clean clone of
60124f3, with an empty build folder and no folder beside the checkout. It
rebuilt the 1.0 layout, applied the ECO (eco-2), resynthesized the patched RTL
for the equivalence check, built the views, ran the own checks on both layouts
and signed off ``ame``, all in 83 minutes at eight threads. Its last step, the
sign-off of ``ame-eco1``, stopped at once: its output folder held files from an
earlier start of the same run that had been stopped by hand, one of whose
sign-off processes had outlived the stop and written there after the build
folder was emptied. With that folder removed, the same command
(``signoff run signoff/ame_eco1.toml --record``) ran on the same build in 58
minutes.

Two earlier starts had been stopped within their first hour, when partial
sign-off runs of the new ECO beside them found two things to mend first. The
frozen table still named the chain neighbour of the new registers from eco-1
(the placement now splices them in beside other registers), and the patch logic
took ``rst_n`` straight from its port, which the port-buffer rule refuses.

Release 1.0
===========

The 1.0 layout came out as in signoff-5 (setup +27.9 ps at SS, hold +8.5 ps at
FF, 88.8 mW, 102,014 placed cells), and the 19 figures that ``--record`` wrote
for ``ame`` equal the committed ones::

   PASS  drc          3 of 3 items passed, 2175 s
   PASS  rtl          7 of 7 items passed, 2790 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own checks passed on the 1.0 layout: scan flush through 9 chains of 16,899
flops, the four-state check, Vt mix (6.55% SLVT), the floorplan check and the
clock report.

Release 1.1
===========

The own checks passed on the ECO layout (``make final-checks-eco``)::

   SCAN CHAINS PASS: 9 chains, 16901 flops
   SCAN FLUSH PASS: 9 chains, 16901 flops
   XPROP PASS: control outputs known in all 3284 samples (scan_out left out)
   VT MIX PASS: SLVT 6.64% of 102240 cells, at most 28%
   check_floorplan: every target met
   SRAM advance at slow: least 50.5, mean 57.5, most 63.3 ps
   Clock tree check passed at slow
   Clock tree check passed at fast
   5 passed, 0 failed

The clock report gives 22.5 ps of spread over the 16,755 ``clk`` registers at
SS (272.4 to 294.9 ps) and 16.7 ps at FF.

The sign-off of ``ame-eco1`` passed every check but ``record``::

   PASS  equiv        6 of 6 items passed, 614 s
   PASS  slack        36 of 36 items passed, 717 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  frozen       14 of 14 items passed, 966 s
   PASS  lvs          7 of 7 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  rtl          7 of 7 items passed, 2642 s
   PASS  routing      6 of 6 items passed, 3364 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 36 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ame-eco1:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ame-eco1 (not signed off): 30 passed; failed: record; not applicable: lock, antenna, levels

``record`` failed only because the pending list still held the row that said
no figures of ``ame-eco1`` were recorded, which this run's ``--record`` made
untrue. Commit 6245bf7 holds the 20 figures that it wrote and an empty pending
list. ``lock`` had nothing to compare, since no folder stood beside the clone.

The release check
=================

At commit 6245bf7, which holds the recorded figures, ``signoff run
signoff/ame_eco1.toml --release`` ran on the same build in 50 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  slack        36 of 36 items passed, 669 s
   PASS  frozen       14 of 14 items passed, 955 s
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  routing      6 of 6 items passed, 2915 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 25 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ame-eco1: 32 passed; not applicable: antenna, levels

Its figures equal those of the release run. Release 1.1 is named at 6245bf7.

Not checked here
================

* ``make signoff`` has not been run from a clean checkout of 6245bf7 itself.
  That commit differs from 60124f3 in the recorded figures, the pending list
  and documents, so its build is the same, and the ``--release`` run above is
  that build's sign-off against its file; ``ame`` was not signed off again at
  6245bf7.
* DRC sampled windows and LVS traced metal only, as for 1.0.
