=====================================
place-1: first placement of the RTL
=====================================

The first whole-design synthesis (82,434 cells, 14,897 registers) went through the
floorplan and placement at the slow corner with scan flops, clock gates, 5% OCV and
27 ps setup uncertainty in, and ideal clocks. The outline came out at 279.3 x 216.3 um
(core 275.0 x 212.0 um) for 46.0% starting utilization and an aspect of 1.30, and
the trial global route found no congested gcell at either bank face.

Placed timing missed by 98 ps (TNS -12.3 ns). The worst paths ran about 30 logic
levels through the lanes' tile request loop (a grant feeding the next cycle's
tile choices) and through the search's round decision into the per-lane affine
generators. The pre-repair synthesis estimate had shown the same two groups at
-202 ps and -174 ps. The bank read into the lane tile register had +266 ps, and
the allocator into the bank address and enable pins had +15 ps.

Placement density 0.40 gave -157 ps and 0.65 gave -120 ps, so it stayed at 0.55.

Fix: both loops were restructured in the RTL (next tile choices precomputed for
every grant outcome from flops; the round decision, step and incumbent selection
registered in the comparison cycle). See place-2.
