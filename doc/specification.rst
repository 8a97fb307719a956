===========================
Tenterden-AME specification
===========================

Tenterden-AME is the affine motion estimation engine of a VVC encoder core.
For each coding unit the encoder sends up to eight candidate sets of
control-point vectors and the unit's original samples. The engine scores each
candidate against a reference window that it keeps in SRAM, refines the best
one in up to four diamond rounds, and returns the winner with its cost. The
block is one flat hard macro, level and top module ``ame``, in ASAP7 at a
core clock of 889 ps (1.125 GHz).

The ports, beat formats and host rules are given in the
`interface specification <interface.rst>`_. This document covers the
function, the arithmetic, the clocking and the floorplan.

Data flow
=========

Three input streams feed the engine. The fill port keeps the 128 x 128
reference window up to date, independently of jobs. The job port delivers a
job (header, predictor and candidates) and the original port delivers the
unit's 4x4 subblocks. The search controller pairs the job at the head of its
store with the unit at the head of the unit store, turns each candidate into
subblock vectors, and hands four candidates at a time to the four lanes. The
lanes fetch reference tiles from the window banks, predict each subblock and
sum its SATD. The cost unit adds the rate term, compares the four lanes with
the incumbent, and the controller decides the next round. The result port
returns one result per job, in job order.

::

      fill port ---> ame_fill ---> ame_window (8 banks)
                                        |  tile reads
                                        v
   original port ---> ame_cu_store ---> ame_lane x4 (via ame_shuffle)
                                        |  SATD per candidate
                                        v
        job port ---> ame_job -------> ame_search (ame_affine, ame_cost) ---> result port

=================  ===========================================================  ==========================
Unit               Function                                                     Main state
=================  ===========================================================  ==========================
``ame_fill``       fill port buffer, tile write to the owning bank              two tiles
``ame_window``     eight ``fakeram7_64x256`` banks                              128 x 128 samples
``ame_alloc``      bank allocation for lane reads and fill writes, broadcast    rotating priority
``ame_shuffle``    4:1 select beside each bank column, 2:1 select in the lane   lane tile registers
``ame_lane`` (x4)  footprint assembly, bilinear prediction, 4x4 Hadamard SATD   three 5x5 footprints
``ame_array``      holds the fill, window, shuffle, allocator and lanes         none
``ame_cu_store``   two ``fakeram7_128x64`` unit buffers, original port          two units
``ame_job``        job port, framing, two-entry job store                       two jobs
``ame_affine``     affine parameters, bandwidth fallback, subblock vectors      per-lane parameters
``ame_cost``       rate term, cost, five-way comparison                         incumbent
``ame_search``     pairing, phase and round control, neighbours, result port    round state
``ame_ring``       configuration ring on ``ring_clk``, counters, crossings      shadow, staging register
``ame_reset``      reset synchronizer and port/drain/core sequence              sequence counter
=================  ===========================================================  ==========================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``ame_sram_bank``, ``ame_sram_cu``, ``ame_clock_gate`` and ``ame_sync``. The
lane count is the parameter ``LANES``, and the design is built and verified at
4. A round always holds eight neighbours, so four lanes fill both batches of
a round with no idle slot, and three or five lanes would leave slots empty in
each round.

Window store
============

The window is a ring of 16 x 32 tiles. A tile holds 8 columns by 4 rows of
8-bit samples (the upper 8 bits of the 10-bit reference) in one 256-bit word,
and one fill beat writes one tile. Absolute picture sample (X, Y) lives in
tile ``tx = (X mod 128) >> 3``, ``ty = (Y mod 128) >> 2``, at column
``X mod 8`` and row ``Y mod 4`` of that tile. The fill address is
``{ty, tx}``.

Tile (tx, ty) is stored in bank ``(tx + 2*ty) mod 8`` at word address
``2*ty + (tx >> 3)``. For a given ty and half of the ring (``tx >> 3``) the
eight values of tx cover the eight banks once, so each bank holds 64 tiles
at 64 distinct addresses.

Example
-------

A footprint with its top-left sample at (1005, 302) covers columns 1005 to
1009 and rows 302 to 306. Columns 1005 to 1007 fall in tile column 13 and
1008 to 1009 in tile column 14. Rows 302 and 303 fall in tile row 11 and rows
304 to 306 in tile row 12.

========  ============  ====  =======
Tile      fill_addr     Bank  Address
========  ============  ====  =======
(13, 11)  189           3     23
(14, 11)  190           4     23
(13, 12)  205           5     25
(14, 12)  206           6     25
========  ============  ====  =======

The same holds across the ring's wrap. A footprint at (126, 124) reads tiles
(15, 31), (0, 31), (15, 0) and (0, 0), which sit in banks 5, 6, 7 and 0.

Any two-by-two group of tiles starting at (tx, ty) lands in banks b, b+1,
b+2 and b+3 (mod 8), where b is the bank of (tx, ty), so the four banks are
always different. The wrap keeps this property because 16 mod 8 = 0 and
2 x 32 mod 8 = 0, so stepping from tx = 15 to 0 still moves the bank by one
and stepping from ty = 31 to 0 still moves it by two.

A 4x4 subblock at a 1/16-sample vector needs a 5x5 footprint of integer
samples. Five rows always span two tile rows, and five columns span one tile
column, or two when ``X0 mod 8`` is 4 or more. A footprint therefore costs two
or four tile reads, three on average, and reads its tiles from different banks.

Lanes
=====

Pipeline
--------

A lane spends four cycles on a subblock, so a 16x16 candidate (16 subblocks)
takes 64 cycles and a 32x32 candidate 256 cycles. The four lanes work in lock
step on the same subblock index of their candidates. The search sends each
lane one descriptor per subblock (footprint position ``X0 mod 128`` and
``Y0 mod 128``, the fractions fx and fy, the subblock index, the unit buffer
and a last flag). A lane with no candidate in a batch receives idle
descriptors, which pass through its pipeline and give a SATD of 0.

A tile read takes one cycle at the SRAM. The read data is selected into the
lane's tile register, shifted into the 5x5 footprint, and then the four
prediction rows pass through the bilinear filter, the difference with the
original samples and the row transform, followed by the column transform and
the absolute sum. The original samples are read once from the unit buffer and
broadcast to all lanes, since the lanes work on the same subblock in the same
cycle. A unit buffer word holds two rows of four samples, so a subblock needs
two reads in its four cycles.

Fetch and allocation
--------------------

Each lane holds three footprints: the one being computed, a complete one, and
one being assembled. Its fetcher therefore runs a full subblock ahead and the
spare read cycles of two-tile footprints absorb conflicts. Any outstanding
tile of the footprint being assembled may be fetched next, so the order of
reads is free. The end of a candidate is the exception. Its last footprint
asks for no tile while the footprint ahead of it in the lane still has one
outstanding, neither as a first nor as a second choice, and a two-tile last
footprint also waits two cycles after it is loaded. Both keep the phase's
last read next to the compute that needs it (section Round turnaround).

