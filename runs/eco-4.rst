==================================
eco-4: the ECO of release 1.2
==================================

Release 1.2 keeps the lanes apart while two jobs overlap and a slot holds the
next job's first footprint (order C5 of run gap-2). The change sits at the D
pins of each lane's first-choice bank register (``request``) and start
pointers (``from0``, ``from1``). ``make eco2 THREADS=8`` at 476a3bb made it on
the routed 1.1.1 database, rebuilt in the same build from the frozen 1.0 inputs
and the 1.1.1 ECO, and a trial sign-off of ``ame-eco2`` followed on that build
after ``make eco2-synth views views-commit final-checks-eco2``.

Estimate and attempts
=====================

Before the scripts were written, ``make eco2-estimate`` gave at least 45.7 ps
of setup slack at SS into the request registers and 47.1 ps into the start
pointers on the 1.1.1 layout (run gap-2). The logic has 292 gates in the spare
groups' cell types, against 50 to 70 tied spares within 40 um of the lanes'
request registers, which the four lanes share. So the change was made as a
functional ECO from the start, like that of 1.1.1: each gate takes a spare of
its type within 15 um, or else a new cell. No metal-only attempt was made.

The first trial carried order C4, whose start pointers were switched by the
next cycle's slots. After repair it missed setup at SS by 31 ps, from the
search's descriptor hold through the slots' load select into the pointers, and
the figures check failed on one filler, which the routing stage had made under
the name of a filler of the 1.1.1 layout. C5 switches the pointers with the
current slots and writes the start quadrant as an OR over the one-hot base,
and the 1.2 routing stage names its fillers ``R12_FILLER_``.

The change
==========

.. image:: ../doc/images/ame_eco4_change.png
   :width: 420
   :alt: The ECO's cells on the 1.1.1 layout

*The cells of the 1.2 ECO, new cells in green and spare cells taken into use
in red. Most sit among the lanes' request logic at the top right; a string of
them runs down to the search controller's early-pairing register.*

The 292 gates took 46 spares within 15 um (13 NOR2x1, 10 AO22x1, 8 AOI22x1,
8 INVx2, 7 NAND2x1), and 246 are new. The placement stage put the new cells
within 1.03 um of their start points with every 1.1.1 cell locked. Repair of
the touched paths found 4 slew misses and 7 setup endpoints on the new logic,
and left 287 logic cells added in all. The router changed only the touched nets
and reported no violation.

==========================  ======================================================
Figure (frozen check)       Value
==========================  ======================================================
cells added                 287 logic cells and 617 fillers
cells removed               0 (359 fillers under new cells)
cells resized               0
cells moved                 0
nets rerouted               533 (333 new, 153 with other pins, 47 untouched nets
                            moved by the router beside new pins)
base layers                 changed (a functional ECO, not kept)
==========================  ======================================================

The flow's own timing after the ECO, each corner in a session of its own::

   mode   corner   setup_ps    hold_ps
   func   slow         16.3       19.3
   func   fast        130.7        9.4
   shift  slow       1485.9       19.3
   shift  fast       1910.0        9.4

The worst setup path at SS in the flow's report ends at lane 2's
``request[2]`` (+16.3 ps), a path that the change lengthened by one gate; the
estimate gave it 45.7 ps before.

Trial sign-off
==============

``signoff run signoff/ame_eco2.toml`` on this build, at 476a3bb with the bench
and model patches of 2b2a1b2 in the working tree: SIGNOFF FAIL, 29 checks
passed, failed ``equiv``, ``rtl`` and ``record``. Every own check of
``make final-checks-eco2`` passed except the gap sweep, which failed only
because the M1 stream was written but not run (fixed in 2b2a1b2); its 48
seeded streams gave every gap at 2.

=====================================  ==============  ======================
Figure                                 signoff-9       eco-4 trial (1.2)
=====================================  ==============  ======================
setup at SS (func)                     +27.1 ps        +25.4 ps
hold at FF                             +8.5 ps         +8.5 ps
power on the workload                  89.1 mW         89.2 mW
IR drop                                1.03%           1.03%
placed cells                           102,263         102,550
cells synthesized from the RTL         90,509          91,344
clock skew, latency at SS              23.9, 285 ps    23.9, 285 ps
port skew                              10.4 ps         10.4 ps
workload rate                          89.71%          89.71%
next-job gap, workload and largest     3 and 3         2 and 2
round turnaround                       19              19
mutants                                28/30, 17/20    29/30, 17/20
scan enable hold, SS and FF            +28.7, +21.8    +28.7, +21.8 ps
=====================================  ==============  ======================

The ``frozen`` check passed (14 items, 48 changes of logic allowed by the
except list, all in the rewritten registers). ``equiv`` found 108 registers
whose next states differ from the resynthesized 1.2 RTL or have no partner:
the lanes' ``request``, ``second`` and start pointers. Twelve ``slot_base``
bits of the final netlist and the ``hold_sb`` registers of lanes 1 to 3 in the
new synthesis have no partner, so the check could not pair the cones that
read them. ``rtl`` found 9 differences on ``result_data[151]`` and up, all in
cycle 0 of its random runs. Neither was analysed in this run. Run gap-3
found the cause: lanes 1 to 3 have no subblock registers in the 1.1.1
netlist, and the netlist stage read lane 0's in their place, so this layout
is not the 1.2 RTL and must not be used. Both failures stand in
``signoff/pending``.

Not checked here
================

* The record run, the release run and a clean ``make signoff`` of release 1.2
  have not been made.
* The stages of the 1.2 ECO repeat much of the 1.1.1 ECO's netlist, repair and
  routing scripts, which stay unchanged so that the 1.1.1 layout rebuilds as
  it was.
* DRC sampled windows and LVS traced metal only, as for 1.1.1.
