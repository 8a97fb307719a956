===========================
Tenterden-AME release notes
===========================

The engine is released as one flat hard macro, ``ame``. Release 1.0 is the
layout built from the frozen RTL. Release 1.1.1 is an ECO on its routed
database, signed off as the configuration ``ame-eco1``, and release 1.2 an ECO
on the routed 1.1.1 database, signed off as ``ame-eco2``. Release 1.3 is a new
layout of the whole RTL, signed off as ``ame``. At commit 40d0ff5 ``make
signoff`` rebuilds and signs off 1.0, 1.1.1 and 1.2; from release 1.3 it builds
and signs off the current layout alone. A release is named by the commit at
which its own sign-off passed, and its figures come from the runs named with it
(Runs).

Release 1.3
===========

Release 1.3 is signed off at commit a133c36, which records the figures of run
signoff-11 (a record run from a clean clone of 1f49257), and its ``--release``
run passed on the record run's build. Its RTL is ``rtl/``, into which the patches of 1.1.1 and 1.2 are
folded, and its layout comes from the flow in ``flow/`` (run route-2).

What it fixes
-------------

On the 1.2 RTL the round turnaround reached 21 cycles, over the bound of 20, in
a start phase whose lanes were pushed out of step by fill beats outside the
rectangle: one lane's second-to-last footprint was refused three cycles
running while its second choices read the last footprint, and the second-to-last
subblock's compute then fell inside the turnaround (design review, E12). In 1.3
a candidate's last footprint asks for no tile while the footprint ahead of it in
the lane still has one outstanding, so the phase's last read always belongs to a
last footprint, and the turnaround is at most 19 cycles (specification, Round
turnaround). The bench's ``turnaround`` run gained a sweep of the case, 160
runs, which fails on the 1.2 RTL (run turn-1). The rate, the next-job gap and
every other figure of the workload are those of 1.2.

The layout
----------

The change is in the fetch logic of all four lanes, on the paths to the banks'
address pins, so the whole RTL was laid out again rather than changed by a third
ECO. The flow is that of 1.0 with four changes (run route-2): the starting
utilization is 46.25%, which keeps the outline of the earlier releases for the
larger netlist; the clock gates are the LVT cell; the data inputs' nets are held
from the post-tree repair on; and the three ``scan_en`` buffers that the 1.1.1
ECO added in front of the reset synchronizer (E11) are now put in by the flow.
The scan traces of the own checks follow clock inverters, which repair now uses
on shift paths.

Changes at the ports
--------------------

No port, pin or pin order changed, and the abstract keeps the outline and every
pin; it loses only the RVT implant layers. The Liberty views and register
arrival files are those of the new layout (``views/``). The round turnaround
can be one compute slot shorter than in 1.2 where 1.2 missed its bound.

Release 1.2
===========

Release 1.2 is signed off at commit 990c1eb, which records the figures of run
signoff-10, and its ``--release`` run of ``ame-eco2`` passed on the record run's
build. A clean ``make signoff`` of 990c1eb then passed for all three
configurations with every own check (run signoff-10). Its layout is the ECO of
run eco-5 on the routed 1.1.1 database. The RTL is ``rtl/`` of 40d0ff5 with
``eco/rtl.patch`` and then ``eco2/rtl.patch`` applied.

What it fixes
-------------

In 1.1.1 a lane that finished the current job's last footprint late met the
other lanes in the same banks for the next job's first footprints, and the
next-job gap reached 5 cycles against the bound of 4 in 3 of the 4,151 gaps of
the sweep (design review, E10). Release 1.2 keeps the lanes apart while two jobs
overlap and a slot holds a candidate's first footprint: each lane asks its first
choice only in the bank of its index plus the allocator's count, modulo 4
(specification, Fetch and allocation). The bound becomes 2 cycles (Next-job
gap), and every gap of the sweep is 2. The workload keeps 1.1.1's rate of 89.71%.
The ports are unchanged.

How it was made
---------------

* The order (C5) was chosen on the RTL among six candidates in run gap-2.
* A first trial layout (run eco-4, at 476a3bb) failed ``equiv`` and ``rtl``: its
  netlist stage read lane 0's subblock numbers for lanes 1 to 3, which have
  none in the 1.1.1 netlist (run gap-3). It must not be used.
