=====================================
signoff-1: first whole sign-off run
=====================================

``make signoff`` at commit b368ef1 rebuilt synthesis, placement, the clock trees,
routing and the GDS at 8 threads and then ran the sign-off command whole, in both modes
at the slow, typical and fast corners. The verdict was SIGNOFF FAIL with 27 checks
passed, two failed (electrical and record) and five not applicable (frozen, antenna,
rebuilt, levels, faults). Lines from the report::

   FAIL  electrical   12 of 13 items passed, 906 s
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  slack        36 of 36 items passed, 922 s
   PASS  drc          3 of 3 items passed, 2443 s
   PASS  ir           2 of 2 items passed, 2877 s
   PASS  routing      6 of 6 items passed, 3832 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ame: run once with --record, and commit it

==================================  ===================================
Figure                              signoff-1
==================================  ===================================
Setup slack, worst                  +23.9 ps (func, SS)
Hold slack, worst                   +7.2 ps (func and shift, FF)
Clock latency, skew, slew           285 ps at SS, 23.9 ps, 25.7 ps
Port skew                           11.9 ps
Power (workload)                    88.6 mW, of which 46.4 mW in the SRAMs
Static IR drop                      1.03% (VSS), 0.80% (VDD), against 3%
Router violations, DRC              0, 0 (86,026 markers in rules that stock blocks also break)
LVS                                 passed (metal and vias traced to the cells' pins)
Placed cells, logic cells           107,272, 90,829
Die                                 283.2 x 219.0 um
Coverage, mutants                   100% lines and branches, 27 of 30 and 16 of 20
==================================  ===================================

Both misses are listed in ``signoff/pending``. The scan chains are stitched from
``scan_in`` to ``scan_out`` directly, so seven of the nine ``scan_out`` ports are
driven by the last flop of a chain with no buffer; the stitching has to end each chain
on a port buffer. The run was made without ``--record``, so ``runs/signoff.csv`` does
not exist yet. The slack and IR figures rest on the SRAMs' typical-only views and on
their power as the specification gives it, so they are estimates. The rtl check proved
all but 885 of 53,131 compare points and passed the rest on 20,000 random cycles.