From release 1.1 a footprint that takes the fetch slot freed by a start asks
first, from the next cycle on, for its tile in the bank whose number modulo 4
is the lane's index (of a two-tile footprint, the one of its two tiles at or
just before that bank), and then for the others in turn. The lanes start in
lock step and take their next footprints at the same start, so four-tile
footprints begin in four different banks, and stay in four different banks
for as long as no lane is refused. While the slot ahead of it still has a tile
outstanding, the new footprint is offered only as a second choice, and then
from its top-left tile. In the frozen 1.0 design every footprint
began at its top-left tile, so lanes whose footprints lay in the same banks
asked for the same bank in every cycle, and all but one were refused each time.
On the workload the new start order took the cycles with a conflict stall from
770 to 612 and the sustained rate from 88.94% to 89.71% (runs eco-1 and
bench-4).

Each cycle a lane names two of its outstanding tiles, a first and a second
choice, taken in turn from the tiles it still needs. The allocator gives each
bank to the first lane that asks for it in a priority order that rotates every
cycle, and it serves each bank and each lane at most once. Second choices may
only use banks that no first choice asked for. They do not wait for the first
pass and are ranked in the reverse order, so a lane that is served its first
choice can also win a second, which is then read for nothing. A lane that asks for a word that another
lane has already been granted in that cycle shares the read, which is broadcast
to both. A grant-everything allocator over all outstanding tiles was tried
first and left its path to the SRAM address pins about 150 ps over the period
in synthesis, which is why each lane offers only two choices. The price is an
occasional wasted read when a lane wins its second choice while also receiving
its first through a shared read, and about 1.7 points of rate in start phases
of unrelated candidates.

Fill writes go through a two-entry buffer whose ready comes straight from a
register. The head entry asks for its bank. Lane reads win that bank, but a
fill write that was refused once wins its bank in the next cycle, and the
lanes are refused that bank for that cycle. The head entry therefore waits at
most one cycle for its bank, and fills cannot refuse a lane in two cycles in
a row. Fills are written in arrival order.

From release 1.1 the head is never forced while a job is early paired
(section Job to job), so in the overlap of two jobs a fill is written only to
a bank that no lane asks for, and no fill refuses a lane. The head may then
wait for the whole overlap, from the early pairing to the current job's
decision (about 20 cycles), with the fill port's ready low once both entries
are full.

The allocator reports each cycle in which a lane is refused by another lane
(a conflict stall) or by a fill write (a fill stall), and the ring counts
them.

From release 1.2 a lane keeps apart from the other lanes while two jobs
overlap, from the early pairing to the current job's decision, and one of its
fetch slots holds the first footprint of a candidate, which in that window is
always the next job's. In every such cycle the lane has a due bank: the banks
whose number modulo 4 equals the lane's index plus the allocator's priority
count of the cycle in which the request is asked, modulo 4. Each
slot's search starts at the quadrant of its due bank, and the lane's first
choice is asked only if it lies in a due bank. When the held slot's tile there
has already been read, the first choice falls elsewhere and is not asked in
that cycle, while the second choice is asked as before. The count steps by one
every cycle, so the due bank does too. The banks of a footprint are four (or
two) consecutive banks, which differ modulo 4, and in any cycle the due banks
of different lanes differ modulo 4. While every lane keeps apart, no first
choice is refused by another lane's, however late it took its footprint, and
none is refused by a fill, which does not force a bank during the overlap.
Outside that window the release 1.1.1 order above holds unchanged. Shared
reads, the allocator, the second pass, the fill buffer and the stall counts
are as before.

For example, take four four-tile footprints in banks 0 to 3 and a count of 2.
Lane 0 asks for bank 2, lane 1 for bank 3, lane 2 for bank 0 and lane 3 for
bank 1, and in the next cycle every lane moves on by one bank. A lane that has
already read its tile in its due bank, for example through a second choice,
asks no first choice in that cycle rather than take another lane's bank.

The order was chosen among six candidates with the next-job gap sweep and
the workload (run gap-2). Starting each slot at the count's bank in every
cycle but still asking for the next outstanding tile when that one was read
left one gap of 5 and lowered the rate to 89.65%. Keeping lanes apart at all
times, with the held slot's first outstanding tile as the second choice, gave
gaps of 2 everywhere but lowered the rate to 88.1%. That loss was not traced.
Keeping apart in the whole overlap gave gaps of 2 everywhere, at 89.71% with
that second choice and at 89.65% without it. Keeping apart only while a slot
holds the next job's first footprint, without that second choice, gave gaps of
2 everywhere and 89.71%. It needs logic only in front of the request and start
registers, so it is the order of release 1.2. Each start pointer takes the
base of the footprint that its slot holds in the next cycle, and with the
current base instead the workload lost 23 cycles.

Lane 0 tells a slot's first footprint by its subblock number, which it keeps
for the unit buffers. Lanes 1 to 3 keep no subblock numbers and hold a
subblock-0 flag for each slot instead. A footprint that comes straight from the
search sets the flag when its subblock number is 0. One that waited in the skid
register came in while both slots were full and enters the slot that a start
frees, so the other slot holds the footprint taken just before it: the flag is
set when that footprint is its candidate's last. Since every lane takes each
candidate's footprints in order down to the last one, the flag equals the
subblock-0 test. A probe compared the two in every cycle of the sweep and the
bench and found no difference (run gap-4).

Search
======

A job names its unit size (W and H, each 16 or 32), its model (four or six
parameters), lambda, a predictor, one to eight start candidates and the
rectangle of window tiles that it may read. A candidate holds six signed
18-bit components in 1/16-sample units (v0x, v0y, v1x, v1y, v2x, v2y).

Start phase
-----------

The start candidates are scored in batches of four, lane l taking candidate
``4b + l`` of batch b, and lanes past the count are idle. The incumbent is the
first non-rejected candidate with the lowest cost, so a tie goes to the lower
index. If all start candidates are rejected the job returns an all-rejected
result and no round runs.

Rounds
------

Rounds 1 and 2 step by 4 (a quarter sample) and rounds 3 and 4 by 1. A round
builds eight neighbours from the incumbent. Neighbour n changes component
``n >> 1`` of the round's list by +s for even n and by -s for odd n.

=============================  ============================================
Model and round                Components stepped (list order)
=============================  ============================================
four-parameter, every round    v0x, v0y, v1x, v1y
six-parameter, rounds 1 and 3  v0x, v0y, v1x, v1y
six-parameter, rounds 2 and 4  v0x, v0y, v2x, v2y
=============================  ============================================

For example, neighbour 5 of a six-parameter round 2 is the incumbent with v2x
decreased by 4. Neighbours 0 to 3 form the first batch and 4 to 7 the second,
lane l taking neighbour ``4b + l``. A neighbour whose stepped component leaves
[-2^17, 2^17 - 1] is rejected rather than clipped. It still takes its lane slot
in the batch and counts as a scored candidate.

The best neighbour is the one with the lowest cost, and on a tie the lowest
index. It replaces the incumbent only if its cost is strictly lower, which
counts as an improvement. Which rounds run depends on the model.

* Four-parameter model. Rounds 1 and 3 always run. Round 2 runs only if round
  1 improved the incumbent, and round 4 only if round 3 did.
* Six-parameter model. All four rounds run, so each component is tried at
  both step sizes.

A round numbered above the ring's ``round_limit`` (default 4) is not run, so a
limit of 0 leaves the start phase alone. The result reports the number of
rounds executed.

