=====================================
eco-5: the ECO of release 1.2
=====================================

The 1.2 layout made again after the fault of run eco-4, with the RTL of run
gap-4: each lane's first-choice bank register (``request``) and start
pointers (``from0``, ``from1``) take new logic at their D pins, and lanes 1
to 3 gain two subblock-0 flag registers each
(``g_first_flags.slot_first_q``). Build: a clean rebuild of 1.0 and 1.1.1 in
a new build folder (``make finish eco eco-synth THREADS=8``, 7 minutes on
this machine), then ``make eco2 eco2-synth views views-commit
final-checks-eco2 THREADS=8`` and ``signoff run signoff/ame_eco2.toml -j 8``
on it, with the sources of 67fb30b in the working tree on top of 361988c.

Estimate and attempts
=====================

Before the first 1.2 scripts were written, ``make eco2-estimate`` gave at
least 45.7 ps of setup slack at SS into the request registers and 47.1 ps into
the start pointers on the 1.1.1 layout (run gap-2). The change needs new
registers, so it is a functional ECO like 1.1.1's, as the plan allows; no
metal-only attempt was made. Each gate takes a spare of its type within
15 um, or else a new cell.

The change
==========

.. image:: ../doc/images/ame_eco5_change.png
   :width: 420
   :alt: The ECO's cells on the 1.1.1 layout

*The cells of the 1.2 ECO, new cells in green and spare cells taken into use
in red. Most sit among the lanes' request logic at the top right; strings of
them run down to the search controller's early-pairing and subblock-number
registers, and single cells lie on the scan wires of the new registers.*

