=================================================
signoff-9: the release run of 1.1.1
=================================================

Release 1.1.1 changes only the ECO (eco-3): the pairing logic in the RTL patch
and in the ECO's added logic, the scan enable buffers of the repair stage, and
the frozen table's chain neighbours. The 1.0 inputs are those of 6245bf7, whose
clean ``make signoff`` (signoff-8) had just passed, so the run used that build.
On it, at f5e7135, ``make eco views THREADS=8`` made the ECO again from the
routed 1.0 database and built the views, which were committed (f40c6c1), and
``make top-check`` passed on them in both modes at both corners. At 3daa418,
``make final-checks-eco`` passed its six own checks, ``make eco-synth``
resynthesized the patched RTL, and ``signoff run signoff/ame_eco1.toml
--record`` signed off ``ame-eco1`` in 57 minutes (26.7 GB at most).

A first start of the sign-off, before ``make eco-synth``, was stopped after 21
minutes. It judged the new layout against the netlist synthesized from the 1.1
RTL, and its gate-level simulation of that netlist failed ``overlap`` at result
13, as the RTL of 1.1 does, which also shows the late-unit part catching E9 at
the gate level.

Verdict
=======

::

   PASS  equiv        6 of 6 items passed, 589 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 768 s
   PASS  frozen       14 of 14 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  lvs          7 of 7 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 2150 s
   PASS  routing      6 of 6 items passed, 3307 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame-eco1: 30 passed; not applicable: lock, antenna, levels, record

``lock`` had nothing to judge, since no folder lies beside the build's clone.
d0d8098 commits the 20 figures. ``signoff run signoff/ame_eco1.toml --release``
on the same build at d0d8098 then ended with::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 35 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ame-eco1: 31 passed; not applicable: lock, antenna, levels

Worst paths
===========

Setup at SS, func, is the path of signoff-5 and signoff-7, from the fill port
to the bank-select register, now with +27.1 ps (``fill_addr[5]`` to
``u_array.u_fill.bank1[0]``). Hold at FF, func and shift, is between two
job-store entries, outside the change, with +8.5 ps
(``u_job.g_entry[0].pred_q[69]`` to ``u_job.g_entry[1].g_cand[3].cand_q[31]``,
scan input).

Own checks on the layout
========================

=====================  ======================================================
Check                  Result
=====================  ======================================================
scan flush             9 chains, 16,901 flops (8 of 2,094 or 2,095 on ``clk``,
                       146 on ``ring_clk``), 0 wrong bits
four-state             control outputs known in all 3,284 samples, RTL and
                       netlist
Vt mix                 SLVT 6.63% of 102,263 cells
floorplan              passed, the outline and pins of 1.0
clock report           23.1 ps spread over 16,755 ``clk`` registers at SS,
                       16.7 ps at FF, SRAM advance 50.6 to 63.4 ps at SS
scan enable timing     hold +28.7 ps at SS and +21.8 ps at FF, setup +556 ps,
                       16,785 and 16,931 endpoints
=====================  ======================================================

Against 1.1
===========

=========================================  ================  ================
Figure (sign-off command)                  signoff-8 (1.1)   signoff-9 (1.1.1)
=========================================  ================  ================
setup slack, worst (SS)                    +25.5 ps          +27.1 ps
hold slack, worst (FF)                     +8.5 ps           +8.5 ps
clock skew, latency at SS                  23.3, 285 ps      23.9, 285 ps
port skew                                  10.4 ps           10.4 ps
placed cells                               102,240           102,263
synthesized cells                          90,396            90,509
cells added, nets rerouted (frozen)        226, 678          249, 697
power on the workload                      89.1 mW           89.1 mW
IR drop, worse rail                        1.03%             1.03%
bench: workload rate, largest gap          89.71%, 3         89.71%, 3
mutants (all, control)                     28/30, 17/20      28/30, 17/20
=========================================  ================  ================

Not checked here
================

* The 1.0 configuration was not signed off in this run; signoff-8 did, from a
  clean clone, and no input of it changed.
* A clean ``make signoff`` of the release commit has not been run.
* The next-job gap sweep (gap-1) is outside sign-off and fails on three runs
  (design review, E10).