====================  ====================  =============================
Round 1 improved      Round 3 improved      Rounds run (four-parameter)
====================  ====================  =============================
no                    no                    2 (rounds 1 and 3)
yes                   no                    3 (rounds 1, 2 and 3)
no                    yes                   3 (rounds 1, 3 and 4)
yes                   yes                   4
====================  ====================  =============================

The rate term is taken against the job's predictor for each candidate and
neighbour. For the four-parameter model v2 is carried unchanged from the start
candidate into the result. The result also reports whether the winner used the
bandwidth fallback and the index of the start candidate it descends from.

Job start and result order
--------------------------

A job is scored when the job at the head of the job store pairs with the unit
at the head of the unit store, the unit has the length that the job's size
needs, and the configuration in the core is valid. The pairing rule by tags is
given in the interface specification. The configuration is invalid from a core
reset until the ring's reload has been taken, and this holds back only the
start of scored jobs.

Jobs that end without scoring follow three rules.

* A malformed job does not wait for its unit. If the head unit carries its
  tag when the job is judged, once no job is in flight and the pending result
  slot is empty, that unit is released with it. A unit with that tag that
  arrives after the judgement meets the pairing rule against the next job.
* Malformed and unpaired results are issued only when no job is in flight, so
  results leave in job order.
* Neither kind needs a valid configuration, so both can return their results
  while the reload after a core reset is still pending.

Arithmetic
==========

The Python reference model is bit-exact and is the reference wherever this
section leaves a doubt.

Subblock vectors
----------------

Subblock vectors follow ITU-T H.266 "Versatile video coding", clause 8.5.5.9
(derivation of motion vector arrays from affine control point motion vectors),
with the bandwidth fallback in its uni-prediction form, and the rounding of
clause 8.5.2.14 (rounding process for motion vectors). With
``log2W`` and ``log2H`` the logarithms of the unit size::

   mvScaleHor = v0x << 7
   mvScaleVer = v0y << 7
   dHorX = (v1x - v0x) << (7 - log2W)
   dVerX = (v1y - v0y) << (7 - log2W)
   six-parameter:   dHorY = (v2x - v0x) << (7 - log2H)
                    dVerY = (v2y - v0y) << (7 - log2H)
   four-parameter:  dHorY = -dVerX
                    dVerY = dHorX

The bandwidth test uses four spans, each of the form
``((max(0, a) - min(0, a)) >> 11) + 9``::

   bxWXh from a = 4*(2048 + dHorX)      bxHXh from a = 4*dVerX
   bxWXv from a = 4*dHorY               bxHXv from a = 4*(2048 + dVerY)
   fallback = not (bxWXh*bxHXh <= 165 and bxWXv*bxHXv <= 165)

Without the fallback subblock (xs, ys) is evaluated at
``(2 + 4*xs, 2 + 4*ys)``. With it, all subblocks use the unit centre
``(W >> 1, H >> 1)``. The vector is::

   mx = mvScaleHor + dHorX*xPos + dHorY*yPos
   my = mvScaleVer + dVerX*xPos + dVerY*yPos
   m  = (m + 64 - (m >= 0)) >> 7        (arithmetic shift, both components)
   m  = clip(m, -2^17, 2^17 - 1)

Where the clause bounds the fallback vector to the picture area, the engine
applies no such bound. A footprint outside the job's rectangle rejects the
candidate instead.

Footprint and rejection
-----------------------

The footprint origin is ``X0 = x0 + 4*xs + (mx >> 4)`` and
``Y0 = y0 + 4*ys + (my >> 4)`` with arithmetic shifts, and the fractions are
``fx = mx & 15`` and ``fy = my & 15``. The footprint is
``P[r][c] = window(X0 + c, Y0 + r)`` for r and c from 0 to 4.

A candidate is rejected if any of its subblocks has ``X0 < 0``, ``Y0 < 0``, or
a footprint that reaches outside the rectangle in tile units, that is
``X0 >> 3 < rect_x``, ``(X0 + 4) >> 3 > rect_x + rect_w - 1``,
``Y0 >> 2 < rect_y`` or ``(Y0 + 4) >> 2 > rect_y + rect_h - 1``. A rejected
candidate never wins. For example, with ``rect_x = 125`` and ``rect_w = 2``
the readable columns are 1000 to 1015, so ``X0 = 1011`` is accepted and
``X0 = 1012`` is rejected.

Prediction and SATD
-------------------

The prediction is bilinear with one rounding::

   pred[r][c] = ((16-fx)(16-fy)*P[r][c]   + fx(16-fy)*P[r][c+1]
               + (16-fx)fy*P[r+1][c]      + fx*fy*P[r+1][c+1] + 128) >> 8

This equals the separable form ``h = (16-fx)*P[c] + fx*P[c+1]`` followed by
``((16-fy)*h[r] + fy*h[r+1] + 128) >> 8``, which is what the lane computes.
With ``D = orig - pred``, ``T = H4 * D * H4^T`` and
``H4 = [[1,1,1,1],[1,-1,1,-1],[1,1,-1,-1],[1,-1,-1,1]]``, the subblock SATD is
``satd4 = (sum |T| + 1) >> 1``. The candidate SATD is the sum of satd4 over
its subblocks.

Cost
----

The rate term counts the signed Exp-Golomb order-0 length of each stepped
component's difference ``d`` from the predictor, over v0x, v0y, v1x and v1y for
the four-parameter model and over all six for the six-parameter model. With
``k = 2d - 1`` for ``d > 0`` and ``k = -2d`` otherwise, the length is
``2*floor(log2(k + 1)) + 1``. For example d = 0 costs 1 bit, d = 1 and d = -1
cost 3, and d = 5 costs 7. The cost is ``SATD + ((lambda * bits) >> 8)`` with
lambda unsigned 8.8. The rate term is worked out while the lanes score the
candidate, so the cost needs one addition once the SATD is final.

Bit widths
----------

The SATD bound comes from the transform. Since ``H4 * H4^T = 4I``, the sum of
``T^2`` is 16 times the sum of ``D^2``, so ``sum |T|`` is at most
``4 * 4 * sqrt(16 * 255^2) = 16,320``. A sign pattern of plus and minus 255
reaches it, so satd4 is at most 8,160. The SATD path carries 21 bits, which
also holds the simple bound ``64 * ((16 * 4,080 + 1) >> 1) = 2,088,960`` and
so needs no argument about the transform.

The rate term is largest when a component and its predictor sit at opposite
ends of the 18-bit range. Then ``|d| = 2^18 - 1``, ``k = 2^19 - 2`` and the
length is 37 bits, so six components cost at most 222 bits.

===============================  ==================================  ============
Quantity                         Range                               Width
===============================  ==================================  ============
control-point component          -131,072 to 131,071                 18 signed
mvScaleHor, mvScaleVer           v0 << 7                             25 signed
dHorX, dVerX, dHorY, dVerY       19-bit difference << 3 at most      22 signed
mx, my before rounding           +-46,137,232                        27 signed
subblock vector                  20 bits after rounding, then clip   18 signed
footprint origin X0, Y0          -8,192 to 16,410                    16 signed
fx, fy                           0 to 15                             4
prediction sample                0 to 255                            8
difference D                     -255 to 255                         9 signed
after the row transform          +-1,020                             11 signed
coefficient T                    +-4,080                             13 signed
sum of ``|T|``                   0 to 16,320                         14
satd4                            0 to 8,160                          13
candidate SATD, 16x16            0 to 130,560                        17
candidate SATD, 32x32            0 to 522,240                        19, kept 21
code length of one component     1 to 37                             6
bits                             at most 222                         8
lambda * bits                    at most 14,548,770                  24
rate term                        at most 56,831                      16
cost                             at most 579,071                     20, kept 24
===============================  ==================================  ============