The netlist stage (``flow/r12_netlist.tcl``) adds the six flag registers,
named as synthesis of the 1.2 RTL names them, and joins the logic of
``flow/r12_logic.v`` (287 gates in the spare groups' types) by query. Each
flag loads when its slot loads: the stage finds that enable on the cell in
front of the slot's last flag (``slot_last``), an OAI22x1 in all six slots,
whose two select nets the D cells of the slot's other fields share, and reads
from the cell's library function which net loads and which holds. The gates
took 34 spares within 15 um (8 AO22x1, 8 AOI22x1, 8 INVx2, 6 NOR2x1, 4
NAND2x1), and 253 are new.

The placement stage (``flow/r12_place.tcl``) put the 259 new cells within
2.15 um of their start points with every 1.1.1 cell locked. Each flag hangs
on the clock leaf of its slot's last flag, an ungated leaf of ``clk``, and
goes on one of the chains that were a flop short, between the two neighbours
that lengthen it least:

=====  ====================================  ==========================================  ============
Chain  New register                          Successor, whose scan input it now drives   Scan wire
=====  ====================================  ==========================================  ============
6      ``u_lane1`` ``slot_first_q[0]``       ``u_array.u_lane1.read_valid``              +3.0 um
5      ``u_lane1`` ``slot_first_q[1]``       ``u_array.u_lane1.slot_fy[1][1]``           +18.8 um
3      ``u_lane2`` ``slot_first_q[0]``       ``u_search.best_first_x[4]``                +136.4 um
2      ``u_lane2`` ``slot_first_q[1]``       ``u_search.g_lane[1].u_affine.unit_d_hor_y[4]``  +192.2 um
1      ``u_lane3`` ``slot_first_q[0]``       ``u_job.g_entry[1].g_cand[4].cand_q[0]``    +166.3 um
7      ``u_lane3`` ``slot_first_q[1]``       ``u_array.u_lane2.lower_h[32]``             +43.8 um
=====  ====================================  ==========================================  ============

Chains 1 to 3 pass the lanes only far away, hence three long scan wires. The
scan flush now counts 2,095 flops on chains 0 to 6 and 2,096 on chain 7
(2,094 or 2,095 before). The placement stage's own trace counted chain 7 one
flop shorter than the flush does, so it took chain 7 in place of a chain of
2,094 flops; the chains still lie within one flop of each other, and each
took at most one new register, but the difference between the two traces
was not looked into.

Repair found 10 setup endpoints on the new logic at SS (the worst
``u_lane2.request[2]`` at -29.3 ps, from the early-pairing register's fan-out),
slew misses of up to 25 ps on inputs of the new gates, and two hold endpoints.
It added 6 slew buffers, 13 rebuffers, 25 remapped gates and 5 hold buffers,
and 241 of the 253 new logic gates remain: 296 logic cells added in all.
The router changed only the touched nets and reported no violation.

==========================  ======================================================
Figure (frozen check)       Value
==========================  ======================================================
cells added                 296 logic cells (6 of them registers) and 606 fillers
cells removed               0 (354 fillers under new cells)
cells resized               0
cells moved                 0
nets rerouted               657 (330 new, 194 with other pins, 133 untouched nets
                            moved by the router beside new pins)
base layers                 changed (a functional ECO, not kept)
==========================  ======================================================

The flow's own timing after the ECO, each corner in a session of its own::

   mode   corner   setup_ps    hold_ps
   func   slow         19.8       19.3
   func   fast        130.7        9.4
   shift  slow       1480.2       19.3
   shift  fast       1905.7        9.4

In that report the worst changed path at SS ends at lane 2's ``from0[1]``
(+22.3 ps, against 47.1 ps in the estimate before the change); the worst
path overall (+19.8 ps) is one of the search's, which the change does not
touch.

Sign-off
========

``signoff run signoff/ame_eco2.toml -j 8`` on this build: SIGNOFF OPEN, 31
checks passed, ``record`` open on its pending row (no recorded figures yet),
``antenna`` and ``levels`` not applicable. ``equiv`` (6 of 6) and ``rtl`` (7
of 7) passed, ``frozen`` passed 14 of 14 items with the new registers and
their six successors listed. ``make final-checks-eco2`` passed all seven own
checks: scan chains and flush (9 chains, 16,907 flops), the four-state check,
the Vt mix (SLVT 6.73% of 102,559 cells), the floorplan check, the clock
report, the scan enable timing and the gap sweep (4,247 gaps, all at 2).

Worst paths by the sign-off command::

   setup/func/SS   +28.7 ps  fill_addr[5] to u_array.u_fill.bank1[0]/D
   hold/func/FF    +8.5 ps   u_job.g_entry[0].pred_q[69]/QN to u_job.g_entry[1].g_cand[3].cand_q[31]/SI
   hold/func/SS    +17.7 ps  u_search.g_lane[1].u_affine.swap_back_q[7]/QN to u_job.g_entry[0].header_q[5]/SI

=====================================  ==============  ==============
Figure                                 signoff-9       eco-5 (1.2)
=====================================  ==============  ==============
setup at SS (func)                     +27.1 ps        +28.7 ps
hold at FF                             +8.5 ps         +8.5 ps
power on the workload                  89.1 mW         89.2 mW
IR drop                                1.03%           1.03%
placed cells                           102,263         102,559
cells synthesized from the RTL         90,509          91,103
clock skew, latency at SS              23.9, 285 ps    23.9, 285 ps
port skew                              10.4 ps         10.4 ps
workload rate                          89.71%          89.71%
next-job gap, workload and largest     3 and 3         2 and 2
round turnaround                       19              19
mutants                                28/30, 17/20    29/30, 17/20
scan enable hold, SS and FF            +28.7, +21.8    +28.7, +21.7 ps
SLVT share                             6.63%           6.73%
=====================================  ==============  ==============

The record run of all three configurations follows from a clean clone.

Not checked here
================

* The stages of the 1.2 ECO repeat much of the 1.1.1 ECO's netlist,
  placement, repair and routing scripts, which stay unchanged so that the
  1.1.1 layout rebuilds as it was.
* The load enable query relies on the names of the slot's registers in the
  1.1.1 netlist and fails, rather than guesses, if the cell in front of the
  last flag is not a load-or-hold cell.
* DRC sampled windows and LVS traced metal only, as for 1.1.1.
