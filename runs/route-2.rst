===================================================
route-2: a new layout of the whole 1.3 RTL
===================================================

Release 1.3 changes the lanes' fetch logic in all four lanes (run turn-1), on
the paths that feed the window banks' address pins. Rather than a third
functional ECO on the 1.2 layout, the RTL of 1.0 with the patches of 1.1.1,
1.2 and the fix folded in was laid out whole again by the 1.0 flow
(``make finish THREADS=8``), which takes about eight minutes on this machine.
Four builds followed, each in its own checkout and build folder. The first was
also signed off in full to find every miss at once.

First build
===========

The first build (flow of d50a3d3, RTL of 78ca6af) signed off with three
failures and two own checks missed::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid
   FAIL  goals        fail die_area_um2: 62361 (at most 62100)
   FAIL  clk skew 30.8 ps is over 30.0 ps
   error: chain 4 ends at a net that reaches no SI pin or scan output (_016691_)

* The outline comes from the cell area at the starting utilization. The
  netlist has 150 um2 more cells than 1.0's, so at 46% the die came to 62,361
  um2, over the limit of 62,100. At 46.25% the rule gives the 1.0 outline
  exactly (specification, Floorplan), and the abstract keeps every pin.
* Timing repair after the tree rebuilt cones of logic and took fill_valid's
  first inverter into an AND2. The data inputs' nets are now held
  (``dont_touch``) from the post-tree repair on.
* Repair buffered one shift path with a ``CKINVDCx20``, which the scan traces
  of the flush and the floorplan check did not follow. They now do; the chain
  was whole.
* The tree builder left 26.7 ps of skew at the tree step, 30.8 ps routed.

Setup was +0.5 ps at SS in sign-off (+2.9 ps in the flow's report), on the
path from ``fill_valid`` to the enable of the fill buffer's clock gate, whose
RVT cell has 63 ps of setup at SS.

Later builds
============

=====================================  ==========  ==========  ==========  ==========
Build                                  first       second      third       fourth
=====================================  ==========  ==========  ==========  ==========
Starting utilization                   46%         46%         46%         46.25%
Tree builder skew bound (ps)           30          20          20          20, 25, 30
Inputs held after the tree             no          no          yes         yes
Clock gates                            RVT         RVT         RVT         LVT
Tree step: skew, latency (ps)          26.7,       14.8,       14.8,       17.4,
                                       284-311     333-348     333-348     291-308
Routed skew at SS, own report (ps)     30.8        22.1        24.9        18.0
Flow's worst setup at SS (ps)          +2.9        +0.2        -9.4        +13.6
=====================================  ==========  ==========  ==========  ==========

A tighter skew bound took the skew down but the latency up by 45 ps, and with
the inputs held the path from ``fill_valid`` to the fill buffer's clock gate
then missed by 9.4 ps: the input budget follows the registers' mean arrival,
while the gate sits high in the tree. The LVT clock gate, put in before the
tree is built, has a shorter setup. With it and the kept outline the builder
made the same tree at bounds of 20, 25 and 30 ps, and the final DEFs and
netlists of the 20 and 30 builds were equal, so the bound stays at 30.

The fourth build passed every own check (scan chains 7 x 2,095 and 1 x 2,096
on ``clk`` and 146 on ``ring_clk``, utilization 46.3%, skew 18.0 ps at SS and
16.1 ps at FF, SRAM advance 51.5 to 67.1 ps at SS, scan enable, gap sweep with
every one of 4,247 gaps at 2) and ``make top-check`` in both modes at both
corners. Its sign-off and figures are those of run signoff-11, which rebuilt
it from a clean clone.