The result carries the cost in 24 bits, and even the simple SATD bound gives a
cost of at most 2,145,791, so the value 24'hFFFFFF cannot occur as a real cost
and marks results without a winner.

Round turnaround
================

The round turnaround is the number of cycles from the last tile read of one
phase of a job to the first tile read of its next phase. It must be at most 20
cycles. Deeper pipelining does not help here, so each step owns a fixed cycle.
Neighbour parameters are formed by adding a per-component step to the winner's
stored parameters rather than by deriving them again.

=====  =========================================================================
Cycle  Step
=====  =========================================================================
0      last tile read of the phase (SRAM clock edge)
1      bank select into the lane tile register
2      shift into the 5x5 footprint
3-11   four rows through bilinear, difference and row transform, then columns
12     absolute sum and accumulate, the cost is final
13     five-way comparison of four lanes and the incumbent
14     round decision, neighbour control points and parameters
15     bandwidth fallback test and first subblock vector
16     footprint to tile list, bank request register
17     first tile read of the next phase
=====  =========================================================================

The table is the shortest case, in which the phase's last read belongs to its
last subblock and that subblock starts as soon as its footprint is complete.
The next phase's first read always follows the last subblock's start by the
same number of cycles, so the turnaround grows by the cycles that the start
comes later. Two rules of the lanes bound them (section Fetch and allocation):

* A candidate's last footprint asks for no tile while the footprint ahead of
  it in its lane still has a tile outstanding. In every lane its reads come
  after those of the footprint ahead, and the last of them at least two cycles
  after, so the phase's last read is always a tile of a last footprint,
  however often the allocator or a fill refuses a lane.
* A two-tile last footprint waits two cycles after it is loaded before it
  asks, so that its reads do not run ahead of the compute. A four-tile one
  needs four reads and does not run ahead.

The last subblock starts (cycle 2 of the table) when its footprint is complete
in every lane and the second-to-last subblock has had its four compute cycles.
Counted as in the table, the second-to-last subblock starts no later than the
phase's last read. If it waited for its own tiles, it starts two cycles after
its last read, which by the first rule is at least two cycles before the
phase's last read. If it waited for the compute, it starts four cycles after
the subblock before it, whose start freed the slots that the last footprints
were loaded into, and by the second rule no last footprint completes sooner
than four cycles after that start. The last subblock therefore starts at most
four cycles after the phase's last read, two cycles later than in the table,
and the round turnaround is at most 19 cycles, within the bound of 20. The
argument rests only on the lanes' order, so it holds for every phase, unit
size and model. Fills cannot hold back the next phase's first read either,
because every footprint spans at least two banks and a fill blocks one bank a
cycle.

Job to job
----------

The job store holds two jobs. When the last batch of a phase moves to the held
slots, the next job's start candidates are loaded into the free generating
slots, and the first descriptor of each lane is formed and held back (the job
is parked). If the decision at the end of the phase starts another round, this
work is dropped and done again after that round's last batch. What happens
next depends on whether the phase can be followed by a round.

Last phase
~~~~~~~~~~

A phase is the job's last when no decision can start another round after it.
That is the case for round 4, and for the phase whose number equals the
``round_limit`` applied to the job (the start phase at a limit of 0). For the
six-parameter model every round up to the limit runs, so its last phase is
known when the job starts. For the four-parameter model only round 4 or the
round at the limit is certainly last. A four-parameter job can also end after
round 1 or round 3, but whether it does is known only from the decision, so
those phases are not last phases here. In every phase that is not a last phase
the next job waits for the decision, as described under Pairing at the
decision.

Early pairing
~~~~~~~~~~~~~

The unit store shows the search a second view, of the unit behind the head:
its tag, its length, its buffer and whether the unit is complete. The unit is
complete once its buffer is marked full, which happens when ``orig_last`` (or
the next ``orig_first``) closes it, so the length in the second view is final
whenever the view shows a complete unit.

The pairing window opens in the cycle after the last batch of a last phase
moves to the held slots, and closes at the final decision. In every cycle of
the window before the decision's own cycle, the parked job tries the pairing
rule against the second view. It pairs early only if all of these hold.

* The tags are equal.
* The unit is complete, and its length is the one that the job's size needs.
* The result register and the pending result slot are both empty.
* The configuration is valid, and the ports are not being closed by a reset.

The test stays open for the whole window, because the parked descriptors are
formed a few cycles after the move, and the next unit may complete later
still. It is not made in the cycle of the decision. The decision hands over
only to a job that paired in an earlier cycle, so a job that paired in the
decision's cycle would be started and then ended unscored. Release 1.1 made the
test in that cycle too. Where the next unit completed in exactly that cycle,
the next job's result came back wrong and the engine stopped transferring
(design review, E9). The result register emptying in that cycle would do the
same by the logic, though no run has shown it. From release 1.1.1 such a job
pairs at the decision as below. Every other outcome of the pairing rule (an older job, an older unit, a
wrong length, a unit still arriving, a malformed next job, a result waiting at
the port) is not acted on in the window. It is judged at the final decision as
below, so no result is issued and no unit is dropped out of order.

When the job pairs early, its held descriptors go to the lanes in the next
cycle, and it takes the limit in force and its unit's buffer at that moment.
It is in flight from then until its own final decision. The current job keeps
its incumbent, round count, tag and model, and its decision can only end it.
At that decision its result is written, its unit is released, and the early
paired job takes over the scored-job registers (its header, predictor and
candidates are still in the generating slots). The incumbent is cleared and
the round count restarts in the same cycle. The unit that the job reads is now
at the head of the unit store. No pairing test is made at this decision,
because a job is in flight, so the job store's new head is never judged
against the unit that is being read.

Pairing at the decision
~~~~~~~~~~~~~~~~~~~~~~~

If no job paired early, the decision that ends the job releases the current
unit, and the next cycle judges the job store's head against the unit store's
head by the pairing rule. If they pair, the held descriptors go to the lanes,
and the next job's first read follows the final decision within three cycles,
by cycle 16 of the round turnaround table. This is the path after every phase
that is not a last phase, and after a last phase when the next job, its unit
or an empty result slot were not there in time.

Two jobs in the back end
~~~~~~~~~~~~~~~~~~~~~~~~

After an early pairing the lanes fetch and score the next job's first
subblocks while the cost unit, the comparison and the round control finish the
current job. Each descriptor carries its unit buffer, so the lanes read the
right unit for each subblock. The next job's first candidate sums reach the
cost unit only after its first batch, at least 16 subblocks of four cycles
(64 cycles) after its first read. The current job's comparison and decision
come at cycles 12 and 13 after its last read, well before that. The next
job's batches move to the held slots only after the current job's last batch
has been compared.

