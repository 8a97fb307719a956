=================================================
eco-3: the ECO of release 1.1.1
=================================================

Release 1.1 let the next job pair early in the very cycle of the current
job's decision, which left the next job scored with the wrong registers
(design review, E9), and its layout, like 1.0's, let ``scan_en`` reach the
reset synchronizer's first stage 35 ps short of hold under its shift budget
(E11). Release 1.1.1 takes the decision's cycle out of the pairing test, in the
RTL patch and in the ECO's added logic (``flow/eco1_logic.v``), and the repair
stage of the ECO (``flow/eco3_repair.tcl``) puts three ``BUFx2`` in front of
that pin. ``make eco views THREADS=8`` at f5e7135 made the whole change again
on the routed 1.0 database of signoff-8's build, and a trial of the same
scripts in a scratch build gave the same DEF byte for byte.

The change
==========

.. image:: ../doc/images/ame_eco3_change.png
   :width: 420
   :alt: The ECO's cells on the 1.0 layout

*The ECO's cells of 1.1.1, new cells in green and spare cells taken into use
in red. The early pairing sits in the search controller at the top right, the
lanes' start pointers and the fill's yield across the lanes to the left.*

Synthesized into the spare types the patch logic has 341 gates. 157 took spare
cells within 15 um (62 INVx2, 35 NAND2x1, 29 AO22x1, 28 NOR2x1, 3 AOI22x1),
and 184 are new. The placement stage put the 186 new cells (with the two
registers) within 1.32 um of their start points with every 1.0 cell locked.
The two registers now go into chains 4 and 0, beside other neighbours than in
1.1 (``u_search.best_first_x[16]`` and ``u_job.g_entry[0].header_q[51]`` shift
from them), and the frozen table names those two. Repair of the touched
paths found 5 slew misses and 19 setup endpoints on the new logic. It added 10
buffers for slew, 49 for setup and one for hold, and resized 43 of the new
cells. With the three scan enable buffers, 63 cells came from the repair
stage. The router changed
only the touched nets and reported no violation.

==========================  ======================================================
Figure (frozen check)       Value
==========================  ======================================================
cells added                 249 logic cells (184 new gates, 2 registers, 63 from
                            repair), and 626 fillers
cells removed               0 (321 fillers under new cells)
cells resized               0
cells moved                 0
nets rerouted               697 (406 new, 250 with other pins, 41 untouched nets
                            moved by the router beside new pins)
==========================  ======================================================

The flow's own timing after the ECO, each corner in a session of its own::

   mode   corner   setup_ps    hold_ps
   func   slow         20.0       19.3
   func   fast        130.7        9.4
   shift  slow       1508.5       19.3
   shift  fast       1925.2        9.4

The scan enable check passed with 28.7 ps of hold at SS and 21.8 ps at FF, the
latter at the synchronizer's pin itself, and 556 ps of setup.

Verdicts
========

The record run signoff-9 judged this layout: every check of ``ame-eco1``
passed, with +27.1 ps of setup at SS (+25.5 ps in 1.1) and +8.5 ps of hold at
FF, 89.1 mW on the workload, 1.03% of IR drop and 102,263 placed cells. The
equivalence check proved the final netlist equal to the patched RTL
resynthesized (90,509 cells), and the frozen check passed with the figures
above.

Not checked here
================

* The next-job gap stays over its bound in three placements of the sweep
  (design review, E10); the ECO does not change the allocator.
* DRC sampled windows and LVS traced metal only, as for 1.0.