* Lanes 1 to 3 now keep a subblock-0 flag for each slot; a footprint that
  waited in the skid register takes its flag from the other slot's last flag.
  That needs six new registers, one on each of six of the eight ``clk`` chains,
  within the plan's one new scan flop per chain (run gap-4). A probe compared
  the flags with the subblock numbers in every cycle of the sweep and the bench
  and found no difference (``make flag-probe``).
* The ECO (run eco-5) is functional, like 1.1.1's: 296 logic cells added, six
  of them registers, 34 spare gates taken into use, no cell of 1.1.1 moved,
  removed or resized.

Figures against 1.1.1 (signoff-9 and signoff-10): setup at SS +27.1 and +28.7
ps, hold at FF +8.5 ps in both, power 89.1 and 89.2 mW, 102,263 and 102,559
placed cells, next-job gap 3 and 2 cycles on the workload (5 and 2 at most in
the sweep), rate 89.71% in both.

Release 1.1.1
=============

Release 1.1.1 is signed off at commit d0d8098. Its layout is the ECO of run
eco-3 on the routed 1.0 database, and its figures are those of run signoff-9.
The RTL is ``rtl/`` of 40d0ff5 with ``eco/rtl.patch`` applied.

What it fixes
-------------

Release 1.1.1 corrects two faults of release 1.1 on the same ECO.

In 1.1 the next job could pair early in the very cycle of the current job's
decision, when its unit completed in exactly that cycle. The next job then came
back all rejected and the engine stopped transferring (design review, E9).
1.1.1 makes no early pairing in that cycle, and such a job pairs at the
decision as in 1.0. The late-unit part of ``test=overlap`` catches the fault
and fails on the 1.1 RTL.

The ECO also puts three buffers on ``scan_en`` in front of the reset
synchronizer's first stage, whose hold the new scan enable check found 35 ps
short under its shift budget (E11). The check now passes on the ECO layout with
+28.7 ps of hold at SS and +21.8 ps at FF.

Otherwise 1.1.1 keeps the rules of 1.1. The next job pairs with its unit during
a job's last phase and starts reading without waiting for the final decision,
each lane's footprints start in the bank of the lane's index, and fills do not
force a bank while two jobs overlap. The specification states these rules with
the behaviour of 1.0 beside them (Job to job, Release 1.0 behaviour, and Fetch
and allocation).

Release 1.1.1 adds the scan enable check (``make scan-enable-timing``) to the
own checks of the ECO layout, and the next-job gap sweep (``make gap-sweep``)
runs outside CI. The surviving mutants have lockstep runs outside CI as well.
``make lockstep`` runs the three control survivors beside the 1.0 RTL, and
``make lockstep-eco`` all five survivors of the 1.1.1 mutant check beside its
RTL. The test plan says what these runs show and what they do not
(Verification, Control survivors). The 1.1 bench's start-up check now runs
after the reset, so that bench also runs in the project's simulator.

Changes from 1.0 at the ports
-----------------------------

No port, pin or pin order changed, and the abstract is the same file. After a
job whose last phase is round 4 or the round at ``round_limit``, the next job's
result can come about 16 cycles sooner, in job order as before, and a job that
pairs early runs under the ``round_limit`` held at its pairing. A next job whose
unit completes only in the cycle of the current job's decision pairs at the
decision, as in 1.0. While two jobs overlap (about 20 cycles) the fill buffer's
head waits for a bank that no lane asks for, so ``fill_ready`` can stay low that
long. The Liberty views and the register arrival files are those of the 1.1.1
ECO layout.

Hand-off views
--------------

``make views`` builds the hand-off views of the ECO layout under
``build/flow/views/``. They are the GDS, the abstract (LEF), Liberty of the
``func`` and ``shift`` modes at the slow and fast corners, the routed netlist,
SPEF by corner and SDC of both modes. ``VIEWS_RESULTS`` selects another layout,
the 1.0 one for example. The abstract, the Liberty views and the register
arrival files that a top reads are committed under ``views/`` (f40c6c1 for
1.1.1), and every whole sign-off run of the ECO compares them with the ones it
finds built. ``make top-check`` reads both modes and passes on the 1.1.1 views.