Results stay in job order. The early pairing needs both result slots empty, so
the current job's result goes into the result register or the pending slot at
its decision, and the next job's result comes at its own decision, at least
64 cycles later, behind it. With ``result_ready`` held low through both
decisions, the two results fill the two slots. A third job then pairs only at
its decision, once the pending slot is free.

Resets and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset during the overlap drops both jobs and both units without
results, as a core reset drops stored jobs and units in every other state.
The pairing window and the early-paired state are cleared with the rest of
the search.

A ring update applies at a job boundary, and for an early-paired job the
boundary is its early pairing. The job runs under the limit held in the core
in the cycle in which it pairs, even if the core copies a new value before the
current job's decision. A copy in the same cycle as the pairing applies from
the following job. The current job keeps the limit that it started with. A
ring reset does not touch the core's configuration, so it changes nothing in
the overlap.

Next-job gap
~~~~~~~~~~~~

The lanes read the original samples of a subblock from the unit buffer in
the first and third cycles of its four compute cycles, so within a job two
unit reads follow each other two cycles apart. The next-job gap is the number
of cycles from the current job's last unit read to the next job's first unit
read. It is measured wherever the current job ended in a last phase and the
next job and its unit were waiting in time for early pairing.

Early pairing leaves time to fetch the next job's first footprint before it is
needed. The last batch moves to the held slots when its last descriptor has
been formed, which is at least two subblocks ahead of the compute, since each
lane holds two fetch slots and a skid register. The next job is loaded in the
cycle after the move, its first descriptor is formed two cycles later once
the lanes have taken the current job's last one, it pairs in the following
cycle, and it goes to the lanes in the cycle after that. It then enters the
fetch slot freed by the current job's second-to-last subblock, and from then
on the lane keeps apart (section Fetch and allocation).

The next-job gap is at most 2 cycles, the same as between two subblocks of a
job. Let the current job's last subblock start its compute at cycle T. The
lock step starts it only when every lane's last footprint has been complete
for three cycles (the read, select and shift stages), so no lane asks for a
tile of it after cycle T - 3. The next job's first footprint was loaded at
the start of the second-to-last subblock, at T - 4 or earlier, and asks from
the cycle after, so from T - 2 at the latest each lane's first choice goes to
that footprint whenever it has a tile in the lane's due bank. Its two or four
tiles lie in banks that differ modulo 4, the due bank steps through all four
residues in any four consecutive cycles, and while every lane keeps apart no
first choice is refused. The footprint is therefore
complete by cycle T + 1, and the next job's first subblock starts at T + 4,
when the compute is free. Its first unit read then
follows the current job's last one by 2 cycles, as inside a job. The
argument needs the next job and its unit to be waiting in time (the
conditions under which the gap is measured), so that every lane holds the next
job's first footprint from T - 4 on, and it holds for every placement of the
footprints.

The sweep of 48 streams of early-paired jobs under every ``round_limit``, both
models and all unit sizes (``make gap-sweep``), with the worked case of
design review M1 among its streams, measured every gap at 2 cycles on the
release 1.2 RTL (run gap-2) and on the release 1.3 RTL (run route-2). It is
an own check of the sign-off.

Release 1.1.1 behaviour
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1.1 has no order during the overlap beyond its start order (section
Fetch and allocation), and its bound was 4 cycles, on this argument. No fill
can hold a tile back, because the fill head is not forced while a job is early
paired. The four lanes take the next job's first footprints at the same start,
and each begins in the bank of its own index modulo 4, so four-tile footprints
are asked in four different banks in every cycle while no lane is refused. A
lane can still be refused where a two-tile footprint shares a bank with
another lane's, or where a lane still has a tile of the current job's last
footprint outstanding. Without a refusal the footprint is complete when the
current job's last subblock ends, and the gap is 2 cycles. A refusal holds one
tile back by a cycle, and two such cycles were allowed.

The argument went wrong in assuming that the lanes stay in step. Only the
compute runs in lock step. A lane that finishes the current job's last
footprint late begins its next first footprint after the other lanes have
moved on, and a slot that is not the lane's first choice has its start
pointer cleared every cycle, so several lanes resume at the same quadrant and
step through the same banks together. The rotating order then refuses all but
one of them in every cycle, and a late lane can be refused three cycles in a
row. The sweep on the 1.1.1 RTL (run gap-1) measured 4,151 gaps: 4,071 of 2
cycles, 71 of 3, 6 of 4 and 3 of 5, and the bound of 4 is missed in those
three (design review, E10). Ranking head-footprint requests first in the
allocator does not help, because every head mark is 0 in the cycle before a
start and in the start cycle (design review, M1). Every run of the 1.1.1
testbench meets 4, with a largest gap of 3 on the workload (runs bench-4 and
signoff-7). Without the start order, in the first version of release 1.1,
three fill beats into the bank of the next job's first footprints gave a gap
of 6, and two lanes whose footprints lay in the same banks gave 5 (run eco-1).

In the frozen 1.0 design (below) the same gap was 18 to 20 cycles on the
workload.

Release 1.0 behaviour
~~~~~~~~~~~~~~~~~~~~~

The frozen design of release 1.0 has no second view and no early pairing. The
decision that ends a job releases the current unit, and only then can the next
job pair, so the next job reads about 16 cycles after the last read after
every phase, round 4 included. That is a known deviation from the rule above.
A job that ends with round 4 pays one more turnaround than intended, and its
ceiling is lower (section Throughput).
It also starts every footprint at its top-left tile and forces a refused
fill in any cycle (section Fetch and allocation).

Throughput
==========

The sustained rate is the lane work done over the lane cycles available, in
percent::

   rate = 100 * sum over jobs (scored slots * subblocks per candidate) / elapsed cycles

A job's scored slots are 4 per start batch plus 8 per round run, rejected
candidates included, and the elapsed cycles run from the first job beat
accepted to the last result transferred. On the workload (16x16
units, eight unrelated start candidates, early-ending and four-round searches,
64 fill beats a job) the rate must reach 85%.

For a 16x16 unit each phase is two batches of 64 cycles, 128 read cycles.
A phase that a round can follow is followed by a 16-cycle turnaround. After a
last phase the next job, when it pairs early, keeps the lanes computing, and
its gap (section Job to job) adds at most 2 cycles to the 2 that separate
subblocks inside a job, which we count as no gap here.

==========================================  ==========  ===============  ========
Job                                         Read        Gaps             Ceiling
==========================================  ==========  ===============  ========
four-parameter, ends after round 1 or 3     128 each    16 after each    88.9%
ends after round 4, five phases             640         4 x 16           90.9%
ends after round 4, round 2 skipped         512         3 x 16           91.4%
ends at a limit of 2 (three phases)         384         2 x 16           92.3%
==========================================  ==========  ===============  ========

A four-parameter job that ends after round 1 or round 3 ends by a decision
that could have started another round, so the next job waits for it, and the
ceiling of that job stays at 128/144 (88.9%). The ceilings hold only where the
next job and its unit arrive in time and no result waits at the port.

In the frozen 1.0 design every phase pays the turnaround, the last one
included, because the next job always waits for the final decision. Its
ceiling is 128/144 (88.9%) for every 16x16 job.

