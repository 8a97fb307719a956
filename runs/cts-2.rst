================================================
cts-2: the clock spread after routing
================================================

The own clock report holds the spread of ``clk`` arrivals over every register to
30 ps. On the routed layout of signoff-3 it read 31.6 ps at SS (263.4 to 295.0 ps)
and 26.1 ps at FF, while the tree builder reported 20.5 ps at the tree step. To
find where the spread grows, the arrival at every clock pin was dumped at three
points (the tree step's database with estimated wires, the global route, and the
final database extracted) and each register's path was split into cell and wire
delays stage by stage. Every trial ran in a separate build from the placement of
commit d22a190 (the same netlist and placement as signoff-3), at 4 threads, to
the final database, and was measured with the own clock report at both corners.

Cause
=====

Two things spread the arrivals.

The SRAM clock chains were hung on tree buffers ahead of the clock gates, mostly
on the root's own net and on the first level below it. Their input pins and the
wire to their first buffer loaded those branches, and the registers below them
arrived later. The spread at the tree step was measured after each part of the
tree step's script (tree built for skew alone, see below)::

   after the tree                 least 235.5 ps  most 250.8 ps  spread 15.3 ps
   after the SRAM chains          least 251.5 ps  most 274.3 ps  spread 22.8 ps
   after repair                   least 251.4 ps  most 274.2 ps  spread 22.8 ps

Routing then added about 6 ps more. The long upper branches route on M6 and M7
(0.012 ohm/um), against the estimate's 0.032 ohm/um, and came out some 23 ps
earlier than estimated; the registers behind clock gates, whose last branches
are short and on M2 to M5, came out only 14 ps earlier. In signoff-3 the
earliest registers (``u_cu_store``) hang under six levels of long branches and
the latest (``u_job`` candidate registers) under a clock gate and three short
levels. Neither the tree builder nor the flow's estimates read the separate
clock wire value that the tree step set (M5): with M7 in its place the tree came
out the same to the picosecond, so that setting did nothing and is gone.

The builder also skewed registers on purpose for timing, which the own report
counts as spread. Built for skew alone, its own skew fell from 20.5 to 16.8 ps.

Trials
======

==================================  ==============  ==============  ==============  ==============
Figure                              signoff-3       skew alone      SRAM branch     both (kept)
==================================  ==============  ==============  ==============  ==============
Tree skew, builder (ps)             20.5            16.8            20.5            16.8
Spread at SS, routed (ps)           31.6            30.2            26.2            21.3
Arrivals at SS (ps)                 263.4 - 295.0   274.2 - 304.3   260.7 - 286.8   269.6 - 290.9
Spread at FF, routed (ps)           26.1            19.5            18.9            18.6
SRAM advance at SS (ps)             56.7 - 69.7     50.8 - 65.2     48.6 - 62.0     50.9 - 65.6
SRAM advance at FF (ps)             32.2 - 40.9     27.5 - 38.8     32.2 - 39.9     30.2 - 39.3
Setup at SS, flow extraction (ps)   +22.2           not run         +14.0           +12.2
Hold at FF, flow extraction (ps)    +5.9            not run         +2.0            +9.1
==================================  ==============  ==============  ==============  ==============

The setup and hold figures come from the flow's own timing report (one corner a
session, extracted by the flow), not from sign-off; for signoff-3 they are from
the same report on a rebuild of its layout. A fourth trial set the clock wire
estimate to M7 and was stopped at the tree step, since the tree was the same.

The kept run builds the tree for skew alone and feeds the SRAM chains from a
buffer of their own beside the root, driven from the root's input, so that they
load no register branch. Setup drops by 10 ps: a few lane paths had used skew
on purpose (the worst, ``u_array.u_lane1.slot_pending[1][0]`` to
``u_array.u_lane1.second[1]``, is launched 47 ps after its capture at SS, with
the 5% derates in). Hold at FF gains 3 ps, because its worst paths come in at
the ports, whose budgets count from a register at the mean arrival, and the
capturing registers now sit closer to it. The SRAM advance stays inside its 40 to
80 ps window at SS.

What is not done: the 6 ps that routing adds is not modelled at the tree step,
since this flow has no way to give clock wires their own estimate. The whole
sign-off of the kept flow is the closing run.
