==========================================
eco-1: the ECO of release 1.1
==========================================

Release 1.1 lets the next job pair with the unit behind the head while the
current job is in its last phase (specification, Job to job). The RTL change
(``eco/rtl.patch``) adds a second view of the unit store and two registers in
the search controller, the pairing window and the early-paired state, and
rewrites the next state of 245 registers: the 223 registers of the scored job
and the incumbent, which now also load at the handover, and 22 of the search
controller, the cost unit and the job store. ``make eco`` made that change on
the routed database of signoff-5, and ``signoff run signoff/ame_eco1.toml -j 4``
judged the result at commit 99cf737 (the committed views were renewed at 549c360
while it ran), with ``make final-checks-eco`` for the own checks.

The change
==========

.. image:: ../doc/images/ame_eco1_change.png
   :width: 420
   :alt: The ECO's cells on the 1.0 layout

*The ECO's cells in the search controller's area, new cells in green and spare
cells taken into use in red, with the unit buffers at the bottom right.*


``flow/eco1_netlist.tcl`` joins the logic of ``flow/eco1_logic.v``, synthesized
into the spare cells' types, to the 1.0 netlist by query. Its inputs are
register outputs and the D nets that it cuts, its outputs drive those D pins
and the two new registers. The scored job's registers load where score_busy
is low, and in the 1.0 netlist that condition reaches them over three nets of
score_busy's tree that feed nothing else: the gate of score_busy and the core
reset, whose buffered net reaches 219 of them, and two copies of score_busy's
inverse that 14 take directly. The script found them by query and gave each a
gate that adds the handover. A first try patched only the first net, and in
gate simulation three registers then loaded 0 instead of the next job's
values at the handover (test ``sizes``, result 1 differed), which the
equivalence check would also have refused.

Each gate of the logic takes the nearest free spare cell of its type within
15 um, else a new cell. At 40 um the chains of far spares missed setup by
20 ps at SS, and spares are fixed, so repair could not mend them. The netlist
stage used 79 spares (31 INVx2, 16 NOR2x1, 15 NAND2x1, 14 AO22x1, 3 AOI22x1;
each named on a ``spare`` line of ``eco1_1_netlist.txt``) and 116 new gates.
The placement stage put the new cells in free sites near their pins with every
1.0 cell locked, clocked the two new registers from nearby leaves of the
ungated ``clk`` tree, and spliced them into chains 1 and 2. Repair of the touched
paths in both modes at both corners resized 71 new cells and added 57. The
router changed only the touched nets and reported no violation.

==========================  ======================================================
Figure (frozen check)       Value
==========================  ======================================================
cells added                 173 (116 new gates, 2 registers, 57 from repair, less
                            2 new gates that repair replaced), and 420 fillers
cells removed               0 (209 fillers under new cells)
cells resized               0
cells moved                 0
nets rerouted               431 (252 new, 142 with other pins, 37 untouched nets
                            moved by the router beside new pins)
==========================  ======================================================

The frozen check kept ports, pins, pin order, outline, placement, the clock tree
but for the two new registers, the logic but for the 248 registers that the
change touches or that now shift from a new register, and V7 to M9 unchanged.
The router also moves wires of untouched nets on M1 to M6 beside new pins,
which nothing in the router holds, so those layers are not frozen.

Verdicts
========

The own checks on the ECO layout (``make final-checks-eco``)::

   SCAN CHAINS PASS: 9 chains, 16901 flops
   SCAN FLUSH PASS: 9 chains, 16901 flops
   XPROP PASS: control outputs known in all 3284 samples (scan_out left out)
   VT MIX PASS: SLVT 6.64% of 102187 cells, at most 28%
   check_floorplan: every target met
   Clock tree check passed at slow
   Clock tree check passed at fast
   5 passed, 0 failed

The eight ``clk`` chains hold 2,094 or 2,095 flops, as in 1.0. The clock report
gives 22.4 ps of spread over every ``clk`` register at SS (272.2 to 294.6 ps)
and 16.8 ps at FF, and an SRAM advance of 50.6 to 63.4 ps at SS.

