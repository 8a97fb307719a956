=====================================================
route-1: first pass through the clock tree to GDS
=====================================================

The netlist synthesized at commit 57d6921 went through the clock trees, repair at both
corners in both modes, routing on M2 to M7, the final stage and the GDS merge with the
back-end scripts of commit cdf0ec5, at 8 threads. This was the first run past placement.
It was timed by the flow's own extraction and reports, not by the sign-off command,
which has not been run on it.

=====================================  ===================================
Figure                                 route-1
=====================================  ===================================
Setup at SS, func, extracted           +17.2 ps worst, TNS 0
Hold at FF, func and shift             +6.4 ps worst
Router violations                      0
Global-route overflow                  none against the real capacity
Die, design area                       283.2 x 219.0 um, 29,169 um2 (49%)
Placed cells (no fill, taps, macros)   107,272, of which SLVT 4.1%
Hold buffers, clock buffers            9,665, 769 plus 36 on the SRAM clocks
clk insertion at SS                    271.5 to 297.2 ps, skew 25.6 ps
clk skew at FF                         22.0 ps
SRAM clock advance, mean (range)       63.3 ps (56.4 to 69.4) at SS, 35.6 ps (29.5 to 42.0) at FF
=====================================  ===================================

The worst setup endpoints at SS, from the flow's report::

   u_search.u_cost.g_lane[2].pair[0][19]$_DFF_P_/D        1121.90  1104.66   17.23 (MET)
   u_search.g_lane[0].u_affine.walk_sum_y[23]$_DFFE_PP_/D  1128.12  1109.15   18.97 (MET)
   u_array.u_lane3.satd[19]$_DFFE_PP_/D                    1137.64  1117.39   20.25 (MET)

The SRAM inputs met hold at FF with 25 ps to spare and took no hold buffers, because
the clock advance covers the SRAMs' 50 ps hold. Most hold buffers sit on scan paths:
in an earlier run on an older netlist, 6,099 of 8,505 fed only scan-in pins. The chains
are stitched by location before the tree exists, so neighbouring flops in a chain often
hang on different branches of the tree. Re-ordering each chain after the tree, so that
consecutive flops share a leaf buffer, is the next fix; the count of 107,272 placed
cells is over the limits file's planned figure of 100,000 mostly because of these
buffers.

Not run: the sign-off command (so IR drop, DRC and LVS by its decks, equivalence of the
routed netlist and the gate-level runs are open), metal fill, and a check of the
Liberty and LEF views in a top level.
