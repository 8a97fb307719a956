=================================================
eco-2: the ECO of release 1.1, as released
=================================================

The first ECO of release 1.1 (eco-1) left two runs of the testbench over the
next-job bound. Two design changes closed that (specification, Fetch and
allocation, and design review, E7 and E8): a footprint that takes the fetch
slot freed by a start begins at the tile in the bank of the lane's index
modulo 4, and the fill head is not forced while a job is early paired. In the
RTL (``eco/rtl.patch``) the first rewrites the next state of each lane's two
resume pointers (``from0``, ``from1``, 16 registers) and the second that of the
fill head's forced bank (``write_force``, 8 registers), beside the early
pairing of eco-1. ``make eco`` made the whole change again on the routed
database of signoff-5, and the release run signoff-7 judged it.

The change
==========

.. image:: ../doc/images/ame_eco1_change.png
   :width: 420
   :alt: The ECO's cells on the 1.0 layout

*The ECO's cells, new cells in green and spare cells taken into use in red:
the early pairing in the search controller at the top right, the lanes' start
pointers and the fill's yield across the lanes to the left, the unit buffers
at the bottom.*

The patch logic (``flow/eco1_logic.v``) now also forms each lane's start
quadrant from the descriptor that a start loads (the skid register's or the
search's, by ``hold_valid``) and ORs it into the D input of the freed slot's
pointer, since the choice logic leaves that pointer at 0 in that cycle. The
forced bank is ANDed with the inverse of ``early_paired``. Synthesized into the
spare types it has 335 gates. 165 took spare cells within 15 um (63 INVx2,
38 NAND2x1, 32 AO22x1, 30 NOR2x1, 2 AOI22x1), and 170 are new. A first build
fed ``rst_n`` from the port straight into a spare AO22, which the sign-off
command's port-buffer rule refused in a partial run; the logic now takes
``rst_n`` behind the port's buffer.

The placement stage put the 172 new cells within 1.57 um of their start points
with every 1.0 cell locked, and spliced the two new registers into chains 3
and 4. Repair of the touched paths found 18 setup endpoints and 5 slew misses
on the new logic, added 59 buffers (3 of them for hold), removed 5 and resized
76 of the new cells, so the layout gains 226 logic cells (170 new gates, 2
registers and 54 from repair). The router changed only the touched nets
and reported no violation. The flow's own timing after the ECO was +19.9 ps
of setup at SS and +9.4 ps of hold at FF.

==========================  ======================================================
Figure (frozen check)       Value
==========================  ======================================================
cells added                 226 logic cells (170 new gates, 2 registers, 54 from
                            repair), and 562 fillers
cells removed               0 (289 fillers under new cells)
cells resized               0
cells moved                 0
nets rerouted               678 (391 new, 252 with other pins, 35 untouched nets
                            moved by the router beside new pins)
==========================  ======================================================

The frozen check kept ports, pins, pin order, outline, placement, the clock tree
but for the two new registers, the logic but for the 273 registers that the
change touches or that now shift from a new register, and V7 to M9 unchanged.

Verdicts
========

The release run signoff-7 judged this layout: every check of ``ame-eco1`` but
``record`` passed there, and ``record`` failed only on a stale pending row
(see signoff-7). The own checks on the layout passed: scan flush through 9
chains of 16,901 flops, the four-state check, Vt mix (6.64% SLVT of 102,240
cells), the floorplan check and the clock report (22.5 ps of spread over the
``clk`` registers at SS, 16.7 ps at FF, SRAM advance 50.5 to 63.3 ps at SS).

Worst paths
===========

Setup at SS, func, is the path of signoff-5, from the fill port to the
bank-select register, with 2.4 ps less slack than there::

   Startpoint: fill_addr[5] (input port clocked by clk)
   Endpoint: u_array.u_fill.bank1[0]$_DFF_P_
     1.0752   data arrival time
     1.1006   data required time
     0.0255   slack (MET)

Hold at FF, func, between two job-store entries, outside the change::

   Startpoint: u_job.g_entry[0].pred_q[69]$_DFF_P_
   Endpoint: u_job.g_entry[1].g_cand[3].cand_q[31]$_DFF_P_
     0.2008   data arrival time
     0.1922   data required time
     0.0085   slack (MET)

Against signoff-5
=================

=========================================  ================  ================  ================
Figure (sign-off command)                  signoff-5         eco-1             eco-2 (signoff-7)
=========================================  ================  ================  ================
setup slack, worst (SS)                    +27.9 ps          +27.2 ps          +25.5 ps
hold slack, worst (FF)                     +8.5 ps           +8.5 ps           +8.5 ps
clock skew, latency at SS                  22.7, 284 ps      23.3, 285 ps      23.3, 285 ps
port skew                                  10.5 ps           10.5 ps           10.4 ps
placed cells                               102,014           102,187           102,240
registers                                  16,899            16,901            16,901
synthesized cells                          91,062            91,912            90,396
power on the workload                      88.8 mW           89.0 mW           89.1 mW
IR drop, worse rail                        1.03%             1.03%             1.03%
DRC violations, router violations          0, 0              0, 0              0, 0
die                                        283.23 x 218.97   unchanged         unchanged
bench cycles, workload                     16,239            16,093            15,970
sustained rate                             88.00%            88.94%            89.71%
next-job gap (workload, largest run)       18 to 20          3, 6              3, 3
=========================================  ================  ================  ================

The synthesized counts of the ECOs are those of the patched RTL synthesized
anew, which the equivalence check compares with; the layout itself holds the
1.0 netlist and the added cells.

Not checked here
================

* The bound of 4 cycles on the next-job gap is checked by the testbench on
  every gap that it measures; it is argued, not proven, for every placement of
  the four lanes' first footprints (specification, Next-job gap).
* DRC sampled windows and LVS traced metal only, as for 1.0.
