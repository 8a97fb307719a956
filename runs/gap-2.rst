=====================================
gap-2: the fetch order of release 1.2
=====================================

Release 1.1.1 misses its next-job gap bound of 4 cycles in three gaps of the
sweep (run gap-1, design review E10). This run chose the fetch order of release
1.2 before any layout work. Each candidate was written into the lane RTL on top
of the 1.1.1 sources and judged on the next-job gap sweep and on the workload
run of the 1.1.1 testbench. The chosen order was then written up as
``eco2/rtl.patch``, and its room for a layout change was
estimated on the routed 1.1.1 database.

Sweep and workload
==================

The sweep is ``make gap-sweep`` with its defaults: 48 streams of 96
early-paired jobs (seeds 1 to 48), built by the case generator of the copy
under test, run four at a time in the project's simulator. The candidates ran
in scratch copies made by ``make gap-sweep`` with ``ECO_DIR``, ``ECO_PATCHES``
and ``GAP_SWEEP_DIR`` pointed at them, with the 1.1.1 testbench (bound 4). The
workload figures come from the bench's ``test=workload`` run on the same copy.

First, the 1.1.1 RTL was swept again. It gave exactly the figures of gap-1:
4,151 gaps, 4,071 of 2 cycles, 71 of 3, 6 of 4 and 3 of 5, the gaps of 5 in
``gap_sweep_2`` (result 93), ``gap_sweep_11`` (result 50) and ``gap_sweep_47``
(result 71). Each stream took 4 to 7 seconds.

Candidates
==========

==========================================  ====================  ========  =======  ========  ====
Order                                       Gaps 2 / 3 / 4 / 5    Rate (%)  Cycles   Conflict  Fill
==========================================  ====================  ========  =======  ========  ====
1.1.1 (start order at a start only)         4,071 / 71 / 6 / 3    89.71     15,969   612       281
C1: start at the count's bank, any time     4,034 / 110 / 8 / 1   89.65     15,981   672       263
C2: apart at all times                      4,149 / 0 / 0 / 0     88.09     16,228   2         194
C3: apart in the whole overlap              4,151 / 0 / 0 / 0     89.71     15,969   589       275
C3s: as C3, first choice masked only        4,152 / 0 / 0 / 0     89.65     15,981   587       273
C4: masked, while a slot holds a first      4,151 / 0 / 0 / 0     89.71     15,969   599       280
C5: as C4, pointers switched by the slots   4,152 / 0 / 0 / 0     89.71     15,969   596       280
==========================================  ====================  ========  =======  ========  ====

Rate, cycles and the conflict and fill stall counts are those of the workload
run. C5 is the order of release 1.2.

C1 is the plan's order as first written. Each slot's search starts, in every
cycle, at the quadrant whose bank is the lane's index plus the allocator's
priority count, modulo 4, but the lane still asks for the next outstanding
tile when that one is read. It removed the three gaps of 5 of 1.1.1 and made
one in ``gap_sweep_15`` (result 43, limit 0, four-tile first footprints all in
bank 4, two-tile last footprints in banks 4 and 6). A trace of the lanes'
requests and grants around that boundary showed how. Lane 1 was late on its
last footprint and took bank 6 from lane 3's first choice. Lane 3 then read
its bank-7 tile through its second choice, so in the next two cycles the tile
due at its count was gone and it asked for its next one, in bank 4. That was
lane 0's due bank, and lane 3 came first in the rotating order both times.
Lane 0 read nothing of its first footprint before the start. The lanes stay
apart only while every one of them asks for its due tile.

C2 asks as a first choice only for the tile at the slot's start quadrant, held
slot first and then the other, and offers the held slot's first outstanding
tile as the second choice. First choices of lanes then never meet, and every
gap was 2, but the rate fell by 1.6 points. That loss was not traced. C2 also
failed four of the 48 streams on the bench's check that a stream built to
cause conflicts counts some, since it leaves almost none. A first version of
C2 that also sent a descriptor arriving in a free slot as a second choice
only gave 4,149 gaps of 2 and 88.14%, with no conflict stall at all, and
failed that check on every stream.

