=============================================
cts-1: two trials of the clock tree's bound
=============================================

After the scan chains were ordered by clock leaf (commit 402666b), the own clock
report on the routed database read a ``clk`` skew of 31.6 ps at SS, over its bar of
30 ps, against 25.6 ps in route-1. The registers behind clock gates arrived latest
(266.5 to 295.1 ps) and the earliest register sat on the free tree (263.5 ps). Two
settings of the tree builder were tried on the netlist and back-end scripts of commit
e497e13 in a separate build, at 4 threads, and judged at the tree step.

==================================  ===================  ===================  ======================
Figure at the tree step             as landed            balance levels       max skew 15
==================================  ===================  ===================  ======================
Skew bound of the tree (ps)         30                   30                   15
Level balancing                     no                   yes                  no
Tree latency at SS (builder)        284.5 to 305.0 ps    284.5 to 305.0 ps    333.4 to 343.4 ps
Tree skew (builder)                 20.5 ps              20.5 ps              10.0 ps
Hold endpoints, hold buffers        963, 1,401           963, 1,401           1,154, 2,452
Worst setup in the tree's repair    met                  met                  -1.8 ps when stopped
==================================  ===================  ===================  ======================

Level balancing changed nothing: the same tree and the same repair. A bound of 15
ps gave a tree 45 ps deeper, which took slack from the clock gates' enables (their
gates sit high in the tree, so a deeper tree below them shortens their paths), and
needed 75% more hold buffers; that trial was stopped in the tree step's repair, with
the enable of a clock gate still 1.8 ps short. Neither was kept; the tree stays at
a bound of 30 ps, and the own report's 30 ps bar on the spread over all registers
stays missed by 1.6 ps (see the README). Sign-off's ``clocks`` check, which measures
skew its own way, is not affected by that bar.