How it was signed off
---------------------

The 1.0 inputs of 1.1.1 are those of 6245bf7, so the ECO was signed off on the
build of signoff-8, a clean clone of that commit. ``make eco views THREADS=8``
at f5e7135 rebuilt the ECO from the routed 1.0 database, and the views were
committed (f40c6c1). On that build, at 3daa418, ``make final-checks-eco``
passed its six own checks, ``make eco-synth`` resynthesized the patched RTL,
and ``signoff run signoff/ame_eco1.toml --record`` ended with SIGNOFF PASS and
30 checks passed. In that mode ``record`` had nothing to compare, and ``lock``
had nothing to judge because no folder lay beside the build's clone. d0d8098
commits the recorded figures, and ``signoff run signoff/ame_eco1.toml
--release`` on the same build at d0d8098 ended with SIGNOFF PASS, 31 checks
passed, the record among them (22 of 22). The 1.0 configuration was not signed
off again then, since none of its inputs had changed and signoff-8 had signed
it off from a clean clone.

``make signoff THREADS=8`` was later run once from a clean clone of d0d8098
with an empty build folder. It took 67 minutes and signed off both
configurations:

=============  ===========================================================
Configuration  Verdict
=============  ===========================================================
``ame``        SIGNOFF PASS, 30 passed, ``lock`` and ``record`` (21 of 21)
               among them
``ame-eco1``   SIGNOFF PASS, 32 passed, ``lock``, ``rebuilt``, ``frozen``
               and ``record`` (22 of 22) among them
=============  ===========================================================

Every own check passed on both layouts, and every figure equals signoff-9's:

=====================================  =============
Figure                                 Value
=====================================  =============
setup slack at SS                      +27.1 ps
hold slack at FF                       +8.5 ps
power on the workload                  89.1 mW
placed cells                           102,263
workload rate                          89.71%
next-job gap on the workload           3 cycles
=====================================  =============

The sign-off checks ``antenna`` and ``levels`` have nothing to judge in either
configuration. The ASAP7 LEFs hold no antenna rules, and the block is one flat
level whose only macros are the kit's SRAMs. ``frozen`` has nothing to judge in
the 1.0 configuration, whose layout is built from the RTL.

Known misses
------------

The next-job gap misses its bound of 4 cycles in some placements (design
review, E10). The sweep (``make gap-sweep``, outside CI, run gap-1) measured
4,151 gaps and found 5 cycles in three of them, all after a job at limit 0.
In each, a lane that ended the current job late was refused its next first
footprint by the other lanes' second footprints. The target fails on those
three runs and stays in as a listed miss. The testbench's twelve runs meet the
bound (largest 3), with 2 cycles in every run that measures the gap but the
workload, where it is 3. The design review sketches a fix in the allocator, and
release 1.2 takes the miss up.

One surviving mutant changes the ports' timing. Lane 1's other-slot flag stuck
at 0 moves ``fill_ready`` and the ring's stall counts in three runs of ``make
lockstep-eco``, which fails on it, while the results stay equal. The bench
checks no exact cycle and passes. Lane 2's second-choice mask bit was never
reached in any run, and that it cannot be reached is argued only.

The layout has 101,031 placed cells outside the spare groups (101,008 in 1.1
and 100,782 in 1.0), and 157 spare cells are in use. That is over the limits
file's ceiling of 100,000. The size check judges the synthesized netlist
(90,509 cells) and passes.

The ECO is no metal-only change. New cells were needed for the registers and
for gates without a spare near, and the router moves wires of untouched nets
beside new pins, so the lower metal layers cannot stay as they were. The frozen
check counts 249 logic cells added, none removed, resized or moved, and 697
nets rerouted.

``test_mode`` is taken as static and is timed nowhere, in this layout as in
1.0.

Release 1.1
===========

Release 1.1 is named at commit 6245bf7, with the ECO of run eco-2 and the
figures of run signoff-7. **It must not be used**, because it has the fault E9
described under release 1.1.1.