The sign-off run took 114 minutes at four threads (the last half beside
another whole run, signoff-6, which ran out of memory)::

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 611 s
   OPEN  coverage     1 of 2 items passed, 837 s
   PASS  frozen       14 of 14 items passed, 919 s
   PASS  slack        36 of 36 items passed, 1688 s
   PASS  lvs          7 of 7 items passed, 1778 s
   OPEN  bench        14 of 16 items passed, 2494 s
           fail run/test=overlap,cases=cases: BENCH FAIL, after: ERROR at cycle 37020:
           next-job gap of 6 cycles before the job of result 61, limit 4
           fail run/test=overlap_resets,cases=cases: BENCH FAIL, after: ERROR at cycle
           31018: next-job gap of 5 cycles before the job of result 16, limit 4
   PASS  power        4 of 4 items passed, 3200 s
   PASS  rtl          7 of 7 items passed, 4222 s
   OPEN  mutants      0 of 1 items passed, 4905 s
   OPEN  gatesim      20 of 24 items passed, 5784 s
   PASS  drc          3 of 3 items passed, 6821 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 32 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ame-eco1: run once with --record,
           and commit it
   SIGNOFF FAIL ame-eco1 (not signed off): 27 passed; failed: record; open: bench,
   coverage, mutants, gatesim; not applicable: antenna, levels

The goals of the ECO hold: next-job gap 3 on the workload (at most 4), rate
88.94% (at least 88.0), round turnaround 19 (at most 20), and the outline goals
of the limits file. ``record`` had nothing to compare, since the figures of
``ame-eco1`` are written only by a run with ``--record``, which is the release
run's step; it now stands in the pending list with that reason. The committed
views were renewed from the ECO layout while this run went on, and ``--only
rebuilt`` on them afterwards passed 7 of 7.

The testbench's miss
=====================

Ten of the twelve runs pass, on the RTL and on both netlists. In ``overlap``
three fill beats into the bank that the next job's first footprints want each
hold them back a cycle at the boundary, and the next job's first unit read
comes 6 cycles after the current job's last. In ``overlap_resets`` bank
conflicts among the four lanes alone give 5. The specification allowed two
such cycles in its bound of 4, and neither the allocator nor the fill rule
holds them to two. Coverage, the mutants and gate simulation need every run to
pass, so they stand open with the bench (``signoff/pending``). The workload's
gap is 3, and its rate 88.94% (88.00% in 1.0). The fix is either a bound
derived from the allocator's and the fill rule's worst case, or priority for the
next job's first footprints at the boundary, which is a second RTL change.

Worst paths
===========

Setup at SS, func, is the same path as in signoff-5, from the fill port to the
bank-select register, outside the change::

   Startpoint: fill_addr[5] (input port clocked by clk)
   Endpoint: u_array.u_fill.bank1[0]$_DFF_P_
     1.0734   data arrival time
     1.1006   data required time
     0.0272   slack (MET)

Hold at FF, func, between two job-store entries, also outside the change::

   Startpoint: u_job.g_entry[0].pred_q[69]$_DFF_P_
   Endpoint: u_job.g_entry[1].g_cand[3].cand_q[31]$_DFF_P_
     0.2008   data arrival time
     0.1922   data required time
     0.0085   slack (MET)

At the repair stage the least hold slack on the change's own pins was 14.8 ps
(the new register ``early_paired`` at its scan input), by the flow's estimate.

Against signoff-5
=================

=========================================  ================  ================
Figure (sign-off command)                  signoff-5         eco-1
=========================================  ================  ================
setup slack, worst (SS)                    +27.9 ps          +27.2 ps
hold slack, worst (FF)                     +8.5 ps           +8.5 ps
clock skew, latency at SS                  22.7, 284 ps      23.3, 285 ps
port skew                                  10.5 ps           10.5 ps
placed cells                               102,014           102,187
registers                                  16,899            16,901
synthesized cells                          91,062            91,912
utilisation                                48.0%             48.1%
power on the workload                      88.8 mW           89.0 mW
IR drop, worse rail                        1.03%             1.03%
DRC violations, router violations          0, 0              0, 0
die                                        283.23 x 218.97   unchanged
bench cycles, workload                     16,239            16,093
sustained rate                             88.00%            88.94%
next-job gap (workload)                    18 to 20          3
=========================================  ================  ================

The synthesized count of eco-1 is that of the patched RTL synthesized anew,
which the equivalence check compares with; the layout itself holds the 1.0
netlist and the 173 added cells.

Not checked here
================

* ``make signoff`` as a whole, from a clean checkout, has not been run with the
  ECO. The ECO, its sign-off and its own checks ran as separate targets on the
  build of this session, whose 1.0 database is byte-identical to that of a
  clean ``make signoff`` of 9a5e8a1 (the final database and DEF compared).
* The release run of 1.1 was not made, since the sign-off is open.
* DRC sampled windows and LVS traced metal only, as for 1.0.
