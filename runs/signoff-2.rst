===========================================================
signoff-2: scan port buffers and chains ordered by leaf
===========================================================

``make signoff SIGNOFF_ARGS=--record`` at commit e497e13 rebuilt the layout from the
synthesized netlist (unchanged since signoff-1) at 8 threads, with buffers on every
scan port and the scan chains ordered again by clock leaf after the tree (commit
402666b), built the hand-off views, ran the own checks on the final layout and then
the sign-off command whole, in both modes at the slow, typical and fast corners. The
verdict was SIGNOFF FAIL with 27 checks passed, two failed (electrical and record) and
five not applicable (frozen, antenna, rebuilt, levels, faults). Lines from the report::

   FAIL  electrical   9 of 14 items passed, 971 s
           fail slew/func/SS: 25 pins over; worst u_ring.conflict_stall_q$_DFF_P_/SE 0.5605 ns (at most 0.32), ...
           fail slew/func/TT: 14 pins over; worst u_ring.conflict_stall_q$_DFF_P_/SE 0.397 ns (at most 0.32), ...
           fail pending/port_buffers: nothing fails under the pending row ame:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 997 s
   PASS  clocks       16 of 16 items passed, 3492 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ame:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared

=====================================  ===========================================
Figure                                 signoff-2
=====================================  ===========================================
Setup slack, worst                     +27.7 ps (func, SS)
Hold slack, worst                      +8.2 ps (func and shift, FF)
Clock latency, skew, slew              281 ps at SS, 28.9 ps, 25.2 ps
Port skew                              12.8 ps
Power (workload)                       88.3 mW, of which 46.4 mW in the SRAMs
Static IR drop                         1.03% (VSS), 0.80% (VDD), against 3%
Router violations, DRC                 0, 0 (87,963 markers in rules that stock blocks also break)
LVS                                    passed
Placed cells, logic cells              99,730, 90,829
Hold buffers in the routed netlist     1,912 (signoff-1: 9,665)
SLVT share (own Vt mix)                5.62% of 99,730 cells
Die, core                              283.2 x 219.0 um, 278.9 x 214.7 um
Coverage, mutants                      100% lines and branches, 27 of 30 and 16 of 20
=====================================  ===========================================

Both pending rows of signoff-1 are settled: every scan port now has its buffer, and
the run wrote ``runs/signoff.csv``. Sign-off asks for both rows to go. The new miss is
the slew at 25 scan-enable pins: both modes hold ``scan_en`` constant, so the flow's
repair never looked at the scan enable tree, and one INVx1 of it drove 13 scattered
pins (0.56 ns at SS against 0.32). Commit 1265e0a's flow repairs the scan enable and
test mode nets after the tree with both ports free.

Ordering the chains by clock leaf took hold repair at the tree step from 5,046
endpoints and 7,342 buffers to 963 endpoints and 1,415 buffers, and the placed cells
from 107,272 to 99,730, under the limits file's ceiling of 100,000.

The own checks on the final layout: scan flush (nine chains, 16,899 flops), four-state
check (scan_out left out on the stitched netlist), Vt mix, floorplan check (24 targets)
passed. The clock report missed its own bar at SS: ``clk`` registers arrive from 263.5
to 295.1 ps, a spread of 31.6 ps against 30 (the latest are behind clock gates); at FF
the spread is 25.9 ps. SRAM clocks lead the registers' mean by 57.5 to 70.7 ps at SS
(mean 60.9) and 32.4 to 41.4 ps at FF. Two tree settings tried against that miss are
in cts-1. Slack, power and IR rest on the SRAMs' typical-only views, so they are
estimates.
