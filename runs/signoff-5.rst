======================================================
signoff-5: the closing run and release 1.0
======================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of commit
9a5e8a1 with an empty build folder: synthesis, the whole layout flow, the views,
the own checks on the final layout and the sign-off command whole, in 68 minutes.
``signoff run signoff/ame.toml --release`` then ran on the same build. This layout
has the clock tree of run cts-2 (the SRAM clock chains on a branch of their own,
the tree built for skew alone) and the spare cells, on the frozen RTL.

Verdicts
========

The own checks of ``make signoff`` on the final layout::

   SCAN CHAINS PASS: 9 chains, 16899 flops
   SCAN FLUSH PASS: 9 chains, 16899 flops
   XPROP PASS: control outputs known in all 3284 samples (scan_out left out)
   VT MIX PASS: SLVT 6.55% of 102014 cells, at most 28%
   check_floorplan: every target met
   Clock tree check passed at slow
   Clock tree check passed at fast
   5 passed, 0 failed

The recorded run::

   PASS  faults       4 of 4 items passed, 34 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        36 of 36 items passed, 857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, record

The release run on the same build, in 49 minutes, with the record compared this
time::

   PASS  faults       4 of 4 items passed, 25 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS ame: 31 passed; not applicable: frozen, antenna, levels

All 104 figures of the two reports are equal but the simulator's run time. The
sign-off command found no pending row of its own keys for either run. The list
was not empty, though: it still held the project's own row
``clock_skew_registers`` from signoff-3, which commit a535e5e meant to remove
but did not. The sign-off command does not judge rows with the project's own
keys, so neither verdict depended on it. The row is removed after this run,
since the own clock report passes (22.0 ps at SS and 16.8 ps at FF).

``make top-check`` on the views of this layout passed at both corners (729 of
729 pins on their edge and layer, every port within its budget).

An earlier try of this run, at commit a535e5e, failed the ``parasitics`` check
at every corner on one net, ``sram_clock_root``: the SRAM branch's net and its
buffer had the same name, and in the final netlist the net came out without
parasitics. That try was stopped once the cause was known. Commit 9a5e8a1
renames the net; the layout did not change (the final DEF and netlist of the two
builds are byte-identical apart from that name, and the views are the same).

Against signoff-3
=================

==================================  ===================  ===================
Figure                              signoff-3            signoff-5
==================================  ===================  ===================
Setup, func at SS                   +29.3 ps             +27.9 ps
Hold, func and shift at FF          +3.3 ps              +8.5 ps
Own clock spread at SS, FF          31.6 ps, 26.1 ps     22.0 ps, 16.8 ps
Sign-off clock skew, port skew      28.4 ps, 12.9 ps     22.7 ps, 10.5 ps
Clock latency at SS                 280 ps               284 ps
SRAM advance at SS                  56.7 to 69.7 ps      50.6 to 63.4 ps
Placed cells                        99,499               102,014 (1,232 spare)
Hold buffers, routed netlist        1,958                2,687
SLVT share                          3.2%                 6.55%
Power on the workload               88.2 mW              88.8 mW
Static IR drop, VSS and VDD         1.03%, 0.80%         1.03%, 0.80%
Die, aspect                         283.23 x 218.97 um   283.23 x 218.97 um, 1.293
DRC, LVS                            0, passed            0, passed
Checks passed, not applicable       28, 6                30, 4
==================================  ===================  ===================

Setup lost 1.4 ps, because the tree no longer skews registers on purpose for
timing. The price of the tree built for skew alone is also in the cells: 729
more hold buffers and more repair, which bring the placed logic cells to
100,782, over the limits file's ceiling of 100,000 (README, Open).

Worst paths
===========

Setup at SS, func (``timing/func/SS/setup.rpt``), the fill port against the
bank-select register, with the budget counted from the reference register::

   Startpoint: fill_addr[5] (input port clocked by clk)
   Endpoint: u_array.u_fill.bank1[0]$_DFF_P_
     0.3065 ^ u_ring.snapshot[88]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.8845 v input external delay
     1.0727   data arrival time
     1.1514 ^ u_array.u_fill.bank1[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.1006   data required time
     0.0279   slack (MET)

Hold at FF, func (``timing/func/FF/hold.rpt``), a shift path between two job
store registers behind different clock gates::

   Startpoint: u_job.g_entry[0].pred_q[69]$_DFF_P_
   Endpoint: u_job.g_entry[1].g_cand[3].cand_q[31]$_DFF_P_
     0.1637 ^ u_job.g_entry[0].pred_q[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2008   data arrival time
     0.1951 ^ u_job.g_entry[1].g_cand[3].cand_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0171    0.1860   clock reconvergence pessimism
     0.1922   data required time
     0.0085   slack (MET)

Where the hold margin went
==========================

The flow repairs hold at the tree step and again after global routing with a
10 ps margin, and no later step repairs it. In signoff-3 sign-off read +3.3 ps.
The worst hold paths at FF were then inputs at the fill and job ports, such as
``fill_addr[8]`` to ``u_array.u_fill.addr0[5]``, whose budgets count from a
register at the mean clock arrival (``u_array.u_lane2.coeff[43]``, reached
through long branches) while the capturing register sits behind the fill port's
clock gate. Measured on signoff-3's layout at FF, one corner a session:

==========================================  ==============
Reading                                     Worst hold
==========================================  ==============
global route, the flow's estimate           +10.0 ps
final layout, the flow's extraction         +5.9 ps
final layout, sign-off                      +3.3 ps
==========================================  ==============

So 4.1 ps went between the estimate and the routed, extracted layout, where the
long branches came out faster than estimated and moved the reference register
ahead of the capturing ones (run cts-2), and 2.6 ps between the flow's own
extraction and sign-off's, which was not broken down further. The flow's final
report, which times both corners in one session, had read +7.4 ps. The cause was
in the clock tree, and with the tree of cts-2 the
flow's extraction reads +9.4 ps and sign-off +8.5 ps, so less than 2 ps of the
margin is lost. The worst hold path is now a shift path inside the job store,
and the worst at a port is +9.6 ps (``ring_in`` into the ring chain).

Layout
======

.. image:: ../doc/images/ame_routed.png
   :width: 420

The picture is drawn from the final DEF of this build (``make readme-image``).

What was not checked
====================

By the sign-off's own notes: DRC ran on 128 of the die's 638 windows, and
87,093 markers in 14 rules that stock blocks break too are not judged; LVS
traced metal and vias to the cells' pins and extracted no device; the SRAMs are
black boxes, and slack, power and IR drop rest on their typical-only views; the
RTL comparison ran 887 of 53,131 compare points over 20,000 random cycles
instead of a proof, with ``scan_en`` at 0 and without the scan outputs; IR drop
is static. The spare cells were not used in a trial metal-only change.