C3 applies C2's order only while two jobs overlap, from the early pairing to
the current job's decision, the window in which fills yield. Every gap was 2
and the workload ran in exactly 1.1.1's cycles. But C3 changes the selects
inside the choice logic, which is built once for each grant outcome and has no
nets of its own in the synthesized netlist, so a change to the layout would
have to rebuild that logic.

C3s keeps only what can be done at the registers: the start pointers follow
the count during the overlap, and the first-choice bank register is masked to
the lane's due banks. It met the gap but lost 12 cycles on the workload.
Exempting a descriptor taken into a free slot from the mask changed nothing,
and leaving the order at the next job's first start, through the compute
pipeline's flags, lost 23 cycles (89.60%).

C4 is C3s in a shorter window: while two jobs overlap and one of the lane's
slots holds the first footprint of a candidate, which in the overlap is the
next job's. Every gap was 2 and the workload ran in 1.1.1's cycles. The start
pointers take the order from the slots of the next cycle, so that a footprint
loaded at a start asks its due tile at once. A version that took it from the
current slots passed the sweep and the workload with the same figures, so the
sweep does not tell the two apart. With C4 the twelve runs of the 1.1.1 bench
all passed, with a next-job gap of 2 in every run that measures one.

C5 is that other version, and the order of release 1.2. In the first trial of
the layout change C4 missed setup at SS by 31 ps into the start pointers,
through the next cycle's slot number, which comes late from the descriptor
intake. C5 switches the pointers with the current slots and writes the start
quadrant as an OR over the one-hot base of the next cycle, which leaves the
late base two gate levels from the pointer. Pointers that also took the
current base lost 23 cycles on the workload (89.60%), so the base stays the
next cycle's.

Room for the change on the 1.1.1 layout
=======================================

``make eco2-estimate`` reads the routed 1.1.1 database (``make eco``, rebuilt
from the frozen 1.0 inputs at 8 threads) with the functional constraints, one
corner a session, and reports the worst path into the D pins of each group of
the lanes' choice registers.

================  ============  ============  ============  ============
Lane              0             1             2             3
================  ============  ============  ============  ============
request           121.1         125.0         45.7          102.4
request_addr      107.0         136.4         38.8          131.9
second            70.0          40.6          42.4          42.4
second_addr       82.1          61.8          51.9          57.1
request_mask      123.3         88.5          119.2         133.6
second_mask       102.1         85.4          94.8          98.9
from0 / from1     91.1 / 80.5   77.5 / 47.1   65.6 / 62.1   95.9 / 85.5
================  ============  ============  ============  ============

The table gives setup slack at SS in ps. The slot and quadrant registers of
both choices had 93.4 ps or more. Hold at FF is at least 40.9 ps on every group (lane 3's second choice), and at SS at least 85 ps. The worst paths
start at the skid register (``hold_valid``), the start pointers and the core
reset, not at the grant. The fan-in cones of these registers hold 5,330
combinational cells. Within 40 um of each lane's request registers lie 50 to
70 tied spare gates, with only one to five NAND2 and four to nine NOR2 among
them, and 5 to 9 within 15 um.

C5 changes only the D pins of each lane's first-choice bank register
(``request``, at least 45.7 ps of setup slack at SS) and start pointers
(``from0``, ``from1``, at least 47.1 ps), from register outputs and D nets.
Its logic (``flow/r12_logic.v``), synthesized into the spare groups' cell
types, has 292 gates (331 for C4). The four
lanes' request registers lie within about 30 um of each other, so their 50 to
70 spares within 40 um are largely the same gates, and far fewer than 292. The
change is therefore made as a functional ECO like that of 1.1.1: each gate
takes a free spare of its type within 15 um, or else a new cell.

Not run
=======

The layout change itself, and every sign-off of release 1.2, are not done in
this run. The throughput model was not yet extended with the lanes' two
choices when the candidates were judged, so the order was chosen on the RTL,
not on the model first.