1.1 was the first ECO on the 1.0 database. The next job pairs with its unit
during a job's last phase and starts reading without waiting for the final
decision, each lane's footprints start in the bank of the lane's index, and
fills do not force a bank while two jobs overlap. ``make eco-src`` applies the
patches in ``eco/`` to a copy of the sources. ``make eco`` changes the netlist
by query, places the new cells without moving a 1.0 cell, hooks up scan and
clock, repairs the touched paths and routes incrementally. ``make eco-synth``
resynthesizes the patched RTL for the equivalence check, ``make
final-checks-eco`` runs the own checks on the ECO layout, and
``signoff/ame_eco1.toml`` holds the ECO's ``[frozen]`` table and goals.

Its clean ``make signoff`` (signoff-8, ``make signoff THREADS=8`` from a clean
clone of 6245bf7 with an empty build folder) passed for both configurations
with every figure of signoff-7. For ``ame-eco1`` these are +25.5 ps of setup at
SS, +8.5 ps of hold at FF, 89.1 mW and 102,240 placed cells. That shows that
the commit rebuilds and signs off by itself, not that the design is right.
None of the runs of its bench failed on the fault.

Release 1.0
===========

Release 1.0 is signed off at commit 6b4ba67. Its layout is that of run
signoff-5, the closing run, and its own sign-off passed in run signoff-6. The
RTL (``rtl/``) is frozen at commit 12a6dad, and every run from signoff-1 on is
of that RTL.

The release stays buildable. The frozen RTL, testbench and flow scripts are
unchanged, ``make finish`` rebuilds its routed database, and ``make signoff``
signs it off (``signoff/ame.toml``) before it applies the ECO. Runs signoff-7
and signoff-8 rebuilt it from clean clones with the same figures.

Known miss
----------

The layout keeps the scan enable's hold miss of E11. ``scan_en`` reaches the
reset synchronizer's first stage without a buffer and misses hold there by
34.9 ps at SS and 10.6 ps at FF under its shift budget. ``make
scan-enable-timing`` fails on this layout, and the own checks of 1.0 do not run
it. The layout is frozen and keeps the miss.

Commit 9a5e8a1
--------------

Commit 9a5e8a1, where signoff-5 ran and which first named release 1.0, is not
the release. Its own ``make signoff`` ends with SIGNOFF FAIL on ``record``,
because the recorded figures (``runs/signoff.csv``) were committed only
afterwards, in 6b4ba67, which changes documents and run records alone. A whole
sign-off run at 6b4ba67 on the build of signoff-5 (signoff-6) ended with
SIGNOFF PASS, 30 checks passed, the record among them (21 of 21).

Figures
-------

The figures are those of signoff-5, which signoff-7 and signoff-8 reproduced.
The targets are those of release 1.1.1.

=====================================  ================================================
Target                                 1.0 (signoff-5)
=====================================  ================================================
Core clock at SS 0.63 V 100 C          setup +27.9 ps
Hold at FF                             +8.5 ps
Cells                                  91,062 synthesized, 100,782 placed logic cells
Spare cells                            1,078 gates in 154 groups
Die area, aspect                       62,019 um2, 1.293
Pin edges, routing layers              met
Vt mix                                 SLVT 6.55% of 102,014 cells
Static IR drop                         1.03% (VSS), 0.80% (VDD)
Scan                                   nine chains, 16,899 flops, flush passed
Scan enable against its shift budget   hold -34.9 ps at SS, -10.6 ps at FF (one pin)
Round turnaround                       19 over nine runs
Sustained rate, fill included          88.00%
Next-job gap after a last phase        18 to 20 (no early pairing)
Coverage, mutants                      100%, 27 of 30, 17 of 20
Clock skew, latency                    own report 22.0 ps at SS and 16.8 ps at FF,
                                       sign-off 22.7 ps skew, 284 ps latency, port
                                       skew 10.5 ps
SRAM clock advance                     50.6 to 63.4 ps at SS
Power on the workload                  88.8 mW
Sign-off                               SIGNOFF PASS, and with ``--release``
=====================================  ================================================