What lies between the ceiling and 85% remains for bank conflicts, fill
refusals and pipeline fill at job start. At the 1.0 ceiling that is 3.9
points, about 7 cycles a phase, so about 20 cycles on a three-phase job and 33
on a five-phase job. The third footprint and the any-order fetch exist to keep
conflicts inside this. A 32x32 unit spends 512 read cycles per phase, so its
ceiling is 512/528 (97%) in 1.0 and higher after a last phase.

The rate on the workload is to be measured by the testbench and estimated by
the reference model's throughput script. For 4Kp30 the engine must finish one
16x16 search per 1,157 cycles (3840 x 2160 / 256 units x 30 frames a second at
1.125 GHz). The longest 16x16 search (eight candidates and four rounds) reads
for 640 cycles and takes 704 cycles at its ceiling (720 in 1.0), 61% of that
budget, or 753 cycles (65%) at 85%.

Clocks and modes
================

============  ==========  =========  ===============================================
Clock         func        shift      Domain
============  ==========  =========  ===============================================
``clk``       889 ps      5 ns       everything except the ring
``ring_clk``  10 ns       5 ns       ring chain, shadow, ring side of the handshakes
============  ==========  =========  ===============================================

The two clocks are asynchronous, but the ring reset requires a minimum ratio
between them (section Ring reset). Setup is checked at SS (0.63 V, 100 C) and
hold at FF, with 27 ps setup and 8 ps hold uncertainty in both modes, 5% OCV on
cells and nets, and a 10% derate on the SRAMs, which have a typical view only.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 5 ns.

Every signal that crosses between the domains goes through a two-flop
synchronizer (``ame_sync``), and multi-bit values cross only while a
handshake holds them still.

=============================  ===============  =====================================
Crossing                       Direction        Multi-bit data it qualifies
=============================  ===============  =====================================
``rst_n``                      pin to clk       none
update request                 ring to core     shadow (4 bits), held until acknowledged
update acknowledge             core to ring     none
capture request                ring to core     none
capture acknowledge            core to ring     hold register (124 bits)
reload request                 core to ring     none
=============================  ===============  =====================================

Resets
======

Core reset
----------

``rst_n`` is asynchronous and passes through a two-flop synchronizer on both
edges, so the core enters and leaves reset on ``clk`` edges. The synchronized
reset ``rst_sync`` drives a short sequence in ``ame_reset``. In the table, edge
0 is the ``clk`` edge at which ``rst_sync`` changes, and each signal holds its
new value from the edge given.

=====  ====================================================================
Edge   Entering reset
=====  ====================================================================
0      ``port_rst`` and ``drain`` rise
1      ``job_ready``, ``orig_ready``, ``fill_ready`` and ``result_valid``
       are low, and a transfer at this edge is the last one
4      ``core_rst`` rises
=====  ====================================================================

=====  ====================================================================
Edge   Leaving reset
=====  ====================================================================
1      ``core_rst`` and ``drain`` fall
2      ``port_rst`` falls
3      the readies are high again, so edge 4 can take the first transfer
=====  ====================================================================

``port_rst`` closes the ports. ``drain`` blocks lane reads while the fill
buffer keeps writing, so each fill beat accepted up to edge 1 reaches its bank
before ``core_rst`` resets the buffer. ``core_rst`` resets all other core
logic. On release the logic behind each port leaves reset before the port
reopens. Once begun, the sequence runs until ``core_rst`` has been asserted, so
a reset pulse that passes the synchronizer resets the core even if it is
shorter than four cycles.

A core reset aborts the running job, empties the job store and the unit store,
clears the counters, returns the staging register to its default, and keeps
the window. It then asks the ring to reload the configuration. The ring starts
an update cycle with its current shadow, and no scored job starts until the
core has taken that reload. A core reset does not touch the core's half of the
ring handshakes (see Ring reset).

The reload takes longest when the core copied the shadow at the edge at which
it leaves reset, because the staging register is still in reset at that edge
and the copy is lost. The ring must then see the acknowledge and drop its
request, the core must see the request fall and drop its acknowledge, and the
ring must see the acknowledge fall and raise the request again before the core
copies the shadow. Each of these four crossings passes a two-flop synchronizer
and one register behind it, so it takes three edges of the receiving clock, or
four when the first edge comes too close to the change to sample it. With
``ring_clk`` running, the core therefore takes the reload at most 8
``ring_clk`` edges and 8 ``clk`` edges after the edge at which it leaves reset
(edge 1 under Leaving reset above), and a scored job can start at the next
``clk`` edge. At the ``func`` clocks that is at most
8 x 10 ns + 9 x 0.889 ns = 88.0 ns, or 99 ``clk`` cycles.

Every reset is synchronous, the synchronizer input aside, because the kit's
scan flip-flops (SDFH, SDFL) have no reset pin. With ``test_mode`` at 1 the
synchronizer is bypassed (``rst_sync = !rst_n``), so scan capture controls the
reset directly.

Ring reset
----------

``ring_rst_n`` is synchronous to ``ring_clk`` and acts without a synchronizer,
so the first shift after its release is not lost. It returns the chain, the
shadow and both handshakes to their defaults, including the core's half of
each handshake. The core's acknowledges are not cleared by ``core_rst``. If
they were, a short core reset during an update could answer one request twice.
The ring would then see a gap in the acknowledge and start the next update
while the core still held the last one, and that next update would be lost.
Instead, each acknowledge falls once the synchronized request is low, and the
ring reset brings both requests low. ``ring_rst_n`` must therefore be asserted
at power-up together with ``rst_n``, with both clocks running.

The ring reset clears the update and capture requests at once and the shadow
one ``ring_clk`` cycle later, through a delayed reset flag. The core copies the
shadow only in a cycle in which the synchronized request is still high, and
the synchronized request falls at most three ``clk`` cycles after the request.
The ordering is therefore safe only while three ``clk`` periods fit inside one
``ring_clk`` period, which allows ``clk`` periods up to about 3 ns with
``ring_clk`` at 10 ns. This is a requirement on the clocks. It holds in
``func`` (889 ps against 10 ns). In ``shift`` both clocks run at 5 ns, but the
ring function is not exercised there. With the ratio met, a ring reset during
an update leaves the core with its old configuration or the new one, never the
default or a mix. A ring reset alone leaves the core running with its
configuration.

Every clock-gate enable includes its domain's reset, so gated registers are
reset like the others.

Configuration ring
==================

The ring carries the search limit into the core and the counters out. It is a
132-bit chain on ``ring_clk``, shifted least significant bit first. Its map,
the handshakes and the host's procedures are given in the interface
specification. Here we describe how it works inside.

The configuration passes through three registers: the chain's configuration
bits, the shadow on the ring side and the staging register in the core.
``ring_update`` copies the chain's bits into the shadow and raises a
request. The core sees the synchronized request, copies the shadow into its
staging register in that cycle, and acknowledges. The ring drops its request
when it sees the acknowledge, and stays busy until the acknowledge has fallen
again, so the shadow cannot change while the core may copy it. The search
applies the staging register at the start of each job, so a job runs with one
configuration from start to end.

``ring_capture`` uses the same four-phase handshake on a separate request
and acknowledge. On the synchronized request the core copies all its counters into a
hold register in one cycle, so the snapshot is consistent. The ring loads the
hold register into the chain when it sees the acknowledge. The counters reset
with the core and wrap at their width, except the largest round turnaround,
which saturates at 255.

