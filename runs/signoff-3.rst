==========================================================
signoff-3: scan enable repaired, first SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_ARGS=--record`` at commit dd1c55b rebuilt the layout from the
clock tree on (the synthesized netlist and placement were those of signoff-2) at 8
threads, with the scan enable and test mode nets repaired after the tree (commit
1265e0a), built the hand-off views, ran the own checks on the final layout and then the
sign-off command whole, in both modes at the slow, typical and fast corners. The
verdict was SIGNOFF PASS with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, and record, whose figures this run wrote to
``runs/signoff.csv``). The make target itself failed, because the own clock report
missed its skew bar (below). Lines from the report::

   PASS  electrical   13 of 13 items passed, 768 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  lvs          7 of 7 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  ir           2 of 2 items passed, 2320 s
   PASS  rtl          7 of 7 items passed, 2534 s
   PASS  clocks       16 of 16 items passed, 2936 s
   PASS  routing      6 of 6 items passed, 3092 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========================================
Figure                                 signoff-3
=====================================  ===========================================
Setup slack, worst                     +29.3 ps (func, SS)
Hold slack, worst                      +3.3 ps (func and shift, FF)
Clock latency, skew, slew              280 ps at SS, 28.4 ps, 25.3 ps
Port skew                              12.9 ps (at most 44.45)
Power (workload)                       88.2 mW, of which 46.4 mW in the SRAMs, 1.43 mW leakage
Static IR drop                         1.03% (VSS), 0.80% (VDD), against 3%
Router violations, DRC                 0, 0 (87,707 markers in 14 rules that stock blocks also break)
LVS                                    passed (metal and vias traced to the cells' pins)
Placed cells, logic cells              99,499, 90,829
Hold buffers                           1,410 + 15 at the tree step, 1,958 in the routed netlist
SLVT share (own Vt mix)                3.2% of 99,499 cells
Die, core                              283.2 x 219.0 um, 278.9 x 214.7 um
Coverage, mutants                      100% lines and branches, 27 of 30 and 16 of 20
=====================================  ===========================================

The scan enable repair found one slew violation at placement estimates and put in 16
buffers on 10 nets; after routing no pin is over the slew limit in any mode or corner
(signoff-2: 25 at SS). Hold slack fell from +8.2 to +3.3 ps, setup rose from +27.7 to
+29.3 ps. A check of the same flow at 4 threads, electrical and slack only, gave the
same two slacks.

Own checks on the final layout: scan flush passed (nine chains, 16,899 flops, 2,094 or
2,095 on each ``clk`` chain and 146 on ``ring_clk``), the four-state check passed
(``scan_out`` left out on the stitched netlist), the Vt mix passed, and the floorplan
check met its 24 targets (utilization 46.1% at the floorplan, pins 729 of 729 on their
edges, chains, routing layers, supply layers). The clock report missed its own bar at
SS: ``clk`` registers arrive from 263.4 to 295.0 ps (mean 279.0), a spread of 31.6 ps
against 30, the latest behind clock gates; at FF the spread is 26.1 ps. The SRAM clocks
lead the registers' mean by 56.7 to 69.7 ps at SS (mean 60.9) and 32.2 to 40.9 ps at FF
(mean 35.0).

The sign-off command's own notes say what its checks left out: DRC ran on 128 of the
die's 638 windows; LVS extracted no device, since the kit has no LVS deck; the SRAMs
are black boxes with their LEF pins; the RTL comparison rests for 887 of 53,131 compare
points on 20,000 random cycles and compares with ``scan_en`` at 0, without the scan
outputs; IR drop is static; slack, power and IR rest on the SRAMs' typical-only views,
so they are estimates.
