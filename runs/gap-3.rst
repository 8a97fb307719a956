==============================================================
gap-3: subblock-0 flags for the lanes without subblock numbers
==============================================================

The trial of the 1.2 layout (run eco-4) failed ``equiv`` and ``rtl``. This run
found the cause, judged two cheaper orders, and rewrote the 1.2 RTL so that
its layout can be made exactly. Build: a clean rebuild of 1.0, 1.1.1 and the
eco-4 trial at 5713c68 (``make finish eco eco2 eco-synth eco2-synth
THREADS=8``), and the sweep and bench at eaa61ac.

Cause of the eco-4 failures
===========================

Order C5 keeps a lane apart while one of its slots holds a footprint of
subblock 0. Only lane 0's subblock numbers leave the lanes (they address the
unit buffers), so synthesis of 1.1.1 removed the skid register's and the
slots' subblock numbers of lanes 1 to 3 as unread logic: the routed 1.1.1
netlist holds 6 ``hold_sb`` and 12 ``slot_sb`` registers, all in lane 0,
while the synthesis of the 1.2 RTL keeps them in all four lanes. The eco-4
netlist stage took those registers of lanes 1 to 3 to be joined into lane 0's
and read lane 0's numbers for every lane. Lanes take their footprints at
different cycles, so that netlist is not the 1.2 RTL: the differences that
``equiv`` and ``rtl`` found are real, and the eco-4 layout must not be used.
A layout of C5 needs new registers in lanes 1 to 3.

Candidates
==========

Each ran ``make gap-sweep-eco2`` (48 seeded streams and the M1 stream) and the
bench of ``make bench-eco2`` on the 1.2 sources.

=====================================================  ==========================  ========  ========  ====
Order                                                  Sweep gaps 2 / 3 / 4 / 5    Rate (%)  Conflict  Fill
=====================================================  ==========================  ========  ========  ====
C6: slot flags, 0 after the skid register              4,092 / 73 / 8 / 7 (a)      (a)
C6s: slot flags, 1 after the skid register             4,247 / 0 / 0 / 0           89.65     587       273
C5 with flags for the skid register and each slot      4,247 / 0 / 0 / 0           89.71     596       280
=====================================================  ==========================  ========  ========  ====

C6 and C6s keep two flags a lane, one for each slot, loaded as 0 (C6) or 1
(C6s) for a footprint that waited in the skid register. C5 with flags keeps a
third for the skid register. 40 of C6's 49 streams failed.

(a) The workload run stopped at cycle 9,709 on a gap of 3 cycles, so it gave
no rate. A stream stops at its first gap over the bound, so the sweep counts
of C6 cover fewer gaps.

C6 shows that the next job's first footprints often reach a slot through the
skid register: without them the lanes meet again. C6s keeps every gap at 2
but keeps lanes apart after every footprint that waited, and lost 12 cycles
on the workload, below the 1.2 goal of 89.7%. C5 with flags behaves as C5
(the sweep's 4,247 gaps all at 2, the workload's 15,970 cycles, conflict and
fill stall counts equal to eco-4's) and is the RTL of 1.2 from eaa61ac. Its
bench passed 16 of 16 items, coverage 3 of 3, mutants 29 of 30 and 17 of 20,
with the four survivors of run eco-4.

What the layout now needs
=========================

Lane 0 keeps its subblock numbers and needs no new register. Lanes 1 to 3
need three flag registers each (skid register, slot 0, slot 1), nine in all,
each loaded by the enable of the slot registers it stands beside. The plan
allows at most one new scan flop on each of the eight ``clk`` chains, so nine
registers exceed it by one even though the chains would stay within one flop
of each other (six chains are one flop shorter than the two that took 1.1.1's
registers). The 1.2 layout is therefore still open: its netlist stage has to
add the nine registers and the flags' logic, and the placement and chain rule
for the ninth register is not settled.

Not run
=======

No layout of C5 with flags was made, and ``equiv`` and ``rtl`` were not run
again. The throughput model still states C5 with subblock numbers, which is
the same rule.