Scan and clock gating
=====================

Scan uses the kit's mux-D scan flip-flops in nine chains. Chains 0 to 7
(``scan_in[7:0]``) hold the ``clk`` registers and are balanced in length, and
chain 8 holds the ``ring_clk`` registers. The chains are stitched by location
after placement, so the RTL ties ``scan_out`` to 0. Each chain starts at a
buffer on its ``scan_in`` port and ends on a buffer that drives only its
``scan_out`` port. Once the clock tree is built the chains are ordered again
by clock leaf, so that most shift paths join two flops on one leaf net and
need no hold buffers; the lengths stay equal within one flop. The SRAM contents are not
defined after a scan test, and the encoder must fill the window again.

Clock gates use the kit's ``ICGx1_ASAP7_75t_R`` behind ``ame_clock_gate``, with
the test enable tied to ``scan_en``. The lanes, the lane tile registers, the
fill buffer and the job store are gated.

Floorplan
=========

Size
----

Synthesis gives 91,062 cells, 16,899 of them registers, and 13,135.6 um^2 of
cell area at the slow corner, before scan insertion. The cells are LVT and
SLVT apart from the 30 RVT clock gates, and the ten SRAMs come on top. The
synthesis report's total of 25,962.9 um^2 also holds the SRAMs, at their
Liberty area of 12,827.3 um^2, while the outline below takes the area of their
abstracts. Nearly all the cells are in two places.

=============  ======  =========  ===============================================
Part           Cells   Registers  Main contents
=============  ======  =========  ===============================================
lane side      43,583  7,067      four 256-bit bank selects, footprint assembly,
                                  three 5 x 5 footprints of samples (600 flops)
                                  per lane
search side    42,641  6,971      per-lane affine generators and held slots, the
                                  incumbent, the cost unit, two job contexts,
                                  rate units
job store      2,780   2,261      two jobs of up to eight candidates
ring           1,258   408        configuration chain, shadow and staging
                                  registers, counters and their hold register,
                                  synchronizers
unit buffers   709     184        original port and the buffers' control
reset          20      8          reset synchronizer and sequence counter
shared         71                 logic that feeds more than one part
total          91,062  16,899
=============  ======  =========  ===============================================

Synthesis flattens the design, so only registers, clock gates and SRAMs keep
their module path (``u_array`` for the lane side, ``u_search`` for the search
side, ``u_job``, ``u_ring``, ``u_cu_store`` and ``u_reset``), and registers
and clock gates are counted by it. Every other cell is counted with the part
whose registers, clock gates or SRAM inputs it feeds, through any depth of
logic. A cell that feeds more than one part goes to the part that drives it if
that is one of them, and a cell that feeds only output ports goes to the part
that drives it. The 71 cells that neither rule settles are listed as shared.
Of the 74,133 cells without a module path, 73,860 feed a single part.

The job store holds 2,261 flops, 1,058 in each of its two entries and 145 in
its control, behind 20 clock gates.

Main sizes
----------

==================================  ===============  =======================================
Item                                Size (um)        Source
==================================  ===============  =======================================
bank, ``fakeram7_64x256``           33.25 x 46.8     macro abstract
unit buffer, ``fakeram7_128x64``    16.72 x 21.6     macro abstract
bank column                         33.25 x 189.36   four banks at a 47.52 um pitch
channel at each bank face           30 wide          wires crossing the face, below
core                                278.91 x 214.65  area at 46.25% and 1.3:1, below
die                                 283.23 x 218.97  core and a 2.16 um margin
==================================  ===============  =======================================

Four banks stack to 187.2 um. Each bank is placed on a 2.16 um step, the
least common multiple of the 0.27 um row and the 48 nm M4 pitch, so that it
sits on the placement grid with its pins on M4 tracks. The bank pitch is then
47.52 um and the column 189.36 um.

The outline follows from the area. Utilization counts the cells and macros of
the netlist over the core, and it starts at 46.25%, which keeps the outline of
the earlier releases for the current netlist. The flops become scan flops
after the floorplan, so each one is counted at the area of its scan twin. For
a one-drive flop that is 0.3645 instead of 0.2916 um^2. The cells then come to
14,517.7 um^2 and the macros take ``8 x 1,556.1 + 2 x 361.2 = 13,171.1 um^2``,
so together 27,688.8 um^2 and a core of ``27,688.8 / 0.4625 = 59,868 um^2``.
At 1.3:1 that is 214.60 um high, rounded up to 795 rows of 0.27 um, or
214.65 um. The width is ``59,868 / 214.65 = 278.91 um``, which is 5,165 sites
of 0.054 um, and the aspect ratio is 1.299. The die adds 2.16 um on each side,
which must be a whole number of bank steps, and comes to 283.23 x 218.97 um,
or 62,019 um^2. At 46% the same netlist would need a die of 62,361 um^2, over
the limit of 62,100. Each further 1,000 um^2 of cells adds about 4 um of
height and 5 um of width.

The bank column, at 189.36 um, leaves 25.29 um of the core height. It is
centred on whole bank steps, so 10.80 um stay free below it and 14.49 um
above.

The layout flow computes the outline by the same rule. It takes the core area
from the cell and macro area at 46.25%, with each flop at its scan twin's area,
the height from 1.3:1 but never less than the bank column, rounded up to whole
rows, and the width from the area, rounded up to whole sites. It warns if the
result is narrower than 1.25:1. The column would only set the height below
about 8,300 um^2 of cells. The floorplan stage then adds tie cells and a
first timing repair, and the floorplan check measures 46.3% with the scan
flops in place.

Placement
---------

The eight banks stand in two columns of four, flush with the west and east
core edges and centred in height. Banks 0 to 3 form the west column from north
to south and banks 4 to 7 the east column. A bank has all its pins on one
face. The banks are not rotated, and the west column is mirrored (FN) while
the east column is N, so both pin faces point at the centre.

The four lanes are horizontal bands stacked north to south between the bank
columns, so each lane reaches both columns at about the same distance. The
column's 4:1 selects sit on the inner edge of its channel, and on the west
side the job, original and result port registers sit there too. The fill
buffer sits under the north pins in the middle of the north edge and drives
the write bus to both columns. The two unit buffers sit back to back in the
middle of the south edge, beside the search controller, the cost unit and the
job store. The ring and the reset synchronizer sit in the south-west corner.
Between the two channels about 152 um of width remains
(``278.91 - 2 x 33.25 - 2 x 30 = 152.41``).

Bank face channel
-----------------

About 1,300 vertical wires cross each column's face at mid-height. The outputs
of the two northern banks run south to the selects of the southern lanes and
the other way round, which is 4 x 256 = 1,024 wires. The fill write bus adds
about 270 (256 data, the address and the write controls), and the lane read
addresses and enables add about 30.

The vertical layers give 64 tracks per um (M3 at 36 nm, M5 at 48 nm and M7 at
64 nm). After the power straps and the router's detours we count on about 70%
of them, 44 tracks per um, so the wires need about 30 um of channel. The bank
pins (521 signal pins on M4 at 48 nm pitch) each need a separate escape track
on M4 before they turn up. A 5 um hard halo at the face keeps cells off the
escapes and carries about 220 vertical tracks. The rest of the 30 um channel
takes a placement density cap, so the selects and port registers can sit at
its inner edge without filling it. The channel must show no overflow at the
first global route before anything else is tuned.

Pins
----

=====  ==================================================  ====  =====
Edge   Ports                                               Pins  Layer
=====  ==================================================  ====  =====
north  ``fill_*``, in the middle of the edge               267   M5
west   ``job_*``, ``orig_*``, ``result_*``                 433   M6
south  ``clk``, ``rst_n``, ``ring_*``, ``scan_*``,         29    M5
       ``test_mode``
=====  ==================================================  ====  =====

The west pins sit over the west bank column, whose abstract blocks M1 to M4,
so they use M6. Buses are kept contiguous. Signals are routed on M7 and below.

Power grid
----------

======  ==========  ==============================================================
Layer   Direction   Use
======  ==========  ==============================================================
M1, M2  horizontal  rails along each cell row
M5      vertical    straps, connected to the banks' M4 supply stripes
M6      horizontal  straps
M7      vertical    straps, and the block's supply pins
M8, M9              left to the chip's grid
======  ==========  ==============================================================

The chip's M8 straps are assumed at a 20 um pitch. The block's VDD and VSS
pins are placed on M7 where its straps cross them, so no point of an M7 strap
is more than 10 um from a feed. Sign-off feeds each net at those pins.

The static drop must stay within 3% of the 0.7 V supply on each net, 21 mV,
which is the block's share (the chip's grid drop adds to it). The macros draw
1.6 mW per bank and 0.7 mW per unit buffer, 14.2 mW in all, or 20 mA (2.3 mA a
bank). Like the other SRAM figures they rest on the typical-only abstract
model and are estimates. The cells' power is to be measured on the workload
run at sign-off.

Spare cells
-----------

The block carries spare gates, so that a late logic fix can be made by
changing metal and vias alone. They stand in 154 groups, and each group is a
run of eight LVT cells in one row, 2.54 um long, from west to east:

========  ========================  =============================================
Name      Cell                      Use
========  ========================  =============================================
``tie``   ``TIELOx1_ASAP7_75t_L``   holds every input of the group low
``inv0``  ``INVx2_ASAP7_75t_L``     inverter
``inv1``  ``INVx2_ASAP7_75t_L``     inverter, or the inverted select of the mux
``nand``  ``NAND2x1_ASAP7_75t_L``   two-input NAND
``nor``   ``NOR2x1_ASAP7_75t_L``    two-input NOR
``aoi``   ``AOI22x1_ASAP7_75t_L``   AND-OR-invert, two pairs
``mux``   ``AO22x1_ASAP7_75t_L``    2:1 mux, with ``inv1``
``buf``   ``BUFx2_ASAP7_75t_L``     buffer
========  ========================  =============================================

That makes 1,078 spare gates and 154 tie cells, about 1.2% of the cells in
the routed block. The kit has no mux cell, so a mux is made from the AO22
(``Y = A1 A2 + B1 B2``) with the select on A1 and, through ``inv1``, on B1.

The groups stand on a square grid of 15.12 um (56 rows, 280 sites), 18 points
wide and 14 high and centred on the core, so the first point is at 13.095,
11.205 um in die coordinates. Each point takes the nearest free run of sites
within 3 um, on its own row or up to two rows away. A point on a macro or its halo, in a bank face
channel or on the unit buffers finds no room and is left out, which drops 98
of the 252 points. The ten middle columns are therefore filled from south to
north, while the lowest and highest lines, below and above the bank columns,
run across the whole width apart from the unit buffers.

Every input of a group is on the output of its own ``TIELOx1``, the net
``spare_C_L_low``, and every output is left open. The kit's tie cells are
``TIEHIx1`` and ``TIELOx1``, and a low tie serves every gate because no
output is used. The cells are named ``spare_C_L_NAME``, where C counts the
grid columns from the west and L the lines from the south, both from 0.

The groups go in after global placement, once the scan chains are stitched.
They are fixed, so legalization places the logic around them. They are also
marked dont_touch, which keeps repair, resizing and the removal of unloaded
buffers after the clock tree away from them. No spare has a clock or a scan
pin, so neither the clock tree nor the chains can pick one up. There are no
spare flip-flops. A flop with its clock tied off is an unclocked register,
which the constraint checks refuse, and the clock tree builder stops on a
dont_touch flop. A fix that needs a new register cannot be made in metal.

To use a group, a metal-only change must:

* take the nearest group that has the gates it needs,
* clear dont_touch on the cells it uses and on the group's tie net,
* move each input it uses from the tie net to the new net and connect the
  output, leaving every unused input on the tie,
* cut the old connection that the fix replaces,
* route the changed nets again and leave every cell where it stands.

The layout after the change must hold the same cells in the same places as
the released one, so that only wires and vias differ. Timing, equivalence
with the corrected RTL, DRC and LVS are then run again on it.

Timing budgets
==============

The SRAM clock pins are clocked about 60 ps ahead of the register tree at SS.
This gives more time to the bank read, which is the tightest path in the
block. The advance shrinks to about 35 ps at FF. All SRAM figures come from the macros'
typical-only abstract model and are estimates until a characterized view is
available.

Bank read
---------

==========================================================  ======
Item                                                        ps
==========================================================  ======
period                                                      889
SRAM clock advance at SS                                    +60
setup uncertainty                                           -27
SRAM access, 218 typical with 10% derate (estimate)         -240
left for the selects, wire, flop setup and OCV              682
==========================================================  ======

The longest read runs from a bank at one end of a column down the channel
(about 140 um) and across to the lane's 2:1 select in the middle of the core
(about 100 um), so about 240 um of buffered wire shares the 682 ps with the
4:1 and 2:1 selects.

SRAM inputs
-----------

The address, enable and write data must meet the SRAM's 50 ps setup with the
SRAM clock 60 ps early, which leaves 889 - 60 - 27 - 50 = 752 ps. The longest
such path is the fill write bus, about 280 um from the fill buffer to the
south-west bank. For hold, the data must not change within 50 ps plus 8 ps of
uncertainty after the SRAM clock. At FF the advance is only 35 ps, so the
launching flop's clock-to-output and the wire must add at least 23 ps. A flop
wired straight to an SRAM pin has no margin there, so a hold buffer is
budgeted on each SRAM input (estimate).

Ports
-----

Port budgets count from the mean clock arrival at the registers. Outside the
block the fill port takes 65% of the period, the job and original ports 45%
and the result port 50%, and the inside share is the rest.

=============  =========  ==========  =============================================
Port group     Outside    Inside      Path inside
=============  =========  ==========  =============================================
fill           578 ps     311 ps      pin to the fill register and ``fill_ready``
                                      to the pin, both within 50 um of the pins
job, original  400 ps     489 ps      pin over the west bank column to the port
                                      register at the channel's inner edge (63 um)
result         445 ps     444 ps      result register through one buffer to the pin
ring           5 ns       5 ns        ``ring_clk`` ports
all, shift     2.5 ns     2.5 ns      all ports in the shift mode
=============  =========  ==========  =============================================

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF outside.
The flip-flops and the clock tree use LVT as the base flavour, and SLVT is
used only where slack needs it, at most 28% of cells.
